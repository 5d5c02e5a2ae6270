// Picture solve flow: prefix pass, exponent, greedy merge, filter set build and ratio.
module alf_solver_merge #(
  parameter logic [7:0] HALF_ROWS = 8'd40
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [24:0] touched,
  input  logic        building_half,
  input  logic [23:0] clip_used,
  input  logic        with_trial,
  input  logic        kept,
  output logic        publish,

  // Slot sequencer
  output logic        seq_start,
  output logic [2:0]  seq_command,
  output logic [4:0]  seq_first,
  output logic [4:0]  seq_last,
  output logic        seq_pair,
  output logic [4:0]  seq_index,
  output logic [4:0]  seq_source,
  output logic        seq_source_pair,
  output logic [24:0] seq_starts,
  output logic [24:0] seq_visit,
  output logic [24:0] seq_live,
  output logic        seq_force,
  output logic [7:0]  seq_target,
  input  logic        seq_busy,

  // Bank unit
  output logic        prefix_start,
  output logic        load_start,
  output logic        load_exponent,
  output logic        build_start,
  output logic [7:0]  build_base,
  output logic [4:0]  build_first,
  output logic [4:0]  build_last,
  output logic [4:0]  build_group,
  input  logic        bank_busy,
  input  logic [4:0]  shift_s,

  // Datapath results
  input  logic        improved,
  input  logic [4:0]  best_pair,
  output logic [4:0]  group_count,

  // Information word of the set being built
  output logic        wr_req,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data
);

  localparam logic [2:0] CMD_SOLVE = 3'd0;
  localparam logic [2:0] CMD_RATE  = 3'd1;
  localparam logic [2:0] CMD_COST  = 3'd2;
  localparam logic [2:0] CMD_SCAN  = 3'd3;
  localparam logic [2:0] CMD_MOVE  = 3'd4;
  localparam logic [2:0] CMD_TOTAL = 3'd5;
  localparam logic [2:0] CMD_RATIO = 3'd6;

  typedef enum logic [4:0] {
    IDLE,
    PREFIX,
    EXPONENT,
    SINGLE,
    PAIR,
    RATE,
    COST,
    CHECK,
    BUILD_RANGE,
    BUILD,
    SCAN,
    BOUND_NEAR,
    BOUND_MID,
    BOUND_FAR,
    MOVE,
    LEFT,
    RIGHT,
    TOTAL_LOAD,
    TOTAL,
    BEST_RATE,
    RATIO,
    INFO,
    PUBLISH
  } state_t;

  // GROUP WALK
  function automatic logic [4:0] next_start(input logic [24:0] mask, input logic [4:0] from);
    next_start = 5'd31;
    for (int c = 24; c >= 0; c--) begin
      if (mask[c] && 5'(c) > from) begin
        next_start = 5'(c);
      end
    end
  endfunction

  function automatic logic [4:0] previous_start(input logic [24:0] mask, input logic [4:0] from);
    previous_start = 5'd0;
    for (int c = 0; c < 25; c++) begin
      if (mask[c] && 5'(c) < from) begin
        previous_start = 5'(c);
      end
    end
  endfunction

  state_t      state;
  logic        waiting;           // a command was given and its unit is busy
  logic [24:0] mask;
  logic [4:0]  groups;
  logic [4:0]  best_groups;
  logic [4:0]  cls;
  logic        unit_busy;

  assign unit_busy = seq_busy || bank_busy;
  assign group_count = (state == BEST_RATE) ? best_groups : groups;
  assign build_base = building_half ? HALF_ROWS : 8'd0;
  assign seq_starts = mask;
  assign seq_force = groups == 5'd25;
  assign seq_target = build_base + 8'd39;

  // GROUPS WITH STATISTICS
  // Live marks the groups that hold a touched class, and live pairs the
  // pairs with such a group on either side. Every other group and pair has
  // distortion 0, so the cost sums live groups alone, and the scan takes
  // the live pairs and only the first of the others, since a later pair of
  // equal merge cost never wins.
  logic [24:0] live;
  logic [24:0] pairs;            // groups with a right neighbour
  logic [24:0] live_pairs;
  logic [24:0] quiet_pairs;

  assign quiet_pairs = pairs & ~live_pairs;
  assign seq_visit = (state == SCAN) ? (pairs & live_pairs) | (quiet_pairs & (~quiet_pairs + 25'd1)) : live;
  assign seq_live = live;

  // MERGE NEIGHBOURHOOD
  // The chosen pair joins the left group [left, near - 1] and the right group
  // [near, mid - 1]. The group before it starts at prior, and the group
  // after it is [mid, far - 1]. A start of 31 means there is none.
  logic [4:0] left;
  logic [4:0] prior;
  logic [4:0] near;
  logic [4:0] mid;
  logic [4:0] far;
  logic       left_touched;
  logic       right_touched;
  logic       merged_touched;
  logic       prior_touched;
  logic       after_touched;

  assign merged_touched = left_touched || right_touched;

  // COMMANDS
  // A group or pair without statistics gets no record, since every reader
  // takes it as zero. A range whose statistics all lie in one of its two
  // groups copies that group's record, because its sums and so its solve are
  // the same. After a merge, the pair before the new group keeps its record
  // when the right group had no statistics, and the pair after it copies the
  // old pair of the right group when the left group had none. Only the
  // other ranges are solved.
  logic       pair_command;
  logic       old_pair;
  logic       x_touched;
  logic       y_touched;
  logic [4:0] x_group;
  logic [4:0] y_group;

  always_comb begin
    seq_start = 1'b0;
    seq_command = CMD_SOLVE;
    seq_first = cls;
    seq_last = cls;
    seq_pair = 1'b0;
    seq_index = cls;
    seq_source = cls;
    seq_source_pair = 1'b0;
    prefix_start = 1'b0;
    load_start = 1'b0;
    load_exponent = 1'b0;
    build_start = 1'b0;
    pair_command = 1'b0;
    x_touched = 1'b0;
    y_touched = 1'b0;
    x_group = cls;
    y_group = cls;
    old_pair = 1'b0;
    if (!waiting) begin
      case (state)
        PREFIX: begin
          prefix_start = 1'b1;
        end
        EXPONENT: begin
          load_start = 1'b1;
          load_exponent = 1'b1;
          seq_first = 5'd0;
          seq_last = 5'd24;
        end
        SINGLE: begin
          seq_start = touched[cls];
        end
        PAIR: begin
          pair_command = 1'b1;
          x_touched = touched[cls];
          y_touched = touched[cls + 5'd1];
          y_group = cls + 5'd1;
          seq_last = cls + 5'd1;
        end
        RATE: begin
          seq_start = 1'b1;
          seq_command = CMD_RATE;
        end
        COST: begin
          seq_start = 1'b1;
          seq_command = CMD_COST;
        end
        BUILD: begin
          build_start = 1'b1;
        end
        SCAN: begin
          seq_start = 1'b1;
          seq_command = CMD_SCAN;
        end
        MOVE: begin
          seq_start = right_touched;
          seq_command = CMD_MOVE;
          seq_index = left;
          seq_source = left;
          seq_source_pair = 1'b1;
        end
        LEFT: begin
          pair_command = right_touched;
          x_touched = prior_touched;
          y_touched = merged_touched;
          x_group = prior;
          y_group = left;
          seq_first = prior;
          seq_last = mid - 5'd1;
          seq_index = prior;
        end
        RIGHT: begin
          pair_command = mid != 5'd31;
          old_pair = !left_touched && right_touched && after_touched;
          x_touched = merged_touched;
          y_touched = after_touched;
          x_group = left;
          y_group = mid;
          seq_first = left;
          seq_last = far - 5'd1;
          seq_index = left;
        end
        TOTAL_LOAD: begin
          load_start = 1'b1;
          seq_first = 5'd0;
          seq_last = 5'd24;
        end
        TOTAL: begin
          seq_start = 1'b1;
          seq_command = CMD_TOTAL;
        end
        BEST_RATE: begin
          seq_start = 1'b1;
          seq_command = CMD_RATE;
        end
        RATIO: begin
          seq_start = 1'b1;
          seq_command = CMD_RATIO;
        end
        default: begin
        end
      endcase
    end
    if (pair_command) begin
      seq_start = x_touched || y_touched;
      seq_pair = 1'b1;
      if (x_touched && y_touched) begin
        seq_command = CMD_SOLVE;
      end else if (x_touched) begin
        seq_command = CMD_MOVE;
        seq_source = x_group;
      end else begin
        seq_command = CMD_MOVE;
        seq_source = y_group;
      end
      if (old_pair) begin
        seq_command = CMD_MOVE;
        seq_source = near;
        seq_source_pair = 1'b1;
      end
    end
  end

  // The pair after the new group and the pair before it change.
  logic [24:0] merged_pairs;

  always_comb begin
    merged_pairs = (live_pairs & ~(25'd1 << near) & ~(25'd1 << left)) | (25'(merged_touched || after_touched) << left);
    if (left != 5'd0) begin
      merged_pairs = (merged_pairs & ~(25'd1 << prior)) | (25'(prior_touched || merged_touched) << prior);
    end
  end

  // CHANGED CLASSES
  // The set in the building half is rewritten only over the classes whose
  // coefficients changed since it was last built. A merge changes the
  // classes of a group without statistics to those of its neighbour, and
  // every class of the new group when both groups have statistics.
  logic       changed;
  logic [4:0] changed_first;
  logic [4:0] changed_last;
  logic       dirty;
  logic [4:0] dirty_first;
  logic [4:0] dirty_last;
  logic [4:0] range_first;

  always_comb begin
    changed = merged_touched;
    changed_first = left;
    changed_last = mid - 5'd1;
    if (!right_touched) begin
      changed_first = near;
    end else if (!left_touched) begin
      changed_last = near - 5'd1;
    end
  end

  assign range_first = {dirty_first[4:1], 1'b0};
  assign build_first = range_first;
  assign build_last = (dirty_last >= 5'd24) ? 5'd24 : dirty_last | 5'd1;

  // One search for the next and one for the previous group start serve the
  // neighbourhood and the build range, which never need them together.
  logic [4:0] next_from;
  logic [4:0] next_found;
  logic [4:0] previous_from;
  logic [4:0] previous_found;

  always_comb begin
    case (state)
      BOUND_NEAR: next_from = left;
      BOUND_MID:  next_from = near;
      default:    next_from = mid;
    endcase
  end

  assign next_found = next_start(mask, next_from);
  assign previous_from = (state == BUILD_RANGE) ? range_first : left;
  assign previous_found = previous_start(mask, previous_from);

  always_ff @(posedge clk) begin
    if (state == BUILD_RANGE) begin
      build_group <= mask[range_first] ? range_first : previous_found;
    end
  end

  // SEQUENCE
  // Every state gives its command once, then waits for the unit to finish.
  // A state that needs no command this time moves on at once.
  logic issued;
  logic step_done;
  logic advance;

  assign issued = seq_start || prefix_start || load_start || build_start;
  assign step_done = waiting && !unit_busy;
  assign advance = step_done || (!waiting && !issued);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      waiting <= 1'b0;
      dirty <= 1'b0;
    end else begin
      if (issued) begin
        waiting <= 1'b1;
      end
      if (step_done) begin
        waiting <= 1'b0;
      end
      case (state)
        IDLE: begin
          cls <= '0;
          mask <= '1;
          groups <= 5'd25;
          dirty <= 1'b1;
          dirty_first <= 5'd0;
          dirty_last <= 5'd24;
          if (start) begin
            state <= PREFIX;
          end
        end
        PREFIX: begin
          live <= touched;
          pairs <= {1'b0, {24{1'b1}}};
          live_pairs <= touched | (touched >> 1);
          if (step_done) begin
            state <= EXPONENT;
          end
        end
        EXPONENT: begin
          if (step_done) begin
            state <= SINGLE;
          end
        end
        SINGLE: begin
          if (advance) begin
            cls <= cls + 5'd1;
            if (cls == 5'd24) begin
              cls <= '0;
              state <= PAIR;
            end
          end
        end
        PAIR: begin
          if (advance) begin
            cls <= cls + 5'd1;
            if (cls == 5'd23) begin
              state <= RATE;
            end
          end
        end
        RATE: begin
          if (step_done) begin
            state <= COST;
          end
        end
        COST: begin
          if (step_done) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (improved) begin
            best_groups <= groups;
          end
          if (improved && dirty) begin
            state <= BUILD_RANGE;
          end else if (groups == 5'd1) begin
            state <= TOTAL_LOAD;
          end else begin
            state <= SCAN;
          end
        end
        BUILD_RANGE: begin
          state <= BUILD;
        end
        BUILD: begin
          if (step_done) begin
            dirty <= 1'b0;
            if (groups == 5'd1) begin
              state <= TOTAL_LOAD;
            end else begin
              state <= SCAN;
            end
          end
        end
        SCAN: begin
          if (step_done) begin
            left <= best_pair;
            state <= BOUND_NEAR;
          end
        end
        BOUND_NEAR: begin
          near <= next_found;
          prior <= previous_found;
          state <= BOUND_MID;
        end
        BOUND_MID: begin
          mid <= next_found;
          state <= BOUND_FAR;
        end
        BOUND_FAR: begin
          far <= next_found;
          left_touched <= live[left];
          right_touched <= live[near];
          prior_touched <= live[prior];
          after_touched <= mid != 5'd31 && live[mid];
          state <= MOVE;
        end
        MOVE: begin
          if (advance) begin
            mask <= mask & ~(25'd1 << near);
            groups <= groups - 5'd1;
            live <= (live & ~(25'd1 << near) & ~(25'd1 << left)) | (25'(merged_touched) << left);
            pairs <= pairs & ~(25'd1 << near) & ~(25'(mid == 5'd31) << left);
            live_pairs <= merged_pairs;
            if (changed) begin
              dirty <= 1'b1;
              dirty_first <= (dirty && dirty_first < changed_first) ? dirty_first : changed_first;
              dirty_last <= (dirty && dirty_last > changed_last) ? dirty_last : changed_last;
            end
            if (left == 5'd0) begin
              state <= RIGHT;
            end else begin
              state <= LEFT;
            end
          end
        end
        LEFT: begin
          if (advance) begin
            state <= RIGHT;
          end
        end
        RIGHT: begin
          if (advance) begin
            state <= RATE;
          end
        end
        TOTAL_LOAD: begin
          if (step_done) begin
            state <= TOTAL;
          end
        end
        TOTAL: begin
          if (step_done) begin
            state <= BEST_RATE;
          end
        end
        BEST_RATE: begin
          if (step_done) begin
            state <= RATIO;
          end
        end
        RATIO: begin
          if (step_done) begin
            state <= INFO;
          end
        end
        INFO: begin
          state <= PUBLISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign publish = state == PUBLISH;

  assign wr_req = state == INFO;
  assign wr_addr = build_base + 8'd38;
  assign wr_data = {8'd0, clip_used, 14'd0, kept, with_trial, 3'd0, shift_s, 3'd0, best_groups};

endmodule
