`timescale 1ns / 1ps

// Unit testbench of alf_solver: dropped picture starts and result reads, with the front and register port modelled.
module alf_solver_tb;

  // LIMITS
  localparam int MAX_ERRORS = 20;
  localparam int ANSWER_CYCLES = 32;            // idle solver, so a result read needs no wait
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int BLOCK_BEATS = 12;

  localparam logic [1:0] CTRL_PLAIN = 2'b01;    // HOLD_EN, no trial

  // RUN OPTIONS
  string test_name = "start_drop";
  real   period_ns = 1.0;

  // DUT
  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               pic_start_req = 1'b0;
  logic               frame_error = 1'b0;
  logic               pic_clip_valid;
  logic [23:0]        pic_clip;
  logic               pic_clip_take = 1'b0;
  logic               hold_release;
  logic [1:0]         bank_release;
  logic               sv_bank;
  logic [3:0]         sv_ce;
  logic [3:0]         sv_we;
  logic [3:0][7:0]    sv_addr;
  logic [3:0][127:0]  sv_wd;
  logic               sm_ce;
  logic               sm_we;
  logic [7:0]         sm_addr;
  logic [63:0]        sm_wd;
  logic [63:0]        sm_rd;
  logic               snap_req;
  logic               snap_valid = 1'b0;
  logic [1:0]         snap_ctrl = CTRL_PLAIN;
  logic [31:0]        snap_lambda = 32'h0000_1000;
  logic [23:0]        snap_clip = '0;
  logic               wait_release;
  logic               res_req = 1'b0;
  logic [8:0]         res_addr = '0;
  logic               res_valid;
  logic [31:0]        res_data;

  alf_solver dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pic_start_req  (pic_start_req),
    .pic_end_req    (1'b0),
    .frame_error    (frame_error),
    .pic_clip_valid (pic_clip_valid),
    .pic_clip       (pic_clip),
    .pic_clip_take  (pic_clip_take),
    .hold_release   (hold_release),
    .bank_closed    (2'b00),
    .touched0       (25'd0),
    .touched1       (25'd0),
    .bank_release   (bank_release),
    .sv_bank        (sv_bank),
    .sv_ce          (sv_ce),
    .sv_we          (sv_we),
    .sv_addr        (sv_addr),
    .sv_wd          (sv_wd),
    .sv_rd          ('0),
    .sm_ce          (sm_ce),
    .sm_we          (sm_we),
    .sm_addr        (sm_addr),
    .sm_wd          (sm_wd),
    .sm_rd          (sm_rd),
    .snap_req       (snap_req),
    .snap_valid     (snap_valid),
    .snap_ctrl      (snap_ctrl),
    .snap_lambda    (snap_lambda),
    .snap_clip      (snap_clip),
    .release_pulse  (1'b0),
    .cfg_in_reset   (1'b0),
    .wait_release   (wait_release),
    .res_req        (res_req),
    .res_addr       (res_addr),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  sram_256x64 u_solve_mem (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (sm_ce),
    .we      (sm_we),
    .addr    (sm_addr),
    .wd      (sm_wd),
    .rd      (sm_rd)
  );

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ERRORS
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(negedge clk) begin
    if (!finished && errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
    if (!finished && cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // Inputs are driven and outputs checked at the falling edge. A check sees the state that the
  // last rising edge made from the inputs of the cycle before.
  task automatic step();
    @(negedge clk);
  endtask

  task automatic reset_dut();
    rst = 1'b1;
    repeat (4)
      step();
    rst = 1'b0;
  endtask

  // SETTINGS SNAPSHOT
  // The register port answers each request after snap_delay cycles with the settings of that
  // time, one request at a time, as its crossing does.
  int  snap_delay = 8;
  int  snap_pending = 0;
  int  snap_timer = 0;
  bit  snap_busy = 1'b0;

  always @(negedge clk) begin
    snap_valid <= 1'b0;
    if (rst) begin
      snap_pending = 0;
      snap_busy = 1'b0;
    end else begin
      if (snap_req)
        snap_pending++;
      if (snap_busy) begin
        snap_timer--;
        if (snap_timer == 0) begin
          snap_valid <= 1'b1;
          snap_busy = 1'b0;
        end
      end else if (snap_pending > 0) begin
        snap_pending--;
        snap_busy = 1'b1;
        snap_timer = snap_delay;
      end
    end
  end

  // ==========================================================================
  // DROPPED PICTURE STARTS
  // ==========================================================================

  // A picture starts with beat 0 of its first block. When that block ends in a framing error
  // the picture is dropped, and it must get no clip set. The solver may offer a clip set only
  // from the start of a picture that is still live until the front takes it or the picture is
  // dropped. Each case drops the start on beat 1 to 11 of its block, with the settings
  // snapshot answered after 2 to 40 cycles, so the drop lands in the cycle that the snapshot
  // request leaves as well as before and after the answer. A live picture then follows and
  // must gather with its own clip set.

  // The check runs at the rising edge, where the outputs still hold what the edge before made
  // from the inputs that offer_allowed went with.
  bit offer_allowed = 1'b0;
  bit offer_allowed_last = 1'b0;
  int offers_checked = 0;

  always @(posedge clk) begin
    if (!rst && pic_clip_valid) begin
      offers_checked++;
      if (!offer_allowed_last)
        fail($sformatf("clip set %06x offered with no live picture start waiting", pic_clip));
    end
    offer_allowed_last = offer_allowed;
  end

  task automatic drop_case(input int error_beat, input int delay, input bit behind,
                           input logic [23:0] dropped_clip, input logic [23:0] live_clip);
    int waited;

    snap_delay = delay;
    reset_dut();
    repeat (3)
      step();

    // A start that comes with a framing error is dead at once and keeps a request out, so the
    // next start's request waits behind it.
    if (behind) begin
      pic_start_req = 1'b1;
      frame_error = 1'b1;
      step();
      pic_start_req = 1'b0;
      frame_error = 1'b0;
    end

    // Dropped picture
    snap_clip = dropped_clip;
    pic_start_req = 1'b1;
    offer_allowed = 1'b1;
    step();
    pic_start_req = 1'b0;
    repeat (error_beat - 1)
      step();
    frame_error = 1'b1;
    offer_allowed = 1'b0;
    step();
    frame_error = 1'b0;

    // Blocks without in_pic_start arrive while gathering is disarmed, so nothing reaches the
    // solver until the next start.
    repeat (2 * delay + 3 * BLOCK_BEATS)
      step();

    // Live picture, its first block complete and waiting for the clip set
    snap_clip = live_clip;
    pic_start_req = 1'b1;
    offer_allowed = 1'b1;
    step();
    pic_start_req = 1'b0;
    repeat (BLOCK_BEATS - 1)
      step();
    waited = 0;
    while (!pic_clip_valid && waited < 4 * delay + 100) begin
      step();
      waited++;
    end
    if (!pic_clip_valid) begin
      fail($sformatf("no clip set for a live picture (error beat %0d, snapshot delay %0d)", error_beat, delay));
    end else begin
      if (pic_clip !== live_clip)
        fail($sformatf("clip set %06x for the live picture, expected %06x (error beat %0d, snapshot delay %0d%s)",
                       pic_clip, live_clip, error_beat, delay, behind ? ", behind a dead start" : ""));
      pic_clip_take = 1'b1;
      offer_allowed = 1'b0;
      step();
      pic_clip_take = 1'b0;
    end
    repeat (2 * delay + 3 * BLOCK_BEATS)
      step();
  endtask

  task automatic run_start_drop();
    int delays [4] = '{2, 5, 12, 40};
    int cases;

    cases = 0;
    foreach (delays[d]) begin
      for (int beat = 1; beat < BLOCK_BEATS; beat++) begin
        for (int behind = 0; behind < 2; behind++) begin
          drop_case(beat, delays[d], behind[0], 24'h5A5A5A ^ 24'(cases), 24'h0F0F0F ^ 24'(cases));
          cases++;
        end
      end
    end
    $display("%0d dropped starts, %0d cycles with a clip set offered", cases, offers_checked);
  endtask

  // ==========================================================================
  // RESULT READS
  // ==========================================================================

  // The register port gives the result address with a one-cycle request and normally holds it
  // until the answer. Once a configuration reset has abandoned a read it starts new accesses and
  // can change the address while the core still answers, so the solver must take the address
  // with the request. Each read is repeated with the address changed one to four cycles after
  // the request, to every other address of the list, and must return the same word.
  localparam int ADDRESSES = 12;

  logic [8:0] address_list [ADDRESSES] = '{9'd0, 9'd1, 9'd2, 9'd3, 9'd4, 9'd15,
                                           9'd256, 9'd257, 9'd300, 9'd301, 9'd330, 9'd331};

  task automatic result_read(input logic [8:0] address, input int change_after, input logic [8:0] other,
                             output logic [31:0] data);
    int waited;

    res_addr = address;
    res_req = 1'b1;
    step();
    res_req = 1'b0;
    waited = 0;
    while (!res_valid && waited < ANSWER_CYCLES) begin
      if (waited + 1 == change_after)
        res_addr = other;
      step();
      waited++;
    end
    if (!res_valid) begin
      fail($sformatf("no answer to a read of result %0d within %0d cycles", address, ANSWER_CYCLES));
      data = 'x;
      return;
    end
    data = res_data;
    step();
    if (res_valid)
      fail($sformatf("second answer to one read of result %0d", address));
    repeat (2)
      step();
  endtask

  task automatic run_result_hold();
    logic [31:0] reference [ADDRESSES];
    logic [31:0] data;
    int          reads;

    // Every word of the memory differs, so a read of the wrong row or half shows.
    for (int row = 0; row < 256; row++)
      u_solve_mem.u_ram.mem[row] = {8'hA0, 8'(row), 16'h1111, 8'h50, 8'(row), 16'h2222};
    reset_dut();
    repeat (3)
      step();

    foreach (address_list[a]) begin
      result_read(address_list[a], 0, address_list[a], reference[a]);
      result_read(address_list[a], 0, address_list[a], data);
      if (data !== reference[a])
        fail($sformatf("result %0d read %08x, then %08x", address_list[a], reference[a], data));
    end
    if (reference[0] !== 32'd0)
      fail($sformatf("COUNT is %08x after reset, expected 0", reference[0]));
    if (reference[5] !== 32'd0 || reference[11] !== 32'd0)
      fail("an unused result address returned a value other than 0");
    if (reference[6] === reference[7])
      fail("FILTER words 0 and 1 read the same word");

    reads = 0;
    foreach (address_list[a]) begin
      foreach (address_list[b]) begin
        if (a == b)
          continue;
        for (int change = 1; change <= 4; change++) begin
          result_read(address_list[a], change, address_list[b], data);
          reads++;
          if (data !== reference[a])
            fail($sformatf("result %0d read %08x with the address changed to %0d after %0d cycles, expected %08x",
                           address_list[a], data, address_list[b], change, reference[a]));
        end
      end
    end
    $display("%0d result reads with the address changed under them", reads);
  endtask

  // RESULT ANSWERS ONLY FOR REQUESTS
  bit read_open = 1'b0;

  always @(posedge clk) begin
    if (!rst && res_valid && !read_open)
      fail("result answer without a request");
    if (rst || res_valid)
      read_open = 1'b0;
    if (res_req)
      read_open = 1'b1;
  end

  // TEST
  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_dut();
    case (test_name)
      "start_drop":  run_start_drop();
      "result_hold": run_result_hold();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
