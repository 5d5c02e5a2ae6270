`timescale 1ns / 1ps

// Four-state check that no control output of alf_est is unknown once its reset is released.
module xcheck_tb;

  // LIMITS
  parameter CFG_PERIOD = 4.0;
  parameter CFG_START = 1.37;                   // odd phase against core_clk
  parameter RESET_CYCLES = 10;                  // shortest reset the interface allows
  parameter RUN_CYCLES = 400;                   // core cycles checked after the core reset
  parameter READY_WAIT = 300;
  parameter ACK_WAIT = 64;
  parameter MAX_ERRORS = 20;
  parameter BLOCKS = 2;

  parameter [15:0] A_ID = 16'h0000;
  parameter [15:0] A_CTRL = 16'h0001;
  parameter [15:0] A_LAMBDA = 16'h0002;
  parameter [15:0] A_STATUS = 16'h0004;
  parameter [15:0] A_COUNT = 16'h0010;
  parameter [31:0] ID_VALUE = 32'h0A1F_0001;

  // PORTS
  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg          in_valid = 1'b0;
  reg  [127:0] in_data = 128'd0;
  reg          in_last = 1'b0;
  reg          in_pic_start = 1'b0;
  reg          in_pic_end = 1'b0;
  wire         in_ready;
  wire         out_valid;
  wire [127:0] out_data;
  wire         out_last;
  wire         out_pic_start;
  wire         out_pic_end;
  wire [4:0]   out_class;
  wire [1:0]   out_transpose;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [15:0]  reg_addr = 16'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;

  alf_est dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_pic_start  (in_pic_start),
    .in_pic_end    (in_pic_end),
    .in_ready      (in_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_pic_start (out_pic_start),
    .out_pic_end   (out_pic_end),
    .out_class     (out_class),
    .out_transpose (out_transpose),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.5 core_clk = ~core_clk;

  initial begin
    #(CFG_START);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // RESETS
  // Both pins are low from time 0 and rise at a falling edge of their own clock.
  integer core_reset_cycles = RESET_CYCLES;
  integer cfg_reset_cycles = RESET_CYCLES;
  integer core_edge = 0;
  integer cfg_edge = 0;
  reg     core_released = 1'b0;
  reg     cfg_released = 1'b0;

  always @(posedge core_clk)
    core_edge = core_edge + 1;

  always @(posedge cfg_clk)
    cfg_edge = cfg_edge + 1;

  reg stitched;

  initial begin
    stitched = $test$plusargs("stitched");
    if (!$value$plusargs("core_reset=%d", core_reset_cycles))
      core_reset_cycles = RESET_CYCLES;
    if (!$value$plusargs("cfg_reset=%d", cfg_reset_cycles))
      cfg_reset_cycles = RESET_CYCLES;
    $display("XCHECK: resets held for %0d core cycles and %0d cfg cycles", core_reset_cycles, cfg_reset_cycles);
  end

  initial begin
    wait (core_edge == core_reset_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    wait (cfg_edge == cfg_reset_cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_released = 1'b1;
  end

  // CHECKS
  integer errors = 0;

  task report_unknown;
    input [8*16-1:0] name;
    input [127:0]    value;
    begin
      errors = errors + 1;
      if (errors <= MAX_ERRORS)
        $display("XCHECK ERROR: %0s is %0h at %0.3f ns", name, value, $realtime);
      if (errors == MAX_ERRORS)
        $display("XCHECK: stopping reports after %0d errors", MAX_ERRORS);
    end
  endtask

  // Outputs are sampled at the falling edge of their clock, half a cycle after they change.
  always @(negedge core_clk) begin
    if (core_released) begin
      if (^in_ready === 1'bx)
        report_unknown("in_ready", in_ready);
      if (^out_valid === 1'bx)
        report_unknown("out_valid", out_valid);
      if (^out_last === 1'bx)
        report_unknown("out_last", out_last);
      if (^out_pic_start === 1'bx)
        report_unknown("out_pic_start", out_pic_start);
      if (^out_pic_end === 1'bx)
        report_unknown("out_pic_end", out_pic_end);
      if (out_valid === 1'b1 && ^out_data === 1'bx)
        report_unknown("out_data", out_data);
      if (out_valid === 1'b1 && ^out_class === 1'bx)
        report_unknown("out_class", out_class);
      if (out_valid === 1'b1 && ^out_transpose === 1'bx)
        report_unknown("out_transpose", out_transpose);
    end
    // A stitched chain ends on a data flop, which no reset reaches, so
    // scan_out is judged only in the RTL, where it is tied low.
    if (core_released && cfg_released && !stitched && ^scan_out === 1'bx)
      report_unknown("scan_out", scan_out);
  end

  always @(negedge cfg_clk) begin
    if (cfg_released) begin
      if (^reg_ack === 1'bx)
        report_unknown("reg_ack", reg_ack);
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
        report_unknown("reg_rdata", reg_rdata);
    end
  end

  // EAST PORT COUNT
  integer beats_out = 0;
  integer lasts_out = 0;

  always @(negedge core_clk) begin
    if (core_released && out_valid === 1'b1) begin
      beats_out = beats_out + 1;
      if (out_last === 1'b1)
        lasts_out = lasts_out + 1;
    end
  end

  // WEST STREAM
  // Beats are driven at the falling edge, and a beat is taken at the rising edge where
  // in_ready was 1.
  integer beats_in = 0;
  integer block;
  integer beat;
  integer waited;
  reg     taken;
  reg     stalled = 1'b0;
  reg     stream_done = 1'b0;

  initial begin
    wait (core_released);
    for (block = 0; block < BLOCKS && !stalled; block = block + 1) begin
      for (beat = 0; beat < 12 && !stalled; beat = beat + 1) begin
        @(negedge core_clk);
        in_valid = 1'b1;
        in_data = {$random, $random, $random, $random};
        in_data[127:100] = 28'd0;
        if (beat >= 10)
          in_data[99:80] = 20'd0;
        in_last = beat == 11;
        in_pic_start = block == 0 && beat == 0;
        in_pic_end = block == BLOCKS - 1 && beat == 11;

        taken = 1'b0;
        waited = 0;
        while (!taken && waited < READY_WAIT) begin
          @(posedge core_clk);
          taken = in_ready === 1'b1;
          waited = waited + 1;
          if (!taken)
            @(negedge core_clk);
        end

        if (taken) begin
          beats_in = beats_in + 1;
        end else begin
          $display("XCHECK ERROR: in_ready not 1 for %0d cycles at block %0d beat %0d, %0.3f ns",
                   READY_WAIT, block, beat, $realtime);
          errors = errors + 1;
          stalled = 1'b1;
        end
      end
    end

    @(negedge core_clk);
    in_valid = 1'b0;
    in_last = 1'b0;
    in_pic_start = 1'b0;
    in_pic_end = 1'b0;
    stream_done = !stalled;
  end

  // REGISTER PORT
  reg [31:0] rdata;
  reg        host_done = 1'b0;
  integer    acks = 0;

  task reg_access;
    input        write;
    input [15:0] address;
    input [31:0] wdata;
    integer      cycles;
    begin
      @(negedge cfg_clk);
      reg_write = write;
      reg_addr = address;
      reg_wdata = wdata;
      reg_req = 1'b1;
      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < ACK_WAIT) begin
        @(negedge cfg_clk);
        cycles = cycles + 1;
      end
      rdata = reg_rdata;
      if (reg_ack !== 1'b1) begin
        $display("XCHECK ERROR: no reg_ack within %0d cfg cycles for %0s of %h, %0.3f ns",
                 ACK_WAIT, write ? "write" : "read", address, $realtime);
        errors = errors + 1;
      end else begin
        acks = acks + 1;
      end
      reg_req = 1'b0;
      cycles = 0;
      while (reg_ack !== 1'b0 && cycles < ACK_WAIT) begin
        @(negedge cfg_clk);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b0) begin
        $display("XCHECK ERROR: reg_ack stayed up after %h, %0.3f ns", address, $realtime);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    wait (cfg_released);
    repeat (2)
      @(negedge cfg_clk);

    reg_access(1'b0, A_ID, 32'd0);
    $display("XCHECK: ID %h", rdata);
    if (rdata !== ID_VALUE) begin
      $display("XCHECK ERROR: ID read %h, expected %h", rdata, ID_VALUE);
      errors = errors + 1;
    end

    reg_access(1'b0, A_STATUS, 32'd0);
    $display("XCHECK: STATUS %h", rdata);
    reg_access(1'b0, A_COUNT, 32'd0);
    $display("XCHECK: COUNT %h", rdata);
    reg_access(1'b1, A_LAMBDA, 32'h0000_0800);
    reg_access(1'b0, A_LAMBDA, 32'd0);
    $display("XCHECK: LAMBDA %h", rdata);
    reg_access(1'b1, A_STATUS, 32'h0000_0001);
    reg_access(1'b0, A_STATUS, 32'd0);
    $display("XCHECK: STATUS %h", rdata);
    reg_access(1'b0, A_CTRL, 32'd0);
    $display("XCHECK: CTRL %h", rdata);
    host_done = 1'b1;
  end

  // END OF RUN
  initial begin
    wait (core_released);
    repeat (RUN_CYCLES)
      @(negedge core_clk);
    if (!stream_done) begin
      $display("XCHECK ERROR: %0d of %0d beats accepted by the end of the run", beats_in, 12 * BLOCKS);
      errors = errors + 1;
    end
    if (!host_done) begin
      $display("XCHECK ERROR: register accesses unfinished at the end of the run");
      errors = errors + 1;
    end
    if (beats_out != beats_in || lasts_out != BLOCKS) begin
      $display("XCHECK ERROR: %0d beats in, %0d beats and %0d last beats out", beats_in, beats_out, lasts_out);
      errors = errors + 1;
    end
    $display("XCHECK: %0d core cycles, %0d beats in, %0d out, %0d register accesses", RUN_CYCLES,
             beats_in, beats_out, acks);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
