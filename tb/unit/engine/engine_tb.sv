// Engine unit testbench: calendar arrivals, stalls and table loads against the model's t_b
`timescale 1ns / 1ps

module engine_tb;
  import gmc_pkg::*;

  localparam int MAX_TABLES = 8;
  localparam int MAX_PHASES = 64;
  localparam int MAX_PIXELS = 200000;
  localparam int LATENCY    = 26;

  localparam int STALL_NONE   = 0;
  localparam int STALL_SINGLE = 1;
  localparam int STALL_RANDOM = 2;
  localparam int STALL_BURST  = 3;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Engine and its two banks, connected as in the lane
  logic           reset;
  logic           advance;
  logic           in_valid;
  lane_pixel_t    in;
  bcast_t         bcast_in;
  bcast_t         bcast_lane;
  logic [11:0]    active_focus;
  logic           out_valid;
  search_result_t out;
  logic           even_ce;
  logic           even_we;
  logic [7:0]     even_addr;
  logic [59:0]    even_wdata;
  logic [59:0]    even_rdata;
  logic           odd_ce;
  logic           odd_we;
  logic [7:0]     odd_addr;
  logic [59:0]    odd_wdata;
  logic [59:0]    odd_rdata;

  gmc_engine u_engine (
    .clk          (clk),
    .reset        (reset),
    .advance      (advance),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in           (in),
    .bcast_in     (bcast_in),
    .bcast_lane   (bcast_lane),
    .active_focus (active_focus),
    .out_valid    (out_valid),
    .out          (out),
    .even_ce      (even_ce),
    .even_we      (even_we),
    .even_addr    (even_addr),
    .even_wdata   (even_wdata),
    .even_rdata   (even_rdata),
    .odd_ce       (odd_ce),
    .odd_we       (odd_we),
    .odd_addr     (odd_addr),
    .odd_wdata    (odd_wdata),
    .odd_rdata    (odd_rdata)
  );

  gmc_sram_256x64 u_bank_even (
    .clk         (clk),
    .advance     (advance),
    .test_enable (1'b0),
    .ce          (even_ce),
    .we          (even_we),
    .addr        (even_addr),
    .wdata       (even_wdata),
    .rdata       (even_rdata)
  );

  gmc_sram_256x64 u_bank_odd (
    .clk         (clk),
    .advance     (advance),
    .test_enable (1'b0),
    .ce          (odd_ce),
    .we          (odd_we),
    .addr        (odd_addr),
    .wdata       (odd_wdata),
    .rdata       (odd_rdata)
  );

  // Vectors
  logic [31:0] counts [3];
  logic [71:0] table_words [MAX_TABLES * 512];
  logic [31:0] phase_words [MAX_PHASES];
  logic [71:0] pixel_words [MAX_PIXELS];
  int          table_count;
  int          phase_count;
  int          phase_pixels;

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [11:0] i;
    logic [11:0] ct;
    logic [11:0] cp;
    logic [11:0] hue;
    logic [11:0] chroma;
    logic [9:0]  boundary_t;
  } vector_t;

  // Progress and results
  int pixels_sent;
  int pixels_checked;
  int pixels_due;
  int mismatches;
  int stall_cycles;
  int single_stalls [5];
  int advance_count;
  int entry_count [MAX_PIXELS];
  int stall_mode;
  int calendar;
  bit sending;
  int idle_cycles;

  function automatic void fail(input string message);
    mismatches++;
    if (mismatches <= 20) begin
      $display("ERROR: %s", message);
    end
  endfunction

  // Stall generator. advance is a flop in the lane, so it changes just after an edge.
  // Single stalls are 6, 11 or 16 advancing cycles apart, one more than a multiple of
  // five, so that successive ones fall in successive phases of the loop.
  int single_gap;
  int single_wait;
  int burst_left;

  always @(posedge clk) begin
    logic next_advance;
    next_advance = 1'b1;
    case (stall_mode)
      STALL_SINGLE: begin
        if (single_wait == 0) begin
          next_advance = 1'b0;
          single_gap   = (single_gap == 16) ? 6 : single_gap + 5;
          single_wait  = single_gap;
        end else begin
          single_wait--;
        end
      end
      STALL_RANDOM: begin
        next_advance = ($urandom_range(3) != 0);
      end
      STALL_BURST: begin
        if (burst_left > 0) begin
          next_advance = 1'b0;
          burst_left--;
        end else if ($urandom_range(9) == 0) begin
          next_advance = 1'b0;
          burst_left   = $urandom_range(5);
        end
      end
      default: begin
      end
    endcase
    if (reset) begin
      next_advance = 1'b1;
    end
    if (!next_advance && sending) begin
      stall_cycles++;
      if (stall_mode == STALL_SINGLE) begin
        single_stalls[calendar % 5]++;
      end
    end
    advance <= next_advance;
  end

  // Calendar arrivals at positions 0, 4, 8, 12 and 16 of every 25, some left empty. The
  // lane input register holds its pixel until an advancing edge takes it, and the result
  // is checked at the edge at which the compressor takes it.
  always @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      calendar <= 0;
    end else if (advance) begin
      int next_calendar;
      advance_count++;
      if (in_valid) begin
        entry_count[pixels_sent - 1] = advance_count;
      end

      if (out_valid) begin
        vector_t expected;
        expected = pixel_words[pixels_checked];
        if (pixels_checked >= pixels_sent) begin
          fail("output with no pixel outstanding");
        end else if ({out.boundary_position, 2'b00} !== expected.boundary_t || out.i !== expected.i
                     || out.ct !== expected.ct || out.cp !== expected.cp
                     || out.tuser !== expected.tuser || out.tlast !== expected.tlast
                     || out.sector !== expected.hue[11:8]) begin
          fail($sformatf("pixel %0d: I %0d hue %0d chroma %0d: t_b %0d, expected %0d",
                         pixels_checked, expected.i, expected.hue, expected.chroma,
                         4 * out.boundary_position, expected.boundary_t));
        end else if (advance_count - entry_count[pixels_checked] != LATENCY) begin
          fail($sformatf("pixel %0d: latency %0d advancing cycles", pixels_checked,
                         advance_count - entry_count[pixels_checked]));
        end
        pixels_checked++;
      end

      next_calendar = (calendar == 24) ? 0 : calendar + 1;
      calendar <= next_calendar;
      if (sending && pixels_sent < pixels_due && next_calendar % 4 == 0 && next_calendar < 20
          && $urandom_range(9) != 0) begin
        vector_t vector;
        vector    = pixel_words[pixels_sent];
        in_valid  <= 1'b1;
        in.tuser  <= vector.tuser;
        in.tlast  <= vector.tlast;
        in.i      <= vector.i;
        in.ct     <= vector.ct;
        in.cp     <= vector.cp;
        in.hue    <= vector.hue;
        in.chroma <= vector.chroma;
        pixels_sent++;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Control outputs are never unknown after reset, and a bank never sees an unknown
  // address while it is enabled
  always @(posedge clk) begin
    if (!reset) begin
      if ($isunknown({out_valid, even_ce, even_we, odd_ce, odd_we})) begin
        fail("unknown control output");
      end
      if ((even_ce && $isunknown(even_addr)) || (odd_ce && $isunknown(odd_addr))) begin
        fail("unknown bank address");
      end
    end
  end

  // The lane's copy of the broadcast bus trails the bus by one cycle
  bcast_t bcast_last;

  always @(posedge clk) begin
    bcast_last <= bcast_in;
    if (!reset && bcast_lane.valid !== bcast_last.valid) begin
      fail("bcast_lane.valid does not follow the bus");
    end else if (!reset && bcast_last.valid && bcast_lane !== bcast_last) begin
      fail($sformatf("bcast_lane %h does not follow the bus %h", bcast_lane, bcast_last));
    end
  end

  // The bus is driven at falling edges. The simulator can let a clock gate's latch miss an
  // enable that a testbench process changes at the rising edge, which the lane's own flops
  // never do.
  task automatic broadcast(input bcast_kind_t kind, input logic [8:0] index,
                           input logic [59:0] data);
    @(negedge clk);
    bcast_in.valid = 1'b1;
    bcast_in.kind  = kind;
    bcast_in.index = index;
    bcast_in.data  = data;
    repeat ($urandom_range(2)) begin
      @(negedge clk);
      bcast_in.valid = 1'b0;
    end
  endtask

  task automatic bus_idle();
    @(negedge clk);
    bcast_in.valid = 1'b0;
  endtask

  // Each row is written once into a cleared bank, because the macro's model ORs a write
  // into the old contents.
  task automatic load_table(input int index);
    for (int address = 0; address < 256; address++) begin
      u_bank_even.u_macro.mem[address] = '0;
      u_bank_odd.u_macro.mem[address]  = '0;
    end
    for (int n = 0; n < 512; n++) begin
      logic [71:0] word;
      word = table_words[index * 512 + n];
      broadcast(BCAST_TABLE, word[68:60], word[59:0]);
    end
  endtask

  initial begin
    string vector_dir;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/counts.hex"}, counts);
    table_count  = counts[0];
    phase_count  = counts[1];
    phase_pixels = counts[2];
    $readmemh({vector_dir, "/tables.hex"}, table_words, 0, table_count * 512 - 1);
    $readmemh({vector_dir, "/phases.hex"}, phase_words, 0, phase_count - 1);
    $readmemh({vector_dir, "/pixels.hex"}, pixel_words, 0, phase_count * phase_pixels - 1);

    reset          = 1'b1;
    advance        = 1'b1;
    in             = '0;
    bcast_in       = '0;
    sending        = 1'b0;
    stall_mode     = STALL_NONE;
    single_gap     = 6;
    single_wait    = 6;
    burst_left     = 0;
    pixels_due     = 0;
    repeat (5) @(negedge clk);
    reset = 1'b0;

    for (int phase = 0; phase < phase_count; phase++) begin
      logic [31:0] setting;
      int          table_index;
      int          focus;
      setting     = phase_words[phase];
      table_index = int'(setting[31:28]);
      focus       = int'(setting[27:16]);

      // Table, focus and activation go over the bus with the lane empty and stalls on
      stall_mode = STALL_RANDOM;
      load_table(table_index);
      broadcast(BCAST_FOCUS, 9'd0, 60'(focus));
      broadcast(BCAST_ACTIVATE, 9'd0, 60'd0);
      bus_idle();
      repeat (3) @(posedge clk);
      if (active_focus !== 12'(focus)) begin
        fail($sformatf("phase %0d: active focus %0d, expected %0d", phase, active_focus, focus));
      end

      stall_mode = int'(setting[15:12]);
      pixels_due += phase_pixels;
      sending = 1'b1;
      idle_cycles = 0;
      while (pixels_checked < pixels_due && idle_cycles < 2000) begin
        int checked_before;
        checked_before = pixels_checked;
        @(posedge clk);
        idle_cycles = (pixels_checked == checked_before) ? idle_cycles + 1 : 0;
      end
      sending = 1'b0;
      if (pixels_checked < pixels_due) begin
        fail($sformatf("phase %0d stopped with %0d pixels missing", phase,
                       pixels_due - pixels_checked));
        pixels_checked = pixels_due;
        pixels_sent    = pixels_due;
      end
      $display("phase %0d: table %0d focus %0d stalls %0d: %0d pixels checked", phase,
               table_index, focus, int'(setting[15:12]), pixels_checked);
      repeat (30) @(posedge clk);
    end

    $display("single-cycle stalls by phase: %0d %0d %0d %0d %0d", single_stalls[0],
             single_stalls[1], single_stalls[2], single_stalls[3], single_stalls[4]);
    $display("engine unit: %0d pixels checked, %0d stall cycles under traffic, %0d mismatches",
             pixels_checked, stall_cycles, mismatches);
    for (int p = 0; p < 5; p++) begin
      if (single_stalls[p] == 0) begin
        fail($sformatf("no single-cycle stall at phase %0d", p));
      end
    end
    if (mismatches != 0 || pixels_checked == 0) begin
      $display("ENGINE UNIT FAIL");
      $fatal(1);
    end
    $display("ENGINE UNIT PASS");
    $finish;
  end

endmodule
