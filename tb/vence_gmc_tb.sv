// Self-checking top-level testbench of vence_gmc, run by the command files in tests/cases/
`timescale 1ns/1ps

module vence_gmc_tb;

  // command codes, as tests/gen_cases.py writes them
  localparam int END = 0;
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int READ_WRITE = 3;
  localparam int POLL = 4;
  localparam int TABLE = 5;
  localparam int ROWS = 6;
  localparam int QUEUE = 7;
  localparam int WAIT_IN = 8;
  localparam int WAIT_OUT = 9;
  localparam int WAIT_CYCLES = 10;
  localparam int MODE = 11;
  localparam int ASSERT = 12;
  localparam int RELEASE = 13;
  localparam int MEASURE = 14;
  localparam int FIGURES = 15;
  localparam int SYNC = 16;
  localparam int WAIT_AXI = 17;
  localparam int JOIN = 18;
  localparam int EXPECT_OUT = 19;
  localparam int SETTLE_WINDOW = 20;
  localparam int CHECK_ROW = 21;
  localparam int REQUIRE = 22;
  localparam int CFG_CLOCK = 23;
  localparam int TEST = 24;
  localparam int TIMED_WRITE = 25;
  localparam int TIMED_READ = 26;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROPS = 2;
  localparam int READY_WAITER = 3;

  localparam int ARRIVE_CONTINUOUS = 0;
  localparam int ARRIVE_GAPPED = 1;
  localparam int ARRIVE_SPARSE = 2;

  localparam int MEASURE_THROUGHPUT = 1;
  localparam int MEASURE_STALLS = 2;
  localparam int MEASURE_GAPPED = 3;

  localparam int CFG_RUN = 0;
  localparam int CFG_STOP = 1;
  localparam int CFG_HIGH = 2;

  localparam int PIXEL_MAX = 65536;
  localparam int COMMAND_WORDS = 16384;
  localparam int TABLE_WORDS = 1024;
  localparam int MEASURE_MAX = 16;

  localparam int LATENCY = 45;
  localparam real RATE = 0.8;
  localparam real RATE_LIMIT = 0.792;

  localparam int TABLE_CTRL = 'h008;
  localparam int TABLE_ADDR = 'h030;
  localparam int TABLE_DATA_LO = 'h034;
  localparam int TABLE_DATA_HI = 'h038;

  localparam int CALENDAR = 25;
  localparam int CALENDAR_IDLE = 5;
  localparam int CALENDAR_MARGIN = 2;

  localparam int TIMED_IDLE = 0;
  localparam int TIMED_ARMED = 1;
  localparam int TIMED_PLANNED = 2;
  localparam int TIMED_STARTED = 3;

  localparam int WAIT_LIMIT = 60000;
  localparam int AXI_LIMIT = 4000;
  localparam int RUN_LIMIT = 1500000;

  // both minimum reset lengths, in clk cycles
  localparam int RESET_MINIMUM = 8;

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

  vence_gmc dut (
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
  logic [79:0] pixel_memory [PIXEL_MAX];
  logic [31:0] command_memory [COMMAND_WORDS];
  logic [63:0] table_memory [TABLE_WORDS];

  // timing
  real         period_ns;
  real         high_ns;
  real         low_ns;
  real         sample_ns;
  int unsigned cycle;
  int unsigned cfg_cycle;
  bit          cfg_divider;
  int          cfg_control;
  bit          cfg_rose;
  int          stop_cycles;
  int          stop_offered;
  bit          failed;
  bit          trace;

  // seeded random, independent of the simulator's own
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string text);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d, test %s)", text, cycle, test);
      $finish;
    end
  endtask

  // pixel records
  int          accept_cycle [PIXEL_MAX];
  int          output_cycle [PIXEL_MAX];
  int          accept_ready [PIXEL_MAX];
  int          output_ready [PIXEL_MAX];
  bit          accepted [PIXEL_MAX];
  bit          delivered [PIXEL_MAX];
  int          in_flight [$];
  int          ready_high_count;
  int          pixels_checked;
  int          largest_latency;

  // feeder
  int          queue_first [$];
  int          queue_count [$];
  int          queue_gap [$];
  bit          presenting;
  bit          feed_blocked;
  int          feed_index;
  int          feed_first;
  int          feed_end;
  int          gap_left;
  int          arrival_mode;
  int          ready_mode;
  int          latency_mode;
  int          drop_wait;

  // output stream as seen at the last sample
  bit          last_valid;
  bit          last_ready;
  logic [37:0] last_beat;

  // reset tracking, in edges of each clock
  bit          clk_armed;
  bit          clk_in_reset;
  int          clk_fall;
  int          clk_rise;
  bit          cfg_armed;
  bit          cfg_in_reset;
  int          cfg_fall;
  int          cfg_rise;

  // AXI4-Lite master, one write and one read slot
  int          cfg_epoch;
  bit          write_busy;
  bit          write_aw_done;
  bit          write_w_done;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_allowed;
  int          write_order;
  int          write_delay;
  int          write_ready_delay;
  int          write_age;
  int          write_b_wait;
  int          write_w_cycle;
  logic [1:0]  write_response;
  bit          read_busy;
  bit          read_ar_done;
  logic [11:0] read_address;
  logic [31:0] read_expect;
  logic [31:0] read_mask;
  int          read_start_delay;
  int          read_ready_delay;
  int          read_age;
  int          read_r_wait;
  int          read_ar_cycle;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          last_bvalid;
  bit          last_bready;
  logic [1:0]  last_bresp;
  bit          last_rvalid;
  bit          last_rready;
  logic [33:0] last_rbeat;
  int          background_count;
  logic [71:0] axi_outputs;
  event        axi_sampled;
  int          reads_checked;

  // reset pulses of minimum length, by pin, alone or together, and cfg_clk at assertion
  int          pulse_start [2];
  bit          pulse_phase [2];
  bit          pulse_together [2];
  int          pulse_count [2][2][2];
  int          first_access [2];

  // write or read timed against a held frame start
  int          held_pixel;
  int          release_cycle;
  int          timed_state;
  int          timed_kind;
  logic [11:0] timed_address;
  logic [31:0] timed_data;
  logic [31:0] timed_mask;
  int          timed_offset;
  int          timed_latency;
  int          timed_start;
  int          timed_effect;
  int          write_drive_cycle;
  int          write_effect_cycle;
  int          write_latency;
  int          read_drive_cycle;
  int          read_valid_cycle;
  int          read_latency [int];
  int          cfg_sample_cycle;

  // calendar phase, from the edges of s_axis_tready
  bit          last_tready;
  int          ready_fall;
  int          ready_rise;
  int          ready_period;

  // throughput windows
  int          measure_first [MEASURE_MAX];
  int          measure_count [MEASURE_MAX];
  int          measure_kind [MEASURE_MAX];
  int          measures;

  // Clocks

  // cfg_clk is clk / 2 behind a gate that switches while the divider is low, as the chip's
  // own gate would, so it stops low and restarts in its old phase.
  initial begin
    clk = 0;
    cfg_clk = 0;
    cfg_divider = 0;
    cfg_control = CFG_RUN;
    cfg_rose = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    sample_ns = low_ns / 2.0;
    #(low_ns);
    forever begin
      cfg_divider = !cfg_divider;
      cfg_rose = test_mode || (cfg_divider && cfg_control != CFG_STOP && !cfg_clk);
      cfg_clk = cfg_divider ? cfg_control != CFG_STOP : cfg_control == CFG_HIGH && cfg_clk;
      clk = 1;
      #(high_ns);
      clk = 0;
      #(low_ns);
    end
  end

  // whether the configuration domain has a rising edge at the next clk edge
  function automatic bit cfg_edge_next();
    return test_mode || (!cfg_divider && cfg_control != CFG_STOP && !cfg_clk);
  endfunction

  function automatic bit cfg_stopped();
    return !test_mode && cfg_control == CFG_STOP && !cfg_clk;
  endfunction

  // Cycle loop: drive after the falling edge, sample just before the rising edge.
  // While cfg_clk is stopped the master goes on driving, so that transfers wait at the port.

  always begin
    @(negedge clk);
    plan_timed();
    drive_stream();
    drive_ready();
    if (cfg_rose || cfg_stopped()) begin
      drive_axi();
    end
    #(sample_ns);
    sample_stream();
    if (!cfg_rose) begin
      check_axi_outputs();
    end
    axi_outputs = current_axi_outputs();
    if (cfg_stopped()) begin
      stop_cycles = stop_cycles + 1;
      if (write_busy && read_busy && s_axil_awvalid && s_axil_wvalid && s_axil_arvalid) begin
        stop_offered = stop_offered + 1;
      end
    end
    if (cfg_edge_next()) begin
      sample_axi();
    end
    cycle = cycle + 1;
    if (cycle > RUN_LIMIT) begin
      fail("watchdog: run limit reached");
    end
  end

  // Pixel source

  // Pixels offered before rst_n acts could still be accepted and then lost, so new ones wait for it.
  task automatic flush_feeder();
    feed_blocked = 1;
    queue_first.delete();
    queue_count.delete();
    queue_gap.delete();
    presenting = 0;
    feed_index = feed_end;
    gap_left = 0;
    s_axis_tvalid = 0;
  endtask

  task automatic drive_stream();
    if (presenting && accepted[feed_index]) begin
      presenting = 0;
      if (arrival_mode == ARRIVE_GAPPED && feed_index - feed_first < 20 && (feed_index - feed_first) % 4 == 3) begin
        gap_left = 2;
      end
      if (arrival_mode == ARRIVE_SPARSE) begin
        gap_left = (next_random() % 8 == 0) ? 20 + next_random() % 40 : next_random() % 4;
      end
      feed_index = feed_index + 1;
    end

    if (!presenting && feed_index >= feed_end && queue_first.size() > 0) begin
      feed_first = queue_first.pop_front();
      feed_end = feed_first + queue_count.pop_front();
      gap_left = gap_left + queue_gap.pop_front();
      feed_index = feed_first;
    end

    if (feed_blocked) begin
      presenting = 0;
    end else if (!presenting && gap_left > 0) begin
      gap_left = gap_left - 1;
    end else if (!presenting && feed_index < feed_end && (feed_index != held_pixel || cycle == release_cycle)) begin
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

  // The held first pixel is accepted inside the calendar's admitting run, and the transfer starts at
  // the cfg_clk edge that makes it take effect (bvalid or rvalid rising) timed_offset cycles earlier.
  // Its latency is the one measured on the last write, or the last read of the same register, so the
  // realized offset is checked when both have happened.
  task automatic plan_timed();
    int position;
    int start;
    if (timed_state == TIMED_PLANNED && cycle > timed_start) begin
      fail("timed transfer missed its start");
    end
    if (timed_state != TIMED_ARMED || feed_index != held_pixel || presenting) begin
      return;
    end

    // a full calendar period seen, with tready low for nothing else
    if (ready_period != CALENDAR || ready_rise - ready_fall != CALENDAR_IDLE) begin
      return;
    end

    for (int at = cycle + 1; at < cycle + 4 * CALENDAR + 32; at++) begin
      position = (at - ready_fall) % CALENDAR;
      start = at - timed_offset - timed_latency;
      if (position >= CALENDAR_IDLE + CALENDAR_MARGIN && position < CALENDAR - CALENDAR_MARGIN && start > cycle &&
          (start - cfg_sample_cycle) % 2 == 1) begin
        release_cycle = at;
        timed_start = start;
        timed_effect = start + timed_latency;
        timed_state = TIMED_PLANNED;
        break;
      end
    end
  endtask

  // Output receiver

  task automatic drive_ready();
    case (ready_mode)
      READY_RANDOM: begin
        m_axis_tready = (next_random() % 4) != 0;
      end
      READY_DROPS: begin
        if (drop_wait == 0) begin
          m_axis_tready = 0;
          drop_wait = 3 + next_random() % 10;
        end else begin
          m_axis_tready = 1;
          drop_wait = drop_wait - 1;
        end
      end
      READY_WAITER: begin
        if (!m_axis_tvalid) begin
          m_axis_tready = 0;
        end else if (!m_axis_tready) begin
          m_axis_tready = next_random() % 2 == 0;
        end else begin
          m_axis_tready = next_random() % 8 != 0;
        end
      end
      default: begin
        m_axis_tready = 1;
      end
    endcase
  endtask

  // Stream checks

  task automatic sample_stream();
    int index;
    int latency;
    logic [37:0] beat;
    logic [37:0] expected;

    if (s_axis_tready != last_tready) begin
      if (s_axis_tready) begin
        ready_rise = cycle;
      end else begin
        ready_period = cycle - ready_fall;
        ready_fall = cycle;
      end
    end
    last_tready = s_axis_tready;

    if (!rst_n && !clk_in_reset) begin
      clk_in_reset = 1;
      clk_fall = cycle;
    end else if (rst_n && clk_in_reset) begin
      clk_in_reset = 0;
      clk_rise = cycle;
    end
    if (clk_in_reset && cycle == clk_fall + 4) begin
      clk_armed = 1;
    end
    if (!clk_in_reset && clk_armed && cycle == clk_rise + 3 && s_axis_tvalid) begin
      first_access[0] = first_access[0] + 1;
    end

    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (clk_armed) begin
      if (cycle >= clk_fall + 4 && (clk_in_reset || cycle <= clk_rise + 3)) begin
        if (s_axis_tready) begin
          fail("s_axis_tready high while rst_n is in effect");
        end
        if (m_axis_tvalid) begin
          fail("m_axis_tvalid high while rst_n is in effect");
        end
      end

      // a reset may drop a beat that was on offer
      if (last_valid && !last_ready && !(cycle >= clk_fall && (clk_in_reset || cycle <= clk_rise + 4)) &&
          (!m_axis_tvalid || beat !== last_beat)) begin
        fail($sformatf("m_axis beat changed before it was taken: was 0x%010h, now valid %0b 0x%010h",
                       last_beat, m_axis_tvalid, beat));
      end

      if (s_axis_tvalid && s_axis_tready) begin
        accept_cycle[feed_index] = cycle;
        accept_ready[feed_index] = ready_high_count;
        accepted[feed_index] = 1;
        in_flight.push_back(feed_index);
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (in_flight.size() == 0) begin
          fail($sformatf("output 0x%010h with no pixel in flight", beat));
        end else begin
          index = in_flight.pop_front();
          expected = pixel_memory[index][37:0];
          if (beat !== expected) begin
            fail($sformatf("pixel %0d: expected 0x%010h, got 0x%010h (in 0x%010h)",
                           index, expected, beat, pixel_memory[index][75:38]));
          end
          output_cycle[index] = cycle;
          output_ready[index] = ready_high_count;
          delivered[index] = 1;
          pixels_checked = pixels_checked + 1;
          latency = cycle - accept_cycle[index];
          if (latency_mode != 0 && !pixel_memory[index][79] && latency != LATENCY) begin
            fail($sformatf("pixel %0d: latency %0d cycles, expected %0d", index, latency, LATENCY));
          end
        end
      end
    end

    // pixels inside the block when rst_n acts are lost
    if (clk_in_reset && cycle == clk_fall + 3) begin
      in_flight.delete();
      feed_blocked = 0;
    end

    if (m_axis_tready) begin
      ready_high_count = ready_high_count + 1;
    end
    last_valid = m_axis_tvalid;
    last_ready = m_axis_tready;
    last_beat = beat;
  endtask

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

    if (timed_state == TIMED_PLANNED && cycle == timed_start) begin
      if (write_busy || read_busy) begin
        fail("AXI4-Lite slot busy at the start of a timed transfer");
      end
      if (timed_kind == TIMED_WRITE) begin
        write_address = timed_address;
        write_data = timed_data;
        write_strobe = timed_mask[3:0];
        write_allowed = 'b0001;
        write_order = 0;
        write_delay = 0;
        write_ready_delay = 0;
        write_aw_done = 0;
        write_w_done = 0;
        write_age = 0;
        write_b_wait = 0;
        write_busy = 1;
      end else begin
        read_address = timed_address;
        read_expect = timed_data;
        read_mask = timed_mask;
        read_start_delay = 0;
        read_ready_delay = 0;
        read_ar_done = 0;
        read_age = 0;
        read_r_wait = 0;
        read_busy = 1;
      end
      timed_state = TIMED_STARTED;
    end

    if (write_busy) begin
      if (write_age == 0) begin
        write_drive_cycle = cycle;
      end
      s_axil_awvalid = !write_aw_done && (write_order != 2 || write_age >= write_delay);
      s_axil_wvalid = !write_w_done && (write_order != 1 || write_age >= write_delay);
      s_axil_bready = write_aw_done && write_w_done && write_b_wait >= write_ready_delay;
      write_age = write_age + 1;
    end else begin
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_bready = 0;
    end

    if (read_busy) begin
      if (read_age == read_start_delay) begin
        read_drive_cycle = cycle;
      end
      s_axil_arvalid = !read_ar_done && read_age >= read_start_delay;
      s_axil_rready = read_ar_done && read_r_wait >= read_ready_delay;
      read_age = read_age + 1;
    end else begin
      s_axil_arvalid = 0;
      s_axil_rready = 0;
    end

    // address and data are noise while their valid is low
    s_axil_awaddr = s_axil_awvalid ? write_address : 12'(next_random());
    s_axil_wdata = s_axil_wvalid ? write_data : next_random();
    s_axil_wstrb = s_axil_wvalid ? write_strobe : 4'(next_random());
    s_axil_araddr = s_axil_arvalid ? read_address : 12'(next_random());
  endtask

  task automatic sample_axi();
    bit quiet;
    logic [33:0] rbeat;

    cfg_sample_cycle = cycle;
    if (!s_axil_aresetn && !cfg_in_reset) begin
      cfg_in_reset = 1;
      cfg_fall = cfg_cycle;
    end else if (s_axil_aresetn && cfg_in_reset) begin
      cfg_in_reset = 0;
      cfg_rise = cfg_cycle;
    end
    if (cfg_in_reset && cfg_cycle == cfg_fall + 4) begin
      cfg_armed = 1;
    end
    if (!cfg_in_reset && cfg_armed && cfg_cycle == cfg_rise + 3 &&
        (s_axil_arvalid || s_axil_awvalid || s_axil_wvalid)) begin
      first_access[1] = first_access[1] + 1;
    end

    // between the pin and the reset taking effect, responses to dropped transfers may still come
    quiet = cfg_cycle >= cfg_fall && (cfg_in_reset || cfg_cycle <= cfg_rise + 3);
    rbeat = {s_axil_rresp, s_axil_rdata};

    if (cfg_armed) begin
      if (cfg_cycle >= cfg_fall + 4 && (cfg_in_reset || cfg_cycle <= cfg_rise + 3)) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready) begin
          fail("AXI4-Lite ready high while s_axil_aresetn is in effect");
        end
        if (s_axil_bvalid || s_axil_rvalid) begin
          fail("AXI4-Lite response valid while s_axil_aresetn is in effect");
        end
      end

      if (!quiet) begin
        if (last_bvalid && !last_bready && (!s_axil_bvalid || s_axil_bresp !== last_bresp)) begin
          fail("bvalid or bresp changed before the response was taken");
        end
        if (last_rvalid && !last_rready && (!s_axil_rvalid || rbeat !== last_rbeat)) begin
          fail("rvalid, rdata or rresp changed before the response was taken");
        end
        if (s_axil_bvalid && !(write_busy && write_aw_done && write_w_done)) begin
          fail("bvalid with no write outstanding");
        end
        if (s_axil_rvalid && !(read_busy && read_ar_done)) begin
          fail("rvalid with no read outstanding");
        end
      end
    end

    if (write_busy && s_axil_aresetn) begin
      // bvalid rose, and so the write took effect, at the cfg_clk edge before this sample
      if (s_axil_bvalid && !last_bvalid && !test_mode && cfg_control == CFG_RUN) begin
        write_effect_cycle = cycle - 2;
        if (write_order == 0) begin
          write_latency = write_effect_cycle - write_drive_cycle;
        end
      end
      if (s_axil_awvalid && s_axil_awready) begin
        write_aw_done = 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_w_done = 1;
        write_w_cycle = cfg_cycle;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_response = s_axil_bresp;
        write_busy = 0;
        if (trace) begin
          $display("cycle %0d: write 0x%03h = 0x%08h strobe %h, response %0d", cycle, write_address, write_data,
                   write_strobe, s_axil_bresp);
        end
        if (!write_allowed[s_axil_bresp]) begin
          fail($sformatf("write 0x%03h = 0x%08h: response %0d not expected", write_address, write_data,
                         s_axil_bresp));
        end
      end else if (s_axil_bvalid) begin
        write_b_wait = write_b_wait + 1;
      end
      if (write_busy && write_age > AXI_LIMIT) begin
        fail($sformatf("watchdog: write 0x%03h has had no response (bvalid) for %0d cycles", write_address,
                       AXI_LIMIT));
      end
    end

    if (read_busy && s_axil_aresetn) begin
      if (s_axil_rvalid && !last_rvalid && !test_mode && cfg_control == CFG_RUN) begin
        read_valid_cycle = cycle - 2;
        read_latency[read_address] = read_valid_cycle - read_drive_cycle;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_ar_done = 1;
        read_ar_cycle = cfg_cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
        read_busy = 0;
        if (trace) begin
          $display("cycle %0d: read 0x%03h = 0x%08h", cycle, read_address, s_axil_rdata);
        end
        if (s_axil_rresp != 2'd0) begin
          fail($sformatf("read 0x%03h: response %0d, expected OKAY", read_address, s_axil_rresp));
        end
        if ((s_axil_rdata & read_mask) !== (read_expect & read_mask)) begin
          fail($sformatf("read 0x%03h: expected 0x%08h (mask 0x%08h), got 0x%08h", read_address, read_expect,
                         read_mask, s_axil_rdata));
        end
        reads_checked = reads_checked + (read_mask != 0);
      end else if (s_axil_rvalid) begin
        read_r_wait = read_r_wait + 1;
      end
      if (read_busy && read_age > AXI_LIMIT) begin
        fail($sformatf("watchdog: read 0x%03h has had no response (rvalid) for %0d cycles", read_address,
                       AXI_LIMIT));
      end
    end

    last_bvalid = s_axil_bvalid;
    last_bready = s_axil_bready;
    last_bresp = s_axil_bresp;
    last_rvalid = s_axil_rvalid;
    last_rready = s_axil_rready;
    last_rbeat = rbeat;
    cfg_cycle = cfg_cycle + 1;
    ->axi_sampled;
  endtask

  function automatic logic [71:0] current_axi_outputs();
    return {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata,
            s_axil_rresp, s_axil_rvalid, 30'd0};
  endfunction

  // the clk edge just passed was not a cfg_clk edge
  task automatic check_axi_outputs();
    if (cfg_armed && current_axi_outputs() !== axi_outputs) begin
      fail($sformatf("AXI4-Lite outputs changed at a clk edge %s: 0x%018h to 0x%018h",
                     cfg_stopped() ? "while cfg_clk was stopped" : "between cfg_clk edges", axi_outputs,
                     current_axi_outputs()));
    end
  endtask

  task automatic abort_axi();
    cfg_epoch = cfg_epoch + 1;
    write_busy = 0;
    read_busy = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
  endtask

  task automatic start_write(input logic [11:0] address, input logic [31:0] data, input int flags);
    int waited;
    waited = 0;
    while (write_busy) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail("watchdog: write slot never freed");
      end
    end
    write_address = address;
    write_data = data;
    write_strobe = flags[3:0];
    write_allowed = flags[7:4];
    write_order = flags[9:8];
    write_delay = flags[15:12];
    write_ready_delay = flags[23:16];
    write_aw_done = 0;
    write_w_done = 0;
    write_age = 0;
    write_b_wait = 0;
    write_busy = 1;
  endtask

  task automatic start_read(input logic [11:0] address, input int start_delay, input int ready_delay,
                            input logic [31:0] expect_value, input logic [31:0] mask);
    int waited;
    waited = 0;
    while (read_busy) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail("watchdog: read slot never freed");
      end
    end
    read_address = address;
    read_expect = expect_value;
    read_mask = mask;
    read_start_delay = start_delay;
    read_ready_delay = ready_delay;
    read_ar_done = 0;
    read_age = 0;
    read_r_wait = 0;
    read_busy = 1;
  endtask

  // returns 0 if s_axil_aresetn dropped the transfer
  task automatic finish_write(output bit completed);
    int epoch;
    epoch = cfg_epoch;
    while (write_busy && cfg_epoch == epoch) begin
      @(axi_sampled);
    end
    completed = cfg_epoch == epoch;
  endtask

  task automatic finish_read(output bit completed);
    int epoch;
    epoch = cfg_epoch;
    while (read_busy && cfg_epoch == epoch) begin
      @(axi_sampled);
    end
    completed = cfg_epoch == epoch;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int flags);
    bit completed;
    start_write(address, data, flags);
    if (!flags[24]) begin
      finish_write(completed);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input int ready_delay, output logic [31:0] data,
                          output bit completed);
    start_read(address, 0, ready_delay, 0, 0);
    finish_read(completed);
    data = read_data;
  endtask

  task automatic check_read(input logic [11:0] address, input int ready_delay, input logic [31:0] expected,
                            input logic [31:0] mask, input bit background);
    bit completed;
    start_read(address, 0, ready_delay, expected, mask);
    if (!background) begin
      finish_read(completed);
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit completed;
    int start;
    start = cycle;
    forever begin
      axi_read(address, 0, data, completed);
      if ((data & mask) === (expected & mask)) begin
        break;
      end
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("watchdog: read 0x%03h never gave 0x%08h (mask 0x%08h), last 0x%08h", address, expected,
                       mask, data));
      end
    end
  endtask

  // One write and one read offered in the same cycle. Variant 1 sends the address early, so that
  // data and read meet alone. Variant 2 lets the write land while the read's response waits for rready.
  task automatic read_during_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] old,
                                   input int variant);
    bit completed;
    logic [31:0] value;
    int delay;
    delay = variant == 1 ? 3 : 0;
    while (write_busy || read_busy) begin
      @(negedge clk);
    end
    if (variant == 2) begin
      start_read(address, 0, 10, 0, 0);
      start_write(address, data, 'hF | ('b0001 << 4) | (1 << 8) | (3 << 12));
    end else begin
      start_write(address, data, 'hF | ('b0001 << 4) | ((variant == 1 ? 1 : 0) << 8) | (delay << 12));
      start_read(address, delay, 0, 0, 0);
    end
    finish_write(completed);
    finish_read(completed);
    value = read_data;
    if (read_ar_cycle == write_w_cycle || variant == 2) begin
      if (value !== old) begin
        fail($sformatf("read 0x%03h in the cycle of its write: expected the old 0x%08h, got 0x%08h", address, old,
                       value));
      end
    end else begin
      $display("note: read and write of 0x%03h were accepted in cycles %0d and %0d, not together", address,
               read_ar_cycle, write_w_cycle);
      if (read_ar_cycle < write_w_cycle && value !== old) begin
        fail($sformatf("read 0x%03h before its write: expected 0x%08h, got 0x%08h", address, old, value));
      end
    end
  endtask

  task automatic write_rows(input int table_id, input int first, input int count, input int allowed);
    int epoch;
    logic [63:0] row;
    epoch = cfg_epoch;
    axi_write(TABLE_ADDR, first, 'hF | (1 << 4));
    for (int index = first; index < first + count; index++) begin
      if (cfg_epoch != epoch) begin
        break;
      end
      row = table_memory[table_id * 512 + index % 512];
      axi_write(TABLE_DATA_LO, row[31:0], 'hF | (allowed << 4));
      axi_write(TABLE_DATA_HI, {4'd0, row[59:32]}, 'hF | (allowed << 4));
    end
  endtask

  task automatic load_table(input int table_id);
    axi_write(TABLE_CTRL, 1, 'hF | (1 << 4));
    poll(TABLE_CTRL, 'h2, 'h7);
    write_rows(table_id, 0, 512, 1);
    check_read(TABLE_ADDR, 0, 0, 'h1FF, 0);
    axi_write(TABLE_CTRL, 4, 'hF | (1 << 4));
    poll(TABLE_CTRL, 0, 'h7);
  endtask

  function automatic bit reset_pin(input int pin);
    return pin == 0 ? rst_n : s_axil_aresetn;
  endfunction

  // A window request that met a reset may have been kept or dropped. Either way it must
  // settle, and a window that opened must close on COMMIT.
  task automatic settle_window();
    logic [31:0] data;
    bit completed;
    int start;
    start = cycle;
    do begin
      axi_read(TABLE_CTRL, 0, data, completed);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("watchdog: TABLE_CTRL stayed at 0x%08h", data));
      end
    end while (data[0]);
    if (data[1]) begin
      axi_write(TABLE_CTRL, 4, 'hF | (1 << 4));
      poll(TABLE_CTRL, 0, 'h7);
    end
  endtask

  // Fails unless every reset pulse and first access that the run sets out to make was made
  task automatic require_resets(input logic [31:0] pulses, input logic [31:0] accesses);
    string pin_name;
    string overlap;
    for (int pin = 0; pin < 2; pin++) begin
      pin_name = pin == 0 ? "rst_n" : "s_axil_aresetn";
      for (int together = 0; together < 2; together++) begin
        overlap = together ? "with the other reset" : "alone";
        for (int phase = 0; phase < 2; phase++) begin
          $display("%s pulses of minimum length %s, cfg_clk %0d at assertion: %0d", pin_name, overlap, phase,
                   pulse_count[pin][together][phase]);
          if (pulses[4 * pin + 2 * together + phase] && pulse_count[pin][together][phase] == 0) begin
            fail("a planned reset pulse was never made");
          end
        end
      end
    end
    $display("accesses in the first cycle after a reset: %0d on s_axis, %0d on s_axil", first_access[0],
             first_access[1]);
    if ((accesses[0] && first_access[0] == 0) || (accesses[1] && first_access[1] == 0)) begin
      fail("a planned access in the first cycle after a reset was never made");
    end
  endtask

  // Waits

  task automatic wait_accepted(input int index);
    int start;
    start = cycle;
    while (!accepted[index]) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("watchdog: pixel %0d never accepted", index));
      end
    end
  endtask

  task automatic wait_delivered(input int index);
    int start;
    start = cycle;
    while (!delivered[index]) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("watchdog: pixel %0d never delivered (%s, %0d in flight)", index,
                       accepted[index] ? "accepted" : "not accepted", in_flight.size()));
      end
    end
  endtask

  task automatic wait_idle();
    int start;
    start = cycle;
    while (background_count != 0 || write_busy || read_busy) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail("watchdog: background transfers never finished");
      end
    end
  endtask

  // Timed transfers

  // A held pixel that cuts a frame short waits in the skid from its acceptance until s_axis_tready
  // rises again, and the frame starts at that edge. With waits set, the transfer must take effect
  // inside that wait, at least one cycle before the frame starts.
  task automatic timed_transfer(input int kind, input int pixel, input logic [11:0] address, input logic [31:0] data,
                                input logic [31:0] mask, input int offset, input bit waits);
    string name;
    string field;
    int start;
    int effect;
    int realized;
    int admitted;
    name = "write";
    field = "strobe";
    if (kind == TIMED_READ) begin
      name = "read";
      field = "mask";
    end
    wait_idle();
    if (held_pixel != pixel) begin
      fail($sformatf("timed %s: pixel %0d is not held", name, pixel));
    end
    if (test_mode || cfg_control != CFG_RUN ||
        (kind == TIMED_WRITE ? write_latency < 0 : !read_latency.exists(address))) begin
      fail($sformatf("timed %s: no latency measured with cfg_clk running", name));
    end
    timed_kind = kind;
    timed_address = address;
    timed_data = data;
    timed_mask = mask;
    timed_offset = offset;
    timed_latency = kind == TIMED_WRITE ? write_latency : read_latency[address];
    release_cycle = -1;
    timed_state = TIMED_ARMED;

    start = cycle;
    while (timed_state != TIMED_STARTED || write_busy || read_busy || !accepted[pixel]) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("watchdog: timed %s of 0x%03h never made (pixel %0d)", name, address, pixel));
      end
    end
    effect = kind == TIMED_WRITE ? write_effect_cycle : read_valid_cycle;
    realized = accept_cycle[pixel] - effect;
    $display("%s 0x%03h = 0x%08h %s %0h at cycle %0d, frame at pixel %0d accepted at cycle %0d: offset %0d", name,
             address, data, field, mask, effect, pixel, accept_cycle[pixel], realized);
    if (realized != offset || effect != timed_effect) begin
      fail($sformatf("timed %s: offset %0d made as %0d (at cycle %0d, planned %0d)", name, offset, realized, effect,
                     timed_effect));
    end

    // tready rises one sample after the edge that admits the waiting pixel
    if (waits) begin
      while (ready_rise <= accept_cycle[pixel]) begin
        @(negedge clk);
        if (cycle - start > WAIT_LIMIT) begin
          fail($sformatf("watchdog: pixel %0d never admitted", pixel));
        end
      end
      admitted = ready_rise - 1;
      $display("pixel %0d admitted at cycle %0d, %0d cycles after the %s", pixel, admitted,
               admitted - effect, name);
      if (ready_rise - ready_fall <= CALENDAR_IDLE || effect >= admitted) begin
        fail($sformatf("timed %s: pixel %0d did not wait in the skid until after cycle %0d", name, pixel, effect));
      end
    end
    timed_state = TIMED_IDLE;
    held_pixel = -1;
  endtask

  // Figures

  task automatic report_figures();
    real rate;
    real lowest_rate;
    real ratio;
    real lowest_ratio;
    real duty;
    real gapped_rate;
    int first;
    int last;
    int cycles;
    bit have_rate;
    bit have_ratio;
    bit have_gapped;
    lowest_rate = 1.0;
    lowest_ratio = 10.0;
    gapped_rate = 1.0;
    have_rate = 0;
    have_ratio = 0;
    have_gapped = 0;
    largest_latency = 0;

    for (int m = 0; m < measures; m++) begin
      first = measure_first[m];
      last = first + measure_count[m] - 1;
      if (!accepted[first] || !delivered[last]) begin
        fail($sformatf("measured frame at pixel %0d did not complete", first));
      end
      cycles = output_cycle[last] - accept_cycle[first];
      rate = real'(measure_count[m]) / real'(cycles);
      case (measure_kind[m])
        MEASURE_THROUGHPUT: begin
          for (int index = first; index <= last; index++) begin
            if (output_cycle[index] - accept_cycle[index] > largest_latency) begin
              largest_latency = output_cycle[index] - accept_cycle[index];
            end
          end
          $display("frame at pixel %0d: %0d pixels in %0d cycles, %.4f per cycle", first, measure_count[m], cycles,
                   rate);
          have_rate = 1;
          if (rate < lowest_rate) begin
            lowest_rate = rate;
          end
        end
        MEASURE_STALLS: begin
          duty = real'(output_ready[last] - accept_ready[first]) / real'(cycles);
          ratio = rate / (RATE * duty);
          $display("frame at pixel %0d: %.4f pixels per cycle at ready duty %.4f, ratio %.4f", first, rate, duty,
                   ratio);
          have_ratio = 1;
          if (ratio < lowest_ratio) begin
            lowest_ratio = ratio;
          end
        end
        MEASURE_GAPPED: begin
          rate = real'(measure_count[m] - 1) / real'(accept_cycle[last] - accept_cycle[first]);
          $display("frame at pixel %0d: continuous part accepted at %.4f pixels per cycle", first, rate);
          have_gapped = 1;
          if (rate < gapped_rate) begin
            gapped_rate = rate;
          end
        end
        default: begin
        end
      endcase
    end

    if (have_rate) begin
      $display("FIGURE pixels_per_cycle %.4f", lowest_rate);
      $display("FIGURE latency_cycles %0d", largest_latency);
    end
    if (have_ratio) begin
      $display("FIGURE stall_ratio %.4f", lowest_ratio);
    end
    if (have_gapped) begin
      $display("FIGURE gapped_pixels_per_cycle %.4f", gapped_rate);
      if (gapped_rate < RATE_LIMIT) begin
        fail($sformatf("continuous part after gapped arrivals at %.4f pixels per cycle, below %.3f", gapped_rate,
                       RATE_LIMIT));
      end
    end
  endtask

  function automatic string reset_name(input logic [1:0] which);
    case (which)
      2'b01: return "rst_n";
      2'b10: return "s_axil_aresetn";
      default: return "rst_n and s_axil_aresetn";
    endcase
  endfunction

  // Command interpreter

  task automatic run_commands();
    int pc;
    int code;
    int flags;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    bit completed;

    pc = 0;
    forever begin
      code = command_memory[pc][7:0];
      flags = command_memory[pc] >> 8;
      first = command_memory[pc + 1];
      second = command_memory[pc + 2];
      third = command_memory[pc + 3];
      pc = pc + 4;
      if (pc >= COMMAND_WORDS) begin
        fail("command file has no END");
      end

      case (code)
        END: begin
          break;
        end
        WRITE: begin
          axi_write(first[11:0], second, third);
        end
        READ: begin
          check_read(first[11:0], first[31:16], second, third, flags[0]);
        end
        READ_WRITE: begin
          read_during_write(first[11:0], second, third, flags);
        end
        POLL: begin
          poll(first[11:0], second, third);
        end
        TABLE: begin
          load_table(first);
        end
        ROWS: begin
          if (flags[0]) begin
            fork
              automatic int table_id = first;
              automatic int row = second;
              automatic int rows = third;
              automatic int allowed = flags[7:4];
              begin
                background_count = background_count + 1;
                write_rows(table_id, row, rows, allowed);
                background_count = background_count - 1;
              end
            join_none
            @(negedge clk);
          end else begin
            write_rows(first, second, third, flags[7:4]);
          end
        end
        QUEUE: begin
          if (flags[0]) begin
            if (held_pixel >= 0) begin
              fail("a second frame held for a timed write");
            end
            held_pixel = first;
          end
          queue_first.push_back(first);
          queue_count.push_back(second);
          queue_gap.push_back(third);
        end
        WAIT_IN: begin
          wait_accepted(first);
        end
        WAIT_OUT: begin
          wait_delivered(first);
        end
        WAIT_CYCLES: begin
          repeat (first) @(negedge clk);
        end
        MODE: begin
          ready_mode = first;
          arrival_mode = second;
          latency_mode = third;
        end
        ASSERT: begin
          @(negedge clk);
          if (trace) begin
            $display("cycle %0d: assert %s (cfg_clk %0b)", cycle, reset_name(first[1:0]), cfg_clk);
          end
          for (int pin = 0; pin < 2; pin++) begin
            if (first[pin]) begin
              pulse_start[pin] = cycle;
              pulse_phase[pin] = cfg_clk;
              pulse_together[pin] = first[1 - pin] || !reset_pin(1 - pin);
              if (!reset_pin(1 - pin)) begin
                pulse_together[1 - pin] = 1;
              end
            end
          end
          if (first[0]) begin
            rst_n = 0;
            flush_feeder();
          end
          if (first[1]) begin
            s_axil_aresetn = 0;
            abort_axi();
          end
        end
        RELEASE: begin
          @(negedge clk);
          if (trace) begin
            $display("cycle %0d: release %s (cfg_clk %0b)", cycle, reset_name(first[1:0]), cfg_clk);
          end
          for (int pin = 0; pin < 2; pin++) begin
            if (first[pin] && !reset_pin(pin) && cycle - pulse_start[pin] == RESET_MINIMUM) begin
              pulse_count[pin][pulse_together[pin]][pulse_phase[pin]]++;
            end
          end
          if (first[0]) begin
            rst_n = 1;
          end
          if (first[1]) begin
            s_axil_aresetn = 1;
          end
        end
        MEASURE: begin
          measure_first[measures] = first;
          measure_count[measures] = second;
          measure_kind[measures] = third;
          measures = measures + 1;
        end
        FIGURES: begin
          report_figures();
        end
        SYNC: begin
          do begin
            @(negedge clk);
          end while (cfg_clk != first[0]);
        end
        WAIT_AXI: begin
          while ((first == 1 && write_busy && !(write_aw_done && write_w_done)) ||
                 (first == 2 && read_busy && !read_ar_done)) begin
            @(negedge clk);
          end
        end
        JOIN: begin
          wait_idle();
        end
        EXPECT_OUT: begin
          if (!delivered[first]) begin
            fail($sformatf("pixel %0d not yet delivered", first));
          end
        end
        SETTLE_WINDOW: begin
          settle_window();
        end
        CHECK_ROW: begin
          if (write_response == 2'd0) begin
            check_read(TABLE_ADDR, 0, first + 1, 'h1FF, 0);
          end else begin
            check_read(TABLE_ADDR, 0, first, 'h1FF, 0);
          end
        end
        REQUIRE: begin
          require_resets(first, second);
        end
        CFG_CLOCK: begin
          @(negedge clk);
          if (first == CFG_STOP) begin
            stop_cycles = 0;
            stop_offered = 0;
          end
          if (cfg_control == CFG_STOP && first != CFG_STOP) begin
            $display("cfg_clk stopped for %0d clk cycles, with a read and a write on offer for %0d", stop_cycles,
                     stop_offered);
            if (stop_offered < second) begin
              fail($sformatf("a read and a write were on offer for %0d cycles of the stop, fewer than %0d",
                             stop_offered, second));
            end
          end
          cfg_control = first;
        end
        TEST: begin
          @(negedge clk);
          test_mode = first[0];
        end
        TIMED_WRITE: begin
          timed_transfer(TIMED_WRITE, first, third[11:0], second, third[15:12], int'($signed(third[23:16])), flags[0]);
        end
        TIMED_READ: begin
          timed_transfer(TIMED_READ, first, flags[19:8], second, third, int'($signed(flags[7:0])), 0);
        end
        default: begin
          fail($sformatf("unknown command %0d", code));
        end
      endcase
    end
  endtask

  // Run

  initial begin
    failed = 0;
    cycle = 0;
    cfg_cycle = 0;
    stop_cycles = 0;
    stop_offered = 0;
    random_state = 32'h2545F491;
    ready_high_count = 0;
    pixels_checked = 0;
    reads_checked = 0;
    largest_latency = 0;
    presenting = 0;
    feed_blocked = 0;
    feed_index = 0;
    feed_first = 0;
    feed_end = 0;
    gap_left = 0;
    arrival_mode = ARRIVE_CONTINUOUS;
    ready_mode = READY_HIGH;
    latency_mode = 0;
    drop_wait = 5;
    last_valid = 0;
    last_ready = 0;
    last_beat = '0;
    clk_armed = 0;
    clk_in_reset = 0;
    clk_fall = 0;
    clk_rise = 0;
    cfg_armed = 0;
    cfg_in_reset = 0;
    cfg_fall = 0;
    cfg_rise = 0;
    cfg_epoch = 0;
    write_busy = 0;
    read_busy = 0;
    write_aw_done = 0;
    write_w_done = 0;
    read_ar_done = 0;
    write_w_cycle = -1;
    read_ar_cycle = -2;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = 0;
    last_rvalid = 0;
    last_rready = 0;
    last_rbeat = '0;
    background_count = 0;
    axi_outputs = '0;
    measures = 0;
    write_response = 0;
    held_pixel = -1;
    release_cycle = -1;
    timed_state = TIMED_IDLE;
    timed_kind = TIMED_WRITE;
    timed_mask = 0;
    timed_offset = 0;
    timed_latency = 0;
    timed_start = 0;
    timed_effect = 0;
    write_drive_cycle = 0;
    write_effect_cycle = 0;
    write_latency = -1;
    read_drive_cycle = 0;
    read_valid_cycle = 0;
    cfg_sample_cycle = 0;
    last_tready = 0;
    ready_fall = 0;
    ready_rise = 0;
    ready_period = 0;
    for (int pin = 0; pin < 2; pin++) begin
      pulse_start[pin] = 0;
      pulse_phase[pin] = 0;
      pulse_together[pin] = 0;
      first_access[pin] = 0;
      for (int together = 0; together < 2; together++) begin
        pulse_count[pin][together] = '{0, 0};
      end
    end
    for (int index = 0; index < PIXEL_MAX; index++) begin
      accepted[index] = 0;
      delivered[index] = 0;
      accept_cycle[index] = 0;
      output_cycle[index] = 0;
    end

    // ports at rest, both resets asserted from the start
    rst_n = 0;
    s_axil_aresetn = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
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

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state * 32'h9E3779B1 + 32'h2545F491;
    end
    $readmemh($sformatf("build/vence_gmc_eco/src/tests/cases/%s.cmd", test), command_memory);
    $readmemh($sformatf("build/vence_gmc_eco/src/tests/cases/%s.pix", test), pixel_memory);
    $readmemh("build/vence_gmc_eco/src/tests/cases/tables.hex", table_memory);

    repeat (16) @(negedge clk);
    rst_n = 1;
    s_axil_aresetn = 1;

    run_commands();

    // nothing more may come out
    repeat (200) @(negedge clk);
    wait_idle();
    if (in_flight.size() != 0) begin
      fail($sformatf("%0d accepted pixels never came out, the first %0d", in_flight.size(), in_flight[0]));
    end
    $display("%0d pixels and %0d register reads checked in %0d cycles", pixels_checked, reads_checked, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
