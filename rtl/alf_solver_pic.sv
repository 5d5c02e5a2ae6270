// Picture controller: settings snapshot, clip-index trial, pictures in flight, bank order and picture-end hold.
module alf_solver_pic (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Front
  input  logic        pic_start_req,
  input  logic        pic_end_req,
  input  logic        frame_error,
  output logic        pic_clip_valid,
  output logic [23:0] pic_clip,
  input  logic        pic_clip_take,
  output logic        hold_release,

  // Settings and host
  output logic        snap_req,
  input  logic        snap_valid,
  input  logic [1:0]  snap_ctrl,
  input  logic [31:0] snap_lambda,
  input  logic [23:0] snap_clip,
  input  logic        release_pulse,
  input  logic        cfg_in_reset,
  output logic        wait_release,

  // Banks
  input  logic [1:0]  bank_closed,
  output logic [1:0]  bank_release,

  // Solve
  output logic        solve_start,
  output logic        solve_bank,
  output logic [31:0] solve_lambda,
  output logic [23:0] solve_clip,
  output logic        solve_trial,
  input  logic [31:0] ratio,
  output logic        kept,
  input  logic        publish
);

  localparam int DEPTH = 3;

  // PICTURES IN FLIGHT
  // A picture gets its entry when its snapshot arrives. The oldest entry is
  // the one solved, and only the newest can still be gathering.
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][1:0]   entry_ctrl;
  logic [DEPTH-1:0]        entry_hold;
  logic [DEPTH-1:0][31:0]  entry_lambda;
  logic [DEPTH-1:0][23:0]  entry_clip;
  logic [DEPTH-1:0]        entry_trial;
  logic [1:0]              head;
  logic [1:0]              tail;          // next free entry
  logic [1:0]              newest;
  logic [1:0]              count;
  logic                    open;          // newest entry still gathering

  assign newest = (tail == 2'd0) ? 2'(DEPTH - 1) : tail - 2'd1;

  // TRIAL STATE
  typedef enum logic [1:0] {
    TRIAL_NONE,
    TRIAL_WAITING,
    TRIAL_ACTIVE
  } trial_t;

  trial_t      trial_state;
  logic [23:0] current_clip;
  logic        current_valid;
  logic [23:0] trial_clip;
  logic [4:0]  trial_pointer;
  logic [31:0] reference;
  logic        reference_valid;
  logic [1:0]  trial_entry;      // entry of the picture that took the active trial

  // START DECISION
  // A start that was dropped before its snapshot arrived still takes its
  // decision, which uses up a waiting trial. A live start that follows it in
  // the same snapshot then finds no trial waiting.
  logic        snap_trial_en;
  logic        decide_dead;
  logic        decide_live;
  trial_t      state_before;
  logic [23:0] start_current;
  logic [23:0] start_clip;
  logic        start_with_trial;
  trial_t      start_state;

  assign snap_trial_en = snap_ctrl[1];

  always_comb begin
    if (decide_dead && trial_state == TRIAL_WAITING) begin
      state_before = TRIAL_NONE;
    end else begin
      state_before = trial_state;
    end
  end

  always_comb begin
    start_current = current_valid ? current_clip : snap_clip;
    start_clip = start_current;
    start_with_trial = 1'b0;
    start_state = state_before;
    if (!snap_trial_en) begin
      start_current = snap_clip;
      start_clip = snap_clip;
      start_state = TRIAL_NONE;
    end else if (decide_live && state_before == TRIAL_WAITING) begin
      start_clip = trial_clip;
      start_with_trial = 1'b1;
      start_state = TRIAL_ACTIVE;
    end
  end

  // SNAPSHOT REQUESTS
  // One request is out at a time, and one start waits behind it. A start
  // and a framing error, or a later start, drop the live picture whether it
  // is gathering, waiting or out for its snapshot, unless its last block
  // has already come. A dropped start is kept as dead until its decision is
  // taken, and a start that comes with a framing error is dead at once.
  logic snap_out;
  logic snap_got;           // snapshot data held by the register port
  logic out_live;
  logic out_dead;
  logic wait_live;
  logic wait_dead;
  logic closed_early;       // the live start's last block came before its entry
  logic room;
  logic drop;
  logic drop_start;         // drops the live start that has no entry yet
  logic snap_arrive;
  logic snap_send;
  logic drop_open;

  assign room = count < 2'(DEPTH);
  assign drop = pic_start_req || frame_error;
  assign snap_arrive = snap_got && !publish;
  assign snap_send = !snap_out && (wait_live || wait_dead) && (room || !wait_live);
  assign drop_start = drop && !closed_early;
  assign drop_open = drop && open;
  assign decide_live = out_live && !drop_start;
  assign decide_dead = out_dead || (out_live && drop_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= snap_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_out <= 1'b0;
      snap_got <= 1'b0;
      out_live <= 1'b0;
      out_dead <= 1'b0;
      wait_live <= 1'b0;
      wait_dead <= 1'b0;
      closed_early <= 1'b0;
    end else begin
      if (snap_valid && snap_out) begin
        snap_got <= 1'b1;
      end

      if (snap_send) begin
        snap_out <= 1'b1;
        out_live <= wait_live && !drop_start;
        out_dead <= wait_dead || (wait_live && drop_start);
        wait_live <= 1'b0;
        wait_dead <= 1'b0;
      end else begin
        out_live <= decide_live;
        out_dead <= decide_dead;
        wait_live <= wait_live && !drop_start;
        wait_dead <= wait_dead || (wait_live && drop_start);
      end

      if (snap_arrive) begin
        snap_out <= 1'b0;
        snap_got <= 1'b0;
        out_live <= 1'b0;
        out_dead <= 1'b0;
      end

      if (pic_start_req) begin
        closed_early <= 1'b0;
        if (frame_error) begin
          wait_dead <= 1'b1;
        end else begin
          wait_live <= 1'b1;
        end
      end

      if (pic_end_req && (wait_live || out_live)) begin
        closed_early <= 1'b1;
      end
    end
  end

  // ENTRIES
  logic push;
  logic pop;
  logic close_open;
  logic solving;
  logic head_closed;

  assign push = snap_arrive && decide_live;
  assign close_open = pic_end_req && open;
  assign head_closed = entry_valid[head] && !(open && head == newest);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gclk_entry;
    logic load_entry;

    assign load_entry = push && tail == 2'(e);

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (load_entry),
      .test_enable (scan_en),
      .gclk        (gclk_entry)
    );

    logic [1:0]  ctrl;
    logic [31:0] lambda;
    logic [23:0] clip;
    logic        trial;

    always_ff @(posedge gclk_entry) begin
      ctrl <= snap_ctrl;
      lambda <= snap_lambda;
      clip <= start_clip;
      trial <= start_with_trial;
    end

    assign entry_ctrl[e] = ctrl;
    assign entry_hold[e] = ctrl[0];
    assign entry_lambda[e] = lambda;
    assign entry_clip[e] = clip;
    assign entry_trial[e] = trial;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      open <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[tail] <= 1'b1;
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
        open <= !closed_early && !pic_end_req;
      end
      if (drop_open) begin
        entry_valid[newest] <= 1'b0;
        tail <= newest;
        open <= 1'b0;
      end else if (close_open) begin
        open <= 1'b0;
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      count <= count + 2'(push) - 2'(drop_open) - 2'(pop);
    end
  end

  // The front waits at the first block for the clip set.
  always_ff @(posedge clk) begin
    if (rst) begin
      pic_clip_valid <= 1'b0;
    end else if (push) begin
      pic_clip_valid <= 1'b1;
    end else if (pic_clip_take || drop_open) begin
      pic_clip_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pic_clip <= start_clip;
    end
  end

  // TRIAL UPDATES
  // The start decision, a drop and the end of a solve change the trial
  // state. A snapshot that arrives with a publication is taken one cycle
  // later, so the solve is always applied first.
  logic        solved_trial;
  logic        solved_trial_en;
  logic [23:0] solved_clip;
  logic        trial_begin;
  logic [4:0]  found_position;
  logic [23:0] found_clip;
  logic        dropped_trial;

  logic [1:0] head_ctrl;
  logic       newest_hold;

  assign head_ctrl = entry_ctrl[head];
  assign newest_hold = entry_hold[newest];
  assign solved_trial = entry_trial[head];
  assign solved_trial_en = head_ctrl[1];
  assign solved_clip = entry_clip[head];
  // Only the picture that took the active trial judges it: a picture whose
  // trial was cancelled can be solved while a newer trial is active.
  logic solved_active;

  assign solved_active = solved_trial && trial_state == TRIAL_ACTIVE && trial_entry == head;
  assign kept = solved_active && ratio < reference;

  // Search of the trial order from the pointer, over the clip set that the
  // solve leaves current. A step up fails only at index 3, where the step
  // down of the same coefficient follows, and a step down fails only at 0,
  // so the first valid position is at most two places on. The index fields
  // are moved with plain shifts, since a variable part select written into
  // a wider vector is simulated wrongly from the synthesized netlist.
  logic [23:0]      next_current;
  logic [2:0][4:0]  position;
  logic [2:0][4:0]  field;           // bit offset of the coefficient's index
  logic [2:0][1:0]  index;
  logic [2:0][1:0]  stepped;
  logic [1:0]       possible;
  logic [2:0][23:0] candidate;

  assign next_current = kept ? solved_clip : current_clip;

  for (genvar step = 0; step < 3; step++) begin : g_step
    assign position[step] = (trial_pointer + 5'(step) >= 5'd24) ? trial_pointer + 5'(step) - 5'd24 : trial_pointer + 5'(step);
    assign field[step] = {position[step][4:1], 1'b0};
    assign index[step] = 2'(next_current >> field[step]);
    assign stepped[step] = position[step][0] ? index[step] - 2'd1 : index[step] + 2'd1;
    assign candidate[step] = (next_current & ~(24'd3 << field[step])) | (24'(stepped[step]) << field[step]);
  end

  assign possible[0] = position[0][0] ? index[0] != 2'd0 : index[0] != 2'd3;
  assign possible[1] = position[1][0] ? index[1] != 2'd0 : index[1] != 2'd3;

  always_comb begin
    if (possible[0]) begin
      found_position = position[0];
      found_clip = candidate[0];
    end else if (possible[1]) begin
      found_position = position[1];
      found_clip = candidate[1];
    end else begin
      found_position = position[2];
      found_clip = candidate[2];
    end
  end

  trial_t state_after;
  logic   reference_after;

  always_comb begin
    if (solved_active) begin
      state_after = TRIAL_NONE;
    end else begin
      state_after = trial_state;
    end
  end

  assign reference_after = solved_trial ? reference_valid : 1'b1;
  assign trial_begin = publish && solved_trial_en && state_after == TRIAL_NONE && reference_after;
  assign dropped_trial = drop_open && entry_trial[newest];

  always_ff @(posedge clk) begin
    if (rst) begin
      trial_state <= TRIAL_NONE;
      current_valid <= 1'b0;
      reference_valid <= 1'b0;
      trial_pointer <= '0;
      trial_entry <= '0;
    end else begin
      if (snap_arrive) begin
        current_valid <= 1'b1;
        current_clip <= start_current;
        trial_state <= start_state;
      end
      if (push && start_with_trial) begin
        trial_entry <= tail;
      end
      if (dropped_trial) begin
        trial_state <= TRIAL_NONE;
      end
      if (publish) begin
        if (trial_begin) begin
          trial_state <= TRIAL_WAITING;
        end else begin
          trial_state <= state_after;
        end
        reference_valid <= reference_after;
        if (kept) begin
          current_clip <= solved_clip;
        end
        if (kept || !solved_trial) begin
          reference <= ratio;
        end
      end
      if (trial_begin) begin
        trial_clip <= found_clip;
        trial_pointer <= (found_position == 5'd23) ? 5'd0 : found_position + 5'd1;
      end
    end
  end

  // BANKS
  // Banks close in picture order, so the first bank to close is solved first.
  logic [1:0] closed_seen;
  logic       first_bank;
  logic       bank_queued;
  logic       second_bank;
  logic       second_queued;
  logic       rise0;
  logic       rise1;

  assign rise0 = bank_closed[0] && !closed_seen[0];
  assign rise1 = bank_closed[1] && !closed_seen[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_seen <= '0;
      bank_queued <= 1'b0;
      second_queued <= 1'b0;
    end else begin
      closed_seen <= bank_closed;
      if (pop) begin
        bank_queued <= second_queued || rise0 || rise1;
        first_bank <= second_queued ? second_bank : rise1;
        second_queued <= 1'b0;
      end else if (rise0 || rise1) begin
        if (bank_queued) begin
          second_queued <= 1'b1;
          second_bank <= rise1;
        end else begin
          bank_queued <= 1'b1;
          first_bank <= rise1;
        end
      end
    end
  end

  // SOLVE
  always_ff @(posedge clk) begin
    if (rst) begin
      solving <= 1'b0;
    end else if (solve_start) begin
      solving <= 1'b1;
    end else if (publish) begin
      solving <= 1'b0;
    end
  end

  assign solve_start = !solving && head_closed && bank_queued;
  assign solve_bank = first_bank;
  assign solve_lambda = entry_lambda[head];
  assign solve_clip = entry_clip[head];
  assign solve_trial = entry_trial[head];
  assign pop = publish;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_release <= '0;
    end else begin
      bank_release <= publish ? (first_bank ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  // PICTURE-END HOLD
  // Without HOLD_EN the hold ends as soon as the picture's settings are known
  // to have it clear. With it, the hold ends after the publication and a
  // later RELEASE, or at once while the configuration domain is in reset.
  logic release_now;
  logic early_release;

  assign early_release = (close_open && !newest_hold) || (push && (closed_early || pic_end_req) && !snap_ctrl[0]);
  assign release_now = wait_release && (release_pulse || cfg_in_reset);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_release <= 1'b0;
      hold_release <= 1'b0;
    end else begin
      hold_release <= early_release || release_now;
      if (publish && head_ctrl[0]) begin
        wait_release <= 1'b1;
      end else if (release_now) begin
        wait_release <= 1'b0;
      end
    end
  end

endmodule
