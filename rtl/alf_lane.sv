// Multiply-accumulate lane forming one product of every phase of a sample.
module alf_lane #(
  parameter int LANES = 18,
  parameter int LANE = 0,
  parameter int PHASES = (90 + LANES - 1) / LANES
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         dif_valid,
  input  logic [2:0]                   dif_phase,
  input  logic                         dif_first,
  input  logic [11:0][11:0]            dif_d,
  input  logic [11:0]                  dif_e,

  output logic [PHASES-1:0][27:0]      acc_sum
);

  // PRODUCT TABLE
  // Operand index 12 selects the target.
  function automatic int first_operand(int n);
    int start;
    first_operand = n - 78;
    start = 0;
    for (int j = 0; j < 12; j++) begin
      if (n >= start && n < start + 12 - j)
        first_operand = j;
      start = start + 12 - j;
    end
  endfunction

  function automatic int second_operand(int n);
    int start;
    second_operand = 12;
    start = 0;
    for (int j = 0; j < 12; j++) begin
      if (n >= start && n < start + 12 - j)
        second_operand = j + n - start;
      start = start + 12 - j;
    end
  endfunction

  // OPERAND SELECT
  logic [12:0][11:0] values;
  logic [11:0]       select_a;
  logic [11:0]       select_b;
  logic              product_valid;

  assign values = {dif_e, dif_d};

  always_comb begin
    select_a = '0;
    select_b = '0;
    product_valid = 1'b0;
    for (int p = 0; p < PHASES; p++) begin
      if (LANES * p + LANE < 90 && dif_phase == 3'(p)) begin
        select_a = values[first_operand(LANES * p + LANE)];
        select_b = values[second_operand(LANES * p + LANE)];
        product_valid = 1'b1;
      end
    end
  end

  logic              operand_clk;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic              valid_1;
  logic [2:0]        phase_1;
  logic              first_1;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (dif_valid),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= select_a;
    operand_b <= select_b;
    phase_1 <= dif_phase;
    first_1 <= dif_first;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= dif_valid && product_valid;
  end

  // MULTIPLY
  logic signed [23:0] product;
  logic               valid_2;
  logic [2:0]         phase_2;
  logic               first_2;
  logic [PHASES-1:0]  load_3;
  logic [PHASES-1:0]  add_3;

  alf_mul u_mul (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  always_ff @(posedge clk) begin
    phase_2 <= phase_1;
    first_2 <= first_1;
    for (int p = 0; p < PHASES; p++) begin
      add_3[p] <= phase_2 == 3'(p) && !first_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      load_3 <= '0;
    end else begin
      valid_2 <= valid_1;
      for (int p = 0; p < PHASES; p++) begin
        load_3[p] <= valid_2 && phase_2 == 3'(p);
      end
    end
  end

  // ACCUMULATE
  // Only the phase select and the add sit in front of the accumulators, which are
  // loaded through their clock gates instead of a hold multiplexer.
  logic [27:0] accumulated;
  logic [27:0] sum;

  always_comb begin
    accumulated = '0;
    for (int p = 0; p < PHASES; p++) begin
      accumulated = accumulated | (acc_sum[p] & {28{add_3[p]}});
    end
  end

  assign sum = accumulated + 28'(product);

  for (genvar p = 0; p < PHASES; p++) begin : g_acc
    if (LANES * p + LANE < 90) begin : g_used
      logic        acc_clk;
      logic [27:0] acc;

      clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (load_3[p]),
        .test_enable (scan_en),
        .gclk        (acc_clk)
      );

      always_ff @(posedge acc_clk) begin
        acc <= sum;
      end

      assign acc_sum[p] = acc;
    end else begin : g_unused
      assign acc_sum[p] = '0;
    end
  end

endmodule
