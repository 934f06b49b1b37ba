// Vectoring CORDIC from (Ct, Cp) to hue and chroma.
// The vector is first turned into the right half-plane, then twelve micro-rotations drive
// y to zero while z collects the angle in units of 2pi/65536. The last stage rounds z to a
// 12-bit hue and removes the CORDIC gain from x. Seven register stages, and the rest of the
// pixel travels alongside.

module gmc_cordic
  import gmc_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           advance,
  input  logic           test_enable,
  input  logic           in_valid,
  input  ingress_pixel_t in,
  output logic           out_valid,
  output polar_pixel_t   out
);

  typedef struct packed {
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic signed [16:0] z;
  } vector_t;

  // atan(2^-i) in units of 2pi/65536
  localparam logic signed [16:0] ANGLE [12] = '{
    17'sd8192, 17'sd4836, 17'sd2555, 17'sd1297, 17'sd651, 17'sd326,
    17'sd163, 17'sd81, 17'sd41, 17'sd20, 17'sd10, 17'sd5
  };

  // Stage s performs rotations FIRST_ROTATION[s-1] up to FIRST_ROTATION[s]-1
  localparam int FIRST_ROTATION [7] = '{0, 2, 4, 6, 8, 10, 12};

  // Half-plane turn

  function automatic vector_t turn(logic [11:0] ct, logic [11:0] cp);
    vector_t result;
    logic signed [16:0] x;
    logic signed [16:0] y;
    x = 17'($signed({~ct[11], ct[10:0]}));
    y = 17'($signed({~cp[11], cp[10:0]}));
    if (x < 0) begin
      result.x = -(x <<< 3);
      result.y = -(y <<< 3);
      result.z = 17'sd32768;
    end else begin
      result.x = x <<< 3;
      result.y = y <<< 3;
      result.z = 17'sd0;
    end
    return result;
  endfunction

  // Micro-rotation

  function automatic vector_t rotate(vector_t v, int step);
    vector_t result;
    if (v.y >= 0) begin
      result.x = v.x + (v.y >>> step);
      result.y = v.y - (v.x >>> step);
      result.z = v.z + ANGLE[step];
    end else begin
      result.x = v.x - (v.y >>> step);
      result.y = v.y + (v.x >>> step);
      result.z = v.z - ANGLE[step];
    end
    return result;
  endfunction

  // Stage valids

  logic [7:1] valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[6:1], in_valid};
    end
  end

  // Stages 1 to 6: rotations, with the pixel fields alongside

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage
    logic               load;
    logic               stage_clk;
    ingress_pixel_t     pixel;
    vector_t            start;
    vector_t            result;
    ingress_pixel_t     pixel_q;
    logic signed [16:0] x_q;
    logic signed [16:0] z_q;

    if (stage == 1) begin : g_first
      assign load = advance && in_valid;
      assign pixel = in;
      assign start = turn(in.ct, in.cp);
    end else begin : g_later
      assign load = advance && valid_q[stage - 1];
      assign pixel = g_stage[stage - 1].pixel_q;
      assign start = '{x: g_stage[stage - 1].x_q, y: g_stage[stage - 1].g_y.y_q,
                       z: g_stage[stage - 1].z_q};
    end

    gmc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_comb begin
      result = start;
      for (int step = FIRST_ROTATION[stage - 1]; step < FIRST_ROTATION[stage]; step++) begin
        result = rotate(result, step);
      end
    end

    always_ff @(posedge stage_clk) begin
      pixel_q <= pixel;
      x_q <= result.x;
      z_q <= result.z;
    end

    // The last rotation's y is not needed
    if (stage < 6) begin : g_y
      logic signed [16:0] y_q;

      always_ff @(posedge stage_clk) begin
        y_q <= result.y;
      end
    end
  end

  // Stage 7: hue rounding and gain

  // x never goes negative, and 19898 / 2^18 is the inverse of the CORDIC gain.
  logic           output_clk;
  ingress_pixel_t last_pixel;
  logic [16:0]    hue_sum;
  logic [31:0]    gain_product;
  logic [11:0]    chroma;

  gmc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance && valid_q[6]),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  assign last_pixel = g_stage[6].pixel_q;
  assign hue_sum = g_stage[6].z_q + 17'sd8;
  assign gain_product = 32'(unsigned'(g_stage[6].x_q)) * 32'd19898 + 32'd131072;
  assign chroma = (gain_product[31:30] != 2'd0) ? 12'd4095 : gain_product[29:18];

  always_ff @(posedge output_clk) begin
    out.tuser <= last_pixel.tuser;
    out.tlast <= last_pixel.tlast;
    out.lane <= last_pixel.lane;
    out.i <= last_pixel.i;
    out.ct <= last_pixel.ct;
    out.cp <= last_pixel.cp;
    out.hue <= hue_sum[15:4];
    out.chroma <= chroma;
  end

  assign out_valid = valid_q[7];

endmodule
