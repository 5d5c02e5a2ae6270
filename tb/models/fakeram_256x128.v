// Simulation model of the 256x128 SRAM macro with plain overwrite on write.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // A write returns the old word, and the output holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // STATISTICS UPDATE ORDER
  // Only the statistics update writes nine rows 9c to 9c+8 at every other
  // cycle, so the write of row 9c+8 ends an update of class c. The accesses
  // of its steps 0 to 20 are then compared with the step table: a read of row
  // 9c+r at step 2r in every row or in none, writes at odd steps from 5, and
  // nothing at steps 1, 3, 18 and 20. Yosys reads this model as a black box
  // and knows no $error, so the check is left out when SYNTHESIS is defined.
`ifndef SYNTHESIS
  localparam STEPS = 22;

  reg        past_read [1:STEPS-1];    // index = cycles before this one
  reg        past_write [1:STEPS-1];
  reg [7:0]  past_addr [1:STEPS-1];
  integer    class_row;
  reg        update_end;
  integer    reads;
  integer    r;
  integer    step;
  integer    k;

  always @* begin
    class_row = {24'd0, addr_in} - 8;
    update_end = ce_in === 1'b1 && we_in === 1'b1 && addr_in % 8'd9 == 8'd8 && addr_in <= 8'd224;
    reads = 0;
    for (r = 0; r < 9; r = r + 1) begin
      if (r < 8 && !(past_write[16 - 2 * r] === 1'b1 && {24'd0, past_addr[16 - 2 * r]} == class_row + r))
        update_end = 1'b0;
      if (past_read[21 - 2 * r] === 1'b1 && {24'd0, past_addr[21 - 2 * r]} == class_row + r)
        reads = reads + 1;
    end
  end

  always @(posedge clk) begin
    if (update_end) begin
      for (step = 0; step < 21; step = step + 1) begin
        if (step % 2 == 0 && step <= 16) begin
          if (reads == 9 ? past_read[21 - step] !== 1'b1 : past_read[21 - step] !== 1'b0 || past_write[21 - step] !== 1'b0)
            $error("update of class %0d reads %0d of its 9 rows in order, step %0d differs",
                   class_row / 9, reads, step);
        end else if (step < 5 || step % 2 == 0) begin
          if (past_read[21 - step] !== 1'b0 || past_write[21 - step] !== 1'b0)
            $error("update of class %0d accesses row %0d at step %0d, where the step table has none",
                   class_row / 9, past_addr[21 - step], step);
        end
      end
    end

    for (k = STEPS - 1; k > 1; k = k - 1) begin
      past_read[k] <= past_read[k - 1];
      past_write[k] <= past_write[k - 1];
      past_addr[k] <= past_addr[k - 1];
    end
    past_read[1] <= ce_in & !we_in;
    past_write[1] <= ce_in & we_in;
    past_addr[1] <= addr_in;
  end
`endif

endmodule
