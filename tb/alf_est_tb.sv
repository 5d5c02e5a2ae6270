`timescale 1ns / 1ps

// Top-level testbench of alf_est, checked at its ports against the reference model's cases.
module alf_est_tb;

  // LIMITS
  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_START = 1.37;             // odd phase against core_clk
  localparam int  FORWARD_DELAY = 8;
  // The handshake register of a port falls at the third edge of its clock after the reset pin
  // falls, and the logic behind it is in reset from the fourth edge until the third edge after
  // the pin rises. No transfer may complete at those edges, so in_ready must be 0 after edges
  // fall+3 to rise+2, and reg_ack after edges fall+3 to rise+3.
  localparam int  RESET_EDGES = 3;
  // With test_mode at 1 the pin bypasses the synchronizer. Both handshakes then fall at the first
  // edge after the pin falls and stay 0 through the last edge that sees it low. Whether the
  // logic's own reset flop is bypassed as well is left open, so nothing later is required.
  localparam int  BYPASS_EDGES = 1;
  localparam int  READY_AFTER_RESET = 8;         // core edges from release to a beat offered during reset
  localparam int  CFG_ACK_CYCLES = 4;
  localparam int  RESULT_ACK_CYCLES = 64;
  localparam int  ACK_DROP_CYCLES = 4;
  localparam int  CROSS_CYCLES = 20;            // cfg cycles allowed for a flag to cross either way
  localparam int  WATCHDOG_CYCLES = 400000;
  localparam int  SOLVE_CYCLES_MAX = 150000;
  localparam int  STEADY_BLOCK = 8;             // throughput counts from the end of this block
  localparam int  MAX_ERRORS = 20;

  localparam int  SCRIPT_MAX = 1 << 17;
  localparam int  BLOCK_MAX = 1 << 15;
  localparam int  SET_WORDS = 80;
  localparam int  SET_MAX = 512;
  localparam int  PICTURE_MAX = 4096;

  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_CORE_RST = 8'h02;
  localparam logic [7:0] OP_CFG_RST = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_WAIT_COUNT = 8'h06;
  localparam logic [7:0] OP_BEFORE_COUNT = 8'h07;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0001;
  localparam logic [15:0] A_LAMBDA = 16'h0002;
  localparam logic [15:0] A_CLIP = 16'h0003;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_RELEASE = 16'h0005;
  localparam logic [15:0] A_COUNT = 16'h0010;
  localparam logic [15:0] A_INFO = 16'h0011;
  localparam logic [15:0] A_PCLIP = 16'h0012;
  localparam logic [15:0] A_RATIO = 16'h0013;
  localparam logic [15:0] A_FILTER = 16'h0100;
  localparam int          FILTER_WORDS = 75;

  localparam logic [31:0] ID_VALUE = 32'h0A1F_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_1000;
  localparam logic [31:0] CLIP_RESET = 32'h0000_0000;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
  localparam logic [31:0] CLIP_MASK = 32'h00FF_FFFF;

  // RUN OPTIONS
  string test_name = "workload";
  string case_dir = "";
  int    seed = 1;
  int    gap_pct = 0;
  int    host_delay = 0;
  int    early_release = 0;
  int    core_first = 0;
  real   period_ns = 1.0;

  // DUT
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_last = 1'b0;
  logic         in_pic_start = 1'b0;
  logic         in_pic_end = 1'b0;
  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         out_pic_start;
  logic         out_pic_end;
  logic [4:0]   out_class;
  logic [1:0]   out_transpose;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(CFG_START);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  int core_edge = 0;                            // rising edges of core_clk so far
  int cfg_edge = 0;

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  always @(posedge cfg_clk)
    cfg_edge <= cfg_edge + 1;

  // Both ports are driven and sampled at the falling edge of their clock. The monitor runs
  // first and then wakes the source or the host, so that every check sees the inputs that the
  // last rising edge took.
  event core_tick;
  event cfg_tick;

  // ERRORS AND END OF RUN
  int errors = 0;
  bit ending = 1'b0;
  bit finished = 1'b0;

  // The time step goes on after $finish, so nothing is printed after the verdict.
  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  int unsigned rng = 32'h2545_F491;

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // A point inside the next clock period that keeps clear of both clock edges.
  function automatic real phase(real period);
    int unsigned permille;
    permille = 20 + rnd() % 961;
    if (permille > 480 && permille < 520)
      permille = permille + 40;
    return period * real'(permille) / 1000.0;
  endfunction

  // CASE FILES
  logic [143:0] script_mem [SCRIPT_MAX];
  logic [15:0]  blocks_mem [BLOCK_MAX];
  logic [31:0]  sets_mem [SET_MAX * SET_WORDS];

  int script_length = 0;
  int block_count = 0;
  int set_count = 0;
  int last_required_set = -1;
  int set_epoch [SET_MAX];
  int set_number [SET_MAX];
  bit set_optional [SET_MAX];

  function automatic bit file_readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_cases(output bit ok);
    string path;
    ok = 1'b1;

    foreach (script_mem[i])
      script_mem[i] = {8'hEE, 136'h0};
    foreach (blocks_mem[i])
      blocks_mem[i] = 16'hDEAD;
    foreach (sets_mem[i])
      sets_mem[i] = 32'h0;

    path = {case_dir, "script.hex"};
    if (!file_readable(path)) begin
      ok = 1'b0;
      return;
    end
    $readmemh(path, script_mem);
    script_length = -1;
    for (int i = 0; i < SCRIPT_MAX; i++) begin
      logic [7:0] opcode;
      opcode = script_mem[i][143:136];
      if (opcode == OP_END) begin
        script_length = i + 1;
        break;
      end
      if (opcode > OP_BEFORE_COUNT) begin
        fail($sformatf("%s line %0d has opcode %02h", path, i, opcode));
        ok = 1'b0;
        return;
      end
    end
    if (script_length < 0) begin
      fail($sformatf("%s has no END", path));
      ok = 1'b0;
      return;
    end

    path = {case_dir, "blocks.hex"};
    if (!file_readable(path)) begin
      ok = 1'b0;
      return;
    end
    $readmemh(path, blocks_mem);
    block_count = -1;
    for (int i = 0; i < BLOCK_MAX; i++) begin
      if (blocks_mem[i] == 16'hFFFF) begin
        block_count = i;
        break;
      end
      if (blocks_mem[i][15]) begin
        fail($sformatf("%s line %0d is not a block entry", path, i));
        ok = 1'b0;
        return;
      end
    end
    if (block_count < 0) begin
      fail($sformatf("%s has no terminator", path));
      ok = 1'b0;
      return;
    end

    path = {case_dir, "sets.hex"};
    if (!file_readable(path)) begin
      ok = 1'b0;
      return;
    end
    $readmemh(path, sets_mem);
    set_count = -1;
    for (int i = 0; i < SET_MAX; i++) begin
      logic [31:0] header;
      header = sets_mem[i * SET_WORDS];
      if (header == 32'hFFFF_FFFF) begin
        set_count = i;
        break;
      end
      if (header[15:0] == 16'h0) begin
        fail($sformatf("%s set %0d has no valid header", path, i));
        ok = 1'b0;
        return;
      end
      set_epoch[i] = int'(header[30:16]);
      set_number[i] = int'(header[15:0]);
      set_optional[i] = header[31];
      if (!header[31])
        last_required_set = i;
    end
    if (set_count < 0) begin
      fail($sformatf("%s has no terminator", path));
      ok = 1'b0;
      return;
    end

    $display("case %s: %0d script lines, %0d blocks, %0d sets (%0d required)", test_name,
             script_length, block_count, set_count, last_required_set + 1);
  endtask

  // RESET BOOKKEEPING
  int  core_fall_edge = 0;
  int  core_rise_edge = -1;
  int  core_window_start = 0;                   // forbidden window of the reset before
  int  core_window_end = -1;
  real core_fall_time = 0.0;
  real core_rise_time = -1.0;
  int  core_resets = 0;                         // CORE_RST operations so far, the epoch
  int  core_fall_lag = RESET_EDGES;             // in_ready 0 after edges fall + lag
  int  core_rise_lag = RESET_EDGES - 1;         // to rise + lag

  int  cfg_fall_edge = 0;
  int  cfg_rise_edge = -1;
  int  cfg_window_start = 0;
  int  cfg_window_end = -1;
  real cfg_fall_time = 0.0;
  real cfg_rise_time = -1.0;
  int  cfg_resets = 0;
  int  cfg_fall_lag = RESET_EDGES;              // reg_ack 0 after edges fall + lag
  int  cfg_rise_lag = RESET_EDGES;              // to rise + lag

  function automatic bit core_in_reset();
    return core_rise_edge < core_fall_edge;
  endfunction

  function automatic bit cfg_in_reset();
    return cfg_rise_edge < cfg_fall_edge;
  endfunction

  // The configuration domain has seen the end of the last core reset.
  function automatic bit core_quiet(real at);
    return !core_in_reset() && core_rise_time + CROSS_CYCLES * CFG_PERIOD < at;
  endfunction

  // in_ready after core edge e
  function automatic bit ready_forbidden(int e);
    bit now;
    now = e >= core_fall_edge + core_fall_lag && (core_in_reset() || e <= core_rise_edge + core_rise_lag);
    return now || (e >= core_window_start && e <= core_window_end);
  endfunction

  // reg_ack after cfg edge e
  function automatic bit ack_forbidden(int e);
    bit now;
    now = e >= cfg_fall_edge + cfg_fall_lag && (cfg_in_reset() || e <= cfg_rise_edge + cfg_rise_lag);
    return now || (e >= cfg_window_start && e <= cfg_window_end);
  endfunction

  // SETTINGS SHADOW
  logic [31:0] ctrl_shadow = CTRL_RESET;
  logic [31:0] lambda_shadow = LAMBDA_RESET;
  logic [31:0] clip_shadow = CLIP_RESET;
  real         cfg_event_time = 0.0;            // last fall or rise of cfg_rst_n

  // WEST STREAM STATE
  logic [130:0] ring_beat [16];
  bit           ring_valid [16];
  bit           ready_seen = 1'b0;              // in_ready at the edge just passed
  bit           beat_accepted = 1'b0;           // a beat was taken at the edge just passed
  bit           east_on = 1'b0;
  bit           out_data_known = 1'b0;
  logic [127:0] out_data_last = '0;
  int           block_ptr = 0;
  int           beats_accepted = 0;
  int           last_progress_edge = 0;
  int           offer_deadline = -1;            // beat offered during a core reset, accepted by then

  // framing and gathering as the specification states them
  int  beat_count = 0;
  bit  armed = 1'b0;
  int  picture_blocks = 0;
  int  picture_beats = 0;
  bit  picture_hold = 1'b0;
  bit  picture_hold_known = 1'b0;
  int  steady_edge = 0;
  int  epoch_ends = 0;                          // gathered picture ends since the last core reset
  int  end_edge [PICTURE_MAX];
  int  frame_errors = 0;
  real frame_error_time = -1.0e9;

  // picture-end hold: 0 none, 1 waiting for the set and RELEASE, 2 an early RELEASE is unresolved
  int  hold_state = 0;
  int  hold_number = 0;
  int  hold_epoch = 0;
  bit  hold_early_accept = 1'b0;

  // figures
  real throughput_min = 1.0e9;
  int  throughput_pictures = 0;
  bit  gap_open = 1'b0;
  int  gap_start = 0;
  int  gap_max = 0;
  int  gaps = 0;
  int  solve_max = 0;
  int  holds = 0;
  int  early_releases = 0;
  int  first_accept_max = 0;
  int  result_ack_max = 0;

  // HOST AND SOURCE STATE
  bit          host_ready = 1'b0;
  bit          write_pending = 1'b0;
  logic [15:0] write_addr = '0;
  logic [31:0] write_data = '0;
  int          host_epoch = 0;
  int          host_count = 0;
  int          set_ptr = 0;
  int          sets_read = 0;
  int          settings_turn = 0;
  real         core_clear_request = -1.0;       // host's last write of 1 to STATUS bit 0
  real         core_clear_done = -1.0;
  real         frame_clear_request = -1.0;
  real         frame_clear_done = -1.0;
  int          skip_number = 0;                 // set that an early RELEASE may have let go
  int          skip_epoch = -1;
  int          early_number = 0;                // held set that has had its early RELEASE
  int          pc = 0;
  bit          beat_loaded = 1'b0;              // the next beat is already offered
  int          count_seen = 0;                  // highest COUNT read in the host's epoch
  bit          status_reset_due = 1'b0;         // host starts a configuration reset and reads STATUS over it

  // BEFORE_COUNT: the next picture start takes its clip set before set before_count is published.
  // Stage 1 waits for the start, 2 for the end of its first block, 3 for in_ready, which rises
  // only once the clip set is taken, and 4 for the host's COUNT read.
  int          before_count = 0;
  int          before_stage = 0;
  int          before_line = 0;
  int          before_edge = 0;

  // WEST AND EAST MONITOR
  always @(negedge core_clk) begin
    monitor_core();
    -> core_tick;
  end

  task automatic monitor_core();
    bit ready_now;
    int next_edge;

    next_edge = core_edge + 1;
    beat_accepted = in_valid && ready_seen;
    if (beat_accepted)
      take_beat(core_edge);

    ready_now = in_ready;
    if (before_stage == 3 && ready_now && core_edge > before_edge)
      before_stage = 4;
    if (ready_now && ready_forbidden(core_edge))
      fail($sformatf("in_ready is 1 after core edge %0d while the logic is in reset (pin last fell before edge %0d)",
                     core_edge, core_fall_edge + 1));

    if (offer_deadline >= 0 && core_edge >= offer_deadline) begin
      fail($sformatf("beat offered during the core reset not accepted by edge %0d", offer_deadline));
      offer_deadline = -1;
    end

    if (gap_open && ready_now) begin
      if (next_edge - gap_start > gap_max)
        gap_max = next_edge - gap_start;
      gaps++;
      gap_open = 1'b0;
    end

    if (!east_on && core_edge >= 12)
      east_on = 1'b1;
    if (east_on)
      check_east(next_edge);

    ready_seen = ready_now;
  endtask

  task automatic take_beat(int k);
    logic [130:0] beat;
    bit misframed;
    int slot;

    beat = {in_pic_end, in_pic_start, in_last, in_data};
    slot = (k + FORWARD_DELAY) % 16;
    ring_beat[slot] = beat;
    ring_valid[slot] = 1'b1;
    beats_accepted++;
    last_progress_edge = k;

    if (offer_deadline >= 0) begin
      if (k - core_rise_edge > first_accept_max)
        first_accept_max = k - core_rise_edge;
      offer_deadline = -1;
    end

    if (hold_state == 1)
      fail($sformatf("beat accepted at edge %0d during the picture-end hold of set %0d before the host read it and wrote RELEASE",
                     k, hold_number));
    else if (hold_state == 2)
      hold_early_accept = 1'b1;

    // framing and gathering
    if (before_stage == 1 && beat_count == 0 && in_pic_start)
      before_stage = 2;
    if (before_stage == 2 && in_last) begin
      before_stage = 3;
      before_edge = k;
    end
    if (beat_count == 0 && in_pic_start) begin
      armed = 1'b1;
      picture_blocks = 0;
      picture_beats = 0;
      picture_hold = ctrl_shadow[0];
      picture_hold_known = $realtime - cfg_event_time > CROSS_CYCLES * CFG_PERIOD;
    end
    if (armed)
      picture_beats++;

    misframed = (in_last && beat_count != 11) || (!in_last && beat_count == 11);
    if (misframed) begin
      armed = 1'b0;
      beat_count = 0;
      frame_errors++;
      frame_error_time = $realtime;
    end else if (in_last) begin
      beat_count = 0;
      if (armed) begin
        picture_blocks++;
        if (picture_blocks == STEADY_BLOCK)
          steady_edge = k;
        if (in_pic_end)
          picture_end(k);
      end
    end else begin
      beat_count++;
    end

    if (in_last && !misframed && in_pic_end) begin
      gap_open = 1'b1;
      gap_start = k;
    end
  endtask

  task automatic picture_end(int k);
    armed = 1'b0;
    epoch_ends++;
    if (epoch_ends < PICTURE_MAX)
      end_edge[epoch_ends] = k;

    if (picture_blocks > STEADY_BLOCK + 1) begin
      real rate;
      rate = real'((picture_blocks - STEADY_BLOCK) * 16) * 1000.0 / (real'(k - steady_edge) * period_ns);
      if (rate < throughput_min)
        throughput_min = rate;
      throughput_pictures++;
    end

    if (picture_hold && picture_hold_known && !cfg_in_reset()
        && $realtime - cfg_event_time > CROSS_CYCLES * CFG_PERIOD) begin
      hold_state = 1;
      holds++;
      hold_number = epoch_ends;
      hold_epoch = core_resets;
      hold_early_accept = 1'b0;
    end
  endtask

  task automatic check_east(int e);
    int slot;
    logic [130:0] beat;

    slot = e % 16;
    if (ring_valid[slot]) begin
      beat = ring_beat[slot];
      ring_valid[slot] = 1'b0;
      if (!out_valid)
        fail($sformatf("east beat missing at edge %0d", e));
      else if (out_data !== beat[127:0] || out_last !== beat[128] || out_pic_start !== beat[129] || out_pic_end !== beat[130])
        fail($sformatf("east beat at edge %0d is %h last %b start %b end %b, expected %h last %b start %b end %b",
                       e, out_data, out_last, out_pic_start, out_pic_end, beat[127:0], beat[128], beat[129], beat[130]));
      if (out_valid && out_last)
        check_class(e);
      else if (out_class != 0 || out_transpose != 0)
        fail($sformatf("out_class %0d out_transpose %0d on a beat without out_last at edge %0d", out_class, out_transpose, e));
      out_data_last = out_data;
      out_data_known = 1'b1;
    end else begin
      if (out_valid || out_last || out_pic_start || out_pic_end)
        fail($sformatf("east port not idle at edge %0d (valid %b last %b start %b end %b)",
                       e, out_valid, out_last, out_pic_start, out_pic_end));
      if (out_class != 0 || out_transpose != 0)
        fail($sformatf("out_class %0d out_transpose %0d while idle at edge %0d", out_class, out_transpose, e));
      if (out_data_known && out_data !== out_data_last)
        fail($sformatf("out_data changed while idle at edge %0d", e));
    end
  endtask

  task automatic check_class(int e);
    logic [15:0] entry;
    bit zero_allowed;

    if (block_ptr >= block_count) begin
      fail($sformatf("out_last at edge %0d beyond the %0d blocks of the case", e, block_count));
      return;
    end
    entry = blocks_mem[block_ptr];
    zero_allowed = entry[8] && out_class == 0 && out_transpose == 0;
    if (!zero_allowed && (out_class !== entry[4:0] || out_transpose !== entry[6:5]))
      fail($sformatf("block %0d at edge %0d has class %0d transpose %0d, expected %0d %0d%s", block_ptr, e,
                     out_class, out_transpose, entry[4:0], entry[6:5], entry[8] ? " or 0 0" : ""));
    block_ptr++;
  endtask

  // REGISTER PORT MONITOR
  bit          ack_seen = 1'b0;                 // reg_ack after the edge just passed
  logic [31:0] rdata_seen = '0;
  bit          cfg_on = 1'b0;

  always @(negedge cfg_clk) begin
    monitor_cfg();
    -> cfg_tick;
  end

  task automatic monitor_cfg();
    bit          ack_now;
    logic [31:0] rdata_now;
    bit          reset_near;

    ack_now = reg_ack;
    rdata_now = reg_rdata;
    if (!cfg_on && cfg_edge >= RESET_EDGES)
      cfg_on = 1'b1;
    if (cfg_on) begin
      reset_near = cfg_edge > cfg_fall_edge && (cfg_in_reset() || cfg_edge <= cfg_rise_edge + RESET_EDGES + 1);
      if (!ack_now && rdata_now != 0)
        fail($sformatf("reg_rdata %h while reg_ack is 0", rdata_now));
      if (ack_now && ack_forbidden(cfg_edge))
        fail($sformatf("reg_ack is 1 after cfg edge %0d while the logic is in reset (pin last fell before edge %0d)",
                       cfg_edge, cfg_fall_edge + 1));
      if (ack_now && !ack_seen && !reg_req)
        fail("reg_ack rose without reg_req");
      if (!ack_now && ack_seen && reg_req && !reset_near)
        fail("reg_ack fell while reg_req was 1");
      if (ack_now && ack_seen && rdata_now != rdata_seen)
        fail("reg_rdata changed while reg_ack was 1");
    end
    ack_seen = ack_now;
    rdata_seen = rdata_now;
  endtask

  // RESET DRIVERS
  int cfg_reset_cycles = 0;
  int cfg_reset_delay = 0;
  bit cfg_reset_pending = 1'b0;

  task automatic core_reset_fall();
    core_window_start = core_fall_edge + core_fall_lag;
    core_window_end = core_rise_edge + core_rise_lag;
    core_fall_lag = test_mode ? BYPASS_EDGES : RESET_EDGES;
    core_rise_lag = test_mode ? 0 : RESET_EDGES - 1;
    core_rst_n = 1'b0;
    core_fall_edge = core_edge;
    core_fall_time = $realtime;
  endtask

  task automatic core_reset_rise();
    core_rst_n = 1'b1;
    core_rise_edge = core_edge;
    core_rise_time = $realtime;
  endtask

  task automatic cfg_reset_fall();
    cfg_window_start = cfg_fall_edge + cfg_fall_lag;
    cfg_window_end = cfg_rise_edge + cfg_rise_lag;
    cfg_fall_lag = test_mode ? BYPASS_EDGES : RESET_EDGES;
    cfg_rise_lag = test_mode ? 0 : RESET_EDGES;
    cfg_rst_n = 1'b0;
    cfg_fall_edge = cfg_edge;
    cfg_fall_time = $realtime;
    cfg_event_time = $realtime;
    cfg_resets++;
    ctrl_shadow = CTRL_RESET;
    lambda_shadow = LAMBDA_RESET;
    clip_shadow = CLIP_RESET;
    // The hold ends as if RELEASE were written, and a picture that starts now may take either set.
    hold_state = 0;
    if (armed && picture_beats <= 12)
      picture_hold_known = 1'b0;
  endtask

  task automatic cfg_reset_rise();
    cfg_rst_n = 1'b1;
    cfg_rise_edge = cfg_edge;
    cfg_rise_time = $realtime;
    cfg_event_time = $realtime;
    if (armed && picture_beats <= 12)
      picture_hold_known = 1'b0;
  endtask

  initial begin : cfg_reset_driver
    forever begin
      wait (cfg_reset_pending);
      repeat (cfg_reset_delay)
        @(core_tick);
      #(phase(period_ns));
      cfg_reset_fall();
      cfg_reset_pending = 1'b0;
      last_progress_edge = core_edge;
      while (cfg_edge < cfg_fall_edge + cfg_reset_cycles)
        @(cfg_tick);
      #(phase(CFG_PERIOD));
      cfg_reset_rise();
    end
  end

  // WATCHDOG
  always @(core_tick) begin
    if (!ending && core_edge - last_progress_edge > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no beat, set or reset for %0d core cycles (script line %0d)", WATCHDOG_CYCLES, pc));
      finish_run();
    end
    if (!ending && errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  task automatic finish_run();
    if (ending)
      return;
    ending = 1'b1;
    $display("%0d beats, %0d of %0d blocks, %0d of %0d sets read, %0d core cycles", beats_accepted,
             block_ptr, block_count, sets_read, set_count, core_edge);
    $display("%0d picture-end holds, %0d early RELEASE writes, longest solve %0d core cycles", holds,
             early_releases, solve_max);
    $display("longest result read %0d cfg cycles, first beat after a core reset at release edge +%0d",
             result_ack_max, first_accept_max);
    if (test_name == "workload") begin
      if (throughput_pictures == 0)
        fail("no picture long enough to measure the throughput");
      else
        $display("FIGURE throughput_msps %0.2f", throughput_min);
      if (gaps == 0)
        fail("no picture gap measured");
      else
        $display("FIGURE picture_gap_cycles %0d", gap_max);
      $display("FIGURE solve_cycles %0d", solve_max);
      if (solve_max > SOLVE_CYCLES_MAX)
        fail($sformatf("a set was published %0d cycles after its picture ended", solve_max));
    end
    $display("FIGURE cycles %0d", core_edge);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // HOST

  task automatic host_idle();
    int cycles;
    cycles = host_delay > 0 ? int'(rnd() % (host_delay + 1)) : 0;
    repeat (cycles) begin
      if (cfg_in_reset())
        break;
      @(cfg_tick);
    end
  endtask

  task automatic drive_reg_idle();
    reg_req = 1'b0;
    reg_write = rnd() % 2 == 1;
    reg_addr = 16'(rnd());
    reg_wdata = rnd();
  endtask

  // One four-phase access. The request waits out the first edges of a configuration reset,
  // where the access may or may not complete, and is otherwise held through the reset.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit reset_hit);
    int  start_edge;
    int  start_resets;
    int  limit;
    int  waited;
    int  cycles;

    @(cfg_tick);
    while (cfg_in_reset() && cfg_edge < cfg_fall_edge + cfg_fall_lag)
      @(cfg_tick);
    while (ack_seen)
      @(cfg_tick);

    limit = address < A_COUNT ? CFG_ACK_CYCLES : RESULT_ACK_CYCLES;
    start_resets = cfg_resets;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? wdata : rnd();
    reg_req = 1'b1;
    start_edge = cfg_edge;
    waited = 0;
    forever begin
      @(cfg_tick);
      if (ack_seen)
        break;
      if (!cfg_in_reset() && cfg_edge > cfg_rise_edge + cfg_rise_lag)
        waited++;
      if (waited > limit + 2 * RESET_EDGES) begin
        fail($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
        break;
      end
    end
    rdata = rdata_seen;
    reset_hit = cfg_resets != start_resets;
    if (!reset_hit && start_edge > cfg_rise_edge + cfg_rise_lag) begin
      cycles = cfg_edge - start_edge;
      if (cycles > limit)
        fail($sformatf("%s of %04h took %0d cfg cycles", write ? "write" : "read", address, cycles));
      if (address >= A_COUNT && cycles > result_ack_max)
        result_ack_max = cycles;
    end else if (!cfg_in_reset() && cfg_edge - (cfg_rise_edge + cfg_rise_lag + 1) > limit + 1) begin
      fail($sformatf("access to %04h offered over a configuration reset completed %0d cfg cycles after it",
                     address, cfg_edge - cfg_rise_edge));
    end

    repeat (host_delay > 0 ? int'(rnd() % (host_delay + 1)) : 0)
      @(cfg_tick);
    drive_reg_idle();
    waited = 0;
    while (ack_seen) begin
      @(cfg_tick);
      waited++;
      if (waited > ACK_DROP_CYCLES + 2 * RESET_EDGES) begin
        fail($sformatf("reg_ack did not fall after %04h", address));
        break;
      end
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata, output bit reset_hit);
    reg_access(1'b0, address, 32'h0, rdata, reset_hit);
  endtask

  task automatic reg_write_check(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit reset_hit;
    reg_access(1'b1, address, wdata, rdata, reset_hit);
    if (rdata != 0)
      fail($sformatf("reg_rdata %h on the write of %04h", rdata, address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    bit reset_hit;
    reg_read(address, rdata, reset_hit);
    if (!reset_hit && rdata !== expected)
      fail($sformatf("read of %04h gave %h, expected %h", address, rdata, expected));
  endtask

  function automatic logic [31:0] setting_shadow(logic [15:0] address);
    case (address)
      A_CTRL: return ctrl_shadow;
      A_LAMBDA: return lambda_shadow;
      default: return clip_shadow;
    endcase
  endfunction

  function automatic logic [31:0] setting_mask(logic [15:0] address);
    case (address)
      A_CTRL: return CTRL_MASK;
      A_CLIP: return CLIP_MASK;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Sticky status bits against the resets and framing errors that the bench has made.
  task automatic check_status(logic [31:0] status, real start);
    real margin;
    bit core_expected;
    bit core_cleared;
    bit frame_expected;
    bit frame_cleared;

    margin = CROSS_CYCLES * CFG_PERIOD;
    if (status[31:3] != 0)
      fail($sformatf("STATUS %h has bits above bit 2", status));

    core_expected = core_fall_time > core_clear_done && core_fall_time > cfg_rise_time + margin
                    && cfg_fall_time < core_fall_time && !core_in_reset() && core_rise_time + margin < start;
    core_cleared = core_rise_time + margin < core_clear_request && core_clear_done < start && !core_in_reset();
    if (core_expected && !status[0]) begin
      fail("STATUS CORE_RESET is 0 after a core reset");
      core_clear_done = $realtime;
    end
    if (core_cleared && status[0])
      fail("STATUS CORE_RESET is 1 with no core reset since it was cleared");

    frame_expected = frame_error_time > frame_clear_done && frame_error_time > cfg_rise_time + margin
                     && cfg_fall_time < frame_error_time && frame_error_time + margin < start;
    frame_cleared = frame_error_time + margin < frame_clear_request && frame_clear_done < start
                    && cfg_rise_time + margin < frame_clear_request;
    if (frame_expected && !status[1]) begin
      fail("STATUS FRAME_ERROR is 0 after a framing error");
      frame_clear_done = $realtime;
    end
    if ((frame_cleared || frame_errors == 0) && status[1])
      fail("STATUS FRAME_ERROR is 1 with no framing error since it was cleared");
  endtask

  task automatic host_clear_status(input logic [31:0] bits);
    real request;
    request = $realtime;
    reg_write_check(A_STATUS, bits);
    if (bits[0]) begin
      core_clear_request = request;
      core_clear_done = $realtime;
    end
    if (bits[1]) begin
      frame_clear_request = request;
      frame_clear_done = $realtime;
    end
  endtask

  // Sets of earlier epochs are passed over once the host has taken the core reset.
  task automatic host_new_epoch();
    host_epoch = core_resets;
    host_count = 0;
    count_seen = 0;
    early_number = 0;
    while (set_ptr < set_count && set_epoch[set_ptr] < host_epoch) begin
      if (!set_optional[set_ptr] && !(set_epoch[set_ptr] == skip_epoch && set_number[set_ptr] == skip_number))
        fail($sformatf("set %0d of epoch %0d was never read", set_number[set_ptr], set_epoch[set_ptr]));
      set_ptr++;
    end
  endtask

  task automatic host_init();
    logic [31:0] rdata;
    bit reset_hit;

    if (core_first != 0) begin
      host_status_after_cfg_reset("power-up");
      expect_read(A_COUNT, 32'h8000_0000);
    end
    expect_read(A_ID, ID_VALUE);
    expect_read(A_CTRL, CTRL_RESET);
    expect_read(A_LAMBDA, LAMBDA_RESET);
    expect_read(A_CLIP, CLIP_RESET);
    expect_read(16'h0006, 32'h0);
    expect_read(16'h000F, 32'h0);
    expect_read(16'h0014, 32'h0);
    expect_read(16'h00FF, 32'h0);
    expect_read(A_FILTER + 16'(FILTER_WORDS), 32'h0);
    expect_read(16'h8000, 32'h0);
    expect_read(16'hFFFF, 32'h0);
    reg_write_check(A_ID, 32'hFFFF_FFFF);
    reg_write_check(16'h0006, 32'h1234_5678);
    reg_write_check(A_COUNT, 32'h0000_0007);
    expect_read(A_ID, ID_VALUE);
    expect_read(16'h0006, 32'h0);
    host_take_core_reset("power-up");
    host_new_epoch();
  endtask

  // STATUS and COUNT after a core reset that came before any picture
  // A read of STATUS that was raised during a configuration reset and held over its release.
  // Every core reset that was asserted during the configuration reset has set CORE_RESET by
  // then, even when it is still asserted.
  task automatic host_status_after_cfg_reset(string name);
    logic [31:0] rdata;
    bit reset_hit;
    bit core_met;

    reg_read(A_STATUS, rdata, reset_hit);
    core_met = core_fall_time + 4 * CFG_PERIOD < cfg_rise_time
               && (core_in_reset() || core_rise_time > cfg_fall_time + 4 * CFG_PERIOD);
    if (core_met && !rdata[0])
      fail($sformatf("STATUS read over the release of the %s configuration reset is %h, without CORE_RESET of the core reset during it",
                     name, rdata));
  endtask

  // The host starts the reset between two accesses, so the STATUS read is the one that meets
  // the release.
  task automatic host_status_over_reset();
    cfg_reset_pending = 1'b1;
    status_reset_due = 1'b0;
    while (cfg_reset_pending || !cfg_in_reset())
      @(cfg_tick);
    host_status_after_cfg_reset("script's");
  endtask

  // The COUNT read that confirms a BEFORE_COUNT starts after the clip set was taken.
  task automatic host_before_count();
    logic [31:0] count;
    bit reset_hit;
    int start_resets;

    if (before_stage != 4)
      return;
    start_resets = core_resets;
    reg_read(A_COUNT, count, reset_hit);
    if (core_resets != start_resets || count[31])
      fail($sformatf("core reset before the COUNT read for BEFORE_COUNT %0d", before_count));
    else if (int'(count[30:0]) >= before_count)
      fail($sformatf("COUNT is %0d once the picture start after script line %0d has its clip set, but the case needs set %0d still unpublished",
                     count[30:0], before_line, before_count));
    before_stage = 0;
  endtask

  task automatic host_take_core_reset(string name);
    logic [31:0] rdata;
    bit reset_hit;

    while (!core_quiet($realtime))
      @(cfg_tick);
    repeat (CROSS_CYCLES)
      @(cfg_tick);
    reg_read(A_STATUS, rdata, reset_hit);
    if (rdata !== 32'h1)
      fail($sformatf("STATUS after the %s core reset is %h, expected CORE_RESET alone", name, rdata));
    expect_read(A_COUNT, 32'h8000_0000);
    host_clear_status(32'h1);
    expect_read(A_STATUS, 32'h0);
    expect_read(A_COUNT, 32'h0);
  endtask

  task automatic host_setting(input logic [15:0] address, input logic [31:0] data);
    write_addr = address;
    write_data = data;
    host_write_op();
  endtask

  // Both resets are pulsed with test_mode at 1 while the input is idle, before the script
  // starts. The reset windows of the monitors follow test_mode at each fall of a pin.
  task automatic host_test_mode();
    int waited;

    host_setting(A_CTRL, 32'h0);
    host_setting(A_LAMBDA, 32'h0000_2345);
    host_setting(A_CLIP, 32'h0096_5A3C);

    #(phase(CFG_PERIOD));
    test_mode = 1'b1;
    expect_read(A_LAMBDA, 32'h0000_2345);
    expect_read(A_CLIP, 32'h0096_5A3C);

    // configuration reset under a read held at reg_ack 1
    @(cfg_tick);
    reg_write = 1'b0;
    reg_addr = A_CTRL;
    reg_req = 1'b1;
    waited = 0;
    while (!ack_seen && waited <= CFG_ACK_CYCLES) begin
      @(cfg_tick);
      waited++;
    end
    if (!ack_seen || rdata_seen !== 32'h0)
      fail($sformatf("read of CTRL in test mode gave ack %b data %h, expected 00000000", ack_seen, rdata_seen));
    cfg_reset_cycles = 12;
    cfg_reset_delay = 0;
    cfg_reset_pending = 1'b1;
    while (cfg_reset_pending || cfg_edge <= cfg_fall_edge)
      @(cfg_tick);
    drive_reg_idle();

    // defaults after the release
    while (cfg_in_reset())
      @(cfg_tick);
    expect_read(A_CTRL, CTRL_RESET);
    expect_read(A_LAMBDA, LAMBDA_RESET);
    expect_read(A_CLIP, CLIP_RESET);
    expect_read(A_STATUS, 32'h0);

    // write offered during a second reset and held through its release
    cfg_reset_pending = 1'b1;
    while (cfg_reset_pending || cfg_edge <= cfg_fall_edge)
      @(cfg_tick);
    host_setting(A_LAMBDA, 32'h0000_0777);

    // core reset from an idle input
    @(core_tick);
    waited = 0;
    while (!ready_seen && waited < READY_AFTER_RESET) begin
      @(core_tick);
      waited++;
    end
    if (!ready_seen)
      fail("in_ready is 0 on an idle input before the test-mode core reset");
    #(phase(period_ns));
    core_reset_fall();
    last_progress_edge = core_edge;
    while (core_edge < core_fall_edge + 16)
      @(core_tick);
    #(phase(period_ns));
    core_reset_rise();
    do
      @(core_tick);
    while (!ready_seen && core_edge <= core_rise_edge + READY_AFTER_RESET);
    if (!ready_seen)
      fail($sformatf("in_ready still 0 %0d core edges after the test-mode core reset", READY_AFTER_RESET));
    host_take_core_reset("test-mode");

    @(cfg_tick);
    #(phase(CFG_PERIOD));
    test_mode = 1'b0;
    expect_read(A_LAMBDA, 32'h0000_0777);
    host_setting(A_LAMBDA, LAMBDA_RESET);
  endtask

  task automatic host_write_op();
    logic [31:0] rdata;
    bit reset_hit;
    logic [15:0] address;
    logic [31:0] data;

    address = write_addr;
    data = write_data;
    while (cfg_reset_pending)
      @(cfg_tick);
    // A CTRL write inside a picture's first block may or may not reach its snapshot.
    if (address == A_CTRL && armed && picture_beats <= 12)
      picture_hold_known = 1'b0;

    if (address == A_STATUS)
      host_clear_status(data);
    else
      reg_write_check(address, data);
    case (address)
      A_CTRL: ctrl_shadow = data & CTRL_MASK;
      A_LAMBDA: lambda_shadow = data;
      A_CLIP: clip_shadow = data & CLIP_MASK;
      default: ;
    endcase
    write_pending = 1'b0;

    if (address == A_CTRL || address == A_LAMBDA || address == A_CLIP) begin
      reg_read(address, rdata, reset_hit);
      if (!reset_hit && rdata !== setting_shadow(address))
        fail($sformatf("read-back of %04h gave %h, expected %h", address, rdata, setting_shadow(address)));
    end
  endtask

  task automatic host_release();
    logic [31:0] rdata;
    bit reset_hit;
    if (hold_state != 0 && hold_epoch == host_epoch && host_count >= hold_number)
      hold_state = 0;
    reg_access(1'b1, A_RELEASE, rnd(), rdata, reset_hit);
    if (rdata != 0)
      fail($sformatf("reg_rdata %h on the write of RELEASE", rdata));
  endtask

  // A RELEASE written before the publication must be ignored. The COUNT read after it tells
  // whether the publication came first, in which case the hold may end.
  task automatic host_early_release(logic [31:0] count);
    logic [31:0] rdata;
    bit reset_hit;

    hold_state = 2;
    hold_early_accept = 1'b0;
    early_releases++;
    reg_access(1'b1, A_RELEASE, rnd(), rdata, reset_hit);
    reg_read(A_COUNT, rdata, reset_hit);
    if (hold_state != 2)
      return;
    if (rdata == count) begin
      if (hold_early_accept)
        fail($sformatf("a RELEASE written before set %0d was published ended the hold", hold_number));
      hold_state = 1;
    end else begin
      hold_state = 0;
      skip_number = hold_number;
      skip_epoch = hold_epoch;
    end
  endtask

  function automatic string set_word_name(int i);
    case (i)
      0: return "COUNT";
      1: return "INFO";
      2: return "PCLIP";
      3: return "RATIO";
      default: return $sformatf("FILTER class %0d word %0d", (i - 4) / 3, (i - 4) % 3);
    endcase
  endfunction

  task automatic host_read_set(logic [31:0] count);
    logic [31:0] words [79];
    logic [31:0] rdata;
    logic [31:0] second;
    bit reset_hit;
    int number;
    int base;
    int mismatches;
    int start_epoch;
    int seen_edge;

    number = int'(count[30:0]);
    start_epoch = core_resets;
    seen_edge = core_edge;
    words[0] = count;
    reg_read(A_INFO, words[1], reset_hit);
    reg_read(A_PCLIP, words[2], reset_hit);
    reg_read(A_RATIO, words[3], reset_hit);
    for (int i = 0; i < FILTER_WORDS; i++) begin
      host_before_count();
      reg_read(A_FILTER + 16'(i), words[4 + i], reset_hit);
    end
    reg_read(A_COUNT, second, reset_hit);
    if (second !== count)
      return;

    if (start_epoch == core_resets && number < PICTURE_MAX && number <= epoch_ends) begin
      if (seen_edge - end_edge[number] > solve_max)
        solve_max = seen_edge - end_edge[number];
    end

    while (set_ptr < set_count && (set_epoch[set_ptr] < host_epoch
           || (set_epoch[set_ptr] == host_epoch && set_number[set_ptr] < number))) begin
      if (!set_optional[set_ptr] && !(set_epoch[set_ptr] == skip_epoch && set_number[set_ptr] == skip_number))
        fail($sformatf("set %0d of epoch %0d was never read", set_number[set_ptr], set_epoch[set_ptr]));
      set_ptr++;
    end
    if (set_ptr >= set_count || set_epoch[set_ptr] != host_epoch || set_number[set_ptr] != number) begin
      fail($sformatf("set %0d of epoch %0d was published but is not in the case", number, host_epoch));
    end else begin
      base = set_ptr * SET_WORDS + 1;
      mismatches = 0;
      for (int i = 0; i < 79; i++) begin
        if (words[i] !== sets_mem[base + i]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("set %0d of epoch %0d: %s is %h, expected %h", number, host_epoch,
                           set_word_name(i), words[i], sets_mem[base + i]));
        end
      end
      if (mismatches > 4)
        fail($sformatf("set %0d of epoch %0d: %0d words differ", number, host_epoch, mismatches));
      set_ptr++;
      sets_read++;
    end
    host_count = number;
    last_progress_edge = core_edge;

    if (hold_state == 1 && hold_epoch == host_epoch && hold_number == number) begin
      reg_read(A_STATUS, rdata, reset_hit);
      if (!reset_hit && hold_state == 1 && !rdata[2])
        fail($sformatf("STATUS WAIT_RELEASE is 0 while set %0d holds the input", number));
    end
    host_idle();
    host_release();
  endtask

  task automatic host_poll();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] rdata;
    logic [15:0] address;
    bit reset_hit;
    real start;
    int start_resets;
    int number;

    host_before_count();
    start = $realtime;
    reg_read(A_STATUS, status, reset_hit);
    if (!reset_hit)
      check_status(status, start);
    if (status[1])
      host_clear_status(32'h2);
    if (host_epoch != core_resets && core_quiet(start)) begin
      host_clear_status(32'h1);
      host_new_epoch();
    end

    address = settings_turn == 0 ? A_CTRL : settings_turn == 1 ? A_LAMBDA : A_CLIP;
    settings_turn = (settings_turn + 1) % 3;
    reg_read(address, rdata, reset_hit);
    if (!reset_hit && rdata !== setting_shadow(address))
      fail($sformatf("setting %04h reads %h, expected %h", address, rdata, setting_shadow(address)));

    // result reads while the core is in reset
    if (core_in_reset() && $realtime > core_fall_time + CROSS_CYCLES * CFG_PERIOD) begin
      start_resets = core_resets;
      address = settings_turn == 0 ? A_COUNT : A_RATIO;
      reg_read(address, rdata, reset_hit);
      if (core_in_reset() && core_resets == start_resets && rdata[30:0] != 0)
        fail($sformatf("read of %04h during a core reset gave %h", address, rdata));
    end

    if (host_epoch != core_resets || !core_quiet($realtime)) begin
      host_idle();
      return;
    end

    start_resets = core_resets;
    reg_read(A_COUNT, count, reset_hit);
    if (core_resets != start_resets || !core_quiet($realtime))
      return;
    if (count[31] && core_rise_time + CROSS_CYCLES * CFG_PERIOD < core_clear_request)
      fail("COUNT bit 31 is 1 with no core reset since CORE_RESET was cleared");
    if (count[31])
      return;

    number = int'(count[30:0]);
    if (number > count_seen)
      count_seen = number;
    if (number > host_count)
      host_read_set(count);
    else if (number < host_count)
      fail($sformatf("COUNT fell from %0d to %0d without a core reset", host_count, number));
    else if (early_release != 0 && hold_state == 1 && hold_epoch == host_epoch && number < hold_number
             && early_number != hold_number && rnd() % 4 == 0) begin
      early_number = hold_number;
      host_early_release(count);
    end
    host_idle();
  endtask

  initial begin : host
    drive_reg_idle();
    wait (cfg_rst_n);
    host_init();
    if (test_name == "reset_phase")
      host_test_mode();
    host_ready = 1'b1;
    forever begin
      if (status_reset_due)
        host_status_over_reset();
      else if (write_pending)
        host_write_op();
      else
        host_poll();
    end
  end

  // SOURCE

  task automatic drive_idle();
    in_valid = 1'b0;
    in_data = {rnd(), rnd(), rnd(), rnd()};
    in_last = rnd() % 2 == 1;
    in_pic_start = rnd() % 2 == 1;
    in_pic_end = rnd() % 2 == 1;
  endtask

  task automatic drive_beat(logic [135:0] payload);
    in_valid = 1'b1;
    in_data = payload[127:0];
    in_last = payload[128];
    in_pic_start = payload[129];
    in_pic_end = payload[130];
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      drive_idle();
      @(core_tick);
    end
  endtask

  task automatic source_beat(logic [135:0] payload);
    if (!beat_loaded) begin
      while (gap_pct > 0 && int'(rnd() % 100) < gap_pct) begin
        drive_idle();
        @(core_tick);
      end
    end
    beat_loaded = 1'b0;
    drive_beat(payload);
    do
      @(core_tick);
    while (!beat_accepted);
    drive_idle();
  endtask

  task automatic source_core_reset(int cycles, int delay);
    wait_core(delay);
    #(phase(period_ns));
    core_reset_fall();
    core_resets++;
    last_progress_edge = core_edge;
    beat_count = 0;
    armed = 1'b0;
    epoch_ends = 0;
    hold_state = 0;
    gap_open = 1'b0;

    // Nothing is offered while the handshake may still take it. The next beat is then offered
    // for the rest of the reset and must be taken once it ends.
    while (core_edge < core_fall_edge + core_fall_lag) begin
      drive_idle();
      @(core_tick);
    end
    if (pc + 1 < script_length && script_mem[pc + 1][143:136] == OP_BEAT) begin
      drive_beat(script_mem[pc + 1][135:0]);
      beat_loaded = 1'b1;
    end
    while (core_edge < core_fall_edge + cycles) begin
      if (!beat_loaded)
        drive_idle();
      @(core_tick);
    end
    #(phase(period_ns));
    core_reset_rise();
    if (beat_loaded)
      offer_deadline = core_rise_edge + READY_AFTER_RESET;
    else
      @(core_tick);
  endtask

  task automatic source_cfg_reset(int cycles, int delay, bit wait_end, bit read_status);
    while (status_reset_due || cfg_reset_pending || cfg_in_reset()) begin
      drive_idle();
      @(core_tick);
    end
    cfg_reset_cycles = cycles;
    cfg_reset_delay = delay;
    if (read_status)
      status_reset_due = 1'b1;
    else
      cfg_reset_pending = 1'b1;
    if (wait_end) begin
      while (status_reset_due || cfg_reset_pending || cfg_in_reset()) begin
        drive_idle();
        @(core_tick);
      end
    end
  endtask

  // Publications that the script has made certain so far: every set of earlier epochs and one
  // for each gathered picture end since the last core reset.
  function automatic int sets_due();
    int due;
    due = 0;
    for (int i = 0; i < set_count; i++)
      if (set_epoch[i] < core_resets)
        due = i + 1;
    return due + epoch_ends;
  endfunction

  task automatic source_drain();
    int due;
    due = sets_due();
    if (due > set_count || (epoch_ends > 0 && set_epoch[due - 1] != core_resets)) begin
      fail($sformatf("the case has fewer sets than picture ends at script line %0d", pc));
      return;
    end
    while (set_ptr < due) begin
      drive_idle();
      @(core_tick);
    end
  endtask

  task automatic source_wait_count(int count);
    while (count_seen < count || host_epoch != core_resets) begin
      drive_idle();
      @(core_tick);
    end
  endtask

  task automatic source_before_count(int count);
    while (before_stage != 0) begin
      drive_idle();
      @(core_tick);
    end
    before_count = count;
    before_stage = 1;
    before_line = pc;
  endtask

  task automatic source_end();
    while (set_ptr <= last_required_set) begin
      drive_idle();
      @(core_tick);
    end
    wait_core(2 * FORWARD_DELAY);

    // The gap of the last picture closes when the host's RELEASE reaches in_ready.
    for (int i = 0; i < WATCHDOG_CYCLES && (gap_open || hold_state != 0) && !core_in_reset(); i++) begin
      drive_idle();
      @(core_tick);
    end
    if (gap_open && test_name == "workload")
      fail("in_ready stayed 0 after the last picture");

    if (block_ptr != block_count)
      fail($sformatf("%0d of %0d blocks left the east port", block_ptr, block_count));
    if (hold_state != 0)
      fail($sformatf("set %0d still holds the input at the end", hold_number));
    if (before_stage != 0)
      fail($sformatf("BEFORE_COUNT of script line %0d never confirmed", before_line));
  endtask

  // MAIN
  initial begin : source
    bit ok;
    logic [143:0] op;
    logic [135:0] payload;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("host_delay=%d", host_delay));
    void'($value$plusargs("early_release=%d", early_release));
    void'($value$plusargs("core_first=%d", core_first));
    rng = rng ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0)
      rng = 1;
    case_dir = {"tests/cases/", test_name, "/"};
    foreach (ring_valid[i])
      ring_valid[i] = 1'b0;
    foreach (end_edge[i])
      end_edge[i] = 0;
    drive_idle();

    load_cases(ok);
    if (!ok) begin
      finish_run();
      wait (1'b0);
    end
    $display("test %s seed %0d gap %0d%% host_delay %0d early_release %0d, core period %0.3f ns",
             test_name, seed, gap_pct, host_delay, early_release, period_ns);

    // power-up, configuration domain released first unless +core_first=1
    if (core_first != 0) begin
      while (core_edge < 20)
        @(core_tick);
      #(phase(period_ns));
      core_reset_rise();
      while (cfg_edge < 40)
        @(cfg_tick);
      #(phase(CFG_PERIOD));
      cfg_reset_rise();
    end else begin
      @(cfg_tick);
      while (cfg_edge < 12)
        @(cfg_tick);
      #(phase(CFG_PERIOD));
      cfg_reset_rise();
      while (core_edge < 100)
        @(core_tick);
      #(phase(period_ns));
      core_reset_rise();
    end

    wait (host_ready);
    @(core_tick);
    last_progress_edge = core_edge;

    for (pc = 0; pc < script_length; pc++) begin
      op = script_mem[pc];
      payload = op[135:0];
      case (op[143:136])
        OP_BEAT:
          source_beat(payload);
        OP_WRITE: begin
          write_addr = payload[47:32];
          write_data = payload[31:0];
          write_pending = 1'b1;
          wait (!write_pending);
          @(core_tick);
          last_progress_edge = core_edge;
        end
        OP_CORE_RST: begin
          if (payload[15:0] < 10)
            fail($sformatf("script line %0d holds the core reset for %0d cycles", pc, payload[15:0]));
          source_core_reset(int'(payload[15:0]), int'(payload[23:16]));
        end
        OP_CFG_RST: begin
          if (payload[15:0] < 10)
            fail($sformatf("script line %0d holds the configuration reset for %0d cycles", pc, payload[15:0]));
          source_cfg_reset(int'(payload[15:0]), int'(payload[23:16]), payload[24], payload[25]);
        end
        OP_WAIT:
          wait_core(int'(payload[31:0]));
        OP_DRAIN:
          source_drain();
        OP_WAIT_COUNT:
          source_wait_count(int'(payload[15:0]));
        OP_BEFORE_COUNT:
          source_before_count(int'(payload[15:0]));
        default:
          source_end();
      endcase
    end
    finish_run();
  end

endmodule
