// Memory BIST sequence player

`timescale 1ps / 1ps

module sf_bist_tb;

  localparam int CLK_HALF = 556;
  localparam int TCK_HALF = 10000;
  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_LIMIT = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic        req_ready;
  logic        rsp_valid;
  logic [23:0] rsp_data;
  logic        snp_valid;
  logic [39:0] snp_addr;
  logic [63:0] snp_sharers;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        tap_tdo_en;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int          cycle = 0;
  int          errors = 0;
  logic        ready_seen = 1'bx;

  sf_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .snp_valid  (snp_valid),
    .snp_addr   (snp_addr),
    .snp_sharers(snp_sharers),
    .tck        (tck),
    .trst_n     (trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_tdo_en (tap_tdo_en),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "sf_tap_driver.svh"

  // Clocks
  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report every change of req_ready
  // A run holds req_ready low from its start to the end of the sweep, so these lines time the run.
  always @(posedge clk) begin
    if (req_ready !== ready_seen) begin
      $display("bist: req_ready %b at cycle %0d", req_ready, cycle);
      ready_seen = req_ready;
    end
  end

  // Shift an instruction of any length up to 64 bits
  task automatic shift_ir(input int length, input logic [63:0] data_in);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  initial begin
    string       sequence_path;
    int          sequence_file;
    string       line;
    string       operation;
    string       unit;
    int          length;
    int          count;
    int          sdr_index;
    int          mismatches;
    logic [63:0] tdi;
    logic [63:0] tdo_expected;
    logic [63:0] mask;
    logic [63:0] captured;
    logic        tdo;

    if (!$value$plusargs("sequence=%s", sequence_path)) begin
      $display("bist: FAIL no +sequence given");
      $finish;
    end
    sequence_file = $fopen(sequence_path, "r");
    if (sequence_file == 0) begin
      $display("bist: FAIL cannot read %s", sequence_path);
      $finish;
    end

    // Reset the core with the TAP held in reset
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int wait_cycles = 0; wait_cycles < SWEEP_LIMIT && req_ready !== 1'b1; wait_cycles++) begin
      @(posedge clk);
    end
    if (req_ready !== 1'b1) begin
      $display("bist: FAIL req_ready did not rise within %0d cycles of reset", SWEEP_LIMIT);
      $finish;
    end
    $display("bist: reset done at cycle %0d, playing %s", cycle, sequence_path);

    // Play the sequence
    sdr_index = 0;
    mismatches = 0;
    while (!$feof(sequence_file)) begin
      line = "";
      if ($fgets(line, sequence_file) <= 0 || $sscanf(line, "%s", operation) != 1) begin
        continue;
      end
      if (operation == "trst") begin
        void'($sscanf(line, "%s %d", operation, count));
        @(negedge tck);
        trst_n = count[0];
      end else if (operation == "reset") begin
        repeat (6) tap_step(1'b1, 1'b0, tdo);
      end else if (operation == "idle") begin
        tap_step(1'b0, 1'b0, tdo);
      end else if (operation == "sir") begin
        void'($sscanf(line, "%s %d %h", operation, length, tdi));
        shift_ir(length, tdi);
      end else if (operation == "sdr") begin
        void'($sscanf(line, "%s %d %h %h %h", operation, length, tdi, tdo_expected, mask));
        tap_dr(length, tdi, captured);
        if (((captured ^ tdo_expected) & mask) != '0) begin
          mismatches++;
        end
        $display("bist: sdr %0d length %0d tdi %h captured %h expected %h mask %h update cycle %0d %s", sdr_index,
                 length, tdi, captured, tdo_expected, mask, cycle,
                 ((captured ^ tdo_expected) & mask) != '0 ? "mismatch" : "match");
        sdr_index++;
      end else if (operation == "runtest") begin
        void'($sscanf(line, "%s %d %s", operation, count, unit));
        if (unit == "sck") begin
          repeat (count) @(posedge clk);
        end else begin
          repeat (count) tap_step(1'b0, 1'b0, tdo);
        end
      end else begin
        errors++;
        $display("bist: error: unknown operation '%s'", operation);
      end
    end
    $fclose(sequence_file);

    if (errors != 0) begin
      $display("bist: FAIL %0d errors in the sequence file", errors);
    end else if (mismatches == 0) begin
      $display("bist: PASS %0d scans matched their expected TDO, end at cycle %0d", sdr_index, cycle);
    end else begin
      $display("bist: FAIL %0d of %0d scans differ from their expected TDO, end at cycle %0d", mismatches,
               sdr_index, cycle);
    end
    $finish;
  end

endmodule
