// Read-add-write of the per-class statistics in the gathering bank.
module alf_stats (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    hold_valid,
  input  logic [4:0]              hold_class,
  input  logic                    hold_pic_start,
  input  logic                    hold_pic_end,
  input  logic [90:0][27:0]       hold_sum,
  output logic                    hold_free,

  output logic [1:0][3:0]         bank_ce,
  output logic [1:0][3:0]         bank_we,
  output logic [1:0][3:0][7:0]    bank_addr,
  output logic [1:0][3:0][127:0]  bank_wd,
  input  logic [1:0][3:0][127:0]  bank_rd,

  output logic [1:0]              bank_closed,
  output logic [24:0]             touched0,
  output logic [24:0]             touched1,
  input  logic [1:0]              bank_release,
  input  logic                    sv_bank,
  input  logic [3:0]              sv_ce,
  input  logic [3:0]              sv_we,
  input  logic [3:0][7:0]         sv_addr,
  input  logic [3:0][127:0]       sv_wd,
  output logic [3:0][127:0]       sv_rd
);

  // UPDATE SEQUENCE
  // Row r of every SRAM is read at step 2r, captured at 2r+1, added at 2r+2 and
  // written at 2r+3, so reads and writes never meet on the single port.
  logic             busy;
  logic [4:0]       step;
  logic             gather_bank;
  logic [24:0]      touched_gather;
  logic             start;
  logic             read_cycle;
  logic             capture_cycle;
  logic             add_cycle;
  logic             write_cycle;
  logic             last_cycle;

  assign start = hold_valid && !busy && !bank_closed[gather_bank];
  assign read_cycle = busy && !step[0] && step <= 5'd16;
  assign capture_cycle = busy && step[0] && step <= 5'd17;
  assign add_cycle = busy && !step[0] && step >= 5'd2;
  assign write_cycle = busy && step[0] && step >= 5'd3;
  assign last_cycle = busy && step == 5'd19;
  assign hold_free = add_cycle && step == 5'd18;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= !last_cycle;
      step <= step + 5'd1;
    end
  end

  logic       use_read;
  logic       close_bank;
  logic [7:0] read_addr;
  logic [7:0] write_addr;

  always_ff @(posedge clk) begin
    if (start) begin
      use_read <= touched_gather[hold_class] && !hold_pic_start;
      close_bank <= hold_pic_end;
      read_addr <= {hold_class, 3'd0} + 8'(hold_class);
      write_addr <= {hold_class, 3'd0} + 8'(hold_class);
    end else begin
      if (read_cycle)
        read_addr <= read_addr + 8'd1;
      if (write_cycle)
        write_addr <= write_addr + 8'd1;
    end
  end

  // TOUCHED MASKS AND BANK OWNERSHIP
  // A picture clears its bank's mask with its first update, so a dropped
  // picture leaves nothing behind for the next one.
  logic [24:0] class_bit;

  assign class_bit = 25'(1) << hold_class;
  assign touched_gather = gather_bank ? touched1 : touched0;

  always_ff @(posedge clk) begin
    if (rst) begin
      touched0 <= '0;
      touched1 <= '0;
      bank_closed <= '0;
      gather_bank <= 1'b0;
    end else begin
      if (start && !gather_bank)
        touched0 <= hold_pic_start ? class_bit : touched0 | class_bit;
      if (start && gather_bank)
        touched1 <= hold_pic_start ? class_bit : touched1 | class_bit;
      for (int b = 0; b < 2; b++) begin
        if (last_cycle && close_bank && gather_bank == 1'(b))
          bank_closed[b] <= 1'b1;
        else if (bank_release[b])
          bank_closed[b] <= 1'b0;
      end
      if (last_cycle && close_bank)
        gather_bank <= !gather_bank;
    end
  end

  // SLICES
  // SRAM k holds groups k, k+4 and k+8 of a class. A 48-bit slot can straddle
  // two rows, so the carry out of bit 127 is kept for the next row of the group.
  logic [3:0][127:0] row_word;
  logic [3:0]        row_ce;
  logic [7:0]        row_addr;
  logic              read_bank0;
  logic              read_bank1;

  assign row_addr = step[0] ? write_addr : read_addr;
  assign read_bank0 = step[0] && use_read && !gather_bank;
  assign read_bank1 = step[0] && use_read && gather_bank;

  localparam logic [127:0] TOP_ROW0 = (128'(1) << 47) | (128'(1) << 95);
  localparam logic [127:0] TOP_ROW1 = (128'(1) << 15) | (128'(1) << 63) | (128'(1) << 111);
  localparam logic [127:0] TOP_ROW2 = (128'(1) << 31) | (128'(1) << 79);

  for (genvar k = 0; k < 4; k++) begin : g_slice
    // ROW SELECT
    // Every slice keeps its own copy of the row select, because the slices
    // sit at their SRAM pairs along the whole south edge.
    logic [8:0]   add_row;
    logic [2:0]   add_part;
    logic [127:0] slot_top;

    always_ff @(posedge clk) begin
      if (start) begin
        add_row <= 9'd1;
        add_part <= 3'd1;
      end else if (add_cycle) begin
        add_row <= {add_row[7:0], add_row[8]};
        add_part <= {add_part[1:0], add_part[2]};
      end
    end

    // The top bit of every slot that ends inside the row is taken out of the
    // add and restored afterwards, so one plain adder serves all three rows
    // without a carry crossing from one slot into the next.
    assign slot_top = (TOP_ROW0 & {128{add_part[0]}}) | (TOP_ROW1 & {128{add_part[1]}}) | (TOP_ROW2 & {128{add_part[2]}});

    // ADDEND
    logic [127:0] addend;

    always_comb begin
      addend = '0;
      for (int r = 0; r < 9; r++) begin
        logic [383:0] group_word;
        group_word = '0;
        for (int s = 0; s < 8; s++) begin
          if (8 * (k + 4 * (r / 3)) + s <= 90)
            group_word[48 * s +: 48] = 48'($signed(hold_sum[8 * (k + 4 * (r / 3)) + s]));
        end
        addend = addend | (group_word[128 * (r % 3) +: 128] & {128{add_row[r]}});
      end
    end

    // ADD
    // The carry in rides on an extra low bit of both operands, which keeps
    // the add a single two-operand adder.
    logic [128:0] current_low;
    logic [128:0] addend_low;
    logic         carry_in;
    logic         carry_kept;
    // verilator lint_off UNUSEDSIGNAL
    logic [129:0] total;                   // bit 0 is always 0
    // verilator lint_on UNUSEDSIGNAL
    logic [127:0] sum;

    assign carry_in = carry_kept && !add_part[0];
    assign current_low = {row_word[k] & ~slot_top, carry_in};
    assign addend_low = {addend & ~slot_top, carry_in};
    assign total = 130'(current_low) + 130'(addend_low);
    assign sum = total[128:1] ^ ((row_word[k] ^ addend) & slot_top);

    always_ff @(posedge clk) begin
      if (add_cycle)
        carry_kept <= total[129];
    end

    // ROW REGISTER
    // One register takes the read word, or zero for an untouched class, and
    // then its sum, which the write uses.
    logic row_clk;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (capture_cycle || add_cycle),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word[k] <= (bank_rd[0][k] & {128{read_bank0}}) | (bank_rd[1][k] & {128{read_bank1}}) | (sum & {128{!step[0]}});
    end

    assign row_ce[k] = (read_cycle && use_read) || write_cycle;
    assign sv_rd[k] = sv_bank ? bank_rd[1][k] : bank_rd[0][k];
  end

  // BANK PORTS
  // The gathering bank is never driven by the solver, and a closed bank only by it.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic own;

    assign own = gather_bank == 1'(b) && !bank_closed[b];

    for (genvar k = 0; k < 4; k++) begin : g_port
      assign bank_ce[b][k] = own ? row_ce[k] : sv_ce[k] && sv_bank == 1'(b);
      assign bank_we[b][k] = own ? write_cycle : sv_we[k];
      assign bank_addr[b][k] = own ? row_addr : sv_addr[k];
      assign bank_wd[b][k] = own ? row_word[k] : sv_wd[k];
    end
  end

endmodule
