// Vectoring CORDIC from (Ct, Cp) to hue and chroma.
// The vector is first turned into the right half-plane, then twelve micro-rotations drive
// y to zero while z collects the angle in units of 2pi/65536. The last stage applies the
// last rotation, rounds z to a 12-bit hue and removes the CORDIC gain from x. Seven register
// stages, and the rest of the pixel travels alongside.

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

  // Stage s starts at rotation FIRST_ROTATION[s-1] and performs two, stage 6 only one
  localparam int FIRST_ROTATION [7] = '{0, 2, 4, 6, 8, 10, 12};

  // Signed bits that y needs after each rotation, over every input (the unit testbench
  // sweeps all of them). The registers keep only these, and each sign is taken from the
  // top one. x never goes negative and stays below 2^16.
  localparam int Y_BITS [11] = '{15, 15, 14, 13, 13, 12, 11, 10, 9, 8, 7};

  // Half-plane turn and the first rotation
  // Both are sign changes and one sum without a shift, so they are folded into one adder per
  // axis: x1 = a*x + b*y and y1 = a*y - b*x, with a the turn's sign and b = a * sign(a*y).
  // The sums take y = 0 as positive. With x negative that gives the wrong b, so y1 and z1
  // are replaced at the end for that case, which keeps the zero test off the adders' inputs.

  function automatic vector_t turn_and_rotate(logic [11:0] ct, logic [11:0] cp);
    vector_t result;
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic               x_negative;
    logic               y_negative;
    logic               turned_y_negative;
    logic               negate_y;
    logic               subtract_x;
    logic               turned_y_zero;
    x = 17'($signed({~ct[11], ct[10:0]})) <<< 3;
    y = 17'($signed({~cp[11], cp[10:0]})) <<< 3;
    x_negative = ~ct[11];
    y_negative = ~cp[11];
    turned_y_negative = x_negative ^ y_negative;
    negate_y = x_negative ^ turned_y_negative;
    subtract_x = ~negate_y;
    result.x = (x ^ {17{x_negative}}) + (y ^ {17{negate_y}}) + 17'(x_negative) + 17'(negate_y);
    result.y = (y ^ {17{x_negative}}) + (x ^ {17{subtract_x}}) + 17'(x_negative) + 17'(subtract_x);
    result.z = (x_negative ? 17'sd32768 : 17'sd0) + (turned_y_negative ? -ANGLE[0] : ANGLE[0]);

    // Turned y of zero rotates toward, so y1 = -a*x = x and z1 = 32768 + ANGLE[0]
    turned_y_zero = x_negative & (cp == 12'h800);
    if (turned_y_zero) begin
      result.y = x;
      result.z = 17'sd32768 + ANGLE[0];
    end
    return result;
  endfunction

  // Micro-rotations, for y not negative (toward) and for y negative (away)

  function automatic vector_t rotate_toward(vector_t v, int step);
    vector_t result;
    result.x = v.x + (v.y >>> step);
    result.y = v.y - (v.x >>> step);
    result.z = v.z + ANGLE[step];
    return result;
  endfunction

  function automatic vector_t rotate_away(vector_t v, int step);
    vector_t result;
    result.x = v.x - (v.y >>> step);
    result.y = v.y + (v.x >>> step);
    result.z = v.z - ANGLE[step];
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
    localparam int STEP = FIRST_ROTATION[stage - 1];

    logic               load;
    logic               stage_clk;
    ingress_pixel_t     pixel;
    vector_t            first;
    logic               first_negative;
    ingress_pixel_t     pixel_q;
    logic [15:0]        x_q;
    logic signed [16:0] z_q;

    // The first stage's first rotation is folded into the turn
    if (stage == 1) begin : g_first
      assign load = advance && in_valid;
      assign pixel = in;
      assign first = turn_and_rotate(in.ct, in.cp);
    end else begin : g_later
      vector_t start;
      vector_t start_toward;
      vector_t start_away;

      assign load = advance && valid_q[stage - 1];
      assign pixel = g_stage[stage - 1].pixel_q;
      assign start = '{x: 17'(g_stage[stage - 1].x_q), y: 17'(g_stage[stage - 1].g_y.y_q),
                       z: g_stage[stage - 1].z_q};
      assign start_toward = rotate_toward(start, STEP);
      assign start_away = rotate_away(start, STEP);

      assign first.x = g_stage[stage - 1].g_y.y_negative ? start_away.x : start_toward.x;
      assign first.y = g_stage[stage - 1].g_y.y_negative ? start_away.y : start_toward.y;
      assign first.z = g_stage[stage - 1].g_y.y_negative ? start_away.z : start_toward.z;
    end

    assign first_negative = first.y[Y_BITS[STEP] - 1];

    gmc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      pixel_q <= pixel;
    end

    // Second rotation
    // For y, both directions are summed and the sign of y picks one at the end, so that the
    // sign does not wait for its fanout before the second adder starts. The two sums are kept
    // apart, because merging them into one adder with a steered operand would undo this.
    if (stage < 6) begin : g_y
      localparam int Y_WIDTH = Y_BITS[STEP + 1];

      vector_t                              second_toward;
      vector_t                              second_away;
      (* keep *) logic signed [Y_WIDTH-1:0] y_toward;
      (* keep *) logic signed [Y_WIDTH-1:0] y_away;
      logic signed [Y_WIDTH-1:0]            y_next;
      logic signed [Y_WIDTH-1:0]            y_q;

      assign second_toward = rotate_toward(first, STEP + 1);
      assign second_away = rotate_away(first, STEP + 1);
      assign y_toward = Y_WIDTH'(second_toward.y);
      assign y_away = Y_WIDTH'(second_away.y);
      assign y_next = first_negative ? y_away : y_toward;

      always_ff @(posedge stage_clk) begin
        x_q <= 16'(first_negative ? second_away.x : second_toward.x);
        y_q <= y_next;
        z_q <= first_negative ? second_away.z : second_toward.z;
      end

      logic y_negative;

      assign y_negative = y_q[Y_WIDTH - 1];
    end else begin : g_last
      // The output stage applies the last rotation, so only the sign of y is kept
      logic y_negative_q;

      always_ff @(posedge stage_clk) begin
        x_q <= 16'(first.x);
        z_q <= first.z;
        y_negative_q <= first_negative;
      end
    end
  end

  // Stage 7: last rotation, hue rounding and gain

  // Before the last rotation |y| stays below 2^11 for every input (the unit testbench sweeps
  // all of them), so that rotation adds 1 to x when y is negative and nothing otherwise, and
  // adds -5 or +5 to z. Both go into the constants of the sums below. x never goes negative,
  // and 19898 / 2^18 is the inverse of the CORDIC gain.
  localparam logic [31:0] GAIN = 32'd19898;
  localparam logic [31:0] GAIN_ROUND = 32'd131072;

  logic           output_clk;
  logic           y_negative;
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

  assign y_negative = g_stage[6].g_last.y_negative_q;
  assign last_pixel = g_stage[6].pixel_q;
  assign hue_sum = g_stage[6].z_q + (y_negative ? 17'sd3 : 17'sd13);
  assign gain_product = 32'(unsigned'(g_stage[6].x_q)) * GAIN
                      + (y_negative ? GAIN_ROUND + GAIN : GAIN_ROUND);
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
