// Clock gate for formal runs

// The enable is held by a latch while clk is low, as in the kit cell, so the
// formalff pass can move each gate onto its flops as a clock enable.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
