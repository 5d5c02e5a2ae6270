// Solver access to the closed statistics bank: prefix sums, range loads, coefficient records and the filter set build.
module alf_solver_bank #(
  parameter logic [7:0] STATS_BASE = 8'd207,
  parameter logic [7:0] RECORD_ROW = 8'd225
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Commands, taken while idle
  input  logic              prefix_start,
  input  logic              load_start,
  input  logic              load_exponent,   // find the exponent, write nothing
  input  logic [4:0]        load_first,
  input  logic [4:0]        load_last,
  input  logic              coef_start,
  input  logic              coef_pair,       // record of a pair rather than a group
  input  logic              move_start,      // copy a record between groups and pairs
  input  logic [4:0]        move_source,
  input  logic              move_from_pair,
  input  logic [4:0]        record_index,
  input  logic              build_start,
  input  logic [24:0]       build_starts,    // first class of every group
  input  logic [4:0]        build_first,     // even
  input  logic [4:0]        build_last,      // odd, or 24
  input  logic [4:0]        build_group,     // group that holds build_first
  input  logic [24:0]       build_live,      // groups with a record, the others are zero
  input  logic [7:0]        build_base,
  output logic              busy,

  input  logic [24:0]       touched,
  input  logic [95:0]       coeffs,
  output logic [4:0]        shift_s,
  output logic              energy_zero,

  // Closed bank
  output logic [3:0]        sv_ce,
  output logic [3:0]        sv_we,
  output logic [3:0][7:0]   sv_addr,
  output logic [3:0][127:0] sv_wd,
  input  logic [3:0][127:0] sv_rd,

  // Solver memory writes, always granted
  output logic              wr_req,
  output logic [7:0]        wr_addr,
  output logic [63:0]       wr_data
);

  typedef enum logic [4:0] {
    IDLE,
    MAP,
    MAP_OTHER,
    BASE,
    ROWS,
    DRAIN,
    COEF_LOAD,
    COEF_WRITE,
    MOVE_READ,
    MOVE_WAIT,
    MOVE_FETCH,
    MOVE_LOAD,
    MOVE_WRITE,
    BUILD_READ,
    BUILD_WAIT,
    BUILD_FETCH,
    BUILD_EMIT
  } state_t;

  state_t     state;
  logic       prefix_mode;
  logic       exponent_mode;
  logic [4:0] first_q;
  logic [4:0] last_q;
  logic       pair_q;
  logic [4:0] record_q;
  logic [4:0] source_q;
  logic       source_pair_q;
  logic [7:0] record_row;
  logic [7:0] source_row;

  assign record_row = RECORD_ROW + {3'd0, record_q};
  assign source_row = RECORD_ROW + {3'd0, source_q};

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      prefix_mode <= prefix_start;
      exponent_mode <= load_exponent;
      first_q <= load_first;
      last_q <= load_last;
      pair_q <= coef_pair;
      record_q <= record_index;
      source_q <= move_source;
      source_pair_q <= move_from_pair;
    end
  end

  // CLASS MAP
  // Only touched classes hold prefix sums, so the prefix pass visits those
  // alone and a range load reads the prefix sums of the last touched class
  // at or below each end. A missing operand counts as zero.
  function automatic logic [5:0] last_upto(input logic [24:0] mask, input logic [4:0] upto);
    last_upto = '0;
    for (int c = 0; c < 25; c++) begin
      if (mask[c] && 5'(c) <= upto) begin
        last_upto = {1'b1, 5'(c)};
      end
    end
  endfunction

  function automatic logic [5:0] first_from(input logic [24:0] mask, input logic [4:0] from);
    first_from = '0;
    for (int c = 24; c >= 0; c--) begin
      if (mask[c] && 5'(c) >= from) begin
        first_from = {1'b1, 5'(c)};
      end
    end
  endfunction

  logic [4:0] main_class;
  logic       main_valid;
  logic [4:0] other_class;
  logic       other_valid;
  logic [5:0] following;         // next touched class of the prefix pass
  logic [7:0] following_row;
  logic [4:0] follow_from;
  logic [5:0] follow_found;
  logic [4:0] upto;
  logic [5:0] upto_found;

  // One search of each kind serves both operands, the main one in MAP and
  // the other one in MAP_OTHER.
  assign follow_from = (state == MAP) ? 5'd0 : other_class + 5'd1;
  assign follow_found = first_from(touched, follow_from);
  assign upto = (state == MAP) ? last_q : first_q - 5'd1;
  assign upto_found = last_upto(touched, upto);

  // ROW SEQUENCE
  // Prefix rows go round the four SRAMs so that the write of a row never
  // meets a read of the same SRAM. Range loads go group by group so that a
  // field that straddles two rows arrives in order.
  logic [5:0] row_count;        // 0 to 35
  logic       phase;            // 0 reads the other row, 1 the main row
  logic [3:0] row_in_class;     // prefix: 0 to 8
  logic [1:0] prefix_group_row;
  logic [3:0] group;            // load: 0 to 11
  logic [1:0] load_group_row;
  logic [1:0] sram;
  logic [1:0] row_in_group;
  logic [3:0] offset;
  logic [7:0] base_main;         // class row of the main operand
  logic [7:0] base_other;        // class row of the other operand
  logic       read_other;
  logic       read_main;
  logic [7:0] row_other;
  logic [7:0] row_main;
  logic       last_row;

  always_comb begin
    if (prefix_mode) begin
      sram = row_count[1:0];
      row_in_group = prefix_group_row;
      offset = row_in_class;
      read_other = 1'b1;
    end else begin
      sram = group[1:0];
      row_in_group = load_group_row;
      offset = ({2'd0, group[3:2]} << 1) + {2'd0, group[3:2]} + {2'd0, load_group_row};
      read_other = other_valid;
    end
  end

  assign read_main = main_valid;

  assign row_other = base_other + {4'd0, offset};
  assign row_main = base_main + {4'd0, offset};

  // A class starts at row 9c. The prefix pass writes over the other
  // operand, and the class it has just written becomes the main operand of
  // the next one.
  always_ff @(posedge clk) begin
    if (state == BASE) begin
      base_other <= ({3'd0, other_class} << 3) + {3'd0, other_class};
      base_main <= ({3'd0, main_class} << 3) + {3'd0, main_class};
    end else if (state == ROWS && phase && last_row) begin
      base_other <= following_row;
      base_main <= base_other;
    end
  end

  assign last_row = row_count == 6'd35;

  // Operand classes
  always_ff @(posedge clk) begin
    if (state == MAP) begin
      if (prefix_mode) begin
        {other_valid, other_class} <= follow_found;
        main_valid <= 1'b0;
      end else begin
        {main_valid, main_class} <= upto_found;
      end
    end else if (state == MAP_OTHER && !prefix_mode) begin
      {other_valid, other_class} <= (first_q == 5'd0) ? 6'd0 : upto_found;
    end else if (state == ROWS && phase && last_row) begin
      main_valid <= 1'b1;
      other_class <= following[4:0];
    end
  end

  always_ff @(posedge clk) begin
    following <= follow_found;
    following_row <= ({3'd0, following[4:0]} << 3) + {3'd0, following[4:0]};
  end

  always_ff @(posedge clk) begin
    if (state != ROWS) begin
      row_count <= '0;
      phase <= 1'b0;
      row_in_class <= '0;
      prefix_group_row <= '0;
      group <= '0;
      load_group_row <= '0;
    end else begin
      phase <= !phase;
      if (phase) begin
        row_count <= last_row ? 6'd0 : row_count + 6'd1;
        if (row_count[1:0] == 2'd3) begin
          row_in_class <= last_row ? 4'd0 : row_in_class + 4'd1;
          prefix_group_row <= (prefix_group_row == 2'd2) ? 2'd0 : prefix_group_row + 2'd1;
        end
        load_group_row <= (load_group_row == 2'd2) ? 2'd0 : load_group_row + 2'd1;
        if (load_group_row == 2'd2) begin
          group <= group + 4'd1;
        end
      end
    end
  end

  // ROW PIPELINE
  // Issue, port register, SRAM access, read register, then the extraction
  // cycles E1 and E2.
  logic       p1_valid;
  logic [6:0] p1_field_start;
  logic [6:0] p2_field_start;
  logic [6:0] p3_field_start;
  logic       p3_row_start;
  logic       p1_phase;
  logic       p1_read;
  logic [1:0] p1_sram;
  logic [1:0] p1_row_in_group;
  logic [3:0] p1_group;
  logic [7:0] p1_write_row;
  logic       p2_valid;
  logic       invert_row;        // a load keeps its subtrahend row inverted
  logic       start_carry;       // carry into a field start
  logic       p2_phase;
  logic       p2_read;
  logic [1:0] p2_sram;
  logic [1:0] p2_row_in_group;
  logic [3:0] p2_group;
  logic [7:0] p2_write_row;
  logic       p3_valid;
  logic       p3_phase;
  logic [1:0] p3_sram;
  logic [1:0] p3_row_in_group;
  logic [3:0] p3_group;
  logic [7:0] p3_write_row;
  logic       e1_valid;
  logic       e2_valid;
  logic [1:0] e_sram;
  logic [1:0] e_row_in_group;
  logic [3:0] e_group;
  logic [7:0] e_write_row;
  logic       row_issue;
  logic       pipe_empty;

  assign row_issue = state == ROWS;
  assign pipe_empty = !p1_valid && !p2_valid && !p3_valid && !e1_valid && !e2_valid && !wr_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      p1_valid <= row_issue;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      e1_valid <= p3_valid && p3_phase;
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_phase <= phase;
    p1_read <= phase ? read_main : read_other;
    p1_sram <= sram;
    p1_row_in_group <= row_in_group;
    p1_group <= group;
    p1_write_row <= row_other;
    case (row_in_group)
      2'd0:    p1_field_start <= 7'b0100100;   // fields start at bits 48 and 96
      2'd1:    p1_field_start <= 7'b1001001;   // bits 16, 64 and 112
      default: p1_field_start <= 7'b0010010;   // bits 32 and 80
    endcase
    p2_field_start <= p1_field_start;
    invert_row <= !prefix_mode;
    start_carry <= !prefix_mode;
    p2_phase <= p1_phase;
    p2_read <= p1_read;
    p2_sram <= p1_sram;
    p2_row_in_group <= p1_row_in_group;
    p2_group <= p1_group;
    p2_write_row <= p1_write_row;
    p3_field_start <= p2_field_start;
    p3_row_start <= p2_row_in_group == 2'd0;
    p3_phase <= p2_phase;
    p3_sram <= p2_sram;
    p3_row_in_group <= p2_row_in_group;
    p3_group <= p2_group;
    p3_write_row <= p2_write_row;
    if (p3_valid && p3_phase) begin
      e_sram <= p3_sram;
      e_row_in_group <= p3_row_in_group;
      e_group <= p3_group;
      e_write_row <= p3_write_row;
    end
  end

  // READ REGISTERS
  logic         build_fetch;
  logic [127:0] rd_q;
  logic [127:0] hold_q;
  logic [1:0]   rd_select;
  logic         rd_load;
  logic         gclk_rd;

  logic rd_zero;

  always_comb begin
    rd_select = p2_sram;
    rd_load = p2_valid;
    rd_zero = p2_valid && !p2_read;
    if (state == MOVE_FETCH) begin
      rd_select = {1'b0, source_pair_q};
      rd_load = 1'b1;
    end else if (state == BUILD_FETCH || build_fetch) begin
      rd_select = 2'd0;
      rd_load = 1'b1;
    end
  end

  clock_gate u_gate_rd (
    .clk         (clk),
    .enable      (rd_load),
    .test_enable (scan_en),
    .gclk        (gclk_rd)
  );

  // A row that is not read counts as zero.
  always_ff @(posedge gclk_rd) begin
    rd_q <= rd_zero ? '0 : sv_rd[rd_select];
  end

  // A subtrahend row is kept inverted.
  always_ff @(posedge clk) begin
    if (p3_valid && !p3_phase) begin
      hold_q <= rd_q ^ {128{invert_row}};
    end
  end

  // SEGMENTED ADD
  // The row is added in 16-bit chunks, each for both carries. A field start
  // stops the carry in a prefix pass and injects the +1 of a subtraction in
  // a load, and the first chunk takes the carry of the field that continues
  // from the previous row. Every chunk lies at most two chunks after a field
  // start or the row start, so its carry is found in at most two selects.
  logic [127:0]     row_sum;
  logic             row_carry;
  logic [3:0]       carry_q;
  logic [7:0][15:0] chunk_sum0;
  logic [7:0][15:0] chunk_sum1;
  logic [7:0]       chunk_out0;
  logic [7:0]       chunk_out1;
  logic [8:0]       chunk_start;
  logic [8:0]       chunk_in;
  logic [7:0]       start_in;
  logic             field_in;

  assign field_in = start_carry;
  assign chunk_start = {1'b0, p3_field_start, 1'b1};

  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      {chunk_out0[chunk], chunk_sum0[chunk]} = {1'b0, rd_q[16 * chunk +: 16]} + {1'b0, hold_q[16 * chunk +: 16]};
      {chunk_out1[chunk], chunk_sum1[chunk]} = {1'b0, rd_q[16 * chunk +: 16]} + {1'b0, hold_q[16 * chunk +: 16]} + 17'd1;
      start_in[chunk] = (chunk == 0) ? (p3_row_start ? field_in : carry_q[p3_sram]) : field_in;
    end
  end

  always_comb begin
    chunk_in[0] = start_in[0];
    for (int chunk = 1; chunk <= 8; chunk++) begin
      logic previous;
      previous = 1'b0;
      if (chunk >= 2) begin
        previous = start_in[chunk - 2] ? chunk_out1[chunk - 2] : chunk_out0[chunk - 2];
      end
      if (chunk_start[chunk]) begin
        chunk_in[chunk] = field_in;
      end else if (chunk_start[chunk - 1]) begin
        chunk_in[chunk] = start_in[chunk - 1] ? chunk_out1[chunk - 1] : chunk_out0[chunk - 1];
      end else begin
        chunk_in[chunk] = previous ? chunk_out1[chunk - 1] : chunk_out0[chunk - 1];
      end
    end
  end

  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      row_sum[16 * chunk +: 16] = chunk_in[chunk] ? chunk_sum1[chunk] : chunk_sum0[chunk];
    end
  end

  assign row_carry = chunk_in[8];

  always_ff @(posedge clk) begin
    if (p3_valid && p3_phase) begin
      carry_q[p3_sram] <= row_carry;
    end
  end

  // ROW REGISTER
  logic [127:0] row_q;
  logic         row_load;
  logic         gclk_row;

  assign row_load = (p3_valid && p3_phase) || state == COEF_LOAD || state == MOVE_LOAD;

  clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gclk        (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    if (state == COEF_LOAD) begin
      row_q <= {32'd0, coeffs};
    end else if (state == MOVE_LOAD) begin
      row_q <= rd_q;
    end else begin
      row_q <= row_sum;
    end
  end

  // FIELD EXTRACTION
  // Per group the rows give fields 0-1, 2-3 and 4, then 5 and 6-7. Field 4
  // waits scaled in a register for field 5, and the low part of a straddling
  // field waits for the next row.
  logic [47:0] field_x;
  logic [47:0] field_y;
  logic [6:0]  stat_x;
  logic        x_valid;
  logic        y_valid;
  logic        use_held;
  logic [31:0] partial_q;
  logic [31:0] held_q;
  logic [30:0] shifted_x;
  logic [30:0] shifted_y;
  logic [31:0] scaled_x;
  logic [31:0] scaled_y;
  logic [5:0]  word_index;
  logic        extract;

  assign extract = (e1_valid || e2_valid) && !prefix_mode;

  always_comb begin
    field_x = row_q[47:0];
    field_y = row_q[95:48];
    stat_x = {e_group, 3'd0};
    x_valid = 1'b0;
    y_valid = 1'b0;
    use_held = 1'b0;
    case (e_row_in_group)
      2'd0: begin
        x_valid = e1_valid;
        y_valid = e1_valid;
      end
      2'd1: begin
        if (e1_valid) begin
          field_x = {row_q[15:0], partial_q};
          field_y = row_q[63:16];
          stat_x = {e_group, 3'd2};
          x_valid = 1'b1;
          y_valid = 1'b1;
        end else begin
          field_x = row_q[111:64];
          stat_x = {e_group, 3'd4};
          x_valid = 1'b1;
        end
      end
      default: begin
        if (e1_valid) begin
          field_y = {row_q[31:0], partial_q[15:0]};
          stat_x = {e_group, 3'd4};
          use_held = 1'b1;
        end else begin
          field_x = row_q[79:32];
          field_y = row_q[127:80];
          stat_x = {e_group, 3'd6};
          x_valid = 1'b1;
        end
        y_valid = 1'b1;
      end
    endcase
  end

  assign word_index = stat_x[6:1];

  // The scaled statistic fits 32 bits, so its upper bits are copies of the
  // field's sign.
  assign shifted_x = 31'(field_x >> shift_s);
  assign shifted_y = 31'(field_y >> shift_s);
  assign scaled_x = use_held ? held_q : {field_x[47], shifted_x};
  assign scaled_y = {field_y[47], shifted_y};

  always_ff @(posedge clk) begin
    if (extract && e1_valid && e_row_in_group == 2'd0) begin
      partial_q <= row_q[127:96];
    end
    if (extract && e2_valid && e_row_in_group == 2'd1) begin
      partial_q[15:0] <= row_q[127:112];
      held_q <= scaled_x;
    end
  end

  // EXPONENT AND ZERO ENERGY
  function automatic logic diagonal(input logic [6:0] stat);
    case (stat)
      7'd0, 7'd12, 7'd23, 7'd33, 7'd42, 7'd50, 7'd57, 7'd63, 7'd68, 7'd72, 7'd75, 7'd77, 7'd90:
        diagonal = 1'b1;
      default:
        diagonal = 1'b0;
    endcase
  endfunction

  logic [47:0] exponent_or;
  logic [47:0] or_x;
  logic [47:0] or_y;
  logic [5:0]  total_bits;

  assign or_x = (x_valid && diagonal(stat_x)) ? field_x : '0;
  assign or_y = (y_valid && diagonal(stat_x + 7'd1)) ? field_y : '0;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      exponent_or <= '0;
    end else if (extract) begin
      exponent_or <= exponent_or | or_x | or_y;
    end
    if (extract && x_valid && stat_x == 7'd90) begin
      energy_zero <= field_x == '0;
    end
  end

  always_comb begin
    total_bits = 6'd0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (exponent_or[bit_index]) begin
        total_bits = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN && pipe_empty && exponent_mode) begin
      shift_s <= (total_bits > 6'd31) ? 5'(total_bits - 6'd31) : 5'd0;
    end
  end

  // FILTER SET BUILD
  // Three words a class and two words a row, over a range of classes that
  // starts and ends on a row boundary. The next class row is read while the
  // current one gives its three words.
  logic [4:0]  build_cls;
  logic [4:0]  build_end;
  logic [1:0]  build_word;
  logic [6:0]  build_index;
  logic [4:0]  build_group_q;
  logic [4:0]  fetch_cls;
  logic [4:0]  fetch_group;
  logic        build_read;
  logic        read_live;
  logic        emit_live;
  logic [31:0] build_value;
  logic [31:0] build_held;

  assign fetch_cls = (state == BUILD_READ) ? build_cls : build_cls + 5'd1;
  assign fetch_group = build_starts[fetch_cls] ? fetch_cls : build_group_q;
  assign build_read = state == BUILD_READ || (state == BUILD_EMIT && build_word == 2'd0 && build_cls != build_end);
  assign build_fetch = state == BUILD_EMIT && build_word == 2'd2 && build_cls != build_end;
  assign build_value = emit_live ? rd_q[32 * build_word +: 32] : '0;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      build_cls <= build_first;
      build_end <= build_last;
      build_word <= '0;
      build_index <= ({2'd0, build_first} << 1) + {2'd0, build_first};
      build_group_q <= build_group;
    end else begin
      if (build_read) begin
        build_group_q <= fetch_group;
        read_live <= build_live[fetch_group];
      end
      if (state == BUILD_FETCH || build_fetch) begin
        emit_live <= read_live;
      end
      if (state == BUILD_EMIT) begin
        build_index <= build_index + 7'd1;
        build_word <= (build_word == 2'd2) ? 2'd0 : build_word + 2'd1;
        if (build_word == 2'd2) begin
          build_cls <= build_cls + 5'd1;
        end
        if (!build_index[0]) begin
          build_held <= build_value;
        end
      end
    end
  end

  // COMMAND SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (prefix_start || load_start) begin
            state <= MAP;
          end else if (coef_start) begin
            state <= COEF_LOAD;
          end else if (move_start) begin
            state <= MOVE_READ;
          end else if (build_start) begin
            state <= BUILD_READ;
          end
        end
        MAP: begin
          state <= MAP_OTHER;
        end
        MAP_OTHER: begin
          state <= BASE;
        end
        BASE: begin
          if (prefix_mode && !other_valid) begin
            state <= DRAIN;
          end else begin
            state <= ROWS;
          end
        end
        ROWS: begin
          if (phase && last_row && (!prefix_mode || !following[5])) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipe_empty) begin
            state <= IDLE;
          end
        end
        COEF_LOAD:  state <= COEF_WRITE;
        COEF_WRITE: state <= IDLE;
        MOVE_READ:  state <= MOVE_WAIT;
        MOVE_WAIT:  state <= MOVE_FETCH;
        MOVE_FETCH: state <= MOVE_LOAD;
        MOVE_LOAD:  state <= MOVE_WRITE;
        MOVE_WRITE: state <= IDLE;
        BUILD_READ: state <= BUILD_WAIT;
        BUILD_WAIT: state <= BUILD_FETCH;
        BUILD_FETCH: state <= BUILD_EMIT;
        BUILD_EMIT: begin
          if (build_word == 2'd2 && build_cls == build_end) begin
            state <= DRAIN;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  // BANK PORT
  logic [3:0] read_sram;
  logic [3:0] write_sram;
  logic [7:0] read_row;
  logic [7:0] write_row;

  always_comb begin
    read_sram = '0;
    write_sram = '0;
    read_row = phase ? row_main : row_other;
    write_row = e_write_row;
    if (row_issue && (phase ? read_main : read_other)) begin
      read_sram[sram] = 1'b1;
    end
    if (e1_valid && prefix_mode) begin
      write_sram[e_sram] = 1'b1;
    end
    if (state == COEF_WRITE || state == MOVE_WRITE) begin
      write_sram[pair_q ? 1 : 0] = 1'b1;
      write_row = record_row;
    end
    if (state == MOVE_READ) begin
      read_sram[source_pair_q ? 1 : 0] = 1'b1;
      read_row = source_row;
    end
    if (build_read) begin
      read_sram[0] = 1'b1;
      read_row = RECORD_ROW + {3'd0, fetch_group};
    end
  end

  // The bank SRAMs sit far from the solver, so their controls leave from
  // registers and an access happens the cycle after it is chosen. The write
  // data is the row register, which holds through that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      sv_ce <= '0;
      sv_we <= '0;
    end else begin
      sv_ce <= read_sram | write_sram;
      sv_we <= write_sram;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      sv_addr[m] <= write_sram[m] ? write_row : read_row;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sv_wd[m] = row_q;
    end
  end

  // SOLVER MEMORY WRITES
  // Words wait one cycle in a register, so the scaling shifters do not sit
  // in front of the memory pins.
  logic        word_next;
  logic [7:0]  word_addr_next;
  logic [63:0] word_data_next;

  always_comb begin
    word_next = extract && y_valid && !exponent_mode && word_index <= 6'd45;
    word_addr_next = STATS_BASE + {2'd0, word_index};
    word_data_next = {scaled_y, scaled_x};
    if (state == BUILD_EMIT && (build_index[0] || build_index == 7'd74)) begin
      word_next = 1'b1;
      word_addr_next = build_base + {2'd0, build_index[6:1]};
      word_data_next = build_index[0] ? {build_value, build_held} : {32'd0, build_value};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_req <= 1'b0;
    end else begin
      wr_req <= word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_next) begin
      wr_addr <= word_addr_next;
      wr_data <= word_data_next;
    end
  end

endmodule
