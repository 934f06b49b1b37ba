// Dispatch register and the pixel bus out to each lane's input register
module gmc_dispatch
  import gmc_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic                   in_valid,
  input  polar_pixel_t           in,
  output logic [NUM_ENGINES-1:0] lane_valid,
  output lane_pixel_t            lane_pixel [NUM_ENGINES]
);

  // Dispatch register
  logic         dispatch_valid;
  polar_pixel_t dispatch_pixel;
  logic         dispatch_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= 1'b0;
    end else if (advance) begin
      dispatch_valid <= in_valid;
    end
  end

  gmc_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (test_enable),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_pixel <= in;
  end

  lane_pixel_t bus_pixel;

  assign bus_pixel.tuser  = dispatch_pixel.tuser;
  assign bus_pixel.tlast  = dispatch_pixel.tlast;
  assign bus_pixel.i      = dispatch_pixel.i;
  assign bus_pixel.ct     = dispatch_pixel.ct;
  assign bus_pixel.cp     = dispatch_pixel.cp;
  assign bus_pixel.hue    = dispatch_pixel.hue;
  assign bus_pixel.chroma = dispatch_pixel.chroma;

  // Lane input registers
  for (genvar k = 0; k < NUM_ENGINES; k++) begin : g_lane
    logic        lane_hit;
    logic        lane_clk;
    lane_pixel_t pixel_q;

    assign lane_hit = dispatch_valid & (dispatch_pixel.lane == 2'(k));

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[k] <= 1'b0;
      end else if (advance) begin
        lane_valid[k] <= lane_hit;
      end
    end

    gmc_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (advance & lane_hit),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      pixel_q <= bus_pixel;
    end

    assign lane_pixel[k] = pixel_q;
  end

`ifndef SYNTHESIS
  // A pixel tagged for a lane that is not built would vanish here. Checks start once the
  // reset has acted, because a random start state can break them.
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end else if (checking && dispatch_valid) begin
      assert (int'(dispatch_pixel.lane) < NUM_ENGINES)
        else $error("dispatch: pixel for lane %0d of %0d", dispatch_pixel.lane, NUM_ENGINES);
    end
  end
`endif

endmodule
