// Cluster in functional mode

module sf_cluster_proof
  import sf_table_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [63:0] req_data,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi
);

  logic        req_ready;
  logic        rsp_valid;
  logic [23:0] rsp_data;
  logic        snp_valid;
  logic [39:0] snp_addr;
  logic [63:0] snp_sharers;
  logic        tap_tdo;
  logic        tap_tdo_en;
  logic [15:0] scan_out;
  logic [3:0]  cycle = 4'd0;
  logic [2:0]  low_count = 3'd0;
  logic        reset_seen = 1'b0;
  logic        reset_applied = 1'b0;
  logic        rst_prev;
  logic        rst_prev2;
  logic        settled;
  sf_cluster u_cluster (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .snp_valid  (snp_valid),
    .snp_addr   (snp_addr),
    .snp_sharers(snp_sharers),
    .tck        (tck),
    .trst_n     (trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_tdo_en (tap_tdo_en),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Count cycles from power-up and cycles of rst_n low
  always_ff @(posedge clk) begin
    if (cycle != 4'd15) cycle <= cycle + 4'd1;
    low_count <= rst_n ? 3'd0 : ((low_count == 3'd4) ? 3'd4 : low_count + 3'd1);
    if (low_count == 3'd4) reset_seen <= 1'b1;
    if (reset_seen && u_cluster.rst && rst_prev) reset_applied <= 1'b1;
    rst_prev <= u_cluster.rst;
    rst_prev2 <= rst_prev;
  end

  // Hold rst_n low from power-up and in every pulse for the minimum length
  // The TAP is cut away, so the test mode it sets is held low here.
  always_comb begin
    if (cycle < 4'd4) assume (!rst_n);
    if (low_count != 3'd0 && low_count < 3'd4) assume (!rst_n);
    assume (!u_cluster.test_mode);
  end

  // Take the reset path from its own proof where asked
`ifdef ASSUME_RESET_PATH
  `define RESET_CHECK assume
`else
  `define RESET_CHECK assert
`endif

  // Follow rst_n through the synchronizer to rst and each slice's register
  // These let induction see that every rst pulse lasts at least two cycles.
  always_comb begin
    if (reset_seen) begin
      reset_meta: `RESET_CHECK (u_cluster.u_reset_sync.u_sync.meta == (low_count == 3'd0));
      reset_sync: `RESET_CHECK (low_count < 3'd2 || !u_cluster.u_reset_sync.u_sync.q);
      reset_out: `RESET_CHECK (low_count < 3'd3 || u_cluster.rst);
      reset_pulse: `RESET_CHECK (!rst_prev || u_cluster.rst || rst_prev2);
      reset_slice0: `RESET_CHECK (u_cluster.u_slice0.rst_q == rst_prev);
      reset_slice1: `RESET_CHECK (u_cluster.u_slice1.rst_q == rst_prev);
      reset_slice2: `RESET_CHECK (u_cluster.u_slice2.rst_q == rst_prev);
      reset_slice3: `RESET_CHECK (u_cluster.u_slice3.rst_q == rst_prev);
    end
  end

  // Check from the second cycle after an rst pulse of two cycles or more
  assign settled = reset_applied && !u_cluster.rst && !rst_prev;

`ifdef TRACKER_ENTRIES
`include "tracker_checks.svh"
`endif
`ifdef ANSWER_QUEUE
`include "answer_checks.svh"
`endif

endmodule
