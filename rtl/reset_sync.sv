// Reset synchronizer giving a port reset and a logic reset nested inside it.
module reset_sync (
  input  logic clk,
  input  logic rst_n,      // reset pin, asynchronous
  input  logic test_mode,
  output logic rst_port,   // drops the domain's handshake output
  output logic rst         // synchronous reset of the domain's logic
);

  logic meta;
  logic sync;
  logic late;

  // The pin is sampled for assertion as well as release, since scan flops
  // have no asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= !rst_n;
    sync <= meta;
    late <= sync;
  end

  // The port reset starts one cycle before the logic reset, and both end
  // at the same edge, when late falls. The handshake outputs are
  // registers, so they are low at least until the edge after the logic
  // leaves reset.
  assign rst_port = test_mode ? !rst_n : sync || late;
  assign rst = test_mode ? !rst_n : late;

endmodule
