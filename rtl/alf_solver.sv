// Solver: turns the closed statistics bank into the published filter set.
module alf_solver (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Front
  input  logic              pic_start_req,
  input  logic              pic_end_req,
  input  logic              frame_error,
  output logic              pic_clip_valid,
  output logic [23:0]       pic_clip,
  input  logic              pic_clip_take,
  output logic              hold_release,

  // Statistics banks
  input  logic [1:0]        bank_closed,
  input  logic [24:0]       touched0,
  input  logic [24:0]       touched1,
  output logic [1:0]        bank_release,
  output logic              sv_bank,
  output logic [3:0]        sv_ce,
  output logic [3:0]        sv_we,
  output logic [3:0][7:0]   sv_addr,
  output logic [3:0][127:0] sv_wd,
  input  logic [3:0][127:0] sv_rd,

  // Solver memory
  output logic              sm_ce,
  output logic              sm_we,
  output logic [7:0]        sm_addr,
  output logic [63:0]       sm_wd,
  input  logic [63:0]       sm_rd,

  // Register port
  output logic              snap_req,
  input  logic              snap_valid,
  input  logic [1:0]        snap_ctrl,
  input  logic [31:0]       snap_lambda,
  input  logic [23:0]       snap_clip,
  input  logic              release_pulse,
  input  logic              cfg_in_reset,
  output logic              wait_release,
  input  logic              res_req,
  input  logic [8:0]        res_addr,
  output logic              res_valid,
  output logic [31:0]       res_data
);

  // SOLVER MEMORY MAP
  // Two filter sets of 40 rows (75 words two to a row, then INFO and PCLIP,
  // then RATIO), the distortions of groups and pairs, the lower triangle of
  // L and D, and the scaled statistics two to a row.
  localparam logic [7:0] HALF_ROWS = 8'd40;
  localparam logic [7:0] GROUP_BASE = 8'd80;
  localparam logic [7:0] PAIR_BASE = 8'd105;
  localparam logic [7:0] MATRIX_BASE = 8'd129;
  localparam logic [7:0] STATS_BASE = 8'd207;

  // PICTURE CONTROL
  logic        solve_start;
  logic        solve_bank;
  logic [31:0] solve_lambda;
  logic [23:0] solve_clip;
  logic        solve_trial;
  logic [31:0] ratio;
  logic        kept;
  logic        publish;

  alf_solver_pic u_pic (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pic_start_req  (pic_start_req),
    .pic_end_req    (pic_end_req),
    .frame_error    (frame_error),
    .pic_clip_valid (pic_clip_valid),
    .pic_clip       (pic_clip),
    .pic_clip_take  (pic_clip_take),
    .hold_release   (hold_release),
    .snap_req       (snap_req),
    .snap_valid     (snap_valid),
    .snap_ctrl      (snap_ctrl),
    .snap_lambda    (snap_lambda),
    .snap_clip      (snap_clip),
    .release_pulse  (release_pulse),
    .cfg_in_reset   (cfg_in_reset),
    .wait_release   (wait_release),
    .bank_closed    (bank_closed),
    .bank_release   (bank_release),
    .solve_start    (solve_start),
    .solve_bank     (solve_bank),
    .solve_lambda   (solve_lambda),
    .solve_clip     (solve_clip),
    .solve_trial    (solve_trial),
    .ratio          (ratio),
    .kept           (kept),
    .publish        (publish)
  );

  assign sv_bank = solve_bank;

  // The touched mask of the closed bank stays fixed while it is solved.
  logic [24:0] touched;

  always_ff @(posedge clk) begin
    if (solve_start) begin
      touched <= solve_bank ? touched1 : touched0;
    end
  end

  // PUBLICATION
  logic        published_half;
  logic [30:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      published_half <= 1'b0;
      count <= '0;
    end else if (publish) begin
      published_half <= !published_half;
      count <= count + 31'd1;
    end
  end

  // PICTURE FLOW
  logic        seq_start;
  logic [2:0]  seq_command;
  logic [4:0]  seq_first;
  logic [4:0]  seq_last;
  logic        seq_pair;
  logic [4:0]  seq_index;
  logic [4:0]  seq_source;
  logic        seq_source_pair;
  logic [24:0] seq_starts;
  logic [24:0] seq_visit;
  logic [24:0] seq_live;
  logic        seq_force;
  logic [7:0]  seq_target;
  logic        seq_busy;
  logic        merge_prefix;
  logic        merge_load;
  logic        merge_exponent;
  logic        merge_build;
  logic [7:0]  build_base;
  logic [4:0]  build_first;
  logic [4:0]  build_last;
  logic [4:0]  build_group;
  logic        bank_busy;
  logic [4:0]  shift_s;
  logic        improved;
  logic [4:0]  best_pair;
  logic [4:0]  group_count;
  logic        merge_wr;
  logic [7:0]  merge_wr_addr;
  logic [63:0] merge_wr_data;

  alf_solver_merge #(
    .HALF_ROWS (HALF_ROWS)
  ) u_merge (
    .clk             (clk),
    .rst             (rst),
    .start           (solve_start),
    .touched         (touched),
    .building_half   (!published_half),
    .clip_used       (solve_clip),
    .with_trial      (solve_trial),
    .kept            (kept),
    .publish         (publish),
    .seq_start       (seq_start),
    .seq_command     (seq_command),
    .seq_first       (seq_first),
    .seq_last        (seq_last),
    .seq_pair        (seq_pair),
    .seq_index       (seq_index),
    .seq_source      (seq_source),
    .seq_source_pair (seq_source_pair),
    .seq_starts      (seq_starts),
    .seq_visit       (seq_visit),
    .seq_live        (seq_live),
    .seq_force       (seq_force),
    .seq_target      (seq_target),
    .seq_busy        (seq_busy),
    .prefix_start    (merge_prefix),
    .load_start      (merge_load),
    .load_exponent   (merge_exponent),
    .build_start     (merge_build),
    .build_base      (build_base),
    .build_first     (build_first),
    .build_last      (build_last),
    .build_group     (build_group),
    .bank_busy       (bank_busy),
    .shift_s         (shift_s),
    .improved        (improved),
    .best_pair       (best_pair),
    .group_count     (group_count),
    .wr_req          (merge_wr),
    .wr_addr         (merge_wr_addr),
    .wr_data         (merge_wr_data)
  );

  // SLOT SEQUENCER
  logic        seq_load;
  logic        seq_coef;
  logic [4:0]  seq_load_first;
  logic [4:0]  seq_load_last;
  logic        seq_coef_pair;
  logic [4:0]  seq_coef_index;
  logic        seq_move;
  logic [4:0]  seq_move_source;
  logic        seq_move_pair;
  logic        energy_zero;
  logic [11:0] regs_valid;
  logic        dp_busy;
  logic        div_busy;
  logic        regs_clear;
  logic        coeff_clear;
  logic        slot_valid;
  logic        slot_read;
  logic [7:0]  slot_addr;
  logic        slot_wait;
  logic        slot_prod;
  logic        slot_latch;
  logic [3:0]  slot_asel;
  logic [3:0]  slot_bsel;
  logic [3:0]  slot_idx;
  logic [3:0]  slot_idx2;
  logic        slot_first;
  logic        slot_last;
  logic        slot_sub;
  logic        slot_round;
  logic [2:0]  slot_shsel;
  logic        slot_sat;
  logic        slot_force;
  logic [3:0]  slot_dest;
  logic [4:0]  slot_row;
  logic [7:0]  slot_waddr;
  logic        slot_go;

  alf_solver_seq #(
    .STATS_BASE  (STATS_BASE),
    .MATRIX_BASE (MATRIX_BASE),
    .GROUP_BASE  (GROUP_BASE),
    .PAIR_BASE   (PAIR_BASE)
  ) u_seq (
    .clk            (clk),
    .rst            (rst),
    .start          (seq_start),
    .command        (seq_command),
    .range_first    (seq_first),
    .range_last     (seq_last),
    .to_pair        (seq_pair),
    .index          (seq_index),
    .source         (seq_source),
    .source_pair    (seq_source_pair),
    .starts         (seq_starts),
    .visit          (seq_visit),
    .live           (seq_live),
    .force_first    (seq_force),
    .target         (seq_target),
    .busy           (seq_busy),
    .load_start     (seq_load),
    .coef_start     (seq_coef),
    .load_first     (seq_load_first),
    .load_last      (seq_load_last),
    .coef_pair      (seq_coef_pair),
    .coef_index     (seq_coef_index),
    .move_start     (seq_move),
    .move_source    (seq_move_source),
    .move_from_pair (seq_move_pair),
    .bank_busy      (bank_busy),
    .energy_zero    (energy_zero),
    .dp_busy        (dp_busy),
    .div_busy       (div_busy),
    .regs_clear     (regs_clear),
    .coeff_clear    (coeff_clear),
    .slot_valid     (slot_valid),
    .slot_read      (slot_read),
    .slot_addr      (slot_addr),
    .slot_wait      (slot_wait),
    .slot_prod      (slot_prod),
    .slot_latch     (slot_latch),
    .slot_asel      (slot_asel),
    .slot_bsel      (slot_bsel),
    .slot_idx       (slot_idx),
    .slot_idx2      (slot_idx2),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .slot_sub       (slot_sub),
    .slot_round     (slot_round),
    .slot_shsel     (slot_shsel),
    .slot_sat       (slot_sat),
    .slot_force     (slot_force),
    .slot_dest      (slot_dest),
    .slot_row       (slot_row),
    .slot_waddr     (slot_waddr),
    .slot_go        (slot_go)
  );

  // BANK UNIT
  logic        bank_wr;
  logic [7:0]  bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic [95:0] coeffs;

  alf_solver_bank #(
    .STATS_BASE (STATS_BASE)
  ) u_bank (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .prefix_start   (merge_prefix),
    .load_start     (merge_load || seq_load),
    .load_exponent  (merge_exponent),
    .load_first     (merge_load ? seq_first : seq_load_first),
    .load_last      (merge_load ? seq_last : seq_load_last),
    .coef_start     (seq_coef),
    .coef_pair      (seq_coef_pair),
    .move_start     (seq_move),
    .move_source    (seq_move_source),
    .move_from_pair (seq_move_pair),
    .record_index   (seq_coef_index),
    .build_start    (merge_build),
    .build_starts   (seq_starts),
    .build_first    (build_first),
    .build_last     (build_last),
    .build_group    (build_group),
    .build_live     (seq_live),
    .build_base     (build_base),
    .busy           (bank_busy),
    .touched        (touched),
    .coeffs         (coeffs),
    .shift_s        (shift_s),
    .energy_zero    (energy_zero),
    .sv_ce          (sv_ce),
    .sv_we          (sv_we),
    .sv_addr        (sv_addr),
    .sv_wd          (sv_wd),
    .sv_rd          (sv_rd),
    .wr_req         (bank_wr),
    .wr_addr        (bank_wr_addr),
    .wr_data        (bank_wr_data)
  );

  // SOLVER MEMORY PORT
  // Pipeline write-backs come first, since the pipeline cannot wait, then
  // bank unit and merge writes, then result reads, then slot reads. A slot
  // read is started before its hazard and register checks settle, so the
  // enable stays off that path. A read of a slot that then waits is
  // repeated, and its data is never used.
  logic        dp_wr;
  logic [7:0]  dp_wr_addr;
  logic [63:0] dp_wr_data;
  logic        check_hit;
  logic        other_wr;
  logic        result_pending;
  logic        result_take;
  logic [7:0]  result_row;
  logic [8:0]  result_addr;
  logic        result_high;
  logic        result_memory;
  logic        result_known;
  logic [1:0]  result_wait;
  logic [7:0]  result_word;
  logic        slot_port;
  logic        slot_regs_ok;
  logic        read_last;
  logic [63:0] rd_q;

  assign other_wr = bank_wr || merge_wr;
  assign result_take = result_pending && result_memory && !dp_wr && !other_wr;
  assign slot_port = !dp_wr && !other_wr && !result_take && !check_hit;
  assign slot_regs_ok = !slot_wait || regs_valid[slot_idx];
  assign slot_go = slot_valid && slot_regs_ok && (!slot_read || slot_port);

  always_comb begin
    sm_ce = 1'b0;
    sm_we = 1'b0;
    sm_addr = slot_addr;
    sm_wd = dp_wr_data;
    if (dp_wr) begin
      sm_ce = 1'b1;
      sm_we = 1'b1;
      sm_addr = dp_wr_addr;
    end else if (bank_wr) begin
      sm_ce = 1'b1;
      sm_we = 1'b1;
      sm_addr = bank_wr_addr;
      sm_wd = bank_wr_data;
    end else if (merge_wr) begin
      sm_ce = 1'b1;
      sm_we = 1'b1;
      sm_addr = merge_wr_addr;
      sm_wd = merge_wr_data;
    end else if (result_take) begin
      sm_ce = 1'b1;
      sm_addr = result_row;
    end else if (slot_valid && slot_read) begin
      sm_ce = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
    end else begin
      read_last <= sm_ce && !sm_we;
    end
  end

  // DATAPATH
  alf_solver_dp u_dp (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .issue       (slot_go),
    .issue_prod  (slot_prod),
    .issue_latch (slot_latch),
    .issue_asel  (slot_asel),
    .issue_bsel  (slot_bsel),
    .issue_idx   (slot_idx),
    .issue_idx2  (slot_idx2),
    .issue_first (slot_first),
    .issue_last  (slot_last),
    .issue_sub   (slot_sub),
    .issue_round (slot_round),
    .issue_shsel (slot_shsel),
    .issue_sat   (slot_sat),
    .issue_force (slot_force),
    .issue_dest  (slot_dest),
    .issue_row   (slot_row),
    .issue_waddr (slot_waddr),
    .check_addr  (slot_addr),
    .check_hit   (check_hit),
    .rdq_load    (read_last),
    .sm_rd       (sm_rd),
    .rd_q        (rd_q),
    .wr_req      (dp_wr),
    .wr_addr     (dp_wr_addr),
    .wr_data     (dp_wr_data),
    .shift_s     (shift_s),
    .group_count (group_count),
    .lambda      (solve_lambda),
    .regs_clear  (regs_clear),
    .coeff_clear (coeff_clear),
    .regs_valid  (regs_valid),
    .busy        (dp_busy),
    .div_busy    (div_busy),
    .coeffs      (coeffs),
    .improved    (improved),
    .best_pair   (best_pair),
    .ratio       (ratio)
  );

  // RESULT READS
  // COUNT comes from its register. The other results are read from the
  // published half in a cycle that the solver leaves free.

  assign result_word = 8'(result_addr - 9'd256);

  always_comb begin
    result_memory = 1'b1;
    result_known = 1'b1;
    result_high = 1'b0;
    result_row = (published_half ? HALF_ROWS : 8'd0) + 8'd38;
    case (result_addr)
      9'd0: begin
        result_memory = 1'b0;
      end
      9'd1: begin
      end
      9'd2: begin
        result_high = 1'b1;
      end
      9'd3: begin
        result_row = (published_half ? HALF_ROWS : 8'd0) + 8'd39;
      end
      default: begin
        result_known = result_addr >= 9'd256 && result_addr <= 9'd330;
        result_memory = result_known;
        result_high = result_word[0];
        result_row = (published_half ? HALF_ROWS : 8'd0) + {1'b0, result_word[7:1]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (res_req) begin
      result_addr <= res_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending <= 1'b0;
      result_wait <= '0;
      res_valid <= 1'b0;
    end else begin
      res_valid <= 1'b0;
      result_wait <= {result_wait[0], result_take};
      if (res_req) begin
        result_pending <= 1'b1;
      end else if (result_pending && !result_memory) begin
        result_pending <= 1'b0;
        res_valid <= 1'b1;
      end else if (result_take) begin
        result_pending <= 1'b0;
      end
      if (result_wait[1]) begin
        res_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_pending && !result_memory) begin
      res_data <= result_known ? {1'b0, count} : '0;
    end else if (result_wait[1]) begin
      res_data <= result_high ? rd_q[63:32] : rd_q[31:0];
    end
  end

endmodule
