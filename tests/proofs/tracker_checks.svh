// Tracker entry checks

  // Choose what is proven and what is taken from an earlier proof
`ifdef TRACKER_ANY_FREE
  `define LAYER1 cover
  `define LAYER2 cover
`elsif TRACKER_LAYER1
  `define LAYER1 assert
  `define LAYER2 cover
`elsif TRACKER_LAYER2
  `define LAYER1 assume
  `define LAYER2 assert
`else
  `define LAYER1 assume
  `define LAYER2 assume
`endif

  // Pick the slice
`ifdef TRACKER_SLICE1
  `define TRACKER_INDEX 1
  `define TRACKER_INSTANCE u_slice1
`elsif TRACKER_SLICE2
  `define TRACKER_INDEX 2
  `define TRACKER_INSTANCE u_slice2
`elsif TRACKER_SLICE3
  `define TRACKER_INDEX 3
  `define TRACKER_INSTANCE u_slice3
`else
  `define TRACKER_INDEX 0
  `define TRACKER_INSTANCE u_slice0
`endif

  // Engine room, with the lookups granted and the update arriving
  always_comb begin
    if (settled) begin
      engine_room: `LAYER1 ({1'b0, u_cluster.u_table.u_update.fill} + 5'(u_cluster.u_table.u_xbar.reserve) +
              5'(u_cluster.u_table.u_assemble.update_valid) <= 5'd8);
    end
  end

  // Tie each busy engine slot to exactly one operation in flight
  for (genvar slot = 0; slot < 8; slot++) begin : g_engine_slot
    logic [4:0] find_stage;
    logic [1:0] decrement_stage;

    assign find_stage = {
      u_cluster.u_table.u_update.read_valid & u_cluster.u_table.u_update.read_find & (u_cluster.u_table.u_update.read_slot == 3'(slot)),
      u_cluster.u_table.u_update.count_valid & u_cluster.u_table.u_update.count_find & (u_cluster.u_table.u_update.count_slot == 3'(slot)),
      u_cluster.u_table.u_update.vector_stage_valid & (u_cluster.u_table.u_update.vector_slot == 3'(slot)),
      u_cluster.u_table.u_update.access_valid & (u_cluster.u_table.u_update.access_slot == 3'(slot)),
      u_cluster.u_table.u_update.compare_valid & (u_cluster.u_table.u_update.compare_slot == 3'(slot))};
    assign decrement_stage = {
      u_cluster.u_table.u_update.read_valid & ~u_cluster.u_table.u_update.read_find & (u_cluster.u_table.u_update.read_slot == 3'(slot)),
      u_cluster.u_table.u_update.count_valid & ~u_cluster.u_table.u_update.count_find & (u_cluster.u_table.u_update.count_slot == 3'(slot))};

    always_comb begin
      if (settled) begin
        slot_idle: `LAYER1 (u_cluster.u_table.u_update.slot_valid[slot] ||
                           !(u_cluster.u_table.u_update.find_pending[slot] | u_cluster.u_table.u_update.find_busy[slot] |
                             u_cluster.u_table.u_update.decrement_pending[slot] | u_cluster.u_table.u_update.decrement_busy[slot]));
        find_once: `LAYER1 ($countones(find_stage) == 32'(u_cluster.u_table.u_update.find_busy[slot]));
        find_state: `LAYER1 (!(u_cluster.u_table.u_update.find_pending[slot] & u_cluster.u_table.u_update.find_busy[slot]));
        decrement_once: `LAYER1 ($countones(decrement_stage) == 32'(u_cluster.u_table.u_update.decrement_busy[slot]));
        decrement_state: `LAYER1 (!(u_cluster.u_table.u_update.decrement_pending[slot] & u_cluster.u_table.u_update.decrement_busy[slot]));
      end
    end
  end

  // Keep the engine's head, tail and fill consistent
  always_comb begin
    if (settled) begin
      engine_tail: `LAYER1 (u_cluster.u_table.u_update.tail == 3'(u_cluster.u_table.u_update.head + 3'(u_cluster.u_table.u_update.fill)));
      engine_fill: `LAYER1 (u_cluster.u_table.u_update.fill <= 4'd8);
    end
  end

  // Keep each crossbar queue's pointers one fill apart
  for (genvar queue = 0; queue < 4; queue++) begin : g_xbar_queue
    always_comb begin
      if (settled) begin
        xbar_pointers: `LAYER1 (u_cluster.u_table.u_xbar.g_queue[queue].u_queue.write_index ==
                               2'(u_cluster.u_table.u_xbar.g_queue[queue].u_queue.read_index +
                                  2'(u_cluster.u_table.u_xbar.g_queue[queue].u_queue.fill)));
      end
    end
  end

  // Name each waiting tracker entry in exactly one place on its way to the answer
  // A place is the cycle 4 register, the table request register, a crossbar
  // queue slot, the access and lookup registers, the assembly registers, an
  // engine slot with a find to do, an answer queue slot, the answer port and
  // the slice's response register. Credits and the answer queue bound how
  // many places a slice can fill.
  `define SLICE_CHECKS(index, slice) \
    logic [2:0] direct_``slice; \
    logic [4:0] valid_total_``slice; \
    logic [16:0] named_``slice; \
    assign direct_``slice = 3'(u_cluster.u_table.u_xbar.access_valid & (u_cluster.u_table.u_xbar.access_slice == 2'(index)) & \
                               u_cluster.u_table.u_xbar.access_request.track) + \
                            3'(u_cluster.u_table.u_xbar.lookup_valid & (u_cluster.u_table.u_xbar.lookup_slice == 2'(index)) & \
                               u_cluster.u_table.u_xbar.lookup_request.track) + \
                            3'(u_cluster.u_table.u_assemble.answer_valid & (u_cluster.u_table.u_assemble.answer_slice == 2'(index))); \
    always_comb begin \
      valid_total_``slice = '0; \
      for (int entry = 0; entry < 17; entry++) valid_total_``slice += 5'(u_cluster.slice.u_tracker.valid[entry]); \
    end \
    for (genvar entry = 0; entry < 17; entry++) begin : g_named_``slice \
      logic [3:0] queue_hit; \
      logic [3:0] answer_hit; \
      logic [7:0] slot_hit; \
      for (genvar place = 0; place < 4; place++) begin : g_place \
        table_request_t word; \
        assign word = u_cluster.u_table.u_xbar.g_queue[index].u_queue.storage[place]; \
        assign queue_hit[place] = (2'(2'(place) - u_cluster.u_table.u_xbar.g_queue[index].u_queue.read_index) < \
                                   u_cluster.u_table.u_xbar.g_queue[index].u_queue.fill) & word.track & (word.entry == 5'(entry)); \
        assign answer_hit[place] = (3'(place) < u_cluster.u_table.u_answer.g_slice[index].fill) & \
                                   (u_cluster.u_table.u_answer.g_slice[index].queue[place].entry == 5'(entry)); \
      end \
      for (genvar slot = 0; slot < 8; slot++) begin : g_slot \
        assign slot_hit[slot] = u_cluster.u_table.u_update.slot_valid[slot] & \
                                (u_cluster.u_table.u_update.find_pending[slot] | u_cluster.u_table.u_update.find_busy[slot]) & \
                                (u_cluster.u_table.u_update.slot_slice[slot] == 2'(index)) & \
                                (u_cluster.u_table.u_update.slot_entry[slot] == 5'(entry)); \
      end \
      logic [23:0] hits; \
      assign hits = { \
        u_cluster.slice.u_pipeline.s4_lookup & u_cluster.slice.u_pipeline.s4_has_entry & (u_cluster.slice.u_pipeline.s4_entry == 5'(entry)), \
        u_cluster.slice.tbl_req_valid & u_cluster.slice.tbl_req_track & (u_cluster.slice.tbl_req_entry == 5'(entry)), \
        queue_hit, \
        u_cluster.u_table.u_xbar.access_valid & (u_cluster.u_table.u_xbar.access_slice == 2'(index)) & \
          u_cluster.u_table.u_xbar.access_request.track & (u_cluster.u_table.u_xbar.access_request.entry == 5'(entry)), \
        u_cluster.u_table.u_xbar.lookup_valid & (u_cluster.u_table.u_xbar.lookup_slice == 2'(index)) & \
          u_cluster.u_table.u_xbar.lookup_request.track & (u_cluster.u_table.u_xbar.lookup_request.entry == 5'(entry)), \
        u_cluster.u_table.u_assemble.update_valid & (u_cluster.u_table.u_assemble.update_slice == 2'(index)) & \
          u_cluster.u_table.u_assemble.update_find & (u_cluster.u_table.u_assemble.update_entry == 5'(entry)), \
        u_cluster.u_table.u_assemble.answer_valid & (u_cluster.u_table.u_assemble.answer_slice == 2'(index)) & \
          (u_cluster.u_table.u_assemble.answer.entry == 5'(entry)), \
        slot_hit, \
        answer_hit, \
        u_cluster.u_table.u_answer.g_slice[index].port_valid & (u_cluster.u_table.u_answer.g_slice[index].port_answer.entry == 5'(entry)), \
        u_cluster.slice.response_valid_q & (u_cluster.slice.response_entry_q == 5'(entry))}; \
      assign named_``slice[entry] = |hits; \
      always_comb begin \
        if (settled) begin \
          pending_valid_``slice: `LAYER2 (!u_cluster.slice.u_tracker.write_pending[entry] || u_cluster.slice.u_tracker.valid[entry]); \
          started_pending_``slice: `LAYER2 (!u_cluster.slice.u_tracker.write_started[entry] || u_cluster.slice.u_tracker.write_pending[entry]); \
          started_rmw_``slice: `LAYER2 (u_cluster.slice.u_tracker.write_started[entry] == \
                  ((u_cluster.slice.u_pipeline.s4_rmw & (u_cluster.slice.u_pipeline.s4_entry == 5'(entry))) | \
                   (u_cluster.slice.u_pipeline.s5_rmw & (u_cluster.slice.u_pipeline.s5_entry == 5'(entry))))); \
          covered_``slice: `LAYER2 (!u_cluster.slice.u_tracker.valid[entry] || u_cluster.slice.u_tracker.write_pending[entry] || named_``slice[entry]); \
          waiting_``slice: `LAYER2 (!named_``slice[entry] || (u_cluster.slice.u_tracker.valid[entry] && !u_cluster.slice.u_tracker.write_pending[entry])); \
          once_``slice: `LAYER2 ((hits & (hits - 24'd1)) == 24'd0); \
        end \
      end \
    end \
    always_comb begin \
      if (settled) begin \
        credit_sum_``slice: `LAYER1 (4'(u_cluster.slice.u_pipeline.credit_count) + 4'(u_cluster.slice.u_pipeline.s4_lookup) + 4'(u_cluster.slice.tbl_req_valid) + \
                4'(u_cluster.u_table.u_xbar.g_queue[index].u_queue.fill) + 4'(u_cluster.u_table.u_xbar.credit[index]) + \
                4'(u_cluster.slice.credit_q) == 4'd4); \
        credit_count_``slice: `LAYER1 (u_cluster.slice.u_pipeline.credit_count <= 3'd4); \
        queue_fill_``slice: `LAYER1 (u_cluster.u_table.u_xbar.g_queue[index].u_queue.fill <= 3'd4); \
        credit_access_``slice: `LAYER1 (u_cluster.u_table.u_xbar.credit[index] == (u_cluster.u_table.u_xbar.access_valid & (u_cluster.u_table.u_xbar.access_slice == 2'(index)))); \
        credit_lookup_``slice: `LAYER1 (u_cluster.slice.credit_q == (u_cluster.u_table.u_xbar.lookup_valid & (u_cluster.u_table.u_xbar.lookup_slice == 2'(index)))); \
        answer_held_``slice: `LAYER1 (4'(u_cluster.u_table.u_answer.g_slice[index].fill) + 4'(direct_``slice) <= 4'd4); \
        port_once_``slice: `LAYER2 (!(u_cluster.slice.u_pipeline.s4_lookup & u_cluster.slice.u_pipeline.s4_rmw)); \
        rmw_apart_``slice: `LAYER2 (!(u_cluster.slice.u_pipeline.s4_rmw & u_cluster.slice.u_pipeline.s5_rmw) || \
                                   (u_cluster.slice.u_pipeline.s4_entry != u_cluster.slice.u_pipeline.s5_entry)); \
`ifndef TRACKER_LAYERS_ONLY \
        claim_bound_``slice: assert (!u_cluster.slice.u_pipeline.claim || valid_total_``slice <= 5'd12); \
`endif \
      end \
    end \
`ifndef TRACKER_LAYERS_ONLY \
    for (genvar entry = 13; entry < 17; entry++) begin : g_high_``slice \
      always_comb begin \
        if (settled) begin \
          high_valid_``slice: assert (!u_cluster.slice.u_tracker.valid[entry]); \
          high_pending_``slice: assert (!u_cluster.slice.u_tracker.write_pending[entry]); \
          high_started_``slice: assert (!u_cluster.slice.u_tracker.write_started[entry]); \
        end \
      end \
    end \
`endif

`ifdef TRACKER_ANY_FREE
  // Let the tracker of the slice take any free entry
  always_comb begin
    assume (u_cluster.`TRACKER_INSTANCE.u_tracker.free_index < 5'd17);
    assume (!u_cluster.`TRACKER_INSTANCE.u_tracker.free_valid ||
            !u_cluster.`TRACKER_INSTANCE.u_tracker.valid[u_cluster.`TRACKER_INSTANCE.u_tracker.free_index]);
  end
`endif

  `SLICE_CHECKS(`TRACKER_INDEX, `TRACKER_INSTANCE)
