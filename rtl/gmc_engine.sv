// Boundary search of one engine lane on its two table banks. A five-stage loop holds up
// to five pixels, one per phase, and every trip round it is one pass with one read of
// each bank: the cusp pass estimates t from the cusp triangle, then four halving passes
// move t toward the boundary. The stages are A (address at the banks), M (bank read),
// P (lightness rows in carry-save), Q (lightness sums, hue rows, both outcomes of the
// step) and R (compare, next t).
module gmc_engine
  import gmc_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           advance,
  input  logic           test_enable,
  input  logic           in_valid,
  input  lane_pixel_t    in,
  input  bcast_t         bcast_in,
  output bcast_t         bcast_lane,
  output logic [11:0]    active_focus,
  output logic           out_valid,
  output search_result_t out,
  output logic           even_ce,
  output logic           even_we,
  output logic [7:0]     even_addr,
  output logic [59:0]    even_wdata,
  input  logic [59:0]    even_rdata,
  output logic           odd_ce,
  output logic           odd_we,
  output logic [7:0]     odd_addr,
  output logic [59:0]    odd_wdata,
  input  logic [59:0]    odd_rdata
);

  localparam logic [2:0] PASS_CUSP  = 3'd0;
  localparam logic [2:0] PASS_FIRST = 3'd1;
  localparam logic [2:0] PASS_LAST  = 3'd4;

  // Slot state carried round the loop. position is t / 4, which is a whole number from
  // the first halving pass on. line_lightness and line_chroma are the point Q(t) of the
  // search line in units of 1/64, with the rounding half already added.
  typedef struct packed {
    logic [2:0]         pass;
    logic [5:0]         hue_grid;
    logic [5:0]         hue_fraction;
    logic [11:0]        chroma;
    logic signed [12:0] delta_i;
    logic [7:0]         position;
    logic signed [20:0] line_lightness;
    logic [19:0]        line_chroma;
  } slot_t;

  // One outcome of a halving step
  typedef struct packed {
    logic [7:0]         position;
    logic signed [20:0] line_lightness;
    logic [19:0]        line_chroma;
  } step_t;

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [11:0] i;
    logic [11:0] ct;
    logic [11:0] cp;
  } stored_pixel_t;

  typedef struct packed {
    logic [19:0] sum;
    logic [19:0] carry;
  } carry_save_t;

  // Stage Q and stage R each hold a cusp slot or a halving slot, never both, so each
  // stage keeps one register for whichever it holds.
  typedef struct packed {
    logic [18:0] even_sum;
    logic [18:1] even_carry;
    logic [18:0] odd_sum;
    logic [18:1] odd_carry;
    logic [19:0] chroma_row;
  } halving_q_t;

  typedef struct packed {
    logic [2:0][17:0] d_part;
    logic [2:0][15:0] n_part;
    logic [11:0]      cusp_chroma;
  } cusp_q_t;

  typedef struct packed {
    logic [1:0][19:0] sum;
    logic [1:0][19:1] carry;
  } hue_blend_t;

  typedef struct packed {
    logic signed [26:0] d1;
    logic signed [26:0] d2;
    logic [23:0]        n1;
    logic [23:0]        n2;
  } cusp_sums_t;

  // Stage R also keeps a halving slot's two step outcomes and a cusp slot's first-pass
  // rows, each beside its own sums.
  typedef struct packed {
    step_t      forward;
    step_t      back;
    hue_blend_t blend;
  } halving_r_t;

  typedef struct packed {
    logic [9:1][2:0] count_row;
    cusp_sums_t      sums;
  } cusp_r_t;

  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } wide_carry_save_t;

  function automatic carry_save_t add3(input logic [19:0] a, input logic [19:0] b,
                                       input logic [19:0] c);
    carry_save_t result;
    result.sum   = a ^ b ^ c;
    result.carry = {(a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]), 1'b0};
    return result;
  endfunction

  function automatic wide_carry_save_t add3_wide(input logic [31:0] a, input logic [31:0] b,
                                                 input logic [31:0] c);
    wide_carry_save_t result;
    result.sum   = a ^ b ^ c;
    result.carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    return result;
  endfunction

  // Sign of a + b, with the carry into the top bit from a tree of generate and
  // propagate pairs
  function automatic logic sign_of_sum(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;

    carry_generate  = {1'b0, a[30:0] & b[30:0]};
    carry_propagate = {1'b1, a[30:0] | b[30:0]};
    for (int width = 16; width >= 1; width /= 2) begin
      for (int k = 0; k < width; k++) begin
        carry_generate[k]  = carry_generate[2 * k + 1]
                             | (carry_propagate[2 * k + 1] & carry_generate[2 * k]);
        carry_propagate[k] = carry_propagate[2 * k + 1] & carry_propagate[2 * k];
      end
    end
    return a[31] ^ b[31] ^ carry_generate[0];
  endfunction

  // One-hot value 1 to 3 of a bit pair, taken from the bank that holds the cusp field
  function automatic logic [3:1] pair_pick(input logic [1:0] odd_pair,
                                           input logic [1:0] even_pair,
                                           input logic from_odd, input logic from_even);
    logic [3:1] pick;
    for (int v = 1; v <= 3; v++) begin
      pick[v] = (from_odd && odd_pair == 2'(v)) || (from_even && even_pair == 2'(v));
    end
    return pick;
  endfunction

  // Row of the table for a line lightness, clamp(Iq, 0, 4095) >> 9
  function automatic logic [2:0] row_of(input logic signed [20:0] line_lightness);
    if (line_lightness[20]) begin
      return 3'd0;
    end else if (line_lightness[19:18] != 2'b00) begin
      return 3'd7;
    end
    return line_lightness[17:15];
  endfunction

  function automatic logic [11:0] pick_field(input logic [59:0] row, input logic [4:0] select);
    logic [11:0] field;
    field = '0;
    for (int f = 0; f < 5; f++) begin
      field |= row[12 * f +: 12] & {12{select[f]}};
    end
    return field;
  endfunction

  // Lightness blend a * (128 - lf) + b * lf + 64 of one bank's row, with the 64 added
  // when round is set. Bit k of lf picks b or a for row k, and one more row of a
  // completes a * (128 - lf).
  function automatic carry_save_t lightness_tree(input logic [59:0] row,
                                                 input logic [7:0][4:0] select,
                                                 input logic round);
    logic [19:0]  rows [9];
    carry_save_t  level1 [3];
    carry_save_t  level2 [2];
    carry_save_t  level3;

    for (int k = 0; k < 7; k++) begin
      rows[k] = 20'(pick_field(row, select[k])) << k;
    end
    rows[7] = 20'(pick_field(row, select[7]));
    rows[8] = {13'd0, round, 6'd0};

    level1[0] = add3(rows[0], rows[1], rows[2]);
    level1[1] = add3(rows[3], rows[4], rows[5]);
    level1[2] = add3(rows[6], rows[7], rows[8]);
    level2[0] = add3(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = add3(level1[1].carry, level1[2].sum, level1[2].carry);
    level3    = add3(level2[0].sum, level2[0].carry, level2[1].sum);
    return add3(level3.sum, level3.carry, level2[1].carry);
  endfunction

  // Broadcast register. Table writes are decoded on the way in, so that the bank's
  // ce and we come straight from flops.
  logic        bcast_valid;
  bcast_kind_t bcast_kind;
  logic [8:0]  bcast_index;
  logic [59:0] bcast_data;
  logic        bcast_clk;
  logic        table_write_even;
  logic        table_write_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid      <= 1'b0;
      table_write_even <= 1'b0;
      table_write_odd  <= 1'b0;
    end else begin
      bcast_valid      <= bcast_in.valid;
      table_write_even <= bcast_in.valid && bcast_in.kind == BCAST_TABLE && !bcast_in.index[8];
      table_write_odd  <= bcast_in.valid && bcast_in.kind == BCAST_TABLE && bcast_in.index[8];
    end
  end

  gmc_clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (bcast_in.valid),
    .test_enable (test_enable),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_kind  <= bcast_in.kind;
    bcast_index <= bcast_in.index;
    bcast_data  <= bcast_in.data;
  end

  assign bcast_lane.valid = bcast_valid;
  assign bcast_lane.kind  = bcast_kind;
  assign bcast_lane.index = bcast_index;
  assign bcast_lane.data  = bcast_data;

  // Focus
  logic        focus_write;
  logic        activate;
  logic        shadow_focus_clk;
  logic        active_focus_clk;
  logic [11:0] shadow_focus;

  assign focus_write = bcast_valid && bcast_kind == BCAST_FOCUS;
  assign activate    = bcast_valid && bcast_kind == BCAST_ACTIVATE;

  gmc_clock_gate u_shadow_focus_gate (
    .clk         (clk),
    .enable      (focus_write),
    .test_enable (test_enable),
    .gated_clk   (shadow_focus_clk)
  );

  always_ff @(posedge shadow_focus_clk) begin
    shadow_focus <= bcast_data[11:0];
  end

  gmc_clock_gate u_active_focus_gate (
    .clk         (clk),
    .enable      (activate),
    .test_enable (test_enable),
    .gated_clk   (active_focus_clk)
  );

  always_ff @(posedge active_focus_clk) begin
    active_focus <= shadow_focus;
  end

  // Stage registers
  logic                      valid_a;
  logic                      valid_m;
  logic                      valid_p;
  logic                      valid_q;
  logic                      valid_r;
  slot_t                     slot_a;
  slot_t                     slot_m;
  slot_t                     slot_p;
  slot_t                     slot_q;
  slot_t                     slot_r;
  logic [7:0]                even_address_a;
  logic [2:0]                odd_row_a;
  logic [3:0]                cusp_count_a;
  logic [7:0][4:0]           row_select_p;
  localparam int Q_DATA_WIDTH = ($bits(cusp_q_t) > $bits(halving_q_t)) ? $bits(cusp_q_t)
                                                                          : $bits(halving_q_t);
  localparam int R_DATA_WIDTH = ($bits(cusp_r_t) > $bits(halving_r_t)) ? $bits(cusp_r_t)
                                                                          : $bits(halving_r_t);
  logic [Q_DATA_WIDTH-1:0] q_data;
  logic [R_DATA_WIDTH-1:0] r_data;

  // Loop valid bits
  logic last_r;
  logic continue_r;

  assign last_r     = valid_r && slot_r.pass == PASS_LAST;
  assign continue_r = valid_r && slot_r.pass != PASS_LAST;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a <= 1'b0;
      valid_m <= 1'b0;
      valid_p <= 1'b0;
      valid_q <= 1'b0;
      valid_r <= 1'b0;
    end else if (advance) begin
      valid_a <= in_valid | continue_r;
      valid_m <= valid_a;
      valid_p <= valid_m;
      valid_q <= valid_p;
      valid_r <= valid_q;
    end
  end

  // Phase counter and pixel store. The slot in R belongs to the current phase, so a
  // pixel is stored at the phase at which it enters and read back at the same phase
  // 25 advancing cycles later.
  logic [2:0]    phase;
  stored_pixel_t store [5];

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 3'd0;
    end else if (advance) begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
    end
  end

  for (genvar e = 0; e < 5; e++) begin : g_store
    logic          store_clk;
    stored_pixel_t entry;

    gmc_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (advance & in_valid & (phase == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      entry.tuser <= in.tuser;
      entry.tlast <= in.tlast;
      entry.i     <= in.i;
      entry.ct    <= in.ct;
      entry.cp    <= in.cp;
    end

    assign store[e] = entry;
  end

  // Stage A, address at the banks

  // A new pixel enters the slot that R hands on, and reads its own hue's cusp lightness
  // in row 0 and the pair's cusp chroma in row 7 of the other bank. Otherwise the slot
  // takes its next pass from R (below). A new pixel holds I in place of dI until the
  // end of stage A, to keep the subtraction away from the input register. The odd
  // bank's address is the slot's own hue pair and a row, so only the row is registered.
  slot_t      next_slot;
  logic [7:0] next_even_address;
  logic [2:0] next_row;
  logic [3:0] cusp_count;
  slot_t      load_slot;
  logic [7:0] load_even_address;
  logic [2:0] load_odd_row;
  logic       stage_a_clk;

  always_comb begin
    load_slot         = next_slot;
    load_even_address = next_even_address;
    load_odd_row      = next_row;
    if (in_valid) begin
      load_slot.pass         = PASS_CUSP;
      load_slot.hue_grid     = in.hue[11:6];
      load_slot.hue_fraction = in.hue[5:0];
      load_slot.chroma       = in.chroma;
      load_slot.delta_i      = $signed({1'b0, in.i});
      load_even_address      = {in.hue[11:7], {3{in.hue[6]}}};
      load_odd_row           = {3{~in.hue[6]}};
    end
  end

  gmc_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (advance & (in_valid | continue_r)),
    .test_enable (test_enable),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    slot_a         <= load_slot;
    even_address_a <= load_even_address;
    odd_row_a      <= load_odd_row;
    cusp_count_a   <= cusp_count;
  end

  // Bank ports. Reads wait for advance, table writes do not.
  logic read_a;

  assign read_a     = valid_a & advance;
  assign even_ce    = table_write_even | read_a;
  assign even_we    = table_write_even;
  assign even_addr  = table_write_even ? bcast_index[7:0] : even_address_a;
  assign even_wdata = bcast_data;
  assign odd_ce     = table_write_odd | read_a;
  assign odd_we     = table_write_odd;
  assign odd_addr   = table_write_odd ? bcast_index[7:0] : {slot_a.hue_grid[5:1], odd_row_a};
  assign odd_wdata  = bcast_data;

  // Start of the first halving pass, at t = 64 m for the cusp count m. The count is 1
  // to 9, so m = 4 h + d with h = m[3:2] + m[1] from 0 to 2 and d = m[0] - 2 m[1] from
  // -2 to 1, and each product m dI and m C is two rows. A negative row is inverted and
  // its +1 goes into bit 0 of the constant row.
  slot_t              slot_a_out;
  logic [1:0]         count_high;
  logic [19:0]        lightness_rows [2];
  logic [19:0]        chroma_rows [2];
  carry_save_t        lightness_level;
  carry_save_t        chroma_level;
  logic signed [16:0] first_lightness;
  logic [15:0]        first_chroma;

  always_comb begin
    case (cusp_count_a[1:0])
      2'd0: begin
        lightness_rows[0] = '0;
        chroma_rows[0]    = '0;
      end
      2'd1: begin
        lightness_rows[0] = 20'(slot_a.delta_i);
        chroma_rows[0]    = 20'(slot_a.chroma);
      end
      2'd2: begin
        lightness_rows[0] = ~(20'(slot_a.delta_i) <<< 1);
        chroma_rows[0]    = ~20'({slot_a.chroma, 1'b0});
      end
      default: begin
        lightness_rows[0] = ~20'(slot_a.delta_i);
        chroma_rows[0]    = ~20'(slot_a.chroma);
      end
    endcase

    count_high = cusp_count_a[3:2] + 2'(cusp_count_a[1]);
    case (count_high)
      2'd0: begin
        lightness_rows[1] = '0;
        chroma_rows[1]    = '0;
      end
      2'd1: begin
        lightness_rows[1] = 20'(slot_a.delta_i) <<< 2;
        chroma_rows[1]    = 20'({slot_a.chroma, 2'b00});
      end
      default: begin
        lightness_rows[1] = 20'(slot_a.delta_i) <<< 3;
        chroma_rows[1]    = 20'({slot_a.chroma, 3'b000});
      end
    endcase

    lightness_level = add3(lightness_rows[0], lightness_rows[1],
                           {6'd0, active_focus, 1'b1, cusp_count_a[1]});
    chroma_level    = add3(chroma_rows[0], chroma_rows[1], {18'd0, 1'b1, cusp_count_a[1]});
    first_lightness = 17'(lightness_level.sum + lightness_level.carry);
    first_chroma    = 16'(chroma_level.sum + chroma_level.carry);

    slot_a_out = slot_a;
    if (slot_a.pass == PASS_CUSP) begin
      slot_a_out.delta_i = slot_a.delta_i - $signed({1'b0, active_focus});
    end
    if (slot_a.pass == PASS_FIRST) begin
      slot_a_out.position       = {cusp_count_a, 4'b0000};
      slot_a_out.line_lightness = {first_lightness, 4'b0000};
      slot_a_out.line_chroma    = {first_chroma, 4'b0000};
    end
  end

  // Stage M, bank read

  logic stage_m_clk;

  gmc_clock_gate u_stage_m_gate (
    .clk         (clk),
    .enable      (advance & valid_a),
    .test_enable (test_enable),
    .gated_clk   (stage_m_clk)
  );

  always_ff @(posedge stage_m_clk) begin
    slot_m <= slot_a_out;
  end

  // Field selects for the lightness rows. Row k takes point j + lf[k] of the row read
  // and row 7 takes point j. Field 0 of row 0 and field 4 of row 7 hold the cusp and
  // read as zero here. No field is selected in a cusp pass.
  logic [11:0]     point_lightness;
  logic [2:0]      point_row;
  logic [1:0]      point_index;
  logic [6:0]      point_fraction;
  logic [7:0][2:0] row_field;
  logic [7:0][4:0] row_select;

  always_comb begin
    if (slot_m.line_lightness[20]) begin
      point_lightness = 12'd0;
    end else if (slot_m.line_lightness[19:18] != 2'b00) begin
      point_lightness = 12'd4095;
    end else begin
      point_lightness = slot_m.line_lightness[17:6];
    end
    point_row      = point_lightness[11:9];
    point_index    = point_lightness[8:7];
    point_fraction = point_lightness[6:0];

    for (int k = 0; k < 7; k++) begin
      row_field[k] = 3'(point_index) + 3'(point_fraction[k]);
    end
    row_field[7] = 3'(point_index);

    for (int k = 0; k < 8; k++) begin
      for (int f = 0; f < 5; f++) begin
        row_select[k][f] = slot_m.pass != PASS_CUSP
                           && row_field[k] == 3'(f)
                           && !(f == 0 && point_row == 3'd0)
                           && !(f == 4 && point_row == 3'd7);
      end
    end
  end

  // Multiples 3 C and 3 dI for the cusp products, and the bank of each cusp field. A
  // triple has the low bit of its multiple, and 3 dI the sign of dI, so stage P keeps
  // only the bits between and takes those from the slot.
  logic [13:0]        chroma_triple;
  logic signed [14:0] delta_triple;
  logic               cusp_from_odd;
  logic               cusp_from_even;

  always_comb begin
    chroma_triple  = 14'(slot_m.chroma) + {1'b0, slot_m.chroma, 1'b0};
    delta_triple   = 15'(slot_m.delta_i) + (15'(slot_m.delta_i) <<< 1);
    cusp_from_odd  = slot_m.pass == PASS_CUSP && slot_m.hue_grid[0];
    cusp_from_even = slot_m.pass == PASS_CUSP && !slot_m.hue_grid[0];
  end

  // Stage P, lightness rows

  logic               stage_p_clk;
  logic [13:1]        chroma_triple_p;
  logic [13:1]        delta_triple_p;
  logic               cusp_from_odd_p;
  logic               cusp_from_even_p;

  gmc_clock_gate u_stage_p_gate (
    .clk         (clk),
    .enable      (advance & valid_m),
    .test_enable (test_enable),
    .gated_clk   (stage_p_clk)
  );

  always_ff @(posedge stage_p_clk) begin
    slot_p                 <= slot_m;
    row_select_p           <= row_select;
    chroma_triple_p        <= chroma_triple[13:1];
    delta_triple_p         <= delta_triple[13:1];
    cusp_from_odd_p        <= cusp_from_odd;
    cusp_from_even_p       <= cusp_from_even;
  end

  // Lightness rows of both banks, and 32 - 64 Cq for the compare. Every row is zero in a
  // cusp pass.
  logic        cusp_in_p;
  carry_save_t halving_even;
  carry_save_t halving_odd;
  logic [11:0] point_chroma;
  halving_q_t  halving_q_next;

  assign cusp_in_p = slot_p.pass == PASS_CUSP;

  always_comb begin
    halving_even = lightness_tree(even_rdata, row_select_p, !cusp_in_p);
    halving_odd  = lightness_tree(odd_rdata, row_select_p, !cusp_in_p);
    point_chroma = (slot_p.line_chroma[19:18] != 2'b00) ? 12'd4095 : slot_p.line_chroma[17:6];

    halving_q_next.even_sum   = halving_even.sum[18:0];
    halving_q_next.even_carry = halving_even.carry[18:1];
    halving_q_next.odd_sum    = halving_odd.sum[18:0];
    halving_q_next.odd_carry  = halving_odd.carry[18:1];
    halving_q_next.chroma_row = cusp_in_p ? 20'd0 : 20'd32 - {2'b00, point_chroma, 6'd0};
  end

  // Cusp products, as partial sums over 4-bit slices of the cusp fields. Each slice
  // C Lc - dI Cc is four rows, one per bit pair of the slice, taken from the multiples
  // of stage M. The two dI rows are inverted, and their two +1 go into the free low
  // bits of the second C row. The cusp fields read as zero in a halving pass, which
  // makes every cusp result zero then.
  logic [11:0] cusp_c;
  logic [3:1]  lightness_pick [2];
  logic [3:1]  chroma_pick [2];
  logic [19:0] product_rows [4];
  carry_save_t product_level1;
  carry_save_t product_level2;
  cusp_q_t     cusp_q_next;

  always_comb begin
    cusp_c = (even_rdata[59:48] & {12{cusp_from_odd_p}})
             | (odd_rdata[59:48] & {12{cusp_from_even_p}});
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 2; b++) begin
        lightness_pick[b] = pair_pick(odd_rdata[4 * s + 2 * b +: 2],
                                      even_rdata[4 * s + 2 * b +: 2],
                                      cusp_from_odd_p, cusp_from_even_p);
        chroma_pick[b]    = pair_pick(even_rdata[48 + 4 * s + 2 * b +: 2],
                                      odd_rdata[48 + 4 * s + 2 * b +: 2],
                                      cusp_from_odd_p, cusp_from_even_p);
        product_rows[b]     = (20'(slot_p.chroma) & {20{lightness_pick[b][1]}})
                              | (20'({slot_p.chroma, 1'b0}) & {20{lightness_pick[b][2]}})
                              | (20'({chroma_triple_p, slot_p.chroma[0]}) & {20{lightness_pick[b][3]}});
        product_rows[b + 2] = (20'(slot_p.delta_i) & {20{chroma_pick[b][1]}})
                              | ((20'(slot_p.delta_i) <<< 1) & {20{chroma_pick[b][2]}})
                              | (20'($signed({slot_p.delta_i[12], delta_triple_p, slot_p.delta_i[0]}))
                                 & {20{chroma_pick[b][3]}});
      end
      product_level1 = add3(product_rows[0], (product_rows[1] << 2) | 20'd2, ~product_rows[2]);
      product_level2 = add3(product_level1.sum, product_level1.carry, ~(product_rows[3] << 2));
      cusp_q_next.d_part[s] = 18'(product_level2.sum + product_level2.carry);
      cusp_q_next.n_part[s] = 16'(active_focus) * 16'(cusp_c[4 * s +: 4]);
    end
    cusp_q_next.cusp_chroma = cusp_c;
  end

  // Stage Q, lightness sums and hue rows

  logic       stage_q_clk;
  halving_q_t halving_q;
  cusp_q_t    cusp_q;

  gmc_clock_gate u_stage_q_gate (
    .clk         (clk),
    .enable      (advance & valid_p),
    .test_enable (test_enable),
    .gated_clk   (stage_q_clk)
  );

  // One of the two results is zero in every pass, so an OR merges them.
  always_ff @(posedge stage_q_clk) begin
    slot_q <= slot_p;
    q_data <= Q_DATA_WIDTH'(cusp_q_next) | Q_DATA_WIDTH'(halving_q_next);
  end

  assign halving_q = halving_q_t'(q_data[$bits(halving_q_t)-1:0]);
  assign cusp_q    = cusp_q_t'(q_data[$bits(cusp_q_t)-1:0]);

  // Hue blend B_h (64 - hf) + B_h1 hf + 32 - 64 Cq, whose last two terms are the chroma
  // row. Bit k of hf picks the bank of hue h+1 or of hue h for row k.
  logic [18:0] lightness_even;
  logic [18:0] lightness_odd;
  logic [11:0] boundary_even;
  logic [11:0] boundary_odd;
  logic [19:0] hue_rows [8];
  carry_save_t hue_level1 [2];
  carry_save_t hue_level2 [2];
  hue_blend_t  hue_blend_next;
  logic        cusp_in_q;

  assign cusp_in_q = slot_q.pass == PASS_CUSP;

  always_comb begin
    lightness_even = halving_q.even_sum + {halving_q.even_carry, 1'b0};
    lightness_odd  = halving_q.odd_sum + {halving_q.odd_carry, 1'b0};
    boundary_even  = lightness_even[18:7];
    boundary_odd   = lightness_odd[18:7];

    for (int k = 0; k < 6; k++) begin
      hue_rows[k] = 20'((slot_q.hue_fraction[k] ^ slot_q.hue_grid[0]) ? boundary_odd
                                                                       : boundary_even) << k;
    end
    hue_rows[6] = 20'(slot_q.hue_grid[0] ? boundary_odd : boundary_even);
    hue_rows[7] = halving_q.chroma_row;

    hue_level1[0] = add3(hue_rows[0], hue_rows[1], hue_rows[2]);
    hue_level1[1] = add3(hue_rows[3], hue_rows[4], hue_rows[5]);
    hue_level2[0] = add3(hue_level1[0].sum, hue_level1[0].carry, hue_level1[1].sum);
    hue_level2[1] = add3(hue_level1[1].carry, hue_rows[6], hue_rows[7]);

    for (int n = 0; n < 2; n++) begin
      hue_blend_next.sum[n]   = hue_level2[n].sum;
      hue_blend_next.carry[n] = hue_level2[n].carry[19:1];
    end
  end

  // Cusp sums D1 = C Lc - dI Cc, D2 = 4096 C - D1, N1 = If Cc and N2 = 4096 Cc - N1. D2
  // and N2 add the inverted parts with 3 in the free low bits, so that each sum has a
  // single carry chain. The signed parts of D enter with their sign bit inverted instead
  // of extended, and the offset row takes back the 2^17 that each inversion adds, to
  // keep the fanout of the sign bits low.
  localparam logic [31:0] D_PART_OFFSET = 32'h0222_0000;

  logic [31:0]      d_parts [3];
  logic [31:0]      n_parts [3];
  logic [31:0]      d2_offset;
  wide_carry_save_t d1_level1;
  wide_carry_save_t d1_level2;
  wide_carry_save_t d2_level1;
  wide_carry_save_t d2_level2;
  wide_carry_save_t n1_level;
  wide_carry_save_t n2_level1;
  wide_carry_save_t n2_level2;
  cusp_sums_t       cusp_sums_next;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      d_parts[s] = 32'({~cusp_q.d_part[s][17], cusp_q.d_part[s][16:0]}) << (4 * s);
      n_parts[s] = 32'(cusp_q.n_part[s]) << (4 * s);
    end
    d2_offset = {8'd0, slot_q.chroma, 12'd3} + D_PART_OFFSET;
    d1_level1 = add3_wide(d_parts[0], d_parts[1], d_parts[2]);
    d1_level2 = add3_wide(d1_level1.sum, d1_level1.carry, -D_PART_OFFSET);
    d2_level1 = add3_wide(~d_parts[0], ~d_parts[1], ~d_parts[2]);
    d2_level2 = add3_wide(d2_level1.sum, d2_level1.carry, d2_offset);
    n1_level  = add3_wide(n_parts[0], n_parts[1], n_parts[2]);
    n2_level1 = add3_wide(~n_parts[0], ~n_parts[1], ~n_parts[2]);
    n2_level2 = add3_wide(n2_level1.sum, n2_level1.carry, {8'd0, cusp_q.cusp_chroma, 12'd3});

    cusp_sums_next.d1 = 27'(d1_level2.sum + d1_level2.carry);
    cusp_sums_next.d2 = 27'(d2_level2.sum + d2_level2.carry);
    cusp_sums_next.n1 = 24'(n1_level.sum + n1_level.carry);
    cusp_sums_next.n2 = 24'(n2_level2.sum + n2_level2.carry);
  end

  // Both outcomes of the halving step, formed from the registered slot a stage ahead
  // of the compare that picks one. Their rows are zero in a cusp pass.
  logic [1:0]         step_shift;
  logic signed [20:0] lightness_step;
  logic [19:0]        chroma_step;
  logic [7:0]         position_step;
  step_t              step_forward;
  step_t              step_back;
  logic [2:0]         forward_row;
  logic [2:0]         back_row;

  always_comb begin
    case (slot_q.pass)
      3'd1:    step_shift = 2'd3;
      3'd2:    step_shift = 2'd2;
      3'd3:    step_shift = 2'd1;
      default: step_shift = 2'd0;
    endcase
    lightness_step = 21'(slot_q.delta_i) <<< step_shift;
    chroma_step    = 20'(slot_q.chroma) << step_shift;
    position_step  = 8'd1 << step_shift;

    step_forward.position       = slot_q.position + position_step;
    step_forward.line_lightness = slot_q.line_lightness + lightness_step;
    step_forward.line_chroma    = slot_q.line_chroma + chroma_step;
    forward_row                 = cusp_in_q ? 3'd0 : row_of(step_forward.line_lightness);

    step_back.position       = slot_q.position - position_step;
    step_back.line_lightness = slot_q.line_lightness - lightness_step;
    step_back.line_chroma    = slot_q.line_chroma - chroma_step;
    back_row                 = cusp_in_q ? 3'd0 : row_of(step_back.line_lightness);
  end

  // Row that the first halving pass reads for each cusp count m, at t = 64 m
  logic signed [16:0] count_lightness [9:1];
  logic [9:1][2:0]    count_row;

  always_comb begin
    for (int m = 1; m <= 9; m++) begin
      count_lightness[m] = 17'(slot_q.delta_i) * 17'(m) + $signed({3'b000, active_focus, 2'b10});
      count_row[m]       = row_of(21'(count_lightness[m]) <<< 4);
    end
  end

  // Stage R, compare and next t

  logic                    stage_r_clk;
  halving_r_t              halving_r_next;
  cusp_r_t                 cusp_r_next;
  logic [R_DATA_WIDTH-1:0] r_data_next;
  logic [2:0]              forward_row_r;
  logic [2:0]              back_row_r;

  // A cusp slot's data replaces the low part of a halving slot's, and the part above it
  // loads the halving data in either pass.
  always_comb begin
    halving_r_next.forward = step_forward;
    halving_r_next.back    = step_back;
    halving_r_next.blend   = hue_blend_next;
    cusp_r_next.count_row  = count_row;
    cusp_r_next.sums       = cusp_sums_next;

    r_data_next = R_DATA_WIDTH'(halving_r_next);
    if (cusp_in_q) begin
      r_data_next[$bits(cusp_r_t)-1:0] = cusp_r_next;
    end
  end

  gmc_clock_gate u_stage_r_gate (
    .clk         (clk),
    .enable      (advance & valid_q),
    .test_enable (test_enable),
    .gated_clk   (stage_r_clk)
  );

  always_ff @(posedge stage_r_clk) begin
    slot_r        <= slot_q;
    r_data        <= r_data_next;
    forward_row_r <= forward_row;
    back_row_r    <= back_row;
  end

  halving_r_t halving_r;
  cusp_r_t    cusp_r;

  assign halving_r = halving_r_t'(r_data[$bits(halving_r_t)-1:0]);
  assign cusp_r    = cusp_r_t'(r_data[$bits(cusp_r_t)-1:0]);

  // Compare Cq <= B, as the sign of the hue blend less 64 Cq
  carry_save_t hue_level3;
  carry_save_t hue_level4;
  logic [19:0] hue_margin;
  logic        step_up;

  always_comb begin
    hue_level3 = add3(halving_r.blend.sum[0], {halving_r.blend.carry[0], 1'b0},
                      halving_r.blend.sum[1]);
    hue_level4 = add3(hue_level3.sum, hue_level3.carry, {halving_r.blend.carry[1], 1'b0});
    hue_margin = hue_level4.sum + hue_level4.carry;
    step_up    = ~hue_margin[19];
  end

  // x + s and x - s have the same low bit, so the taken step reads it from the forward
  // outcome alone.
  step_t      step_taken;
  logic [2:0] step_row;

  always_comb begin
    step_taken                   = step_up ? halving_r.forward : halving_r.back;
    step_taken.position[0]       = halving_r.forward.position[0];
    step_taken.line_lightness[0] = halving_r.forward.line_lightness[0];
    step_taken.line_chroma[0]    = halving_r.forward.line_chroma[0];
    step_row                     = step_up ? forward_row_r : back_row_r;
  end

  // Cusp triangle. in_triangle[j] is the test j D <= 4 N at t = 64 j on both sides. It
  // holds for every j up to some limit, so the first j that fails gives the count m. Each
  // test is the sign of 4 N - j D, with j D as one or two shifted copies of D, so that it
  // has a single carry chain. In a halving pass the tests and rows read the step data, so
  // the rows are masked there to keep the cusp row zero. The mask stays off the tests,
  // which are the long path.
  logic       cusp_in_r;
  logic [9:0] in_triangle;
  logic [9:1] first_outside;
  logic [2:0] cusp_row;

  assign cusp_in_r = slot_r.pass == PASS_CUSP;

  function automatic logic within_side(input logic signed [26:0] d, input logic [23:0] n,
                                       input int scale);
    logic [31:0]      d_wide;
    logic [31:0]      first_term;
    logic [31:0]      second_term;
    logic [31:0]      limit;
    wide_carry_save_t level;

    d_wide      = 32'(d);
    limit       = {6'd0, n, 2'b01};
    second_term = '0;
    case (scale)
      1:       first_term = ~d_wide;
      2:       first_term = ~(d_wide << 1);
      3: begin
        first_term  = ~(d_wide << 1);
        second_term = ~d_wide;
        limit       = {6'd0, n, 2'b10};
      end
      4:       first_term = ~(d_wide << 2);
      5: begin
        first_term  = ~(d_wide << 2);
        second_term = ~d_wide;
        limit       = {6'd0, n, 2'b10};
      end
      6: begin
        first_term  = ~(d_wide << 2);
        second_term = ~(d_wide << 1);
        limit       = {6'd0, n, 2'b10};
      end
      7: begin
        first_term  = ~(d_wide << 3);
        second_term = d_wide;
      end
      default: first_term = ~(d_wide << 3);
    endcase
    level = add3_wide(limit, first_term, second_term);
    return ~sign_of_sum(level.sum, level.carry);
  endfunction

  assign in_triangle[0] = 1'b1;
  assign in_triangle[9] = 1'b0;

  for (genvar j = 1; j <= 8; j++) begin : g_in_triangle
    assign in_triangle[j] = within_side(cusp_r.sums.d1, cusp_r.sums.n1, j)
                            & within_side(cusp_r.sums.d2, cusp_r.sums.n2, j);
  end

  always_comb begin
    cusp_count = '0;
    cusp_row   = '0;
    for (int m = 1; m <= 9; m++) begin
      first_outside[m] = in_triangle[m - 1] & ~in_triangle[m];
      cusp_count |= first_outside[m] ? 4'(m) : 4'd0;
      cusp_row   |= first_outside[m] ? cusp_r.count_row[m] & {3{cusp_in_r}} : 3'd0;
    end
  end

  // Next pass, into stage A. Of the cusp row and the step row, the one that the pass
  // does not read is zero.
  logic [4:0] even_pair;

  always_comb begin
    next_slot                = slot_r;
    next_slot.pass           = slot_r.pass + 3'd1;
    next_slot.position       = step_taken.position;
    next_slot.line_lightness = step_taken.line_lightness;
    next_slot.line_chroma    = step_taken.line_chroma;
    next_row                 = cusp_row | step_row;
    even_pair                = slot_r.hue_grid[5:1] + 5'(slot_r.hue_grid[0]);
    next_even_address        = {even_pair, next_row};
  end

  // Output register

  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= last_r;
    end
  end

  gmc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance & last_r),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  stored_pixel_t leaving;

  always_comb begin
    leaving = '0;
    for (int e = 0; e < 5; e++) begin
      leaving |= (phase == 3'(e)) ? store[e] : '0;
    end
  end

  always_ff @(posedge output_clk) begin
    out.tuser             <= leaving.tuser;
    out.tlast             <= leaving.tlast;
    out.i                 <= leaving.i;
    out.ct                <= leaving.ct;
    out.cp                <= leaving.cp;
    out.sector            <= slot_r.hue_grid[5:2];
    out.boundary_position <= step_taken.position;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && advance && in_valid && continue_r) begin
      $error("engine: pixel entered occupied slot %0d", phase);
    end
    if (!reset && read_a && (table_write_even || table_write_odd)) begin
      $error("engine: table write during a read");
    end
    if (!reset && activate && (in_valid || valid_a || valid_m || valid_p || valid_q || valid_r)) begin
      $error("engine: parameter set activated with pixels in the lane");
    end
  end
`endif

endmodule
