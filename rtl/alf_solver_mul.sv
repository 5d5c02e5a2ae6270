// Radix-4 Booth multiplier stage: 33x33 signed product as four carry-save rows.
module alf_solver_mul (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              enable,      // operands valid
  input  logic [32:0]       a,
  input  logic [32:0]       b,
  input  logic              negate,      // gives -a*b
  output logic [3:0][67:0]  rows         // one cycle later, sum is the product mod 2^68
);

  // Each partial product keeps 35 bits with its sign bit inverted, and the
  // constant below restores the sign extension of all 17 rows at once. The
  // constant has bits only above bit 33, so it shares a row with the +1 of
  // the negated digits.
  localparam logic [67:0] SIGN_FIX = 68'hA_AAAA_AAAC_0000_0000;

  // Carry-save adder of three rows, carry in the upper half of the result.
  function automatic logic [135:0] compress(input logic [67:0] x, input logic [67:0] y, input logic [67:0] z);
    compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // BOOTH DIGITS
  logic [33:0]        b_ext;
  logic [34:0]        a_ext;
  logic [17:0][67:0]  level0;
  logic [67:0]        digit_signs;

  assign b_ext = {b[32], b};
  assign a_ext = {{2{a[32]}}, a};

  always_comb begin
    digit_signs = SIGN_FIX;
    for (int i = 0; i < 17; i++) begin
      logic        low;
      logic        one;
      logic        two;
      logic        negative;
      logic [34:0] magnitude;
      logic [34:0] partial;
      low = (i == 0) ? 1'b0 : b_ext[2 * i - 1];
      one = b_ext[2 * i] ^ low;
      two = (b_ext[2 * i + 1] && !b_ext[2 * i] && !low) || (!b_ext[2 * i + 1] && b_ext[2 * i] && low);
      negative = b_ext[2 * i + 1] ^ negate;
      magnitude = one ? a_ext : (two ? {a_ext[33:0], 1'b0} : '0);
      partial = negative ? ~magnitude : magnitude;
      level0[i] = 68'({!partial[34], partial[33:0]}) << (2 * i);
      digit_signs[2 * i] = negative;
    end
    level0[17] = digit_signs;
  end

  // CARRY-SAVE TREE, 18 ROWS TO 4
  logic [11:0][67:0] level1;
  logic [7:0][67:0]  level2;
  logic [5:0][67:0]  level3;
  logic [3:0][67:0]  level4;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = compress(level0[3 * g], level0[3 * g + 1], level0[3 * g + 2]);
    end
    for (int g = 0; g < 4; g++) begin
      {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      {level4[2 * g + 1], level4[2 * g]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end
  end

  logic gclk_rows;

  clock_gate u_gate_rows (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk_rows)
  );

  always_ff @(posedge gclk_rows) begin
    rows <= level4;
  end

endmodule
