// Memory BIST controller

module sf_bist_ctrl #(
  parameter logic [26:0] PAUSE_DEFAULT = 27'd16384
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Commands from the TAP
  input  logic        command_fire,
  input  logic        command_start,
  input  logic [26:0] command_pause,
  input  logic [4:0]  command_select,

  // Start conditions
  input  logic        req_valid_seen,
  input  logic        cluster_empty,
  input  logic        init_done_all,
  output logic        bist_hold,

  // Broadcast to the collars
  output logic        bist_mode,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_check,
  output logic        bist_expect,
  output logic [3:0]  bist_elem,
  output logic        bist_clear,
  output logic [2:0]  bist_sel,

  // Logs
  input  logic [23:0] slice_fail,
  input  logic [3:0][7:0] slice_log_addr,
  input  logic [3:0][3:0] slice_log_elem,
  input  logic [7:0]  table_fail,
  input  logic [7:0]  table_log_addr,
  input  logic [3:0]  table_log_elem,
  output logic [58:0] status
);

  // Controller states
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HOLD = 3'd1;
  localparam logic [2:0] CLEAR = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] PAUSE = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] SWEEP_START = 3'd6;
  localparam logic [2:0] SWEEP = 3'd7;

  // Waits in cycles
  // HOLD watches req_valid at the three edges at which the registered
  // req_ready is low, the second to fourth after the edge that enters it, and
  // decides at the fifth. DRAIN covers the output register,
  // the slice input register, the read, the compare, the slice output
  // register and the fail register here. SWEEP_START lets every unit lower
  // its init_done before the controller waits for it.
  localparam logic [3:0] HOLD_CYCLES = 4'd5;
  localparam logic [3:0] HOLD_WATCH_CYCLES = 4'd3;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;
  localparam logic [3:0] SWEEP_START_CYCLES = 4'd8;

  localparam logic [3:0] LAST_ELEMENT = 4'd8;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic [3:0]  wait_count;
  logic        valid_low;
  logic [3:0]  element;
  logic [7:0]  address;
  logic        second;
  logic [26:0] pause_count;
  logic [26:0] pause_length;
  logic [4:0]  log_select;

  logic        element_down;
  logic        element_double;
  logic        element_read_value;
  logic        address_last;
  logic        element_last_op;
  logic        op_write;
  logic        op_data;
  logic        run;
  logic        refused;
  logic        done;

  logic [31:0] fail_flags;
  logic        first_valid;
  logic [4:0]  first_macro;
  logic [2:0]  select_slice;
  logic [2:0]  select_local;
  logic        select_fail;
  logic [7:0]  select_addr;
  logic [3:0]  select_elem;

  logic        control_enable;
  logic        control_gclk;
  logic        setting_enable;
  logic        setting_gclk;
  logic        log_gclk;

  // March elements
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) pause up(r0,w1) pause up(r1)
  assign element_down = (element == 4'd3) | (element == 4'd4);
  assign element_double = (element != 4'd0) & (element != LAST_ELEMENT);
  assign element_read_value = (element == 4'd2) | (element == 4'd4) | (element == LAST_ELEMENT);
  assign address_last = element_down ? (address == 8'h00) : (address == 8'hff);
  assign element_last_op = address_last & (second | ~element_double);

  // Operation of this cycle
  assign op_write = (element == 4'd0) | second;
  assign op_data = (element != 4'd0) & ~element_read_value;

  // Controller next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (command_fire & command_start) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (wait_count == '0) begin
          state_next = (valid_low & ~req_valid_seen & cluster_empty) ? CLEAR : IDLE;
        end
      end
      CLEAR: begin
        state_next = MARCH;
      end
      MARCH: begin
        if (element_last_op) begin
          if (element == LAST_ELEMENT) begin
            state_next = DRAIN;
          end else if (element + 4'd1 == 4'd5 || element + 4'd1 == 4'd7) begin
            state_next = PAUSE;
          end
        end
      end
      PAUSE: begin
        if (pause_count == '0) begin
          state_next = MARCH;
        end
      end
      DRAIN: begin
        if (wait_count == '0) begin
          state_next = SWEEP_START;
        end
      end
      SWEEP_START: begin
        if (wait_count == '0) begin
          state_next = SWEEP;
        end
      end
      default: begin
        if (init_done_all) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Controller and march sequencer
  assign control_enable = rst | (state != IDLE) | command_fire;

  sf_clock_gate u_control_gate (
    .clk    (clk),
    .enable (control_enable),
    .scan_en(scan_en),
    .gclk   (control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= '0;
      valid_low <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      pause_count <= '0;
      refused <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= state_next;

      // Count waits
      if (state_next != state) begin
        case (state_next)
          HOLD:        wait_count <= HOLD_CYCLES - 4'd1;
          DRAIN:       wait_count <= DRAIN_CYCLES - 4'd1;
          SWEEP_START: wait_count <= SWEEP_START_CYCLES - 4'd1;
          default:     wait_count <= '0;
        endcase
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 4'd1;
      end

      // Watch the request pin during the hold
      if (state == IDLE) begin
        valid_low <= 1'b1;
      end else if (state == HOLD && wait_count < HOLD_WATCH_CYCLES) begin
        valid_low <= valid_low & ~req_valid_seen;
      end

      // Start or refuse
      if (state == HOLD && state_next == IDLE) begin
        refused <= 1'b1;
      end else if (state == HOLD && state_next == CLEAR) begin
        refused <= 1'b0;
        done <= 1'b0;
      end else if (state == SWEEP && state_next == IDLE) begin
        done <= 1'b1;
      end

      // Step the march
      if (state == CLEAR) begin
        element <= '0;
        address <= '0;
        second <= 1'b0;
      end else if (state == MARCH) begin
        if (element_double & ~second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (element_last_op) begin
            element <= element + 4'd1;
            address <= (element + 4'd1 == 4'd3 || element + 4'd1 == 4'd4) ? 8'hff : 8'h00;
            pause_count <= pause_length;
          end else if (element_down) begin
            address <= address - 8'd1;
          end else begin
            address <= address + 8'd1;
          end
        end
      end else if (state == PAUSE) begin
        if (pause_count == '0) begin
          element <= element + 4'd1;
          address <= 8'h00;
        end else begin
          pause_count <= pause_count - 27'd1;
        end
      end
    end
  end

  // Collar commands
  // Registered here so that the long wires to the slices start at a flop.
  assign run = state == MARCH;

  always_ff @(posedge control_gclk) begin
    if (rst) begin
      bist_mode <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= (state == CLEAR) | (state == MARCH) | (state == PAUSE) | (state == DRAIN);
      bist_ce <= run;
      bist_we <= run & op_write;
      bist_check <= run & ~op_write;
      bist_clear <= state == CLEAR;
    end
    bist_addr <= address;
    bist_wdata <= op_data;
    bist_expect <= element_read_value;
    bist_elem <= element;
  end

  // Settings from the TAP
  assign setting_enable = rst | command_fire;

  sf_clock_gate u_setting_gate (
    .clk    (clk),
    .enable (setting_enable),
    .scan_en(scan_en),
    .gclk   (setting_gclk)
  );

  always_ff @(posedge setting_gclk) begin
    if (rst) begin
      pause_length <= PAUSE_DEFAULT;
      log_select <= '0;
      select_slice <= '0;
      select_local <= '0;
    end else begin
      if (state == IDLE) begin
        pause_length <= command_pause;
      end
      log_select <= command_select;
      select_slice <= (command_select < 5'd24) ? 3'(command_select / 5'd6) : 3'd4;
      select_local <= (command_select < 5'd24) ? 3'(command_select % 5'd6) : command_select[2:0];
    end
  end

  assign bist_sel = select_local;

  // Fail flags and logs
  sf_clock_gate u_log_gate (
    .clk    (clk),
    .enable (1'b1),
    .scan_en(scan_en),
    .gclk   (log_gclk)
  );

  // Stale flags of the last run stay visible until bist_clear reaches every
  // collar, so sampling starts after the first element, which only writes.
  always_ff @(posedge log_gclk) begin
    if (rst | (state == CLEAR) | ((state == MARCH) & (element == 4'd0))) begin
      fail_flags <= '0;
      first_valid <= 1'b0;
      first_macro <= '0;
    end else begin
      fail_flags <= {table_fail, slice_fail};
      if (~first_valid & (|fail_flags)) begin
        first_valid <= 1'b1;
        first_macro <= lowest_set(fail_flags);
      end
    end

    select_fail <= fail_flags[log_select];
    if (select_slice[2]) begin
      select_addr <= table_log_addr;
      select_elem <= table_log_elem;
    end else begin
      select_addr <= slice_log_addr[select_slice[1:0]];
      select_elem <= slice_log_elem[select_slice[1:0]];
    end
  end

  // Status word
  assign bist_hold = state != IDLE;
  assign status = {fail_flags, select_elem, select_addr, select_fail, log_select, first_macro,
                   first_valid, refused, done, bist_hold};

  // First failing macro
  function automatic logic [4:0] lowest_set(input logic [31:0] flags);
    lowest_set = '0;
    for (int index = 31; index >= 0; index--) begin
      if (flags[index]) begin
        lowest_set = 5'(index);
      end
    end
  endfunction

endmodule
