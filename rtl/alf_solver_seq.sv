// Slot sequencer of the solver: one class range solve and the merge arithmetic, one slot a cycle.
module alf_solver_seq #(
  parameter logic [7:0] STATS_BASE = 8'd207,
  parameter logic [7:0] MATRIX_BASE = 8'd129,
  parameter logic [7:0] GROUP_BASE = 8'd80,
  parameter logic [7:0] PAIR_BASE = 8'd105
) (
  input  logic        clk,
  input  logic        rst,

  // Commands
  input  logic        start,
  input  logic [2:0]  command,
  input  logic [4:0]  range_first,
  input  logic [4:0]  range_last,
  input  logic        to_pair,          // result is a pair record
  input  logic [4:0]  index,            // record index
  input  logic [4:0]  source,           // record copied by a move
  input  logic        source_pair,      // and whether it is a pair record
  input  logic [24:0] starts,           // first class of every group
  input  logic [24:0] visit,            // groups or pairs that the walk takes
  input  logic [24:0] live,             // groups with statistics, the others read as zero
  input  logic        force_first,      // the first compare always replaces
  input  logic [7:0]  target,           // ratio row
  output logic        busy,

  // Bank unit
  output logic        load_start,
  output logic        coef_start,
  output logic [4:0]  load_first,
  output logic [4:0]  load_last,
  output logic        coef_pair,
  output logic [4:0]  coef_index,
  output logic        move_start,
  output logic [4:0]  move_source,
  output logic        move_from_pair,
  input  logic        bank_busy,
  input  logic        energy_zero,

  // Datapath status
  input  logic        dp_busy,
  input  logic        div_busy,
  output logic        regs_clear,
  output logic        coeff_clear,

  // Slot offered to the issue
  output logic        slot_valid,
  output logic        slot_read,
  output logic [7:0]  slot_addr,
  output logic        slot_wait,        // needs regs_valid[slot_idx]
  output logic        slot_prod,
  output logic        slot_latch,
  output logic [3:0]  slot_asel,
  output logic [3:0]  slot_bsel,
  output logic [3:0]  slot_idx,
  output logic [3:0]  slot_idx2,
  output logic        slot_first,
  output logic        slot_last,
  output logic        slot_sub,
  output logic        slot_round,
  output logic [2:0]  slot_shsel,
  output logic        slot_sat,
  output logic        slot_force,
  output logic [3:0]  slot_dest,
  output logic [4:0]  slot_row,
  output logic [7:0]  slot_waddr,
  input  logic        slot_go
);

  // COMMANDS
  localparam logic [2:0] CMD_SOLVE = 3'd0;
  localparam logic [2:0] CMD_RATE  = 3'd1;
  localparam logic [2:0] CMD_COST  = 3'd2;
  localparam logic [2:0] CMD_SCAN  = 3'd3;
  localparam logic [2:0] CMD_MOVE  = 3'd4;
  localparam logic [2:0] CMD_TOTAL = 3'd5;
  localparam logic [2:0] CMD_RATIO = 3'd6;

  // DATAPATH CODES
  localparam logic [3:0] DEST_REG   = 4'd1;
  localparam logic [3:0] DEST_COEF  = 4'd2;
  localparam logic [3:0] DEST_MEM   = 4'd3;
  localparam logic [3:0] DEST_PIVOT = 4'd4;
  localparam logic [3:0] DEST_DEN   = 4'd5;
  localparam logic [3:0] DEST_RATIO = 4'd6;
  localparam logic [3:0] DEST_RATE  = 4'd7;
  localparam logic [3:0] DEST_COST  = 4'd8;
  localparam logic [3:0] DEST_PAIR  = 4'd9;
  localparam logic [3:0] DEST_EREF  = 4'd10;
  localparam logic [3:0] DEST_DIST  = 4'd11;

  localparam logic [3:0] A_RD_LO   = 4'd0;
  localparam logic [3:0] A_RD_HI   = 4'd1;
  localparam logic [3:0] A_RD_LOU  = 4'd2;
  localparam logic [3:0] A_REG     = 4'd3;
  localparam logic [3:0] A_GROUPS  = 4'd4;
  localparam logic [3:0] A_RATE_LO = 4'd5;
  localparam logic [3:0] A_RATE_HI2 = 4'd6;
  localparam logic [3:0] A_BEST_LO = 4'd7;
  localparam logic [3:0] A_BEST_HI2 = 4'd8;
  localparam logic [3:0] A_RD_HI2  = 4'd9;
  localparam logic [3:0] A_ZERO    = 4'd15;

  localparam logic [3:0] B_LATCH  = 4'd0;
  localparam logic [3:0] B_REG    = 4'd1;
  localparam logic [3:0] B_RECIP  = 4'd2;
  localparam logic [3:0] B_RD_HIU = 4'd3;
  localparam logic [3:0] B_2P16   = 4'd4;
  localparam logic [3:0] B_2P14   = 4'd5;
  localparam logic [3:0] B_ONE    = 4'd6;
  localparam logic [3:0] B_F256   = 4'd7;
  localparam logic [3:0] B_FF     = 4'd8;
  localparam logic [3:0] B_LAMBDA = 4'd9;
  localparam logic [3:0] B_2P31   = 4'd10;

  localparam logic [2:0] SH_NONE  = 3'd0;
  localparam logic [2:0] SH_16    = 3'd1;
  localparam logic [2:0] SH_S     = 3'd2;
  localparam logic [2:0] SH_RECIP = 3'd3;
  localparam logic [2:0] SH_PIVOT = 3'd4;

  typedef enum logic [4:0] {
    IDLE,
    LOAD,
    LOAD_WAIT,
    ZERO,
    COL_W,
    COL_D,
    COL_U,
    COL_WAIT,
    COL_L,
    FWD,
    W_WAIT,
    W_MUL,
    BACK_WAIT,
    BACK,
    DIST_WAIT,
    DIST,
    REC_WAIT,
    REC,
    REC_DONE,
    RATE,
    COST,
    WALK_FIRST,
    WALK,
    SCAN,
    MOVE,
    MOVE_RECORD,
    TOTAL,
    RATIO,
    DRAIN
  } state_t;

  // MATRIX ADDRESSES
  // L and D sit in the lower triangle, row by row, one word each. The
  // statistics sit two to a word in product order.
  function automatic logic [6:0] tri_start(input logic [3:0] i);
    case (i)
      4'd0:    tri_start = 7'd0;
      4'd1:    tri_start = 7'd1;
      4'd2:    tri_start = 7'd3;
      4'd3:    tri_start = 7'd6;
      4'd4:    tri_start = 7'd10;
      4'd5:    tri_start = 7'd15;
      4'd6:    tri_start = 7'd21;
      4'd7:    tri_start = 7'd28;
      4'd8:    tri_start = 7'd36;
      4'd9:    tri_start = 7'd45;
      4'd10:   tri_start = 7'd55;
      default: tri_start = 7'd66;
    endcase
  endfunction

  function automatic logic [6:0] row_start(input logic [3:0] j);
    case (j)
      4'd0:    row_start = 7'd0;
      4'd1:    row_start = 7'd12;
      4'd2:    row_start = 7'd23;
      4'd3:    row_start = 7'd33;
      4'd4:    row_start = 7'd42;
      4'd5:    row_start = 7'd50;
      4'd6:    row_start = 7'd57;
      4'd7:    row_start = 7'd63;
      4'd8:    row_start = 7'd68;
      4'd9:    row_start = 7'd72;
      4'd10:   row_start = 7'd75;
      default: row_start = 7'd77;
    endcase
  endfunction

  function automatic logic [7:0] matrix(input logic [3:0] i, input logic [3:0] j);
    matrix = MATRIX_BASE + {1'b0, tri_start(i)} + {4'd0, j};
  endfunction

  // Statistic n(j, i) for j <= i.
  function automatic logic [6:0] stat(input logic [3:0] j, input logic [3:0] i);
    stat = row_start(j) + {3'd0, i} - {3'd0, j};
  endfunction

  // Word of statistic n, with the half that holds it in the top bit.
  function automatic logic [8:0] stat_place(input logic [6:0] n);
    stat_place = {n[0], STATS_BASE + {2'd0, n[6:1]}};
  endfunction

  // GROUP WALK
  function automatic logic [4:0] next_start(input logic [24:0] mask, input logic [4:0] from);
    next_start = 5'd31;
    for (int c = 24; c >= 0; c--) begin
      if (mask[c] && 5'(c) > from) begin
        next_start = 5'(c);
      end
    end
  endfunction

  // STATE
  state_t     state;
  logic [4:0] first_q;
  logic [4:0] last_q;
  logic       pair_q;
  logic [4:0] index_q;
  logic [4:0] source_q;
  logic       source_pair_q;
  logic [24:0] starts_q;
  logic [24:0] visit_q;
  logic       force_q;
  logic [7:0] target_q;
  logic [3:0] j;
  logic [3:0] i;
  logic [3:0] k;
  logic       base;            // first slot of a row, the constant term
  logic       latch_half;      // W phase: 0 fetches D[k], 1 multiplies
  logic [1:0] part;            // DIST: zero-filter distortion, energy, cross terms, matrix terms
  logic [6:0] n;
  logic [3:0] jj;
  logic [3:0] kk;
  logic [2:0] term;            // merge slots within one value list
  logic [4:0] walk;            // group or pair taken
  logic [4:0] walk_next;       // the one after it
  logic [4:0] walk_right;      // right group of the pair
  logic       scan_q;
  logic       walk_live;
  logic       right_live;
  logic       read_zero;       // a scan operand that has no record
  logic       first_op;
  logic [7:0] dist_addr;
  logic [7:0] move_addr;

  assign dist_addr = pair_q ? PAIR_BASE + {3'd0, index_q} : GROUP_BASE + {3'd0, index_q};
  assign move_addr = source_pair_q ? PAIR_BASE + {3'd0, source_q} : GROUP_BASE + {3'd0, source_q};
  assign walk_live = live[walk];
  assign right_live = live[walk_right];

  always_comb begin
    case (term[2:1])
      2'd0:    read_zero = !walk_live && !right_live;
      2'd1:    read_zero = !walk_live;
      default: read_zero = !right_live;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      first_q <= range_first;
      last_q <= range_last;
      pair_q <= to_pair;
      index_q <= index;
      source_q <= source;
      source_pair_q <= source_pair;
      starts_q <= starts;
      visit_q <= visit;
      scan_q <= command == CMD_SCAN;
      force_q <= force_first;
      target_q <= target;
    end
  end

  // SLOT
  logic stat_high;

  always_comb begin
    stat_high = 1'b0;
    slot_valid = 1'b0;
    slot_read = 1'b0;
    slot_addr = '0;
    slot_wait = 1'b0;
    slot_prod = 1'b1;
    slot_latch = 1'b0;
    slot_asel = A_RD_LO;
    slot_bsel = B_REG;
    slot_idx = k;
    slot_idx2 = '0;
    slot_first = 1'b0;
    slot_last = 1'b0;
    slot_sub = 1'b0;
    slot_round = 1'b0;
    slot_shsel = SH_16;
    slot_sat = 1'b1;
    slot_force = 1'b0;
    slot_dest = DEST_MEM;
    slot_row = {1'b0, i};
    slot_waddr = matrix(i, j);
    case (state)
      ZERO: begin
        slot_valid = 1'b1;
        slot_asel = A_ZERO;
        slot_first = 1'b1;
        slot_last = 1'b1;
        slot_shsel = SH_NONE;
        slot_sat = 1'b0;
        slot_waddr = dist_addr;
      end
      COL_W: begin
        slot_valid = 1'b1;
        slot_read = 1'b1;
        slot_dest = DEST_REG;
        slot_row = {1'b0, k};
        if (!latch_half) begin
          slot_addr = matrix(k, k);
          slot_prod = 1'b0;
          slot_latch = 1'b1;
        end else begin
          slot_addr = matrix(j, k);
          slot_bsel = B_LATCH;
          slot_first = 1'b1;
          slot_last = 1'b1;
        end
      end
      COL_D: begin
        slot_valid = 1'b1;
        slot_read = 1'b1;
        slot_dest = DEST_PIVOT;
        slot_row = {1'b0, j};
        slot_waddr = matrix(j, j);
        if (base) begin
          {stat_high, slot_addr} = stat_place(stat(j, j));
          slot_asel = stat_high ? A_RD_HI : A_RD_LO;
          slot_bsel = B_2P16;
          slot_first = 1'b1;
          slot_round = 1'b1;
          slot_last = j == 4'd0;
        end else begin
          slot_addr = matrix(j, k);
          slot_wait = 1'b1;
          slot_sub = 1'b1;
          slot_last = k == j - 4'd1;
        end
      end
      COL_U: begin
        slot_valid = 1'b1;
        slot_read = 1'b1;
        if (base) begin
          {stat_high, slot_addr} = stat_place(stat(j, i));
          slot_asel = stat_high ? A_RD_HI : A_RD_LO;
          slot_bsel = B_2P16;
          slot_first = 1'b1;
          slot_round = 1'b1;
        end else begin
          slot_addr = matrix(i, k);
          slot_wait = 1'b1;
          slot_sub = 1'b1;
          slot_last = k == j - 4'd1;
        end
      end
      COL_L: begin
        slot_valid = 1'b1;
        slot_read = 1'b1;
        slot_bsel = B_RECIP;
        slot_first = 1'b1;
        slot_last = 1'b1;
        slot_shsel = SH_RECIP;
        if (j == 4'd0) begin
          {stat_high, slot_addr} = stat_place(stat(4'd0, i));
          slot_asel = stat_high ? A_RD_HI : A_RD_LO;
        end else begin
          slot_addr = matrix(i, j);
        end
      end
      FWD: begin
        slot_valid = 1'b1;
        slot_read = 1'b1;
        slot_dest = DEST_REG;
        if (base) begin
          {stat_high, slot_addr} = stat_place(7'd78 + {3'd0, i});
          slot_asel = stat_high ? A_RD_HI : A_RD_LO;
          slot_bsel = B_2P16;
          slot_first = 1'b1;
          slot_round = 1'b1;
          slot_last = i == 4'd0;
        end else begin
          slot_addr = matrix(i, k);
          slot_wait = 1'b1;
          slot_sub = 1'b1;
          slot_last = k == i - 4'd1;
        end
      end
      W_MUL: begin
        slot_valid = 1'b1;
        slot_read = 1'b1;
        slot_addr = matrix(i, i);
        slot_wait = 1'b1;
        slot_idx = i;
        slot_asel = A_REG;
        slot_bsel = B_RD_HIU;
        slot_first = 1'b1;
        slot_last = 1'b1;
        slot_shsel = SH_PIVOT;
        slot_dest = DEST_REG;
      end
      BACK: begin
        slot_valid = 1'b1;
        slot_dest = DEST_COEF;
        if (base) begin
          slot_idx = i;
          slot_asel = A_REG;
          slot_bsel = B_2P16;
          slot_first = 1'b1;
          slot_round = 1'b1;
          slot_last = i == 4'd11;
        end else begin
          slot_read = 1'b1;
          slot_addr = matrix(k, i);
          slot_wait = 1'b1;
          slot_sub = 1'b1;
          slot_last = k == i + 4'd1;
        end
      end
      DIST: begin
        slot_valid = 1'b1;
        slot_read = 1'b1;
        slot_shsel = SH_NONE;
        slot_sat = 1'b0;
        slot_dest = DEST_DIST;
        slot_waddr = dist_addr;
        case (part)
          2'd0: begin
            slot_addr = STATS_BASE + 8'd45;
            slot_bsel = B_2P14;
            slot_first = 1'b1;
            slot_last = 1'b1;
            slot_dest = DEST_EREF;
          end
          2'd1: begin
            slot_addr = STATS_BASE + 8'd45;
            slot_bsel = B_2P14;
            slot_first = 1'b1;
          end
          2'd2: begin
            {stat_high, slot_addr} = stat_place(7'd78 + {3'd0, jj});
            slot_asel = stat_high ? A_RD_HI : A_RD_LO;
            slot_bsel = B_F256;
            slot_idx = jj;
            slot_sub = 1'b1;
          end
          default: begin
            {stat_high, slot_addr} = stat_place(n);
            slot_asel = stat_high ? A_RD_HI : A_RD_LO;
            slot_bsel = B_FF;
            slot_idx = jj;
            slot_idx2 = kk;
            slot_last = n == 7'd77;
          end
        endcase
      end
      RATE: begin
        slot_valid = 1'b1;
        slot_asel = A_GROUPS;
        slot_bsel = B_LAMBDA;
        slot_first = 1'b1;
        slot_last = 1'b1;
        slot_shsel = SH_S;
        slot_sat = 1'b0;
        slot_dest = DEST_RATE;
      end
      COST: begin
        slot_valid = 1'b1;
        slot_shsel = SH_NONE;
        slot_sat = 1'b0;
        slot_dest = DEST_COST;
        slot_force = force_q;
        slot_bsel = term[0] ? B_2P31 : B_ONE;
        slot_first = first_op && !term[0];
        if (term[1]) begin
          slot_asel = term[0] ? A_RATE_HI2 : A_RATE_LO;
          slot_last = term[0];
        end else begin
          slot_read = 1'b1;
          slot_addr = GROUP_BASE + {3'd0, walk};
          slot_asel = term[0] ? A_RD_HI2 : A_RD_LOU;
        end
      end
      SCAN: begin
        slot_valid = 1'b1;
        slot_read = !read_zero;
        slot_shsel = SH_NONE;
        slot_sat = 1'b0;
        slot_dest = DEST_PAIR;
        slot_row = walk;
        slot_force = first_op;
        slot_bsel = term[0] ? B_2P31 : B_ONE;
        slot_asel = read_zero ? A_ZERO : (term[0] ? A_RD_HI2 : A_RD_LOU);
        slot_first = term == 3'd0;
        slot_last = term == 3'd5;
        slot_sub = term >= 3'd2;
        case (term[2:1])
          2'd0:    slot_addr = PAIR_BASE + {3'd0, walk};
          2'd1:    slot_addr = GROUP_BASE + {3'd0, walk};
          default: slot_addr = GROUP_BASE + {3'd0, walk_right};
        endcase
      end
      MOVE: begin
        slot_valid = 1'b1;
        slot_read = 1'b1;
        slot_addr = move_addr;
        slot_shsel = SH_NONE;
        slot_sat = 1'b0;
        slot_waddr = dist_addr;
        slot_bsel = term[0] ? B_2P31 : B_ONE;
        slot_asel = term[0] ? A_RD_HI2 : A_RD_LOU;
        slot_first = !term[0];
        slot_last = term[0];
      end
      TOTAL: begin
        slot_valid = 1'b1;
        slot_read = 1'b1;
        slot_addr = STATS_BASE + 8'd45;
        slot_bsel = B_ONE;
        slot_first = 1'b1;
        slot_last = 1'b1;
        slot_shsel = SH_NONE;
        slot_sat = 1'b0;
        slot_dest = DEST_DEN;
      end
      RATIO: begin
        slot_valid = 1'b1;
        slot_shsel = SH_NONE;
        slot_sat = 1'b0;
        slot_dest = DEST_RATIO;
        slot_waddr = target_q;
        slot_bsel = term[0] ? B_2P31 : B_ONE;
        slot_sub = term[1];
        slot_first = term == 3'd0;
        slot_last = term == 3'd3;
        case (term[1:0])
          2'd0:    slot_asel = A_BEST_LO;
          2'd1:    slot_asel = A_BEST_HI2;
          2'd2:    slot_asel = A_RATE_LO;
          default: slot_asel = A_RATE_HI2;
        endcase
      end
      default: begin
      end
    endcase
  end

  assign regs_clear = slot_go && ((state == COL_W && k == 4'd0 && !latch_half)
                                  || (state == FWD && i == 4'd0 && base)
                                  || (state == BACK && i == 4'd11 && base));
  assign coeff_clear = state == ZERO;
  assign load_start = state == LOAD;
  assign load_first = first_q;
  assign load_last = last_q;
  assign coef_pair = pair_q;
  assign coef_index = index_q;
  assign coef_start = state == REC;
  assign move_start = state == MOVE_RECORD;
  assign move_source = source_q;
  assign move_from_pair = source_pair_q;
  assign busy = state != IDLE;

  // WALK REGISTERS
  logic       walk_step;
  logic [4:0] walk_from;
  logic [4:0] walk_found;

  assign walk_step = slot_go && ((state == COST && term == 3'd1) || (state == SCAN && term == 3'd5));

  always_comb begin
    case (state)
      WALK_FIRST: walk_from = 5'd0;
      WALK:       walk_from = walk;
      default:    walk_from = walk_next;
    endcase
  end

  assign walk_found = next_start(visit_q, walk_from);

  always_ff @(posedge clk) begin
    if (state == WALK_FIRST) begin
      walk <= visit_q[0] ? 5'd0 : walk_found;
    end else if (state == WALK || walk_step) begin
      walk <= walk_from;
      walk_next <= walk_found;
      walk_right <= next_start(starts_q, walk_from);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      j <= '0;
      i <= '0;
      k <= '0;
      base <= 1'b1;
      latch_half <= 1'b0;
      part <= '0;
      n <= '0;
      jj <= '0;
      kk <= '0;
      term <= '0;
      first_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          j <= '0;
          i <= '0;
          k <= '0;
          base <= 1'b1;
          latch_half <= 1'b0;
          part <= '0;
          n <= '0;
          jj <= '0;
          kk <= '0;
          term <= '0;
          first_op <= 1'b1;
          if (start) begin
            case (command)
              CMD_SOLVE: state <= LOAD;
              CMD_RATE:  state <= RATE;
              CMD_COST:  state <= WALK_FIRST;
              CMD_SCAN:  state <= WALK_FIRST;
              CMD_MOVE:  state <= MOVE;
              CMD_TOTAL: state <= TOTAL;
              CMD_RATIO: state <= RATIO;
              default:   state <= IDLE;
            endcase
          end
        end

        // LOAD THE RANGE
        LOAD: begin
          state <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          if (!bank_busy) begin
            if (energy_zero) begin
              state <= ZERO;
            end else begin
              state <= COL_D;
            end
          end
        end
        // A zero record needs only the cleared coefficients. Its distortion
        // write is still in the pipeline, where a later read of the same word
        // waits for it.
        ZERO: begin
          state <= REC;
        end

        // FACTOR, COLUMN BY COLUMN
        COL_W: begin
          if (slot_go) begin
            latch_half <= !latch_half;
            if (latch_half) begin
              k <= k + 4'd1;
              if (k == j - 4'd1) begin
                k <= '0;
                base <= 1'b1;
                state <= COL_D;
              end
            end
          end
        end
        COL_D: begin
          if (slot_go) begin
            base <= 1'b0;
            if (!base) begin
              k <= k + 4'd1;
            end
            if (slot_last) begin
              k <= '0;
              base <= 1'b1;
              i <= j + 4'd1;
              if (j == 4'd11) begin
                i <= '0;
                state <= FWD;
              end else if (j == 4'd0) begin
                state <= COL_WAIT;
              end else begin
                state <= COL_U;
              end
            end
          end
        end
        COL_U: begin
          if (slot_go) begin
            base <= 1'b0;
            if (!base) begin
              k <= k + 4'd1;
            end
            if (slot_last) begin
              k <= '0;
              base <= 1'b1;
              i <= i + 4'd1;
              if (i == 4'd11) begin
                i <= j + 4'd1;
                state <= COL_WAIT;
              end
            end
          end
        end
        COL_WAIT: begin
          if (!div_busy) begin
            state <= COL_L;
          end
        end
        COL_L: begin
          if (slot_go) begin
            i <= i + 4'd1;
            if (i == 4'd11) begin
              j <= j + 4'd1;
              k <= '0;
              latch_half <= 1'b0;
              state <= COL_W;
            end
          end
        end

        // SUBSTITUTION
        FWD: begin
          if (slot_go) begin
            base <= 1'b0;
            if (!base) begin
              k <= k + 4'd1;
            end
            if (slot_last) begin
              k <= '0;
              base <= 1'b1;
              i <= i + 4'd1;
              if (i == 4'd11) begin
                i <= '0;
                state <= W_WAIT;
              end
            end
          end
        end
        W_WAIT: begin
          if (!div_busy) begin
            state <= W_MUL;
          end
        end
        W_MUL: begin
          if (slot_go) begin
            i <= i + 4'd1;
            if (i == 4'd11) begin
              i <= 4'd11;
              state <= BACK_WAIT;
            end
          end
        end
        BACK_WAIT: begin
          k <= 4'd11;
          base <= 1'b1;
          if (!dp_busy) begin
            state <= BACK;
          end
        end
        BACK: begin
          if (slot_go) begin
            base <= 1'b0;
            if (!base) begin
              k <= k - 4'd1;
            end
            if (slot_last) begin
              k <= 4'd11;
              base <= 1'b1;
              i <= i - 4'd1;
              if (i == 4'd0) begin
                state <= DIST_WAIT;
              end
            end
          end
        end

        // DISTORTION
        DIST_WAIT: begin
          part <= '0;
          n <= '0;
          jj <= '0;
          kk <= '0;
          if (!dp_busy) begin
            state <= DIST;
          end
        end
        DIST: begin
          if (slot_go) begin
            case (part)
              2'd0: begin
                part <= 2'd1;
              end
              2'd1: begin
                part <= 2'd2;
              end
              2'd2: begin
                jj <= jj + 4'd1;
                if (jj == 4'd11) begin
                  jj <= '0;
                  part <= 2'd3;
                end
              end
              default: begin
                n <= n + 7'd1;
                kk <= kk + 4'd1;
                if (kk == 4'd11) begin
                  jj <= jj + 4'd1;
                  kk <= jj + 4'd1;
                end
                if (slot_last) begin
                  state <= REC_WAIT;
                end
              end
            endcase
          end
        end

        // RECORD
        REC_WAIT: begin
          if (!dp_busy) begin
            state <= REC;
          end
        end
        REC: begin
          state <= REC_DONE;
        end
        REC_DONE: begin
          if (!bank_busy) begin
            state <= IDLE;
          end
        end

        // MERGE ARITHMETIC
        RATE, TOTAL: begin
          if (slot_go) begin
            state <= DRAIN;
          end
        end
        WALK_FIRST: begin
          state <= WALK;
        end
        WALK: begin
          term <= (walk == 5'd31) ? 3'd2 : 3'd0;
          if (scan_q) begin
            state <= SCAN;
          end else begin
            state <= COST;
          end
        end
        COST: begin
          if (slot_go) begin
            first_op <= 1'b0;
            term <= term + 3'd1;
            if (term == 3'd1) begin
              term <= (walk_next == 5'd31) ? 3'd2 : 3'd0;
            end
            if (term == 3'd3) begin
              state <= DRAIN;
            end
          end
        end
        SCAN: begin
          if (slot_go) begin
            term <= term + 3'd1;
            if (term == 3'd5) begin
              term <= '0;
              first_op <= 1'b0;
              if (walk_next == 5'd31) begin
                state <= DRAIN;
              end
            end
          end
        end
        MOVE: begin
          if (slot_go) begin
            term <= term + 3'd1;
            if (term == 3'd1) begin
              state <= MOVE_RECORD;
            end
          end
        end
        MOVE_RECORD: begin
          state <= REC_DONE;
        end
        RATIO: begin
          if (slot_go) begin
            term <= term + 3'd1;
            if (term == 3'd3) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (!dp_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
