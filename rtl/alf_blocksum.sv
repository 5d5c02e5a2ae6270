// Block sums of the lanes and the target energy, held for the statistics update.
module alf_blocksum #(
  parameter int LANES = 18,
  parameter int PHASES = (90 + LANES - 1) / LANES
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                dif_valid,
  input  logic [2:0]                          dif_phase,
  input  logic                                dif_first,
  input  logic                                dif_last,
  input  logic [11:0]                         dif_e,
  input  logic [4:0]                          dif_class,
  input  logic                                dif_gather,
  input  logic                                dif_pic_start,
  input  logic                                dif_pic_end,

  input  logic [LANES-1:0][PHASES-1:0][27:0]  lane_sum,

  output logic                                sum_ready,
  output logic                                hold_valid,
  output logic [4:0]                          hold_class,
  output logic                                hold_pic_start,
  output logic                                hold_pic_end,
  output logic [90:0][27:0]                   hold_sum,
  input  logic                                hold_free
);

  // ENERGY SQUARER
  logic               energy_clk;
  logic               energy_enable;
  logic signed [11:0] target;
  logic               energy_valid_1;
  logic               energy_first_1;

  assign energy_enable = dif_valid && dif_phase == 3'd0;

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (energy_enable),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    target <= dif_e;
    energy_first_1 <= dif_first;
  end

  always_ff @(posedge clk) begin
    if (rst)
      energy_valid_1 <= 1'b0;
    else
      energy_valid_1 <= energy_enable;
  end

  logic signed [23:0] square;
  logic               energy_valid_2;
  logic               energy_first_2;
  logic               energy_load_3;
  logic               energy_add_3;

  alf_mul u_square (
    .clk     (clk),
    .a       (target),
    .b       (target),
    .product (square)
  );

  always_ff @(posedge clk) begin
    energy_first_2 <= energy_first_1;
    energy_add_3 <= !energy_first_2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_valid_2 <= 1'b0;
      energy_load_3 <= 1'b0;
    end else begin
      energy_valid_2 <= energy_valid_1;
      energy_load_3 <= energy_valid_2;
    end
  end

  logic        energy_acc_clk;
  logic [23:0] energy;

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_load_3),
    .test_enable (scan_en),
    .gclk        (energy_acc_clk)
  );

  always_ff @(posedge energy_acc_clk) begin
    energy <= (energy & {24{energy_add_3}}) + 24'(square);
  end

  // HAND-OFF TIMING
  // The take pulse of phase p comes one cycle after the lanes' last add of that phase.
  logic              take_1;
  logic              take_2;
  logic              take_3;
  logic [2:0]        take_phase_1;
  logic [2:0]        take_phase_2;
  logic [2:0]        take_phase_3;
  logic [PHASES-1:0] take_4;

  always_ff @(posedge clk) begin
    take_phase_1 <= dif_phase;
    take_phase_2 <= take_phase_1;
    take_phase_3 <= take_phase_2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_1 <= 1'b0;
      take_2 <= 1'b0;
      take_3 <= 1'b0;
      take_4 <= '0;
    end else begin
      take_1 <= dif_valid && dif_last && dif_gather;
      take_2 <= take_1;
      take_3 <= take_2;
      for (int p = 0; p < PHASES; p++) begin
        take_4[p] <= take_3 && take_phase_3 == 3'(p);
      end
    end
  end

  // HOLD REGISTER
  logic [23:0] energy_hold;

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    logic hold_clk;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (take_4[p]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      if (LANES * p + i < 90) begin : g_used
        logic [27:0] sum;

        always_ff @(posedge hold_clk) begin
          sum <= lane_sum[i][p];
        end

        assign hold_sum[LANES * p + i] = sum;
      end
    end

    if (p == 0) begin : g_energy
      always_ff @(posedge hold_clk) begin
        energy_hold <= energy;
      end
    end
  end

  assign hold_sum[90] = {4'd0, energy_hold};

  // BLOCK TAG
  // The tag is written while sample 15 is formed, which starts only with the hold empty.
  always_ff @(posedge clk) begin
    if (dif_valid && dif_last && dif_gather) begin
      hold_class <= dif_class;
      hold_pic_start <= dif_pic_start;
      hold_pic_end <= dif_pic_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else if (take_4[PHASES-1])
      hold_valid <= 1'b1;
    else if (hold_free)
      hold_valid <= 1'b0;
  end

  assign sum_ready = !hold_valid;

endmodule
