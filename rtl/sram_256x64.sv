// Wrapper of the 256x64 single-port SRAM macro.
module sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wd,
  output logic [63:0]  rd
);

  // The macro is not scanned, so it is kept idle while the chains shift.
  logic ce_func;

  assign ce_func = ce && !scan_en;

  fakeram_256x64 u_ram (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce_func)
  );

endmodule
