// Slice lookup pipeline control

module sf_slice_pipeline
  import sf_slice_pkg::*;
#(
  parameter int CREDITS = 4,
  parameter int HOLD_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          sweep_active,
  input  logic [7:0]                    sweep_set,
  input  logic [15:0]                   way_mask,
  input  logic                          credit_return,

  // Input queue
  input  logic                          in_valid,
  input  request_t                      in_request,
  output logic                          in_pop,

  // Hold queue
  input  logic                          hold_valid,
  input  request_t                      hold_request,
  input  logic [$clog2(HOLD_DEPTH):0]   hold_count,
  input  logic                          hold_match,
  output logic                          hold_window,
  output logic                          hold_pop,
  output logic                          hold_push_back,
  output logic                          hold_push_front,
  output request_t                      front_request,
  output logic [29:0]                   probe_tag,
  output logic [7:0]                    probe_set,

  // Tracker
  input  logic                          tracker_held_match,
  input  logic                          tracker_input_match,
  input  logic [15:0]                   reserved_ways,
  input  logic                          free_valid,
  input  logic [4:0]                    free_index,
  input  logic                          release_event,
  output logic                          claim,
  output logic                          allocate,
  output logic                          touch_valid,
  output logic [4:0]                    touch_index,
  output logic                          assign_valid,
  output logic [4:0]                    assign_index,
  output logic [3:0]                    assign_way,
  output logic                          assign_victim,
  output logic [29:0]                   assign_victim_tag,
  output logic                          drop_valid,
  output logic [4:0]                    drop_index,
  input  logic                          write_valid,
  input  logic [4:0]                    write_index,
  input  logic [7:0]                    write_set,
  input  logic [29:0]                   write_tag,
  input  logic [3:0]                    write_way,
  input  logic [9:0]                    write_pointer,
  input  logic [1:0]                    write_state,
  output logic                          write_start,
  output logic                          write_done,
  output logic [4:0]                    write_done_index,

  // Macro port
  output logic [3:0]                    tag_ce,
  output logic [3:0]                    tag_we,
  output logic [1:0]                    pointer_ce,
  output logic [1:0]                    pointer_we,
  output logic [7:0]                    addr,
  output logic                          sweep_write,

  // Rows read in cycle 4
  input  logic [15:0]                   hit_ways,
  input  logic [15:0]                   valid_ways,
  input  logic [15:0][1:0]              way_states,
  input  logic [15:0][29:0]             way_tags,
  input  logic [15:0][9:0]              way_pointers,
  input  logic [14:0]                   plru_bits,

  // Row merge
  output logic                          capture,
  output logic [1:0]                    capture_tag_macro,
  output logic                          lru_update,
  output logic [7:0]                    merge_set,
  output logic [3:0]                    merge_way,
  output logic [29:0]                   merge_tag,
  output logic [1:0]                    merge_state,
  output logic [9:0]                    merge_pointer,

  // Lookup result
  output logic                          result_load,
  output logic                          result_valid,
  output request_t                      result_request,
  output logic [4:0]                    result_entry,
  output logic                          result_track,
  output logic                          result_hit,
  output logic [1:0]                    result_state,
  output logic [9:0]                    result_pointer,
  output logic                          result_victim,
  output logic [29:0]                   result_victim_tag,

  output logic                          idle
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int HOLD_WIDTH = $clog2(HOLD_DEPTH) + 1;

  // Cycle 4 registers
  logic                    s4_lookup;
  logic                    s4_rmw;
  request_t                s4_request;
  logic [4:0]              s4_entry;
  logic                    s4_has_entry;
  logic [15:0]             s4_reserved;
  logic                    s4_follows_same_set;
  logic [3:0]              s4_way;
  logic [9:0]              s4_pointer;
  logic [1:0]              s4_state;
  logic                    s4_load;
  logic                    s4_clk;

  // Cycle 5 registers
  logic                    s5_lookup;
  logic                    s5_rmw;
  logic                    s5_hit;
  logic                    s5_tracked;
  logic                    s5_victim;
  logic [7:0]              s5_set;
  logic [3:0]              s5_way;
  logic [29:0]             s5_tag;
  logic [9:0]              s5_pointer;
  logic [1:0]              s5_state;
  logic [4:0]              s5_entry;
  logic                    s5_load;
  logic                    s5_clk;

  // Credits and retry
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic                    wake;
  logic                    control_load;
  logic                    control_clk;

  // Cycle 3 decisions
  request_t                candidate;
  logic                    writeback_slot;
  logic                    port_free;
  logic                    rmw_slot;
  logic                    lookup_free;
  logic                    credit_ok;
  logic                    hold_room;
  logic                    hold_ready;
  logic                    candidate_ready;
  logic                    lookup_slot;
  logic                    lru_slot;
  logic                    blocked;
  logic                    issue;

  // Cycle 4 decisions
  logic                    previous_same_set;
  logic                    recheck;
  logic                    hit;
  logic [3:0]              hit_way;
  logic [15:0]             allowed_ways;
  logic                    victim_found;
  logic [3:0]              victim_way;
  logic                    allocate_way;
  logic                    bounce;
  logic                    issued;
  logic                    tracked;
  logic [3:0]              chosen_way;
  logic [1:0]              hit_state;
  logic [9:0]              hit_pointer;
  logic [29:0]             hit_tag;
  logic [1:0]              victim_state;
  logic [9:0]              victim_pointer;
  logic [29:0]             victim_tag;
  logic [1:0]              selected_state;
  logic [9:0]              selected_pointer;
  logic [29:0]             selected_tag;

  // Give the port to sweep, row write-back, row read, lookup, then tree update
  assign writeback_slot = s5_rmw;
  assign port_free = !sweep_active && !writeback_slot;
  assign rmw_slot = port_free && write_valid;
  assign lookup_free = port_free && !write_valid;

  // Pick the held request on a wake, else the input queue
  assign credit_ok = (credit_count != '0) || credit_return;
  assign hold_room = (HOLD_WIDTH + 1)'(hold_count) + (HOLD_WIDTH + 1)'(s4_lookup) + 1'b1
                     <= (HOLD_WIDTH + 1)'(HOLD_DEPTH);
  assign hold_ready = hold_valid && wake;
  assign candidate = hold_ready ? hold_request : in_request;
  assign probe_tag = candidate.tag;
  assign probe_set = candidate.set;
  assign candidate_ready = (hold_ready || (in_valid && hold_room)) && credit_ok
                           && (candidate.op == OP_QUERY || free_valid);
  assign lookup_slot = lookup_free && candidate_ready;
  assign lru_slot = lookup_free && !candidate_ready && s5_lookup && s5_hit;

  // Hold a line in flight or a line already held. A request bounced in cycle 4 needs no compare here,
  // because its line is then a tracked line or the victim of the lookup before it.
  assign blocked = hold_ready ? tracker_held_match : (tracker_input_match || hold_match);
  assign issue = lookup_slot && !blocked;

  assign hold_window = lookup_slot || s4_lookup;
  assign hold_pop = lookup_slot && hold_ready && !blocked;
  assign in_pop = lookup_slot && !hold_ready;
  assign hold_push_back = lookup_slot && !hold_ready && blocked;
  assign claim = lookup_slot && (candidate.op != OP_QUERY);
  assign allocate = issue && (candidate.op != OP_QUERY);
  assign write_start = rmw_slot;

  // Drive the macro port
  always_comb begin
    tag_ce = '0;
    tag_we = '0;
    pointer_ce = '0;
    pointer_we = '0;
    addr = candidate.set;
    sweep_write = 1'b0;
    if (sweep_active) begin
      tag_ce = '1;
      tag_we = '1;
      pointer_ce = '1;
      pointer_we = '1;
      addr = sweep_set;
      sweep_write = 1'b1;
    end
    else if (writeback_slot) begin
      tag_ce[s5_way[3:2]] = 1'b1;
      tag_we[s5_way[3:2]] = 1'b1;
      pointer_ce = '1;
      pointer_we = '1;
      addr = s5_set;
    end
    else if (rmw_slot) begin
      tag_ce[write_way[3:2]] = 1'b1;
      pointer_ce = '1;
      addr = write_set;
    end
    else if (lookup_slot) begin
      tag_ce = '1;
      pointer_ce = '1;
    end
    else if (lru_slot) begin
      pointer_ce = {s5_way[3], 1'b1};
      pointer_we = {s5_way[3], 1'b1};
      addr = s5_set;
    end
  end

  // Cycle 4 stage
  assign s4_load = rst || lookup_slot || rmw_slot || s4_lookup || s4_rmw;

  sf_clock_gate u_gate_s4 (
    .clk     (clk),
    .enable  (s4_load),
    .scan_en (scan_en),
    .gclk    (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    if (rst) begin
      s4_lookup <= 1'b0;
      s4_rmw <= 1'b0;
    end
    else begin
      s4_lookup <= issue;
      s4_rmw <= rmw_slot;
      if (rmw_slot) begin
        s4_request <= '0;
        s4_request.tag <= write_tag;
        s4_request.set <= write_set;
        s4_entry <= write_index;
        s4_way <= write_way;
        s4_pointer <= write_pointer;
        s4_state <= write_state;
      end
      else begin
        s4_request <= candidate;
        s4_entry <= free_index;
        s4_has_entry <= (candidate.op != OP_QUERY);
        s4_reserved <= reserved_ways;
        s4_follows_same_set <= s4_lookup && (s4_request.set == candidate.set);
      end
    end
  end

  // Recheck against the victim chosen one cycle earlier, whose tag is still in the row just read
  assign previous_same_set = s5_lookup && s4_follows_same_set;
  assign recheck = previous_same_set && s5_victim && (s5_tag == s4_request.tag);

  // Find the hit way
  assign hit = |hit_ways;

  always_comb begin
    hit_way = '0;
    for (int i = 0; i < 16; i++) begin
      if (hit_ways[i])
        hit_way = hit_way | 4'(i);
    end
  end

  // Choose a victim outside reserved and masked ways
  always_comb begin
    allowed_ways = way_mask & ~s4_reserved;
    if (previous_same_set && s5_tracked)
      allowed_ways[s5_way] = 1'b0;
  end

  sf_slice_victim u_victim (
    .valid_ways   (valid_ways),
    .allowed_ways (allowed_ways),
    .plru_bits    (plru_bits),
    .found        (victim_found),
    .way          (victim_way)
  );

  // Decide the lookup
  assign allocate_way = !hit && (s4_request.op == OP_READ_SHARED || s4_request.op == OP_READ_UNIQUE);
  assign bounce = s4_lookup && (recheck || (allocate_way && !victim_found));
  assign issued = s4_lookup && !bounce;
  assign tracked = s4_has_entry && (hit || allocate_way);
  assign chosen_way = hit ? hit_way : victim_way;

  // Select the hit way or the victim
  // Both selections are made in parallel with the hit, which joins only at the last mux, because the hit
  // comes from the tag compare at the end of the macro read.
  always_comb begin
    hit_state = '0;
    hit_pointer = '0;
    hit_tag = '0;
    for (int i = 0; i < 16; i++) begin
      if (hit_ways[i]) begin
        hit_state = hit_state | way_states[i];
        hit_pointer = hit_pointer | way_pointers[i];
        hit_tag = hit_tag | way_tags[i];
      end
    end
  end

  assign victim_state = way_states[victim_way];
  assign victim_pointer = way_pointers[victim_way];
  assign victim_tag = way_tags[victim_way];

  always_comb begin
    selected_state = '0;
    selected_pointer = '0;
    selected_tag = '0;
    if (hit) begin
      selected_state = hit_state;
      selected_pointer = hit_pointer;
      selected_tag = hit_tag;
    end
    else if (allocate_way) begin
      selected_state = victim_state;
      selected_pointer = victim_pointer;
      selected_tag = victim_tag;
    end
  end

  assign result_load = s4_lookup;
  assign result_valid = issued;
  assign result_request = s4_request;
  assign result_entry = s4_entry;
  assign result_track = tracked;
  assign result_hit = hit;
  assign result_state = selected_state;
  assign result_pointer = selected_pointer;
  assign result_victim = allocate_way && (selected_state != STATE_INVALID);
  assign result_victim_tag = selected_tag;

  // Update the tracker and send bounced requests back to the front of the hold queue
  assign touch_valid = s4_lookup && s4_has_entry;
  assign touch_index = s4_entry;
  assign assign_valid = issued && tracked;
  assign assign_index = s4_entry;
  assign assign_way = chosen_way;
  assign assign_victim = result_victim;
  assign assign_victim_tag = selected_tag;
  assign drop_valid = s4_lookup && s4_has_entry && (bounce || !tracked);
  assign drop_index = s4_entry;
  assign hold_push_front = bounce;
  assign front_request = s4_request;

  // Hand rows to the merge
  assign capture = s4_lookup || s4_rmw;
  assign capture_tag_macro = s4_way[3:2];
  assign lru_update = !s5_rmw;
  assign merge_set = s5_set;
  assign merge_way = s5_way;
  assign merge_tag = s5_tag;
  assign merge_state = s5_state;
  assign merge_pointer = s5_pointer;
  assign write_done = s5_rmw;
  assign write_done_index = s5_entry;

  // Cycle 5 stage
  assign s5_load = rst || s4_lookup || s4_rmw || s5_lookup || s5_rmw;

  sf_clock_gate u_gate_s5 (
    .clk     (clk),
    .enable  (s5_load),
    .scan_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    if (rst) begin
      s5_lookup <= 1'b0;
      s5_rmw <= 1'b0;
    end
    else begin
      s5_lookup <= issued;
      s5_rmw <= s4_rmw;
      s5_hit <= hit;
      s5_tracked <= tracked;
      s5_victim <= result_victim;
      s5_set <= s4_request.set;
      s5_entry <= s4_entry;
      if (s4_rmw) begin
        s5_way <= s4_way;
        s5_tag <= s4_request.tag;
        s5_pointer <= s4_pointer;
        s5_state <= s4_state;
      end
      else begin
        s5_way <= chosen_way;
        s5_tag <= selected_tag;
      end
    end
  end

  // Count table credits and retry the held head after any release
  assign control_load = 1'b1;

  sf_clock_gate u_gate_control (
    .clk     (clk),
    .enable  (control_load),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      credit_count <= CREDIT_WIDTH'(CREDITS);
      wake <= 1'b0;
    end
    else begin
      credit_count <= credit_count - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(bounce) + CREDIT_WIDTH'(credit_return);
      wake <= (wake && !(lookup_slot && hold_ready && blocked)) || release_event;
    end
  end

  assign idle = !s4_lookup && !s4_rmw && !s5_rmw;

endmodule
