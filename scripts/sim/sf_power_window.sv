// Activity window for power

`timescale 1ns / 1ps

module sf_power_window (
  input logic   clk,
  input longint cycle,
  input logic   traffic
);

  import "DPI-C" function void sf_power_dump(input int on);

  longint skip_cycles;
  longint window_cycles;
  longint first_cycle = -1;
  longint last_cycle = -1;

  initial begin
    if (!$value$plusargs("power_skip=%d", skip_cycles)) begin
      skip_cycles = 0;
    end
    if (!$value$plusargs("power_cycles=%d", window_cycles)) begin
      window_cycles = 0;
    end
  end

  // Open and close the dump on falling edges
  // The bench drives and samples on falling edges too, so a window holds whole cycles of the design.
  always @(negedge clk) begin
    if (first_cycle < 0 && window_cycles > 0 && traffic === 1'b1) begin
      first_cycle = cycle + skip_cycles;
      last_cycle = first_cycle + window_cycles;
      $display("power: traffic seen at cycle %0d, window from cycle %0d to %0d", cycle, first_cycle, last_cycle);
    end
    if (cycle == first_cycle) begin
      sf_power_dump(1);
      $display("power: activity window opens at cycle %0d, %0.3f ns", cycle, $realtime);
    end
    if (cycle == last_cycle) begin
      sf_power_dump(0);
      $display("power: activity window closes at cycle %0d, %0.3f ns", cycle, $realtime);
    end
  end

endmodule
