// Statistics of the output stream: per-sector excess, 128x128 block means and the block
// difference against the previous frame. A pixel is taken from the merge at an advancing
// edge, and behind that register the unit runs free, so its counters and banks stay off the
// stall net. When a block row ends, its 15 words go to the current bank one per cycle while
// the same word of the other bank is read for the difference, and the next row starts at
// once because word w is written long before the new row reaches column 256 w.
module gmc_stats
  import gmc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              advance,
  input  logic              test_enable,
  input  logic              in_valid,
  input  lane_result_t      in,
  input  logic              frame_end,
  input  logic              frame_abort,
  input  logic              predecessor_lost,
  output logic              frame_done,
  output logic              prev_valid,
  output logic [15:0][31:0] excess_sum,
  output logic [24:0]       block_diff
);

  localparam int BLOCKS     = 30;
  localparam int WORDS      = 15;
  localparam int BLOCK_ROWS = 17;

  logic frame_clear;

  // Capture
  logic        take;
  logic        take_tlast;
  logic [11:0] take_level;
  logic [9:0]  take_excess;
  logic [15:0] take_sector;
  logic        capture_clk;

  gmc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    take_tlast  <= in.tlast;
    take_level  <= in.i_in;
    take_excess <= in.excess;
    take_sector <= 16'd1 << in.sector;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take <= 1'b0;
    end else begin
      take <= advance & in_valid;
    end
  end

  // Position in the frame
  logic [6:0]        column;
  logic [BLOCKS-1:0] block_column;
  logic [6:0]        line;
  logic [4:0]        block_row;
  logic              row_counted;
  logic              row_end;
  logic              partial_start;
  logic              block_step;
  logic              block_clk;

  assign row_counted = block_row < 5'(BLOCK_ROWS);
  assign row_end     = take & take_tlast & (line == 7'd127) & row_counted;
  assign block_step  = take & (take_tlast | (column == 7'd127));

  always_ff @(posedge clk) begin
    if (reset || frame_clear) begin
      column <= 7'd0;
    end else if (take) begin
      if (take_tlast) begin
        column <= 7'd0;
      end else begin
        column <= column + 7'd1;
      end
    end
  end

  // Block column, line and block row move only at the end of a run or of a partial row
  gmc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (reset | frame_clear | block_step | partial_start),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (reset || frame_clear) begin
      block_column <= BLOCKS'(1);
      line         <= 7'd0;
      block_row    <= 5'd0;
    end else if (take) begin
      if (take_tlast) begin
        block_column <= BLOCKS'(1);
        line         <= line + 7'd1;
        if (row_end) begin
          block_row <= block_row + 5'd1;
        end
      end else begin
        block_column <= block_column << 1;
      end
    end else begin
      line      <= 7'd0;
      block_row <= block_row + 5'd1;
    end
  end

  // Block sums
  // The pixels of one block within one line (a run) are summed in run_sum, so the adder sees
  // no block multiplexer. The total is written back to the block when the run ends. A new run
  // starts from the earlier total of its block, read one pixel ahead from the block to the
  // right or from block 0, or from 512 at the first pixel of a block row.
  typedef enum logic [1:0] {
    RUN_CONTINUE,
    RUN_RIGHT,
    RUN_LEFT_EDGE,
    RUN_FRESH
  } run_start_t;

  logic [WORDS-1:0]        write_word;
  logic [BLOCKS-1:0]       block_capture;
  logic [BLOCKS-1:0]       block_write;
  logic [BLOCKS-1:0]       touched;
  logic [BLOCKS-1:0][25:0] block_sum;
  logic [25:0]             right_sum;
  logic                    right_touched;
  logic [25:0]             ahead_right;
  logic [25:0]             ahead_left;
  logic                    ahead_clk;
  run_start_t              run_start;
  logic [25:0]             run_base;
  logic [25:0]             run_sum;
  logic [25:0]             next_sum;
  logic                    run_end;
  logic                    counted;
  logic                    run_clk;

  assign counted     = take & row_counted & (|block_column);
  assign run_end     = take_tlast | (column == 7'd127);
  assign block_write = {BLOCKS{counted & run_end}} & block_column;

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_capture[b] = write_word[b / 2];
    end
  end

  always_comb begin
    right_sum     = '0;
    right_touched = 1'b0;
    for (int b = 1; b < BLOCKS; b++) begin
      right_sum     = right_sum | (block_sum[b] & {26{block_column[b - 1]}});
      right_touched = right_touched | (block_column[b - 1] & touched[b]);
    end
  end

  gmc_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (ahead_clk)
  );

  // The value read ahead is used only at column 128 w or at the start of a later line of
  // the row, long after the row before was written out. Block 0 needs no 512 there, because
  // every line of the row has passed through it already.
  always_ff @(posedge ahead_clk) begin
    ahead_right <= right_touched ? right_sum : 26'd512;
    ahead_left  <= block_sum[0];
  end

  always_ff @(posedge clk) begin
    if (reset || frame_clear) begin
      run_start <= RUN_FRESH;
    end else if (take) begin
      if (row_end) begin
        run_start <= RUN_FRESH;
      end else if (take_tlast) begin
        run_start <= block_column[0] ? RUN_CONTINUE : RUN_LEFT_EDGE;
      end else if (column == 7'd127) begin
        run_start <= RUN_RIGHT;
      end else begin
        run_start <= RUN_CONTINUE;
      end
    end
  end

  always_comb begin
    case (run_start)
      RUN_CONTINUE:  run_base = run_sum;
      RUN_RIGHT:     run_base = ahead_right;
      RUN_LEFT_EDGE: run_base = ahead_left;
      default:       run_base = 26'd512;
    endcase
  end

  // Starting from 512 makes the rounded level a plain bits 25:10. A block holds at most
  // 16384 pixels, so the sum stays below 2^26 and the level never saturates.
  assign next_sum = run_base + 26'(take_level);

  gmc_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (counted),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_sum <= next_sum;
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic        sum_clk;
    logic [25:0] sum;

    gmc_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (block_write[b]),
      .test_enable (test_enable),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum <= next_sum;
    end

    assign block_sum[b] = sum;
  end

  // Touched flags change only at the end of a counted run or while the row is written out
  logic touched_clk;

  gmc_clock_gate u_touched_gate (
    .clk         (clk),
    .enable      (reset | frame_clear | (counted & run_end) | (|write_word)),
    .test_enable (test_enable),
    .gated_clk   (touched_clk)
  );

  always_ff @(posedge touched_clk) begin
    if (reset || frame_clear) begin
      touched <= '0;
    end else begin
      touched <= block_write | (touched & ~block_capture);
    end
  end

  // Row write sequence
  logic        writing;
  logic [31:0] write_data;
  logic [7:0]  word_address;

  logic        row_write_clk;

  assign writing = |write_word;

  gmc_clock_gate u_row_write_gate (
    .clk         (clk),
    .enable      (reset | frame_clear | row_end | partial_start | writing),
    .test_enable (test_enable),
    .gated_clk   (row_write_clk)
  );

  always_ff @(posedge row_write_clk) begin
    if (reset || frame_clear) begin
      write_word <= '0;
    end else if (row_end || partial_start) begin
      write_word <= WORDS'(1);
    end else begin
      write_word <= write_word << 1;
    end
  end

  // A block that no line of the row reached is written as zero
  always_comb begin
    write_data = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (write_word[b / 2] && touched[b]) begin
        write_data[16 * (b % 2) +: 16] = write_data[16 * (b % 2) +: 16] | block_sum[b][25:10];
      end
    end
  end

  always_ff @(posedge row_write_clk) begin
    if (reset || frame_clear) begin
      word_address <= 8'd0;
    end else if (writing) begin
      word_address <= word_address + 8'd1;
    end
  end

  // Banks
  logic             current_bank;
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [7:0]       bank_address;
  logic [31:0]      bank_wdata;
  logic [1:0][31:0] bank_rdata;
  logic             bank_input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= 2'b00;
      bank_we <= 2'b00;
    end else begin
      bank_ce <= {2{writing}};
      bank_we <= {writing & current_bank, writing & ~current_bank};
    end
  end

  gmc_clock_gate u_bank_input_gate (
    .clk         (clk),
    .enable      (writing),
    .test_enable (test_enable),
    .gated_clk   (bank_input_clk)
  );

  always_ff @(posedge bank_input_clk) begin
    bank_address <= word_address;
    bank_wdata   <= write_data;
  end

  // The banks never stall, because a word is written only after its pixels were taken
  gmc_sram_256x32 u_bank [1:0] (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_ce),
    .we          (bank_we),
    .addr        (bank_address),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata)
  );

  // Block difference
  logic        diff_valid_1;
  logic        diff_valid_2;
  logic        diff_valid_3;
  logic [31:0] current_word_1;
  logic [31:0] current_word_2;
  logic [31:0] previous_word;
  logic [15:0] low_difference;
  logic [15:0] high_difference;
  logic [24:0] difference;
  logic        diff_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      diff_valid_1 <= 1'b0;
      diff_valid_2 <= 1'b0;
      diff_valid_3 <= 1'b0;
    end else begin
      diff_valid_1 <= bank_ce[0];
      diff_valid_2 <= diff_valid_1;
      diff_valid_3 <= diff_valid_2;
    end
  end

  gmc_clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (bank_ce[0] | diff_valid_1 | diff_valid_2),
    .test_enable (test_enable),
    .gated_clk   (diff_clk)
  );

  assign previous_word = current_bank ? bank_rdata[0] : bank_rdata[1];

  always_ff @(posedge diff_clk) begin
    current_word_1  <= bank_wdata;
    current_word_2  <= current_word_1;
    low_difference  <= absolute_difference(current_word_2[15:0], previous_word[15:0]);
    high_difference <= absolute_difference(current_word_2[31:16], previous_word[31:16]);
  end

  // At most 255 words of two 16-bit levels, so the sum fits 25 bits and never saturates
  logic difference_clk;

  gmc_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (reset | frame_clear | diff_valid_3),
    .test_enable (test_enable),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    if (reset || frame_clear) begin
      difference <= '0;
    end else begin
      difference <= difference + 25'(low_difference) + 25'(high_difference);
    end
  end

  assign block_diff = difference;

  function automatic logic [15:0] absolute_difference(logic [15:0] a, logic [15:0] b);
    logic [16:0] forward;
    logic [15:0] backward;
    forward  = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[16] ? backward : forward[15:0];
  endfunction

  // Excess sums
  // The low 11 bits of a sum take the pixel's excess, and a carry out of them reaches the
  // high 21 bits one cycle later, so no add spans all 32 bits. Once the high part would wrap,
  // the sum reads as all ones.
  logic [15:0][10:0] excess_low;
  logic [15:0][20:0] excess_high;
  logic [15:0]       excess_full;
  logic [10:0]       selected_low;
  logic [11:0]       low_total;
  logic              carry;
  logic [15:0]       carry_sector;
  logic [20:0]       selected_high;
  logic              carry_clk;

  always_comb begin
    selected_low  = '0;
    selected_high = '0;
    for (int s = 0; s < 16; s++) begin
      selected_low  = selected_low | (excess_low[s] & {11{take_sector[s]}});
      selected_high = selected_high | (excess_high[s] & {21{carry_sector[s]}});
    end
  end

  assign low_total = {1'b0, selected_low} + 12'(take_excess);

  always_ff @(posedge clk) begin
    if (reset) begin
      carry <= 1'b0;
    end else begin
      carry <= take & low_total[11];
    end
  end

  gmc_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_sector <= take_sector;
  end

  for (genvar s = 0; s < 16; s++) begin : g_sector
    logic        low_clk;
    logic        high_clk;
    logic [10:0] low;
    logic [20:0] high;

    gmc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (reset | frame_clear | (take & take_sector[s])),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset || frame_clear) begin
        low <= '0;
      end else begin
        low <= low_total[10:0];
      end
    end

    gmc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (reset | frame_clear | (carry & carry_sector[s])),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (reset || frame_clear) begin
        high <= '0;
      end else begin
        high <= selected_high + 21'd1;
      end
    end

    assign excess_low[s]  = low;
    assign excess_high[s] = high;
    assign excess_sum[s]  = excess_full[s] ? 32'hFFFF_FFFF : {high, low};
  end

  logic excess_full_clk;

  gmc_clock_gate u_excess_full_gate (
    .clk         (clk),
    .enable      (reset | frame_clear | (carry & (&selected_high))),
    .test_enable (test_enable),
    .gated_clk   (excess_full_clk)
  );

  always_ff @(posedge excess_full_clk) begin
    if (reset || frame_clear) begin
      excess_full <= '0;
    end else begin
      excess_full <= excess_full | carry_sector;
    end
  end

  // Frame end and abort
  logic finish_pending;
  logic abort_pending;
  logic busy;
  logic partial_row;
  logic finish_ready;
  logic abort_ready;
  logic done_complete;

  assign busy          = take | carry | writing | bank_ce[0] | diff_valid_1 | diff_valid_2 | diff_valid_3;
  assign partial_row   = (line != 7'd0) & row_counted;
  assign partial_start = finish_pending & ~busy & ~frame_done & partial_row;
  assign finish_ready  = finish_pending & ~busy & ~frame_done & ~partial_row;
  assign abort_ready   = abort_pending & ~busy & ~frame_done;
  assign frame_clear   = frame_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_pending <= 1'b0;
      abort_pending  <= 1'b0;
      frame_done     <= 1'b0;
      done_complete  <= 1'b0;
      prev_valid     <= 1'b0;
      current_bank   <= 1'b0;
    end else begin
      frame_done <= finish_ready | abort_ready;
      if (finish_ready || abort_ready) begin
        done_complete <= finish_ready;
      end
      if (frame_end) begin
        finish_pending <= 1'b1;
      end else if (finish_ready) begin
        finish_pending <= 1'b0;
      end
      if (frame_abort) begin
        abort_pending <= 1'b1;
      end else if (abort_ready) begin
        abort_pending <= 1'b0;
      end
      if (frame_done) begin
        current_bank <= ~current_bank;
      end
      if (predecessor_lost) begin
        prev_valid <= 1'b0;
      end else if (frame_done) begin
        prev_valid <= done_complete;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && (row_end || partial_start) && writing) begin
      $error("stats: block row ended while the previous row was still being written");
    end
    if (!reset && frame_done && take) begin
      $error("stats: pixel taken while the frame was being closed");
    end
  end
`endif

endmodule
