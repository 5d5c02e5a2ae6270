// Restoring divider of a 64-bit dividend by a 32-bit divisor, one bit a cycle.
module alf_solver_div (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [63:0] dividend,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic [31:0] quotient     // saturated to all ones on overflow
);

  logic [31:0] remainder;
  logic [31:0] low;                // dividend bits still to come, then quotient
  logic [31:0] divisor_q;
  logic [5:0]  count;
  logic        overflow;
  logic [32:0] shifted;
  logic        fits;
  logic [31:0] difference;

  assign shifted = {remainder, low[31]};
  assign fits = shifted >= {1'b0, divisor_q};
  assign difference = shifted[31:0] - divisor_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 6'd32;
    end else if (busy) begin
      count <= count - 6'd1;
      busy <= count != 6'd1;
    end
  end

  // DATA
  // The quotient fits 32 bits only when the upper dividend half is below
  // the divisor, so the other case is flagged at the start and saturates.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend[63:32];
      low <= dividend[31:0];
      divisor_q <= divisor;
      overflow <= dividend[63:32] >= divisor;
    end else if (busy) begin
      remainder <= fits ? difference : shifted[31:0];
      low <= {low[30:0], fits};
    end
  end

  assign quotient = overflow ? '1 : low;

endmodule
