// AXI4-Stream source with a two-entry output skid and the block's stall register.
// The output register drives m_axis. A pixel that arrives while the output register is
// held goes to the skid entry, and the stall flop stops every stage from the next edge on,
// so nothing else arrives until the output register has been taken. advance is the
// inverted stall flop with no other logic, because it fans out to the whole strip.
module gmc_egress
  import gmc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         in_valid,
  input  lane_result_t in,
  output logic         advance,
  output logic [35:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast
);

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [35:0] tdata;
  } stream_beat_t;

  stream_beat_t arriving_beat;
  stream_beat_t output_beat;
  stream_beat_t skid_beat;
  logic         skid_valid;
  logic         stall_q;

  assign arriving_beat.tuser = in.tuser;
  assign arriving_beat.tlast = in.tlast;
  assign arriving_beat.tdata = in.tdata;

  assign advance = ~stall_q;

  // Handshake
  logic arriving;
  logic transfer;
  logic output_free;
  logic output_load;
  logic skid_load;

  assign arriving    = advance & in_valid;
  assign transfer    = m_axis_tvalid & m_axis_tready;
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign output_load = output_free & (skid_valid | arriving);
  assign skid_load   = ~output_free & arriving;

  // Stall and valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_q       <= 1'b0;
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      stall_q <= m_axis_tvalid & ~m_axis_tready;
      if (output_free) begin
        m_axis_tvalid <= skid_valid | arriving;
      end
      if (transfer) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Output register
  logic output_clk;

  gmc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      output_beat <= '0;
    end else if (skid_valid) begin
      output_beat <= skid_beat;
    end else begin
      output_beat <= arriving_beat;
    end
  end

  assign m_axis_tdata = output_beat.tdata;
  assign m_axis_tuser = output_beat.tuser;
  assign m_axis_tlast = output_beat.tlast;

  // Skid entry
  logic skid_clk;

  gmc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= arriving_beat;
  end

`ifndef SYNTHESIS
  // Checks start once the reset has acted, because a random start state can break them
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end else if (checking) begin
      // A skid entry implies a registered stall, so nothing can arrive on top of it
      assert (!(skid_valid && arriving))
        else $error("egress: pixel arrived on a full skid entry");
    end
  end
`endif

endmodule
