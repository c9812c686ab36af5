// Simulation model of the kit macro fakeram_256x128

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg [BITS-1:0] word;
  reg [BITS-1:0] old_word;
  reg [ADDR_WIDTH-1:0] cell_addr;
  integer index;

  // Fault injection
  // A test selects one instance with +fault_macro=<end of its instance path>
  // and a fault with +fault_kind, +fault_addr, +fault_bit, +fault_aggressor_addr,
  // +fault_aggressor_bit and +fault_hold. Kinds: 1 stuck-at-0, 2 stuck-at-1,
  // 3 up transition, 4 down transition, 5 inversion coupling, 6 idempotent
  // coupling to 1, 7 address decoder (fault_addr reaches the aggressor word),
  // 8 data retention (a stored 1 decays after fault_hold cycles), 9 data
  // retention of a stored 0, 10 idempotent coupling to 0 on a rising
  // aggressor, 11 to 0 on a falling one, 12 to 1 on a falling one, 13
  // inversion on a rising aggressor only, 14 on a falling one only, 15 to 18
  // state coupling (the victim holds 0, 1, 0, 1 while the aggressor holds 0,
  // 0, 1, 1), 19 address decoder with two words (fault_addr reaches its own
  // and the aggressor word, writes both and reads their AND).
  // +fault_list=<file> gives several instances a fault each, one line per
  // instance: path end, kind, word, bit, aggressor word, aggressor bit, hold.
  reg fault_on;
  integer fault_kind;
  reg [ADDR_WIDTH-1:0] fault_addr;
  reg [$clog2(BITS)-1:0] fault_bit;
  reg [ADDR_WIDTH-1:0] fault_aggressor_addr;
  reg [$clog2(BITS)-1:0] fault_aggressor_bit;
  integer fault_hold;
  integer cycle;
  integer written_cycle;
  string fault_macro;
  string instance_path;
  string path_text;
  string fault_list;
  string list_line;
  string list_macro;
  integer list_file;
  reg aggressor_old;
  reg aggressor_new;

  initial begin
    fault_on = 1'b0;
    fault_kind = 0;
    fault_addr = 0;
    fault_bit = 0;
    fault_aggressor_addr = 0;
    fault_aggressor_bit = 0;
    fault_hold = 1000;
    cycle = 0;
    written_cycle = 0;
    instance_path = $sformatf("%m");

    // Compare flattened netlist names in dotted form
    // Characters are appended with $sformatf: Icarus 13 stops with a segmentation fault on a string
    // concatenation with a cast character.
    // A flattened netlist names the macro with slashes, and the simulator may keep the escape.
    path_text = "";
    for (index = 0; index < instance_path.len(); index++) begin
      if (instance_path[index] == "/")
        path_text = $sformatf("%s.", path_text);
      else if (instance_path[index] != "\\" && instance_path[index] != " ")
        path_text = $sformatf("%s%c", path_text, instance_path[index]);
    end
    instance_path = path_text;

    // Drop a doubled u_ prefix
    // Sign-off's gate-level copy names a flattened macro u_ followed by its slashed path, so a component
    // that begins with u_u_ is read as beginning with u_.
    path_text = "";
    for (index = 0; index < instance_path.len(); index++) begin
      if ((index == 0 || instance_path[index - 1] == ".") && index + 3 < instance_path.len() &&
          instance_path.substr(index, index + 3) == "u_u_")
        index = index + 2;
      path_text = $sformatf("%s%c", path_text, instance_path[index]);
    end
    instance_path = path_text;
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      if (fault_macro.len() <= instance_path.len() &&
          instance_path.substr(instance_path.len() - fault_macro.len(), instance_path.len() - 1) == fault_macro) begin
        fault_on = 1'b1;
        if (!$value$plusargs("fault_kind=%d", fault_kind)) fault_kind = 1;
        if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = 0;
        if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
        if (!$value$plusargs("fault_aggressor_addr=%d", fault_aggressor_addr)) fault_aggressor_addr = 0;
        if (!$value$plusargs("fault_aggressor_bit=%d", fault_aggressor_bit)) fault_aggressor_bit = 0;
        if (!$value$plusargs("fault_hold=%d", fault_hold)) fault_hold = 1000;
        $display("%m: fault kind %0d at word %0d bit %0d", fault_kind, fault_addr, fault_bit);
      end
    end

    // Take this instance's fault from the list
    if (!fault_on && $value$plusargs("fault_list=%s", fault_list)) begin
      list_file = $fopen(fault_list, "r");
      if (list_file == 0) $display("%m: error: cannot read the fault list %s", fault_list);
      while (list_file != 0 && !$feof(list_file) && !fault_on) begin
        list_line = "";
        if ($fgets(list_line, list_file) > 0 &&
            $sscanf(list_line, "%s %d %d %d %d %d %d", list_macro, fault_kind, fault_addr, fault_bit,
                    fault_aggressor_addr, fault_aggressor_bit, fault_hold) == 7 &&
            list_macro.len() <= instance_path.len() &&
            instance_path.substr(instance_path.len() - list_macro.len(), instance_path.len() - 1) == list_macro) begin
          fault_on = 1'b1;
          $display("%m: fault kind %0d at word %0d bit %0d, aggressor word %0d bit %0d, hold %0d", fault_kind,
                   fault_addr, fault_bit, fault_aggressor_addr, fault_aggressor_bit, fault_hold);
        end
      end
      if (list_file != 0) $fclose(list_file);
    end
  end

  // Hold a state-coupled victim
  task automatic couple_state();
    if (fault_on && fault_kind >= 15 && fault_kind <= 18 &&
        mem[fault_aggressor_addr][fault_aggressor_bit] === (fault_kind >= 17)) begin
      mem[fault_addr][fault_bit] = (fault_kind == 16 || fault_kind == 18);
    end
  endtask

  // Access
  // Plain write and registered read. A read during a write returns the old
  // word, rd_out holds while ce_in is low, and an unknown we_in or addr_in
  // with ce_in high corrupts the whole array, as in the kit's model. The
  // array is updated with blocking writes so that a fault acts in the cycle
  // of its access.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    cycle = cycle + 1;

    // Decay a retention fault
    if (fault_on && fault_kind == 8 && cycle - written_cycle > fault_hold) begin
      mem[fault_addr][fault_bit] = 1'b0;
    end
    if (fault_on && fault_kind == 9 && cycle - written_cycle > fault_hold) begin
      mem[fault_addr][fault_bit] = 1'b1;
    end
    couple_state();

    if (ce_in === 1'bx || (ce_in === 1'b1 && ((^we_in === 1'bx) || (^addr_in === 1'bx)))) begin
      for (index = 0; index < WORD_DEPTH; index = index + 1) begin
        mem[index] = {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end else if (ce_in) begin
      cell_addr = addr_in;
      if (fault_on && fault_kind == 7 && addr_in == fault_addr) begin
        cell_addr = fault_aggressor_addr;
      end

      word = mem[cell_addr];
      if (fault_on && fault_kind == 19 && addr_in == fault_addr) word = word & mem[fault_aggressor_addr];
      if (fault_on && fault_kind == 1 && cell_addr == fault_addr) word[fault_bit] = 1'b0;
      if (fault_on && fault_kind == 2 && cell_addr == fault_addr) word[fault_bit] = 1'b1;
      rd_out <= word;

      if (we_in) begin
        old_word = mem[cell_addr];
        word = wd_in;
        if (fault_on && cell_addr == fault_addr) begin
          if (fault_kind == 3 && old_word[fault_bit] == 1'b0) word[fault_bit] = 1'b0;
          if (fault_kind == 4 && old_word[fault_bit] == 1'b1) word[fault_bit] = 1'b1;
          if (fault_kind == 8 || fault_kind == 9) written_cycle = cycle;
        end
        mem[cell_addr] = word;
        if (fault_on && fault_kind == 19 && addr_in == fault_addr) mem[fault_aggressor_addr] = word;

        // Couple the victim to the aggressor's transition
        if (fault_on && cell_addr == fault_aggressor_addr && (fault_kind == 5 || fault_kind == 6) &&
            old_word[fault_aggressor_bit] != word[fault_aggressor_bit]) begin
          if (fault_kind == 5) mem[fault_addr][fault_bit] = ~mem[fault_addr][fault_bit];
          if (fault_kind == 6 && word[fault_aggressor_bit] == 1'b1) mem[fault_addr][fault_bit] = 1'b1;
        end

        // Couple the victim to one direction of the aggressor
        aggressor_old = old_word[fault_aggressor_bit];
        aggressor_new = word[fault_aggressor_bit];
        if (fault_on && cell_addr == fault_aggressor_addr && fault_kind >= 10 && fault_kind <= 14) begin
          if (aggressor_old === 1'b0 && aggressor_new === 1'b1) begin
            if (fault_kind == 10) mem[fault_addr][fault_bit] = 1'b0;
            if (fault_kind == 13) mem[fault_addr][fault_bit] = ~mem[fault_addr][fault_bit];
          end
          if (aggressor_old === 1'b1 && aggressor_new === 1'b0) begin
            if (fault_kind == 11) mem[fault_addr][fault_bit] = 1'b0;
            if (fault_kind == 12) mem[fault_addr][fault_bit] = 1'b1;
            if (fault_kind == 14) mem[fault_addr][fault_bit] = ~mem[fault_addr][fault_bit];
          end
        end
        couple_state();
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
