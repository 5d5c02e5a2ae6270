// Simulation model of the 256x64 SRAM macro with plain overwrite on write.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0]  rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [63:0]  wd_in;
  input              clk;
  input              ce_in;

  reg [63:0]  mem [0:255];

  // A write returns the old word, and the output holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
