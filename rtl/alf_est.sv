// ALF estimator top level with the sample stream, register port and memories.
module alf_est #(
  parameter int LANES = 18
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         in_pic_start,
  input  logic         in_pic_end,
  output logic         in_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         out_pic_start,
  output logic         out_pic_end,
  output logic [4:0]   out_class,
  output logic [1:0]   out_transpose,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_port;
  logic core_rst;
  logic cfg_rst_port;
  logic cfg_rst;
  logic cfg_pin_reset;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_port  (core_rst_port),
    .rst       (core_rst)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst_port  (cfg_rst_port),
    .rst       (cfg_rst)
  );

  // The configuration reset pin also has a synchronizer in the core domain,
  // so that the core sees the configuration side in reset from power-up,
  // before cfg_clk has clocked the reset into that side's flops.
  logic cfg_pin_reset_late;

  reset_sync u_cfg_reset_core (
    .clk       (core_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst_port  (cfg_pin_reset),
    .rst       (cfg_pin_reset_late)
  );

  // FRONT END
  logic                                     beat_valid;
  logic [127:0]                             beat_data;
  logic                                     beat_last;
  logic                                     beat_pic_start;
  logic                                     beat_pic_end;
  logic [3:0]                               beat_index;
  logic                                     beat_good_last;
  logic                                     cls_done;
  logic                                     cls_valid;
  logic [4:0]                               cls_class;
  logic [1:0]                               cls_transpose;
  logic                                     blk_valid;
  logic [4:0]                               blk_class;
  logic [1:0]                               blk_transpose;
  logic                                     blk_pic_start;
  logic                                     blk_pic_end;
  logic                                     blk_take;
  logic [alf_pkg::WINDOW_SLOTS-1:0][9:0]    work_window;
  logic [15:0][9:0]                         work_org;

  logic                                     frame_error;
  logic                                     pic_start_req;
  logic                                     pic_end_req;
  logic                                     hold_release;
  logic                                     pic_clip_valid;
  logic [23:0]                              pic_clip;
  logic                                     pic_clip_take;
  logic                                     sum_ready;

  localparam int GROUPS = (LANES + 5) / 6;

  logic [GROUPS-1:0]                        dif_valid;
  logic [GROUPS-1:0][2:0]                   dif_phase;
  logic [GROUPS-1:0]                        dif_first;
  logic [GROUPS-1:0]                        dif_last;
  logic [GROUPS-1:0][11:0][11:0]            dif_d;
  logic [GROUPS-1:0][11:0]                  dif_e;
  logic [4:0]                               dif_class;
  logic                                     dif_gather;
  logic                                     dif_pic_start;
  logic                                     dif_pic_end;

  alf_in_buf u_in_buf (
    .clk            (core_clk),
    .rst            (core_rst),
    .rst_port       (core_rst_port),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_pic_start   (in_pic_start),
    .in_pic_end     (in_pic_end),
    .in_ready       (in_ready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_pic_start (beat_pic_start),
    .beat_pic_end   (beat_pic_end),
    .beat_index     (beat_index),
    .beat_good_last (beat_good_last),
    .cls_done       (cls_done),
    .cls_class      (cls_class),
    .cls_transpose  (cls_transpose),
    .frame_error    (frame_error),
    .pic_start_req  (pic_start_req),
    .pic_end_req    (pic_end_req),
    .hold_release   (hold_release),
    .blk_valid      (blk_valid),
    .blk_class      (blk_class),
    .blk_transpose  (blk_transpose),
    .blk_pic_start  (blk_pic_start),
    .blk_pic_end    (blk_pic_end),
    .blk_take       (blk_take),
    .work_window    (work_window),
    .work_org       (work_org)
  );

  alf_classify u_classify (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_row       (beat_data[99:0]),
    .beat_index     (beat_index),
    .cls_done       (cls_done),
    .cls_valid      (cls_valid),
    .cls_class      (cls_class),
    .cls_transpose  (cls_transpose)
  );

  alf_fwd u_fwd (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_pic_start (beat_pic_start),
    .beat_pic_end   (beat_pic_end),
    .beat_good_last (beat_good_last),
    .cls_valid      (cls_valid),
    .cls_class      (cls_class),
    .cls_transpose  (cls_transpose),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_pic_start  (out_pic_start),
    .out_pic_end    (out_pic_end),
    .out_class      (out_class),
    .out_transpose  (out_transpose)
  );

  alf_diff #(
    .LANES (LANES)
  ) u_diff (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .blk_valid      (blk_valid),
    .blk_class      (blk_class),
    .blk_transpose  (blk_transpose),
    .blk_pic_start  (blk_pic_start),
    .blk_pic_end    (blk_pic_end),
    .blk_take       (blk_take),
    .work_window    (work_window),
    .work_org       (work_org),
    .pic_clip_valid (pic_clip_valid),
    .pic_clip       (pic_clip),
    .pic_clip_take  (pic_clip_take),
    .sum_ready      (sum_ready),
    .dif_valid      (dif_valid),
    .dif_phase      (dif_phase),
    .dif_first      (dif_first),
    .dif_last       (dif_last),
    .dif_d          (dif_d),
    .dif_e          (dif_e),
    .dif_class      (dif_class),
    .dif_gather     (dif_gather),
    .dif_pic_start  (dif_pic_start),
    .dif_pic_end    (dif_pic_end)
  );

  // MAC LANES
  localparam int PHASES = (90 + LANES - 1) / LANES;

  logic [LANES-1:0][PHASES-1:0][27:0] lane_sum;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    alf_lane #(
      .LANES (LANES),
      .LANE  (i)
    ) u_lane (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .dif_valid (dif_valid[i / 6]),
      .dif_phase (dif_phase[i / 6]),
      .dif_first (dif_first[i / 6]),
      .dif_d     (dif_d[i / 6]),
      .dif_e     (dif_e[i / 6]),
      .acc_sum   (lane_sum[i])
    );
  end

  // BLOCK SUMS
  logic              hold_valid;
  logic [4:0]        hold_class;
  logic              hold_pic_start;
  logic              hold_pic_end;
  logic [90:0][27:0] hold_sum;
  logic              hold_free;

  alf_blocksum #(
    .LANES (LANES)
  ) u_blocksum (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .dif_valid      (dif_valid[0]),
    .dif_phase      (dif_phase[0]),
    .dif_first      (dif_first[0]),
    .dif_last       (dif_last[0]),
    .dif_e          (dif_e[0]),
    .dif_class      (dif_class),
    .dif_gather     (dif_gather),
    .dif_pic_start  (dif_pic_start),
    .dif_pic_end    (dif_pic_end),
    .lane_sum       (lane_sum),
    .sum_ready      (sum_ready),
    .hold_valid     (hold_valid),
    .hold_class     (hold_class),
    .hold_pic_start (hold_pic_start),
    .hold_pic_end   (hold_pic_end),
    .hold_sum       (hold_sum),
    .hold_free      (hold_free)
  );

  // STATISTICS UPDATE
  logic [1:0][3:0]        bank_ce;
  logic [1:0][3:0]        bank_we;
  logic [1:0][3:0][7:0]   bank_addr;
  logic [1:0][3:0][127:0] bank_wd;
  logic [1:0][3:0][127:0] bank_rd;
  logic [1:0]             bank_closed;
  logic [24:0]            touched0;
  logic [24:0]            touched1;
  logic [1:0]             bank_release;
  logic                   sv_bank;
  logic [3:0]             sv_ce;
  logic [3:0]             sv_we;
  logic [3:0][7:0]        sv_addr;
  logic [3:0][127:0]      sv_wd;
  logic [3:0][127:0]      sv_rd;

  alf_stats u_stats (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .hold_valid     (hold_valid),
    .hold_class     (hold_class),
    .hold_pic_start (hold_pic_start),
    .hold_pic_end   (hold_pic_end),
    .hold_sum       (hold_sum),
    .hold_free      (hold_free),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wd        (bank_wd),
    .bank_rd        (bank_rd),
    .bank_closed    (bank_closed),
    .touched0       (touched0),
    .touched1       (touched1),
    .bank_release   (bank_release),
    .sv_bank        (sv_bank),
    .sv_ce          (sv_ce),
    .sv_we          (sv_we),
    .sv_addr        (sv_addr),
    .sv_wd          (sv_wd),
    .sv_rd          (sv_rd)
  );

  // STATISTICS MEMORY
  sram_256x128 u_stats_b0_m0 (.clk(core_clk), .scan_en(scan_en), .ce(bank_ce[0][0]), .we(bank_we[0][0]), .addr(bank_addr[0][0]), .wd(bank_wd[0][0]), .rd(bank_rd[0][0]));
  sram_256x128 u_stats_b0_m1 (.clk(core_clk), .scan_en(scan_en), .ce(bank_ce[0][1]), .we(bank_we[0][1]), .addr(bank_addr[0][1]), .wd(bank_wd[0][1]), .rd(bank_rd[0][1]));
  sram_256x128 u_stats_b0_m2 (.clk(core_clk), .scan_en(scan_en), .ce(bank_ce[0][2]), .we(bank_we[0][2]), .addr(bank_addr[0][2]), .wd(bank_wd[0][2]), .rd(bank_rd[0][2]));
  sram_256x128 u_stats_b0_m3 (.clk(core_clk), .scan_en(scan_en), .ce(bank_ce[0][3]), .we(bank_we[0][3]), .addr(bank_addr[0][3]), .wd(bank_wd[0][3]), .rd(bank_rd[0][3]));
  sram_256x128 u_stats_b1_m0 (.clk(core_clk), .scan_en(scan_en), .ce(bank_ce[1][0]), .we(bank_we[1][0]), .addr(bank_addr[1][0]), .wd(bank_wd[1][0]), .rd(bank_rd[1][0]));
  sram_256x128 u_stats_b1_m1 (.clk(core_clk), .scan_en(scan_en), .ce(bank_ce[1][1]), .we(bank_we[1][1]), .addr(bank_addr[1][1]), .wd(bank_wd[1][1]), .rd(bank_rd[1][1]));
  sram_256x128 u_stats_b1_m2 (.clk(core_clk), .scan_en(scan_en), .ce(bank_ce[1][2]), .we(bank_we[1][2]), .addr(bank_addr[1][2]), .wd(bank_wd[1][2]), .rd(bank_rd[1][2]));
  sram_256x128 u_stats_b1_m3 (.clk(core_clk), .scan_en(scan_en), .ce(bank_ce[1][3]), .we(bank_we[1][3]), .addr(bank_addr[1][3]), .wd(bank_wd[1][3]), .rd(bank_rd[1][3]));

  // SOLVER
  logic        sm_ce;
  logic        sm_we;
  logic [7:0]  sm_addr;
  logic [63:0] sm_wd;
  logic [63:0] sm_rd;
  logic        snap_req;
  logic        snap_valid;
  logic [1:0]  snap_ctrl;
  logic [31:0] snap_lambda;
  logic [23:0] snap_clip;
  logic        release_pulse;
  logic        cfg_in_reset;
  logic        wait_release;
  logic        res_req;
  logic [8:0]  res_addr;
  logic        res_valid;
  logic [31:0] res_data;

  alf_solver u_solver (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pic_start_req  (pic_start_req),
    .pic_end_req    (pic_end_req),
    .frame_error    (frame_error),
    .pic_clip_valid (pic_clip_valid),
    .pic_clip       (pic_clip),
    .pic_clip_take  (pic_clip_take),
    .hold_release   (hold_release),
    .bank_closed    (bank_closed),
    .touched0       (touched0),
    .touched1       (touched1),
    .bank_release   (bank_release),
    .sv_bank        (sv_bank),
    .sv_ce          (sv_ce),
    .sv_we          (sv_we),
    .sv_addr        (sv_addr),
    .sv_wd          (sv_wd),
    .sv_rd          (sv_rd),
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
    .release_pulse  (release_pulse),
    .cfg_in_reset   (cfg_in_reset),
    .wait_release   (wait_release),
    .res_req        (res_req),
    .res_addr       (res_addr),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  sram_256x64 u_solve_mem (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (sm_ce),
    .we      (sm_we),
    .addr    (sm_addr),
    .wd      (sm_wd),
    .rd      (sm_rd)
  );

  // REGISTER PORT
  alf_regs u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_port   (cfg_rst_port),
    .cfg_rst        (cfg_rst),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (core_clk),
    .rst            (core_rst),
    .core_rst_port  (core_rst_port),
    .cfg_pin_reset  (cfg_pin_reset),
    .snap_req       (snap_req),
    .snap_valid     (snap_valid),
    .snap_ctrl      (snap_ctrl),
    .snap_lambda    (snap_lambda),
    .snap_clip      (snap_clip),
    .release_pulse  (release_pulse),
    .cfg_in_reset   (cfg_in_reset),
    .frame_error    (frame_error),
    .wait_release   (wait_release),
    .res_req        (res_req),
    .res_addr       (res_addr),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
