// Snoop filter slice test sequences

  bit [37:0] working_lines[$];
  longint stop_fall_cycle;
  bit stop_was_high;

  // Note the first cycle in which req_stop is low after a reset
  always @(negedge clk) begin
    if (started && cycle >= quiet_from) begin
      if (req_stop === 1'b1) begin
        stop_was_high = 1;
      end
      else if (stop_was_high) begin
        stop_was_high = 0;
        stop_fall_cycle = cycle;
      end
    end
  end

  // Lines of a few sets, more lines than ways
  function automatic void build_lines(int set_total, int per_set, int first_set);
    working_lines.delete();
    for (int set_position = 0; set_position < set_total; set_position++) begin
      for (int index = 0; index < per_set; index++) begin
        working_lines.push_back(fresh_line(8'(first_set + 37 * set_position)));
      end
    end
  endfunction

  // Random request on the working lines
  function automatic void push_random();
    bit [37:0] line;
    bit [2:0] op;
    int pick;
    line = working_lines[$urandom_range(working_lines.size() - 1)];
    pick = int'($urandom_range(99));
    if (pick < 35) begin
      op = OP_READ_SHARED;
    end
    else if (pick < 50) begin
      op = OP_READ_UNIQUE;
    end
    else if (pick < 70) begin
      op = OP_EVICT;
    end
    else begin
      op = OP_QUERY;
    end
    void'(push_request(op, 6'($urandom), line));
  endfunction

  // Keep two requests queued for a number of cycles
  task automatic run_traffic(int length);
    repeat (length) begin
      while (send_queue.size() < 2) begin
        push_random();
      end
      @(negedge clk);
    end
  endtask

  // Random traffic with slow and stalled table answers
  task automatic test_traffic();
    build_lines(6, 22, 3);
    $display("[%0d] random traffic on %0d lines of 6 sets", cycle, working_lines.size());
    for (int phase = 0; phase < 6; phase++) begin
      answer_delay_max = (phase % 3 == 0) ? 4 : (phase % 3 == 1) ? 24 : 90;
      credit_delay_max = (phase % 2 == 0) ? 1 : 6;
      $display("[%0d] phase %0d: answers within %0d cycles, credits within %0d", cycle, phase, answer_delay_max,
               credit_delay_max);
      run_traffic(600);

      // Stall the credits, then return them
      hold_credits = 1;
      run_traffic(40);
      hold_credits = 0;
      run_traffic(200);
    end
    wait_idle("traffic");
  endtask

  // Count the tracker entries by holding every answer
  task automatic find_depth();
    int txids[$];
    hold_answers = 1;
    for (int index = 0; index <= DEPTH_MAX; index++) begin
      txids.push_back(push_request(OP_READ_SHARED, 6'(index), fresh_line(8'(7 * index + 1))));
    end
    wait_cycles(100);
    tracker_depth = waiting.num();
    $display("[%0d] %0d tracker entries hold lines while the table answers nothing", cycle, tracker_depth);
    if (tracker_depth < DEPTH_MIN || tracker_depth > DEPTH_MAX) begin
      fail($sformatf("the tracker holds %0d lines, outside %0d to %0d", tracker_depth, DEPTH_MIN, DEPTH_MAX));
    end
    if (in_slice.num() != DEPTH_MAX + 1 - tracker_depth) begin
      fail($sformatf("%0d requests wait for a tracker entry, expected %0d", in_slice.num(),
                     DEPTH_MAX + 1 - tracker_depth));
    end
    hold_answers = 0;
    answer_all();
    wait_idle("tracker depth");
  endtask

  // Hold one tracked miss in each entry, in sets of their own
  task automatic fill_tracker(int first_set);
    int txid;
    hold_answers = 1;
    for (int index = waiting.num(); index < tracker_depth; index++) begin
      txid = push_request(OP_READ_UNIQUE, 6'(index), fresh_line(8'(first_set + index)));
      wait_lookup(txid, "tracker fill");
    end
  endtask

  // A miss to a set whose ways are all reserved
  // Every line of one set holds an entry, and a miss to the set must wait. Each release lets exactly that
  // line become the victim. Rounds with spacer entries in other sets move the set's lines over every entry.
  task automatic reserve_rounds();
    bit [7:0] set_index;
    bit [37:0] set_lines[$];
    int held_entry[bit [37:0]];
    lookup_t lookup;
    int rounds;
    int hold_total;
    int txid;
    int miss_txid;
    rounds = (tracker_depth > WAYS) ? tracker_depth - WAYS + 1 : 1;
    for (int spacers = 0; spacers < rounds; spacers++) begin
      set_index = 8'(200 + spacers);
      $display("[%0d] reserved ways: set %0d full, %0d spacer entries", cycle, set_index, spacers);

      // Fill the set
      hold_answers = 0;
      set_lines.delete();
      for (int way = 0; way < WAYS; way++) begin
        set_lines.push_back(fresh_line(set_index));
        serial(OP_READ_SHARED, 6'(way), set_lines[way], lookup);
      end

      // Hold spacers, then lines of the set
      hold_answers = 1;
      for (int index = 0; index < spacers; index++) begin
        txid = push_request(OP_READ_SHARED, 6'(index), fresh_line(8'(220 + index)));
        wait_lookup(txid, "spacer");
      end
      hold_total = tracker_depth - spacers;
      if (hold_total > WAYS) begin
        hold_total = WAYS;
      end
      set_lines.shuffle();
      while (set_lines.size() > hold_total) begin
        void'(set_lines.pop_back());
      end
      held_entry.delete();
      foreach (set_lines[index]) begin
        txid = push_request(($urandom_range(1) == 0) ? OP_READ_SHARED : OP_READ_UNIQUE, 6'(index), set_lines[index]);
        wait_lookup(txid, "held line");
        held_entry[set_lines[index]] = int'(lookup_log[txid].entry);
      end

      // Queries behind held lines, then a miss with no way left
      for (int index = 0; index < 4; index++) begin
        void'(push_request(OP_QUERY, 6'd0, set_lines[$urandom_range(hold_total - 1)]));
      end
      miss_txid = push_request(OP_READ_SHARED, 6'd63, fresh_line(set_index));
      wait_cycles(30);
      if (hold_total == WAYS && lookup_log.exists(miss_txid)) begin
        fail("a miss took a way while every way of its set was reserved");
      end

      // Release one line at a time
      set_lines.shuffle();
      foreach (set_lines[index]) begin
        answer_entry(held_entry[set_lines[index]], ($urandom_range(1) == 0) ? ANSWER_KEEP : ANSWER_WRITE);
        wait_lookup(miss_txid, "miss after a release", 80);
        if (lookup_log.exists(miss_txid) && hold_total == WAYS && (!lookup_log[miss_txid].victim ||
            lookup_log[miss_txid].victim_line != set_lines[index])) begin
          fail($sformatf("the miss after the release of line %010h displaced %010h", set_lines[index],
                         lookup_log[miss_txid].victim_line));
        end
        if (index + 1 < set_lines.size()) begin
          miss_txid = push_request(OP_READ_SHARED, 6'd63, fresh_line(set_index));
        end
      end

      // Answer the rest and read the set back
      hold_answers = 0;
      answer_all();
      wait_idle("reserved ways");
      set_lines.delete();
      foreach (line_state[line]) begin
        if (line[7:0] == set_index) begin
          set_lines.push_back(line);
        end
      end
      foreach (set_lines[index]) begin
        serial(OP_QUERY, 6'd0, set_lines[index], lookup);
      end
    end
  endtask

  // A held request woken while its own line is still in flight
  // The tracker is full. A query waits at the head of the hold queue behind one entry, another entry is
  // released and taken again, and only the release of its own entry may let the query go.
  task automatic blocked_head_rounds();
    int entries[$];
    int others[$];
    int first;
    int second;
    int query_txid;
    int txid;
    bit [37:0] line;
    $display("[%0d] held requests woken by releases of other entries", cycle);
    fill_tracker(10);
    foreach (waiting[entry]) begin
      entries.push_back(entry);
    end
    entries.shuffle();
    foreach (entries[round]) begin
      first = entries[round];
      line = waiting[first].request.line;
      query_txid = push_request(OP_QUERY, 6'd1, line);
      wait_cycles(8);

      // Release another entry, drop it once and take it again
      others.delete();
      foreach (waiting[entry]) begin
        if (entry != first) begin
          others.push_back(entry);
        end
      end
      second = others[$urandom_range(others.size() - 1)];
      answer_entry(second, ANSWER_WRITE);
      wait_cycles(10);
      if (lookup_log.exists(query_txid)) begin
        fail($sformatf("a query to the line of entry %0d left the hold queue when entry %0d was released", first,
                       second));
      end
      txid = push_request(OP_EVICT, 6'd2, fresh_line(8'($urandom)));
      wait_lookup(txid, "evict miss");
      txid = push_request(OP_READ_SHARED, 6'd3, fresh_line(8'(10 + second)));
      wait_lookup(txid, "entry taken again");

      // Release the query's own entry
      answer_entry(first, ANSWER_WRITE);
      wait_lookup(query_txid, "held query");
      txid = push_request(OP_READ_SHARED, 6'd4, fresh_line(8'(10 + first)));
      wait_lookup(txid, "entry taken again");
    end
    hold_answers = 0;
    answer_all();
    wait_idle("held requests");
  endtask

  // Table answers while other lookups drop their entries
  // Evict misses hold an entry for one cycle only, so with two entries free they drop one a cycle while the
  // table answers the held misses. Every answered line must then read back as written.
  task automatic drop_rounds();
    bit [37:0] lines[$];
    lookup_t lookup;
    int txid;
    credit_delay_max = 1;
    for (int round = 0; round < 4; round++) begin
      $display("[%0d] answers among dropped entries, round %0d", cycle, round);
      hold_answers = 1;
      lines.delete();
      for (int index = 0; index < tracker_depth - 2; index++) begin
        lines.push_back(fresh_line(8'(60 + index)));
        txid = push_request(OP_READ_UNIQUE, 6'(index), lines[index]);
        wait_lookup(txid, "held miss");
      end
      wait_cycles(4);
      for (int index = 0; index < 40; index++) begin
        void'(push_request(OP_EVICT, 6'd5, fresh_line(8'(140 + index))));
      end
      wait_cycles(2 + round);
      hold_answers = 0;
      answer_all();
      wait_idle("answers among drops");
      foreach (lines[index]) begin
        serial(OP_QUERY, 6'd0, lines[index], lookup);
      end
    end
  endtask

  // Tracker entries, reservations and hold-queue wake-ups
  task automatic test_tracker();
    find_depth();
    reserve_rounds();
    blocked_head_rounds();
    drop_rounds();
  endtask

  // Answer entries one a cycle and time the slice until it is idle
  task automatic measure_drain(int entries[$], output int length);
    longint start;
    first_answer_cycle = -1;
    foreach (entries[index]) begin
      answer_entry(entries[index], ANSWER_WRITE);
    end
    wait_answers_given();
    start = cycle;
    while (req_idle !== 1'b1 || waiting.num() > 0) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail("the slice did not become idle after its row writes");
        break;
      end
    end
    length = int'(cycle - first_answer_cycle);
  endtask

  // Row writes at two port cycles each
  // Each row write is a read-modify-write that takes the macro port for two cycles, so N answers given
  // back to back must leave the slice idle at most 2(N-1) cycles later than a single answer does.
  task automatic test_drain();
    int entries[$];
    int single;
    int length;
    int txid;
    find_depth();
    hold_answers = 1;

    // One row write alone
    txid = push_request(OP_READ_SHARED, 6'd0, fresh_line(8'd3));
    wait_lookup(txid, "single write");
    wait_cycles(12);
    entries = '{int'(lookup_log[txid].entry)};
    measure_drain(entries, single);
    $display("[%0d] one row write: idle %0d cycles after the answer", cycle, single);
    if (single > 8) begin
      fail($sformatf("a single row write kept the slice busy for %0d cycles after the answer", single));
    end

    for (int round = 0; round < 4; round++) begin
      fill_tracker(40 + 20 * round);
      wait_cycles(12);
      entries.delete();
      foreach (waiting[entry]) begin
        entries.push_back(entry);
      end
      entries.sort();

      // Shift the pairing of writes by one entry in odd rounds
      if (round % 2 == 1) begin
        answer_entry(entries.pop_front(), ANSWER_WRITE);
        wait_answers_given();
        wait_cycles(12);
      end
      if (round >= 2) begin
        entries.shuffle();
      end
      measure_drain(entries, length);
      $display("[%0d] %0d row writes back to back: idle %0d cycles after the first answer", cycle, entries.size(),
               length);
      if (length > single + 2 * (entries.size() - 1)) begin
        fail($sformatf("%0d row writes took %0d cycles, more than %0d for two port cycles each", entries.size(),
                       length, single + 2 * (entries.size() - 1)));
      end
    end
    hold_answers = 0;
  endtask

  // Victim between two allowed ways
  // Pseudo-LRU never chooses the line used last, so with two allowed ways a miss must displace the other one.
  // A fill uses its way as a hit does, so the line of a miss is the line used last for the next miss. The
  // first wrong victim is reported and then the number of them.
  task automatic two_way_rounds();
    bit [7:0] set_index;
    bit [37:0] pair[2];
    bit [37:0] line;
    lookup_t lookup;
    int recent;
    int pick;
    int wrong;
    int misses;
    wait_idle("before the way mask");
    wrong = 0;
    misses = 0;
    cfg_way_mask = 16'h0003;
    wait_cycles(3);
    $display("[%0d] way mask 0003: victims between two ways", cycle);
    for (int round = 0; round < 8; round++) begin
      set_index = 8'(100 + round);
      for (int index = 0; index < 2; index++) begin
        pair[index] = fresh_line(set_index);
        serial(OP_READ_SHARED, 6'(index), pair[index], lookup);
      end
      recent = -1;
      for (int step = 0; step < 12; step++) begin
        if (recent < 0 || $urandom_range(1) == 0) begin
          pick = int'($urandom_range(1));
          serial(OP_QUERY, 6'd0, pair[pick], lookup);
          recent = pick;
          continue;
        end
        line = fresh_line(set_index);
        serial(OP_READ_SHARED, 6'd5, line, lookup);
        if (!lookup.victim) begin
          fail($sformatf("a third line in set %0d with two allowed ways displaced no victim", set_index));
          continue;
        end
        misses++;
        if (lookup.victim_line == pair[recent]) begin
          wrong++;
          if (wrong == 1) begin
            fail($sformatf("the miss of line %010h displaced %010h, the line used last", line, pair[recent]));
          end
        end
        recent = (lookup.victim_line == pair[0]) ? 0 : 1;
        pair[recent] = line;
      end
    end
    if (wrong > 1) begin
      fail($sformatf("%0d of %0d misses into two allowed ways displaced the line used last", wrong, misses));
    end
    wait_idle("two ways");
    cfg_way_mask = 16'hffff;
    wait_cycles(3);
  endtask

  // A narrower way mask keeps lines in other ways
  task automatic mask_rounds();
    bit [7:0] set_index;
    bit [37:0] originals[$];
    bit [37:0] line;
    lookup_t lookup;
    int displaced;
    set_index = 8'd120;
    $display("[%0d] way mask 00f0 over a full set", cycle);
    for (int way = 0; way < WAYS; way++) begin
      originals.push_back(fresh_line(set_index));
      serial(OP_READ_SHARED, 6'(way), originals[way], lookup);
    end
    cfg_way_mask = 16'h00f0;
    wait_cycles(3);
    displaced = 0;
    for (int miss = 0; miss < 10; miss++) begin
      line = fresh_line(set_index);
      serial(OP_READ_SHARED, 6'd6, line, lookup);
      if (!lookup.victim) begin
        fail($sformatf("a miss to the full set %0d displaced no victim", set_index));
      end
      foreach (originals[index]) begin
        if (lookup.victim && lookup.victim_line == originals[index]) begin
          displaced++;
        end
      end
    end
    if (displaced > 4) begin
      fail($sformatf("%0d lines left ways outside a mask of four ways", displaced));
    end
    foreach (originals[index]) begin
      if (line_valid(originals[index])) begin
        serial(OP_QUERY, 6'd0, originals[index], lookup);
      end
    end
    cfg_way_mask = 16'hffff;
    wait_cycles(3);
  endtask

  // Victim among sixteen ways
  // A four-level tree points away from each of the last four distinct ways used, so none of them is chosen.
  task automatic tree_rounds();
    bit [7:0] set_index;
    bit [37:0] set_lines[$];
    bit [37:0] touched[$];
    bit [37:0] line;
    lookup_t lookup;
    set_index = 8'd130;
    $display("[%0d] tree pseudo-LRU over 16 ways", cycle);
    for (int way = 0; way < WAYS; way++) begin
      set_lines.push_back(fresh_line(set_index));
      serial(OP_READ_SHARED, 6'(way), set_lines[way], lookup);
    end
    for (int round = 0; round < 12; round++) begin
      set_lines.shuffle();
      touched.delete();
      for (int index = 0; index < 4; index++) begin
        touched.push_back(set_lines[index]);
        serial(OP_QUERY, 6'd0, set_lines[index], lookup);
      end
      line = fresh_line(set_index);
      serial(OP_READ_SHARED, 6'd7, line, lookup);
      if (!lookup.victim) begin
        fail("a miss to a full set displaced no victim");
        continue;
      end
      foreach (touched[index]) begin
        if (lookup.victim_line == touched[index]) begin
          fail($sformatf("the miss of line %010h displaced %010h, used %0d lookups before", line,
                         touched[index], 4 - index));
        end
      end
      foreach (set_lines[index]) begin
        if (set_lines[index] == lookup.victim_line) begin
          set_lines[index] = line;
        end
      end
    end
  endtask

  // Add a line to the last four distinct lines used
  function automatic void note_use(ref bit [37:0] recent[$], input bit [37:0] line);
    foreach (recent[index]) begin
      if (recent[index] == line) begin
        recent.delete(index);
        break;
      end
    end
    recent.push_front(line);
    while (recent.size() > 4) begin
      void'(recent.pop_back());
    end
  endfunction

  // Victims of misses that follow misses
  // A tree pseudo-LRU points its path away from every way that is filled or hit, so with every way allowed
  // no miss displaces any of the last four distinct lines used in its set. The first round holds misses
  // only, so no miss may displace the line of the previous miss. The other rounds mix in hits. Each round
  // reports its first wrong victim, and the task then reports the number of them.
  task automatic fill_rounds();
    bit [7:0] set_index;
    bit [37:0] set_lines[$];
    bit [37:0] recent[$];
    bit [37:0] previous;
    bit [37:0] line;
    lookup_t lookup;
    int misses;
    int wrong;
    int wrong_total;
    int pick;
    wrong_total = 0;
    for (int round = 0; round < 4; round++) begin
      set_index = 8'(140 + round);
      $display("[%0d] misses after fills in set %0d, round %0d", cycle, set_index, round);

      // Fill sixteen ways
      set_lines.delete();
      recent.delete();
      for (int way = 0; way < WAYS; way++) begin
        line = fresh_line(set_index);
        serial(OP_READ_SHARED, 6'(way), line, lookup);
        if (lookup.victim) begin
          fail($sformatf("fill %0d of set %0d displaced %010h although a way was free", way + 1, set_index,
                         lookup.victim_line));
        end
        set_lines.push_back(line);
        note_use(recent, line);
      end

      // Misses into the full set, with hits between them after the first round
      previous = '0;
      misses = 0;
      wrong = 0;
      while (misses < 12) begin
        if (round > 0 && $urandom_range(2) == 0) begin
          pick = int'($urandom_range(set_lines.size() - 1));
          serial(($urandom_range(1) == 0) ? OP_QUERY : OP_READ_SHARED, 6'(20 + pick % 8), set_lines[pick], lookup);
          note_use(recent, set_lines[pick]);
          continue;
        end
        line = fresh_line(set_index);
        serial(OP_READ_SHARED, 6'd30, line, lookup);
        misses++;
        if (!lookup.victim) begin
          fail($sformatf("miss %0d of line %010h to the full set %0d displaced no victim", misses, line, set_index));
          continue;
        end
        foreach (recent[index]) begin
          if (lookup.victim_line == recent[index]) begin
            wrong++;
            if (wrong > 1) begin
              break;
            end
            if (lookup.victim_line == previous) begin
              fail($sformatf("miss %0d of line %010h displaced %010h, the line that the previous miss of set %0d allocated",
                             misses, line, lookup.victim_line, set_index));
            end
            else begin
              fail($sformatf("miss %0d of line %010h displaced %010h, number %0d of the last four distinct lines used",
                             misses, line, lookup.victim_line, index + 1));
            end
          end
        end
        foreach (set_lines[index]) begin
          if (set_lines[index] == lookup.victim_line) begin
            set_lines[index] = line;
          end
        end
        note_use(recent, line);
        previous = line;
      end
      wrong_total += wrong;
    end
    if (wrong_total > 1) begin
      fail($sformatf("%0d of %0d misses into full sets displaced one of the last four distinct lines used",
                     wrong_total, 4 * misses));
    end
  endtask

  // Victim choice under way masks and pseudo-LRU
  // +part=two_way, mask, tree or fill runs one part alone. A fault that reaches the error limit in one part
  // would otherwise hide what the later parts check.
  task automatic test_replace();
    string part;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    if (part != "all" && part != "two_way" && part != "mask" && part != "tree" && part != "fill") begin
      fail($sformatf("unknown part %s of test replace", part));
      return;
    end
    if (part == "all" || part == "two_way") begin
      two_way_rounds();
    end
    if (part == "all" || part == "mask") begin
      mask_rounds();
    end
    if (part == "all" || part == "tree") begin
      tree_rounds();
    end
    if (part == "all" || part == "fill") begin
      fill_rounds();
    end
  endtask

  // Resets in mid-traffic and the sweep after BIST mode
  task automatic test_reset();
    bit [37:0] lines[$];
    lookup_t lookup;
    int first_txid;
    build_lines(4, 20, 9);
    answer_delay_max = 12;
    credit_delay_max = 3;
    for (int trial = 0; trial < 8; trial++) begin
      run_traffic(150 + int'($urandom_range(300)));
      start_reset(1 + int'($urandom_range(3)));

      // First request after the sweep
      first_txid = push_request(OP_READ_SHARED, 6'd9, working_lines[0]);
      wait_init("reset in traffic");
      wait_lookup(first_txid, "first request after reset", 40);
      if (lookup_log.exists(first_txid) && lookup_log[first_txid].request.sent_cycle != stop_fall_cycle) begin
        fail($sformatf("the first request after reset was sent at %0d, req_stop fell at %0d",
                       lookup_log[first_txid].request.sent_cycle, stop_fall_cycle));
      end
    end
    run_traffic(200);
    wait_idle("after resets");

    // Sweep after BIST mode
    $display("[%0d] BIST mode pulse over a filled slice", cycle);
    for (int index = 0; index < 8; index++) begin
      lines.push_back(fresh_line(8'(index)));
      serial(OP_READ_SHARED, 6'(index), lines[index], lookup);
    end
    bist_request = 20;
    while (bist_request > 0) begin
      @(negedge clk);
    end
    wait_cycles(22);
    wait_init("BIST mode");
    foreach (lines[index]) begin
      serial(OP_QUERY, 6'd0, lines[index], lookup);
    end
  endtask

  // Sustained stream with one update in four
  // Every set holds sixteen lines before the measurement, so each request hits. Updates are read-unique
  // requests whose answer writes the row, and the rest are queries and read-shared requests answered
  // without a write. The accepted rate must reach 0.95 of 1 / (1 + 2w) for the measured update share w.
  task automatic test_workload();
    bit [37:0] lines[$];
    bit [37:0] line;
    longint start;
    longint length;
    longint sent_before;
    longint writes_before;
    real rate;
    real share;
    real bound;
    int pick;
    lookup_t lookup;
    answer_delay_max = 6;
    credit_delay_max = 1;

    // Fill 32 sets
    $display("[%0d] workload: filling 32 sets of 16 ways", cycle);
    for (int set_position = 0; set_position < 32; set_position++) begin
      for (int way = 0; way < WAYS; way++) begin
        lines.push_back(fresh_line(8'(5 + 7 * set_position)));
        void'(push_request(OP_READ_SHARED, 6'(way), lines[lines.size() - 1], ANSWER_WRITE));
      end
      while (send_queue.size() > 8) begin
        @(negedge clk);
      end
    end
    wait_idle("workload fill");

    // Measure the stream
    $display("[%0d] workload: stream of %0d requests", cycle, WORKLOAD_REQUESTS);
    sent_before = sent_total;
    writes_before = writes_total;
    start = -1;
    for (int index = 0; index < WORKLOAD_REQUESTS; index++) begin
      line = lines[$urandom_range(lines.size() - 1)];
      pick = int'($urandom_range(99));
      if (pick < 25) begin
        void'(push_request(OP_READ_UNIQUE, 6'($urandom), line, ANSWER_WRITE));
      end
      else if (pick < 60) begin
        void'(push_request(OP_READ_SHARED, 6'($urandom), line, ANSWER_KEEP));
      end
      else begin
        void'(push_request(OP_QUERY, 6'($urandom), line));
      end
      while (send_queue.size() > 4) begin
        @(negedge clk);
        if (start < 0 && sent_total > sent_before) begin
          start = cycle - 1;
        end
      end
    end
    while (send_queue.size() > 0) begin
      @(negedge clk);
    end
    length = cycle - start;
    wait_idle("workload");

    // Judge the rate
    rate = real'(sent_total - sent_before) / real'(length);
    share = real'(writes_total - writes_before) / real'(sent_total - sent_before);
    bound = 0.95 / (1.0 + 2.0 * share);
    $display("[%0d] workload: %0d requests in %0d cycles, %0.3f a cycle, update share %0.3f, bound %0.3f", cycle,
             sent_total - sent_before, length, rate, share, bound);
    $display("FIGURE slice_req_per_cycle %0.3f", rate);
    $display("FIGURE slice_update_share %0.3f", share);
    $display("FIGURE slice_lookup_cycles %0d", latency_min);
    if (rate < bound) begin
      fail($sformatf("a stream with update share %0.3f was accepted at %0.3f a cycle, below %0.3f", share, rate,
                     bound));
    end
    if (latency_min != LOOKUP_CYCLES) begin
      fail($sformatf("fastest lookup result %0d cycles after its request, expected %0d", latency_min,
                     LOOKUP_CYCLES));
    end

    // Read one line of each set back
    foreach (lines[index]) begin
      if (index % WAYS == 0) begin
        serial(OP_QUERY, 6'd0, lines[index], lookup);
      end
    end
  endtask

  // Queue the commands of one march element
  function automatic void push_element(int element, bit down, bit read_first, bit read_value, bit write_value);
    bist_op_t op;
    for (int step = 0; step < 256; step++) begin
      op = '{default: 0};
      op.addr = down ? 8'(255 - step) : 8'(step);
      op.elem = 4'(element);
      op.expect_value = read_value;
      op.wdata = write_value;
      op.ce = 1'b1;
      if (read_first) begin
        op.check = 1'b1;
        bist_ops.push_back(op);
        op.check = 1'b0;
      end
      if (element != LAST_ELEMENT) begin
        op.we = 1'b1;
        bist_ops.push_back(op);
      end
    end
  endfunction

  function automatic void push_idle(int count);
    bist_op_t op;
    op = '{default: 0};
    repeat (count) bist_ops.push_back(op);
  endfunction

  // Run the march on all six macros, then wait for the sweep
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) pause up(r0,w1) pause up(r1), as the controller
  // drives it, with the clear in the first cycle and eight cycles of drain after the last read.
  task automatic run_march(int pause);
    bist_op_t op;
    int length;
    wait_idle("before BIST");
    bist_ops.delete();
    op = '{default: 0};
    op.clear = 1'b1;
    bist_ops.push_back(op);
    push_element(0, 0, 0, 0, 0);
    push_element(1, 0, 1, 0, 1);
    push_element(2, 0, 1, 1, 0);
    push_element(3, 1, 1, 0, 1);
    push_element(4, 1, 1, 1, 0);
    push_idle(pause);
    push_element(6, 0, 1, 0, 1);
    push_idle(pause);
    push_element(LAST_ELEMENT, 0, 1, 1, 0);
    push_idle(BIST_DRAIN);
    length = bist_ops.size();
    $display("[%0d] march with pauses of %0d cycles, %0d cycles in BIST mode", cycle, pause, length);
    bist_request = length;
    while (bist_request > 0 || bist_left > 0) begin
      @(negedge clk);
    end
    if (bist_ops.size() != 0) begin
      fail($sformatf("%0d march commands were not driven", bist_ops.size()));
      bist_ops.delete();
    end
    wait_init("after the march");
  endtask

  // Read the log of every select value
  task automatic check_bist_logs(int macro, bit [7:0] addr, bit [3:0] elem);
    bit [5:0] expect_fail;
    expect_fail = (macro >= 0) ? 6'(1 << macro) : 6'd0;
    if (bist_fail !== expect_fail) begin
      fail($sformatf("bist_fail is %06b after the march, expected %06b", bist_fail, expect_fail));
    end
    for (int select = 0; select < 8; select++) begin
      bist_sel = 3'(select);
      wait_cycles(3);
      if (select == macro && (bist_log_addr !== addr || bist_log_elem !== elem)) begin
        fail($sformatf("macro %0d logged address %0d element %0d, expected %0d and %0d", select, bist_log_addr,
                       bist_log_elem, addr, elem));
      end
      else if (select != macro && (bist_log_addr !== 8'd0 || bist_log_elem !== 4'd0)) begin
        fail($sformatf("select %0d shows address %0d element %0d, expected none", select, bist_log_addr,
                       bist_log_elem));
      end
    end
    $display("[%0d] BIST flags %06b, logs of all eight selects read", cycle, bist_fail);
    bist_sel = 3'd0;
  endtask

  // Memory BIST on good macros
  // Lines written before the run are gone after its sweep, and the slice then works as after reset.
  task automatic test_mbist();
    lookup_t lookup;
    int pause;
    if (!$value$plusargs("pause=%d", pause)) begin
      pause = 512;
    end
    build_lines(8, 12, 17);
    answer_delay_max = 8;
    credit_delay_max = 2;
    run_traffic(400);
    run_march(pause);
    check_bist_logs(-1, 8'd0, 4'd0);
    foreach (working_lines[index]) begin
      if (index % 12 == 0) begin
        serial(OP_QUERY, 6'd0, working_lines[index], lookup);
        if (lookup.hit) begin
          fail($sformatf("line %010h is still present after the BIST sweep", working_lines[index]));
        end
      end
    end
    run_traffic(400);
  endtask

  // Macro number from the end of its instance path
  function automatic int fault_macro_number(string path);
    string text;
    for (int index = 0; index + 6 <= path.len(); index++) begin
      text = path.substr(index, index + 5);
      if (text.substr(0, 4) == "u_tag" && text[5] >= "0" && text[5] <= "3") begin
        return int'(text[5] - "0");
      end
      if (text.substr(0, 4) == "u_ptr" && text[5] >= "0" && text[5] <= "1") begin
        return 4 + int'(text[5] - "0");
      end
    end
    return -1;
  endfunction

  // First failing element of a single-cell fault
  // The sweep after reset leaves the cell at 0. A stored 1 decays when more than the hold passes before
  // it is read: 512 cycles from each write of element 1 and 3 to its read, and 511 - address + pause from
  // element 6 to element 8.
  function automatic int first_failing_element(int kind, int addr, int hold, int pause);
    case (kind)
      1: return 2;
      2: return 1;
      3: return 2;
      4: return 3;
      8: begin
        if (hold + 8 < 512) begin
          return 2;
        end
        if (hold > 512 + 8 && hold + 8 < 511 - addr + pause) begin
          return LAST_ELEMENT;
        end
        if (hold > 511 - addr + pause + 8 && hold > 512 + 8) begin
          return -1;
        end
        fail($sformatf("hold of %0d cycles is too near a read interval to judge", hold));
        return -1;
      end
      default: begin
        fail($sformatf("fault kind %0d has no expected element here", kind));
        return -1;
      end
    endcase
  endfunction

  // Memory BIST on a faulty macro
  // The fault comes from the macro model's plusargs. A first run must flag exactly that macro with the
  // fault's address and element. A retention fault is then run again with a short pause, which it passes,
  // so that run's clear must remove the first run's flag and log.
  task automatic test_mbist_fault();
    string path;
    int macro;
    int kind;
    int addr;
    int hold;
    int pause;
    int element;
    if (!$value$plusargs("fault_macro=%s", path)) begin
      fail("mbist_fault needs +fault_macro");
      return;
    end
    if (!$value$plusargs("fault_kind=%d", kind)) begin
      kind = 1;
    end
    if (!$value$plusargs("fault_addr=%d", addr)) begin
      addr = 0;
    end
    if (!$value$plusargs("fault_hold=%d", hold)) begin
      hold = 1000;
    end
    if (!$value$plusargs("pause=%d", pause)) begin
      pause = 2048;
    end
    macro = fault_macro_number(path);
    element = first_failing_element(kind, addr, hold, pause);
    $display("[%0d] fault kind %0d in macro %0d at address %0d, expected in element %0d", cycle, kind, macro, addr,
             element);
    if (macro < 0 || element < 0) begin
      fail($sformatf("no failure expected from fault %s", path));
      return;
    end
    bist_fail_allowed = 6'(1 << macro);
    run_march(pause);
    check_bist_logs(macro, 8'(addr), 4'(element));
    if (kind == 8 && first_failing_element(kind, addr, hold, 64) < 0) begin
      run_march(64);
      bist_fail_allowed = 6'd0;
      check_bist_logs(-1, 8'd0, 4'd0);
    end
    else begin
      start_reset(4);
      wait_init("reset after the fault run");
      bist_fail_allowed = 6'd0;
    end
    build_lines(4, 18, 2);
    run_traffic(300);
  endtask

  // Test selection
  initial begin
    rst = 1'b1;
    req_valid = 1'b0;
    req_op = 3'd0;
    req_core = 6'd0;
    req_txid = 14'd0;
    req_line = 38'd0;
    cfg_way_mask = 16'hffff;
    tbl_credit = 1'b0;
    tbl_rsp_valid = 1'b0;
    tbl_rsp_entry = 5'd0;
    tbl_rsp_write = 1'b0;
    tbl_rsp_ptr = 10'd0;
    tbl_rsp_state = 2'd0;
    bist_mode = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = 8'd0;
    bist_wdata = 1'b0;
    bist_check = 1'b0;
    bist_expect = 1'b0;
    bist_elem = 4'd0;
    bist_clear = 1'b0;
    bist_sel = 3'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    cycle = 0;
    error_count = 0;
    next_txid = 0;
    started = 0;
    reset_request = 0;
    reset_left = 0;
    bist_request = 0;
    bist_left = 0;
    quiet_from = WATCHDOG_CYCLES;
    sweep_from = 0;
    awaiting_init = 0;
    hold_answers = 0;
    hold_credits = 0;
    answer_delay_max = 8;
    credit_delay_max = 2;
    first_answer_cycle = -1;
    last_answer_cycle = 0;
    tracker_depth = 0;
    stop_fall_cycle = 0;
    stop_was_high = 0;
    sent_total = 0;
    lookups_total = 0;
    hits_total = 0;
    victims_total = 0;
    answers_total = 0;
    writes_total = 0;
    idle_cycle = 0;
    latency_min = -1;
    bist_fail_allowed = 6'd0;
    bist_ops.delete();
    forget();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    next_tag = {4'($urandom), 26'h0};
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Power-on reset
    @(negedge clk);
    @(negedge clk);
    started = 1;
    start_reset(4);
    wait_cycles(6);
    wait_init("power-on reset");

    case (test_name)
      "traffic": test_traffic();
      "tracker": test_tracker();
      "drain": test_drain();
      "replace": test_replace();
      "reset": test_reset();
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end
