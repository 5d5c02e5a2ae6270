// Arithmetic pipeline of the solver: operand select, multiply, accumulate, scale and write-back.
module alf_solver_dp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Slot issued this cycle
  input  logic        issue,
  input  logic        issue_prod,
  input  logic        issue_latch,
  input  logic [3:0]  issue_asel,
  input  logic [3:0]  issue_bsel,
  input  logic [3:0]  issue_idx,
  input  logic [3:0]  issue_idx2,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_sub,
  input  logic        issue_round,     // accumulator starts at 2^16 - 1
  input  logic [2:0]  issue_shsel,
  input  logic        issue_sat,
  input  logic        issue_force,
  input  logic [3:0]  issue_dest,
  input  logic [4:0]  issue_row,
  input  logic [7:0]  issue_waddr,

  // Read address check against writes in flight
  input  logic [7:0]  check_addr,
  output logic        check_hit,

  // Memory read data
  input  logic        rdq_load,        // a read was issued in the previous cycle
  input  logic [63:0] sm_rd,
  output logic [63:0] rd_q,

  // Memory write request, always granted
  output logic        wr_req,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,

  // Picture constants
  input  logic [4:0]  shift_s,
  input  logic [4:0]  group_count,
  input  logic [31:0] lambda,

  // Status and results
  input  logic        regs_clear,
  input  logic        coeff_clear,
  output logic [11:0] regs_valid,
  output logic        busy,
  output logic        div_busy,
  output logic [95:0] coeffs,
  output logic        improved,
  output logic [4:0]  best_pair,
  output logic [31:0] ratio
);

  // DESTINATIONS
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

  // OPERAND SOURCES
  // Upper halves of wide values come doubled, to be multiplied by 2^31.
  localparam logic [3:0] A_RD_LO    = 4'd0;
  localparam logic [3:0] A_RD_HI    = 4'd1;
  localparam logic [3:0] A_RD_LOU   = 4'd2;
  localparam logic [3:0] A_REG      = 4'd3;
  localparam logic [3:0] A_GROUPS   = 4'd4;
  localparam logic [3:0] A_RATE_LO  = 4'd5;
  localparam logic [3:0] A_RATE_HI2 = 4'd6;
  localparam logic [3:0] A_BEST_LO  = 4'd7;
  localparam logic [3:0] A_BEST_HI2 = 4'd8;
  localparam logic [3:0] A_RD_HI2   = 4'd9;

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

  localparam logic [2:0] SH_16    = 3'd1;
  localparam logic [2:0] SH_S     = 3'd2;
  localparam logic [2:0] SH_RECIP = 3'd3;
  localparam logic [2:0] SH_PIVOT = 3'd4;

  // STAGE CONTROL
  // s1 memory access, s2 operand select, s3 Booth rows, s4 accumulate,
  // s5 carry-propagate add, s6 scale, s7 write-back.
  logic [7:1]       stage_valid;
  logic [4:1]       stage_prod;
  logic [7:1]       stage_last;
  logic [7:1][3:0]  stage_dest;
  logic [7:1][7:0]  stage_waddr;
  logic [7:1][4:0]  stage_row;
  logic [7:1]       stage_force;
  logic [6:1]       stage_sat;
  logic [4:1]       stage_first;
  logic [3:1]       stage_sub;
  logic [4:1]       stage_round;
  logic [3:0]       s1_asel;
  logic [3:0]       s1_bsel;
  logic [3:0]       s1_idx;
  logic [3:0]       s1_idx2;
  logic [2:0]       s1_shsel;
  logic             s1_latch;
  logic [3:0]       s2_asel;
  logic [3:0]       s2_bsel;
  logic [3:0]       s2_idx;
  logic [2:0]       s2_shsel;
  logic             s2_latch;
  logic [5:0]       s3_shift;
  logic [5:0]       s4_shift;
  logic [5:0]       s5_shift;
  logic [5:0]       s6_shift;
  logic [5:0]       shift_amount;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_prod <= '0;
      stage_last <= '0;
      s1_latch <= 1'b0;
      s2_latch <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:1], issue};
      stage_prod <= {stage_prod[3:1], issue && issue_prod};
      stage_last <= {stage_last[6:1], issue && issue_last};
      s1_latch <= issue && issue_latch;
      s2_latch <= s1_latch;
    end
  end

  always_ff @(posedge clk) begin
    stage_dest <= {stage_dest[6:1], issue_dest};
    stage_waddr <= {stage_waddr[6:1], issue_waddr};
    stage_row <= {stage_row[6:1], issue_row};
    stage_force <= {stage_force[6:1], issue_force};
    stage_sat <= {stage_sat[5:1], issue_sat};
    stage_first <= {stage_first[3:1], issue_first};
    stage_sub <= {stage_sub[2:1], issue_sub};
    stage_round <= {stage_round[3:1], issue_round};
    s1_asel <= issue_asel;
    s1_bsel <= issue_bsel;
    s1_idx <= issue_idx;
    s1_idx2 <= issue_idx2;
    s1_shsel <= issue_shsel;
    s2_asel <= s1_asel;
    s2_bsel <= s1_bsel;
    s2_idx <= s1_idx;
    s2_shsel <= s1_shsel;
    s3_shift <= shift_amount;
    s4_shift <= s3_shift;
    s5_shift <= s4_shift;
    s6_shift <= s5_shift;
  end

  // READ DATA
  logic gclk_rd;

  clock_gate u_gate_rd (
    .clk         (clk),
    .enable      (rdq_load),
    .test_enable (scan_en),
    .gclk        (gclk_rd)
  );

  always_ff @(posedge gclk_rd) begin
    rd_q <= sm_rd;
  end

  // WORKING REGISTERS
  logic [11:0][31:0] regs;
  logic [11:0][7:0]  coef;
  logic [11:0]       pivot_ok;
  logic [31:0]       latch_q;

  assign coeffs = coef;

  always_ff @(posedge clk) begin
    if (s2_latch) begin
      latch_q <= rd_q[31:0];
    end
  end

  // Coefficient products of the distortion are formed one stage early.
  logic signed [7:0]  coef_j;
  logic signed [7:0]  coef_k;
  logic signed [15:0] coef_product;
  logic signed [16:0] coef_term;
  logic signed [7:0]  coef_single;

  assign coef_j = coef[s1_idx];
  assign coef_k = coef[s1_idx2];
  assign coef_product = coef_j * coef_k;

  always_ff @(posedge clk) begin
    coef_term <= (s1_idx == s1_idx2) ? 17'(coef_product) : (17'(coef_product) <<< 1);
    coef_single <= coef_j;
  end

  // OPERAND SELECT
  logic [31:0] reg_read;
  logic [32:0] op_a;
  logic [32:0] op_b;
  logic [5:0]  pivot_len;
  logic [4:0]  recip_len;
  logic [50:0] rate_q;
  logic [61:0] best_q;
  logic [31:0] recip;

  assign reg_read = regs[s2_idx];

  always_comb begin
    case (s2_asel)
      A_RD_LO:    op_a = {rd_q[31], rd_q[31:0]};
      A_RD_HI:    op_a = {rd_q[63], rd_q[63:32]};
      A_RD_LOU:   op_a = {1'b0, rd_q[31:0]};
      A_REG:      op_a = {reg_read[31], reg_read};
      A_GROUPS:   op_a = {14'd0, group_count, 14'd0};
      A_RATE_LO:  op_a = {1'b0, rate_q[31:0]};
      A_RATE_HI2: op_a = {13'd0, rate_q[50:32], 1'b0};
      A_BEST_LO:  op_a = {1'b0, best_q[31:0]};
      A_BEST_HI2: op_a = {{2{best_q[61]}}, best_q[61:32], 1'b0};
      A_RD_HI2:   op_a = {rd_q[63:32], 1'b0};
      default:    op_a = '0;
    endcase
  end

  always_comb begin
    case (s2_bsel)
      B_LATCH:  op_b = {latch_q[31], latch_q};
      B_REG:    op_b = {reg_read[31], reg_read};
      B_RECIP:  op_b = {1'b0, recip};
      B_RD_HIU: op_b = {1'b0, rd_q[63:32]};
      B_2P16:   op_b = 33'h0_0001_0000;
      B_2P14:   op_b = 33'h0_0000_4000;
      B_ONE:    op_b = 33'h0_0000_0001;
      B_F256:   op_b = {{17{coef_single[7]}}, coef_single, 8'd0};
      B_FF:     op_b = 33'(coef_term);
      B_LAMBDA: op_b = {1'b0, lambda};
      B_2P31:   op_b = 33'h0_8000_0000;
      default:  op_b = '0;
    endcase
  end

  // Length of a positive pivot read from its diagonal word.
  always_comb begin
    pivot_len = 6'd0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (rd_q[bit_index]) begin
        pivot_len = 6'(bit_index + 1);
      end
    end
  end

  always_comb begin
    case (s2_shsel)
      SH_16:    shift_amount = 6'd16;
      SH_S:     shift_amount = {1'b0, shift_s};
      SH_RECIP: shift_amount = 6'd14 + {1'b0, recip_len};
      SH_PIVOT: shift_amount = 6'd14 + pivot_len;
      default:  shift_amount = 6'd0;
    endcase
  end

  logic [32:0] a_q;
  logic [32:0] b_q;
  logic        gclk_op;

  clock_gate u_gate_op (
    .clk         (clk),
    .enable      (stage_prod[2]),
    .test_enable (scan_en),
    .gclk        (gclk_op)
  );

  always_ff @(posedge gclk_op) begin
    a_q <= op_a;
    b_q <= op_b;
  end

  // MULTIPLY
  logic [3:0][67:0] rows;

  alf_solver_mul u_mul (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_prod[3]),
    .a       (a_q),
    .b       (b_q),
    .negate  (stage_sub[3]),
    .rows    (rows)
  );

  // ACCUMULATE IN CARRY-SAVE FORM
  // Carry-save adder of three rows, carry in the upper half of the result.
  function automatic logic [135:0] compress(input logic [67:0] x, input logic [67:0] y, input logic [67:0] z);
    compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  logic [67:0] acc_sum;
  logic [67:0] acc_carry;
  logic [67:0] base_sum;
  logic [67:0] base_carry;
  logic [67:0] tree_s0;
  logic [67:0] tree_c0;
  logic [67:0] tree_s1;
  logic [67:0] tree_c1;
  logic [67:0] tree_s2;
  logic [67:0] tree_c2;
  logic [67:0] tree_s3;
  logic [67:0] tree_c3;
  logic        gclk_acc;

  assign base_sum = stage_first[4] ? (stage_round[4] ? 68'h0_FFFF : 68'h0) : acc_sum;
  assign base_carry = stage_first[4] ? 68'h0 : acc_carry;

  always_comb begin
    {tree_c0, tree_s0} = compress(rows[0], rows[1], rows[2]);
    {tree_c1, tree_s1} = compress(rows[3], base_sum, base_carry);
    {tree_c2, tree_s2} = compress(tree_s0, tree_c0, tree_s1);
    {tree_c3, tree_s3} = compress(tree_s2, tree_c2, tree_c1);
  end

  clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (stage_prod[4]),
    .test_enable (scan_en),
    .gclk        (gclk_acc)
  );

  always_ff @(posedge gclk_acc) begin
    acc_sum <= tree_s3;
    acc_carry <= tree_c3;
  end

  // CARRY-PROPAGATE ADD
  // The upper half is added for both carries while the lower half settles.
  logic [34:0] low_sum;
  logic [33:0] high_sum0;
  logic [33:0] high_sum1;
  logic [67:0] total;

  assign low_sum = {1'b0, acc_sum[33:0]} + {1'b0, acc_carry[33:0]};
  assign high_sum0 = acc_sum[67:34] + acc_carry[67:34];
  assign high_sum1 = acc_sum[67:34] + acc_carry[67:34] + 34'd1;

  always_ff @(posedge clk) begin
    if (stage_last[5]) begin
      total <= {low_sum[34] ? high_sum1 : high_sum0, low_sum[33:0]};
    end
  end

  // SCALE AND SATURATE
  // The merge values are raw, so their compare with the kept minimum or cost
  // runs here and its outcome waits in a register for the write-back.
  logic signed [67:0] total_signed;
  logic [67:0]        scaled;
  logic               fits32;
  logic [63:0]        result_next;
  logic [63:0]        result;
  logic [61:0]        min_q;
  logic signed [61:0] compare_value;
  logic signed [61:0] compare_ref;
  logic               less;
  logic               same;

  assign total_signed = total;
  assign scaled = total_signed >>> s6_shift;
  assign fits32 = (scaled[67:31] == '0) || (scaled[67:31] == '1);
  assign compare_value = total[61:0];
  assign compare_ref = (stage_dest[6] == DEST_COST) ? best_q : min_q;

  always_comb begin
    if (!stage_sat[6] || fits32) begin
      result_next = scaled[63:0];
    end else if (scaled[67]) begin
      result_next = 64'hFFFF_FFFF_8000_0000;
    end else begin
      result_next = 64'h0000_0000_7FFF_FFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_last[6]) begin
      result <= result_next;
      less <= compare_value < compare_ref;
      same <= compare_value == compare_ref;
    end
  end

  // WRITE-BACK
  logic        wb;
  logic [3:0]  wb_dest;
  logic [3:0]  row;
  logic        cost_event;
  logic        pair_event;
  logic        dist_event;
  logic        worse;
  logic        zero_coef;
  logic [31:0] value;
  logic [32:0] magnitude;
  logic [23:0] rounded;
  logic [7:0]  coef_next;

  assign wb = stage_last[7];
  assign wb_dest = stage_dest[7];
  assign row = stage_row[7][3:0];
  assign cost_event = wb && wb_dest == DEST_COST;
  assign pair_event = wb && wb_dest == DEST_PAIR;
  assign dist_event = wb && wb_dest == DEST_DIST;
  assign worse = dist_event && !less && !same;
  assign zero_coef = (wb_dest == DEST_COEF) && !pivot_ok[row];
  assign value = zero_coef ? '0 : result[31:0];
  assign magnitude = value[31] ? (33'd0 - {1'b1, value}) : {1'b0, value};
  assign rounded = 24'((magnitude + 33'd256) >> 9);

  always_comb begin
    if (!value[31]) begin
      coef_next = (rounded > 24'd127) ? 8'd127 : rounded[7:0];
    end else if (rounded > 24'd128) begin
      coef_next = 8'h80;
    end else begin
      coef_next = 8'd0 - rounded[7:0];
    end
  end

  logic [11:0] reg_write;
  logic        coef_write;

  always_comb begin
    reg_write = '0;
    if (wb && (wb_dest == DEST_REG || wb_dest == DEST_COEF)) begin
      reg_write[row] = 1'b1;
    end
  end

  assign coef_write = wb && wb_dest == DEST_COEF;

  for (genvar i = 0; i < 12; i++) begin : g_reg
    logic        gclk_reg;
    logic [31:0] stored;

    clock_gate u_gate_reg (
      .clk         (clk),
      .enable      (reg_write[i]),
      .test_enable (scan_en),
      .gclk        (gclk_reg)
    );

    always_ff @(posedge gclk_reg) begin
      stored <= value;
    end

    assign regs[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (coeff_clear || worse) begin
      coef <= '0;
    end else if (coef_write) begin
      coef[row] <= coef_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || regs_clear) begin
      regs_valid <= '0;
    end else begin
      regs_valid <= regs_valid | reg_write;
    end
  end

  // MERGE REGISTERS
  // The distortion of a range is compared with that of a zero filter, E << 14,
  // which waits in the pair register since no scan runs during a solve.
  always_ff @(posedge clk) begin
    if (wb && wb_dest == DEST_RATE) begin
      rate_q <= result[50:0];
    end
    if (cost_event) begin
      improved <= stage_force[7] || less;
      if (stage_force[7] || less) begin
        best_q <= result[61:0];
      end
    end
    if (pair_event && (stage_force[7] || less)) begin
      min_q <= result[61:0];
      best_pair <= stage_row[7];
    end
    if (wb && wb_dest == DEST_EREF) begin
      min_q <= result[61:0];
    end
  end

  // PIVOTS AND DIVIDER
  logic        pivot_event;
  logic        ratio_event;
  logic        div_start;
  logic [63:0] div_dividend;
  logic [31:0] div_divisor;
  logic        div_running;
  logic [31:0] quotient;
  logic        div_zero;
  logic        div_write;
  logic [7:0]  div_addr;
  logic [31:0] div_pivot;
  logic        div_for_pivot;
  logic [31:0] den_q;
  logic [4:0]  pivot_bits;
  logic [31:0] pivot_norm;

  assign pivot_event = wb && wb_dest == DEST_PIVOT;
  assign ratio_event = wb && wb_dest == DEST_RATIO;

  always_comb begin
    pivot_bits = 5'd0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (result[bit_index]) begin
        pivot_bits = 5'(bit_index + 1);
      end
    end
  end

  assign pivot_norm = result[31:0] << (5'd31 - pivot_bits);

  always_comb begin
    div_start = 1'b0;
    div_dividend = 64'h2000_0000_0000_0000;
    div_divisor = pivot_norm;
    if (pivot_event) begin
      div_start = !result[31] && result[31:0] != '0;
    end else if (ratio_event) begin
      div_start = den_q != '0;
      div_dividend = result[63] ? '0 : {result[61:0], 2'b00};
      div_divisor = den_q;
    end
  end

  alf_solver_div u_div (
    .clk      (clk),
    .rst      (rst),
    .start    (div_start),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .busy     (div_running),
    .quotient (quotient)
  );

  always_ff @(posedge clk) begin
    if (pivot_event) begin
      pivot_ok[row] <= div_start;
      recip_len <= pivot_bits;
    end
    if (pivot_event || ratio_event) begin
      div_zero <= !div_start;
      div_addr <= stage_waddr[7];
      div_pivot <= result[31:0];
      div_for_pivot <= pivot_event;
    end
    if (wb && wb_dest == DEST_DEN) begin
      den_q <= result[31:0];
    end
  end

  assign recip = div_zero ? '0 : quotient;
  assign ratio = recip;

  // MEMORY WRITES
  // A diagonal word holds the reciprocal over the pivot, and the ratio row
  // holds the ratio in its low half.
  logic post_write;

  assign post_write = wb && (wb_dest == DEST_MEM || wb_dest == DEST_DIST);

  always_ff @(posedge clk) begin
    if (rst) begin
      div_write <= 1'b0;
    end else if (pivot_event || ratio_event) begin
      div_write <= 1'b1;
    end else if (div_write && !div_running && !post_write) begin
      div_write <= 1'b0;
    end
  end

  assign wr_req = post_write || (div_write && !div_running);
  assign wr_addr = post_write ? stage_waddr[7] : div_addr;

  always_comb begin
    if (post_write) begin
      wr_data = worse ? {2'd0, min_q} : result;
    end else if (div_for_pivot) begin
      wr_data = {recip, div_pivot};
    end else begin
      wr_data = {32'd0, recip};
    end
  end

  // The divider counts as busy from the issue of a pivot or ratio op, so a
  // slot that needs the reciprocal never runs ahead of it.
  logic [7:1] divide_flight;
  logic [7:1] write_flight;

  always_comb begin
    for (int s = 1; s <= 7; s++) begin
      divide_flight[s] = stage_last[s] && (stage_dest[s] == DEST_PIVOT || stage_dest[s] == DEST_RATIO);
      write_flight[s] = stage_last[s] && (stage_dest[s] == DEST_MEM || stage_dest[s] == DEST_DIST)
                        && stage_waddr[s] == check_addr;
    end
  end

  assign div_busy = div_write || (|divide_flight);

  // WRITES IN FLIGHT
  // A read of a word whose write is still in the pipeline must wait, so the
  // issue compares its address with every pending memory write.
  assign check_hit = (|write_flight) || (div_write && div_addr == check_addr);

  assign busy = (|stage_valid) || div_write;

endmodule
