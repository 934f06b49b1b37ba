// Frame sequencing, strength filter and parameter broadcast.
// We count the pixels between the ingress and the merge. Once the ingress holds at a frame
// boundary and that count is zero, the statistics unit finishes the frame (or discards it if
// it was cut short) and the filter runs over the 16 sectors, one per cycle. A requested table
// window opens next, and last the new set and ACTIVATE go out on the broadcast bus before the
// ingress is released.
module gmc_control
  import gmc_pkg::*;
#(
  parameter int BCAST_LATENCY = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              cfg_reset,

  input  logic              admit,
  input  logic              retire,
  input  logic              boundary_hold,
  input  logic              early_sof,
  output logic              frame_release,
  output logic              hold_request,

  output logic              frame_end,
  output logic              frame_abort,
  input  logic              frame_done,
  input  logic              stats_prev_valid,
  input  logic [15:0][31:0] stats_excess,
  input  logic [24:0]       stats_block_diff,

  input  logic [11:0]       focus,
  input  logic [7:0]        strength_init,
  input  logic [7:0]        alpha_still,
  input  logic [7:0]        alpha_motion,
  input  logic [31:0]       diff_gate,
  input  logic [31:0]       cut_level,
  input  logic [4:0]        excess_shift,
  input  logic              frame_lines_write,
  input  logic              config_changed,
  input  logic              window_request,
  input  logic              window_commit,
  input  logic              table_write_request,
  input  logic [8:0]        table_write_address,
  input  logic [59:0]       table_write_data,

  output logic              window_open,
  output logic              table_write_ack,
  output logic              table_write_error,
  output logic [24:0]       frame_diff,
  output logic [15:0][31:0] excess,
  output logic [15:0][7:0]  strength,
  output logic              prev_valid,
  output logic              predecessor_lost,
  output logic              frame_held,
  output logic [15:0]       frame_count,

  output bcast_t            bcast_out
);

  localparam int SETTLE_WIDTH = $clog2(BCAST_LATENCY + 1);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    FINISH,
    UPDATE,
    WINDOW,
    BROADCAST,
    SETTLE
  } state_t;

  state_t state;

  // Pixels in flight
  logic [6:0] in_flight;
  logic       frame_started;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 7'd0;
    end else if (admit && !retire) begin
      in_flight <= in_flight + 7'd1;
    end else if (retire && !admit) begin
      in_flight <= in_flight - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || frame_release) begin
      frame_started <= 1'b0;
    end else if (admit) begin
      frame_started <= 1'b1;
    end
  end

  // FRAME_LINES written since the last frame start
  // The write decode is high in the cfg_clk cycle before the register changes, so the flag
  // is set once the decode has fallen. The configuration reset returns FRAME_LINES to 2160
  // and holds the flag set. Neither flop is reset: rst_n makes the next frame a cut anyway.
  logic lines_write_seen;
  logic lines_written;
  logic frame_first;

  assign frame_first = admit & ~frame_started;

  always_ff @(posedge clk) begin
    lines_write_seen <= frame_lines_write;
    lines_written    <= (lines_write_seen & ~frame_lines_write) | cfg_reset
                      | (lines_written & ~frame_first);
  end

  assign predecessor_lost = frame_first & lines_written;

  // Frame results and filter settings, sampled when a complete frame is done
  logic        sample;
  logic        sample_clk;
  logic        cut;
  logic [7:0]  alpha;
  logic [4:0]  shift;
  logic [11:0] focus_sampled;
  logic        finishing_complete;
  logic        resample;

  assign sample = (state == FINISH) & frame_done & finishing_complete;

  // Unsigned a > b as a tree of 2-bit merges, five merges deep
  function automatic logic greater(logic [31:0] a, logic [31:0] b);
    logic [31:0] above;
    logic [31:0] equal;
    above = a & ~b;
    equal = ~(a ^ b);
    for (int width = 1; width < 32; width = width * 2) begin
      for (int low = 0; low < 32; low = low + 2 * width) begin
        above[low] = above[low + width] | (equal[low + width] & above[low]);
        equal[low] = equal[low + width] & equal[low];
      end
    end
    return above[0];
  endfunction

  gmc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (reset | sample),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      excess     <= '0;
      frame_diff <= '0;
    end else begin
      excess     <= stats_excess;
      frame_diff <= stats_prev_valid ? stats_block_diff : 25'd0;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      frame_count <= 16'd0;
    end else begin
      cut         <= ~stats_prev_valid | greater(32'(stats_block_diff), cut_level);
      alpha       <= greater(32'(stats_block_diff), diff_gate) ? alpha_motion : alpha_still;
      shift       <= excess_shift;
      frame_count <= frame_count + 16'd1;
    end
  end

  // Focus of the next set, from the update or, before the first frame, from FOCUS itself
  logic focus_clk;

  gmc_clock_gate u_focus_gate (
    .clk         (clk),
    .enable      (reset | sample | resample),
    .test_enable (test_enable),
    .gated_clk   (focus_clk)
  );

  always_ff @(posedge focus_clk) begin
    focus_sampled <= focus;
  end

  // Strength filter, one sector per cycle in five stages
  logic        issue;
  logic [4:0]  issue_count;
  logic [31:0] shifted_excess;

  logic        target_valid;
  logic [3:0]  target_sector;
  logic [7:0]  target_strength;
  logic [7:0]  target_old;

  logic        step_valid;
  logic [3:0]  step_sector;
  logic [7:0]  step_target;
  logic [7:0]  step_old;
  logic [8:0]  step_difference;

  logic        partial_valid;
  logic [3:0]  partial_sector;
  logic [7:0]  partial_target;
  logic [7:0]  partial_old;
  logic [13:0] partial_low;
  logic [13:0] partial_high;

  logic        product_valid;
  logic [3:0]  product_sector;
  logic [7:0]  product_target;
  logic [7:0]  product_old;
  logic [17:0] product;
  logic [7:0]  step;
  logic [7:0]  filtered;

  logic [15:0][7:0] strength_next;
  logic             filter_busy;

  // Excess of the sector issued next
  // Selected a cycle ahead, from the new sums at the sample and from the next index while
  // issuing, so that the sector select does not stand in front of the shift.
  logic [31:0] issue_excess;
  logic        issue_excess_clk;

  gmc_clock_gate u_issue_excess_gate (
    .clk         (clk),
    .enable      (sample | issue),
    .test_enable (test_enable),
    .gated_clk   (issue_excess_clk)
  );

  always_ff @(posedge issue_excess_clk) begin
    issue_excess <= sample ? stats_excess[0] : excess[issue_count[3:0] + 4'd1];
  end

  assign issue          = (state == UPDATE) & ~issue_count[4];
  assign shifted_excess = issue_excess >> shift;
  assign filter_busy    = target_valid | step_valid | partial_valid | product_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      target_valid  <= 1'b0;
      step_valid    <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      target_valid  <= issue;
      step_valid    <= target_valid;
      partial_valid <= step_valid;
      product_valid <= partial_valid;
    end
  end

  // Filter stage clock
  // The stages are clocked in the four cycles after any of their sources (issue count, issue
  // excess, shift, alpha, strengths) can have changed, so they hold the same values as on a
  // free clock.
  logic [3:0] filter_load;
  logic       filter_source;
  logic       filter_clk;

  assign filter_source = reset | ((state == FINISH) & frame_done) | issue | (state == BROADCAST);

  always_ff @(posedge clk) begin
    filter_load <= {filter_load[2:0], filter_source};
  end

  gmc_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (reset | (|filter_load)),
    .test_enable (test_enable),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    target_sector   <= issue_count[3:0];
    target_strength <= (|shifted_excess[31:8]) ? 8'd255 : shifted_excess[7:0];
    target_old      <= strength[issue_count[3:0]];

    step_sector     <= target_sector;
    step_target     <= target_strength;
    step_old        <= target_old;
    step_difference <= {1'b0, target_strength} - {1'b0, target_old};

    partial_sector  <= step_sector;
    partial_target  <= step_target;
    partial_old     <= step_old;
    partial_low     <= 14'($signed({1'b0, alpha[3:0]}) * $signed(step_difference));
    partial_high    <= 14'($signed({1'b0, alpha[7:4]}) * $signed(step_difference));

    product_sector  <= partial_sector;
    product_target  <= partial_target;
    product_old     <= partial_old;
    product         <= ({{4{partial_high[13]}}, partial_high} << 4) + {{4{partial_low[13]}}, partial_low};
  end

  // Because alpha is below 256 the step never passes the target, so the sum stays within
  // 0 to 255 and the clamp of the filter cannot act.
  assign step     = 8'((product + 18'd128) >> 8);
  assign filtered = product_old + step;

  for (genvar s = 0; s < 16; s++) begin : g_strength_next
    logic       sector_clk;
    logic [7:0] sector_strength;

    gmc_clock_gate u_sector_gate (
      .clk         (clk),
      .enable      (reset | resample | (product_valid & (product_sector == 4'(s)))),
      .test_enable (test_enable),
      .gated_clk   (sector_clk)
    );

    always_ff @(posedge sector_clk) begin
      if (reset || resample) begin
        sector_strength <= strength_init;
      end else begin
        sector_strength <= cut ? product_target : filtered;
      end
    end

    assign strength_next[s] = sector_strength;
  end

  // Table row writes
  logic                    row_busy;
  logic [SETTLE_WIDTH-1:0] row_count;
  logic                    row_waiting;
  logic                    row_issue;

  assign row_waiting = table_write_request & ~table_write_ack & ~row_busy;
  assign row_issue   = row_waiting & (state == WINDOW) & window_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_busy          <= 1'b0;
      row_count         <= '0;
      table_write_ack   <= 1'b0;
      table_write_error <= 1'b0;
    end else if (row_issue) begin
      row_busy  <= 1'b1;
      row_count <= '0;
    end else if (row_busy) begin
      row_count <= row_count + 1'b1;
      if (row_count == SETTLE_WIDTH'(BCAST_LATENCY - 1)) begin
        row_busy          <= 1'b0;
        table_write_ack   <= table_write_request;
        table_write_error <= 1'b0;
      end
    end else if (row_waiting) begin
      table_write_ack   <= 1'b1;
      table_write_error <= 1'b1;
    end else if (!table_write_request) begin
      table_write_ack <= 1'b0;
    end
  end

  // Set before the first frame
  // Until the first frame after reset starts, its set is FOCUS and STRENGTH_INIT as they stand.
  // A change of either is registered as stale, which holds the ingress like a window request
  // when no pixel waits, and the next broadcast samples both again and sends the whole set.
  // While no frame has started the filter has not run, so every sector still holds the value
  // that was sampled, and sector 0 stands for all of them.
  logic first_pending;
  logic stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b1;
      stale         <= 1'b0;
    end else begin
      first_pending <= first_pending & ~frame_first;
      stale         <= first_pending & ~frame_first
                     & ((focus != focus_sampled) | (strength_init != strength_next[0]));
    end
  end

  // Sequencer
  logic                    set_changed;
  logic [4:0]              bcast_index;
  logic [SETTLE_WIDTH-1:0] settle_count;
  logic                    activate;
  logic                    whole_set;
  logic                    broadcast_start;
  logic [4:0]              first_word;

  assign activate        = (state == BROADCAST) & (bcast_index == 5'd17);
  assign whole_set       = set_changed | stale;
  assign first_word      = whole_set ? 5'd0 : 5'd17;
  assign broadcast_start = (state == WINDOW)
                         & (window_open ? ((window_commit | cfg_reset) & ~row_busy) : ~window_request);
  assign resample        = broadcast_start & whole_set & first_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      state              <= WINDOW;
      frame_end          <= 1'b0;
      frame_abort        <= 1'b0;
      frame_release      <= 1'b0;
      finishing_complete <= 1'b0;
      set_changed        <= 1'b1;
      window_open        <= 1'b0;
      issue_count        <= 5'd0;
      bcast_index        <= 5'd0;
      settle_count       <= '0;
    end else begin
      frame_end     <= 1'b0;
      frame_abort   <= 1'b0;
      frame_release <= 1'b0;

      case (state)
        RUN: begin
          if (boundary_hold && !frame_release) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (in_flight == 7'd0) begin
            if (!frame_started) begin
              state <= WINDOW;
            end else begin
              frame_end          <= ~early_sof;
              frame_abort        <= early_sof;
              finishing_complete <= ~early_sof;
              state              <= FINISH;
            end
          end
        end

        FINISH: begin
          if (frame_done) begin
            issue_count <= 5'd0;
            state       <= finishing_complete ? UPDATE : WINDOW;
          end
        end

        UPDATE: begin
          if (issue) begin
            issue_count <= issue_count + 5'd1;
          end else if (!filter_busy) begin
            set_changed <= 1'b1;
            state       <= WINDOW;
          end
        end

        WINDOW: begin
          if (!window_open) begin
            if (window_request) begin
              window_open <= 1'b1;
            end else begin
              bcast_index <= first_word;
              state       <= BROADCAST;
            end
          end else if ((window_commit || cfg_reset) && !row_busy) begin
            window_open <= 1'b0;
            bcast_index <= first_word;
            state       <= BROADCAST;
          end
        end

        BROADCAST: begin
          bcast_index <= bcast_index + 5'd1;
          if (activate) begin
            set_changed  <= 1'b0;
            settle_count <= '0;
            state        <= SETTLE;
          end
        end

        // A change of the first set while it went out sends it again before the release,
        // because a pixel that waits at the hold would be admitted at once.
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == SETTLE_WIDTH'(BCAST_LATENCY - 1)) begin
            if (stale) begin
              state <= WINDOW;
            end else begin
              frame_release <= 1'b1;
              state         <= RUN;
            end
          end
        end

        default: begin
          state <= WINDOW;
        end
      endcase
    end
  end

  // Active strengths as the lanes hold them
  logic strength_clk;

  gmc_clock_gate u_strength_gate (
    .clk         (clk),
    .enable      (reset | activate),
    .test_enable (test_enable),
    .gated_clk   (strength_clk)
  );

  always_ff @(posedge strength_clk) begin
    if (reset) begin
      strength <= {16{strength_init}};
    end else begin
      strength <= strength_next;
    end
  end

  // Broadcast bus
  logic        bcast_valid;
  bcast_kind_t bcast_kind;
  logic [8:0]  bcast_word_index;
  logic [59:0] bcast_data;
  logic        broadcast_seen;
  logic        bcast_word_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= (state == BROADCAST) | row_issue;
    end
  end

  // Word clock
  // Outside a broadcast the word follows the table row registers on the configuration clock,
  // so it is clocked in a broadcast, in the cycle after one and while config_changed is set.
  always_ff @(posedge clk) begin
    broadcast_seen <= (state == BROADCAST);
  end

  gmc_clock_gate u_bcast_word_gate (
    .clk         (clk),
    .enable      ((state == BROADCAST) | broadcast_seen | config_changed),
    .test_enable (test_enable),
    .gated_clk   (bcast_word_clk)
  );

  always_ff @(posedge bcast_word_clk) begin
    if (state == BROADCAST) begin
      if (bcast_index[4]) begin
        bcast_kind       <= bcast_index[0] ? BCAST_ACTIVATE : BCAST_FOCUS;
        bcast_word_index <= 9'd0;
        bcast_data       <= 60'(focus_sampled);
      end else begin
        bcast_kind       <= BCAST_STRENGTH;
        bcast_word_index <= 9'(bcast_index[3:0]);
        bcast_data       <= 60'(strength_next[bcast_index[3:0]]);
      end
    end else begin
      bcast_kind       <= BCAST_TABLE;
      bcast_word_index <= table_write_address;
      bcast_data       <= table_write_data;
    end
  end

  assign bcast_out.valid = bcast_valid;
  assign bcast_out.kind  = bcast_kind;
  assign bcast_out.index = bcast_word_index;
  assign bcast_out.data  = bcast_data;

  // Status
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_request <= 1'b0;
      frame_held   <= 1'b0;
    end else begin
      hold_request <= (window_request | stale) & (state == RUN);
      frame_held   <= boundary_hold;
    end
  end

  assign prev_valid = stats_prev_valid;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && retire && !admit && in_flight == 7'd0) begin
      $error("control: pixel retired with none in flight");
    end
    if (!reset && frame_done && state != FINISH) begin
      $error("control: statistics finished a frame that was not ended");
    end
  end
`endif

endmodule
