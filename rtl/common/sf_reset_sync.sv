// Core reset synchronizer

// The kit's scan flops have no asynchronous reset, so assertion passes
// through the synchronizer as well. rst follows rst_n by three clk cycles in
// both directions, and clk must run while rst_n is low. rst_ahead rises one
// cycle before rst, so that a registered ready can fall before the reset acts.
module sf_reset_sync (
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,
  output logic rst,
  output logic rst_ahead
);

  logic gclk;
  logic rst_n_sync;

  // Free-running gate
  sf_clock_gate u_gate (
    .clk    (clk),
    .enable (1'b1),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // Synchronize rst_n
  sf_sync2 u_sync (
    .clk(gclk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  // Register reset output
  assign rst_ahead = ~rst_n_sync;

  always_ff @(posedge gclk) begin
    rst <= rst_ahead;
  end

endmodule
