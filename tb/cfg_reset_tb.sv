// Testbench of frames that start around a configuration reset, run by the files in tests/cases/cfg_reset/
`timescale 1ns/1ps

`ifndef DUT_TOP
`define DUT_TOP vence_gmc
`endif

module cfg_reset_tb;

  // command codes, as tests/gen_reset_cases.py writes them
  localparam int END = 0;
  localparam int TABLE = 1;
  localparam int WRITE = 2;
  localparam int READ = 3;
  localparam int QUEUE = 4;
  localparam int POINT = 5;
  localparam int WAIT_IN = 6;
  localparam int WAIT_OUT = 7;
  localparam int CLK_RESET = 8;

  localparam int COMMAND_SIZE = 6;
  localparam int COMMAND_WORDS = COMMAND_SIZE * 4096;
  localparam int PIXEL_MAX = 131072;
  localparam int TABLE_ROWS = 512;
  localparam logic [31:0] NO_PIXEL = 32'hFFFF_FFFF;

  localparam logic [11:0] TABLE_CTRL = 'h008;
  localparam logic [11:0] FRAME_LINES = 'h010;
  localparam logic [11:0] TABLE_ADDR = 'h030;
  localparam logic [11:0] TABLE_DATA_LO = 'h034;
  localparam logic [11:0] TABLE_DATA_HI = 'h038;

  localparam int CALENDAR = 25;
  localparam int CALENDAR_MARGIN = 2;

  // s_axil_aresetn acts this many cfg_clk edges after the pin is sampled low
  localparam int RESET_DEPTH = 3;
  localparam int RESET_MINIMUM = 4;

  // clk cycles from the write before a reset taking effect to the pin's first low sample
  localparam int WRITE_LEAD = 16;

  localparam int WAIT_LIMIT = 60000;
  localparam int AXI_LIMIT = 4000;
  localparam int RUN_LIMIT = 2000000;
  localparam int MESSAGE_LIMIT = 5000;

  localparam int POINT_IDLE = 0;
  localparam int POINT_PLANNED = 1;

  // ports
  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        s_axil_aresetn;
  logic [35:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic [35:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `DUT_TOP dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case files
  string       test;
  string       cases;
  logic [79:0] pixel_memory [PIXEL_MAX];
  logic [31:0] command_memory [COMMAND_WORDS];
  logic [63:0] table_memory [TABLE_ROWS];

  // timing
  real         period_ns;
  real         high_ns;
  real         low_ns;
  real         sample_ns;
  int          cycle;
  int unsigned random_state;

  // results
  int          errors;
  int          pixels_checked;
  int          reads_checked;
  int          points_made;

  // pixel records
  int          accept_cycle [PIXEL_MAX];
  bit          accepted [PIXEL_MAX];
  bit          delivered [PIXEL_MAX];
  int          in_flight [$];
  int          last_accept;

  // feeder
  int          queue_first [$];
  int          queue_count [$];
  int          feed_index;
  int          feed_end;
  bit          presenting;
  int          held_pixel;
  int          release_cycle;

  // calendar, from the edges of s_axis_tready
  bit          last_tready;
  int          ready_fall;
  int          ready_rise;
  int          periods [2];
  int          idles [2];
  int          period_falls [2];
  int          calendar_idle;

  // AXI4-Lite master, one write and one read slot
  bit          write_busy;
  bit          write_started;
  bit          write_aw_done;
  bit          write_w_done;
  bit          write_timed;
  logic [11:0] write_address;
  logic [31:0] write_data;
  int          write_drive_cycle;
  int          write_effect;
  int          write_latency;
  bit          read_busy;
  bit          read_started;
  bit          read_ar_done;
  logic [11:0] read_address;
  logic [31:0] read_expect;
  logic [31:0] read_mask;
  logic [31:0] read_data;
  logic [31:0] window_first;
  logic [31:0] window_end;
  int          read_drive_cycle;
  int          read_valid_edge;
  int          read_done_cycle;
  bit          last_bvalid;
  bit          last_rvalid;

  // the point under way
  int          point_state;
  int          point_pixel;
  bit          point_write;
  logic [31:0] point_data;
  logic [31:0] point_before;
  int          point_frame;
  int          point_write_start;
  int          point_effect;
  int          point_read_start;
  int          point_fall;
  int          point_rise;
  int          point_r1;
  int          point_rk;
  int          low_first;
  int          low_last;
  int          low_count;

  // mismatches by point: a pixel counts to the last point whose frame starts at or before it
  int          point_targets [$];
  int          point_offsets [$];
  int          point_last_offsets [$];
  int          point_errors [$];
  int          point_pixel_errors [$];

  // seeded random for the noise on idle buses
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // one message a mismatch, counted to its point, up to a limit against a flood
  task automatic error(input string text, input int pixel = -1);
    int point;
    point = point_targets.size() - 1;
    while (pixel >= 0 && point >= 0 && point_targets[point] > pixel) begin
      point = point - 1;
    end
    if (point >= 0) begin
      point_errors[point] = point_errors[point] + 1;
      point_pixel_errors[point] = point_pixel_errors[point] + (pixel >= 0);
    end
    errors = errors + 1;
    if (errors <= MESSAGE_LIMIT) begin
      $error("%s (cycle %0d, run %s)", text, cycle, test);
    end else if (errors == MESSAGE_LIMIT + 1) begin
      $display("further mismatches are counted, not shown");
    end
  endtask

  // a run that can't go on ends here
  task automatic stop(input string text);
    $error("%s (cycle %0d, run %s)", text, cycle, test);
    $display("CFG RESET FAIL %s: stopped after %0d mismatches", test, errors);
    $finish;
  endtask

  // Clocks

  // cfg_clk is clk / 2 with rising edges aligned, so it rises at every even-numbered edge
  initial begin
    clk = 0;
    cfg_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    sample_ns = low_ns / 2.0;
    #(low_ns);
    forever begin
      cfg_clk = !cfg_clk;
      clk = 1;
      #(high_ns);
      clk = 0;
      #(low_ns);
    end
  end

  // whether the next clk edge is a rising edge of cfg_clk
  function automatic bit cfg_edge_next();
    return !cfg_clk;
  endfunction

  function automatic bit cfg_edge_at(input int at);
    return ((at - cycle) % 2 == 0) == cfg_edge_next();
  endfunction

  // Cycle loop: drive after the falling edge, sample just before the rising edge

  always begin
    @(negedge clk);
    drive_point();
    drive_stream();
    if (cfg_edge_next()) begin
      drive_axi();
    end
    #(sample_ns);
    sample_stream();
    if (cfg_edge_next()) begin
      sample_axi();
    end
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT) begin
      stop("watchdog: run limit reached");
    end
  end

  // Pixel source

  task automatic drive_stream();
    if (presenting && accepted[feed_index]) begin
      presenting = 0;
      if (feed_index == held_pixel) begin
        held_pixel = -1;
      end
      feed_index = feed_index + 1;
    end

    if (!presenting && feed_index >= feed_end && queue_first.size() > 0) begin
      feed_index = queue_first.pop_front();
      feed_end = feed_index + queue_count.pop_front();
    end

    if (!presenting && feed_index < feed_end && (feed_index != held_pixel || cycle == release_cycle)) begin
      presenting = 1;
    end

    // payload is noise while tvalid is low
    s_axis_tvalid = presenting;
    if (presenting) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = pixel_memory[feed_index][75:38];
    end else begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = {next_random(), next_random()};
    end
  endtask

  // Stream checks

  task automatic sample_stream();
    int index;
    logic [37:0] beat;
    logic [37:0] expected;

    // a period of the calendar ends at each fall of tready
    if (s_axis_tready !== last_tready) begin
      if (s_axis_tready) begin
        ready_rise = cycle;
      end else begin
        periods[1] = periods[0];
        idles[1] = idles[0];
        period_falls[1] = period_falls[0];
        periods[0] = cycle - ready_fall;
        idles[0] = ready_rise - ready_fall;
        period_falls[0] = ready_fall;
        ready_fall = cycle;
      end
    end
    last_tready = s_axis_tready;

    if (rst_n && s_axil_aresetn && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))) begin
      error("s_axis_tready or m_axis_tvalid unknown");
    end

    if (s_axis_tvalid && s_axis_tready) begin
      accept_cycle[feed_index] = cycle;
      accepted[feed_index] = 1;
      in_flight.push_back(feed_index);
      last_accept = cycle;

      // the model places every other frame start before R1 - 1 or from Rk on
      if (pixel_memory[feed_index][75] && feed_index != point_pixel && point_r1 > 0 &&
          cycle >= point_r1 - 1 && cycle < point_rk) begin
        error($sformatf("frame at pixel %0d starts at cycle %0d, inside the reset (R1 %0d, Rk %0d)", feed_index,
                        cycle, point_r1, point_rk));
      end
    end

    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (m_axis_tvalid && m_axis_tready) begin
      if (in_flight.size() == 0) begin
        error($sformatf("output 0x%010h with no pixel in flight", beat));
      end else begin
        index = in_flight.pop_front();
        expected = pixel_memory[index][37:0];
        if (beat !== expected) begin
          error($sformatf("pixel %0d: expected 0x%010h, got 0x%010h (in 0x%010h)", index, expected, beat,
                          pixel_memory[index][75:38]), index);
        end
        delivered[index] = 1;
        pixels_checked = pixels_checked + 1;
      end
    end
  endtask

  // released: two calendar periods in a row with tready low for the idle positions alone,
  // both after the last pixel was accepted
  function automatic bit released();
    return periods[0] == CALENDAR && periods[1] == CALENDAR && idles[0] == idles[1] && idles[0] > 0 &&
           period_falls[1] > last_accept;
  endfunction

  // AXI4-Lite master

  task automatic drive_axi();
    if (!s_axil_aresetn) begin
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_arvalid = 0;
      s_axil_bready = 0;
      s_axil_rready = 0;
      return;
    end

    if (write_busy) begin
      if (!write_started) begin
        write_started = 1;
        write_drive_cycle = cycle;
      end
      s_axil_awvalid = !write_aw_done;
      s_axil_wvalid = !write_w_done;
      s_axil_bready = write_aw_done && write_w_done;
    end else begin
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_bready = 0;
    end

    if (read_busy) begin
      if (!read_started) begin
        read_started = 1;
        read_drive_cycle = cycle;
      end
      s_axil_arvalid = !read_ar_done;
      s_axil_rready = read_ar_done;
    end else begin
      s_axil_arvalid = 0;
      s_axil_rready = 0;
    end

    // address and data are noise while their valid is low
    s_axil_awaddr = s_axil_awvalid ? write_address : 12'(next_random());
    s_axil_wdata = s_axil_wvalid ? write_data : next_random();
    s_axil_wstrb = s_axil_wvalid ? 4'hF : 4'(next_random());
    s_axil_araddr = s_axil_arvalid ? read_address : 12'(next_random());
  endtask

  task automatic sample_axi();
    // the pin as the configuration domain samples it during a point
    if (point_state == POINT_PLANNED && !s_axil_aresetn) begin
      if (low_count == 0) begin
        low_first = cycle;
      end
      low_last = cycle;
      low_count = low_count + 1;
    end

    if (write_busy && write_started && s_axil_aresetn) begin
      // bvalid rose at the cfg_clk edge before this sample, and the write took effect there
      if (s_axil_bvalid && !last_bvalid) begin
        write_effect = cycle - 2;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        write_aw_done = 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_w_done = 1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_busy = 0;
        if (s_axil_bresp !== 2'd0) begin
          error($sformatf("write 0x%03h = 0x%08h: response %0d", write_address, write_data, s_axil_bresp));
        end
        if (!write_timed && write_address == FRAME_LINES) begin
          write_latency = write_effect - write_drive_cycle;
        end
      end else if (cycle - write_drive_cycle > AXI_LIMIT) begin
        stop($sformatf("watchdog: write 0x%03h has had no response for %0d cycles", write_address, AXI_LIMIT));
      end
    end

    if (read_busy && read_started && s_axil_aresetn) begin
      if (s_axil_rvalid && !last_rvalid) begin
        read_valid_edge = cycle - 2;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_ar_done = 1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_busy = 0;
        read_data = s_axil_rdata;
        read_done_cycle = cycle;
        check_read();
      end else if (cycle - read_drive_cycle > AXI_LIMIT) begin
        stop($sformatf("watchdog: read 0x%03h has had no response for %0d cycles", read_address, AXI_LIMIT));
      end
    end

    last_bvalid = s_axil_bvalid;
    last_rvalid = s_axil_rvalid;
  endtask

  // A read returns the register as it stood in the clk cycle before rvalid rose. A read in a
  // window must see the frame running: two cycles or more after its start, before its last line.
  task automatic check_read();
    if (s_axil_rresp !== 2'd0) begin
      error($sformatf("read 0x%03h: response %0d", read_address, s_axil_rresp));
    end
    if ((read_data & read_mask) !== (read_expect & read_mask)) begin
      error($sformatf("read 0x%03h: expected 0x%08h (mask 0x%08h), got 0x%08h", read_address, read_expect,
                      read_mask, read_data));
    end
    if (window_first != NO_PIXEL) begin
      if (!accepted[window_first] || read_valid_edge < accept_cycle[window_first] + 2 ||
          (accepted[window_end] && accept_cycle[window_end] < read_valid_edge)) begin
        error($sformatf("read 0x%03h at cycle %0d is outside the frame of pixels %0d to %0d", read_address,
                        read_valid_edge, window_first, window_end));
      end
    end
    reads_checked = reads_checked + (read_mask != 0);
  endtask

  task automatic wait_slot(ref bit busy, input string name);
    int start;
    start = cycle;
    while (busy) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stop($sformatf("watchdog: %s slot never freed", name));
      end
    end
  endtask

  task automatic start_write(input logic [11:0] address, input logic [31:0] data, input bit timed);
    write_address = address;
    write_data = data;
    write_timed = timed;
    write_aw_done = 0;
    write_w_done = 0;
    write_started = 0;
    write_busy = 1;
  endtask

  task automatic start_read(input logic [11:0] address, input logic [31:0] expect_value, input logic [31:0] mask,
                            input logic [31:0] first, input logic [31:0] last);
    read_address = address;
    read_expect = expect_value;
    read_mask = mask;
    window_first = first;
    window_end = last;
    read_ar_done = 0;
    read_started = 0;
    read_busy = 1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    wait_slot(write_busy, "write");
    start_write(address, data, 0);
    wait_slot(write_busy, "write");
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expect_value, input logic [31:0] mask,
                          input logic [31:0] first, input logic [31:0] last);
    wait_slot(read_busy, "read");
    start_read(address, expect_value, mask, first, last);
    wait_slot(read_busy, "read");
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] expect_value, input logic [31:0] mask);
    int start;
    start = cycle;
    forever begin
      wait_slot(read_busy, "read");
      start_read(address, 0, 0, NO_PIXEL, NO_PIXEL);
      wait_slot(read_busy, "read");
      if ((read_data & mask) === (expect_value & mask)) begin
        break;
      end
      if (cycle - start > WAIT_LIMIT) begin
        stop($sformatf("watchdog: read 0x%03h never gave 0x%08h (mask 0x%08h), last 0x%08h", address, expect_value,
                       mask, read_data));
      end
    end
  endtask

  task automatic load_table(input int rows);
    axi_write(TABLE_CTRL, 1);
    poll(TABLE_CTRL, 'h2, 'h7);
    axi_write(TABLE_ADDR, 0);
    for (int row = 0; row < 2 * rows; row++) begin
      axi_write(TABLE_DATA_LO, table_memory[row][31:0]);
      axi_write(TABLE_DATA_HI, {4'd0, table_memory[row][59:32]});
    end
    axi_write(TABLE_CTRL, 4);
    poll(TABLE_CTRL, 0, 'h7);
  endtask

  // Waits

  task automatic wait_accepted(input int index);
    int start;
    start = cycle;
    while (!accepted[index]) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stop($sformatf("watchdog: pixel %0d never accepted", index));
      end
    end
  endtask

  task automatic wait_delivered(input int index);
    int start;
    start = cycle;
    while (!delivered[index]) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stop($sformatf("watchdog: pixel %0d never delivered (%s, %0d in flight)", index,
                       accepted[index] ? "accepted" : "not accepted", in_flight.size()));
      end
    end
  endtask

  // rst_n with the pixel path empty, held for length clk cycles
  task automatic clk_reset(input int length);
    if (in_flight.size() != 0 || presenting) begin
      stop("rst_n with pixels in the block");
    end
    @(negedge clk);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
  endtask

  // Points

  // The planned transfers and pin edges of a point, each driven in its cycle
  task automatic drive_point();
    if (point_state != POINT_PLANNED) begin
      return;
    end
    if (point_write && cycle == point_write_start) begin
      if (write_busy) begin
        error("write slot busy at the start of the write before the reset");
      end
      start_write(FRAME_LINES, point_data, 1);
    end
    if (cycle == point_read_start) begin
      if (read_busy) begin
        error("read slot busy at the read before the reset");
      end
      start_read(FRAME_LINES, point_before, 'hFFFF_FFFF, NO_PIXEL, NO_PIXEL);
    end
    if (cycle == point_fall) begin
      if (write_busy || read_busy) begin
        error("AXI4-Lite transfer still under way when s_axil_aresetn falls");
      end
      s_axil_aresetn = 0;
    end
    if (cycle == point_rise) begin
      s_axil_aresetn = 1;
    end
  endtask

  // The frame's first pixel is held until the ingress runs its calendar and is then accepted in
  // the admitting run, away from its ends, at the cycle F for which R1 - F is the planned offset.
  // R1 is a cfg_clk edge, so the offset's parity fixes the phase of F. The write before the reset
  // starts its measured latency ahead of the edge at which it must take effect.
  task automatic run_point(input int pixel, input int offset, input int length, input bit write,
                           input logic [31:0] data, input logic [31:0] old_lines);
    int start;
    int position;
    int fall;
    int first_start;
    int realized;
    bit found;

    if (length < RESET_MINIMUM) begin
      stop($sformatf("pulse of %0d cfg_clk cycles, below the minimum %0d", length, RESET_MINIMUM));
    end
    if (held_pixel != pixel) begin
      stop($sformatf("pixel %0d is not held", pixel));
    end
    if (write && write_latency < 0) begin
      stop("no FRAME_LINES write latency measured");
    end

    start = cycle;
    while (!(feed_index == pixel && !presenting && !write_busy && !read_busy && released())) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stop($sformatf("watchdog: ingress never released for the frame at pixel %0d", pixel));
      end
    end
    if (calendar_idle < 0) begin
      calendar_idle = idles[0];
      $display("calendar: %0d of %0d positions idle", calendar_idle, CALENDAR);
    end else if (idles[0] != calendar_idle) begin
      error($sformatf("calendar with %0d idle positions, earlier %0d", idles[0], calendar_idle));
    end

    found = 0;
    for (int at = cycle + 1; at < cycle + 8 * CALENDAR; at++) begin
      position = (at - ready_fall) % CALENDAR;
      fall = at + offset - 2 * RESET_DEPTH;
      first_start = fall - WRITE_LEAD - (write ? write_latency : 0);
      if (position >= calendar_idle + CALENDAR_MARGIN && position < CALENDAR - CALENDAR_MARGIN &&
          cfg_edge_at(fall) && first_start > cycle + 1) begin
        point_frame = at;
        point_fall = fall;
        found = 1;
        break;
      end
    end
    if (!found) begin
      stop($sformatf("no frame start found for offset %0d", offset));
    end

    point_targets.push_back(pixel);
    point_offsets.push_back(offset);
    point_last_offsets.push_back(offset + 2 * (length - 1));
    point_errors.push_back(0);
    point_pixel_errors.push_back(0);
    point_pixel = pixel;
    point_write = write;
    point_data = data;
    point_before = old_lines;
    point_effect = point_fall - WRITE_LEAD;
    point_write_start = point_effect - write_latency;
    point_read_start = point_effect + 2;
    point_rise = point_fall + 2 * length - 1;
    point_r1 = point_fall + 2 * RESET_DEPTH;
    point_rk = point_r1 + 2 * (length - 1);
    low_count = 0;
    write_effect = -1;
    release_cycle = point_frame;
    point_state = POINT_PLANNED;

    // until the reset has released and the pixel is in
    while (cycle <= point_rk + 2 * RESET_DEPTH + 2 || !accepted[pixel] || write_busy || read_busy) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        stop($sformatf("watchdog: point at pixel %0d never completed", pixel));
      end
    end
    point_state = POINT_IDLE;

    realized = low_first + 2 * RESET_DEPTH - accept_cycle[pixel];
    $display("pulse %0d, offset %0d%s: pin low at cycles %0d to %0d (%0d cfg_clk edges), R1 %0d, Rk %0d, frame at %0d, R1 - F %0d, Rk - F %0d",
             length, offset, write ? $sformatf(", FRAME_LINES write at %0d", write_effect) : "", low_first, low_last,
             low_count, point_r1, point_rk, accept_cycle[pixel], realized, point_rk - accept_cycle[pixel]);
    if (low_count != length || low_first != point_fall) begin
      error($sformatf("pin sampled low %0d times from cycle %0d, planned %0d from %0d", low_count, low_first, length,
                      point_fall));
    end
    if (accept_cycle[pixel] != point_frame) begin
      error($sformatf("frame at pixel %0d started at cycle %0d, planned %0d", pixel, accept_cycle[pixel],
                      point_frame));
    end
    if (realized != offset) begin
      error($sformatf("R1 - F made as %0d, planned %0d", realized, offset));
    end
    if (write && write_effect != point_effect) begin
      error($sformatf("write before the reset took effect at cycle %0d, planned %0d", write_effect, point_effect));
    end
    if (read_done_cycle >= point_fall) begin
      error($sformatf("read before the reset ended at cycle %0d, after the pin fell at %0d", read_done_cycle,
                      point_fall));
    end
    points_made = points_made + 1;
  endtask

  // Command interpreter

  task automatic run_commands();
    int pc;
    int code;
    int flags;
    logic [31:0] words [5];

    pc = 0;
    forever begin
      if (pc + COMMAND_SIZE > COMMAND_WORDS) begin
        stop("command file has no END");
      end
      if ($isunknown(command_memory[pc])) begin
        stop($sformatf("command %0d is unreadable", pc / COMMAND_SIZE));
      end
      code = command_memory[pc][7:0];
      flags = command_memory[pc] >> 8;
      for (int word = 0; word < 5; word++) begin
        words[word] = command_memory[pc + 1 + word];
      end
      pc = pc + COMMAND_SIZE;

      case (code)
        END: begin
          break;
        end
        TABLE: begin
          load_table(words[0]);
        end
        WRITE: begin
          axi_write(words[0][11:0], words[1]);
        end
        READ: begin
          axi_read(words[0][11:0], words[1], words[2], words[3], words[4]);
        end
        QUEUE: begin
          if (flags[0]) begin
            if (held_pixel >= 0) begin
              stop("a second frame held");
            end
            held_pixel = words[0];
          end
          queue_first.push_back(words[0]);
          queue_count.push_back(words[1]);
        end
        POINT: begin
          run_point(words[0], int'($signed(words[1][7:0])), words[2], flags[0], words[3], words[4]);
        end
        WAIT_IN: begin
          wait_accepted(words[0]);
        end
        WAIT_OUT: begin
          wait_delivered(words[0]);
        end
        CLK_RESET: begin
          clk_reset(words[0]);
        end
        default: begin
          stop($sformatf("unknown command %0d", code));
        end
      endcase
    end
  endtask

  // Run

  initial begin
    errors = 0;
    pixels_checked = 0;
    reads_checked = 0;
    points_made = 0;
    cycle = 0;
    random_state = 32'h2545F491;
    last_accept = 0;
    feed_index = 0;
    feed_end = 0;
    presenting = 0;
    held_pixel = -1;
    release_cycle = -1;
    last_tready = 0;
    ready_fall = 0;
    ready_rise = 0;
    periods = '{0, 0};
    idles = '{0, 0};
    period_falls = '{0, 0};
    calendar_idle = -1;
    write_busy = 0;
    write_started = 0;
    write_latency = -1;
    write_effect = -1;
    read_busy = 0;
    read_started = 0;
    read_done_cycle = -1;
    read_valid_edge = -1;
    last_bvalid = 0;
    last_rvalid = 0;
    point_state = POINT_IDLE;
    point_pixel = -1;
    point_r1 = -1;
    point_rk = -1;
    for (int index = 0; index < PIXEL_MAX; index++) begin
      accepted[index] = 0;
      delivered[index] = 0;
      accept_cycle[index] = 0;
    end

    // ports at rest, both resets asserted from the start
    rst_n = 0;
    s_axil_aresetn = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    m_axis_tready = 1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "minimum_write";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/cfg_reset";
    end
    for (int word = 0; word < COMMAND_WORDS; word++) begin
      command_memory[word] = 'x;
    end
    $readmemh($sformatf("%s/%s.cmd", cases, test), command_memory);
    $readmemh($sformatf("%s/%s.pix", cases, test), pixel_memory);
    $readmemh({cases, "/tables.hex"}, table_memory);

    repeat (16) @(negedge clk);
    rst_n = 1;
    s_axil_aresetn = 1;
    repeat (8) @(negedge clk);

    run_commands();

    // nothing more may come out
    repeat (200) @(negedge clk);
    if (in_flight.size() != 0) begin
      error($sformatf("%0d accepted pixels never came out, the first %0d", in_flight.size(), in_flight[0]));
    end
    $display("%0d pixels, %0d register reads and %0d points checked in %0d cycles", pixels_checked, reads_checked,
             points_made, cycle);
    for (int point = 0; point < point_targets.size(); point++) begin
      $display("R1 - F %0d, Rk - F %0d: %0d mismatches, %0d of them pixels", point_offsets[point],
               point_last_offsets[point], point_errors[point], point_pixel_errors[point]);
    end
    if (errors == 0) begin
      $display("CFG RESET PASS %s", test);
    end else begin
      $display("CFG RESET FAIL %s: %0d mismatches", test, errors);
    end
    $finish;
  end

endmodule
