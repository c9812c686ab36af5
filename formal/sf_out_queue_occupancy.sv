// Output queue occupancy check

// Bound into every sf_out_queue. After the first reset the queue must hold
// no word beyond its bypass, whatever the inputs and scan_en do.
module sf_out_queue_occupancy #(
  parameter int DEPTH = 2,
  parameter int POINTER_WIDTH = 1
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   push,
  input logic [POINTER_WIDTH:0] count
);

  logic reset_seen = 1'b0;

  // Start in reset
  always @(*) begin
    if (!reset_seen) begin
      assume (rst);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Nothing stored beyond the bypass
  always @(*) begin
    if (reset_seen) begin
      assert (count == '0);
      assert (!push);
    end
  end

endmodule

bind sf_out_queue sf_out_queue_occupancy #(
  .DEPTH(DEPTH),
  .POINTER_WIDTH(POINTER_WIDTH)
) u_occupancy (
  .clk  (clk),
  .rst  (rst),
  .push (push),
  .count(count)
);
