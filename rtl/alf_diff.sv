// Difference generator forming the clipped diamond differences and target of every sample.
module alf_diff
  import alf_pkg::*;
#(
  parameter int LANES = 18,
  parameter int PHASES = (90 + LANES - 1) / LANES,
  parameter int GROUPS = (LANES + 5) / 6
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              blk_valid,
  input  logic [4:0]                        blk_class,
  input  logic [1:0]                        blk_transpose,
  input  logic                              blk_pic_start,
  input  logic                              blk_pic_end,
  output logic                              blk_take,
  input  logic [WINDOW_SLOTS-1:0][9:0]      work_window,
  input  logic [15:0][9:0]                  work_org,

  input  logic                              pic_clip_valid,
  input  logic [23:0]                       pic_clip,
  output logic                              pic_clip_take,
  input  logic                              sum_ready,

  output logic [GROUPS-1:0]                 dif_valid,
  output logic [GROUPS-1:0][2:0]            dif_phase,
  output logic [GROUPS-1:0]                 dif_first,
  output logic [GROUPS-1:0]                 dif_last,
  output logic [GROUPS-1:0][11:0][11:0]     dif_d,
  output logic [GROUPS-1:0][11:0]           dif_e,
  output logic [4:0]                        dif_class,
  output logic                              dif_gather,
  output logic                              dif_pic_start,
  output logic                              dif_pic_end
);

  // DIAMOND
  // Position k pairs the offsets (dy, dx) and (-dy, -dx).
  function automatic int offset_y(int k);
    case (k)
      0:         return 3;
      1, 2, 3:   return 2;
      9, 10, 11: return 0;
      default:   return 1;
    endcase
  endfunction

  function automatic int offset_x(int k);
    case (k)
      1, 5, 11: return 1;
      3, 7:     return -1;
      4, 10:    return 2;
      8:        return -2;
      9:        return 3;
      default:  return 0;
    endcase
  endfunction

  // Transposes 1, 2 and 3 map offset (dy, dx) to (dx, dy), (dy, -dx) and
  // (dx, -dy). Each is its own inverse on the symmetric pairs, so coefficient
  // j takes its samples from the position its own offset maps to.
  function automatic int transpose_position(int t, int j);
    int y;
    int x;
    int position;
    case (t)
      1: begin
        y = offset_x(j);
        x = offset_y(j);
      end
      2: begin
        y = offset_y(j);
        x = -offset_x(j);
      end
      3: begin
        y = offset_x(j);
        x = -offset_y(j);
      end
      default: begin
        y = offset_y(j);
        x = offset_x(j);
      end
    endcase
    position = j;
    for (int k = 0; k < 12; k++) begin
      if ((offset_y(k) == y && offset_x(k) == x) || (offset_y(k) == -y && offset_x(k) == -x))
        position = k;
    end
    return position;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Diamond row dy holds columns |dy| to 9 - |dy| of window row 3 + r + dy.
  function automatic int row_slot(int dy, int x);
    int slot;
    slot = 0;
    for (int d = -3; d < dy; d++)
      slot += 10 - 2 * magnitude(d);
    return slot + x - magnitude(dy);
  endfunction

  localparam int ROW_SLOTS = row_slot(3, 6) + 1;

  // Clip bounds 1024, 128, 32 and 8 are powers of two, so a value lies
  // within its bound when its bits from the bound up all equal its sign.
  function automatic logic [10:0] clip(logic [10:0] value, logic [1:0] index);
    logic [10:0] bound;
    logic        fits;
    case (index)
      2'd1:    bound = 11'd128;
      2'd2:    bound = 11'd32;
      2'd3:    bound = 11'd8;
      default: bound = 11'd1024;
    endcase
    fits = ((value ^ {11{value[10]}}) & ~(bound - 11'd1)) == 11'd0;
    if (fits)
      return value;
    return value[10] ? -bound : bound;
  endfunction

  // SEQUENCING
  // A sample stays in the output register for PHASES cycles. The stages
  // behind it move together, and move every cycle while it is empty.
  logic        out_free;
  logic        advance;
  logic        issue_valid;
  logic [3:0]  issue_sample;
  logic        limit_valid;
  logic        limit_last;

  assign out_free = !dif_valid[0] || dif_phase[0] == 3'(PHASES - 1);
  assign advance = out_free && !(limit_valid && limit_last && !sum_ready);
  assign blk_take = !rst && blk_valid && (!blk_pic_start || pic_clip_valid)
                  && (!issue_valid || (advance && issue_sample == 4'd15));
  assign pic_clip_take = blk_take && blk_pic_start;

  // Blocks that are not gathered never reach this unit.
  assign dif_gather = 1'b1;

  // ISSUE
  // The work buffer is read while issue_valid is 1 and reloaded by blk_take.
  logic [1:0]  issue_transpose;
  logic [4:0]  issue_class;
  logic        issue_pic_start;
  logic        issue_pic_end;
  logic [23:0] issue_clip;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_sample <= 4'd0;
    end else if (blk_take) begin
      issue_valid <= 1'b1;
      issue_sample <= 4'd0;
    end else if (advance && issue_valid) begin
      issue_valid <= issue_sample != 4'd15;
      issue_sample <= issue_sample + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_take) begin
      issue_transpose <= blk_transpose;
      issue_class <= blk_class;
      issue_pic_start <= blk_pic_start;
      issue_pic_end <= blk_pic_end;
    end
    if (pic_clip_take)
      issue_clip <= pic_clip;
  end

  // ROW SELECT
  logic [ROW_SLOTS-1:0][9:0] diamond_rows;

  for (genvar dy = -3; dy <= 3; dy++) begin : g_row
    for (genvar x = magnitude(dy); x <= 9 - magnitude(dy); x++) begin : g_col
      logic [3:0][9:0] choice;

      for (genvar r = 0; r < 4; r++) begin : g_choice
        assign choice[r] = work_window[window_slot(3 + r + dy, x)];
      end

      assign diamond_rows[row_slot(dy, x)] = choice[issue_sample[3:2]];
    end
  end

  // COLUMN SELECT
  logic [9:0]       centre;
  logic [11:0][9:0] plus;
  logic [11:0][9:0] minus;
  logic [3:0][9:0]  centre_choice;

  for (genvar c = 0; c < 4; c++) begin : g_centre
    assign centre_choice[c] = diamond_rows[row_slot(0, 3 + c)];
  end

  assign centre = centre_choice[issue_sample[1:0]];

  for (genvar k = 0; k < 12; k++) begin : g_position
    logic [3:0][9:0] plus_choice;
    logic [3:0][9:0] minus_choice;

    for (genvar c = 0; c < 4; c++) begin : g_choice
      assign plus_choice[c] = diamond_rows[row_slot(offset_y(k), 3 + c + offset_x(k))];
      assign minus_choice[c] = diamond_rows[row_slot(-offset_y(k), 3 + c - offset_x(k))];
    end

    assign plus[k] = plus_choice[issue_sample[1:0]];
    assign minus[k] = minus_choice[issue_sample[1:0]];
  end

  // TRANSPOSE
  logic [11:0][9:0] pair_p;
  logic [11:0][9:0] pair_q;

  for (genvar j = 0; j < 12; j++) begin : g_transpose
    logic [3:0][9:0] p_choice;
    logic [3:0][9:0] q_choice;

    for (genvar t = 0; t < 4; t++) begin : g_choice
      assign p_choice[t] = plus[transpose_position(t, j)];
      assign q_choice[t] = minus[transpose_position(t, j)];
    end

    assign pair_p[j] = p_choice[issue_transpose];
    assign pair_q[j] = q_choice[issue_transpose];
  end

  // GATHER STAGE
  logic             gather_valid;
  logic [9:0]       gather_centre;
  logic [11:0][9:0] gather_p;
  logic [11:0][9:0] gather_q;
  logic [9:0]       gather_org;
  logic             gather_first;
  logic             gather_last;
  logic [4:0]       gather_class;
  logic             gather_pic_start;
  logic             gather_pic_end;
  logic [23:0]      gather_clip;
  logic             gather_clk;

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (advance && issue_valid),
    .test_enable (scan_en),
    .gclk        (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_centre <= centre;
    gather_p <= pair_p;
    gather_q <= pair_q;
    gather_org <= work_org[issue_sample];
    gather_first <= issue_sample == 4'd0;
    gather_last <= issue_sample == 4'd15;
    gather_class <= issue_class;
    gather_pic_start <= issue_pic_start;
    gather_pic_end <= issue_pic_end;
  end

  // The clip set changes only with the first sample of a picture.
  always_ff @(posedge clk) begin
    if (advance && issue_valid && issue_sample == 4'd0 && issue_pic_start)
      gather_clip <= issue_clip;
  end

  always_ff @(posedge clk) begin
    if (rst)
      gather_valid <= 1'b0;
    else if (advance)
      gather_valid <= issue_valid;
  end

  // CLIP STAGE
  logic [11:0][10:0] limit_p;
  logic [11:0][10:0] limit_q;
  logic [10:0]       limit_target;
  logic              limit_first;
  logic [4:0]        limit_class;
  logic              limit_pic_start;
  logic              limit_pic_end;
  logic              limit_clk;

  clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (advance && gather_valid),
    .test_enable (scan_en),
    .gclk        (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    for (int j = 0; j < 12; j++) begin
      limit_p[j] <= clip({1'b0, gather_p[j]} - {1'b0, gather_centre}, gather_clip[2 * j +: 2]);
      limit_q[j] <= clip({1'b0, gather_q[j]} - {1'b0, gather_centre}, gather_clip[2 * j +: 2]);
    end
    limit_target <= {1'b0, gather_org} - {1'b0, gather_centre};
    limit_first <= gather_first;
    limit_last <= gather_last;
    limit_class <= gather_class;
    limit_pic_start <= gather_pic_start;
    limit_pic_end <= gather_pic_end;
  end

  always_ff @(posedge clk) begin
    if (rst)
      limit_valid <= 1'b0;
    else if (advance)
      limit_valid <= gather_valid;
  end

  // OUTPUT REGISTERS
  // One copy per group of six lanes, each placed with its group. The copies
  // are kept apart through synthesis.
  logic [11:0][11:0] differences;

  for (genvar j = 0; j < 12; j++) begin : g_sum
    assign differences[j] = {limit_p[j][10], limit_p[j]} + {limit_q[j][10], limit_q[j]};
  end

  // Only the block sums read the last-sample flag, so it has a single copy.
  logic sample_last;

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    (* keep *) logic              copy_valid;
    (* keep *) logic [2:0]        copy_phase;
    (* keep *) logic              copy_first;
    (* keep *) logic [11:0][11:0] copy_d;
    (* keep *) logic [11:0]       copy_e;
    logic                         copy_clk;

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (advance && limit_valid),
      .test_enable (scan_en),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_first <= limit_first;
      copy_d <= differences;
      copy_e <= {limit_target[10], limit_target};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_valid <= 1'b0;
        copy_phase <= 3'd0;
      end else if (advance) begin
        copy_valid <= limit_valid;
        copy_phase <= 3'd0;
      end else if (out_free) begin
        copy_valid <= 1'b0;
      end else begin
        copy_phase <= copy_phase + 3'd1;
      end
    end

    assign dif_valid[g] = copy_valid;
    assign dif_phase[g] = copy_phase;
    assign dif_first[g] = copy_first;
    assign dif_last[g] = sample_last;
    assign dif_d[g] = copy_d;
    assign dif_e[g] = copy_e;
  end

  always_ff @(posedge clk) begin
    if (advance && limit_valid) begin
      sample_last <= limit_last;
      dif_class <= limit_class;
      dif_pic_start <= limit_pic_start;
      dif_pic_end <= limit_pic_end;
    end
  end

endmodule
