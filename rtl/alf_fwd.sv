// Delay line from the input register to the east port, adding the block class.
module alf_fwd (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_pic_start,
  input  logic         beat_pic_end,
  input  logic         beat_good_last,

  input  logic         cls_valid,
  input  logic [4:0]   cls_class,
  input  logic [1:0]   cls_transpose,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         out_pic_start,
  output logic         out_pic_end,
  output logic [4:0]   out_class,
  output logic [1:0]   out_transpose
);

  // Six registers between the input register and the output register give
  // the eight cycles from acceptance to the east port.
  localparam int STAGES = 6;

  typedef struct packed {
    logic         good_last;
    logic         pic_end;
    logic         pic_start;
    logic         last;
    logic [127:0] data;
  } beat_t;

  // DELAY LINE
  // The line is not reset. It empties while in_ready is 0.
  logic  [STAGES-1:0] valid;
  beat_t [STAGES-1:0] stage;
  beat_t              entry;

  assign entry = {beat_good_last, beat_pic_end, beat_pic_start, beat_last, beat_data};

  always_ff @(posedge clk)
    valid <= {valid[STAGES-2:0], beat_valid};

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic stage_clk;
    logic stage_enable;

    if (i == 0) begin : g_first
      assign stage_enable = beat_valid;
    end else begin : g_next
      assign stage_enable = valid[i-1];
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    if (i == 0) begin : g_load
      always_ff @(posedge stage_clk)
        stage[i] <= entry;
    end else begin : g_shift
      always_ff @(posedge stage_clk)
        stage[i] <= stage[i-1];
    end
  end

  // OUTPUT REGISTER
  beat_t tail;
  logic  tail_valid;
  logic  tail_tagged;
  logic  data_clk;

  assign tail = stage[STAGES-1];
  assign tail_valid = valid[STAGES-1];
  assign tail_tagged = tail_valid && tail.good_last && cls_valid;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (tail_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk)
    out_data <= tail.data;

  always_ff @(posedge clk) begin
    out_valid <= tail_valid;
    out_last <= tail_valid && tail.last;
    out_pic_start <= tail_valid && tail.pic_start;
    out_pic_end <= tail_valid && tail.pic_end;
    out_class <= tail_tagged ? cls_class : 5'd0;
    out_transpose <= tail_tagged ? cls_transpose : 2'd0;
  end

endmodule
