// Snoop filter cluster testbench
module sf_tb;
  import sf_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Bench limits
  // A way freed up to FREE_MARGIN cycles before a miss arrived may still be held when the miss looks up
  // its set, so the miss may then evict a line although the model shows a free way.
  localparam int FREE_MARGIN = 16;
  localparam int RESPONSE_TIMEOUT = 3000;
  localparam int RESET_GRACE = 6;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam real THROUGHPUT_TARGET = 0.98;
  localparam int PATTERN_PART_CYCLES = 250;
  localparam int LATENCY_LIMIT = 9;

  // Stream to one slice
  // The specification's rate is 1 / (1 + 2w) for a share w of updates, since each update's row write is a
  // read-modify-write. The bench requires 95% of it, which leaves room for the queue refill at the start of
  // the window.
  localparam real SLICE_RATE_SHARE = 0.95;

  // Reset minimum lengths
  // Outputs may still carry results for RESET_GRACE cycles after rst_n falls, until the synchronized reset
  // arrives, and are not judged then.
  localparam int RESET_MIN_CYCLES = 4;
  localparam real TAP_RESET_MIN_NS = 20.0;

  // TAP instructions and registers
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE = 4'h2;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_STATS = 4'h5;
  localparam logic [3:0] IR_BYPASS = 4'hf;
  localparam logic [31:0] IDCODE_VALUE = 32'h15F0_0001;
  localparam int CTRL_LENGTH = 33;
  localparam int STATUS_LENGTH = 60;
  localparam int STATUS_SHORT = 15;
  localparam int STATS_LENGTH = 17;
  localparam int BIST_CYCLE_LIMIT = 50000;

  typedef struct {
    bit [3:0] opcode;
    bit [5:0] core;
    bit [13:0] txid;
    bit [39:0] address;
    bit serial;
    bit probe;
    int gap;
    longint order;
    longint accept_cycle;
  } request_t;

  typedef struct {
    bit valid;
    bit busy;
    bit done;
    bit refused;
    bit first_valid;
    bit [4:0] first_macro;
    bit [4:0] log_select;
    bit select_fail;
    bit [7:0] select_addr;
    bit [3:0] select_elem;
    bit [31:0] fail_flags;
  } bist_status_t;

  typedef struct {
    bit [13:0] txid;
    bit [2:0] status;
    bit [6:0] sharer_count;
    longint cycle;
  } response_t;

  typedef struct {
    bit [39:0] address;
    bit [63:0] vector;
    longint cycle;
  } snoop_t;

  // Clocks and ports
  real period_ns;
  real tck_period_ns;
  real tck_phase_ns;
  int tck_seed;
  logic clk;
  logic tck;
  logic rst_n;
  logic trst_n;
  logic req_valid;
  logic [63:0] req_data;
  logic req_ready;
  logic rsp_valid;
  logic [23:0] rsp_data;
  logic snp_valid;
  logic [39:0] snp_addr;
  logic [63:0] snp_sharers;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic tap_tdo_en;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Design under test
  sf_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .snp_sharers(snp_sharers),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  sf_model model;
  string test_name;
  int seed;
  longint cycle;
  longint watchdog_cycles;
  int error_count;
  request_t send_queue[$];
  request_t presented;
  bit presenting;
  int gap_left;
  bit driver_enable;
  bit port_manual;
  bit [13:0] next_txid;
  longint next_order;
  request_t outstanding[int];
  int line_pending[bit [39:0]][$];
  response_t cycle_response;
  bit cycle_response_valid;
  snoop_t cycle_snoop;
  bit cycle_snoop_valid;

  // Reset tracking
  bit core_in_reset;
  bit reset_seen;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit awaiting_ready;
  longint first_ready_cycle;
  bit check_first_access;
  int sweep_limit;
  event tap_update_edge;
  event tap_exit1_edge;
  bit tap_shift_check;
  bit trace;

  // Statistics
  longint accepted_total;
  longint answered_total;
  longint snoops_total;
  longint updates_applied;
  longint window_start;
  longint window_end;
  longint window_offered;
  longint window_accepted;
  longint window_updates;
  longint window_answered;
  int part_cycles;
  longint part_offered[int];
  longint part_accepted[int];
  longint part_updates[int];
  longint part_answered[int];
  longint part_ready_low[int];
  int latency_min;
  int latency_max;
  int probe_latency_max;
  longint hit_bcast_seen;
  longint victims_seen;
  longint waiting_victims;
  longint dropped_total;
  int ready_low_run;
  int ready_low_run_max;
  longint generated;

  // Traffic settings
  bit background_on;
  int background_update_quarter;
  bit [39:0] working_set[$];
  int core_groups[$];
  bit few_patterns;
  bit reread_only;
  bit [39:0] victim_log[$];
  int behind_eviction[int];
  longint removals[bit [9:0]][$];
  int fresh_tag;
  int audits_done;

  // Report a failure
  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL [%0d] %s", cycle, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached");
      $finish;
    end
  endfunction

  // Pack a request word
  function automatic bit [63:0] pack(request_t request);
    return {request.opcode, request.core, request.txid, request.address};
  endfunction

  // Build one request
  function automatic request_t make_request(bit [3:0] opcode, bit [5:0] core, bit [39:0] address);
    request_t request;
    request = '{default: 0};
    request.opcode = opcode;
    request.core = core;
    request.address = address;
    return request;
  endfunction

  function automatic void send(request_t request);
    send_queue.push_back(request);
  endfunction

  function automatic void send_op(bit [3:0] opcode, bit [5:0] core, bit [39:0] address);
    send(make_request(opcode, core, address));
  endfunction

  // Request followed by idle cycles at the port
  function automatic void send_spaced(bit [3:0] opcode, bit [5:0] core, bit [39:0] address, int gap);
    request_t request;
    request = make_request(opcode, core, address);
    request.gap = gap;
    send(request);
  endfunction

  // Configuration packet words
  function automatic bit [39:0] way_mask_word(bit [1:0] slice, bit [15:0] mask);
    return {2'b00, slice, 20'h0, mask};
  endfunction

  function automatic bit [39:0] seed_word(bit [31:0] seed_value);
    return {2'b01, 6'h0, seed_value};
  endfunction

  // Line address from its parts
  function automatic bit [39:0] line_address(bit [29:0] tag, bit [7:0] set_index, bit [1:0] slice);
    return {tag, set_index, slice};
  endfunction

  // Part of the measured window that a cycle falls in
  function automatic int part_index(longint at);
    return int'((at - window_start) / part_cycles);
  endfunction

  function automatic bit bench_idle();
    return send_queue.size() == 0 && !presenting && outstanding.num() == 0;
  endfunction

  // Core of a line's group
  // Each line draws its sharers from one group of eight cores with distinct core numbers mod 8, so a group's
  // vectors fall in distinct table sets and at most as many patterns share a set as groups are in use.
  function automatic bit [5:0] group_core(bit [39:0] address);
    int group_index;
    int group_value;
    group_index = int'((address[17:10] ^ address[9:2] ^ {6'h0, address[1:0]}) % core_groups.size());
    group_value = core_groups[group_index];
    return 6'(group_value * 8 + int'($urandom_range(7)));
  endfunction

  function automatic bit [5:0] group_base(bit [39:0] address);
    int group_index;
    group_index = int'((address[17:10] ^ address[9:2] ^ {6'h0, address[1:0]}) % core_groups.size());
    return 6'(core_groups[group_index] * 8);
  endfunction

  function automatic bit line_busy(bit [39:0] address);
    if (line_pending.exists(address) && line_pending[address].size() > 0) begin
      return 1;
    end
    foreach (send_queue[index]) begin
      if (send_queue[index].address == address) begin
        return 1;
      end
    end
    return presenting && presented.address == address;
  endfunction

  // Random request on the working set
  // Updates come exactly once in four requests when update_quarter is set, else never.
  function automatic request_t random_request(bit make_update);
    bit [39:0] address;
    bit [63:0] vector;
    bit [5:0] core;
    bit [5:0] base;
    int tries;
    int choice;
    address = working_set[$urandom_range(working_set.size() - 1)];
    for (tries = 0; tries < 8 && line_busy(address); tries++) begin
      address = working_set[$urandom_range(working_set.size() - 1)];
    end
    base = group_base(address);
    core = group_core(address);
    if (few_patterns) begin
      base = 6'd48;
      core = 6'd48 + 6'($urandom_range(1));
    end
    if (!model.has_line(address)) begin
      if (make_update) begin
        return make_request(($urandom_range(1) == 0) ? OP_READ_SHARED : OP_READ_UNIQUE, core, address);
      end
      return make_request(($urandom_range(1) == 0) ? OP_QUERY : OP_EVICT, core, address);
    end
    vector = model.line_vector(address);
    if (model.is_broadcast(address)) begin
      if (make_update) begin
        return make_request(OP_READ_UNIQUE, core, address);
      end
      return make_request(OP_QUERY, core, address);
    end
    choice = int'($urandom_range(2));
    if (reread_only && !make_update && vector != 0) begin
      for (int bit_index = 63; bit_index >= 0; bit_index--) begin
        if (vector[bit_index]) begin
          core = 6'(bit_index);
        end
      end
      return make_request(OP_READ_SHARED, core, address);
    end
    if (make_update) begin
      for (tries = 0; tries < 8; tries++) begin
        core = base + 6'($urandom_range(few_patterns ? 1 : 7));
        if (choice == 0 && vector[core] == 0) begin
          return make_request(OP_READ_SHARED, core, address);
        end
        if (choice == 1 && vector[core] == 1) begin
          return make_request(OP_EVICT, core, address);
        end
        if (choice == 2 && vector != (64'h1 << core)) begin
          return make_request(OP_READ_UNIQUE, core, address);
        end
      end
      return make_request(OP_READ_UNIQUE, base + 6'(vector[base] ? 1 : 0), address);
    end
    if (choice == 0) begin
      for (tries = 0; tries < 8; tries++) begin
        core = base + 6'($urandom_range(few_patterns ? 1 : 7));
        if (vector[core] == 1) begin
          return make_request(OP_READ_SHARED, core, address);
        end
      end
    end
    return make_request(OP_QUERY, core, address);
  endfunction

  // Clock generation
  initial begin
    clk = 1'b0;
    tck = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    tck_period_ns = 20.0;
    if (!$value$plusargs("seed=%d", tck_seed)) begin
      tck_seed = 1;
    end
    tck_phase_ns = 1.0 + real'((tck_seed * 7) % 19);
    #0.1;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(tck_phase_ns);
        forever begin
          #(tck_period_ns / 2.0);
          tck = ~tck;
        end
      end
    join_none
  end

  // Clock cycle count
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Port monitor and checker
  always @(negedge clk) begin
    monitor_step();
    driver_step();
    checker_step();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Sample outputs after the rising edge
  function automatic void monitor_step();
    response_t response;
    snoop_t snoop;
    bit in_grace;
    in_grace = reset_seen && (cycle - reset_fall_cycle) < RESET_GRACE;

    // Ready during and after reset
    if (core_in_reset && !in_grace && req_ready === 1'b1) begin
      fail("req_ready is high while rst_n is low");
    end
    if (awaiting_ready && !core_in_reset && !in_grace && req_ready === 1'b1) begin
      awaiting_ready = 0;
      first_ready_cycle = cycle;
      $display("[%0d] req_ready rose %0d cycles after rst_n rose", cycle, cycle - reset_rise_cycle);
      if (cycle - reset_rise_cycle < SWEEP_CYCLES) begin
        fail($sformatf("req_ready rose %0d cycles after reset, before a %0d-cycle sweep",
                       cycle - reset_rise_cycle, SWEEP_CYCLES));
      end
      if (cycle - reset_rise_cycle > sweep_limit) begin
        fail($sformatf("req_ready rose only %0d cycles after reset", cycle - reset_rise_cycle));
      end
    end
    if (!core_in_reset && !awaiting_ready && !in_grace) begin
      if (req_ready === 1'b1) begin
        ready_low_run = 0;
      end
      else begin
        if (part_cycles > 0 && cycle >= window_start && cycle < window_end) begin
          part_ready_low[part_index(cycle)]++;
        end
        ready_low_run++;
        if (ready_low_run > ready_low_run_max) begin
          ready_low_run_max = ready_low_run;
        end
      end
    end
    if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1 && !in_grace) begin
      fail("rsp_valid is unknown");
    end
    if (snp_valid !== 1'b0 && snp_valid !== 1'b1 && !in_grace) begin
      fail("snp_valid is unknown");
    end
    if (in_grace) begin
      return;
    end
    if (core_in_reset || awaiting_ready) begin
      if (rsp_valid === 1'b1) begin
        fail("response while the cluster is in reset or its sweep");
      end
      if (snp_valid === 1'b1) begin
        fail("snoop while the cluster is in reset or its sweep");
      end
      return;
    end

    // Collect this cycle's outputs
    if (rsp_valid === 1'b1) begin
      response.txid = rsp_data[23:10];
      response.status = rsp_data[9:7];
      response.sharer_count = rsp_data[6:0];
      response.cycle = cycle;
      cycle_response = response;
      cycle_response_valid = 1;
      answered_total++;
      if (trace) begin
        $display("[%0d] response txid %0d status %0d count %0d", cycle, response.txid, response.status,
                 response.sharer_count);
      end
    end
    if (snp_valid === 1'b1) begin
      snoop.address = snp_addr;
      snoop.vector = snp_sharers;
      snoop.cycle = cycle;
      cycle_snoop = snoop;
      cycle_snoop_valid = 1;
      snoops_total++;
      if (trace) begin
        $display("[%0d] snoop line %010h vector %016h", cycle, snoop.address, snoop.vector);
      end
    end
  endfunction

  // Present requests
  function automatic void driver_step();
    bit in_grace;
    bit in_window;
    in_grace = reset_seen && (cycle - reset_fall_cycle) < RESET_GRACE;
    in_window = cycle + 1 >= window_start && cycle + 1 < window_end;

    // Leave the port to a test that drives it edge by edge
    if (port_manual) begin
      return;
    end
    if (in_grace) begin
      presenting = 0;
      req_valid = 1'b0;
      return;
    end
    if (!presenting && driver_enable && gap_left > 0) begin
      gap_left--;
    end
    else if (!presenting && driver_enable) begin
      if (send_queue.size() > 0 && (!send_queue[0].serial || outstanding.num() == 0)) begin
        presented = send_queue.pop_front();
        presented.txid = next_txid;
        while (outstanding.exists(int'(presented.txid))) begin
          presented.txid++;
        end
        next_txid = presented.txid + 14'd1;
        presenting = 1;
      end
    end
    req_valid = presenting ? 1'b1 : 1'b0;
    req_data = presenting ? pack(presented) : {$urandom, $urandom};

    // Handshake at the next rising edge
    if (in_window && presenting) begin
      window_offered++;
      if (part_cycles > 0) begin
        part_offered[part_index(cycle + 1)]++;
      end
    end
    if (presenting && req_ready === 1'b1 && !core_in_reset) begin
      presented.accept_cycle = cycle + 1;
      presented.order = next_order;
      next_order++;
      outstanding[int'(presented.txid)] = presented;
      line_pending[presented.address].push_back(int'(presented.txid));
      accepted_total++;
      gap_left = presented.gap;
      if (trace) begin
        $display("[%0d] accept txid %0d op %0h core %0d line %010h", cycle + 1, presented.txid, presented.opcode,
                 presented.core, presented.address);
      end
      if (in_window) begin
        window_accepted++;
        if (part_cycles > 0) begin
          part_accepted[part_index(cycle + 1)]++;
        end
      end
      if (check_first_access) begin
        check_first_access = 0;
        if (presented.accept_cycle != first_ready_cycle + 1) begin
          fail($sformatf("first request after reset accepted at %0d, req_ready rose at %0d",
                         presented.accept_cycle, first_ready_cycle));
        end
        else begin
          $display("[%0d] first request after reset accepted in the first ready cycle", cycle);
        end
      end
      presenting = 0;
    end
  endfunction

  // Check the snoop of a hit
  function automatic void check_hit_snoop(request_t request, bit [63:0] vector, response_t response);
    int latency;
    if (!cycle_snoop_valid) begin
      fail($sformatf("hit txid %0d of line %010h came without its snoop in the same cycle", response.txid,
                     request.address));
      return;
    end
    cycle_snoop_valid = 0;
    if (cycle_snoop.address != request.address) begin
      fail($sformatf("hit txid %0d of line %010h came with a snoop of line %010h", response.txid, request.address,
                     cycle_snoop.address));
      return;
    end
    if (cycle_snoop.vector != vector) begin
      fail($sformatf("snoop of line %010h has vector %016h, model %016h", request.address, cycle_snoop.vector,
                     vector));
    end
    latency = int'(cycle_snoop.cycle - request.accept_cycle + 1);
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (request.probe) begin
      $display("[%0d] probe of line %010h: lookup latency %0d cycles", cycle, request.address, latency);
      if (latency > probe_latency_max) begin
        probe_latency_max = latency;
      end
    end
  endfunction

  // Check the victim of a miss
  function automatic void check_victim(request_t request, response_t response);
    int rule;
    string reason;
    bit [39:0] victim;
    int victim_pending[$];
    rule = model.victim_rule(request.address, recent_removals(request.address[9:0], request.accept_cycle));
    if (trace) begin
      $display("[%0d] miss txid %0d line %010h: %0d lines in its set, victim rule %0d", cycle, response.txid,
               request.address, model.set_lines[request.address[1:0]][request.address[9:2]], rule);
    end
    if (!cycle_snoop_valid) begin
      if (rule == 1) begin
        fail($sformatf("miss txid %0d of line %010h to a full set came without a victim snoop", response.txid,
                       request.address));
      end
      return;
    end
    cycle_snoop_valid = 0;
    victim = cycle_snoop.address;
    if (rule == 0) begin
      fail($sformatf("miss txid %0d of line %010h evicted %010h although its set had a free way", response.txid,
                     request.address, victim));
    end
    if (!model.victim_allowed(request.address, victim, reason)) begin
      fail($sformatf("miss txid %0d of line %010h chose victim %010h: %s", response.txid, request.address, victim,
                     reason));
      return;
    end

    // Victim with requests still waiting
    // A request that has started holds its line's way, so a victim with requests outstanding is allowed only
    // when none of them has started. The oldest of them acts next on the line and must see it evicted.
    if (line_pending.exists(victim)) begin
      victim_pending = line_pending[victim];
      if (outstanding.exists(victim_pending[0]) && outstanding[victim_pending[0]].order < request.order) begin
        waiting_victims++;
      end
      behind_eviction[victim_pending[0]] = int'(response.txid);
    end
    if (cycle_snoop.vector != model.line_vector(victim)) begin
      fail($sformatf("victim %010h snooped with %016h, model %016h", victim, cycle_snoop.vector,
                     model.line_vector(victim)));
    end
    model.take_victim(victim);
    removals[victim[9:0]].push_back(response.cycle);
    victim_log.push_back(victim);
    victims_seen++;
  endfunction

  // Answer one response from the model
  function automatic void complete(response_t response);
    request_t request;
    outcome_t outcome;
    bit [2:0] status;
    if (!outstanding.exists(int'(response.txid))) begin
      fail($sformatf("response for txid %0d, which is not outstanding", response.txid));
      return;
    end
    request = outstanding[int'(response.txid)];

    // Held packets
    if (request.opcode == OP_CONFIG || is_reserved_opcode(request.opcode)) begin
      foreach (outstanding[txid]) begin
        if (outstanding[txid].order < request.order) begin
          fail($sformatf("packet txid %0d answered before earlier txid %0d", response.txid, txid));
        end
      end
      if (response.sharer_count != 0) begin
        fail($sformatf("packet txid %0d has sharer count %0d", response.txid, response.sharer_count));
      end
      if (request.opcode == OP_CONFIG) begin
        status = model.configure(request.address);
      end
      else begin
        status = STATUS_ERROR;
      end
      if (response.status != status) begin
        fail($sformatf("packet txid %0d word %010h has status %0d, model %0d", response.txid, request.address,
                       response.status, status));
      end
      else begin
        $display("[%0d] packet %0h word %010h answered with status %0d", cycle, request.opcode, request.address,
                 status);
      end
      retire(request);
      return;
    end
    foreach (outstanding[txid]) begin
      if (outstanding[txid].order < request.order && (outstanding[txid].opcode == OP_CONFIG ||
          is_reserved_opcode(outstanding[txid].opcode))) begin
        fail($sformatf("txid %0d answered before the earlier packet txid %0d", response.txid, txid));
      end
    end

    // First request after its line was evicted
    if (behind_eviction.exists(int'(response.txid))) begin
      if (response.status == STATUS_HIT || response.status == STATUS_HIT_BCAST) begin
        fail($sformatf("txid %0d of line %010h hit after miss txid %0d had evicted the line",
                       response.txid, request.address, behind_eviction[int'(response.txid)]));
      end
      behind_eviction.delete(int'(response.txid));
    end

    // Per-line order
    if (line_pending[request.address].size() == 0 || line_pending[request.address][0] != int'(response.txid)) begin
      fail($sformatf("txid %0d of line %010h answered out of order", response.txid, request.address));
    end

    // Status, count and snoop
    outcome = model.predict(request.opcode, request.address);
    if (response.status != outcome.status || response.sharer_count != outcome.sharer_count) begin
      fail($sformatf("txid %0d op %0h core %0d line %010h: status %0d count %0d, model status %0d count %0d",
                     response.txid, request.opcode, request.core, request.address, response.status,
                     response.sharer_count, outcome.status, outcome.sharer_count));
    end
    if (response.status == STATUS_HIT_BCAST) begin
      hit_bcast_seen++;
    end
    if (outcome.snoop) begin
      check_hit_snoop(request, outcome.snoop_vector, response);
    end
    if (outcome.allocate) begin
      check_victim(request, response);
    end

    // Apply in answer order
    if (model.is_update(request.opcode, request.core, request.address)) begin
      updates_applied++;
      if (request.accept_cycle >= window_start && request.accept_cycle < window_end) begin
        window_updates++;
        if (part_cycles > 0) begin
          part_updates[part_index(request.accept_cycle)]++;
        end
      end
    end
    if (request.accept_cycle >= window_start && request.accept_cycle < window_end) begin
      window_answered++;
      if (part_cycles > 0) begin
        part_answered[part_index(request.accept_cycle)]++;
      end
    end
    model.apply(request.opcode, request.core, request.address);
    if (outcome.snoop && !model.has_line(request.address)) begin
      removals[request.address[9:0]].push_back(response.cycle);
    end
    retire(request);
  endfunction

  // Ways of a set freed near a miss's arrival
  function automatic int recent_removals(bit [9:0] slice_set, longint accept_cycle);
    int count;
    longint recent[$];
    count = 0;
    if (!removals.exists(slice_set)) begin
      return 0;
    end
    while (removals[slice_set].size() > 0 && removals[slice_set][0] < cycle - 4 * RESPONSE_TIMEOUT) begin
      void'(removals[slice_set].pop_front());
    end
    recent = removals[slice_set];
    foreach (recent[index]) begin
      if (recent[index] >= accept_cycle - FREE_MARGIN) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void retire(request_t request);
    bit [39:0] address;
    address = request.address;
    outstanding.delete(int'(request.txid));
    behind_eviction.delete(int'(request.txid));
    if (line_pending.exists(address)) begin
      for (int index = 0; index < line_pending[address].size(); index++) begin
        if (line_pending[address][index] == int'(request.txid)) begin
          line_pending[address].delete(index);
          break;
        end
      end
      if (line_pending[address].size() == 0) begin
        line_pending.delete(address);
      end
    end
  endfunction

  // Check this cycle's results against the model
  // The response and snoop of one request leave in the same cycle, so a snoop left over is unexpected.
  function automatic void checker_step();
    if (cycle_response_valid) begin
      cycle_response_valid = 0;
      complete(cycle_response);
    end
    if (cycle_snoop_valid) begin
      cycle_snoop_valid = 0;
      fail($sformatf("snoop of line %010h vector %016h without a response that explains it", cycle_snoop.address,
                     cycle_snoop.vector));
    end
    if (model.error_count > 0) begin
      error_count += model.error_count;
      model.error_count = 0;
      if (error_count >= ERROR_LIMIT) begin
        $display("BENCH FAIL error limit reached");
        $finish;
      end
    end

    // Time-outs
    foreach (outstanding[txid]) begin
      if (cycle - outstanding[txid].accept_cycle > RESPONSE_TIMEOUT) begin
        fail($sformatf("no response for txid %0d line %010h accepted at %0d", txid, outstanding[txid].address,
                       outstanding[txid].accept_cycle));
        retire(outstanding[txid]);
        break;
      end
    end

    // Background traffic
    if (background_on && send_queue.size() < 2) begin
      send(random_request(background_update_quarter > 0 && generated % 4 == 0));
      generated++;
    end

    // Progress
    if (cycle % 2000 == 0 && cycle > 0) begin
      $display("[%0d] progress: %0d accepted, %0d answered, %0d snoops, %0d lines, %0d outstanding", cycle,
               accepted_total, answered_total, snoops_total, model.line_total(), outstanding.num());
    end
  endfunction

  // Wait for clock cycles
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until every request is answered
  task automatic drain(string what);
    longint start;
    start = cycle;
    while (!bench_idle()) begin
      @(negedge clk);
      if (cycle - start > RESPONSE_TIMEOUT + 100) begin
        fail($sformatf("%s: cluster did not drain (%0d outstanding, %0d queued)", what, outstanding.num(),
                       send_queue.size()));
        return;
      end
    end
    @(negedge clk);
    @(negedge clk);
  endtask

  // Send one request alone and wait for its answer
  task automatic serial_op(bit [3:0] opcode, bit [5:0] core, bit [39:0] address);
    request_t request;
    request = make_request(opcode, core, address);
    request.serial = 1;
    send(request);
    drain("serial request");
  endtask

  // Wait for req_ready after a reset
  task automatic wait_ready();
    longint start;
    start = cycle;
    while (core_in_reset || awaiting_ready) begin
      @(negedge clk);
      if (cycle - start > sweep_limit + 200) begin
        fail("req_ready never rose after reset");
        return;
      end
    end
  endtask

  // Drop bench state with the core reset
  function automatic void forget_traffic();
    dropped_total += outstanding.num();
    removals.delete();
    behind_eviction.delete();
    outstanding.delete();
    line_pending.delete();
    cycle_response_valid = 0;
    cycle_snoop_valid = 0;
    model.reset();
  endfunction

  // Core reset of a given length
  // It starts at a random point of the cycle, since rst_n is asynchronous.
  task automatic core_reset(int length_cycles, bit keep_traffic);
    #($urandom_range(900) * period_ns / 1000.0);
    rst_n = 1'b0;
    core_in_reset = 1;
    reset_seen = 1;
    reset_fall_cycle = cycle;
    presenting = 0;
    gap_left = 0;
    req_valid = 1'b0;
    forget_traffic();
    if (!keep_traffic) begin
      send_queue.delete();
    end
    $display("[%0d] rst_n low for %0d cycles", cycle, length_cycles);
    #(length_cycles * period_ns);
    rst_n = 1'b1;
    core_in_reset = 0;
    awaiting_ready = 1;
    reset_rise_cycle = cycle;
    check_first_access = 1;
    forget_traffic();
  endtask

  // TAP reset
  task automatic tap_reset_pulse(real length_ns);
    #($urandom_range(1000) * tck_period_ns / 1000.0);
    trst_n = 1'b0;
    $display("[%0d] trst_n low for %0.1f ns", cycle, length_ns);
    #1;
    if (tap_tdo_en !== 1'b0) begin
      fail("tap_tdo_en stays high after trst_n falls");
    end
    #(length_ns - 1.0);
    trst_n = 1'b1;
  endtask

  // TAP access
  // TMS and TDI change on the falling edge of tck and TDO is sampled on the rising edge.
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Shift one bit with TDO enabled
  task automatic tap_shift(bit tms, bit tdi, output bit tdo);
    tap_step(tms, tdi, tdo);
    if (tap_shift_check && tap_tdo_en !== 1'b1) begin
      fail("tap_tdo_en is low in a shift state");
    end
  endtask

  task automatic tap_idle(int count);
    bit tdo;
    repeat (count) begin
      tap_step(1'b0, 1'b0, tdo);
      if (tap_tdo_en !== 1'b0) begin
        fail("tap_tdo_en is high in Run-Test/Idle");
      end
    end
  endtask

  task automatic tap_logic_reset();
    bit tdo;
    repeat (6) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Pause from Exit1 and return to Shift
  task automatic tap_pause();
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
    repeat (2) begin
      tap_step(1'b0, 1'b0, tdo);
      if (tap_tdo_en !== 1'b0) begin
        fail("tap_tdo_en is high in a pause state");
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Shift the instruction register from Run-Test/Idle
  // A pause_at above zero leaves Shift-IR after that many bits for Pause-IR and returns through Exit2-IR.
  task automatic tap_shift_ir(logic [3:0] instruction, output logic [3:0] captured, input int pause_at = 0);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_shift(index == 3 || index == pause_at - 1, instruction[index], tdo);
      captured[index] = tdo;
      if (index == pause_at - 1) begin
        tap_pause();
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("instruction register captured %04b, not xx01", captured));
    end
  endtask

  // Shift a data register of up to 64 bits from Run-Test/Idle
  // A pause_at above zero pauses after that many bits, as in tap_shift_ir.
  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out, input int pause_at = 0);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_shift(index == length - 1 || index == pause_at - 1, data_in[index], tdo);
      data_out[index] = tdo;
      if (index == pause_at - 1) begin
        tap_pause();
      end
    end
    -> tap_exit1_edge;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    -> tap_update_edge;
  endtask

  // Two Update-DRs of the current instruction a given number of tck cycles apart
  // The first writes a full word of the given length. The second follows after idle cycles in Run-Test/Idle,
  // none meaning straight from Update-DR to Select-DR-Scan, and a shift of shift_bits bits of shift_in, so
  // the rising edges of tck that leave the two Update-DRs are 4 + idle + shift_bits cycles apart.
  task automatic tap_dr_twice(int length, logic [63:0] data_in, int idle, int shift_bits, logic [63:0] shift_in);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_shift(index == length - 1, data_in[index], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);

    // Leave the first Update-DR
    tap_step(idle == 0, 1'b0, tdo);
    -> tap_update_edge;
    for (int cycle_index = 1; cycle_index < idle; cycle_index++) begin
      tap_step(1'b0, 1'b0, tdo);
    end
    if (idle > 0) begin
      tap_step(1'b1, 1'b0, tdo);
    end

    // Capture, shift and update again
    tap_step(1'b0, 1'b0, tdo);
    tap_step(shift_bits == 0, 1'b0, tdo);
    for (int index = 0; index < shift_bits; index++) begin
      tap_shift(index == shift_bits - 1, shift_in[index], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    -> tap_update_edge;
  endtask

  // MBIST_CTRL word
  function automatic logic [63:0] ctrl_word(bit start, bit [26:0] pause, bit [4:0] select);
    return {31'h0, select, pause, start};
  endfunction

  // MBIST_CTRL word after a capture of word and a shift of bits bits of shift_in
  function automatic logic [63:0] ctrl_shifted(logic [63:0] word, int bits, logic [63:0] shift_in);
    logic [CTRL_LENGTH-1:0] register;
    register = word[CTRL_LENGTH-1:0];
    for (int index = 0; index < bits; index++) begin
      register = {shift_in[index], register[CTRL_LENGTH-1:1]};
    end
    return 64'(register);
  endfunction

  function automatic bist_status_t decode_status(logic [63:0] data);
    bist_status_t status;
    status.valid = data[0];
    status.busy = data[1];
    status.done = data[2];
    status.refused = data[3];
    status.first_valid = data[4];
    status.first_macro = data[9:5];
    status.log_select = data[14:10];
    status.select_fail = data[15];
    status.select_addr = data[23:16];
    status.select_elem = data[27:24];
    status.fail_flags = data[59:28];
    return status;
  endfunction

  // Write MBIST_CTRL
  task automatic bist_command(bit start, bit [26:0] pause, bit [4:0] select);
    logic [63:0] data_out;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(CTRL_LENGTH, ctrl_word(start, pause, select), data_out);
    tap_idle(2);
  endtask

  // Read MBIST_STATUS until the snapshot is valid
  // A short read shifts out only the fields up to the log select.
  task automatic bist_read_first(output bist_status_t status, input int length = STATUS_LENGTH);
    logic [63:0] data_out;
    tap_ir(IR_MBIST_STATUS);
    for (int attempt = 0; attempt < 8; attempt++) begin
      tap_idle(attempt == 0 ? 1 : 3);
      tap_dr(length, 64'h0, data_out);
      status = decode_status(data_out);
      if (status.valid) begin
        return;
      end
      if (attempt == 0 && !core_in_reset) begin
        fail("first MBIST_STATUS capture after Update-IR and one Run-Test/Idle cycle is not valid");
      end
    end
    fail("MBIST_STATUS never returned a valid snapshot");
  endtask

  // Read a snapshot taken after this read began
  // The first capture may return a snapshot requested at the end of the previous read, so a second one
  // is taken; test_tap checks the first capture on its own.
  task automatic bist_read(output bist_status_t status, input int length = STATUS_LENGTH);
    logic [63:0] data_out;
    bist_read_first(status, length);
    for (int attempt = 0; attempt < 8; attempt++) begin
      tap_idle(3);
      tap_dr(length, 64'h0, data_out);
      status = decode_status(data_out);
      if (status.valid) begin
        return;
      end
    end
    fail("MBIST_STATUS never returned a second valid snapshot");
  endtask

  // Read the broadcast counter
  task automatic stats_read(output logic [15:0] count);
    logic [63:0] data_out;
    tap_ir(IR_STATS);
    for (int attempt = 0; attempt < 8; attempt++) begin
      tap_idle(attempt == 0 ? 1 : 3);
      tap_dr(STATS_LENGTH, 64'h0, data_out);
      if (data_out[0]) begin
        count = data_out[16:1];
        return;
      end
      if (attempt == 0 && !core_in_reset) begin
        fail("first STATS capture after Update-IR and one Run-Test/Idle cycle is not valid");
      end
    end
    count = 16'hxxxx;
    fail("STATS never returned a valid snapshot");
  endtask

  // Final verdict
  task automatic finish_bench();
    drain("end of test");
    $display("summary: %0d accepted, %0d answered, %0d snoops, %0d victims, %0d broadcast hits, %0d updates",
             accepted_total, answered_total, snoops_total, victims_seen, hit_bcast_seen, updates_applied);
    $display("summary: model holds %0d lines, most patterns in one table set %0d, %0d count changes",
             model.line_total(), model.most_live, model.count_changes);
    $display("summary: %0d victims had an earlier request waiting", waiting_victims);
    if (latency_max > 0) begin
      $display("summary: hit latency from %0d to %0d cycles", latency_min, latency_max);
    end
    if (accepted_total == 0) begin
      fail("no request was accepted");
    end
    if (accepted_total != answered_total + dropped_total) begin
      fail($sformatf("%0d requests accepted, %0d answered and %0d lost in resets", accepted_total, answered_total,
                     dropped_total));
    end
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  `include "sf_tb_tests.svh"

endmodule
