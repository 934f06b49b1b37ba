// Soft-knee compressor of one engine lane.
// The boundary parameter t_b gives the pixel's distance from the focus relative to the
// boundary's, x = 65536 / t_b, which we read from a constant table instead of dividing.
// t_b comes as the engine's position, t_b / 4, since the search moves in whole positions.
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
  input  logic [11:0]    active_focus,
  output logic           out_valid,
  output lane_result_t   out
);

  // Constant tables

  typedef logic [255:0][9:0] reciprocal_table_t;
  typedef logic [127:0][12:0] inverse_table_t;

  function automatic reciprocal_table_t build_reciprocal_table();
    reciprocal_table_t result;
    result[0] = 10'd1023;
    for (int position = 1; position < 256; position++) begin
      int t;
      int quotient;
      t = 4 * position;
      quotient = (131072 + t) / (2 * t);
      result[position] = (quotient > 1023) ? 10'd1023 : 10'(quotient);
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
  // The focus is the engine's active focus, which the same broadcast words load at the
  // same edge, so the compressor keeps no copy of its own.

  logic        activate;
  logic        active_clk;
  logic [7:0]  active_strength [16];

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

  gmc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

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

  // Stage 1: reciprocal, knee offset and strength lookup

  logic [7:0]         strength;
  logic [6:0]         knee_width;
  logic [9:0]         ratio;
  logic signed [11:0] knee_offset;
  logic [9:0]         ratio_1;
  logic signed [10:0] offset_1;
  logic [6:0]         width_1;
  logic [7:0]         boundary_1;

  assign strength = active_strength[in.sector];
  assign knee_width = strength[7:1];
  assign ratio = RECIPROCAL[in.boundary_position];
  assign knee_offset = $signed({2'b0, ratio}) + $signed({5'b0, knee_width}) - 12'sd256;

  // The offset lies within -256 and 894, so 11 bits hold it.
  always_ff @(posedge stage_clk[1]) begin
    ratio_1 <= ratio;
    offset_1 <= knee_offset[10:0];
    width_1 <= knee_width;
    boundary_1 <= in.boundary_position;
  end

  // Stage 2: knee region and square of the offset

  // The square leaves as one-hot selects of its radix-4 digits, and the inverse and its
  // triple are looked up beside it, so that stage 3 starts its rows from registers. A
  // square is 0, 1, 4 or 9 modulo 16, so its lowest digit is never 2 or 3 and the next
  // never 3, and those selects are not kept. The triple is below 2^14 and shares its low
  // bit with the inverse.
  logic [15:0] square;
  logic [12:0] inverse;
  logic [13:0] inverse_triple;
  logic        below_knee_2;
  logic        in_knee_2;
  logic [7:0]  square_one_2;
  logic [7:1]  square_two_2;
  logic [7:2]  square_three_2;
  logic [12:0] inverse_2;
  logic [13:1] inverse_triple_2;
  logic [9:0]  ratio_2;
  logic [7:0]  boundary_2;

  assign square = offset_1[7:0] * offset_1[7:0];
  assign inverse = INVERSE[width_1];
  assign inverse_triple = {1'b0, inverse} + {inverse, 1'b0};

  always_ff @(posedge stage_clk[2]) begin
    below_knee_2 <= (offset_1 <= 0);
    in_knee_2 <= (offset_1 > 0) && (offset_1 < $signed({3'b0, width_1, 1'b0}));
    for (int digit = 0; digit < 8; digit++) begin
      square_one_2[digit] <= square[2 * digit +: 2] == 2'd1;
    end
    for (int digit = 1; digit < 8; digit++) begin
      square_two_2[digit] <= square[2 * digit +: 2] == 2'd2;
    end
    for (int digit = 2; digit < 8; digit++) begin
      square_three_2[digit] <= square[2 * digit +: 2] == 2'd3;
    end
    inverse_2 <= inverse;
    inverse_triple_2 <= inverse_triple[13:1];
    ratio_2 <= ratio_1;
    boundary_2 <= boundary_1;
  end

  // Stage 3: knee correction

  // Inside the knee the offset is below 2w, so the rounded product stays below 2^21 and
  // the correction fits in 7 bits. Outside the knee the correction is not used, so the
  // product is formed modulo 2^21, from one row per radix-4 digit of the square. The
  // correction also leaves as one-hot selects of its radix-4 digits, for stage 4.
  logic [7:0]         square_two;
  logic [7:0]         square_three;
  logic [20:0]        knee_rows [8];
  logic [20:0]        knee_product;
  logic [6:0]         correction;
  logic [1:0]         correction_digit [3];
  logic [8:0]         ratio_product;
  logic               below_knee_3;
  logic               in_knee_3;
  logic [2:0]         correction_one_3;
  logic [2:0]         correction_two_3;
  logic [2:0]         correction_three_3;
  logic               correction_top_3;
  logic [9:0]         ratio_3;
  logic [7:0]         boundary_3;
  logic [8:0]         ratio_product_3;
  logic [9:0]         boundary_triple_3;

  assign square_two = {square_two_2, 1'b0};
  assign square_three = {square_three_2, 2'b00};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      knee_rows[digit] = ((square_one_2[digit] ? 21'(inverse_2) : 21'd0)
                          | (square_two[digit] ? 21'(inverse_2) << 1 : 21'd0)
                          | (square_three[digit] ? 21'({inverse_triple_2, inverse_2[0]}) : 21'd0))
                         << (2 * digit);
    end
    knee_product = 21'd8192;
    for (int row = 0; row < 8; row++) begin
      knee_product = knee_product + knee_rows[row];
    end
  end

  assign correction = knee_product[20:14];
  assign correction_digit[0] = correction[1:0];
  assign correction_digit[1] = correction[3:2];
  assign correction_digit[2] = correction[5:4];

  // The ratio times t_b lies within 1024 of 65536 wherever the knee is used, so
  // its low 11 bits, taken as signed, give it exactly. The two lowest are zero, so only
  // the product with the position is kept.
  assign ratio_product = ratio_2 * boundary_2;

  always_ff @(posedge stage_clk[3]) begin
    below_knee_3 <= below_knee_2;
    in_knee_3 <= in_knee_2;
    for (int digit = 0; digit < 3; digit++) begin
      correction_one_3[digit] <= correction_digit[digit] == 2'd1;
      correction_two_3[digit] <= correction_digit[digit] == 2'd2;
      correction_three_3[digit] <= correction_digit[digit] == 2'd3;
    end
    correction_top_3 <= correction[6];
    ratio_3 <= ratio_2;
    boundary_3 <= boundary_2;
    ratio_product_3 <= ratio_product;
    boundary_triple_3 <= {2'b0, boundary_2} + {1'b0, boundary_2, 1'b0};
  end

  // Stage 4: knee output times t_b, and the excess

  // The knee output times t_b is the ratio times t_b less the correction times t_b,
  // so the subtraction runs beside the multiplication and only selects. The product
  // of the correction and -t_b takes one row per radix-4 digit of the correction, each
  // the complement of t_b, 2t_b or 3t_b, and one row that adds back the ones that the
  // complements leave out. The sum is formed modulo 2^19, and it lies below 2^18
  // whenever it is selected. The correction itself is read back from its digit selects.
  logic [6:0]         correction_3;
  logic [9:0]         knee_difference;
  logic               knee_selected;
  logic [18:0]        boundary_complement;
  logic [18:0]        triple_complement;
  logic [18:0]        correction_rows [4];
  logic [18:0]        complement_ones;
  logic [18:0]        knee_scaled;
  logic               below_knee_4;
  logic [18:8]        scaled_4;
  logic [9:0]         excess_4;
  logic signed [12:0] focus_distance_4;

  always_comb begin
    for (int digit = 0; digit < 3; digit++) begin
      correction_3[2 * digit] = correction_one_3[digit] || correction_three_3[digit];
      correction_3[2 * digit + 1] = correction_two_3[digit] || correction_three_3[digit];
    end
    correction_3[6] = correction_top_3;
  end

  assign knee_difference = ratio_3 - 10'(correction_3);
  assign knee_selected = in_knee_3 && knee_difference < 10'd256;
  assign boundary_complement = ~19'({boundary_3, 2'b00});
  assign triple_complement = ~19'({boundary_triple_3, 2'b00});

  always_comb begin
    complement_ones = '0;
    for (int digit = 0; digit < 3; digit++) begin
      correction_rows[digit] = ((correction_one_3[digit] ? boundary_complement : 19'd0)
                                | (correction_two_3[digit] ? boundary_complement << 1 : 19'd0)
                                | (correction_three_3[digit] ? triple_complement : 19'd0))
                               << (2 * digit);
      complement_ones[2 * digit] = correction_one_3[digit] || correction_three_3[digit];
      complement_ones[2 * digit + 1] = correction_two_3[digit];
    end
    correction_rows[3] = correction_top_3 ? boundary_complement << 6 : 19'd0;
    complement_ones[6] = correction_top_3;
    knee_scaled = 19'(65536 + 128) + complement_ones + 19'($signed({ratio_product_3, 2'b00}));
    for (int row = 0; row < 4; row++) begin
      knee_scaled = knee_scaled + correction_rows[row];
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    below_knee_4 <= below_knee_3;
    scaled_4 <= knee_selected ? knee_scaled[18:8] : {1'b0, boundary_3, 2'b00};
    excess_4 <= (ratio_3 > 10'd256) ? ratio_3 - 10'd256 : 10'd0;
    focus_distance_4 <= $signed({1'b0, g_pixel[3].pixel_q.i}) - $signed({1'b0, active_focus});
  end

  // Stage 5: gain and scaling

  // A full gain of 256 returns every component unchanged, so the products use the low
  // eight bits of the gain and the full case selects the input instead. Every other
  // result lies between its base and the input component and needs no clamp. Each
  // product takes one row per two bits of the gain and leaves in carry-save form, with
  // the carry out of its low eight bits, and stage 6 adds the rows. The focus is added
  // to I in stage 6 as well, since it is a whole multiple of 256 in the sum.
  typedef logic [19:0] scale_row_t;

  function automatic scale_row_t majority(scale_row_t a, scale_row_t b, scale_row_t c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic               full_gain;
  logic [7:0]         gain;
  logic signed [12:0] multiplicand [3];
  logic [11:0]        unchanged [3];
  scale_row_t         base [3];
  logic [9:0]         excess_5;

  assign full_gain = below_knee_4 || scaled_4[18:16] != 3'd0;
  assign gain = scaled_4[15:8];

  // I, Ct and Cp
  assign multiplicand[0] = focus_distance_4;
  assign multiplicand[1] = $signed({~g_chroma[4].ct_q[11], g_chroma[4].ct_q[10:0]});
  assign multiplicand[2] = $signed({~g_chroma[4].cp_q[11], g_chroma[4].cp_q[10:0]});
  assign unchanged[0] = focus_distance_4[11:0];
  assign unchanged[1] = g_chroma[4].ct_q;
  assign unchanged[2] = g_chroma[4].cp_q;
  assign base[0] = 20'd128;
  assign base[1] = {12'd2048, 8'd128};
  assign base[2] = {12'd2048, 8'd128};

  for (genvar index = 0; index < 3; index++) begin : g_scale
    logic signed [14:0] triple;
    scale_row_t         rows [5];
    scale_row_t         first_sum;
    scale_row_t         first_carry;
    scale_row_t         second_sum;
    scale_row_t         second_carry;
    scale_row_t         sum;
    scale_row_t         carry;
    logic [8:0]         low;
    logic [11:0]        sum_5;
    logic [11:0]        carry_5;
    logic               carry_in_5;

    assign triple = 15'(multiplicand[index]) + (15'(multiplicand[index]) <<< 1);

    always_comb begin
      for (int row = 0; row < 4; row++) begin
        case (gain[2 * row +: 2])
          2'd0: rows[row] = '0;
          2'd1: rows[row] = 20'(multiplicand[index]) << (2 * row);
          2'd2: rows[row] = 20'(multiplicand[index]) << (2 * row + 1);
          default: rows[row] = 20'(triple) << (2 * row);
        endcase
      end
      rows[4] = base[index];
    end

    // Five rows to two
    assign first_sum = rows[0] ^ rows[1] ^ rows[2];
    assign first_carry = majority(rows[0], rows[1], rows[2]) << 1;
    assign second_sum = first_sum ^ first_carry ^ rows[3];
    assign second_carry = majority(first_sum, first_carry, rows[3]) << 1;
    assign sum = second_sum ^ second_carry ^ rows[4];
    assign carry = majority(second_sum, second_carry, rows[4]) << 1;

    assign low = {1'b0, sum[7:0]} + {1'b0, carry[7:0]};

    always_ff @(posedge stage_clk[5]) begin
      sum_5 <= full_gain ? unchanged[index] : sum[19:8];
      carry_5 <= full_gain ? 12'd0 : carry[19:8];
      carry_in_5 <= !full_gain && low[8];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    excess_5 <= excess_4;
  end

  // Stage 6: result

  logic [11:0] focus_sum;
  logic [11:0] focus_carry;
  logic [11:0] i_result;
  logic [11:0] ct_result;
  logic [11:0] cp_result;

  // Focus into the I rows
  assign focus_sum = g_scale[0].sum_5 ^ g_scale[0].carry_5 ^ active_focus;
  assign focus_carry = ((g_scale[0].sum_5 & g_scale[0].carry_5) | (g_scale[0].sum_5 & active_focus)
                        | (g_scale[0].carry_5 & active_focus)) << 1;

  assign i_result = focus_sum + focus_carry + 12'(g_scale[0].carry_in_5);
  assign ct_result = g_scale[1].sum_5 + g_scale[1].carry_5 + 12'(g_scale[1].carry_in_5);
  assign cp_result = g_scale[2].sum_5 + g_scale[2].carry_5 + 12'(g_scale[2].carry_in_5);

  always_ff @(posedge stage_clk[6]) begin
    out.tuser <= g_pixel[5].pixel_q.tuser;
    out.tlast <= g_pixel[5].pixel_q.tlast;
    out.tdata <= {i_result, ct_result, cp_result};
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
