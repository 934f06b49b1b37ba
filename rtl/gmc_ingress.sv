// AXI4-Stream sink, admission calendar and frame hold.
// The calendar has 25 positions and moves with advance. With N engines the first 5N
// positions admit a pixel to lane (position mod N) and the other 25 - 5N are idle, so a
// pixel is accepted only when its engine slot will be free on arrival and none ever waits
// inside the block. At every frame boundary the ingress holds until the controller
// releases it.
module gmc_ingress
  import gmc_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           advance,
  input  logic           test_enable,
  input  logic [35:0]    s_axis_tdata,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,
  input  logic           s_axis_tuser,
  input  logic           s_axis_tlast,
  input  logic [11:0]    frame_lines,
  input  logic           frame_release,
  input  logic           hold_request,
  output logic           out_valid,
  output ingress_pixel_t out,
  output logic           admit,
  output logic           boundary_hold,
  output logic           early_sof
);

  localparam logic [4:0] LAST_POSITION = 5'd24;
  localparam logic [4:0] ADMITTING     = 5'(5 * NUM_ENGINES);

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [35:0] tdata;
  } stream_beat_t;

  // Head of line
  stream_beat_t input_beat;
  stream_beat_t skid_beat;
  stream_beat_t head_beat;
  logic         skid_valid;
  logic         accept;
  logic         head_valid;

  assign input_beat.tuser = s_axis_tuser;
  assign input_beat.tlast = s_axis_tlast;
  assign input_beat.tdata = s_axis_tdata;

  assign accept     = s_axis_tvalid & s_axis_tready;
  assign head_valid = skid_valid | accept;
  assign head_beat  = skid_valid ? skid_beat : input_beat;

  // Calendar
  logic [4:0] position;
  logic [1:0] lane;
  logic       admitting;
  logic       admitting_next;   // after a move

  assign lane           = 2'(position % 5'(NUM_ENGINES));
  assign admitting      = position < ADMITTING;
  assign admitting_next = (position < ADMITTING - 5'd1) | (position == LAST_POSITION);

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 5'd0;
    end else if (advance) begin
      position <= (position == LAST_POSITION) ? 5'd0 : position + 5'd1;
    end
  end

  // Frame state
  // The ingress holds after the last line, at a start of frame inside a frame, and on a
  // hold request before a frame has begun.
  logic        hold;
  logic        early;
  logic        started;
  logic        final_line;
  logic [11:0] lines_left;
  logic        early_start;
  logic        frame_end;
  logic        window_hold;
  logic        admit_ready;
  logic        admit_now;
  logic        last_line_now;

  assign early_start = head_valid & head_beat.tuser & started & ~hold;
  assign admit_ready = admitting & head_valid & ~hold & ~(head_beat.tuser & started);
  assign admit_now   = advance & admit_ready;

  // The first pixel of a frame samples FRAME_LINES itself, so a one-line frame ends on it
  assign last_line_now = started ? final_line : (frame_lines == 12'd1);
  assign frame_end     = admit_ready & head_beat.tlast & last_line_now;
  assign window_hold   = hold_request & ~started & ~hold & ~head_valid;

  // Next state for both outcomes of the stall. advance only selects at the flops, because
  // it arrives late from the east end. s_axis_tready is high only when a pixel accepted in
  // the cycle can be admitted at once, so the skid entry takes just the one pixel that was
  // accepted as a stall or a hold began.
  logic hold_if_moving;
  logic hold_if_stalled;
  logic ready_if_moving;
  logic ready_if_stalled;

  assign hold_if_moving  = hold ? ~frame_release : (frame_end | early_start | window_hold);
  assign hold_if_stalled = hold ? ~frame_release : (early_start | window_hold);

  assign ready_if_moving  = ~hold_if_moving & ~(head_valid & ~admit_ready) & admitting_next;
  assign ready_if_stalled = ~hold_if_stalled & ~head_valid & admitting;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold          <= 1'b1;
      early         <= 1'b0;
      started       <= 1'b0;
      skid_valid    <= 1'b0;
      s_axis_tready <= 1'b0;
      admit         <= 1'b0;
    end else begin
      hold          <= advance ? hold_if_moving : hold_if_stalled;
      skid_valid    <= head_valid & ~admit_now;
      s_axis_tready <= advance ? ready_if_moving : ready_if_stalled;
      admit         <= admit_now;
      if (hold) begin
        early <= early & ~frame_release;
      end else begin
        early <= early_start;
      end
      if (hold && frame_release) begin
        started <= 1'b0;
      end else if (admit_now) begin
        started <= 1'b1;
      end
    end
  end

  assign boundary_hold = hold;
  assign early_sof     = early;

  // Line count, down from FRAME_LINES
  // Both outcomes of a line end are prepared from the registered count and FRAME_LINES, so
  // that only the handshake gates and tlast stand between the pins and these flops.
  logic        line_count_load;
  logic [11:0] lines_after_line;
  logic        final_after_line;
  logic [11:0] lines_next;
  logic        final_next;

  assign lines_after_line = started ? lines_left - 12'd1 : frame_lines - 12'd1;
  assign final_after_line = started ? (lines_left == 12'd2) : (frame_lines == 12'd2);

  assign lines_next      = head_beat.tlast ? lines_after_line : frame_lines;
  assign final_next      = head_beat.tlast ? final_after_line : (frame_lines == 12'd1);
  assign line_count_load = admit_now & (~started | head_beat.tlast);

  always_ff @(posedge clk) begin
    if (reset) begin
      lines_left <= 12'd0;
      final_line <= 1'b0;
    end else if (line_count_load) begin
      lines_left <= lines_next;
      final_line <= final_next;
    end
  end

  // Skid entry
  logic skid_clk;

  gmc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept & ~admit_now),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= input_beat;
  end

  // Ingress register
  logic ingress_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= admit_now;
    end
  end

  gmc_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (admit_now),
    .test_enable (test_enable),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    out.tuser <= head_beat.tuser;
    out.tlast <= head_beat.tlast;
    out.lane  <= lane;
    out.i     <= head_beat.tdata[35:24];
    out.ct    <= head_beat.tdata[23:12];
    out.cp    <= head_beat.tdata[11:0];
  end

`ifndef SYNTHESIS
  // Checks start once the reset has acted, because a random start state can break them
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert (!(s_axis_tready && skid_valid))
        else $error("ingress: ready with the skid entry full");
    end
  end
`endif

endmodule
