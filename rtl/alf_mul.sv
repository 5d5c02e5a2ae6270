// Signed 12x12 multiplier in two pipeline stages, Booth terms then the final add.
module alf_mul (
  input  logic               clk,
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  output logic signed [23:0] product
);

  // BOOTH TERMS
  // Radix-4 digits of b select 0, a or 2a, inverted for a negative digit. The
  // missing +1 of each inverted term is collected in one extra row.
  logic [12:0]      b_ext;
  logic [6:0][23:0] row;
  logic [5:0]       negative;

  assign b_ext = {b, 1'b0};

  for (genvar m = 0; m < 6; m++) begin : g_term
    logic        one;
    logic        two;
    logic [12:0] magnitude;
    logic [12:0] term;

    assign one = b_ext[2 * m + 1] ^ b_ext[2 * m];
    assign two = (b_ext[2 * m + 2] && !b_ext[2 * m + 1] && !b_ext[2 * m]) || (!b_ext[2 * m + 2] && b_ext[2 * m + 1] && b_ext[2 * m]);
    assign negative[m] = b_ext[2 * m + 2];
    assign magnitude = ({a, 1'b0} & {13{two}}) | ({a[11], a} & {13{one}});
    assign term = magnitude ^ {13{negative[m]}};
    assign row[m] = 24'($signed(term)) << (2 * m);
  end

  assign row[6] = {13'd0, negative[5], 1'b0, negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

  // CARRY-SAVE TREE
  logic [23:0] sum_1a;
  logic [23:0] carry_1a;
  logic [23:0] sum_1b;
  logic [23:0] carry_1b;
  logic [23:0] sum_2;
  logic [23:0] carry_2;
  logic [23:0] sum_3;
  logic [23:0] carry_3;
  logic [23:0] sum_4;
  logic [23:0] carry_4;

  assign sum_1a = row[0] ^ row[1] ^ row[2];
  assign carry_1a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_1b = row[3] ^ row[4] ^ row[5];
  assign carry_1b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum_2 = sum_1a ^ carry_1a ^ row[6];
  assign carry_2 = ((sum_1a & carry_1a) | (sum_1a & row[6]) | (carry_1a & row[6])) << 1;
  assign sum_3 = sum_2 ^ carry_2 ^ sum_1b;
  assign carry_3 = ((sum_2 & carry_2) | (sum_2 & sum_1b) | (carry_2 & sum_1b)) << 1;
  assign sum_4 = sum_3 ^ carry_3 ^ carry_1b;
  assign carry_4 = ((sum_3 & carry_3) | (sum_3 & carry_1b) | (carry_3 & carry_1b)) << 1;

  logic [23:0] sum_q;
  logic [23:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= sum_4;
    carry_q <= carry_4;
  end

  // FINAL ADD
  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
