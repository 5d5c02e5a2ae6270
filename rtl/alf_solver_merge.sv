// Picture solve flow: prefix pass, exponent, greedy merge, filter set build and ratio.
module alf_solver_merge #(
  parameter logic [7:0] HALF_ROWS = 8'd40
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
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
  output logic [24:0] seq_starts,
  output logic        seq_force,
  output logic [7:0]  seq_target,
  input  logic        seq_busy,

  // Bank unit
  output logic        prefix_start,
  output logic        load_start,
  output logic        load_exponent,
  output logic        move_start,
  output logic        build_start,
  output logic [7:0]  build_base,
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
    BUILD,
    SCAN,
    MOVE,
    MOVE_RECORD,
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

  function automatic logic [4:0] group_end(input logic [24:0] mask, input logic [4:0] from);
    logic [4:0] following;
    following = next_start(mask, from);
    group_end = (following == 5'd31) ? 5'd24 : following - 5'd1;
  endfunction

  state_t      state;
  logic        waiting;           // a command was given and its unit is busy
  logic [24:0] mask;
  logic [4:0]  groups;
  logic [4:0]  best_groups;
  logic [4:0]  cls;
  logic [4:0]  left;
  logic [4:0]  right;
  logic        unit_busy;

  assign unit_busy = seq_busy || bank_busy;
  assign group_count = (state == BEST_RATE) ? best_groups : groups;
  assign build_base = building_half ? HALF_ROWS : 8'd0;
  assign seq_starts = mask;
  assign seq_force = groups == 5'd25;
  assign seq_target = build_base + 8'd39;

  // COMMANDS
  always_comb begin
    seq_start = 1'b0;
    seq_command = CMD_SOLVE;
    seq_first = cls;
    seq_last = cls;
    seq_pair = 1'b0;
    seq_index = cls;
    prefix_start = 1'b0;
    load_start = 1'b0;
    load_exponent = 1'b0;
    move_start = 1'b0;
    build_start = 1'b0;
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
          seq_start = 1'b1;
        end
        PAIR: begin
          seq_start = 1'b1;
          seq_last = cls + 5'd1;
          seq_pair = 1'b1;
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
          seq_start = 1'b1;
          seq_command = CMD_MOVE;
          seq_index = left;
        end
        MOVE_RECORD: begin
          move_start = 1'b1;
          seq_index = left;
        end
        LEFT: begin
          seq_start = 1'b1;
          seq_first = previous_start(mask, left);
          seq_last = group_end(mask, left);
          seq_pair = 1'b1;
          seq_index = previous_start(mask, left);
        end
        RIGHT: begin
          seq_start = right != 5'd31;
          seq_first = left;
          seq_last = group_end(mask, right);
          seq_pair = 1'b1;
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
  end

  // SEQUENCE
  // Every state gives its command once, then waits for the unit to finish.
  logic issued;
  logic step_done;

  assign issued = seq_start || prefix_start || load_start || move_start || build_start;
  assign step_done = waiting && !unit_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      waiting <= 1'b0;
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
          if (start) begin
            state <= PREFIX;
          end
        end
        PREFIX: begin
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
          if (step_done) begin
            cls <= cls + 5'd1;
            if (cls == 5'd24) begin
              cls <= '0;
              state <= PAIR;
            end
          end
        end
        PAIR: begin
          if (step_done) begin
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
            state <= BUILD;
          end else if (groups == 5'd1) begin
            state <= TOTAL_LOAD;
          end else begin
            state <= SCAN;
          end
        end
        BUILD: begin
          if (step_done) begin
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
            state <= MOVE;
          end
        end
        MOVE: begin
          if (step_done) begin
            state <= MOVE_RECORD;
          end
        end
        MOVE_RECORD: begin
          if (step_done) begin
            mask[next_start(mask, left)] <= 1'b0;
            groups <= groups - 5'd1;
            if (left == 5'd0) begin
              state <= RIGHT;
            end else begin
              state <= LEFT;
            end
          end
        end
        LEFT: begin
          if (step_done) begin
            state <= RIGHT;
          end
        end
        RIGHT: begin
          if (step_done || (!waiting && right == 5'd31)) begin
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

  // The right neighbour is looked up after the merge took its group out.
  assign right = next_start(mask, left);

  assign publish = state == PUBLISH;

  assign wr_req = state == INFO;
  assign wr_addr = build_base + 8'd38;
  assign wr_data = {8'd0, clip_used, 14'd0, kept, with_trial, 3'd0, shift_s, 3'd0, best_groups};

endmodule
