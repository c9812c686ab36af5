// Snoop filter cluster test sequences

  // Random distinct lines
  function automatic void build_working_set(int count, int slice_only);
    bit [39:0] address;
    bit seen[bit [39:0]];
    working_set.delete();
    while (working_set.size() < count) begin
      address = {6'h0, 24'($urandom), 8'($urandom), 2'($urandom)};
      if (slice_only >= 0) begin
        address[1:0] = 2'(slice_only);
      end
      if (!seen.exists(address)) begin
        seen[address] = 1;
        working_set.push_back(address);
      end
    end
  endfunction

  // Fill the working set with one sharer each
  task automatic warm_up();
    $display("[%0d] warm-up: %0d lines", cycle, working_set.size());
    foreach (working_set[index]) begin
      send_op(OP_READ_SHARED, group_core(working_set[index]), working_set[index]);
    end
    drain("warm-up");
  endtask

  // Throughput over a window of steady traffic
  task automatic measure_window(int length, int update_quarter, output real rate, output real update_share);
    background_update_quarter = update_quarter;
    background_on = 1;
    wait_cycles(200);
    window_offered = 0;
    window_accepted = 0;
    window_updates = 0;
    window_answered = 0;
    window_start = cycle + 1;
    window_end = window_start + length;
    while (cycle < window_end) begin
      @(negedge clk);
    end
    background_on = 0;
    rate = (window_offered > 0) ? real'(window_accepted) / real'(window_offered) : 0.0;
    $display("[%0d] window of %0d cycles: %0d offered, %0d accepted, %0.4f requests a cycle", cycle, length,
             window_offered, window_accepted, rate);
    drain("window");
    update_share = (window_answered > 0) ? real'(window_updates) / real'(window_answered) : 0.0;
    $display("[%0d] updates in the window: %0d of %0d requests, share %0.3f", cycle, window_updates,
             window_answered, update_share);
    window_start = 0;
    window_end = 0;
  endtask

  // Lookup latency of lone hits
  task automatic probe_latency();
    request_t request;
    bit [39:0] address;
    for (int slice = 0; slice < 4; slice++) begin
      address = 0;
      foreach (working_set[index]) begin
        if (working_set[index][1:0] == 2'(slice) && model.has_line(working_set[index])) begin
          address = working_set[index];
        end
      end
      if (address == 0) begin
        fail($sformatf("no valid line in slice %0d to probe", slice));
        continue;
      end
      request = make_request(OP_QUERY, 6'd0, address);
      request.serial = 1;
      request.probe = 1;
      send(request);
      drain("probe");
    end
  endtask

  // Sustained workload
  task automatic test_workload();
    real rate;
    real update_share;
    core_groups = '{0, 2, 5, 7};
    build_working_set(512, -1);
    warm_up();
    $display("[%0d] steady traffic: one request a cycle, one in four updating", cycle);
    measure_window(3000, 1, rate, update_share);
    $display("[%0d] updates applied so far: %0d of %0d answered", cycle, updates_applied, answered_total);
    latency_min = 1000;
    latency_max = 0;
    probe_latency();
    $display("FIGURE req_per_cycle %0.4f", rate);
    $display("FIGURE lookup_latency_cycles %0d", probe_latency_max);
    if (rate < THROUGHPUT_TARGET) begin
      fail($sformatf("req_per_cycle %0.4f is below %0.2f", rate, THROUGHPUT_TARGET));
    end
    if (probe_latency_max > LATENCY_LIMIT || probe_latency_max == 0) begin
      fail($sformatf("lookup latency %0d cycles, limit %0d", probe_latency_max, LATENCY_LIMIT));
    end
  endtask

  // Record of victims chosen by the design
  function automatic bit was_victim(bit [39:0] address);
    foreach (victim_log[index]) begin
      if (victim_log[index] == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Misses and updates in one set of one slice
  task automatic test_set_conflict();
    bit [39:0] lines[$];
    bit [39:0] address;
    bit [39:0] oldest;
    bit [3:0] behind_ops[4];
    int caught;
    longint waiting_before;
    core_groups = '{1, 3};

    // Back-to-back misses into one set
    $display("[%0d] back-to-back misses into slice 1 set 55", cycle);
    for (int index = 0; index < 16; index++) begin
      lines.push_back(line_address(30'(100 + index), 8'd55, 2'd1));
      send_op(OP_READ_SHARED, 6'(8 + index % 8), lines[index]);
    end
    drain("set fill");

    // Back-to-back updates to the same set
    $display("[%0d] back-to-back updates in that set", cycle);
    for (int round = 0; round < 4; round++) begin
      foreach (lines[index]) begin
        case ((round + index) % 4)
          0: send_op(OP_READ_SHARED, 6'(8 + (index + round + 1) % 8), lines[index]);
          1: send_op(OP_READ_UNIQUE, 6'(24 + (index + round) % 8), lines[index]);
          2: send_op(OP_EVICT, 6'(8 + (index + round) % 8), lines[index]);
          default: send_op(OP_QUERY, 6'(8), lines[index]);
        endcase
      end
    end
    drain("set updates");

    // Misses beyond the ways, several victims in flight
    $display("[%0d] misses to the full set, victims in flight", cycle);
    for (int index = 0; index < 16; index++) begin
      address = line_address(30'(200 + index), 8'd55, 2'd1);
      send_op(OP_READ_UNIQUE, 6'(24 + index % 8), address);
      send_op(OP_QUERY, 6'(8), lines[(index * 5) % 16]);
    end
    drain("victims in flight");

    // Requests right behind misses to every line of the set
    $display("[%0d] requests to lines while they are evicted", cycle);
    for (int index = 0; index < 8; index++) begin
      address = line_address(30'(300 + index), 8'd55, 2'd1);
      send_op(OP_READ_SHARED, 6'(8 + index % 8), address);
      for (int other = 0; other < 16; other++) begin
        send_op((other % 2 == 0) ? OP_QUERY : OP_READ_SHARED, 6'(8 + other % 8), line_address(30'(200 + other), 8'd55,
                                                                                              2'd1));
      end
    end
    drain("requests behind misses");

    // Deep hold queues
    // Requests to one or two lines back to back fill the hold queue while the first update is in flight,
    // and later requests must still wait behind every held one.
    $display("[%0d] many requests held behind updates to one line", cycle);
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 28; index++) begin
        address = line_address(30'(400 + slice * 2 + ((slice % 2 == 1) ? index % 2 : 0)), 8'(90 + slice), 2'(slice));
        case (index % 4)
          0: send_op(OP_READ_SHARED, 6'(8 + index % 8), address);
          1: send_op(OP_QUERY, 6'(8), address);
          2: send_op(OP_READ_UNIQUE, 6'(24 + index % 8), address);
          default: send_op(OP_EVICT, 6'(8 + index % 8), address);
        endcase
      end
      drain("held requests");
    end

    // A request one cycle behind a miss that picks its line
    // The set is filled in order, so the oldest line is the likely pseudo-LRU victim.
    behind_ops = '{OP_QUERY, OP_READ_SHARED, OP_EVICT, OP_READ_UNIQUE};
    caught = 0;
    for (int trial = 0; trial < 8; trial++) begin
      lines.delete();
      for (int index = 0; index < 16; index++) begin
        address = line_address(30'(1000 + trial * 32 + index), 8'(60 + trial), 2'(trial % 4));
        lines.push_back(address);
        serial_op(OP_READ_SHARED, 6'(8 + index % 8), address);
      end
      oldest = lines[0];
      victim_log.delete();
      address = line_address(30'(1000 + trial * 32 + 16), 8'(60 + trial), 2'(trial % 4));
      send_op(OP_READ_SHARED, 6'(8), address);
      send_op(behind_ops[trial % 4], 6'(8), oldest);
      drain("request behind its victim");
      if (was_victim(oldest)) begin
        caught++;
      end
    end
    $display("[%0d] %0d of 8 trials had a request one cycle behind the miss that evicted its line", cycle, caught);
    if (caught == 0) begin
      fail("no trial put a request one cycle behind the miss that evicted its line");
    end

    // A miss whose only way holds a line with a waiting request
    // Slice 3 may allocate only way 0. An update to the line in it holds the way, and the request behind the
    // update waits in the hold queue without a reservation, so the miss may take the way before it restarts.
    $display("[%0d] misses racing requests that wait for the only way", cycle);
    send_op(OP_CONFIG, 6'd0, way_mask_word(2'd3, 16'h0001));
    drain("one way");
    waiting_before = waiting_victims;
    for (int trial = 0; trial < 16; trial++) begin
      address = line_address(30'(1500 + 2 * trial), 8'(70 + trial), 2'd3);
      serial_op(OP_READ_SHARED, 6'd8, address);
      send_op(OP_READ_SHARED, 6'd9, address);
      send_op(behind_ops[trial % 4], 6'd10, address);
      wait_cycles(trial / 2);
      send_op(OP_READ_UNIQUE, 6'd11, line_address(30'(1501 + 2 * trial), 8'(70 + trial), 2'd3));
      drain("miss against a waiting request");
    end
    $display("[%0d] %0d of 16 misses took the way of a waiting request", cycle, waiting_victims - waiting_before);
    send_op(OP_CONFIG, 6'd0, way_mask_word(2'd3, 16'hffff));
    drain("all ways");

    // Random traffic on two sets
    $display("[%0d] random traffic on two sets of slice 2", cycle);
    working_set.delete();
    for (int index = 0; index < 24; index++) begin
      working_set.push_back(line_address(30'(500 + index), 8'd9, 2'd2));
      working_set.push_back(line_address(30'(500 + index), 8'd10, 2'd2));
    end
    for (int index = 0; index < 1200; index++) begin
      address = working_set[$urandom_range(working_set.size() - 1)];
      case ($urandom_range(3))
        0: send_op(OP_READ_SHARED, group_core(address), address);
        1: send_op(OP_READ_UNIQUE, group_core(address), address);
        2: send_op(OP_EVICT, group_core(address), address);
        default: send_op(OP_QUERY, group_core(address), address);
      endcase
    end
    drain("random set traffic");
    rows_across_sets();
    free_way_behind_other_set();
    hold_chains();
    held_line_after_release();
  endtask

  // Row writes that alternate between two full sets
  // A row write into one full set that follows a write to the other must merge into its own row, so the
  // other ways of both pointer macros keep their own pointers in both sets. The two sets hold lines of
  // different cores, so a pointer taken from the wrong row points at another vector.
  task automatic rows_across_sets();
    bit [39:0] full_line[2][4][16];
    $display("[%0d] row writes alternating between two full sets in every slice", cycle);
    for (int way = 0; way < 16; way++) begin
      for (int row = 0; row < 2; row++) begin
        for (int slice = 0; slice < 4; slice++) begin
          full_line[row][slice][way] = line_address(30'(8000 + 100 * row + way), 8'(232 + 4 * row + slice),
                                                    2'(slice));
          send_op(OP_READ_SHARED, 6'(16 + 8 * row + way % 8), full_line[row][slice][way]);
        end
      end
    end
    drain("full sets");

    // Alternate the written set
    for (int way = 0; way < 16; way++) begin
      for (int row = 0; row < 2; row++) begin
        for (int slice = 0; slice < 4; slice++) begin
          send_op(OP_READ_SHARED, 6'(32 + 8 * row + (way + 3) % 8), full_line[row][slice][way]);
        end
        drain("row write in a full set");
      end
    end

    // Read every way back
    for (int way = 0; way < 16; way++) begin
      for (int row = 0; row < 2; row++) begin
        for (int slice = 0; slice < 4; slice++) begin
          send_op(OP_QUERY, 6'd0, full_line[row][slice][way]);
        end
      end
    end
    drain("full sets read back");
  endtask

  // A miss behind a lookup of another set
  // Set 20 of each slice is filled and then loses the line of one way, and set 21 holds the lines of the
  // ways below it. A miss in set 21, which takes that way there, is followed in the next cycle by a miss in
  // set 20, which must take its own free way of the same number and displace nothing. Misses fill an empty
  // set from way 0 up, so the way numbers are known.
  task automatic free_way_behind_other_set();
    bit [39:0] full_line[4][16];
    int free_way[4];
    $display("[%0d] misses into a free way right behind a miss in another set that takes the same way", cycle);
    for (int slice = 0; slice < 4; slice++) begin
      free_way[slice] = 4 * slice + 3;
    end
    for (int way = 0; way < 16; way++) begin
      for (int slice = 0; slice < 4; slice++) begin
        full_line[slice][way] = line_address(30'(8300 + way), 8'd20, 2'(slice));
        send_op(OP_READ_SHARED, 6'(40 + way % 8), full_line[slice][way]);
        if (way < free_way[slice]) begin
          send_op(OP_READ_SHARED, 6'(48 + way % 8), line_address(30'(8400 + way), 8'd21, 2'(slice)));
        end
      end
      drain("sets 20 and 21");
    end

    // Free one way of set 20
    for (int slice = 0; slice < 4; slice++) begin
      send_op(OP_EVICT, 6'(40 + free_way[slice] % 8), full_line[slice][free_way[slice]]);
    end
    drain("one way freed");
    wait_cycles(2 * FREE_MARGIN);

    // Back-to-back misses in the two sets
    victim_log.delete();
    for (int slice = 0; slice < 4; slice++) begin
      send_op(OP_READ_SHARED, 6'd56, line_address(30'(8400 + free_way[slice]), 8'd21, 2'(slice)));
      send_op(OP_READ_SHARED, 6'd57, line_address(30'd8316, 8'd20, 2'(slice)));
    end
    drain("misses behind another set");
    if (victim_log.size() != 0) begin
      fail($sformatf("%0d misses into a set with a free way displaced a line, first %010h", victim_log.size(),
                     victim_log[0]));
    end
  endtask

  // Chains of requests to two hot lines per slice
  // Most requests wait in the hold queue behind the line's tracker entry or behind earlier held requests,
  // so new requests meet two and more held ones.
  task automatic hold_chains();
    bit [39:0] address;
    int pick;
    $display("[%0d] chains of requests to two lines in every slice", cycle);
    for (int index = 0; index < 480; index++) begin
      address = line_address(30'(8200 + $urandom_range(1)), 8'd238, 2'(index % 4));
      pick = int'($urandom_range(9));
      if (pick < 4) begin
        send_op(OP_QUERY, 6'd0, address);
      end
      else if (pick < 7) begin
        send_op(OP_READ_SHARED, 6'(40 + $urandom_range(7)), address);
      end
      else if (pick < 8) begin
        send_op(OP_READ_UNIQUE, 6'(40 + $urandom_range(7)), address);
      end
      else begin
        send_op(OP_EVICT, 6'(40 + $urandom_range(7)), address);
      end
    end
    drain("hold chains");
  endtask

  // New requests to a line whose update has finished while requests to it still wait
  // Slice 0 holds requests to a second line ahead of one to this line, so the head stays blocked after this
  // line's tracker entry is released, and only the hold queue's compare keeps the new request in order.
  // Each trial holds an odd number of requests, so eight trials of one kind put the held request to the line
  // in every slot of the queue.
  task automatic held_line_after_release();
    bit [39:0] line;
    bit [39:0] blocker;
    int ahead;
    int behind;
    $display("[%0d] requests to a released line behind its held requests in every hold queue slot", cycle);

    // Bring both lines of each trial into slice 0
    for (int trial = 0; trial < 24; trial++) begin
      send_op(OP_READ_SHARED, 6'd8, line_address(30'(9000 + trial), 8'(140 + trial), 2'd0));
      send_op(OP_READ_SHARED, 6'd8, line_address(30'(9100 + trial), 8'(140 + trial), 2'd0));
    end
    drain("lines for held requests");
    for (int trial = 0; trial < 24; trial++) begin
      line = line_address(30'(9000 + trial), 8'(140 + trial), 2'd0);
      blocker = line_address(30'(9100 + trial), 8'(140 + trial), 2'd0);
      ahead = (trial / 8 == 1) ? 2 : 1;
      behind = (trial / 8 == 2) ? 1 : 0;

      // Wait for earlier row writes to finish
      wait_cycles(32);

      // Update the line, then the blocking line
      send_spaced(OP_READ_SHARED, 6'd9, line, 8);
      send_op(OP_READ_SHARED, 6'd9, blocker);

      // Hold two or three requests
      // The gap after them brings the new requests 20 cycles after the first update, when the line's tracker
      // entry is free and the blocking line's is not.
      for (int index = 0; index < ahead; index++) begin
        send_op(OP_QUERY, 6'd8, blocker);
      end
      if (behind == 0) begin
        send_spaced(OP_READ_SHARED, 6'd10, line, 9 - ahead);
      end
      else begin
        send_op(OP_READ_SHARED, 6'd10, line);
        send_spaced(OP_QUERY, 6'd8, blocker, 9 - ahead - behind);
      end

      // Send new requests to the line
      send_op(OP_QUERY, 6'd8, line);
      if (ahead + behind > 1) begin
        send_op(OP_READ_SHARED, 6'd11, line);
      end
      drain("requests behind a released line");
    end
  endtask

  // Patterns shared between slices
  task automatic test_patterns();
    bit [39:0] lines[4][$];
    bit [39:0] address;
    real rate;
    real update_share;
    core_groups = '{4, 6};

    // One pattern on lines of every slice
    $display("[%0d] lines of four slices on one pattern", cycle);
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 8; index++) begin
        address = line_address(30'(40 + index), 8'(slice * 3 + index), 2'(slice));
        lines[slice].push_back(address);
        send_op(OP_READ_SHARED, 6'd32, address);
      end
    end
    drain("shared pattern");

    // Two slices moving to and away from one pattern in the same cycles
    $display("[%0d] slices moving lines to and from one pattern together", cycle);
    for (int round = 0; round < 12; round++) begin
      for (int index = 0; index < 8; index++) begin
        send_op(OP_READ_SHARED, 6'(33 + round % 3), lines[0][index]);
        send_op(OP_READ_SHARED, 6'(33 + round % 3), lines[1][index]);
        send_op(OP_EVICT, 6'(33 + (round + 2) % 3), lines[2][index]);
        send_op(OP_READ_SHARED, 6'(33 + round % 3), lines[3][index]);
      end
      for (int index = 0; index < 8; index++) begin
        send_op(OP_EVICT, 6'(33 + round % 3), lines[0][index]);
        send_op(OP_EVICT, 6'(33 + round % 3), lines[1][index]);
        send_op(OP_READ_SHARED, 6'(33 + (round + 1) % 3), lines[2][index]);
        send_op(OP_EVICT, 6'(33 + round % 3), lines[3][index]);
      end
    end
    drain("pattern moves");

    // A pattern emptied and taken again in one stream
    $display("[%0d] a pattern freed and allocated again", cycle);
    for (int round = 0; round < 6; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        foreach (lines[slice][index]) begin
          send_op(OP_READ_UNIQUE, 6'(48 + round % 2), lines[slice][index]);
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        foreach (lines[slice][index]) begin
          send_op((index % 2 == 0) ? OP_READ_UNIQUE : OP_EVICT, 6'(48 + round % 2), lines[slice][index]);
        end
      end
    end
    drain("pattern reuse");

    // Few distinct patterns at full rate
    $display("[%0d] few distinct patterns at one request a cycle", cycle);
    core_groups = '{6};
    build_working_set(256, -1);
    foreach (working_set[index]) begin
      send_op(OP_READ_SHARED, 6'(48 + $urandom_range(1)), working_set[index]);
    end
    drain("few patterns warm-up");
    few_patterns = 1;
    part_cycles = PATTERN_PART_CYCLES;
    part_offered.delete();
    part_accepted.delete();
    part_updates.delete();
    part_answered.delete();
    part_ready_low.delete();
    measure_window(1500, 1, rate, update_share);
    few_patterns = 0;
    $display("[%0d] rate with few distinct patterns: %0.4f requests a cycle", cycle, rate);
    $display("FIGURE few_patterns_req_per_cycle %0.4f", rate);
    $display("FIGURE few_patterns_update_share %0.4f", update_share);
    judge_parts(1500);
    part_cycles = 0;
  endtask

  // Rate in every part of the window with at most one update in four
  // The worst part goes out as a figure that sign-off holds to 0.98, because a failing run would stop the
  // mutant and coverage checks. A window with no part to judge still fails.
  task automatic judge_parts(int length);
    real part_rate;
    real part_share;
    real worst_rate;
    int worst_part;
    int judged;
    worst_rate = 1.0;
    worst_part = -1;
    for (int part = 0; part < length / part_cycles; part++) begin
      part_rate = (part_offered[part] > 0) ? real'(part_accepted[part]) / real'(part_offered[part]) : 0.0;
      part_share = (part_answered[part] > 0) ? real'(part_updates[part]) / real'(part_answered[part]) : 1.0;
      $display("[%0d] part %0d: %0d of %0d offered accepted, %0.4f requests a cycle; %0d updates in %0d, share %0.3f; req_ready low %0d cycles",
               cycle, part, part_accepted[part], part_offered[part], part_rate, part_updates[part],
               part_answered[part], part_share, part_ready_low[part]);
      if (part_share <= 0.25) begin
        judged++;
        if (worst_part < 0 || part_rate < worst_rate) begin
          worst_rate = part_rate;
          worst_part = part;
        end
      end
    end
    $display("[%0d] %0d of %0d parts of %0d cycles have at most one update in four", cycle, judged,
             length / part_cycles, part_cycles);
    if (judged == 0) begin
      fail("few patterns: no part of the window has at most one update in four");
      return;
    end

    // Report the worst judged part
    $display("[%0d] worst judged part %0d: %0.4f requests a cycle, target %0.2f", cycle, worst_part, worst_rate,
             THROUGHPUT_TARGET);
    $display("FIGURE few_patterns_window_req_per_cycle %0.4f", worst_rate);
  endtask

  // Stream to one slice
  task automatic test_one_slice();
    real rate;
    real update_share;
    real bound;
    core_groups = '{3, 5};
    build_working_set(256, 2);
    warm_up();
    for (int update_quarter = 0; update_quarter < 2; update_quarter++) begin
      $display("[%0d] stream to slice 2, %0s", cycle, (update_quarter > 0) ? "one in four updating" : "lookups only");
      measure_window(1500, update_quarter, rate, update_share);
      bound = SLICE_RATE_SHARE / (1.0 + 2.0 * update_share);
      $display("[%0d] slice stream: %0.4f requests a cycle at update share %0.3f, bound %0.4f", cycle, rate,
               update_share, bound);
      if (rate < bound) begin
        fail($sformatf("stream to one slice ran at %0.4f, below %0.4f for update share %0.3f", rate, bound,
                       update_share));
      end
    end

    // Updates between re-reads
    // A read-shared by a present sharer changes nothing and is answered straight from the table, so its
    // answer meets the engine's answers for the updates around it at the slice's port.
    core_groups = '{2, 6};
    build_working_set(128, 0);
    warm_up();
    $display("[%0d] stream to slice 0, updates between unchanged re-reads", cycle);
    reread_only = 1;
    measure_window(1000, 1, rate, update_share);
    reread_only = 0;
    bound = SLICE_RATE_SHARE / (1.0 + 2.0 * update_share);
    $display("[%0d] re-read stream: %0.4f requests a cycle at update share %0.3f, bound %0.4f", cycle, rate,
             update_share, bound);
    if (rate < bound) begin
      fail($sformatf("re-read stream ran at %0.4f, below %0.4f", rate, bound));
    end
    for (int round = 0; round < 8; round++) begin
      foreach (working_set[index]) begin
        if (index % 4 == round % 4 && model.has_line(working_set[index]) &&
            !model.is_broadcast(working_set[index])) begin
          send(random_request(1));
          reread_only = 1;
          send(random_request(0));
          send(random_request(0));
          reread_only = 0;
        end
      end
    end
    drain("updates between re-reads");

    // Update flood with re-reads
    // Two updates in three requests to one slice keep the engine answering that slice back to back while
    // direct answers arrive, and hold the slice's tracker near its depth.
    $display("[%0d] update flood with re-reads into slice 0", cycle);
    for (int index = 0; index < 600; index++) begin
      send(random_request(1));
      if (index % 2 == 1) begin
        reread_only = 1;
        send(random_request(0));
        reread_only = 0;
      end
    end
    drain("update flood");
    tracker_bursts();
  endtask

  // Bursts of misses that fill the trackers
  // Under a one-way mask every miss to a set with a valid line displaces it, so each burst holds many
  // tracker entries with victims at once in every slice.
  task automatic tracker_bursts();
    bit [39:0] address;
    $display("[%0d] bursts of misses and displacements in every slice", cycle);
    for (int slice = 0; slice < 4; slice++) begin
      send_op(OP_CONFIG, 6'd0, way_mask_word(2'(slice), 16'h0001));
    end
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 24; index++) begin
        for (int slice = 0; slice < 4; slice++) begin
          address = line_address(30'(7000 + round), 8'(100 + index), 2'(slice));
          send_op((round % 2 == 0) ? OP_READ_SHARED : OP_READ_UNIQUE, 6'(index % 8 + 8 * round), address);
        end
      end
      drain("miss burst");
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 24; index++) begin
        address = line_address(30'(7000 + 3 + index % 2), 8'(100 + index), 2'(slice));
        send_op(OP_READ_SHARED, 6'(index % 8 + 40), address);
      end
    end
    drain("one-slice miss bursts");

    // Long bursts into one slice
    // Every miss displaces the line of way 0, so one slice holds as many tracker entries as the table lets it.
    // In the second round the thirteenth miss of every sixteen finds twelve earlier misses of the burst in
    // the tracker, so it holds the deepest entry that a burst reaches. A query to the line that it displaces
    // follows three misses later, and must wait for that miss and then find the line gone.
    for (int slice = 0; slice < 4; slice++) begin
      for (int round = 0; round < 2; round++) begin
        for (int index = 0; index < 48; index++) begin
          address = line_address(30'(7010 + round), 8'(100 + index), 2'(slice));
          send_op(OP_READ_UNIQUE, 6'(index % 8 + 48), address);
          if (round == 1 && index % 16 == 15) begin
            send_op(OP_QUERY, 6'd0, line_address(30'd7010, 8'(97 + index), 2'(slice)));
          end
        end
      end
      drain("long miss burst");
    end
    for (int slice = 0; slice < 4; slice++) begin
      send_op(OP_CONFIG, 6'd0, way_mask_word(2'(slice), 16'hffff));
    end
    drain("all ways");
  endtask

  // Table overflow, emptied vectors and misses that allocate nothing
  task automatic test_table();
    bit [39:0] lines[$];
    bit [39:0] address;
    bit [3:0] reserved[$];
    logic [15:0] broadcasts;
    core_groups = '{0};

    // One line shared by every core, then emptied
    $display("[%0d] one line shared by all 64 cores", cycle);
    address = line_address(30'd990, 8'd200, 2'd2);
    for (int core = 0; core < 64; core++) begin
      send_op(OP_READ_SHARED, 6'(core), address);
    end
    drain("64 sharers");
    serial_op(OP_QUERY, 6'd0, address);
    for (int core = 63; core >= 0; core--) begin
      send_op(OP_EVICT, 6'(core), address);
    end
    send_op(OP_QUERY, 6'd0, address);
    drain("64 evicts");

    // Five singletons in one hashed table set
    // Cores 0, 8, 16, 24 and 32 all hash to table set 1 under seed zero.
    $display("[%0d] five patterns in one hashed table set", cycle);
    for (int index = 0; index < 6; index++) begin
      lines.push_back(line_address(30'(700 + index), 8'(20 + index), 2'(index % 4)));
      serial_op(OP_READ_SHARED, 6'(index * 8), lines[index]);
    end
    if (!model.is_broadcast(lines[4]) || !model.is_broadcast(lines[5])) begin
      fail("the model did not put the fifth pattern of a table set in broadcast");
    end
    serial_op(OP_QUERY, 6'd1, lines[4]);
    serial_op(OP_QUERY, 6'd1, lines[0]);

    // Broadcast lines under every opcode
    $display("[%0d] broadcast lines", cycle);
    serial_op(OP_READ_SHARED, 6'd3, lines[4]);
    serial_op(OP_EVICT, 6'd32, lines[4]);
    serial_op(OP_READ_UNIQUE, 6'd40, lines[4]);
    serial_op(OP_QUERY, 6'd2, lines[4]);
    serial_op(OP_READ_SHARED, 6'd16, lines[6 - 1]);

    // A match in a full set is found, not broadcast
    address = line_address(30'd720, 8'd30, 2'd3);
    serial_op(OP_READ_SHARED, 6'd8, address);
    serial_op(OP_QUERY, 6'd0, address);

    // Emptying a vector frees its entry
    $display("[%0d] evict that empties a vector", cycle);
    serial_op(OP_EVICT, 6'd24, lines[3]);
    serial_op(OP_QUERY, 6'd24, lines[3]);
    serial_op(OP_READ_UNIQUE, 6'd40, lines[4]);
    serial_op(OP_QUERY, 6'd0, lines[4]);
    if (model.is_broadcast(lines[4])) begin
      fail("the model kept a line broadcast after its table set had room");
    end

    // A broadcast victim
    $display("[%0d] broadcast line as a victim", cycle);
    for (int index = 0; index < 16; index++) begin
      serial_op(OP_READ_SHARED, 6'd1, line_address(30'(800 + index), lines[5][9:2], lines[5][1:0]));
    end
    serial_op(OP_QUERY, 6'd1, lines[5]);

    // Evict and query misses allocate nothing
    $display("[%0d] evict and query misses", cycle);
    for (int index = 0; index < 15; index++) begin
      serial_op(OP_READ_SHARED, 6'(2 + index % 6), line_address(30'(900 + index), 8'd77, 2'd0));
    end
    for (int index = 0; index < 6; index++) begin
      serial_op((index % 2 == 0) ? OP_EVICT : OP_QUERY, 6'd2, line_address(30'(950 + index), 8'd77, 2'd0));
    end
    victim_log.delete();
    serial_op(OP_READ_SHARED, 6'd3, line_address(30'd960, 8'd77, 2'd0));
    if (victim_log.size() != 0) begin
      fail("a miss into a set with a free way evicted a line");
    end
    serial_op(OP_READ_SHARED, 6'd3, line_address(30'd961, 8'd77, 2'd0));
    if (victim_log.size() != 1) begin
      fail("a miss into a full set evicted no line");
    end

    // Reserved opcodes in traffic
    $display("[%0d] reserved opcodes and configuration kinds", cycle);
    reserved = '{4'h0, 4'h5, 4'h6, 4'h7, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd, 4'he, 4'hf};
    foreach (reserved[index]) begin
      send_op(OP_QUERY, 6'd0, lines[0]);
      send_op(reserved[index], 6'(index), {$urandom, $urandom});
      send_op(OP_READ_SHARED, 6'(index), lines[1]);
    end
    send_op(OP_CONFIG, 6'd0, {2'b10, 38'($urandom)});
    send_op(OP_CONFIG, 6'd0, {2'b11, 38'($urandom)});
    drain("reserved opcodes");

    // Broadcast counter
    stats_read(broadcasts);
    $display("[%0d] broadcast counter %0d, model %0d", cycle, broadcasts, model.broadcast_count);
    if (broadcasts != 16'(model.broadcast_count)) begin
      fail($sformatf("STATS broadcast count %0d, model %0d", broadcasts, model.broadcast_count));
    end
    answer_queue_burst();
  endtask

  // Engine answers of slice 0 back to back while direct answers arrive
  // Five misses of core 5 increment one pattern, so the engine answers them in five cycles in a row, and the
  // unchanged re-reads by core 6 behind them are answered without the engine in the same cycles. Those
  // answers wait in slice 0's answer queue, and the crossbar must hold slice 0 back until it is empty. The
  // two patterns start at different table ways, so the engine's confirm reads leave the re-reads' vector
  // port free. A lost answer leaves its tracker entry held, which the queries to every line then find.
  task automatic answer_queue_burst();
    localparam int FOLLOW_LIMIT = 200;
    bit [39:0] pattern_line;
    bit [39:0] reread_lines[$];
    bit [39:0] burst_lines[$];
    longint start;

    // Put both patterns in the table
    $display("[%0d] engine answers of slice 0 back to back while direct answers arrive", cycle);
    pattern_line = line_address(30'd1400, 8'd140, 2'd1);
    serial_op(OP_READ_SHARED, 6'd5, pattern_line);
    for (int index = 0; index < 8; index++) begin
      reread_lines.push_back(line_address(30'd1401, 8'(110 + index), 2'd0));
      send_op(OP_READ_SHARED, 6'd6, reread_lines[index]);
    end
    drain("re-read lines");
    if (model.is_broadcast(pattern_line) || model.is_broadcast(reread_lines[0])) begin
      fail("a pattern of the answer queue burst is broadcast, so its lookups do not reach the table");
    end

    for (int gap = 0; gap < 4; gap++) begin
      // Send five misses, the gap and eight re-reads
      burst_lines = reread_lines;
      for (int index = 0; index < 5; index++) begin
        burst_lines.push_back(line_address(30'(1410 + gap), 8'(100 + index), 2'd0));
        send_spaced(OP_READ_SHARED, 6'd5, burst_lines[8 + index], (index == 4) ? gap : 0);
      end
      foreach (reread_lines[index]) begin
        send_op(OP_READ_SHARED, 6'd6, reread_lines[index]);
      end
      drain("answer queue burst");

      // Query every line of the burst
      foreach (burst_lines[index]) begin
        send_op(OP_QUERY, 6'd0, burst_lines[index]);
      end
      start = cycle;
      while (!bench_idle() && cycle - start < FOLLOW_LIMIT) begin
        @(negedge clk);
      end
      if (!bench_idle()) begin
        foreach (outstanding[txid]) begin
          fail($sformatf("answer queue burst with gap %0d: query txid %0d of line %010h not answered within %0d cycles, so a tracker entry of its line was never released",
                         gap, txid, outstanding[txid].address, FOLLOW_LIMIT));
        end
      end
      else begin
        $display("[%0d] burst with gap %0d: %0d queries answered within %0d cycles", cycle, gap, burst_lines.size(),
                 cycle - start);
      end
      drain("queries after the answer queue burst");
    end
  endtask

  // Victims of misses that follow misses
  // A tree pseudo-LRU points its path away from every way that is filled, so with every way allowed a
  // miss into a full set never displaces the line that one of the last four misses of the set allocated,
  // the last fills included. Every request is sent alone. The first wrong victim is reported and then the
  // number of them.
  task automatic fill_victims();
    bit [39:0] address;
    bit [39:0] recent[$];
    bit used[bit [9:0]];
    bit [7:0] set_index;
    int wrong;
    foreach (working_set[index]) begin
      used[working_set[index][9:0]] = 1;
    end
    set_index = 8'd230;
    while (used.exists({set_index, 2'd3})) begin
      set_index++;
    end
    $display("[%0d] misses after fills in slice 3 set %0d", cycle, set_index);

    // Fill sixteen ways
    for (int index = 0; index < 16; index++) begin
      address = line_address(30'(7000 + index), set_index, 2'd3);
      serial_op(OP_READ_SHARED, 6'd12, address);
      recent.push_front(address);
    end

    // Misses into the full set
    wrong = 0;
    for (int miss = 1; miss <= 12; miss++) begin
      address = line_address(30'(7100 + miss), set_index, 2'd3);
      victim_log.delete();
      serial_op(OP_READ_SHARED, 6'd12, address);
      for (int back = 0; back < 4 && victim_log.size() == 1; back++) begin
        if (victim_log[0] == recent[back]) begin
          wrong++;
          if (wrong == 1) begin
            fail($sformatf("miss %0d of line %010h displaced %010h, the line that the miss %0d before it in slice 3 set %0d allocated",
                           miss, address, victim_log[0], back + 1, set_index));
          end
        end
      end
      recent.push_front(address);
    end
    if (wrong > 1) begin
      fail($sformatf("slice 3 set %0d: %0d of 12 misses displaced the line of one of the four misses before", set_index,
                     wrong));
    end
    else if (wrong == 0) begin
      $display("[%0d] no miss displaced the line of one of the four misses before it", cycle);
    end

    // Empty the set again
    for (int tag = 7000; tag < 7200; tag++) begin
      address = line_address(30'(tag), set_index, 2'd3);
      if (model.has_line(address) && !model.is_broadcast(address)) begin
        serial_op(OP_EVICT, 6'd12, address);
      end
    end
  endtask

  // Configuration packets in traffic
  task automatic test_config();
    bit [39:0] address;
    core_groups = '{1, 4};
    build_working_set(256, -1);
    warm_up();
    victims_by_mask();
    fill_victims();
    background_update_quarter = 1;
    background_on = 1;
    wait_cycles(300);

    // Way mask in mid-traffic
    $display("[%0d] way mask 00ff for slice 2 in traffic", cycle);
    send_op(OP_CONFIG, 6'd0, way_mask_word(2'd2, 16'h00ff));
    wait_cycles(200);
    background_on = 0;
    for (int index = 0; index < 12; index++) begin
      send_op(OP_READ_SHARED, 6'(8 + index % 8), line_address(30'(3000 + index), 8'd128, 2'd2));
    end
    drain("masked fill");

    // An all-zero mask is refused
    $display("[%0d] all-zero way mask", cycle);
    send_op(OP_CONFIG, 6'd0, way_mask_word(2'd2, 16'h0000));
    for (int index = 12; index < 20; index++) begin
      send_op(OP_READ_SHARED, 6'(8 + index % 8), line_address(30'(3000 + index), 8'd128, 2'd2));
    end
    drain("refused mask");

    // The other half of the ways
    $display("[%0d] way mask ff00 for slice 2", cycle);
    send_op(OP_CONFIG, 6'd0, way_mask_word(2'd2, 16'hff00));
    for (int index = 20; index < 34; index++) begin
      send_op(OP_READ_UNIQUE, 6'(32 + index % 8), line_address(30'(3000 + index), 8'd128, 2'd2));
    end
    drain("upper ways");
    send_op(OP_CONFIG, 6'd0, way_mask_word(2'd2, 16'h0001));
    for (int index = 34; index < 38; index++) begin
      send_op(OP_READ_UNIQUE, 6'(32 + index % 8), line_address(30'(3000 + index), 8'd128, 2'd2));
    end
    drain("one way");
    send_op(OP_CONFIG, 6'd0, way_mask_word(2'd2, 16'hffff));

    seed_over_live_patterns();

    // Hash seed in mid-traffic
    $display("[%0d] hash seed in traffic", cycle);
    background_on = 1;
    wait_cycles(200);
    send_op(OP_CONFIG, 6'd0, seed_word(32'h5a5a_c3c3));
    wait_cycles(600);
    send_op(OP_CONFIG, 6'd0, way_mask_word(2'd0, 16'h0f0f));
    wait_cycles(400);
    send_op(OP_CONFIG, 6'd0, {2'b10, 38'h12345});
    wait_cycles(200);
    background_on = 0;
    drain("seed traffic");

    // Overflow of one table set under the new seed
    $display("[%0d] overflow of a table set under the new seed", cycle);
    for (int index = 0; index < 5; index++) begin
      address = line_address(30'(4000 + index), 8'(140 + index), 2'(index % 4));
      serial_op(OP_READ_SHARED, 6'(3 + index * 8), address);
    end
    serial_op(OP_QUERY, 6'd0, line_address(30'd4004, 8'd144, 2'd0));
    background_on = 1;
    wait_cycles(400);
    background_on = 0;
  endtask

  // Snapshot taken after Update-IR
  // Broadcasts made while STATS is shifted into the instruction register must show in the first capture,
  // because Capture-IR discards the snapshot and only Update-IR requests the next one.
  task automatic stats_after_update_ir();
    int unsigned earlier_count;
    logic [63:0] data_out;
    bit tdo;
    $display("[%0d] broadcasts while STATS waits in Pause-IR", cycle);
    earlier_count = model.broadcast_count;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift(1'b1, IR_STATS[0], tdo);
    tap_step(1'b0, 1'b0, tdo);

    // Overflow one single-core table set
    for (int index = 0; index < 8; index++) begin
      send_op(OP_READ_SHARED, 6'(3 + 8 * index), line_address(30'(9000 + index), 8'd250, 2'(index % 4)));
    end
    drain("broadcasts in Pause-IR");
    if (model.broadcast_count == earlier_count) begin
      fail("no broadcast while STATS waited in Pause-IR");
    end

    // Finish the instruction and read once
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 1; index < 4; index++) begin
      tap_shift(index == 3, IR_STATS[index], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_idle(1);
    tap_dr(STATS_LENGTH, 64'h0, data_out);
    if (!data_out[0] || data_out[16:1] != 16'(model.broadcast_count)) begin
      fail($sformatf("first STATS capture after Update-IR: valid %0b count %0d, model %0d (%0d before Pause-IR)",
                     data_out[0], data_out[16:1], model.broadcast_count, earlier_count));
    end
  endtask

  // Seed change over live patterns
  // Seed 0000_0101 has bytes that XOR to zero, so every vector keeps its table set while its signature
  // changes. A find of a vector already in the table then misses its old entry and takes a second one, or goes
  // broadcast when the set is full.
  task automatic seed_over_live_patterns();
    bit [39:0] filled[$];
    bit [39:0] address;
    bit [39:0] fresh[4];
    bit [7:0] table_set;
    bit [5:0] first_core;
    bit [5:0] other_core;
    int group;
    int fewest;
    $display("[%0d] seed change over live patterns", cycle);
    send_op(OP_CONFIG, 6'd0, seed_word(32'h0));
    drain("seed zero");

    // Pick the single-core table set with the fewest entries
    group = 0;
    fewest = 5;
    for (int index = 0; index < 8; index++) begin
      if (model.live_in_set(8'h1 << index) < fewest) begin
        fewest = int'(model.live_in_set(8'h1 << index));
        group = index;
      end
    end
    table_set = 8'h1 << group;

    // Fill that set with single-core patterns
    for (int index = 0; index < 8 && model.live_in_set(table_set) < 4; index++) begin
      address = line_address(30'(7000 + index), 8'(240 + index), 2'(index % 4));
      serial_op(OP_READ_SHARED, 6'(group + 8 * index), address);
      if (model.has_line(address) && !model.is_broadcast(address)) begin
        filled.push_back(address);
      end
    end
    if (model.live_in_set(table_set) != 4 || filled.size() < 2) begin
      fail($sformatf("table set %0d holds %0d entries and %0d new lines after the fill", table_set,
                     model.live_in_set(table_set), filled.size()));
      return;
    end
    first_core = 6'(group + 8 * int'(filled[0][29:10] - 7000));
    other_core = 6'(group + 8 * int'(filled[1][29:10] - 7000));

    // Same set, new signature
    send_op(OP_CONFIG, 6'd0, seed_word(32'h0000_0101));
    drain("seed 0101");
    for (int index = 0; index < 4; index++) begin
      fresh[index] = line_address(30'(7100 + index), 8'(248 + index), 2'(index));
    end
    serial_op(OP_READ_SHARED, first_core, fresh[0]);
    if (!model.is_broadcast(fresh[0])) begin
      fail($sformatf("line %010h of a pattern live under the old seed is not broadcast in the model", fresh[0]));
    end
    serial_op(OP_QUERY, 6'd0, fresh[0]);
    serial_op(OP_QUERY, 6'd0, filled[0]);

    // Free an old entry, then a second entry for the same vector
    for (int index = 1; index < filled.size() && model.live_in_set(table_set) == 4; index++) begin
      serial_op(OP_EVICT, 6'(group + 8 * int'(filled[index][29:10] - 7000)), filled[index]);
    end
    if (model.live_in_set(table_set) == 4) begin
      fail($sformatf("table set %0d stays full after the evictions", table_set));
    end
    serial_op(OP_READ_SHARED, first_core, fresh[1]);
    serial_op(OP_READ_UNIQUE, first_core, fresh[2]);
    $display("[%0d] table set %0d: %0d entries, %0d entries from an older seed", cycle, table_set,
             model.live_in_set(table_set), model.stale_entries());
    if (model.count_of(table_set, 64'h1 << first_core) < 3) begin
      fail($sformatf("vector of core %0d has count %0d in table set %0d, expected two entries", first_core,
                     model.count_of(table_set, 64'h1 << first_core), table_set));
    end

    // Work on old and new entries together
    send_op(OP_READ_SHARED, other_core, filled[0]);
    send_op(OP_READ_UNIQUE, first_core, fresh[0]);
    send_op(OP_READ_SHARED, other_core, fresh[1]);
    send_op(OP_EVICT, first_core, fresh[2]);
    send_op(OP_READ_SHARED, first_core, fresh[3]);
    foreach (filled[index]) begin
      send_op(OP_QUERY, 6'd0, filled[index]);
      send_op(OP_READ_SHARED, 6'(first_core ^ 6'd8), filled[index]);
    end
    drain("old and new entries");
    background_on = 1;
    wait_cycles(300);
    background_on = 0;
    drain("traffic over old entries");

    // Back to the old seed
    send_op(OP_CONFIG, 6'd0, seed_word(32'h0));
    drain("seed zero again");
    for (int index = 0; index < 4; index++) begin
      serial_op(OP_READ_SHARED, first_core, line_address(30'(7200 + index), 8'(248 + index), 2'(index)));
    end
    foreach (filled[index]) begin
      serial_op(OP_QUERY, 6'd0, filled[index]);
    end
    $display("[%0d] %0d table entries from another seed", cycle, model.stale_entries());
  endtask

  // Victims under one-way masks
  // Each line of a set is allocated under a mask of one way, so the model knows every line's way. A miss
  // under a one-way mask into the full set must then displace exactly the line in that way.
  task automatic victims_by_mask();
    bit [39:0] address;
    bit [7:0] free_set[4];
    bit used[bit [9:0]];
    int order[16];
    $display("[%0d] victims under one-way masks in every slice", cycle);
    foreach (working_set[index]) begin
      used[working_set[index][9:0]] = 1;
    end
    for (int slice = 0; slice < 4; slice++) begin
      free_set[slice] = 8'(200 + slice);
      while (used.exists({free_set[slice], 2'(slice)})) begin
        free_set[slice]++;
      end
    end

    // Fill each way under its own mask
    for (int way = 0; way < 16; way++) begin
      for (int slice = 0; slice < 4; slice++) begin
        send_op(OP_CONFIG, 6'd0, way_mask_word(2'(slice), 16'h1 << way));
        send_op(OP_READ_SHARED, 6'(way + 16 * slice), line_address(30'(6000 + way), free_set[slice], 2'(slice)));
      end
      drain("fill under a one-way mask");
    end

    // Displace the line of each way in a scattered order
    for (int index = 0; index < 16; index++) begin
      order[index] = (index * 7 + 3) % 16;
    end
    for (int index = 0; index < 16; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        victim_log.delete();
        send_op(OP_CONFIG, 6'd0, way_mask_word(2'(slice), 16'h1 << order[index]));
        address = line_address(30'(6100 + index), free_set[slice], 2'(slice));
        send_op(OP_READ_UNIQUE, 6'(index + 16 * slice), address);
        drain("miss under a one-way mask");
        if (victim_log.size() != 1 || victim_log[0] != line_address(30'(6000 + order[index]), free_set[slice],
                                                                   2'(slice))) begin
          fail($sformatf("slice %0d set %0d: a miss under mask %04h did not displace the line of way %0d",
                         slice, free_set[slice], 16'h1 << order[index], order[index]));
        end
      end
    end

    // Two ways, one in each half of the tree
    for (int slice = 0; slice < 4; slice++) begin
      send_op(OP_CONFIG, 6'd0, way_mask_word(2'(slice), 16'h0108 << slice));
      send_op(OP_READ_SHARED, 6'd1, line_address(30'(6200 + slice), free_set[slice], 2'(slice)));
      send_op(OP_READ_SHARED, 6'd2, line_address(30'(6300 + slice), free_set[slice], 2'(slice)));
      drain("misses under a two-way mask");
      send_op(OP_CONFIG, 6'd0, way_mask_word(2'(slice), 16'hffff));
    end
    drain("all ways again");

    // Empty the sets again
    for (int slice = 0; slice < 4; slice++) begin
      for (int tag = 6000; tag < 6400; tag++) begin
        address = line_address(30'(tag), free_set[slice], 2'(slice));
        if (model.has_line(address) && !model.is_broadcast(address)) begin
          for (int core = 63; core >= 0; core--) begin
            if (model.line_vector(address)[core]) begin
              serial_op(OP_EVICT, 6'(core), address);
            end
          end
        end
      end
    end
  endtask

  // Request port at a core reset
  // A is the first clk edge that samples rst_n low. Every register is in reset at edge A+3, so req_ready
  // must be low as A+3 samples it and at every edge after it until the sweep is done, and rsp_valid and
  // snp_valid must be low as A+4 samples them. A query is offered at every edge from before the fall of
  // rst_n, so a port that stays open takes it. rst_n falls at several points of the clk cycle, with the
  // cluster idle and in mid-traffic, and stays low for the minimum length.
  task automatic reset_port_edges();
    real phases[6];
    request_t query;
    longint edge_a;
    longint next_edge;
    bit traffic;
    bit ready_open;
    bit output_open;
    phases = '{0.15, 0.65, 0.15, 0.35, 0.65, 0.85};
    for (int trial = 0; trial < 6; trial++) begin
      traffic = trial >= 2;
      if (traffic) begin
        background_update_quarter = 1;
        background_on = 1;
        wait_cycles(60 + $urandom_range(120));
      end
      else begin
        background_on = 0;
        drain("before a reset of the idle port");
      end
      $display("[%0d] rst_n falls %0.2f of a cycle after a falling clk edge, %s, a query offered at every edge",
               cycle, phases[trial], traffic ? "in mid-traffic" : "idle");

      // Take the port and offer a query
      @(negedge clk);
      port_manual = 1;
      presenting = 0;
      gap_left = 0;
      query = make_request(OP_QUERY, 6'd0, working_set[trial]);
      query.txid = next_txid;
      req_valid = 1'b1;
      req_data = pack(query);
      #(phases[trial] * period_ns);
      background_on = 0;
      send_queue.delete();
      rst_n = 1'b0;
      core_in_reset = 1;
      reset_seen = 1;
      reset_fall_cycle = cycle;
      forget_traffic();
      edge_a = cycle + 1;
      ready_open = 0;
      output_open = 0;

      // Judge the port edge by edge
      fork
        begin
          #(RESET_MIN_CYCLES * period_ns);
          rst_n = 1'b1;
          core_in_reset = 0;
          awaiting_ready = 1;
          reset_rise_cycle = cycle;
          forget_traffic();
        end
        while (cycle < edge_a + RESET_MIN_CYCLES + 12) begin
          @(negedge clk);
          next_edge = cycle + 1;
          if (next_edge >= edge_a + 3 && req_ready !== 1'b0 && !ready_open) begin
            ready_open = 1;
            fail($sformatf("req_ready is high as edge A+%0d samples it (A = %0d, the first edge with rst_n low): the query offered there is taken while the port is in reset",
                           next_edge - edge_a, edge_a));
          end
          if (next_edge >= edge_a + 4 && (rsp_valid !== 1'b0 || snp_valid !== 1'b0) && !output_open) begin
            output_open = 1;
            fail($sformatf("rsp_valid %b and snp_valid %b as edge A+%0d samples them (A = %0d): results leave in reset",
                           rsp_valid, snp_valid, next_edge - edge_a, edge_a));
          end
          query.txid++;
          req_data = pack(query);
        end
      join
      if (!ready_open && !output_open) begin
        $display("[%0d] port closed from edge A+3 and outputs low from A+4", cycle);
      end

      // First request after the sweep
      port_manual = 0;
      req_valid = 1'b0;
      send_op(OP_QUERY, 6'd0, working_set[trial]);
      check_first_access = 1;
      wait_ready();
      drain("after a reset with the port offered");
    end
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    bit [39:0] prior_lines[$];
    core_groups = '{2, 7};
    build_working_set(128, -1);
    warm_up();
    for (int trial = 0; trial < 3; trial++) begin
      background_update_quarter = 1;
      background_on = 1;
      wait_cycles(100 + $urandom_range(200));
      prior_lines.delete();
      foreach (working_set[index]) begin
        if (model.has_line(working_set[index]) && prior_lines.size() < 8) begin
          prior_lines.push_back(working_set[index]);
        end
      end
      $display("[%0d] rst_n alone in mid-traffic, trial %0d", cycle, trial);
      core_reset(RESET_MIN_CYCLES + trial * 3, 1);
      wait_ready();
      background_on = 0;
      drain("after core reset");
      foreach (prior_lines[index]) begin
        send_op(OP_QUERY, 6'd0, prior_lines[index]);
      end
      drain("lines after core reset");
    end

    // Both resets together at their minimum lengths
    $display("[%0d] rst_n and trst_n together at their minimum lengths", cycle);
    background_on = 1;
    wait_cycles(150);
    fork
      core_reset(RESET_MIN_CYCLES, 1);
      tap_reset_pulse(TAP_RESET_MIN_NS);
    join
    wait_ready();
    wait_cycles(300);
    background_on = 0;
    drain("after both resets");
    check_idcode();
    status_across_reset();
    reset_port_edges();
  endtask

  // Status read held across rst_n
  // The TAP keeps its snapshot request high in Run-Test/Idle. The clk side copies a snapshot only for a
  // request that rises after a low one seen since its own reset, so the first capture after rst_n is
  // not valid, and the next one, whose Capture-DR dropped and raised the request, shows the reset state.
  task automatic status_across_reset();
    logic [63:0] data_out;
    bist_status_t status;
    $display("[%0d] MBIST_STATUS read request held across rst_n", cycle);
    bist_command(1'b0, 27'd16, 5'd7);
    tap_ir(IR_MBIST_STATUS);
    tap_idle(1);
    tap_dr(STATUS_LENGTH, 64'h0, data_out);
    status = decode_status(data_out);
    if (!status.valid || status.log_select != 5'd7) begin
      fail($sformatf("MBIST_STATUS before rst_n: valid %0b select %0d", status.valid, status.log_select));
    end
    tap_idle(3);
    core_reset(RESET_MIN_CYCLES, 0);
    wait_ready();
    tap_idle(2);
    tap_dr(STATUS_LENGTH, 64'h0, data_out);
    status = decode_status(data_out);
    if (status.valid) begin
      fail($sformatf("first MBIST_STATUS capture after rst_n is valid (select %0d): a request held across the reset was answered",
                     status.log_select));
    end
    tap_idle(3);
    tap_dr(STATUS_LENGTH, 64'h0, data_out);
    status = decode_status(data_out);
    if (!status.valid || status.log_select != 5'd0 || status.busy || status.done) begin
      fail($sformatf("second MBIST_STATUS capture after rst_n: valid %0b select %0d busy %0b done %0b", status.valid,
                     status.log_select, status.busy, status.done));
    end
    else begin
      $display("[%0d] no snapshot for the request held across rst_n, then select %0d after it", cycle,
               status.log_select);
    end
    tap_logic_reset();
  endtask

  // Single-core vectors of one table set
  // Under seed zero the vector of core c hashes to one of the eight table sets 1, 2, 4 to 128, so
  // every such set holds exactly eight single-core vectors.
  function automatic void set_cores(bit [7:0] table_set, ref int cores[$]);
    cores.delete();
    for (int core = 0; core < 64; core++) begin
      if (hash_set(64'h1 << core, model.hash_seed) == table_set) begin
        cores.push_back(core);
      end
    end
  endfunction

  // New line, spread over slice sets
  function automatic bit [39:0] fresh_line(int slice);
    fresh_tag++;
    return line_address(30'(20000 + fresh_tag), 8'(fresh_tag * 7), 2'(slice));
  endfunction

  // Free ways of a table set against the model
  // Every single-core vector of the set that holds no entry is allocated in turn until the model has
  // put one in broadcast. A count that the design let fall to zero too early leaves a way free that
  // the model holds, and one that stayed above zero leaves a way taken that the model has freed, so
  // a probe or a line then reads another vector or status than the model's.
  task automatic audit_table_set(bit [7:0] table_set, bit [39:0] lines[$], string what);
    int cores[$];
    int live;
    bit [39:0] probes[$];
    int probe_cores[$];
    bit [39:0] address;
    set_cores(table_set, cores);
    live = int'(model.live_in_set(table_set));
    foreach (cores[index]) begin
      if (probes.size() < 5 - live && model.count_of(table_set, 64'h1 << cores[index]) == 0) begin
        address = fresh_line(probes.size() % 4);
        serial_op(OP_READ_SHARED, 6'(cores[index]), address);
        probes.push_back(address);
        probe_cores.push_back(cores[index]);
      end
    end
    if (probes.size() != 5 - live || !model.is_broadcast(probes[probes.size() - 1])) begin
      fail($sformatf("audit of table set %0d after %s did not fill the set (%0d live, %0d probes)", table_set,
                     what, live, probes.size()));
    end
    audits_done++;

    // Read every line and probe
    foreach (lines[index]) begin
      if (model.has_line(lines[index])) begin
        send_op(OP_QUERY, 6'd0, lines[index]);
      end
    end
    foreach (probes[index]) begin
      send_op(OP_QUERY, 6'd0, probes[index]);
    end
    drain("audit queries");

    // Remove the precise probes
    foreach (probes[index]) begin
      if (!model.is_broadcast(probes[index])) begin
        serial_op(OP_EVICT, 6'(probe_cores[index]), probes[index]);
      end
    end
  endtask

  // Exact count of every pattern on the lines
  // The lines of each pattern are evicted one at a time, and the set is audited when one line is left
  // and again when none is. Serial requests need no forwarding, so the audits see the counts that the
  // traffic before them left.
  task automatic settle_counts(bit [7:0] table_set, bit [39:0] lines[$], string what);
    bit [63:0] vectors[$];
    bit [39:0] on_vector[$];
    bit [63:0] vector;
    bit known;
    foreach (lines[index]) begin
      if (model.has_line(lines[index]) && !model.is_broadcast(lines[index])) begin
        vector = model.line_vector(lines[index]);
        known = 0;
        foreach (vectors[other]) begin
          if (vectors[other] == vector) begin
            known = 1;
          end
        end
        if (!known) begin
          vectors.push_back(vector);
        end
      end
    end
    foreach (vectors[pattern]) begin
      on_vector.delete();
      foreach (lines[index]) begin
        if (model.has_line(lines[index]) && model.line_vector(lines[index]) == vectors[pattern]) begin
          on_vector.push_back(lines[index]);
        end
      end
      if ($countones(vectors[pattern]) != 1 || hash_set(vectors[pattern], model.hash_seed) != table_set) begin
        fail($sformatf("%s left line %010h on vector %016h outside table set %0d", what, on_vector[0],
                       vectors[pattern], table_set));
        continue;
      end
      $display("[%0d] %s: pattern %016h on %0d lines, model count %0d", cycle, what, vectors[pattern],
               on_vector.size(), model.count_of(table_set, vectors[pattern]));
      for (int index = 0; index + 1 < on_vector.size(); index++) begin
        serial_op(OP_EVICT, 6'($clog2(vectors[pattern])), on_vector[index]);
      end
      audit_table_set(table_set, lines, $sformatf("%s, count 1 of %016h", what, vectors[pattern]));
      serial_op(OP_EVICT, 6'($clog2(vectors[pattern])), on_vector[on_vector.size() - 1]);
      audit_table_set(table_set, lines, $sformatf("%s, %016h emptied", what, vectors[pattern]));
    end
  endtask

  // Back-to-back count changes on one table set
  // Requests a distance of 1, 2 or 3 cycles apart at the port reach the update engine as far apart, so
  // the count stage takes the word of the write register (1), of the older write register (2) or of
  // the macro (3). Lines from two slices put their updates into the crossbar together whenever one
  // slice's cycle-3 read waits for a row write.
  task automatic forward_case(bit [7:0] table_set, int distance, int slices, int kind);
    int cores[$];
    int first_core;
    int second_core;
    bit [39:0] lines[$];
    bit [39:0] others[$];
    bit [39:0] address;
    string what;
    set_cores(table_set, cores);
    first_core = cores[distance % cores.size()];
    second_core = cores[(distance + 3) % cores.size()];
    case (kind)
      0: what = "increments";
      1: what = "decrements";
      2: what = "moves to a second pattern";
      3: what = "moves both ways";
      default: what = "slice pairs behind a row write";
    endcase
    what = $sformatf("%s at distance %0d from %0d slice", what, distance, slices);
    if (slices > 1) begin
      what = {what, "s"};
    end
    $display("[%0d] %s, table set %0d, cores %0d and %0d", cycle, what, table_set, first_core, second_core);

    // Lines on the first pattern
    for (int index = 0; index < ((kind == 4) ? 32 : 12); index++) begin
      lines.push_back(fresh_line(index % slices));
      if (kind != 0) begin
        serial_op(OP_READ_SHARED, 6'(first_core), lines[index]);
      end
      if (kind == 3) begin
        others.push_back(fresh_line((index + 1) % slices));
        serial_op(OP_READ_SHARED, 6'(second_core), others[index]);
      end
    end

    // Spaced changes
    case (kind)
      0: begin
        foreach (lines[index]) begin
          send_spaced(OP_READ_SHARED, 6'(first_core), lines[index], distance - 1);
        end
      end
      1: begin
        for (int index = 0; index < 8; index++) begin
          send_spaced(OP_EVICT, 6'(first_core), lines[index], distance - 1);
        end
      end
      2: begin
        for (int index = 0; index < 8; index++) begin
          send_spaced(OP_READ_UNIQUE, 6'(second_core), lines[index], distance - 1);
        end
      end
      3: begin
        for (int index = 0; index < 12; index++) begin
          send_spaced(OP_READ_UNIQUE, 6'(second_core), lines[index], distance - 1);
          send_spaced(OP_READ_UNIQUE, 6'(first_core), others[index], distance - 1);
        end
      end
      default: begin
        // Delay slice 0 behind its own row write
        // A miss in slice 0 writes its row about 15 cycles later and holds back the cycle-3 read of the
        // request that arrives then, so at distance 1 the slice 0 request of the pair reaches the
        // crossbar together with the slice 1 request behind it. The offsets cover a few cycles either
        // side of that latency.
        for (int offset = 0; offset < 16; offset++) begin
          address = fresh_line(0);
          send_spaced(OP_READ_SHARED, 6'(first_core + 1), address, 12 + offset % 6);
          send_spaced(OP_READ_UNIQUE, 6'(second_core), lines[2 * offset], distance - 1);
          send_spaced(OP_READ_UNIQUE, 6'(second_core), lines[2 * offset + 1], 0);
          drain(what);
          serial_op(OP_EVICT, 6'(first_core + 1), address);
        end
      end
    endcase
    drain(what);
    foreach (others[index]) begin
      lines.push_back(others[index]);
    end
    settle_counts(table_set, lines, what);
  endtask

  // Count forwarding in the update engine
  task automatic test_count_forward();
    int case_index;
    case_index = 0;
    for (int kind = 0; kind < 5; kind++) begin
      for (int slices = (kind == 4) ? 2 : 1; slices <= 2; slices++) begin
        for (int distance = 1; distance <= 3; distance++) begin
          forward_case(8'(1 << (case_index % 8)), distance, slices, kind);
          case_index++;
        end
      end
    end
    $display("[%0d] %0d cases, %0d audits, %0d count changes in the model", cycle, case_index, audits_done,
             model.count_changes);
    if (model.count_changes == 0 || audits_done == 0) begin
      fail("count_forward made no count change or no audit");
    end
  endtask

  // Identification code
  task automatic check_idcode();
    logic [63:0] data_out;
    tap_logic_reset();
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %08h, expected %08h", data_out[31:0], IDCODE_VALUE));
    end
    else begin
      $display("[%0d] IDCODE %08h", cycle, data_out[31:0]);
    end
  endtask

  // Test selection
  initial begin
    model = new();
    rst_n = 1'b0;
    trst_n = 1'b1;
    req_valid = 1'b0;
    req_data = 64'h0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    cycle = 0;
    error_count = 0;
    next_txid = 0;
    next_order = 0;
    presenting = 0;
    driver_enable = 1;
    port_manual = 0;
    latency_min = 1000;
    core_groups = '{0};
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    watchdog_cycles = (test_name == "crossing" || test_name == "count_forward") ? 150000 : 60000;
    sweep_limit = SWEEP_LIMIT;
    tap_shift_check = 1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Power-on reset, both resets at their minimum lengths
    core_in_reset = 1;
    reset_seen = 1;
    reset_fall_cycle = 0;

    // Drop trst_n after time zero, because a random start can leave it low already, and the TAP's asynchronous
    // reset then waits for the first tck edge. Until then the test mode is random and can block the sweep's writes.
    #0.05;
    trst_n = 1'b0;
    fork
      begin
        #(TAP_RESET_MIN_NS);
        trst_n = 1'b1;
      end
      begin
        #(RESET_MIN_CYCLES * period_ns + 0.3);
        rst_n = 1'b1;
        core_in_reset = 0;
        awaiting_ready = 1;
        reset_rise_cycle = cycle;
      end
    join
    wait_ready();
    $display("[%0d] cluster ready after power-on reset", cycle);
    tap_idle(2);

    case (test_name)
      "workload": test_workload();
      "set_conflict": test_set_conflict();
      "patterns": test_patterns();
      "one_slice": test_one_slice();
      "table": test_table();
      "config": test_config();
      "core_reset": test_core_reset();
      "tap": test_tap();
      "crossing": test_crossing();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "count_forward": test_count_forward();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // Wait for a BIST run that has taken the request port
  // A run takes 3,072 cycles of march, twice the pause and the 256-cycle sweep, plus a few cycles of hold
  // and drain, which the 100-cycle tolerance covers with the TAP's own delay.
  task automatic follow_bist(longint start_cycle, int pause, bit [31:0] expect_flags = 0, int expect_first = 0);
    bist_status_t status;
    longint expected_cycles;
    expected_cycles = 3072 + 2 * pause + SWEEP_CYCLES;
    $display("[%0d] BIST running, req_ready low", cycle);
    forget_traffic();
    awaiting_ready = 1;
    reset_rise_cycle = start_cycle;
    sweep_limit = BIST_CYCLE_LIMIT;
    wait_ready();
    sweep_limit = SWEEP_LIMIT;
    $display("[%0d] BIST and sweep took %0d cycles", cycle, cycle - start_cycle);
    if (cycle - start_cycle >= BIST_CYCLE_LIMIT) begin
      fail($sformatf("BIST took %0d cycles, limit %0d", cycle - start_cycle, BIST_CYCLE_LIMIT));
    end
    if (cycle - start_cycle < expected_cycles - 100 || cycle - start_cycle > expected_cycles + 100) begin
      fail($sformatf("BIST with pause %0d took %0d cycles, expected about %0d", pause, cycle - start_cycle,
                     expected_cycles));
    end
    bist_read(status);
    if (!status.done || status.busy || status.first_valid != (expect_flags != 0) || status.fail_flags != expect_flags ||
        (expect_flags != 0 && status.first_macro != 5'(expect_first))) begin
      fail($sformatf("BIST status after a run: done %0b busy %0b first_valid %0b first %0d fails %08h, expected %08h",
                     status.done, status.busy, status.first_valid, status.first_macro, status.fail_flags,
                     expect_flags));
    end
  endtask

  // MBIST_CTRL commands closer together than the handshake allows
  // A command's handshake stays open until 6 tck cycles after the rising edge of tck that leaves its Update-DR,
  // and an Update-DR that leaves sooner sends nothing. Only a path without a shift or with a one-bit shift is
  // that short. A one-bit shift turns the captured word into a new command, whose start is the old pause's
  // lowest bit, so the dropped command here is a start that would run on the idle port. A start that a query
  // refuses and that is sent again without a shift runs at spacing 6, but not at 4.
  task automatic command_spacing();
    bist_status_t previous;
    bist_status_t status;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] data_out;
    int idles[$];
    int shifts[$];
    longint edge_cycle;
    bit idle_at_second;
    bit ready_last;
    int ready_falls;

    // Commands at spacing 6 and 7 with a short shift
    driver_enable = 0;
    drain("before the command spacing");
    idles = '{1, 2, 0};
    shifts = '{1, 1, 2};
    foreach (idles[trial]) begin
      first = ctrl_word(1'b0, 27'(4 * trial + 4), 5'(20 + trial));
      second = ctrl_shifted(first, shifts[trial], 64'h3);
      $display("[%0d] MBIST_CTRL %09h and %09h at spacing %0d", cycle, first[32:0], second[32:0],
               4 + idles[trial] + shifts[trial]);
      tap_ir(IR_MBIST_CTRL);
      tap_dr_twice(CTRL_LENGTH, first, idles[trial], shifts[trial], 64'h3);
      tap_idle(2);
      bist_read_first(status, STATUS_SHORT);
      if (status.log_select != second[32:28] || status.busy) begin
        fail($sformatf("command at spacing %0d: select %0d busy %0b, expected select %0d",
                       4 + idles[trial] + shifts[trial], status.log_select, status.busy, second[32:28]));
      end
    end

    // A start at spacing 5 is dropped
    first = ctrl_word(1'b0, 27'd1, 5'd12);
    second = ctrl_shifted(first, 1, 64'h1);
    bist_read_first(previous, STATUS_SHORT);
    $display("[%0d] MBIST_CTRL %09h and the start %09h at spacing 5", cycle, first[32:0], second[32:0]);
    ready_low_run_max = 0;
    tap_ir(IR_MBIST_CTRL);
    tap_dr_twice(CTRL_LENGTH, first, 0, 1, 64'h1);
    tap_idle(2);
    bist_read_first(status, STATUS_SHORT);
    if (ready_low_run_max > 0 || status.busy || status.done != previous.done || status.refused != previous.refused ||
        status.log_select != 5'd12) begin
      fail($sformatf("start at spacing 5 not dropped: req_ready low %0d cycles, busy %0b done %0b refused %0b %s",
                     ready_low_run_max, status.busy, status.done, status.refused,
                     $sformatf("select %0d, expected select 12", status.log_select)));
    end
    tap_ir(IR_MBIST_CTRL);
    tap_dr(CTRL_LENGTH, first, data_out);
    if (data_out[32:0] != second[32:0]) begin
      fail($sformatf("MBIST_CTRL captured %09h after a dropped command, expected %09h", data_out[32:0],
                     second[32:0]));
    end

    // A refused start sent again at spacing 4 and 6
    idles = '{0, 2};
    foreach (idles[trial]) begin
      $display("[%0d] BIST start refused by a query and sent again at spacing %0d", cycle, 4 + idles[trial]);
      first = ctrl_word(1'b1, 27'd0, 5'd7);
      ready_falls = 0;
      tap_ir(IR_MBIST_CTRL);
      fork
        tap_dr_twice(CTRL_LENGTH, first, idles[trial], 0, 64'h0);
        begin
          @(tap_update_edge);
          wait_cycles(1);
          send_op(OP_QUERY, 6'd1, working_set[0]);
          driver_enable = 1;
          @(tap_update_edge);
          edge_cycle = cycle;
          idle_at_second = bench_idle();
        end
        begin
          @(tap_update_edge);
          ready_last = 1;
          repeat (300) begin
            @(negedge clk);
            ready_falls += int'(ready_last && req_ready !== 1'b1);
            ready_last = req_ready === 1'b1;
          end
        end
      join
      if (!idle_at_second) begin
        fail("the query was still outstanding at the second Update-DR");
      end
      if (idles[trial] == 0) begin
        bist_read_first(status, STATUS_SHORT);
        if (ready_falls != 1 || !ready_last || status.busy || status.done || !status.refused) begin
          fail($sformatf("start at spacing 4 not dropped: req_ready fell %0d times, busy %0b done %0b refused %0b",
                         ready_falls, status.busy, status.done, status.refused));
        end
        driver_enable = 0;
        continue;
      end
      if (ready_falls != 2 || ready_last) begin
        fail($sformatf("start at spacing 6 did not run: req_ready fell %0d times and is %0b", ready_falls,
                       ready_last));
        continue;
      end
      send_op(OP_QUERY, 6'd0, working_set[1]);
      check_first_access = 1;
      follow_bist(edge_cycle, 0);
    end
  endtask

  // TAP instructions, TAP reset alone and a refused BIST start
  task automatic test_tap();
    logic [63:0] data_out;
    logic [63:0] pattern;
    logic [15:0] broadcasts;
    bist_status_t status;
    logic [3:0] unused[$];
    logic [3:0] captured;
    core_groups = '{3, 6};

    // Controller state after reset
    $display("[%0d] TAP after reset", cycle);
    if (tap_tdo_en !== 1'b0) begin
      fail("tap_tdo_en is active after trst_n");
    end
    tap_idle(2);
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE after reset reads %08h", data_out[31:0]));
    end
    check_idcode();

    // BYPASS and unused codes
    $display("[%0d] BYPASS and unused instructions", cycle);
    unused = '{IR_BYPASS, 4'h0, 4'h6, 4'h9, 4'he};
    foreach (unused[index]) begin
      pattern = {$urandom, $urandom};
      tap_ir(unused[index]);
      tap_dr(24, pattern, data_out);
      if (data_out[23:0] != {pattern[22:0], 1'b0}) begin
        fail($sformatf("instruction %0h: bypass shifted %06h out of %06h", unused[index], data_out[23:0],
                       pattern[23:0]));
      end
    end

    // Scans through the pause states
    $display("[%0d] IR and DR scans through Pause-IR and Pause-DR", cycle);
    tap_shift_ir(IR_BYPASS, captured, 2);
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("instruction register captured %04b across a pause", captured));
    end
    pattern = {$urandom, $urandom};
    tap_dr(24, pattern, data_out, 9);
    if (data_out[23:0] != {pattern[22:0], 1'b0}) begin
      fail($sformatf("bypass across a pause shifted %06h out of %06h", data_out[23:0], pattern[23:0]));
    end
    tap_shift_ir(IR_IDCODE, captured, 3);
    tap_dr(32, 64'h0, data_out, 13);
    if (data_out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE across a pause reads %08h", data_out[31:0]));
    end

    // Scan mode instruction
    $display("[%0d] SCAN_MODE", cycle);
    tap_ir(IR_SCAN_MODE);
    tap_dr(8, 64'ha5, data_out);
    if (data_out[7:0] != 8'h4a) begin
      fail($sformatf("SCAN_MODE data register shifted %02h", data_out[7:0]));
    end
    tap_ir(IR_IDCODE);
    tap_logic_reset();

    // MBIST_CTRL holds its value and sends it
    $display("[%0d] MBIST_CTRL and MBIST_STATUS", cycle);
    bist_command(1'b0, 27'd100, 5'd4);
    bist_read(status);
    if (status.log_select != 5'd4) begin
      fail($sformatf("MBIST_STATUS shows select %0d, not 4", status.log_select));
    end
    bist_command(1'b0, 27'd12345, 5'd9);
    tap_dr(CTRL_LENGTH, ctrl_word(1'b0, 27'd12345, 5'd9), data_out);
    if (data_out[32:0] != ctrl_word(1'b0, 27'd12345, 5'd9)) begin
      fail($sformatf("MBIST_CTRL captured %09h", data_out[32:0]));
    end
    bist_read_first(status);
    if (status.log_select != 5'd9) begin
      fail($sformatf("first MBIST_STATUS capture after a command shows select %0d, not 9: stale snapshot",
                     status.log_select));
    end
    bist_read(status);
    if (status.log_select != 5'd9 || status.busy || status.done || status.refused || status.fail_flags != 0) begin
      fail($sformatf("MBIST_STATUS select %0d busy %0b done %0b refused %0b fails %08h", status.log_select,
                     status.busy, status.done, status.refused, status.fail_flags));
    end
    stats_read(broadcasts);
    if (broadcasts != 16'(model.broadcast_count)) begin
      fail($sformatf("STATS broadcast count %0d, model %0d", broadcasts, model.broadcast_count));
    end

    stats_after_update_ir();

    // TAP reset alone in mid-traffic
    build_working_set(192, -1);
    warm_up();
    $display("[%0d] trst_n alone in mid-traffic", cycle);
    background_update_quarter = 1;
    background_on = 1;
    wait_cycles(100);
    ready_low_run_max = 0;
    tap_reset_pulse(TAP_RESET_MIN_NS);
    wait_cycles(200);
    tap_idle(1);
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n alone reads %08h", data_out[31:0]));
    end

    // TAP reset in the middle of a start command
    $display("[%0d] trst_n during a start command in traffic", cycle);
    tap_ir(IR_MBIST_CTRL);
    tap_shift_check = 0;
    fork
      tap_dr(CTRL_LENGTH, ctrl_word(1'b1, 27'd64, 5'd9), data_out);
      begin
        repeat (20) @(posedge tck);
        tap_reset_pulse(TAP_RESET_MIN_NS);
      end
    join
    tap_shift_check = 1;
    tap_logic_reset();
    wait_cycles(300);
    background_on = 0;
    drain("trst_n traffic");
    if (ready_low_run_max > 16) begin
      fail($sformatf("req_ready was low for %0d cycles around trst_n alone", ready_low_run_max));
    end
    bist_read(status);
    if (status.busy || status.done || status.refused) begin
      fail($sformatf("trst_n alone moved the BIST: busy %0b done %0b refused %0b", status.busy, status.done,
                     status.refused));
    end
    foreach (working_set[index]) begin
      send_op(OP_QUERY, 6'd0, working_set[index]);
    end
    drain("lines after trst_n");

    // BIST start in traffic is refused
    $display("[%0d] BIST start requested during traffic", cycle);
    background_on = 1;
    wait_cycles(100);
    ready_low_run_max = 0;
    bist_command(1'b1, 27'd64, 5'd3);
    wait_cycles(300);
    background_on = 0;
    drain("refused start");
    if (ready_low_run_max > 16) begin
      fail($sformatf("req_ready was low for %0d cycles after a start in traffic", ready_low_run_max));
    end
    bist_read(status);
    if (status.busy || status.done || !status.refused) begin
      fail($sformatf("start in traffic: busy %0b done %0b refused %0b select %0d", status.busy, status.done,
                     status.refused, status.log_select));
    end
    else begin
      $display("[%0d] start in traffic refused", cycle);
    end
    // A start with the cluster idle but req_valid rising near the hold is refused
    for (int trial = 0; trial < 2; trial++) begin
      $display("[%0d] BIST start with req_valid rising %0d cycles after the command", cycle, 1 + trial * 3);
      driver_enable = 0;
      ready_low_run_max = 0;
      tap_ir(IR_MBIST_CTRL);
      fork
        tap_dr(CTRL_LENGTH, ctrl_word(1'b1, 27'd64, 5'd3), data_out);
        begin
          @(tap_update_edge);
          wait_cycles(1 + trial * 3);
          send_op(OP_QUERY, 6'd1, working_set[trial]);
          driver_enable = 1;
        end
      join
      drain("start with req_valid");
      bist_read(status, STATUS_SHORT);
      if (status.busy || status.done || !status.refused || ready_low_run_max > 16) begin
        fail($sformatf("start with req_valid high: busy %0b done %0b refused %0b, req_ready low %0d cycles",
                       status.busy, status.done, status.refused, ready_low_run_max));
      end
    end
    foreach (working_set[index]) begin
      send_op(OP_QUERY, 6'd0, working_set[index]);
    end
    drain("lines after refused start");
    stats_read(broadcasts);
    if (broadcasts != 16'(model.broadcast_count)) begin
      fail($sformatf("STATS broadcast count %0d, model %0d", broadcasts, model.broadcast_count));
    end
    command_spacing();
  endtask

  // Resets in each cycle of a TAP-to-clk command
  // The command is a BIST start with the port held low, so a command that a reset wrongly creates or
  // completes shows as a BIST run. A core reset sets the log select to 0 and the command carries 5, so a
  // command acted on after the core reset shows as select 5. A TAP reset keeps the select at 5, so a
  // command acted on with cleared data shows as select 0.
  task automatic test_crossing();
    bist_status_t status;
    logic [63:0] crossing_data;
    longint edge_cycle;
    int trst_offsets[$];
    bit ran;
    core_groups = '{5};
    build_working_set(48, -1);

    // Core reset from the TAP's request edge on
    for (int offset = 0; offset < 8; offset++) begin
      warm_up();
      $display("[%0d] rst_n %0d cycles after the command's request edge", cycle, offset);
      tap_ir(IR_MBIST_CTRL);
      driver_enable = 0;
      fork
        tap_dr(CTRL_LENGTH, ctrl_word(1'b1, 27'd16, 5'd5), crossing_data);
        begin
          @(tap_update_edge);
          #(offset * period_ns);
          core_reset(RESET_MIN_CYCLES, 1);
        end
      join
      wait_ready();
      check_first_access = 0;
      ready_low_run_max = 0;
      wait_cycles(100);
      if (ready_low_run_max > 0) begin
        fail($sformatf("req_ready fell for %0d cycles after reset with the port idle", ready_low_run_max));
      end
      bist_read(status, STATUS_SHORT);
      if (status.busy || status.done || status.log_select != 5'd0) begin
        fail($sformatf("rst_n in a command: busy %0b done %0b select %0d", status.busy, status.done,
                       status.log_select));
      end
      driver_enable = 1;
    end

    // TAP reset from Exit1-DR to past the request edge
    // Update-DR begins 18 clk cycles after Exit1-DR and the request rises 36 cycles after it.
    bist_command(1'b0, 27'd16, 5'd5);
    trst_offsets = '{24, 34, 35, 36, 38};
    ran = 0;
    foreach (trst_offsets[trial]) begin
      warm_up();
      $display("[%0d] trst_n %0d cycles after Exit1-DR of a start command", cycle, trst_offsets[trial]);
      driver_enable = 0;
      tap_ir(IR_MBIST_CTRL);
      tap_shift_check = 0;
      fork
        tap_dr(CTRL_LENGTH, ctrl_word(1'b1, 27'd16, 5'd5), crossing_data);
        begin
          @(tap_exit1_edge);
          edge_cycle = cycle;
          #(trst_offsets[trial] * period_ns);
          trst_n = 1'b0;
          #(TAP_RESET_MIN_NS);
          trst_n = 1'b1;
        end
      join
      tap_shift_check = 1;
      tap_logic_reset();
      if (req_ready !== 1'b1 || ready_low_run > 0) begin
        ran = 1;
        follow_bist(edge_cycle, 16);
      end
      bist_read(status, STATUS_SHORT);
      if (status.busy) begin
        fail("trst_n in a command left a run busy with req_ready high");
      end
      if (status.log_select != 5'd5) begin
        fail($sformatf("trst_n in a command: select %0d, not 5", status.log_select));
      end
      driver_enable = 1;
    end

    // A full run afterwards
    if (!ran) begin
      $display("[%0d] BIST start after the resets", cycle);
      run_bist(27'd16);
    end
    warm_up();
  endtask

  // Start a BIST run with the port held low
  task automatic run_bist(bit [26:0] pause, bit [31:0] expect_flags = 0, int expect_first = 0);
    longint start_cycle;
    driver_enable = 0;
    drain("before BIST");
    bist_command(1'b1, pause, 5'd0);
    start_cycle = cycle;
    while (req_ready === 1'b1 && cycle - start_cycle < 100) begin
      @(negedge clk);
    end
    if (req_ready === 1'b1) begin
      fail("BIST start with an idle port did not take the request port");
      driver_enable = 1;
      return;
    end
    driver_enable = 1;
    send_op(OP_QUERY, 6'd0, working_set[0]);
    check_first_access = 1;
    follow_bist(start_cycle, int'(pause), expect_flags, expect_first);
  endtask

  // Log of one macro
  task automatic check_macro_log(int macro, bit expect_fail, bit [7:0] expect_addr, bit [3:0] expect_elem);
    bist_status_t status;
    bist_command(1'b0, 27'd16, 5'(macro));
    bist_read_first(status, 28);
    if (status.log_select != 5'(macro) || status.select_fail != expect_fail || status.select_addr != expect_addr ||
        status.select_elem != expect_elem) begin
      fail($sformatf("macro %0d log: select %0d fail %0b address %0d element %0d, expected %0b, %0d, %0d", macro,
                     status.log_select, status.select_fail, status.select_addr, status.select_elem, expect_fail,
                     expect_addr, expect_elem));
    end
    else begin
      $display("[%0d] macro %0d log: fail %0b address %0d element %0d", cycle, macro, status.select_fail,
               status.select_addr, status.select_elem);
    end
  endtask

  // Memory BIST with a retention fault in one macro
  // The run's plusargs name the faulty macro model (+fault_macro, +fault_kind=8, +fault_addr, +fault_hold)
  // and its number in the status register (+fault_number). A stored 1 decays after the hold, so a long
  // pause makes the last element, up(r1), fail at the fault address, and a short pause finds nothing.
  task automatic test_mbist_fault();
    int fault_number;
    int fault_addr;
    int fault_hold;
    int neighbour;
    if (!$value$plusargs("fault_number=%d", fault_number) || !$value$plusargs("fault_addr=%d", fault_addr) ||
        !$value$plusargs("fault_hold=%d", fault_hold)) begin
      fail("mbist_fault needs +fault_number, +fault_addr and +fault_hold");
      return;
    end
    neighbour = (fault_number == 0) ? 1 : fault_number - 1;
    build_working_set(4, -1);

    // Long pauses find the fault
    $display("[%0d] BIST with %0d-cycle pauses, retention fault in macro %0d", cycle, 2 * fault_hold,
             fault_number);
    run_bist(27'(2 * fault_hold), 32'h1 << fault_number, fault_number);
    check_macro_log(fault_number, 1'b1, 8'(fault_addr), 4'd8);
    check_macro_log(neighbour, 1'b0, 8'd0, 4'd0);

    // Short pauses find nothing and the new run clears the log
    $display("[%0d] BIST with 16-cycle pauses clears the log", cycle);
    run_bist(27'd16);
    check_macro_log(fault_number, 1'b0, 8'd0, 4'd0);

    // The filter works after the run
    core_groups = '{1};
    for (int slice = 0; slice < 3; slice++) begin
      serial_op(OP_READ_SHARED, 6'd9, line_address(30'(50 + slice), 8'(fault_addr + 1), 2'(slice)));
      serial_op(OP_QUERY, 6'd9, line_address(30'(50 + slice), 8'(fault_addr + 1), 2'(slice)));
    end
  endtask

  // BIST start with one request offered in its hold
  // E0, the clk edge at which the controller enters its hold, is found from the start's Update-DR and not
  // from req_ready. The interface counts the command delay from the falling edge of tck in Update-DR, and
  // the TAP raises its request half a tck period later, at the rising edge that ends Update-DR. The first clk
  // edge at or after that request edge loads the synchronizer's first flop, the next its second flop and the
  // next the controller, so E0 is the third of those edges. The interface allows up to half a tck period
  // plus 4 clk cycles from the falling edge, one edge more, so req_ready must first be sampled low at E2 of
  // one of those two edges. Only a synchronizer that misses the request at the first edge can use the later
  // one. That cannot happen here, because at a 1.111 ns period the bench's clk edges (odd multiples of
  // 556 ps) never meet tck's (whole nanoseconds) and a simulation has no metastability, so the pattern is
  // checked from the earlier edge.
  // The controller watches req_valid at E2, E3 and E4 and decides at E5. A query offered at exactly one of
  // those edges and withdrawn at the next must refuse the start: req_ready low from E2 to E6 and high from
  // E7, the refused bit set, and every line still present. The query is offered again once req_ready is
  // high. The last trial keeps req_valid low throughout, and its start must run, with req_ready low from E2
  // until the run ends.
  task automatic bist_hold_offers();
    bit [39:0] lines[$];
    bist_status_t status;
    request_t query;
    bit ready_at[longint];
    realtime rise_time;
    realtime last_rise_time;
    realtime request_time;
    realtime first_time;
    realtime clk_period;
    real fall_edge;
    string trial_name;
    string pattern;
    string expected;
    longint first_edge;
    longint earliest;
    longint latest;
    longint first_low;
    longint edge_zero;
    longint next_edge;
    longint run_least;
    longint run_limit;
    bit request_seen;
    bit ran;
    int offer;
    for (int index = 0; index < 8; index++) begin
      lines.push_back(working_set[index]);
    end
    for (int trial = 0; trial < 4; trial++) begin
      offer = (trial < 3) ? trial + 2 : 0;
      trial_name = (offer > 0) ? $sformatf("with a query offered at E%0d", offer) : "with req_valid low throughout";

      // Lines in the filter, port idle
      foreach (lines[index]) begin
        if (!model.has_line(lines[index])) begin
          send_op(OP_READ_SHARED, group_core(lines[index]), lines[index]);
        end
      end
      drain("lines before the start");
      $display("[%0d] BIST start %s", cycle, trial_name);
      query = make_request(OP_QUERY, 6'd1, lines[trial]);
      query.txid = next_txid;
      driver_enable = 0;
      port_manual = 1;
      req_valid = 1'b0;
      ready_at.delete();
      request_seen = 0;
      earliest = 0;
      latest = 0;
      first_low = 0;
      edge_zero = 0;
      next_edge = 0;

      // Send the start, find E0 from its request edge and offer the query at one edge
      fork
        bist_command(1'b1, 27'd0, 5'd0);
        begin
          @(tap_update_edge);
          request_time = $realtime;
          request_seen = 1;
        end
        begin
          while (edge_zero == 0 || next_edge < edge_zero + 12) begin
            @(posedge clk);
            rise_time = $realtime;
            @(negedge clk);
            next_edge = cycle + 1;
            req_valid = 1'b0;
            req_data = {$urandom, $urandom};
            ready_at[next_edge] = req_ready === 1'b1;
            if (first_low == 0 && req_ready !== 1'b1) begin
              first_low = next_edge;
            end

            // Edges that the command delay allows
            // The falling edge of tck in Update-DR gets a fractional edge number from the measured clk period.
            if (request_seen && earliest == 0) begin
              clk_period = rise_time - last_rise_time;
              first_edge = (rise_time >= request_time) ? cycle : cycle + 1;
              first_time = (rise_time >= request_time) ? rise_time : rise_time + clk_period;
              fall_edge = real'(first_edge) - (first_time - request_time + tck_period_ns / 2.0) / clk_period;
              earliest = first_edge + 2;
              latest = longint'($floor(fall_edge + tck_period_ns / 2.0 / clk_period + 4.0 + 1.0e-6));
              edge_zero = earliest;
              $display("[%0d] request edge of Update-DR %0.3f ns before edge %0d, so E0 is edge %0d (at most %0d)",
                       cycle, first_time - request_time, first_edge, edge_zero, latest);
            end
            last_rise_time = rise_time;

            if (edge_zero > 0 && offer > 0 && next_edge == edge_zero + offer && req_ready === 1'b0) begin
              req_valid = 1'b1;
              req_data = pack(query);
            end
          end
          req_valid = 1'b0;
        end
      join
      port_manual = 0;
      driver_enable = 1;

      // First low req_ready against the command delay
      if (first_low == 0) begin
        fail($sformatf("req_ready was not sampled low by edge %0d after a BIST start's Update-DR", edge_zero + 12));
      end
      else if (first_low < earliest + 2 || first_low > latest + 2) begin
        fail($sformatf("req_ready first sampled low at edge %0d, outside edges %0d to %0d of the command delay",
                       first_low, earliest + 2, latest + 2));
      end

      // req_ready from E0 to E12
      pattern = "";
      for (longint edge_index = edge_zero; edge_index <= edge_zero + 12; edge_index++) begin
        pattern = {pattern, ready_at[edge_index] ? "1" : "0"};
      end
      expected = (offer > 0) ? "1100000111111" : "1100000000000";
      $display("[%0d] req_ready at E0 to E12: %s", cycle, pattern);
      for (int index = 0; index < expected.len(); index++) begin
        if (pattern[index] != expected[index]) begin
          fail($sformatf("req_ready is %s at E%0d of a BIST hold %s (E0 to E12 %s, expected %s)",
                         (pattern[index] == "1") ? "high" : "low", index, trial_name, pattern, expected));
          break;
        end
      end
      ran = !ready_at[edge_zero + 12];

      // Start with req_valid low throughout
      // req_ready stays low from E2 until the run ends. Its first rise comes no earlier than the march and
      // the sweep after the decision at E5, and no later than the interface's bound of 3,072 + 2P + 256 + 34
      // cycles from the falling edge of tck in Update-DR, with P = 0.
      if (offer == 0) begin
        if (!ran) begin
          continue;
        end
        send(query);
        check_first_access = 1;
        follow_bist(edge_zero, 0);
        run_least = edge_zero + 5 + 3072 + SWEEP_CYCLES;
        run_limit = longint'($floor(fall_edge + 3072 + SWEEP_CYCLES + 34 + 1.0e-6));
        $display("[%0d] req_ready rose at edge %0d, %0.1f cycles after Update-DR's falling tck edge (edges %0d to %0d)",
                 cycle, first_ready_cycle, real'(first_ready_cycle) - fall_edge, run_least, run_limit);
        if (first_ready_cycle < run_least || first_ready_cycle > run_limit) begin
          fail($sformatf("req_ready rose at edge %0d after a BIST run, outside edges %0d to %0d", first_ready_cycle,
                         run_least, run_limit));
        end
        continue;
      end

      // Start refused by a query in the hold
      if (ran) begin
        fail($sformatf("BIST start with a query offered at E%0d was not refused: req_ready still low at E12 (%s)",
                       offer, pattern));
        while (req_ready !== 1'b1 && cycle - edge_zero < BIST_CYCLE_LIMIT) begin
          @(negedge clk);
        end
        $display("[%0d] req_ready high again %0d cycles after E0", cycle, cycle - edge_zero);
        $display("[%0d] the run erased the filter, so the bench drops its lines", cycle);
        forget_traffic();
      end
      send(query);
      drain("query after the hold");
      if (ran) begin
        continue;
      end
      bist_read(status, STATUS_SHORT);
      if (status.busy || !status.refused) begin
        fail($sformatf("BIST start with a query at E%0d: busy %0b refused %0b", offer, status.busy,
                       status.refused));
      end
      foreach (lines[index]) begin
        send_op(OP_QUERY, 6'd0, lines[index]);
      end
      drain("lines after a refused start");
    end
  endtask

  // Memory BIST of all macros
  task automatic test_mbist();
    bist_status_t status;
    int log_macros[$];
    int macro;
    core_groups = '{1, 7};
    build_working_set(128, -1);
    warm_up();
    bist_hold_offers();
    $display("[%0d] BIST of all 32 macros with 64-cycle pauses", cycle);
    run_bist(27'd64);

    // Logs of a tag, a pointer, a vector and a count macro
    log_macros = '{5, 10, 24, 31};
    foreach (log_macros[index]) begin
      macro = log_macros[index];
      bist_command(1'b0, 27'd64, 5'(macro));
      bist_read(status, 28);
      if (status.log_select != 5'(macro) || status.select_fail) begin
        fail($sformatf("macro %0d log: select %0d fail %0b", macro, status.log_select, status.select_fail));
      end
    end

    // Requests after the sweep
    $display("[%0d] requests after BIST", cycle);
    foreach (working_set[index]) begin
      send_op(OP_QUERY, 6'd0, working_set[index]);
    end
    drain("queries after BIST");
    warm_up();
    background_update_quarter = 1;
    background_on = 1;
    wait_cycles(1000);
    background_on = 0;
  endtask
