// Table with free slice ports

module sf_table_proof
  import sf_table_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [31:0]      hash_seed,
  input  logic [3:0]       tbl_req_valid,
  input  logic [3:0][4:0]  tbl_req_entry,
  input  logic [3:0]       tbl_req_track,
  input  logic [3:0][2:0]  tbl_req_op,
  input  logic [3:0][5:0]  tbl_req_core,
  input  logic [3:0][13:0] tbl_req_txid,
  input  logic [3:0][37:0] tbl_req_line,
  input  logic [3:0]       tbl_req_hit,
  input  logic [3:0][1:0]  tbl_req_state,
  input  logic [3:0][9:0]  tbl_req_ptr,
  input  logic [3:0]       tbl_req_victim,
  input  logic [3:0][29:0] tbl_req_victim_tag,
  input  logic             bist_mode,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wdata,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic [3:0]       bist_elem,
  input  logic             bist_clear,
  input  logic [2:0]       bist_sel
);

  logic             scan_en;
  logic             test_mode;
  logic [3:0]       tbl_credit;
  logic [3:0]       tbl_rsp_valid;
  logic [3:0][4:0]  tbl_rsp_entry;
  logic [3:0]       tbl_rsp_write;
  logic [3:0][9:0]  tbl_rsp_ptr;
  logic [3:0][1:0]  tbl_rsp_state;
  logic             rsp_valid;
  logic [23:0]      rsp_data;
  logic             snp_valid;
  logic [39:0]      snp_addr;
  logic [63:0]      snp_sharers;
  logic             table_idle;
  logic             init_done;
  logic [15:0]      bcast_count;
  logic [7:0]       bist_fail;
  logic [7:0]       bist_log_addr;
  logic [3:0]       bist_log_elem;
  logic             started = 1'b0;

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;

  sf_table u_table (.*);

  // Begin in reset
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
  end

`ifdef STUCK_READY
  // Force ready[0] high, as the mutant does
  always_comb begin
    assume (u_table.u_answer.ready[0]);
  end
`endif

  // Count each slice's direct answers from grant to queue
  // A queue that is not empty stops its slice's grants, so the answers still
  // on their way and those queued never exceed the four places.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [2:0] direct;
    logic [3:0] held;

    assign direct = 3'(u_table.u_xbar.access_valid & (u_table.u_xbar.access_slice == 2'(slice)) &
                       u_table.u_xbar.access_request.track) +
                    3'(u_table.u_xbar.lookup_valid & (u_table.u_xbar.lookup_slice == 2'(slice)) &
                       u_table.u_xbar.lookup_request.track) +
                    3'(u_table.u_assemble.answer_valid & (u_table.u_assemble.answer_slice == 2'(slice)));
    assign held = 4'(u_table.u_answer.g_slice[slice].fill) + 4'(direct);

    always_comb begin
      if (started) begin
        queue_limit: assert (u_table.u_answer.g_slice[slice].fill <= 3'd4);
        queue_held: assert (held <= 4'd4);
      end
    end
  end

endmodule
