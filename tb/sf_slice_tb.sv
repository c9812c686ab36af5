// Snoop filter slice testbench
module sf_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Slice opcodes
  localparam bit [2:0] OP_READ_SHARED = 3'd1;
  localparam bit [2:0] OP_READ_UNIQUE = 3'd2;
  localparam bit [2:0] OP_EVICT = 3'd3;
  localparam bit [2:0] OP_QUERY = 3'd4;

  // Line states
  localparam bit [1:0] STATE_INVALID = 2'b00;
  localparam bit [1:0] STATE_PRECISE = 2'b01;
  localparam bit [1:0] STATE_BROADCAST = 2'b10;

  // Table answers chosen by a test
  localparam int ANSWER_RANDOM = 0;
  localparam int ANSWER_WRITE = 1;
  localparam int ANSWER_KEEP = 2;

  // Bench limits
  // The top's input and dispatch registers leave up to three requests on their way after req_stop rises,
  // so the bench keeps sending for STOP_LAG cycles after it sees req_stop high.
  localparam int WAYS = 16;
  localparam int CREDITS = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_SLACK = 8;
  localparam int STOP_LAG = 3;
  localparam int DEPTH_MIN = 8;
  localparam int DEPTH_MAX = 24;
  localparam int REQUEST_TIMEOUT = 4000;
  localparam int WAIT_LIMIT = 3000;
  localparam int ERROR_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 100000;
  localparam int WORKLOAD_REQUESTS = 6000;

  // Request port to lookup result: dispatch register, cycle 3 and cycle 4, seen in the next cycle
  localparam int LOOKUP_CYCLES = 3;

  // March
  localparam int LAST_ELEMENT = 8;
  localparam int BIST_DRAIN = 8;

  // A way that an evict invalidated stays reserved until its row write, which follows the answer by a few
  // cycles, so a miss may still displace a victim in that time although the bench counts a free way.
  localparam int FREE_MARGIN = 12;

  typedef struct {
    bit [2:0] op;
    bit [5:0] core;
    bit [13:0] txid;
    bit [37:0] line;
    longint sent_cycle;
    int answer;
  } request_t;

  typedef struct {
    request_t request;
    bit [4:0] entry;
    bit track;
    bit hit;
    bit victim;
    bit [37:0] victim_line;
    bit [1:0] state;
    bit [9:0] pointer;
    longint seen_cycle;
    longint due_cycle;
    int answer;
  } lookup_t;

  // One cycle of the BIST controller's commands
  typedef struct {
    bit ce;
    bit we;
    bit [7:0] addr;
    bit wdata;
    bit check;
    bit expect_value;
    bit [3:0] elem;
    bit clear;
  } bist_op_t;

  // Clock and ports
  real period_ns;
  logic clk;
  logic rst;
  logic req_valid;
  logic [2:0] req_op;
  logic [5:0] req_core;
  logic [13:0] req_txid;
  logic [37:0] req_line;
  logic req_stop;
  logic req_idle;
  logic [15:0] cfg_way_mask;
  logic cfg_init_done;
  logic tbl_req_valid;
  logic [4:0] tbl_req_entry;
  logic tbl_req_track;
  logic [2:0] tbl_req_op;
  logic [5:0] tbl_req_core;
  logic [13:0] tbl_req_txid;
  logic [37:0] tbl_req_line;
  logic tbl_req_hit;
  logic [1:0] tbl_req_state;
  logic [9:0] tbl_req_ptr;
  logic tbl_req_victim;
  logic [29:0] tbl_req_victim_tag;
  logic tbl_credit;
  logic tbl_rsp_valid;
  logic [4:0] tbl_rsp_entry;
  logic tbl_rsp_write;
  logic [9:0] tbl_rsp_ptr;
  logic [1:0] tbl_rsp_state;
  logic bist_mode;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_wdata;
  logic bist_check;
  logic bist_expect;
  logic [3:0] bist_elem;
  logic bist_clear;
  logic [2:0] bist_sel;
  logic [5:0] bist_fail;
  logic [7:0] bist_log_addr;
  logic [3:0] bist_log_elem;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Design under test
  sf_slice dut (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_core(req_core),
    .req_txid(req_txid),
    .req_line(req_line),
    .req_stop(req_stop),
    .req_idle(req_idle),
    .cfg_way_mask(cfg_way_mask),
    .tbl_req_valid(tbl_req_valid),
    .tbl_req_entry(tbl_req_entry),
    .tbl_req_track(tbl_req_track),
    .tbl_req_op(tbl_req_op),
    .tbl_req_core(tbl_req_core),
    .tbl_req_txid(tbl_req_txid),
    .tbl_req_line(tbl_req_line),
    .tbl_req_hit(tbl_req_hit),
    .tbl_req_state(tbl_req_state),
    .tbl_req_ptr(tbl_req_ptr),
    .tbl_req_victim(tbl_req_victim),
    .tbl_req_victim_tag(tbl_req_victim_tag),
    .tbl_credit(tbl_credit),
    .tbl_rsp_valid(tbl_rsp_valid),
    .tbl_rsp_entry(tbl_rsp_entry),
    .tbl_rsp_write(tbl_rsp_write),
    .tbl_rsp_ptr(tbl_rsp_ptr),
    .tbl_rsp_state(tbl_rsp_state),
    .bist_mode(bist_mode),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_elem(bist_elem),
    .bist_clear(bist_clear),
    .bist_sel(bist_sel),
    .bist_fail(bist_fail),
    .bist_log_addr(bist_log_addr),
    .bist_log_elem(bist_log_elem),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_init_done(cfg_init_done)
  );

  // Bench state
  string test_name;
  int seed;
  bit trace;
  longint cycle;
  int error_count;
  bit [13:0] next_txid;
  bit [29:0] next_tag;
  int tracker_depth;

  // Requests on their way to a lookup
  request_t send_queue[$];
  request_t in_slice[int];
  int line_order[bit [37:0]][$];
  lookup_t lookup_log[int];

  // Table side
  bit hold_answers;
  int answer_delay_max;
  int credit_delay_max;
  bit hold_credits;
  lookup_t waiting[int];
  lookup_t answer_queue[$];
  longint credit_due[$];
  longint credit_log[$];
  longint credits_counted;
  longint lookups_counted;
  longint first_answer_cycle;
  longint last_answer_cycle;

  // Reference of the slice's lines
  bit [1:0] line_state[bit [37:0]];
  bit [9:0] line_pointer[bit [37:0]];
  bit line_pending[bit [37:0]];
  int line_held[bit [37:0]];
  bit line_evicting[bit [37:0]];
  int set_count[bit [7:0]];
  bit [15:0] set_mask[bit [7:0]];
  longint set_freed[bit [7:0]];

  // Reset and sweep
  int reset_request;
  int reset_left;
  int bist_request;
  int bist_left;
  bist_op_t bist_ops[$];
  bit [5:0] bist_fail_allowed;
  longint quiet_from;
  longint sweep_from;
  bit awaiting_init;
  bit started;
  bit stop_history[$];

  // Statistics
  longint sent_total;
  longint lookups_total;
  longint hits_total;
  longint victims_total;
  longint answers_total;
  longint writes_total;
  longint idle_cycle;
  longint latency_min;

  // Report a failure
  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL [%0d] %s", cycle, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached");
      $finish;
    end
  endfunction

  function automatic int ones(bit [15:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 16; index++) begin
      count += int'(value[index]);
    end
    return count;
  endfunction

  // Queue one request and return its transaction id
  function automatic int push_request(bit [2:0] op, bit [5:0] core, bit [37:0] line, int answer = ANSWER_RANDOM);
    request_t request;
    request.op = op;
    request.core = core;
    request.txid = next_txid;
    request.line = line;
    request.sent_cycle = 0;
    request.answer = answer;
    next_txid++;
    lookup_log.delete(int'(request.txid));
    send_queue.push_back(request);
    return int'(request.txid);
  endfunction

  // A line of a set that no test has used
  function automatic bit [37:0] fresh_line(bit [7:0] set_index);
    next_tag++;
    return {next_tag, set_index};
  endfunction

  function automatic bit line_valid(bit [37:0] line);
    return line_state.exists(line);
  endfunction

  // Drop all bench state at a reset or sweep
  function automatic void forget();
    send_queue.delete();
    in_slice.delete();
    line_order.delete();
    waiting.delete();
    answer_queue.delete();
    credit_due.delete();
    credit_log.delete();
    credits_counted = 0;
    lookups_counted = 0;
    line_state.delete();
    line_pointer.delete();
    line_pending.delete();
    line_held.delete();
    line_evicting.delete();
    set_count.delete();
    set_mask.delete();
    set_freed.delete();
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    #0.1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample, check and drive once a cycle
  always @(negedge clk) begin
    if (started) begin
      check_status();
      if (tbl_req_valid === 1'b1 && cycle >= quiet_from) begin
        check_lookup();
      end
      drive_reset();
      drive_bist();
      drive_request();
      drive_answer();
      drive_credit();
      check_timeouts();
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // Status outputs
  function automatic void check_status();
    bit in_reset;
    in_reset = rst === 1'b1 || reset_left > 0 || bist_mode === 1'b1;
    if (cycle < quiet_from) begin
      return;
    end
    stop_history.push_front(req_stop === 1'b1);
    while (stop_history.size() > STOP_LAG + 1) begin
      void'(stop_history.pop_back());
    end
    if (req_stop !== 1'b0 && req_stop !== 1'b1) begin
      fail("req_stop is unknown");
    end
    if (req_idle !== 1'b0 && req_idle !== 1'b1) begin
      fail("req_idle is unknown");
    end
    if (tbl_req_valid !== 1'b0 && tbl_req_valid !== 1'b1) begin
      fail("tbl_req_valid is unknown");
    end
    if ((bist_fail & ~bist_fail_allowed) !== 6'b0) begin
      fail($sformatf("bist_fail is %06b, only %06b may be set", bist_fail, bist_fail_allowed));
    end

    // Reset and sweep
    if (in_reset || awaiting_init) begin
      if (tbl_req_valid === 1'b1) begin
        fail("lookup result while the slice is in reset or its sweep");
      end
      if (req_stop !== 1'b1 && cfg_init_done !== 1'b1) begin
        fail("req_stop is low in reset or in the sweep");
      end
      if (cfg_init_done === 1'b1 && (in_reset || cycle - sweep_from < SWEEP_CYCLES)) begin
        fail($sformatf("cfg_init_done is high %0d cycles after the sweep started", cycle - sweep_from));
      end
      if (cfg_init_done === 1'b1 && !in_reset) begin
        awaiting_init = 0;
        $display("[%0d] sweep done %0d cycles after it started", cycle, cycle - sweep_from);
      end
      else if (!in_reset && cycle - sweep_from > SWEEP_CYCLES + SWEEP_SLACK) begin
        fail($sformatf("cfg_init_done still low %0d cycles after the sweep started", cycle - sweep_from));
        awaiting_init = 0;
      end
      return;
    end
    if (cfg_init_done !== 1'b1) begin
      fail("cfg_init_done fell outside reset and BIST");
    end

    // Idle flag against the requests in the slice
    if (req_idle === 1'b1) begin
      idle_cycle = cycle;
      foreach (in_slice[txid]) begin
        if (in_slice[txid].sent_cycle <= cycle - 2) begin
          fail($sformatf("req_idle is high while txid %0d, sent at %0d, has no lookup result", txid,
                         in_slice[txid].sent_cycle));
          break;
        end
      end
      foreach (waiting[entry]) begin
        fail($sformatf("req_idle is high while entry %0d waits for the table", entry));
        break;
      end
    end
  endfunction

  // Check one lookup result against the reference
  function automatic void check_lookup();
    request_t request;
    lookup_t lookup;
    bit [37:0] line;
    bit [37:0] victim_line;
    bit [7:0] set_index;
    bit expect_hit;
    bit allocating;
    bit expect_track;
    bit mask_known;
    int txid;
    txid = int'(tbl_req_txid);
    lookups_total++;

    // Credits in hand
    lookups_counted++;
    while (credit_log.size() > 0 && credit_log[0] <= cycle - 3) begin
      void'(credit_log.pop_front());
      credits_counted++;
    end
    if (lookups_counted > CREDITS + credits_counted) begin
      fail($sformatf("%0d lookups with only %0d credits returned", lookups_counted, credits_counted));
    end
    credit_due.push_back(cycle + 1 + longint'($urandom_range(credit_delay_max - 1)));

    if (!in_slice.exists(txid)) begin
      fail($sformatf("lookup result for txid %0d, which is not in the slice", txid));
      return;
    end
    request = in_slice[txid];
    in_slice.delete(txid);
    line = request.line;
    set_index = line[7:0];
    if (tbl_req_op != request.op || tbl_req_core != request.core || tbl_req_line != line) begin
      fail($sformatf("txid %0d comes back as op %0d core %0d line %010h, sent op %0d core %0d line %010h", txid,
                     tbl_req_op, tbl_req_core, tbl_req_line, request.op, request.core, line));
    end
    if (trace) begin
      $display("[%0d] lookup txid %0d op %0d line %010h hit %0b state %0d ptr %0d victim %0b %08h track %0b entry %0d",
               cycle, txid, request.op, line, tbl_req_hit, tbl_req_state, tbl_req_ptr, tbl_req_victim,
               tbl_req_victim_tag, tbl_req_track, tbl_req_entry);
    end

    // Arrival order and waits on one line
    if (line_order.exists(line) && line_order[line].size() > 0 && line_order[line][0] == txid) begin
      void'(line_order[line].pop_front());
    end
    else begin
      fail($sformatf("txid %0d of line %010h passed an earlier request to its line", txid, line));
      line_order.delete(line);
    end
    if (line_held.exists(line) || line_pending.exists(line)) begin
      fail($sformatf("txid %0d of line %010h looked up while an earlier request to it waits for the table", txid,
                     line));
    end
    if (line_evicting.exists(line)) begin
      fail($sformatf("txid %0d of line %010h looked up while a miss evicts the line", txid, line));
    end

    // Hit, state and pointer
    expect_hit = line_valid(line);
    if (tbl_req_hit != expect_hit) begin
      fail($sformatf("txid %0d of line %010h: hit %0b, reference %0b", txid, line, tbl_req_hit, expect_hit));
    end
    else if (expect_hit && (tbl_req_state != line_state[line] || tbl_req_ptr != line_pointer[line])) begin
      fail($sformatf("txid %0d of line %010h: state %0d pointer %0d, written %0d and %0d", txid, line, tbl_req_state,
                     tbl_req_ptr, line_state[line], line_pointer[line]));
    end
    if (tbl_req_hit) begin
      hits_total++;
    end
    if (latency_min < 0 || cycle - request.sent_cycle < latency_min) begin
      latency_min = cycle - request.sent_cycle;
    end

    // Tracker entry
    allocating = !tbl_req_hit && (request.op == OP_READ_SHARED || request.op == OP_READ_UNIQUE);
    expect_track = request.op != OP_QUERY && (tbl_req_hit || allocating);
    if (tbl_req_track != expect_track) begin
      fail($sformatf("txid %0d op %0d hit %0b: track %0b", txid, request.op, tbl_req_hit, tbl_req_track));
    end

    // Victim or free way
    mask_known = set_mask.exists(set_index) && set_mask[set_index] == cfg_way_mask;
    victim_line = {tbl_req_victim_tag, set_index};
    if (!allocating) begin
      if (tbl_req_victim) begin
        fail($sformatf("txid %0d op %0d hit %0b displaces a victim", txid, request.op, tbl_req_hit));
      end
      if (!tbl_req_hit && (tbl_req_state != STATE_INVALID || tbl_req_ptr != 10'd0)) begin
        fail($sformatf("txid %0d op %0d missed with state %0d pointer %0d", txid, request.op, tbl_req_state,
                       tbl_req_ptr));
      end
    end
    else if (tbl_req_victim) begin
      victims_total++;
      if (!line_valid(victim_line) || victim_line == line) begin
        fail($sformatf("txid %0d of line %010h displaces %010h, which is not a line of the set", txid, line,
                       victim_line));
      end
      else begin
        if (line_held.exists(victim_line)) begin
          fail($sformatf("txid %0d of line %010h displaces %010h, whose request holds a tracker entry", txid, line,
                         victim_line));
        end
        if (tbl_req_state != line_state[victim_line] || tbl_req_ptr != line_pointer[victim_line]) begin
          fail($sformatf("victim %010h reported with state %0d pointer %0d, written %0d and %0d", victim_line,
                         tbl_req_state, tbl_req_ptr, line_state[victim_line], line_pointer[victim_line]));
        end
        if (mask_known && set_count[set_index] < ones(cfg_way_mask) &&
            (!set_freed.exists(set_index) || cycle - set_freed[set_index] > FREE_MARGIN)) begin
          fail($sformatf("txid %0d of line %010h displaces %010h although %0d of %0d allowed ways are free", txid,
                         line, victim_line, ones(cfg_way_mask) - set_count[set_index], ones(cfg_way_mask)));
        end
        line_state.delete(victim_line);
        line_pointer.delete(victim_line);
        line_evicting[victim_line] = 1;
      end
    end
    else begin
      if (tbl_req_state != STATE_INVALID) begin
        fail($sformatf("txid %0d of line %010h takes a way in state %0d without a victim", txid, line, tbl_req_state));
      end
      if (!set_count.exists(set_index) || set_count[set_index] == 0) begin
        set_count[set_index] = 0;
        set_mask[set_index] = cfg_way_mask;
        mask_known = 1;
      end
      if (set_count[set_index] >= WAYS || (mask_known && set_count[set_index] >= ones(cfg_way_mask))) begin
        fail($sformatf("txid %0d of line %010h takes a free way, but all %0d allowed ways hold lines", txid, line,
                       set_count[set_index]));
      end
      set_count[set_index]++;
    end

    // Record the lookup
    lookup.request = request;
    lookup.entry = tbl_req_entry;
    lookup.track = tbl_req_track;
    lookup.hit = tbl_req_hit;
    lookup.victim = tbl_req_victim;
    lookup.victim_line = victim_line;
    lookup.state = tbl_req_state;
    lookup.pointer = tbl_req_ptr;
    lookup.seen_cycle = cycle;
    lookup.due_cycle = cycle + 1 + longint'($urandom_range(answer_delay_max - 1));
    lookup.answer = request.answer;
    lookup_log[txid] = lookup;
    if (!tbl_req_track) begin
      return;
    end
    if (tbl_req_entry >= 5'(DEPTH_MAX)) begin
      fail($sformatf("txid %0d holds tracker entry %0d, beyond %0d entries", txid, tbl_req_entry, DEPTH_MAX));
    end
    if (waiting.exists(int'(tbl_req_entry))) begin
      fail($sformatf("txid %0d takes tracker entry %0d, which txid %0d holds until the table answers", txid,
                     tbl_req_entry, waiting[int'(tbl_req_entry)].request.txid));
      return;
    end
    waiting[int'(tbl_req_entry)] = lookup;
    line_held[line] = 1;
    if (!tbl_req_hit) begin
      line_pending[line] = 1;
    end
    if (!hold_answers) begin
      answer_queue.push_back(lookup);
    end
  endfunction

  // Answer one tracker entry as the table
  function automatic void give_answer(lookup_t lookup);
    bit write;
    bit [1:0] state;
    bit [9:0] pointer;
    bit [37:0] line;
    int choice;
    line = lookup.request.line;
    pointer = 10'($urandom);
    state = ($urandom_range(3) == 0) ? STATE_BROADCAST : STATE_PRECISE;
    choice = lookup.answer;
    if (choice == ANSWER_RANDOM) begin
      choice = ($urandom_range(3) == 0) ? ANSWER_KEEP : ANSWER_WRITE;
    end
    write = !lookup.hit || choice == ANSWER_WRITE;
    if (write && lookup.hit && lookup.request.op == OP_EVICT && lookup.answer == ANSWER_RANDOM &&
        $urandom_range(2) == 0) begin
      state = STATE_INVALID;
    end
    tbl_rsp_valid = 1'b1;
    tbl_rsp_entry = lookup.entry;
    tbl_rsp_write = write;
    tbl_rsp_ptr = pointer;
    tbl_rsp_state = state;
    if (trace) begin
      $display("[%0d] answer entry %0d txid %0d line %010h write %0b state %0d ptr %0d", cycle, lookup.entry,
               lookup.request.txid, line, write, state, pointer);
    end

    // Apply to the reference
    waiting.delete(int'(lookup.entry));
    line_held.delete(line);
    line_pending.delete(line);
    if (lookup.victim) begin
      line_evicting.delete(lookup.victim_line);
    end
    if (write && state == STATE_INVALID) begin
      line_state.delete(line);
      line_pointer.delete(line);
      set_count[line[7:0]]--;
      set_freed[line[7:0]] = cycle;
    end
    else if (write) begin
      line_state[line] = state;
      line_pointer[line] = pointer;
    end
    answers_total++;
    writes_total += longint'(write);
    if (first_answer_cycle < 0) begin
      first_answer_cycle = cycle;
    end
    last_answer_cycle = cycle;
  endfunction

  // Drive the reset and the BIST mode pulse asked for by a test
  function automatic void drive_reset();
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      forget();
      quiet_from = cycle + 2;
      stop_history.delete();
      $display("[%0d] rst high for %0d cycles", cycle, reset_left);
    end
    if (bist_request > 0) begin
      bist_left = bist_request;
      bist_request = 0;
      forget();
      quiet_from = cycle + 3;
      stop_history.delete();
      $display("[%0d] bist_mode high for %0d cycles", cycle, bist_left);
    end
    if (reset_left > 0) begin
      rst = 1'b1;
      reset_left--;
      awaiting_init = 1;
      sweep_from = cycle + 2;
    end
    else begin
      rst = 1'b0;
    end
    if (bist_left > 0) begin
      bist_mode = 1'b1;
      bist_left--;
      awaiting_init = 1;
      sweep_from = cycle + 2;
    end
    else begin
      bist_mode = 1'b0;
    end
  endfunction

  // Drive the BIST commands of this cycle
  // The ports outside BIST mode carry random values, since the collars must give the macros to the
  // functional logic whatever the controller's lines hold.
  function automatic void drive_bist();
    bist_op_t op;
    bist_ce = 1'($urandom);
    bist_we = 1'($urandom);
    bist_addr = 8'($urandom);
    bist_wdata = 1'($urandom);
    bist_check = 1'($urandom);
    bist_expect = 1'($urandom);
    bist_elem = 4'($urandom);
    bist_clear = 1'b0;
    if (bist_mode !== 1'b1) begin
      return;
    end
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
    if (bist_ops.size() == 0) begin
      return;
    end
    op = bist_ops.pop_front();
    bist_ce = op.ce;
    bist_we = op.we;
    bist_check = op.check;
    bist_clear = op.clear;
    if (op.ce || op.clear) begin
      bist_addr = op.addr;
      bist_wdata = op.wdata;
      bist_expect = op.expect_value;
      bist_elem = op.elem;
    end
  endfunction

  // Present a request when req_stop allows it
  function automatic void drive_request();
    request_t request;
    bit allowed;
    allowed = rst === 1'b0 && bist_mode === 1'b0 && reset_left == 0 && stop_history.size() > STOP_LAG &&
              (!stop_history[0] || !stop_history[STOP_LAG]);
    req_valid = 1'b0;
    req_op = 3'($urandom);
    req_core = 6'($urandom);
    req_txid = 14'($urandom);
    req_line = {6'($urandom), $urandom};
    if (!allowed || send_queue.size() == 0) begin
      return;
    end
    request = send_queue.pop_front();
    request.sent_cycle = cycle;
    req_valid = 1'b1;
    req_op = request.op;
    req_core = request.core;
    req_txid = request.txid;
    req_line = request.line;
    in_slice[int'(request.txid)] = request;
    line_order[request.line].push_back(int'(request.txid));
    sent_total++;
  endfunction

  // Give at most one answer a cycle
  function automatic void drive_answer();
    tbl_rsp_valid = 1'b0;
    tbl_rsp_entry = 5'($urandom);
    tbl_rsp_write = 1'($urandom);
    tbl_rsp_ptr = 10'($urandom);
    tbl_rsp_state = 2'($urandom);
    if (rst === 1'b1) begin
      return;
    end
    foreach (answer_queue[index]) begin
      if (answer_queue[index].due_cycle <= cycle) begin
        give_answer(answer_queue[index]);
        answer_queue.delete(index);
        return;
      end
    end
  endfunction

  // Return one credit a cycle
  function automatic void drive_credit();
    tbl_credit = 1'b0;
    if (rst === 1'b1 || hold_credits || credit_due.size() == 0) begin
      return;
    end
    if (credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      tbl_credit = 1'b1;
      credit_log.push_back(cycle);
    end
  endfunction

  // Every request must reach a lookup
  function automatic void check_timeouts();
    foreach (in_slice[txid]) begin
      if (cycle - in_slice[txid].sent_cycle > REQUEST_TIMEOUT) begin
        fail($sformatf("txid %0d of line %010h sent at %0d has no lookup result", txid, in_slice[txid].line,
                       in_slice[txid].sent_cycle));
        in_slice.delete(txid);
        return;
      end
    end
  endfunction

  // Wait for clock cycles
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for one request's lookup result
  task automatic wait_lookup(int txid, string what, int limit = 60);
    longint start;
    start = cycle;
    while (!lookup_log.exists(txid)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no lookup result for txid %0d within %0d cycles", what, txid, limit));
        return;
      end
    end
  endtask

  // Wait until the slice and the bench are empty
  task automatic wait_idle(string what);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || in_slice.num() > 0 || waiting.num() > 0 || answer_queue.size() > 0 ||
           (credit_due.size() > 0 && !hold_credits) || awaiting_init || req_idle !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: slice not idle after %0d cycles (%0d queued, %0d in the slice, %0d entries waiting)",
                       what, WAIT_LIMIT, send_queue.size(), in_slice.num(), waiting.num()));
        return;
      end
    end
    @(negedge clk);
  endtask

  // Send one request alone and wait for the slice to empty
  task automatic serial(bit [2:0] op, bit [5:0] core, bit [37:0] line, output lookup_t lookup);
    int txid;
    txid = push_request(op, core, line);
    wait_idle("serial request");
    if (lookup_log.exists(txid)) begin
      lookup = lookup_log[txid];
    end
    else begin
      lookup = '{default: 0};
    end
  endtask

  // Answer one tracker entry now
  function automatic void answer_entry(int entry, int answer);
    lookup_t lookup;
    if (!waiting.exists(entry)) begin
      fail($sformatf("no lookup waits on entry %0d", entry));
      return;
    end
    lookup = waiting[entry];
    lookup.answer = answer;
    lookup.due_cycle = cycle;
    answer_queue.push_back(lookup);
  endfunction

  // Wait until the table has no answer left to give
  task automatic wait_answers_given();
    longint start;
    start = cycle;
    while (answer_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail("answers never left the bench");
        return;
      end
    end
  endtask

  // Answer every entry that waits
  task automatic answer_all();
    int entries[$];
    entries.delete();
    foreach (waiting[entry]) begin
      entries.push_back(entry);
    end
    entries.shuffle();
    foreach (entries[index]) begin
      answer_entry(entries[index], ANSWER_RANDOM);
    end
    wait_answers_given();
  endtask

  // Raise rst and return once the bench has dropped its state
  task automatic start_reset(int length);
    reset_request = length;
    while (reset_request > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_init(string what);
    longint start;
    start = cycle;
    while (awaiting_init) begin
      @(negedge clk);
      if (cycle - start > SWEEP_CYCLES + 100) begin
        fail($sformatf("%s: cfg_init_done never rose", what));
        return;
      end
    end
  endtask

  // Final verdict
  task automatic finish_bench();
    wait_idle("end of test");
    $display("summary: %0d sent, %0d lookups, %0d hits, %0d victims, %0d answers, %0d row writes", sent_total,
             lookups_total, hits_total, victims_total, answers_total, writes_total);
    if (lookups_total == 0) begin
      fail("no lookup result was seen");
    end
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  `include "sf_slice_tb_tests.svh"

endmodule
