// Output pin register

module sf_out_register #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Table side
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  // Pin side
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic pin_enable;
  logic pin_gclk;

  // Pin register
  // Results have no back-pressure, and the pins take one word a cycle, as the table gives at most one.
  assign pin_enable = rst | in_valid | out_valid;

  sf_clock_gate u_pin_gate (
    .clk    (clk),
    .enable (pin_enable),
    .scan_en(scan_en),
    .gclk   (pin_gclk)
  );

  always_ff @(posedge pin_gclk) begin
    out_valid <= in_valid & ~rst;
    out_data <= in_data;
  end

endmodule
