// Row merge and row buffer

module sf_slice_row_merge
  import sf_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Rows read in cycle 4
  input  logic              capture,
  input  logic [1:0]        capture_tag_macro,
  input  logic [3:0][127:0] tag_rows,
  input  logic [1:0][127:0] pointer_rows,

  // Field to merge in cycle 5
  input  logic              lru_update,
  input  logic [7:0]        set,
  input  logic [3:0]        way,
  input  logic [29:0]       tag,
  input  logic [1:0]        state,
  input  logic [9:0]        pointer,

  // Writes of this cycle
  input  logic              sweep,
  input  logic [3:0]        tag_we,
  input  logic [1:0]        pointer_we,
  output logic [127:0]      tag_wdata,
  output logic [1:0][127:0] pointer_wdata
);

  localparam int POINTER_BITS = 88;

  logic [127:0]                 tag_row;
  logic [1:0][POINTER_BITS-1:0] pointer_row;
  logic                         capture_clk;

  logic [7:0]                   last_set;
  logic                         last_tag_valid;
  logic [1:0]                   last_tag_macro;
  logic [127:0]                 last_tag_row;
  logic [1:0]                   last_pointer_valid;
  logic [1:0][POINTER_BITS-1:0] last_pointer_row;
  logic                         last_load;
  logic                         last_clk;

  logic                         tag_forward;
  logic [1:0]                   pointer_forward;
  logic [127:0]                 tag_base;
  logic [1:0][POINTER_BITS-1:0] pointer_base;
  logic [14:0]                  plru_base;
  logic [14:0]                  plru_next;
  logic [14:0]                  plru_rows;
  logic                         plru_touch_row;
  logic [POINTER_BITS-1:0]      lower_merged;
  logic [POINTER_BITS-1:0]      upper_merged;
  logic [1:0][POINTER_BITS-1:0] pointer_merged;
  logic                         write_any;

  // Register the rows read in cycle 4
  sf_clock_gate u_gate_capture (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    tag_row <= tag_rows[capture_tag_macro];
    pointer_row[0] <= pointer_rows[0][POINTER_BITS-1:0];
    pointer_row[1] <= pointer_rows[1][POINTER_BITS-1:0];
  end

  // Take the row written in the previous cycle, since the read of this row came one cycle before it.
  assign tag_forward = last_tag_valid && (last_tag_macro == way[3:2]) && (last_set == set);
  assign pointer_forward[0] = last_pointer_valid[0] && (last_set == set);
  assign pointer_forward[1] = last_pointer_valid[1] && (last_set == set);
  assign tag_base = tag_forward ? last_tag_row : tag_row;
  assign pointer_base[0] = pointer_forward[0] ? last_pointer_row[0] : pointer_row[0];
  assign pointer_base[1] = pointer_forward[1] ? last_pointer_row[1] : pointer_row[1];

  // Merge tag and state
  // Write each field through a constant select. Yosys reads a write at a
  // variable index as a shift by a negative amount, which Verilator simulates
  // wrongly in the netlist for every way but the lowest.
  always_comb begin
    tag_wdata = tag_base;
    for (int slot = 0; slot < 4; slot++) begin
      if (way[1:0] == 2'(slot)) begin
        tag_wdata[32 * slot +: 32] = {state, tag};
      end
    end
  end

  // Merge pointer or touch the tree
  assign plru_base = plru_unpack(pointer_base[0][87:80], pointer_base[1][86:80]);
  assign plru_next = plru_touch(plru_base, way);
  assign plru_rows = plru_pack(plru_next);

  // A row write that leaves its way valid touches the tree as a hit does.
  // The tree spans both pointer macros, so such a write reads and writes both.
  assign plru_touch_row = lru_update || (state != STATE_INVALID);

  always_comb begin
    lower_merged = pointer_base[0];
    upper_merged = pointer_base[1];
    if (!lru_update) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (way[2:0] == 3'(slot)) begin
          if (way[3])
            upper_merged[10 * slot +: 10] = pointer;
          else
            lower_merged[10 * slot +: 10] = pointer;
        end
      end
    end
    if (plru_touch_row) begin
      lower_merged[87:80] = plru_rows[7:0];
      upper_merged[86:80] = plru_rows[14:8];
    end
  end

  assign pointer_merged[0] = lower_merged;
  assign pointer_merged[1] = upper_merged;

  assign pointer_wdata[0] = {{(128 - POINTER_BITS){1'b0}}, pointer_merged[0]};
  assign pointer_wdata[1] = {{(128 - POINTER_BITS){1'b0}}, pointer_merged[1]};

  // Keep the last row written
  assign write_any = (|tag_we) || (|pointer_we);
  assign last_load = rst || write_any || last_tag_valid || (|last_pointer_valid);

  sf_clock_gate u_gate_last (
    .clk     (clk),
    .enable  (last_load),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (rst) begin
      last_tag_valid <= 1'b0;
      last_pointer_valid <= '0;
    end
    else begin
      last_tag_valid <= (|tag_we) && !sweep;
      last_pointer_valid <= sweep ? 2'b00 : pointer_we;
      if (write_any) begin
        last_set <= set;
        last_tag_macro <= way[3:2];
        last_tag_row <= tag_wdata;
        last_pointer_row[0] <= pointer_merged[0];
        last_pointer_row[1] <= pointer_merged[1];
      end
    end
  end

endmodule
