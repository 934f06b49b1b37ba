// Soft-knee compressor of one engine lane.
// The boundary parameter t_b gives the pixel's distance from the focus relative to the
// boundary's, x = 65536 / t_b, which we read from a constant table instead of dividing.
// The knee curve of the sector's strength maps x to a gain g, and Ct, Cp and the distance
// of I from the focus are scaled by g / 256. The pipeline has six register stages and
// accepts a pixel in any cycle.

module gmc_compress
  import gmc_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           advance,
  input  logic           test_enable,
  input  logic           in_valid,
  input  search_result_t in,
  input  bcast_t         bcast_lane,
  output logic           out_valid,
  output lane_result_t   out
);

  // Constant tables

  typedef logic [1023:0][9:0] reciprocal_table_t;
  typedef logic [127:0][12:0] inverse_table_t;

  function automatic reciprocal_table_t build_reciprocal_table();
    reciprocal_table_t result;
    result[0] = 10'd1023;
    for (int t = 1; t < 1024; t++) begin
      int quotient;
      quotient = (131072 + t) / (2 * t);
      result[t] = (quotient > 1023) ? 10'd1023 : 10'(quotient);
    end
    return result;
  endfunction

  function automatic inverse_table_t build_inverse_table();
    inverse_table_t result;
    result[0] = '0;
    for (int w = 1; w < 128; w++) begin
      result[w] = 13'((8192 + w) / (2 * w));
    end
    return result;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = build_reciprocal_table();
  localparam inverse_table_t INVERSE = build_inverse_table();

  // Broadcast parameters

  logic        focus_write;
  logic        activate;
  logic        shadow_focus_clk;
  logic        active_clk;
  logic [7:0]  active_strength [16];
  logic [11:0] shadow_focus;
  logic [11:0] active_focus;

  assign focus_write = bcast_lane.valid && bcast_lane.kind == BCAST_FOCUS;
  assign activate = bcast_lane.valid && bcast_lane.kind == BCAST_ACTIVATE;

  for (genvar sector = 0; sector < 16; sector++) begin : g_strength
    logic       write;
    logic       shadow_clk;
    logic [7:0] shadow;
    logic [7:0] active;

    assign write = bcast_lane.valid && bcast_lane.kind == BCAST_STRENGTH
                   && bcast_lane.index[3:0] == 4'(sector);

    gmc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow <= bcast_lane.data[7:0];
    end

    always_ff @(posedge active_clk) begin
      active <= shadow;
    end

    assign active_strength[sector] = active;
  end

  gmc_clock_gate u_shadow_focus_gate (
    .clk         (clk),
    .enable      (focus_write),
    .test_enable (test_enable),
    .gated_clk   (shadow_focus_clk)
  );

  always_ff @(posedge shadow_focus_clk) begin
    shadow_focus <= bcast_lane.data[11:0];
  end

  gmc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_focus <= shadow_focus;
  end

  // Stage valids and clocks

  logic [6:1] valid_q;
  logic [6:1] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[5:1], in_valid};
    end
  end

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_gate
    logic load;

    if (stage == 1) begin : g_first
      assign load = advance && in_valid;
    end else begin : g_later
      assign load = advance && valid_q[stage - 1];
    end

    gmc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Pixel fields carried alongside

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [11:0] i;
    logic [3:0]  sector;
  } pixel_t;

  for (genvar stage = 1; stage <= 5; stage++) begin : g_pixel
    pixel_t pixel_q;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[1]) begin
        pixel_q <= '{tuser: in.tuser, tlast: in.tlast, i: in.i, sector: in.sector};
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[stage]) begin
        pixel_q <= g_pixel[stage - 1].pixel_q;
      end
    end
  end

  // Ct and Cp are needed up to the scaling in stage 5
  for (genvar stage = 1; stage <= 4; stage++) begin : g_chroma
    logic [11:0] ct_q;
    logic [11:0] cp_q;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[1]) begin
        ct_q <= in.ct;
        cp_q <= in.cp;
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[stage]) begin
        ct_q <= g_chroma[stage - 1].ct_q;
        cp_q <= g_chroma[stage - 1].cp_q;
      end
    end
  end

  // Stage 1: reciprocal, knee offset and strength lookups

  logic [7:0]         strength;
  logic [6:0]         knee_width;
  logic [9:0]         ratio;
  logic signed [11:0] knee_offset;
  logic [9:0]         ratio_1;
  logic signed [11:0] offset_1;
  logic [6:0]         width_1;
  logic [12:0]        inverse_1;
  logic [9:0]         boundary_1;

  assign strength = active_strength[in.sector];
  assign knee_width = strength[7:1];
  assign ratio = RECIPROCAL[in.boundary_t];
  assign knee_offset = $signed({2'b0, ratio}) + $signed({5'b0, knee_width}) - 12'sd256;

  always_ff @(posedge stage_clk[1]) begin
    ratio_1 <= ratio;
    offset_1 <= knee_offset;
    width_1 <= knee_width;
    inverse_1 <= INVERSE[knee_width];
    boundary_1 <= in.boundary_t;
  end

  // Stage 2: knee region and square of the offset

  logic        below_knee_2;
  logic        in_knee_2;
  logic [15:0] square_2;
  logic [12:0] inverse_2;
  logic [9:0]  ratio_2;
  logic [9:0]  boundary_2;

  always_ff @(posedge stage_clk[2]) begin
    below_knee_2 <= (offset_1 <= 0);
    in_knee_2 <= (offset_1 > 0) && (offset_1 < $signed({4'b0, width_1, 1'b0}));
    square_2 <= offset_1[7:0] * offset_1[7:0];
    inverse_2 <= inverse_1;
    ratio_2 <= ratio_1;
    boundary_2 <= boundary_1;
  end

  // Stage 3: knee correction

  // Inside the knee the offset is below 2w, so the rounded product stays below 2^21 and
  // the correction fits in 7 bits. Outside the knee the correction is not used.
  logic [28:0] knee_product;
  logic        below_knee_3;
  logic        in_knee_3;
  logic [6:0]  correction_3;
  logic [9:0]  ratio_3;
  logic [9:0]  boundary_3;

  assign knee_product = square_2 * inverse_2 + 29'd8192;

  always_ff @(posedge stage_clk[3]) begin
    below_knee_3 <= below_knee_2;
    in_knee_3 <= in_knee_2;
    correction_3 <= knee_product[20:14];
    ratio_3 <= ratio_2;
    boundary_3 <= boundary_2;
  end

  // Stage 4: knee output times t_b, and the excess

  logic [9:0]         knee_difference;
  logic [8:0]         knee_output;
  logic [18:0]        scaled;
  logic               below_knee_4;
  logic [18:8]        scaled_4;
  logic [9:0]         excess_4;
  logic signed [12:0] focus_distance_4;

  assign knee_difference = ratio_3 - 10'(correction_3);
  assign knee_output = (in_knee_3 && knee_difference < 10'd256) ? 9'(knee_difference) : 9'd256;
  assign scaled = knee_output * boundary_3 + 19'd128;

  always_ff @(posedge stage_clk[4]) begin
    below_knee_4 <= below_knee_3;
    scaled_4 <= scaled[18:8];
    excess_4 <= (ratio_3 > 10'd256) ? ratio_3 - 10'd256 : 10'd0;
    focus_distance_4 <= $signed({1'b0, g_pixel[3].pixel_q.i}) - $signed({1'b0, active_focus});
  end

  // Stage 5: gain and scaling

  // The gain never exceeds 256, so every result lies between its base and the input
  // component and needs no clamp.
  logic [8:0]         gain;
  logic signed [11:0] ct_offset;
  logic signed [11:0] cp_offset;
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_ct;
  logic signed [21:0] scaled_cp;
  logic [11:0]        i_5;
  logic [11:0]        ct_5;
  logic [11:0]        cp_5;
  logic [9:0]         excess_5;

  assign gain = (below_knee_4 || scaled_4[18:16] != 3'd0) ? 9'd256 : 9'(scaled_4[15:8]);
  assign ct_offset = {~g_chroma[4].ct_q[11], g_chroma[4].ct_q[10:0]};
  assign cp_offset = {~g_chroma[4].cp_q[11], g_chroma[4].cp_q[10:0]};

  assign scaled_i = $signed({1'b0, gain}) * focus_distance_4 + $signed({2'b0, active_focus, 8'd128});
  assign scaled_ct = $signed({1'b0, gain}) * ct_offset + $signed({2'b0, 12'd2048, 8'd128});
  assign scaled_cp = $signed({1'b0, gain}) * cp_offset + $signed({2'b0, 12'd2048, 8'd128});

  always_ff @(posedge stage_clk[5]) begin
    i_5 <= scaled_i[19:8];
    ct_5 <= scaled_ct[19:8];
    cp_5 <= scaled_cp[19:8];
    excess_5 <= excess_4;
  end

  // Stage 6: result

  always_ff @(posedge stage_clk[6]) begin
    out.tuser <= g_pixel[5].pixel_q.tuser;
    out.tlast <= g_pixel[5].pixel_q.tlast;
    out.tdata <= {i_5, ct_5, cp_5};
    out.i_in <= g_pixel[5].pixel_q.i;
    out.sector <= g_pixel[5].pixel_q.sector;
    out.excess <= excess_5;
  end

  assign out_valid = valid_q[6];

`ifndef SYNTHESIS
  // The active set may change only while the lane is empty. Checks start once
  // the reset has acted, because a random start state can break them.
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end else if (checking && activate) begin
      assert (valid_q == '0 && !in_valid)
        else $error("ACTIVATE while the compressor holds a pixel");
    end
  end
`endif

endmodule
