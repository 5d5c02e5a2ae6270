// Block classifier computing class and transpose from the window rows as they arrive.
module alf_classify (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            beat_valid,
  input  logic [9:0][9:0] beat_row,
  input  logic [3:0]      beat_index,

  output logic            cls_done,
  output logic            cls_valid,
  output logic [4:0]      cls_class,
  output logic [1:0]      cls_transpose
);

  // TABLES
  function automatic logic [2:0] activity_class(logic [3:0] activity);
    case (activity)
      4'd0:    return 3'd0;
      4'd1:    return 3'd1;
      4'd2,
      4'd3,
      4'd4,
      4'd5,
      4'd6:    return 3'd2;
      4'd15:   return 3'd4;
      default: return 3'd3;
    endcase
  endfunction

  function automatic logic [1:0] transpose_of(logic [2:0] index);
    case (index)
      3'd1,
      3'd6:    return 2'd1;
      3'd3,
      3'd4:    return 2'd2;
      3'd5,
      3'd7:    return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // LAPLACIAN ARITHMETIC
  function automatic logic [11:0] laplacian(logic [9:0] centre, logic [9:0] first, logic [9:0] second);
    return {1'b0, centre, 1'b0} - {2'b00, first} - {2'b00, second};
  endfunction

  // A magnitude is taken as the inverted value plus the sign, so the sign joins
  // the multi-operand sum instead of needing an incrementer of its own.
  function automatic logic [16:0] magnitude_part(logic [11:0] value);
    return 17'(value[10:0] ^ {11{value[11]}}) + 17'(value[11]);
  endfunction

  // Strength of a direction pair, high >= low
  function automatic logic [1:0] strength(logic [16:0] high, logic [16:0] low);
    logic [20:0] nine_low;
    nine_low = {low, 3'b000} + 21'(low);
    if ({3'b000, high, 1'b0} > nine_low)
      return 2'd2;
    if ({1'b0, high} > {low, 1'b0})
      return 2'd1;
    return 2'd0;
  endfunction

  // ROW HISTORY
  // With row i in the input register, rows i-2 and i-1 are held here.
  logic [9:0][9:0] row_above;
  logic [9:0][9:0] row_centre;
  logic            history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (beat_valid && beat_index < 4'd9),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk) begin
    row_above <= row_centre;
    row_centre <= beat_row;
  end

  // LAPLACIANS
  // Row i-1 is summed at columns 1, 3, 5, 7 when it is odd and at 2, 4, 6, 8
  // when it is even, so the three rows are shifted by one column for odd i.
  logic            row_step;
  logic            shift;
  logic [8:0][9:0] above;
  logic [8:0][9:0] centre;
  logic [8:0][9:0] below;

  assign row_step = beat_valid && beat_index >= 4'd2 && beat_index <= 4'd9;

  // The column shift is registered here from the parity of the next beat
  // index, so the wide select does not load the input buffer's counter. After
  // a short block ending on an even beat it is wrong for the next beat 0,
  // which forms no Laplacians.
  always_ff @(posedge clk)
    shift <= beat_index[0] ^ beat_valid;

  for (genvar x = 0; x < 9; x++) begin : g_shift
    assign above[x] = shift ? row_above[x + 1] : row_above[x];
    assign centre[x] = shift ? row_centre[x + 1] : row_centre[x];
    assign below[x] = shift ? beat_row[x + 1] : beat_row[x];
  end

  logic            lap_valid;
  logic            lap_final;
  logic [3:0][3:0][11:0] lap;        // signed, direction V, H, D0, D1 by position
  logic            lap_clk;

  clock_gate u_lap_gate (
    .clk         (clk),
    .enable      (row_step),
    .test_enable (scan_en),
    .gclk        (lap_clk)
  );

  always_ff @(posedge lap_clk) begin
    for (int m = 0; m < 4; m++) begin
      lap[0][m] <= laplacian(centre[2 * m + 1], above[2 * m + 1], below[2 * m + 1]);
      lap[1][m] <= laplacian(centre[2 * m + 1], centre[2 * m], centre[2 * m + 2]);
      lap[2][m] <= laplacian(centre[2 * m + 1], above[2 * m], below[2 * m + 2]);
      lap[3][m] <= laplacian(centre[2 * m + 1], above[2 * m + 2], below[2 * m]);
    end
    lap_final <= beat_index == 4'd9;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lap_valid <= 1'b0;
    else
      lap_valid <= row_step;
  end

  // GRADIENT SUMS
  // The sums are cleared by row 1 of a block, a cycle before its first
  // Laplacians, which keeps the clear out of the adder path.
  logic [3:0][16:0] sums;
  logic             sums_clear;
  logic             sums_valid;
  logic             sums_clk;

  assign sums_clear = beat_valid && beat_index == 4'd1;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (lap_valid || sums_clear),
    .test_enable (scan_en),
    .gclk        (sums_clk)
  );

  for (genvar d = 0; d < 4; d++) begin : g_sum
    always_ff @(posedge sums_clk) begin
      if (sums_clear)
        sums[d] <= 17'd0;
      else
        sums[d] <= sums[d] + magnitude_part(lap[d][0]) + magnitude_part(lap[d][1])
                   + magnitude_part(lap[d][2]) + magnitude_part(lap[d][3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      sums_valid <= 1'b0;
    else
      sums_valid <= lap_valid && lap_final;
  end

  // DIRECTIONS AND ACTIVITY
  logic        vertical;       // sumV > sumH
  logic        diag_zero;      // sumD0 > sumD1
  logic [16:0] hv_high;
  logic [16:0] hv_low;
  logic [16:0] diag_high;
  logic [16:0] diag_low;
  logic [10:0] activity_sum;
  logic [3:0]  activity;
  logic        order_valid;
  logic        order_clk;

  assign activity_sum = 11'(({1'b0, sums[0]} + {1'b0, sums[1]}) >> 8);

  assign vertical = sums[0] > sums[1];
  assign diag_zero = sums[2] > sums[3];
  assign hv_high = vertical ? sums[0] : sums[1];
  assign hv_low = vertical ? sums[1] : sums[0];
  assign diag_high = diag_zero ? sums[2] : sums[3];
  assign diag_low = diag_zero ? sums[3] : sums[2];

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (sums_valid),
    .test_enable (scan_en),
    .gclk        (order_clk)
  );

  logic        block_vertical;
  logic        block_diag_zero;
  logic [16:0] block_hv_high;
  logic [16:0] block_hv_low;
  logic [16:0] block_diag_high;
  logic [16:0] block_diag_low;

  always_ff @(posedge order_clk) begin
    block_vertical <= vertical;
    block_diag_zero <= diag_zero;
    block_hv_high <= hv_high;
    block_hv_low <= hv_low;
    block_diag_high <= diag_high;
    block_diag_low <= diag_low;
    activity <= activity_sum > 11'd15 ? 4'd15 : activity_sum[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      order_valid <= 1'b0;
    else
      order_valid <= sums_valid;
  end

  // CROSS PRODUCTS
  // One multiplier forms diag_high * hv_low and then hv_high * diag_low. Its
  // factor registers load the first pair with the order registers and the
  // second pair a cycle later. The order registers hold still meanwhile,
  // since the next block's sums are ten cycles away. The low factor is cut
  // into 2-bit slices, so the first stage is one short add per slice and the
  // second stage sums the slices.
  localparam int SLICE_BITS = 2;
  localparam int SLICES = (17 + SLICE_BITS - 1) / SLICE_BITS;

  logic [16:0]                                factor_high;
  logic [16:0]                                factor_low;
  logic [SLICES*SLICE_BITS-1:0]               low_padded;
  logic                                       factor_clk;
  logic                                       second_step;
  logic [SLICES-1:0][SLICE_BITS+16:0]         part;
  logic [33:0]                                product;
  logic [33:0]                                diag_product;   // diag_high * hv_low
  logic [33:0]                                hv_product;     // hv_high * diag_low
  logic [1:0]                                 hv_strength;
  logic [1:0]                                 diag_strength;
  logic                                       part_clk;
  logic                                       diag_clk;
  logic                                       hv_clk;
  logic                                       product_valid;
  logic                                       pick_valid;

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (sums_valid || order_valid),
    .test_enable (scan_en),
    .gclk        (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_high <= sums_valid ? diag_high : block_hv_high;
    factor_low <= sums_valid ? hv_low : block_diag_low;
  end

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (order_valid || second_step),
    .test_enable (scan_en),
    .gclk        (part_clk)
  );

  assign low_padded = (SLICES * SLICE_BITS)'(factor_low);

  always_ff @(posedge part_clk) begin
    for (int k = 0; k < SLICES; k++)
      part[k] <= factor_high * low_padded[SLICE_BITS * k +: SLICE_BITS];
    hv_strength <= strength(block_hv_high, block_hv_low);
    diag_strength <= strength(block_diag_high, block_diag_low);
  end

  always_comb begin
    product = 34'd0;
    for (int k = 0; k < SLICES; k++)
      product = product + (34'(part[k]) << (SLICE_BITS * k));
  end

  clock_gate u_diag_gate (
    .clk         (clk),
    .enable      (second_step),
    .test_enable (scan_en),
    .gclk        (diag_clk)
  );

  always_ff @(posedge diag_clk)
    diag_product <= product;

  clock_gate u_hv_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (hv_clk)
  );

  always_ff @(posedge hv_clk)
    hv_product <= product;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_step <= 1'b0;
      product_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      second_step <= order_valid;
      product_valid <= second_step;
      pick_valid <= product_valid;
    end
  end

  // CLASS AND TRANSPOSE
  logic       diag_main;
  logic [1:0] class_strength;
  logic [2:0] class_group;
  logic [2:0] transpose_index;
  logic [4:0] class_next;

  always_comb begin
    diag_main = diag_product > hv_product;
    class_strength = diag_main ? diag_strength : hv_strength;
    if (diag_main)
      transpose_index = {!block_diag_zero, 1'b0, !block_vertical};
    else
      transpose_index = {!block_vertical, 1'b1, !block_diag_zero};
    class_group = {!diag_main, 1'b0} + 3'(class_strength);
    class_next = 5'(activity_class(activity));
    if (class_strength != 2'd0)
      class_next = class_next + 5'd5 * 5'(class_group);
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      cls_class <= class_next;
      cls_transpose <= transpose_of(transpose_index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cls_done <= 1'b0;
      cls_valid <= 1'b0;
    end else begin
      cls_done <= pick_valid;
      if (pick_valid)
        cls_valid <= 1'b1;
    end
  end

endmodule
