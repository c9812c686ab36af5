// Snoop filter cluster

module sf_cluster (
  input  logic        clk,
  input  logic        rst_n,

  // Requests from the home agent
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,

  // Responses to the home agent
  output logic        rsp_valid,
  output logic [23:0] rsp_data,

  // Snoops to the mesh stop
  output logic        snp_valid,
  output logic [39:0] snp_addr,
  output logic [63:0] snp_sharers,

  // Test access port
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  // Scan, with the chains stitched after placement
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int COMMAND_WIDTH = 33;
  localparam int STATUS_WIDTH = 75;

  logic                     rst;
  logic                     rst_ahead;
  logic                     test_mode;

  // Dispatch
  logic [3:0]               slice_valid;
  logic [2:0]               slice_op;
  logic [5:0]               slice_core;
  logic [13:0]              slice_txid;
  logic [37:0]              slice_line;
  logic [3:0]               slice_stop;
  logic [3:0]               slice_idle;
  logic [3:0]               slice_init_done;
  logic [3:0][15:0]         way_mask;
  logic [31:0]              hash_seed;

  // Slice to table
  logic [3:0]               tbl_req_valid;
  logic [3:0][4:0]          tbl_req_entry;
  logic [3:0]               tbl_req_track;
  logic [3:0][2:0]          tbl_req_op;
  logic [3:0][5:0]          tbl_req_core;
  logic [3:0][13:0]         tbl_req_txid;
  logic [3:0][37:0]         tbl_req_line;
  logic [3:0]               tbl_req_hit;
  logic [3:0][1:0]          tbl_req_state;
  logic [3:0][9:0]          tbl_req_ptr;
  logic [3:0]               tbl_req_victim;
  logic [3:0][29:0]         tbl_req_victim_tag;
  logic [3:0]               tbl_credit;
  logic [3:0]               tbl_rsp_valid;
  logic [3:0][4:0]          tbl_rsp_entry;
  logic [3:0]               tbl_rsp_write;
  logic [3:0][9:0]          tbl_rsp_ptr;
  logic [3:0][1:0]          tbl_rsp_state;

  // Table outputs
  logic                     table_rsp_valid;
  logic [23:0]              table_rsp_data;
  logic                     table_snp_valid;
  logic [39:0]              table_snp_addr;
  logic [63:0]              table_snp_sharers;
  logic                     table_idle;
  logic                     table_init_done;
  logic [15:0]              bcast_count;

  // Output pins
  logic                     port_rsp_valid;
  logic [23:0]              port_rsp_data;
  logic                     pin_rsp_valid;
  logic [23:0]              pin_rsp_data;

  // Memory BIST
  logic                     bist_hold;
  logic                     req_valid_seen;
  logic                     cluster_empty;
  logic                     bist_mode;
  logic                     bist_ce;
  logic                     bist_we;
  logic [7:0]               bist_addr;
  logic                     bist_wdata;
  logic                     bist_check;
  logic                     bist_expect;
  logic [3:0]               bist_elem;
  logic                     bist_clear;
  logic [2:0]               bist_sel;
  logic [23:0]              slice_fail;
  logic [3:0][7:0]          slice_log_addr;
  logic [3:0][3:0]          slice_log_elem;
  logic [7:0]               table_fail;
  logic [7:0]               table_log_addr;
  logic [3:0]               table_log_elem;
  logic [58:0]              bist_status;

  // TAP crossing
  logic                     tck_rst;
  logic                     command_send;
  logic [COMMAND_WIDTH-1:0] command_data;
  logic                     status_want;
  logic                     status_drop;
  logic                     status_valid;
  logic [STATUS_WIDTH-1:0]  status_data;
  logic                     command_fire;
  logic [COMMAND_WIDTH-1:0] command_value;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]          slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Core reset
  sf_reset_sync u_reset_sync (
    .clk    (clk),
    .scan_en(scan_en),
    .rst_n    (rst_n),
    .rst      (rst),
    .rst_ahead(rst_ahead)
  );

  // Request port
  sf_req_port u_req_port (
    .clk            (clk),
    .rst            (rst),
    .rst_ahead      (rst_ahead),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .slice_valid    (slice_valid),
    .slice_op       (slice_op),
    .slice_core     (slice_core),
    .slice_txid     (slice_txid),
    .slice_line     (slice_line),
    .slice_stop     (slice_stop),
    .slice_idle     (slice_idle),
    .slice_init_done(slice_init_done),
    .table_idle     (table_idle),
    .table_init_done(table_init_done),
    .table_rsp_valid(table_rsp_valid),
    .way_mask       (way_mask),
    .hash_seed      (hash_seed),
    .port_rsp_valid (port_rsp_valid),
    .port_rsp_data  (port_rsp_data),
    .bist_hold      (bist_hold),
    .req_valid_seen (req_valid_seen),
    .cluster_empty  (cluster_empty)
  );

  // Slices
  sf_slice u_slice0 (
    .clk               (clk),
    .rst               (rst),
    .req_valid         (slice_valid[0]),
    .req_op            (slice_op),
    .req_core          (slice_core),
    .req_txid          (slice_txid),
    .req_line          (slice_line),
    .req_stop          (slice_stop[0]),
    .req_idle          (slice_idle[0]),
    .cfg_way_mask      (way_mask[0]),
    .tbl_req_valid     (tbl_req_valid[0]),
    .tbl_req_entry     (tbl_req_entry[0]),
    .tbl_req_track     (tbl_req_track[0]),
    .tbl_req_op        (tbl_req_op[0]),
    .tbl_req_core      (tbl_req_core[0]),
    .tbl_req_txid      (tbl_req_txid[0]),
    .tbl_req_line      (tbl_req_line[0]),
    .tbl_req_hit       (tbl_req_hit[0]),
    .tbl_req_state     (tbl_req_state[0]),
    .tbl_req_ptr       (tbl_req_ptr[0]),
    .tbl_req_victim    (tbl_req_victim[0]),
    .tbl_req_victim_tag(tbl_req_victim_tag[0]),
    .tbl_credit        (tbl_credit[0]),
    .tbl_rsp_valid     (tbl_rsp_valid[0]),
    .tbl_rsp_entry     (tbl_rsp_entry[0]),
    .tbl_rsp_write     (tbl_rsp_write[0]),
    .tbl_rsp_ptr       (tbl_rsp_ptr[0]),
    .tbl_rsp_state     (tbl_rsp_state[0]),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_elem         (bist_elem),
    .bist_clear        (bist_clear),
    .bist_sel          (bist_sel),
    .bist_fail         (slice_fail[5:0]),
    .bist_log_addr     (slice_log_addr[0]),
    .bist_log_elem     (slice_log_elem[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (slice_scan_out[0]),
    .cfg_init_done     (slice_init_done[0])
  );

  sf_slice u_slice1 (
    .clk               (clk),
    .rst               (rst),
    .req_valid         (slice_valid[1]),
    .req_op            (slice_op),
    .req_core          (slice_core),
    .req_txid          (slice_txid),
    .req_line          (slice_line),
    .req_stop          (slice_stop[1]),
    .req_idle          (slice_idle[1]),
    .cfg_way_mask      (way_mask[1]),
    .tbl_req_valid     (tbl_req_valid[1]),
    .tbl_req_entry     (tbl_req_entry[1]),
    .tbl_req_track     (tbl_req_track[1]),
    .tbl_req_op        (tbl_req_op[1]),
    .tbl_req_core      (tbl_req_core[1]),
    .tbl_req_txid      (tbl_req_txid[1]),
    .tbl_req_line      (tbl_req_line[1]),
    .tbl_req_hit       (tbl_req_hit[1]),
    .tbl_req_state     (tbl_req_state[1]),
    .tbl_req_ptr       (tbl_req_ptr[1]),
    .tbl_req_victim    (tbl_req_victim[1]),
    .tbl_req_victim_tag(tbl_req_victim_tag[1]),
    .tbl_credit        (tbl_credit[1]),
    .tbl_rsp_valid     (tbl_rsp_valid[1]),
    .tbl_rsp_entry     (tbl_rsp_entry[1]),
    .tbl_rsp_write     (tbl_rsp_write[1]),
    .tbl_rsp_ptr       (tbl_rsp_ptr[1]),
    .tbl_rsp_state     (tbl_rsp_state[1]),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_elem         (bist_elem),
    .bist_clear        (bist_clear),
    .bist_sel          (bist_sel),
    .bist_fail         (slice_fail[11:6]),
    .bist_log_addr     (slice_log_addr[1]),
    .bist_log_elem     (slice_log_elem[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (slice_scan_out[1]),
    .cfg_init_done     (slice_init_done[1])
  );

  sf_slice u_slice2 (
    .clk               (clk),
    .rst               (rst),
    .req_valid         (slice_valid[2]),
    .req_op            (slice_op),
    .req_core          (slice_core),
    .req_txid          (slice_txid),
    .req_line          (slice_line),
    .req_stop          (slice_stop[2]),
    .req_idle          (slice_idle[2]),
    .cfg_way_mask      (way_mask[2]),
    .tbl_req_valid     (tbl_req_valid[2]),
    .tbl_req_entry     (tbl_req_entry[2]),
    .tbl_req_track     (tbl_req_track[2]),
    .tbl_req_op        (tbl_req_op[2]),
    .tbl_req_core      (tbl_req_core[2]),
    .tbl_req_txid      (tbl_req_txid[2]),
    .tbl_req_line      (tbl_req_line[2]),
    .tbl_req_hit       (tbl_req_hit[2]),
    .tbl_req_state     (tbl_req_state[2]),
    .tbl_req_ptr       (tbl_req_ptr[2]),
    .tbl_req_victim    (tbl_req_victim[2]),
    .tbl_req_victim_tag(tbl_req_victim_tag[2]),
    .tbl_credit        (tbl_credit[2]),
    .tbl_rsp_valid     (tbl_rsp_valid[2]),
    .tbl_rsp_entry     (tbl_rsp_entry[2]),
    .tbl_rsp_write     (tbl_rsp_write[2]),
    .tbl_rsp_ptr       (tbl_rsp_ptr[2]),
    .tbl_rsp_state     (tbl_rsp_state[2]),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_elem         (bist_elem),
    .bist_clear        (bist_clear),
    .bist_sel          (bist_sel),
    .bist_fail         (slice_fail[17:12]),
    .bist_log_addr     (slice_log_addr[2]),
    .bist_log_elem     (slice_log_elem[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (slice_scan_out[2]),
    .cfg_init_done     (slice_init_done[2])
  );

  sf_slice u_slice3 (
    .clk               (clk),
    .rst               (rst),
    .req_valid         (slice_valid[3]),
    .req_op            (slice_op),
    .req_core          (slice_core),
    .req_txid          (slice_txid),
    .req_line          (slice_line),
    .req_stop          (slice_stop[3]),
    .req_idle          (slice_idle[3]),
    .cfg_way_mask      (way_mask[3]),
    .tbl_req_valid     (tbl_req_valid[3]),
    .tbl_req_entry     (tbl_req_entry[3]),
    .tbl_req_track     (tbl_req_track[3]),
    .tbl_req_op        (tbl_req_op[3]),
    .tbl_req_core      (tbl_req_core[3]),
    .tbl_req_txid      (tbl_req_txid[3]),
    .tbl_req_line      (tbl_req_line[3]),
    .tbl_req_hit       (tbl_req_hit[3]),
    .tbl_req_state     (tbl_req_state[3]),
    .tbl_req_ptr       (tbl_req_ptr[3]),
    .tbl_req_victim    (tbl_req_victim[3]),
    .tbl_req_victim_tag(tbl_req_victim_tag[3]),
    .tbl_credit        (tbl_credit[3]),
    .tbl_rsp_valid     (tbl_rsp_valid[3]),
    .tbl_rsp_entry     (tbl_rsp_entry[3]),
    .tbl_rsp_write     (tbl_rsp_write[3]),
    .tbl_rsp_ptr       (tbl_rsp_ptr[3]),
    .tbl_rsp_state     (tbl_rsp_state[3]),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_elem         (bist_elem),
    .bist_clear        (bist_clear),
    .bist_sel          (bist_sel),
    .bist_fail         (slice_fail[23:18]),
    .bist_log_addr     (slice_log_addr[3]),
    .bist_log_elem     (slice_log_elem[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (slice_scan_out[3]),
    .cfg_init_done     (slice_init_done[3])
  );
  // Pattern table
  sf_table u_table (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .hash_seed         (hash_seed),
    .tbl_req_valid     (tbl_req_valid),
    .tbl_req_entry     (tbl_req_entry),
    .tbl_req_track     (tbl_req_track),
    .tbl_req_op        (tbl_req_op),
    .tbl_req_core      (tbl_req_core),
    .tbl_req_txid      (tbl_req_txid),
    .tbl_req_line      (tbl_req_line),
    .tbl_req_hit       (tbl_req_hit),
    .tbl_req_state     (tbl_req_state),
    .tbl_req_ptr       (tbl_req_ptr),
    .tbl_req_victim    (tbl_req_victim),
    .tbl_req_victim_tag(tbl_req_victim_tag),
    .tbl_credit        (tbl_credit),
    .tbl_rsp_valid     (tbl_rsp_valid),
    .tbl_rsp_entry     (tbl_rsp_entry),
    .tbl_rsp_write     (tbl_rsp_write),
    .tbl_rsp_ptr       (tbl_rsp_ptr),
    .tbl_rsp_state     (tbl_rsp_state),
    .rsp_valid         (table_rsp_valid),
    .rsp_data          (table_rsp_data),
    .snp_valid         (table_snp_valid),
    .snp_addr          (table_snp_addr),
    .snp_sharers       (table_snp_sharers),
    .table_idle        (table_idle),
    .init_done         (table_init_done),
    .bcast_count       (bcast_count),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_elem         (bist_elem),
    .bist_clear        (bist_clear),
    .bist_sel          (bist_sel),
    .bist_fail         (table_fail),
    .bist_log_addr     (table_log_addr),
    .bist_log_elem     (table_log_elem)
  );

  // Merge port responses
  // The port answers only when the cluster is empty, so the two never meet.
  assign pin_rsp_valid = table_rsp_valid | port_rsp_valid;
  assign pin_rsp_data = port_rsp_valid ? port_rsp_data : table_rsp_data;

  // Response pins
  sf_out_register #(
    .WIDTH(24)
  ) u_rsp_register (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (pin_rsp_valid),
    .in_data  (pin_rsp_data),
    .out_valid(rsp_valid),
    .out_data (rsp_data)
  );

  // Snoop pins
  sf_out_register #(
    .WIDTH(104)
  ) u_snp_register (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (table_snp_valid),
    .in_data  ({table_snp_addr, table_snp_sharers}),
    .out_valid(snp_valid),
    .out_data ({snp_addr, snp_sharers})
  );

  // Test access port
  sf_tap #(
    .COMMAND_WIDTH(COMMAND_WIDTH),
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .tck_rst     (tck_rst),
    .command_send(command_send),
    .command_data(command_data),
    .status_want (status_want),
    .status_drop (status_drop),
    .status_valid(status_valid),
    .status_data (status_data)
  );

  // Clock crossings
  sf_tap_bridge #(
    .COMMAND_WIDTH(COMMAND_WIDTH),
    .STATUS_WIDTH (STATUS_WIDTH)
  ) u_tap_bridge (
    .tck          (tck),
    .tck_rst      (tck_rst),
    .scan_en      (scan_en),
    .command_send (command_send),
    .command_data (command_data),
    .status_want  (status_want),
    .status_drop  (status_drop),
    .status_valid (status_valid),
    .status_data  (status_data),
    .clk          (clk),
    .rst          (rst),
    .command_fire (command_fire),
    .command_value(command_value),
    .status_live  ({bcast_count, bist_status})
  );

  // Memory BIST controller
  sf_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .command_fire  (command_fire),
    .command_start (command_value[0]),
    .command_pause (command_value[27:1]),
    .command_select(command_value[32:28]),
    .req_valid_seen(req_valid_seen),
    .cluster_empty (cluster_empty),
    .init_done_all ((&slice_init_done) & table_init_done),
    .bist_hold     (bist_hold),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_elem     (bist_elem),
    .bist_clear    (bist_clear),
    .bist_sel      (bist_sel),
    .slice_fail    (slice_fail),
    .slice_log_addr(slice_log_addr),
    .slice_log_elem(slice_log_elem),
    .table_fail    (table_fail),
    .table_log_addr(table_log_addr),
    .table_log_elem(table_log_elem),
    .status        (bist_status)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
