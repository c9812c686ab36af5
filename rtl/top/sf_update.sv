// Pattern table update engine

module sf_update
  import sf_pkg::*;
  import sf_table_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             init,
  input  logic             sweep_write,
  input  logic [7:0]       sweep_addr,
  input  logic [31:0]      hash_seed,

  // New update from assembly
  input  logic             new_valid,
  input  logic [1:0]       new_slice,
  input  logic [4:0]       new_entry,
  input  logic             new_find,
  input  logic [63:0]      new_vector,
  input  logic             new_decrement,
  input  logic             new_decrement_first,
  input  logic [9:0]       new_old_ptr,
  input  logic [1:0]       reserve,
  output logic             room,

  // Count macro ports
  output logic [3:0]       count_ce,
  output logic [3:0]       count_we,
  output logic [3:0][7:0]  count_addr,
  output logic [3:0][31:0] count_wdata,
  input  logic [3:0][31:0] count_rdata,

  // Vector macro access
  // port_busy names the ways that the access stage takes in the next cycle.
  output logic             vector_valid,
  output logic             vector_write,
  output logic [1:0]       vector_way,
  output logic [7:0]       vector_set,
  output logic [63:0]      vector_wdata,
  input  logic [3:0][63:0] vector_rdata,
  output logic [3:0]       port_busy,

  // Results
  output logic             done_valid,
  output logic [1:0]       done_slice,
  output table_answer_t    done_answer,
  output logic [15:0]      bcast_count,
  output logic             idle
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef logic [SLOT_BITS-1:0] slot_t;

  // Slot contents
  logic [1:0]       slot_slice [SLOTS];
  logic [4:0]       slot_entry [SLOTS];
  logic [63:0]      slot_vector [SLOTS];
  logic [7:0]       slot_find_set [SLOTS];
  logic [16:0]      slot_signature [SLOTS];
  logic [1:0]       slot_rotation [SLOTS];
  logic [9:0]       slot_old_ptr [SLOTS];
  logic             slot_decrement_first [SLOTS];
  logic [SLOTS-1:0] slot_payload_gclk;

  // Slot progress
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] find_pending;
  logic [SLOTS-1:0] find_busy;
  logic [SLOTS-1:0] decrement_pending;
  logic [SLOTS-1:0] decrement_busy;
  logic [SLOTS-1:0] undo_pending;
  logic [1:0]       undo_way [SLOTS];
  logic [3:0]       exclude [SLOTS];
  slot_t            head;
  slot_t            tail;
  logic [SLOT_BITS:0] fill;
  logic             head_done;
  logic             flag_enable;
  logic             flag_gclk;

  // New slot hash
  logic [7:0]       new_set;
  logic [15:0]      new_signature;
  logic [1:0]       new_rotation;

  // Issue choice
  slot_t            slot_age [SLOTS];
  logic             find_head_found;
  slot_t            find_head;
  logic [7:0]       find_head_set;
  logic [16:0]      find_head_signature;
  logic             find_loop_ok;
  logic             find_order_block;
  logic             find_unresolved_block;
  logic             find_ok;
  logic             decrement_head_found;
  slot_t            decrement_head;
  logic [1:0]       decrement_head_way;
  logic [7:0]       decrement_head_set;
  logic             decrement_loop_ok;
  logic             decrement_order_block;
  logic             decrement_unresolved_block;
  logic             decrement_ok;
  logic             issue_find;
  logic             issue_decrement;
  logic             issue_replay;
  logic             issue_any;

  // Read stage
  logic             read_valid;
  logic             read_find;
  logic             read_undo;
  logic [1:0]       read_undo_way;
  slot_t            read_slot;
  logic [7:0]       read_set;
  logic [1:0]       read_way;
  logic [16:0]      read_signature;
  logic [1:0]       read_rotation;
  logic [3:0]       read_exclude;
  logic             read_risky;
  logic [3:0]       read_ports;
  logic [3:0]       issue_ports;
  logic [3:0]       read_free;
  logic             read_enable;
  logic             read_gclk;

  // Count stage
  logic             count_valid;
  logic             count_find;
  logic             count_undo;
  logic [1:0]       count_undo_way;
  slot_t            count_slot;
  logic [7:0]       count_set;
  logic [1:0]       count_way;
  logic [16:0]      count_signature;
  logic [1:0]       count_rotation;
  logic [3:0]       count_exclude;
  logic             count_risky;
  logic [3:0]       count_lost;
  logic [3:0]       count_stored_free;
  logic             count_enable;
  logic             count_gclk;
  logic [3:0]       write_hit;
  logic [3:0]       older_hit;
  logic [3:0][31:0] current_word;
  logic [3:0][14:0] current_count;
  logic [3:0][16:0] current_signature;
  logic [3:0]       free_row;
  logic [3:0]       match;
  logic [3:0]       match_pick;
  logic [3:0]       free_pick;
  logic             increment;
  logic             allocate;
  logic [3:0]       find_write;
  logic [14:0]      decrement_count;
  logic             bounce;
  logic             underflow;
  logic [3:0]       decrement_write;
  logic [3:0]       undo_write;
  logic [3:0]       loop_write;
  logic [3:0][31:0] loop_word;
  logic [3:0]       loop_free;

  // Write stage register
  logic [3:0]       write_valid;
  logic [7:0]       write_set;
  logic [3:0][31:0] write_word;
  logic [3:0]       write_free;
  logic             write_enable;
  logic             write_gclk;

  // Older write register
  logic [3:0]       older_valid;
  logic [7:0]       older_set;
  logic [3:0][31:0] older_word;
  logic [3:0]       older_free;
  logic             older_enable;
  logic             older_gclk;

  // Vector stage
  logic             vector_stage_valid;
  logic             vector_confirm;
  logic             vector_allocate;
  logic [1:0]       vector_stage_way;
  logic [7:0]       vector_stage_set;
  slot_t            vector_slot;
  logic [16:0]      vector_signature;
  logic             vector_enable;
  logic             vector_gclk;

  // Access stage
  logic             access_valid;
  logic             access_confirm;
  logic             access_allocate;
  logic [1:0]       access_way;
  logic [7:0]       access_set;
  slot_t            access_slot;
  logic [16:0]      access_signature;
  logic             access_enable;
  logic             access_gclk;

  // Compare stage
  logic             compare_valid;
  logic             compare_confirm;
  logic             compare_allocate;
  logic [1:0]       compare_way;
  logic [7:0]       compare_set;
  slot_t            compare_slot;
  logic [16:0]      compare_signature;
  logic [63:0]      compare_vector;
  logic             compare_equal;
  logic             compare_retry;
  logic             compare_bcast;
  logic             compare_enable;
  logic             compare_gclk;
  logic             bcast_enable;
  logic             bcast_gclk;

  // First way of a mask, from a rotation
  function automatic logic [3:0] pick_way(input logic [3:0] mask, input logic [1:0] start);
    logic [3:0] result;
    logic [1:0] way;
    result = 4'b0000;
    for (int step = 3; step >= 0; step--) begin
      way = start + 2'(step);
      if (mask[way]) begin
        result = 4'b0000;
        result[way] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] way_index(input logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int way = 1; way < 4; way++) begin
      if (onehot[way]) begin
        index = 2'(way);
      end
    end
    return index;
  endfunction

  // Hash the new vector
  sf_hash u_hash (
    .vector   (new_vector),
    .seed     (hash_seed),
    .set      (new_set),
    .signature(new_signature),
    .rotation (new_rotation)
  );

  // Slot payload
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_payload
    logic [1:0]  slice;
    logic [4:0]  entry;
    logic [63:0] vector;
    logic [7:0]  find_set;
    logic [16:0] signature;
    logic [1:0]  rotation;
    logic [9:0]  old_ptr;
    logic        decrement_first;

    sf_clock_gate u_payload_gate (
      .clk    (clk),
      .enable (new_valid & (tail == slot_t'(slot))),
      .scan_en(scan_en),
      .gclk   (slot_payload_gclk[slot])
    );

    always_ff @(posedge slot_payload_gclk[slot]) begin
      slice <= new_slice;
      entry <= new_entry;
      vector <= new_vector;
      find_set <= new_set;
      signature <= {new_signature, ^new_vector[63:32]};
      rotation <= new_rotation;
      old_ptr <= new_old_ptr;
      decrement_first <= new_decrement_first;
    end

    assign slot_slice[slot] = slice;
    assign slot_entry[slot] = entry;
    assign slot_vector[slot] = vector;
    assign slot_find_set[slot] = find_set;
    assign slot_signature[slot] = signature;
    assign slot_rotation[slot] = rotation;
    assign slot_old_ptr[slot] = old_ptr;
    assign slot_decrement_first[slot] = decrement_first;
  end

  // Slot ages
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_age[slot] = slot_t'(slot) - head;
      slot_valid[slot] = {1'b0, slot_age[slot]} < fill;
    end
  end

  // Oldest find
  always_comb begin
    find_head_found = 1'b0;
    find_head = '0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      if (slot_valid[slot_t'(head + slot_t'(step))] & find_pending[slot_t'(head + slot_t'(step))]) begin
        find_head_found = 1'b1;
        find_head = slot_t'(head + slot_t'(step));
      end
    end
  end

  assign find_head_set = slot_find_set[find_head];
  assign find_head_signature = slot_signature[find_head];

  // Find hazards
  // A find reads all four count macros in the cycle in which the operation
  // two ahead of it writes them, so that operation may write only the find's
  // own set, whose word then comes from the older write register.
  // Within one table set every operation keeps its order, and a find that may
  // still be retried holds back every other operation on its set except a
  // find with the same signature.
  assign find_loop_ok = ~count_valid | (count_set == find_head_set);

  always_comb begin
    find_order_block = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] & (slot_age[slot] < slot_age[find_head])) begin
        if (decrement_pending[slot] & (slot_old_ptr[slot][7:0] == find_head_set)) begin
          find_order_block = 1'b1;
        end
      end
    end
    if (slot_decrement_first[find_head] & decrement_pending[find_head] &
        (slot_old_ptr[find_head][7:0] == find_head_set)) begin
      find_order_block = 1'b1;
    end
    if (read_valid & ~read_find & read_risky & (read_set == find_head_set)) begin
      find_order_block = 1'b1;
    end
    if (count_valid & ~count_find & count_risky & (count_set == find_head_set)) begin
      find_order_block = 1'b1;
    end
  end

  assign find_unresolved_block =
    (read_valid & read_find & (read_set == find_head_set) & (read_signature != find_head_signature)) |
    (count_valid & count_find & (count_set == find_head_set) & (count_signature != find_head_signature)) |
    (vector_stage_valid & vector_confirm & (vector_stage_set == find_head_set) &
     (vector_signature != find_head_signature)) |
    (access_valid & access_confirm & (access_set == find_head_set) &
     (access_signature != find_head_signature)) |
    (compare_valid & compare_confirm & (compare_set == find_head_set) &
     (compare_signature != find_head_signature));

  assign find_ok = find_head_found & find_loop_ok & ~find_order_block & ~find_unresolved_block;

  // Oldest decrement
  always_comb begin
    decrement_head_found = 1'b0;
    decrement_head = '0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      if (slot_valid[slot_t'(head + slot_t'(step))] & decrement_pending[slot_t'(head + slot_t'(step))]) begin
        decrement_head_found = 1'b1;
        decrement_head = slot_t'(head + slot_t'(step));
      end
    end
  end

  assign decrement_head_way = slot_old_ptr[decrement_head][9:8];
  assign decrement_head_set = slot_old_ptr[decrement_head][7:0];

  // Decrement hazards
  // A decrement may read two behind a find, except on the way where the
  // find's rotation starts, which the find most often writes. If the find
  // writes the decrement's macro at another set all the same, the read is lost
  // and the decrement is replayed.
  assign decrement_loop_ok = ~count_valid | (count_find & (count_rotation != decrement_head_way)) |
                             (~count_find & ((count_way != decrement_head_way) | (count_set == decrement_head_set)));

  always_comb begin
    decrement_order_block = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] & (slot_age[slot] < slot_age[decrement_head]) & find_pending[slot] &
          (slot_find_set[slot] == decrement_head_set)) begin
        decrement_order_block = 1'b1;
      end
    end
    if (~slot_decrement_first[decrement_head] & find_pending[decrement_head] &
        (slot_find_set[decrement_head] == decrement_head_set)) begin
      decrement_order_block = 1'b1;
    end
  end

  assign decrement_unresolved_block =
    (read_valid & read_find & (read_set == decrement_head_set)) |
    (count_valid & count_find & (count_set == decrement_head_set)) |
    (vector_stage_valid & vector_confirm & (vector_stage_set == decrement_head_set)) |
    (access_valid & access_confirm & (access_set == decrement_head_set)) |
    (compare_valid & compare_confirm & (compare_set == decrement_head_set));

  assign decrement_ok = decrement_head_found & decrement_loop_ok & ~decrement_order_block &
                        ~decrement_unresolved_block;

  // Issue one operation a cycle
  // A replayed decrement goes first. A find that waits only for the loop
  // stops further decrements, because each of them would hold it back again.
  assign issue_replay = count_valid & ~count_find & bounce;
  assign issue_find = ~issue_replay & find_ok;
  assign issue_decrement = ~issue_replay & ~find_ok & decrement_ok &
                           ~(find_head_found & ~find_loop_ok & ~find_order_block & ~find_unresolved_block);
  assign issue_any = issue_replay | issue_find | issue_decrement;

  // Count macros to read
  always_comb begin
    issue_ports = 4'b0000;
    if (issue_replay) begin
      issue_ports[count_way] = 1'b1;
    end else if (issue_find) begin
      issue_ports = 4'b1111;
    end else if (issue_decrement) begin
      issue_ports[decrement_head_way] = 1'b1;
    end
  end

  // Read stage register
  // The clock gate opens whenever an operation could issue: a replay needs
  // count_valid, a find or a decrement a pending slot. That superset of
  // issue_any is a few gates from the flag registers instead of the whole
  // issue choice, which missed the gate's enable setup. In a cycle that it
  // opens without an issue, read_valid, read_ports, read_find and read_risky
  // load the zeros that they hold already, and the other fields are read only
  // behind read_valid or count_valid.
  assign read_enable = rst | read_valid | count_valid | (|find_pending) | (|decrement_pending);

  sf_clock_gate u_read_gate (
    .clk    (clk),
    .enable (read_enable),
    .scan_en(scan_en),
    .gclk   (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_valid <= issue_any & ~rst;
    read_ports <= issue_ports & {4{~rst}};
    read_find <= issue_find;
    read_undo <= undo_pending[find_head];
    read_undo_way <= undo_way[find_head];
    if (issue_replay) begin
      read_slot <= count_slot;
      read_set <= count_set;
      read_way <= count_way;
    end else begin
      read_slot <= issue_find ? find_head : decrement_head;
      read_set <= issue_find ? find_head_set : decrement_head_set;
      read_way <= decrement_head_way;
    end
    read_signature <= find_head_signature;
    read_rotation <= slot_rotation[find_head];
    read_exclude <= exclude[find_head];
    read_risky <= (issue_decrement | issue_replay) & count_valid & count_find;
  end

  // Free bits of the read set
  sf_update_free u_free (
    .clk       (clk),
    .scan_en   (scan_en),
    .init      (init | rst),
    .read_set  (read_set),
    .read_free (read_free),
    .write_ways(write_valid),
    .write_set (write_set),
    .write_free(write_free)
  );

  // Count stage register
  assign count_enable = rst | read_valid | count_valid;

  sf_clock_gate u_count_gate (
    .clk    (clk),
    .enable (count_enable),
    .scan_en(scan_en),
    .gclk   (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    count_valid <= read_valid & ~rst;
    count_find <= read_find;
    count_undo <= read_find & read_undo;
    count_undo_way <= read_undo_way;
    count_slot <= read_slot;
    count_set <= read_set;
    count_way <= read_way;
    count_signature <= read_signature;
    count_rotation <= read_rotation;
    count_exclude <= read_exclude;
    count_risky <= read_risky;
    count_lost <= read_ports & write_valid;
    count_stored_free <= read_free;
  end

  // Current count words
  // A word is {signature, count}. The write register holds the operation one
  // ahead, which wrote after this read, and the older write register the one
  // two ahead, which wrote in the cycle of this read. The stored free bits
  // were read in the same cycle, so they take the same forwarding.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      write_hit[way] = write_valid[way] & (write_set == count_set);
      older_hit[way] = older_valid[way] & (older_set == count_set);
      if (write_hit[way]) begin
        current_word[way] = write_word[way];
        free_row[way] = write_free[way];
      end else if (older_hit[way]) begin
        current_word[way] = older_word[way];
        free_row[way] = older_free[way];
      end else begin
        current_word[way] = count_rdata[way];
        free_row[way] = count_stored_free[way];
      end
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_word
    assign current_count[way] = current_word[way][COUNT_LSB +: COUNT_WIDTH];
    assign current_signature[way] = current_word[way][SIGNATURE_LSB +: SIGNATURE_WIDTH];
  end

  // Match or allocate
  // This is the count read-increment-write loop, the fixed path from the
  // macro's read data through compare and increment to its write pins.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match[way] = ~free_row[way] & ~count_exclude[way] & (current_signature[way] == count_signature);
    end
  end

  assign match_pick = pick_way(match, count_rotation);
  assign free_pick = pick_way(free_row, count_rotation);
  assign increment = |match;
  assign allocate = ~increment & (|free_row);
  assign find_write = increment ? match_pick : (allocate ? free_pick : 4'b0000);

  // Decrement
  assign decrement_count = current_count[count_way];
  assign bounce = count_lost[count_way] & ~write_hit[count_way] & ~older_hit[count_way];
  assign underflow = decrement_count == 15'd0;

  always_comb begin
    decrement_write = 4'b0000;
    decrement_write[count_way] = ~bounce & ~underflow;
    undo_write = 4'b0000;
    undo_write[count_undo_way] = count_undo;
  end

  // Loop write
  always_comb begin
    loop_write = 4'b0000;
    if (count_valid) begin
      loop_write = count_find ? (find_write | undo_write) : decrement_write;
    end
    for (int way = 0; way < 4; way++) begin
      if (~count_find | undo_write[way]) begin
        loop_word[way] = {current_signature[way], current_count[way] - 15'd1};
      end else if (increment) begin
        loop_word[way] = {current_signature[way], current_count[way] + 15'd1};
      end else begin
        loop_word[way] = {count_signature, 15'd1};
      end
      loop_free[way] = (~count_find | undo_write[way]) & (current_count[way] == 15'd1);
    end
  end

  // Write stage register
  // The initialization sweep writes through this register too, so the count
  // macro pins see only this register and the read stage register.
  assign write_enable = rst | count_valid | sweep_write | (|write_valid);

  sf_clock_gate u_write_gate (
    .clk    (clk),
    .enable (write_enable),
    .scan_en(scan_en),
    .gclk   (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (rst) begin
      write_valid <= 4'b0000;
    end else if (sweep_write) begin
      write_valid <= 4'b1111;
      write_set <= sweep_addr;
      write_word <= '0;
      write_free <= 4'b1111;
    end else begin
      write_valid <= loop_write;
      write_set <= count_set;
      write_word <= loop_word;
      write_free <= loop_free;
    end
  end

  // Count macro ports
  // A write takes the port from a read of the same cycle. The issue rules
  // keep finds clear of it, and a decrement that loses its read is replayed.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      count_we[way] = write_valid[way];
      count_ce[way] = write_valid[way] | read_ports[way];
      count_addr[way] = write_valid[way] ? write_set : read_set;
      count_wdata[way] = write_word[way];
    end
  end

  // Older write register
  assign older_enable = rst | (|write_valid) | (|older_valid);

  sf_clock_gate u_older_gate (
    .clk    (clk),
    .enable (older_enable),
    .scan_en(scan_en),
    .gclk   (older_gclk)
  );

  always_ff @(posedge older_gclk) begin
    older_valid <= write_valid & {4{~rst}};
    older_set <= write_set;
    older_word <= write_word;
    older_free <= write_free;
  end

  // Vector stage register
  assign vector_enable = rst | (count_valid & count_find) | vector_stage_valid;

  sf_clock_gate u_vector_gate (
    .clk    (clk),
    .enable (vector_enable),
    .scan_en(scan_en),
    .gclk   (vector_gclk)
  );

  always_ff @(posedge vector_gclk) begin
    vector_stage_valid <= count_valid & count_find & ~rst;
    vector_confirm <= increment;
    vector_allocate <= allocate;
    vector_stage_way <= way_index(find_write);
    vector_stage_set <= count_set;
    vector_slot <= count_slot;
    vector_signature <= count_signature;
  end

  // Ports taken next cycle
  // The crossbar grants a lookup one cycle before its macro access, so it
  // sees the engine's access one stage ahead.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      port_busy[way] = vector_stage_valid & (vector_confirm | vector_allocate) & (vector_stage_way == 2'(way));
    end
  end

  // Access stage register
  assign access_enable = rst | vector_stage_valid | access_valid;

  sf_clock_gate u_access_gate (
    .clk    (clk),
    .enable (access_enable),
    .scan_en(scan_en),
    .gclk   (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    access_valid <= vector_stage_valid & ~rst;
    access_confirm <= vector_confirm;
    access_allocate <= vector_allocate;
    access_way <= vector_stage_way;
    access_set <= vector_stage_set;
    access_slot <= vector_slot;
    access_signature <= vector_signature;
  end

  // Confirm read or allocation write
  assign vector_valid = access_valid & (access_confirm | access_allocate);
  assign vector_write = access_allocate;
  assign vector_way = access_way;
  assign vector_set = access_set;
  assign vector_wdata = slot_vector[access_slot];

  // Compare stage register
  assign compare_enable = rst | access_valid | compare_valid;

  sf_clock_gate u_compare_gate (
    .clk    (clk),
    .enable (compare_enable),
    .scan_en(scan_en),
    .gclk   (compare_gclk)
  );

  always_ff @(posedge compare_gclk) begin
    compare_valid <= access_valid & ~rst;
    compare_confirm <= access_confirm;
    compare_allocate <= access_allocate;
    compare_way <= access_way;
    compare_set <= access_set;
    compare_slot <= access_slot;
    compare_signature <= access_signature;
    compare_vector <= vector_wdata;
  end

  // Confirm the signature match
  // A match whose vector differs runs its find again without that way. The
  // repeated find reads the same set, so it also takes back the wrong
  // increment in its count stage.
  assign compare_equal = vector_rdata[compare_way] == compare_vector;
  assign compare_retry = compare_valid & compare_confirm & ~compare_equal;
  assign compare_bcast = compare_valid & ~compare_confirm & ~compare_allocate;

  assign done_valid = compare_valid & ~compare_retry;
  assign done_slice = slot_slice[compare_slot];
  assign done_answer.entry = slot_entry[compare_slot];
  assign done_answer.write = 1'b1;
  assign done_answer.ptr = compare_bcast ? 10'd0 : {compare_way, compare_set};
  assign done_answer.state = compare_bcast ? STATE_BCAST : STATE_PRECISE;

  // Broadcast counter
  assign bcast_enable = rst | compare_bcast;

  sf_clock_gate u_bcast_gate (
    .clk    (clk),
    .enable (bcast_enable),
    .scan_en(scan_en),
    .gclk   (bcast_gclk)
  );

  always_ff @(posedge bcast_gclk) begin
    if (rst) begin
      bcast_count <= 16'd0;
    end else if (bcast_count != 16'hffff) begin
      bcast_count <= bcast_count + 16'd1;
    end
  end

  // Slot progress
  assign head_done = slot_valid[head] & ~find_pending[head] & ~find_busy[head] & ~decrement_pending[head] &
                     ~decrement_busy[head];

  // An issue or a retirement needs a valid slot, so a non-zero fill stands for
  // both in the clock gate's enable; in a cycle that it opens without either,
  // every flag register loads its own value.
  assign flag_enable = rst | new_valid | count_valid | compare_valid | (fill != '0);

  sf_clock_gate u_flag_gate (
    .clk    (clk),
    .enable (flag_enable),
    .scan_en(scan_en),
    .gclk   (flag_gclk)
  );

  always_ff @(posedge flag_gclk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
      find_pending <= '0;
      find_busy <= '0;
      decrement_pending <= '0;
      decrement_busy <= '0;
      undo_pending <= '0;
    end else begin
      // Allocate and retire
      if (new_valid) begin
        tail <= tail + 1'b1;
        find_pending[tail] <= new_find;
        decrement_pending[tail] <= new_decrement;
        undo_pending[tail] <= 1'b0;
        exclude[tail] <= 4'b0000;
      end
      if (head_done) begin
        head <= head + 1'b1;
      end
      fill <= fill + (SLOT_BITS + 1)'(new_valid) - (SLOT_BITS + 1)'(head_done);

      // Issue
      if (issue_find) begin
        find_pending[find_head] <= 1'b0;
        find_busy[find_head] <= 1'b1;
        undo_pending[find_head] <= 1'b0;
      end
      if (issue_decrement) begin
        decrement_pending[decrement_head] <= 1'b0;
        decrement_busy[decrement_head] <= 1'b1;
      end

      // Decrement finished
      if (count_valid & ~count_find & ~bounce) begin
        decrement_busy[count_slot] <= 1'b0;
      end

      // Find resolved or retried
      if (compare_valid) begin
        find_busy[compare_slot] <= 1'b0;
      end
      if (compare_retry) begin
        find_pending[compare_slot] <= 1'b1;
        undo_pending[compare_slot] <= 1'b1;
        undo_way[compare_slot] <= compare_way;
        exclude[compare_slot] <= exclude[compare_slot] | (4'b0001 << compare_way);
      end
    end
  end

  // Admission
  // The crossbar grants a tracked lookup only when a slot is left for it
  // beyond those that the lookups in its access and lookup registers and the
  // update arriving now may take.
  assign room = ({1'b0, fill} + (SLOT_BITS + 2)'(reserve) + (SLOT_BITS + 2)'(new_valid)) <
                (SLOT_BITS + 2)'(SLOTS);

  assign idle = (fill == '0) & ~read_valid & ~count_valid & ~(|write_valid) & ~vector_stage_valid &
                ~access_valid & ~compare_valid;

endmodule
