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
  // Row r of every SRAM is read at step 2r, captured with its block sums at
  // 2r+1, summed by chunk at 2r+2, carried at 2r+3 and written at 2r+5, so
  // reads and writes take turns on the single port.
  logic             busy;
  logic [4:0]       step;
  logic             gather_bank;
  logic [24:0]      touched_gather;
  logic             start;
  logic             read_cycle;
  logic             capture_cycle;
  logic             sum_cycle;
  logic             carry_cycle;
  logic             write_cycle;
  logic             last_cycle;

  assign start = hold_valid && !busy && !bank_closed[gather_bank];
  assign read_cycle = busy && !step[0] && step <= 5'd16;
  assign capture_cycle = busy && step[0] && step <= 5'd17;
  assign sum_cycle = busy && !step[0] && step >= 5'd2 && step <= 5'd18;
  assign carry_cycle = busy && step[0] && step >= 5'd3 && step <= 5'd19;
  assign write_cycle = busy && step[0] && step >= 5'd5;
  assign last_cycle = busy && step == 5'd21;
  assign hold_free = capture_cycle && step == 5'd17;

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
  logic [3:0][127:0] write_word;
  logic [3:0]        row_ce;
  logic [7:0]        row_addr;
  logic              read_bank0;
  logic              read_bank1;

  assign row_addr = step[0] ? write_addr : read_addr;
  assign read_bank0 = use_read && !gather_bank;
  assign read_bank1 = use_read && gather_bank;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    // ROW POINTERS
    // Every slice keeps its own copies, because the slices sit at their SRAM
    // pairs along the whole south edge.
    logic [8:0] select_row;
    logic [2:0] add_part;

    always_ff @(posedge clk) begin
      if (start) begin
        select_row <= 9'd1;
        add_part <= 3'd1;
      end else begin
        if (capture_cycle)
          select_row <= {select_row[7:0], select_row[8]};
        if (carry_cycle)
          add_part <= {add_part[1:0], add_part[2]};
      end
    end

    // BLOCK SUM SELECT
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
        addend = addend | (group_word[128 * (r % 3) +: 128] & {128{select_row[r]}});
      end
    end

    // CAPTURE
    // The read word is taken straight from the SRAM pins, or zero for an
    // untouched class, together with the block sums of the same row.
    logic         capture_clk;
    logic [127:0] read_word;
    logic [127:0] addend_word;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_cycle),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      read_word <= (bank_rd[0][k] & {128{read_bank0}}) | (bank_rd[1][k] & {128{read_bank1}});
      addend_word <= addend;
    end

    // CHUNK SUMS
    // Every 16-bit chunk is summed with a carry in of 0 and registered with
    // its generate and propagate bits. The carries into the chunks are left
    // to the next cycle, so no carry crosses a chunk boundary in this one.
    logic         sum_clk;
    logic [127:0] chunk_word;
    logic [7:0]   chunk_generate;
    logic [7:0]   chunk_propagate;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_cycle),
      .test_enable (scan_en),
      .gclk        (sum_clk)
    );

    logic [7:0][16:0] chunk_sum;
    logic [7:0]       propagate;

    for (genvar j = 0; j < 8; j++) begin : g_chunk
      logic [15:0] current;
      logic [15:0] addend_part;

      assign current = read_word[16 * j +: 16];
      assign addend_part = addend_word[16 * j +: 16];
      assign chunk_sum[j] = 17'(current) + 17'(addend_part);
      assign propagate[j] = &(current ^ addend_part);
    end

    always_ff @(posedge sum_clk) begin
      for (int j = 0; j < 8; j++) begin
        chunk_word[16 * j +: 16] <= chunk_sum[j][15:0];
        chunk_generate[j] <= chunk_sum[j][16];
      end
      chunk_propagate <= propagate;
    end

    // CARRIES AND WRITE WORD
    // A link bit below every chunk passes the carry into it, or stops it where
    // a slot begins, which is at chunk j when j mod 3 equals the row part, so
    // one adder serves all three rows. The write word is held for two cycles,
    // because the write waits for the next free cycle of the port.
    logic         carry_clk;
    logic [7:0]   link;
    logic [8:0]   chunk_carry;                // carry into each chunk, and out of the row
    logic [127:0] carried_word;
    logic         carry_kept;

    for (genvar j = 0; j < 8; j++) begin : g_link
      assign link[j] = !add_part[j % 3];
    end

    assign chunk_carry[0] = link[0] && carry_kept;
    for (genvar j = 0; j < 8; j++) begin : g_carry
      logic carry_out;

      assign carried_word[16 * j +: 16] = chunk_word[16 * j +: 16] + 16'(chunk_carry[j]);
      assign carry_out = chunk_generate[j] || (chunk_propagate[j] && chunk_carry[j]);
      if (j < 7) begin : g_inner
        assign chunk_carry[j + 1] = link[j + 1] && carry_out;
      end else begin : g_top
        assign chunk_carry[j + 1] = carry_out;
      end
    end

    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (carry_cycle),
      .test_enable (scan_en),
      .gclk        (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      write_word[k] <= carried_word;
      carry_kept <= chunk_carry[8];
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
      assign bank_wd[b][k] = own ? write_word[k] : sv_wd[k];
    end
  end

endmodule
