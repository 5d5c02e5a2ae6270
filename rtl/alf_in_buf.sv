// Input register, framing and the two block buffers behind the west port.
module alf_in_buf
  import alf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              rst_port,
  input  logic                              scan_en,

  input  logic                              in_valid,
  input  logic [127:0]                      in_data,
  input  logic                              in_last,
  input  logic                              in_pic_start,
  input  logic                              in_pic_end,
  output logic                              in_ready,

  output logic                              beat_valid,
  output logic [127:0]                      beat_data,
  output logic                              beat_last,
  output logic                              beat_pic_start,
  output logic                              beat_pic_end,
  output logic [3:0]                        beat_index,
  output logic                              beat_good_last,

  input  logic                              cls_done,
  input  logic [4:0]                        cls_class,
  input  logic [1:0]                        cls_transpose,

  output logic                              frame_error,
  output logic                              pic_start_req,
  output logic                              pic_end_req,
  input  logic                              hold_release,

  output logic                              blk_valid,
  output logic [4:0]                        blk_class,
  output logic [1:0]                        blk_transpose,
  output logic                              blk_pic_start,
  output logic                              blk_pic_end,
  input  logic                              blk_take,
  output logic [WINDOW_SLOTS-1:0][9:0]      work_window,
  output logic [15:0][9:0]                  work_org
);

  // INPUT REGISTER
  logic accept;
  logic input_clk;

  assign accept = in_valid && in_ready;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= in_data;
    beat_last <= in_last;
    beat_pic_start <= in_pic_start;
    beat_pic_end <= in_pic_end;
  end

  // The delay line starts here and is not reset. It empties while in_ready is 0.
  always_ff @(posedge clk)
    beat_valid <= accept;

  // FRAMING
  logic [3:0] count;         // index of the beat in the input register
  logic [3:0] next_index;    // index of the next beat to be accepted
  logic       at_eleven;
  logic       block_end;
  logic       error_now;

  assign at_eleven = count == 4'd11;
  assign block_end = beat_valid && (beat_last || at_eleven);
  assign error_now = beat_valid && (beat_last != at_eleven);
  assign beat_index = count;
  assign beat_good_last = beat_last && at_eleven;

  always_comb begin
    if (block_end)
      next_index = 4'd0;
    else if (beat_valid)
      next_index = count + 4'd1;
    else
      next_index = count;
  end

  always_ff @(posedge clk) begin
    if (rst)
      count <= 4'd0;
    else
      count <= next_index;
  end

  // GATHERING
  logic armed;
  logic block_gather;        // the block in the input register is gathered
  logic beat_zero;
  logic start_now;
  logic gather_now;
  logic complete_now;
  logic end_now;

  assign beat_zero = beat_valid && count == 4'd0;
  assign start_now = beat_zero && beat_pic_start;
  assign gather_now = beat_zero ? armed || beat_pic_start : block_gather;
  assign complete_now = beat_valid && beat_good_last && gather_now;
  assign end_now = complete_now && beat_pic_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      block_gather <= 1'b0;
    end else begin
      armed <= !error_now && !end_now && (armed || start_now);
      if (beat_zero)
        block_gather <= gather_now;
    end
  end

  // A block of one beat with in_pic_start and in_last raises pic_start_req and
  // frame_error together. The picture starts and is dropped at once.
  assign pic_start_req = start_now && !rst;
  assign frame_error = error_now && !rst;
  assign pic_end_req = end_now && !rst;

  // BUFFER STATE
  // The fill buffer takes arriving blocks. A complete gathered block waits
  // there until the difference generator copies it into the work buffer, and
  // no beat is accepted meanwhile. A picture start therefore holds the input
  // until its clip set has been taken.
  logic waiting;             // the fill buffer holds a complete block
  logic classified;          // its class has arrived
  logic waiting_next;

  assign waiting_next = (waiting && !blk_take) || complete_now;

  always_ff @(posedge clk) begin
    if (rst)
      waiting <= 1'b0;
    else
      waiting <= waiting_next;
  end

  // The class of a block arrives a fixed time after its row 9, which may be
  // after its last beat.
  always_ff @(posedge clk) begin
    if (rst)
      classified <= 1'b0;
    else if (cls_done)
      classified <= 1'b1;
    else if (beat_valid && count == 4'd9)
      classified <= 1'b0;
  end

  // BLOCK TAGS
  always_ff @(posedge clk) begin
    if (cls_done) begin
      blk_class <= cls_class;
      blk_transpose <= cls_transpose;
    end
    if (beat_zero)
      blk_pic_start <= beat_pic_start;
    if (beat_valid && at_eleven)
      blk_pic_end <= beat_pic_end;
  end

  assign blk_valid = waiting && classified;

  // FILL BUFFER
  // Rows 0 to 9 hold the window, rows 10 and 11 the original samples.
  logic [WINDOW_SLOTS-1:0][9:0] fill_window;
  logic [15:0][9:0]             fill_org;

  for (genvar row = 0; row < 12; row++) begin : g_row
    logic row_clk;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (beat_valid && gather_now && count == 4'(row)),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    if (row < 10) begin : g_window
      for (genvar x = row_first(row); x < 10 - row_first(row); x++) begin : g_sample
        logic [9:0] sample;

        always_ff @(posedge row_clk)
          sample <= beat_data[10 * x +: 10];

        assign fill_window[window_slot(row, x)] = sample;
      end
    end else begin : g_original
      for (genvar x = 0; x < 8; x++) begin : g_sample
        logic [9:0] sample;

        always_ff @(posedge row_clk)
          sample <= beat_data[10 * x +: 10];

        assign fill_org[8 * (row - 10) + x] = sample;
      end
    end
  end

  // WORK BUFFER
  logic work_clk;

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (blk_take),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_window <= fill_window;
    work_org <= fill_org;
  end

  // PICTURE-END HOLD
  logic hold;
  logic hold_next;

  assign hold_next = end_now || (hold && !hold_release);

  always_ff @(posedge clk) begin
    if (rst)
      hold <= 1'b0;
    else
      hold <= hold_next;
  end

  // READY
  // in_ready is decided a cycle ahead, without the beat that in_ready may be
  // accepting at this edge. Where that beat can be beat 11 of a gathered block,
  // which can end a picture or fill the buffer, in_ready drops for a cycle.
  logic start_ok;
  logic ready_next;

  assign start_ok = !hold_next && !waiting_next;

  always_comb begin
    if (!in_ready)
      ready_next = next_index == 4'd0 ? start_ok : !hold_next;
    else if (next_index == 4'd11)
      ready_next = block_gather ? 1'b0 : start_ok;
    else
      ready_next = !hold_next;
  end

  always_ff @(posedge clk)
    in_ready <= ready_next && !rst_port && !rst;

endmodule
