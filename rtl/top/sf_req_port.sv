// Request port, dispatch and configuration

module sf_req_port
  import sf_pkg::*;
#(
  parameter int FLIGHT_WIDTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,
  input  logic        scan_en,

  // Request pins
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,

  // Dispatch to the slices
  output logic [3:0]  slice_valid,
  output logic [2:0]  slice_op,
  output logic [5:0]  slice_core,
  output logic [13:0] slice_txid,
  output logic [37:0] slice_line,
  input  logic [3:0]  slice_stop,
  input  logic [3:0]  slice_idle,
  input  logic [3:0]  slice_init_done,

  // Table status
  input  logic        table_idle,
  input  logic        table_init_done,
  input  logic        table_rsp_valid,

  // Configuration
  output logic [3:0][15:0] way_mask,
  output logic [31:0] hash_seed,

  // Own responses
  output logic        port_rsp_valid,
  output logic [23:0] port_rsp_data,

  // Memory BIST
  input  logic        bist_hold,
  output logic        req_valid_seen,
  output logic        cluster_empty
);

  logic                    accept;
  logic                    accept_held;
  logic                    input_valid;
  logic [63:0]             input_data;
  logic                    input_held;
  logic [3:0]              input_opcode;
  logic [39:0]             input_addr;
  logic                    input_normal;
  logic                    dispatch;
  logic                    apply;
  logic                    held_next;
  logic                    ready_next;
  logic                    init_done_all;

  logic [FLIGHT_WIDTH-1:0] in_flight;
  logic                    flight_change;
  logic [1:0]              empty_count;
  logic                    quiet;

  logic [1:0]              config_kind;
  logic [1:0]              config_slice;
  logic [15:0]             config_mask;
  logic                    config_good;
  logic [2:0]              config_status;

  logic                    input_enable;
  logic                    input_gclk;
  logic                    status_gclk;
  logic                    flight_gclk;
  logic                    config_enable;
  logic                    config_gclk;
  logic                    response_enable;
  logic                    response_gclk;

  // Accept a request
  assign accept = req_valid & req_ready;

  // Hold configuration and reserved packets
  // req_ready is registered, so a packet that must be held turns it off in
  // the cycle it is accepted, before a second request could follow.
  assign accept_held = accept & ~is_lookup(req_data[63:60]);

  // Input register
  assign input_enable = rst | accept | dispatch | apply;

  sf_clock_gate u_input_gate (
    .clk    (clk),
    .enable (input_enable),
    .scan_en(scan_en),
    .gclk   (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_held <= 1'b0;
    end else begin
      input_valid <= accept;
      input_held <= accept_held;
    end
    input_data <= req_data;
  end

  // Decode
  assign input_opcode = input_data[63:60];
  assign input_addr = input_data[39:0];
  assign input_normal = input_valid & ~input_held;
  assign dispatch = input_normal;

  // Slice dispatch
  assign slice_valid = dispatch ? (4'b0001 << input_addr[1:0]) : 4'b0000;

  assign slice_op = input_opcode[2:0];
  assign slice_core = input_data[59:54];
  assign slice_txid = input_data[53:40];
  assign slice_line = input_addr[39:2];

  // Requests in flight
  // Every request sent to a slice returns exactly one table response.
  assign flight_change = rst | dispatch | table_rsp_valid;

  sf_clock_gate u_flight_gate (
    .clk    (clk),
    .enable (flight_change),
    .scan_en(scan_en),
    .gclk   (flight_gclk)
  );

  always_ff @(posedge flight_gclk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + FLIGHT_WIDTH'(dispatch) - FLIGHT_WIDTH'(table_rsp_valid);
    end
  end

  // Cluster empty
  // The idle flags are registered in the units, so the cluster counts as
  // empty only after they agree for two cycles in a row.
  assign quiet = (in_flight == '0) & ~input_normal & (&slice_idle) & table_idle;
  assign init_done_all = (&slice_init_done) & table_init_done;

  sf_clock_gate u_status_gate (
    .clk    (clk),
    .enable (1'b1),
    .scan_en(scan_en),
    .gclk   (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    if (rst | ~quiet) begin
      empty_count <= '0;
    end else if (empty_count != 2'd2) begin
      empty_count <= empty_count + 1'b1;
    end
  end

  assign cluster_empty = (empty_count == 2'd2) & quiet & ~input_valid;

  // Apply held packet
  assign apply = input_valid & input_held & (empty_count == 2'd2) & quiet;

  // Configuration decode
  assign config_kind = input_addr[39:38];
  assign config_slice = input_addr[37:36];
  assign config_mask = input_addr[15:0];
  assign config_good = (input_opcode == OP_CONFIG) &
                       (((config_kind == CFG_KIND_WAY_MASK) & (config_mask != '0)) |
                        (config_kind == CFG_KIND_SEED));
  assign config_status = config_good ? STATUS_CFG_OK : STATUS_ERROR;

  // Configuration registers
  assign config_enable = rst | (apply & config_good);

  sf_clock_gate u_config_gate (
    .clk    (clk),
    .enable (config_enable),
    .scan_en(scan_en),
    .gclk   (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (rst) begin
      for (int slice = 0; slice < 4; slice++) begin
        way_mask[slice] <= '1;
      end
      hash_seed <= '0;
    end else if (config_kind == CFG_KIND_SEED) begin
      hash_seed <= input_addr[31:0];
    end else begin
      way_mask[config_slice] <= config_mask;
    end
  end

  // Own response
  assign response_enable = rst | apply | port_rsp_valid;

  sf_clock_gate u_response_gate (
    .clk    (clk),
    .enable (response_enable),
    .scan_en(scan_en),
    .gclk   (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    port_rsp_valid <= apply & ~rst;
    port_rsp_data <= {input_data[53:40], config_status, 7'd0};
  end

  // Ready for the next request
  assign held_next = (input_held & input_valid & ~apply) | accept_held;
  assign ready_next = init_done_all & ~(|slice_stop) & ~held_next & ~bist_hold;

  // Drop ready one cycle before the reset reaches the input register
  always_ff @(posedge status_gclk) begin
    req_ready <= ready_next & ~rst & ~rst_ahead;
    req_valid_seen <= req_valid & ~rst;
  end

  // Lookup opcode
  function automatic logic is_lookup(input logic [3:0] opcode);
    return (opcode == OP_READ_SHARED) | (opcode == OP_READ_UNIQUE) |
           (opcode == OP_EVICT) | (opcode == OP_QUERY);
  endfunction

endmodule
