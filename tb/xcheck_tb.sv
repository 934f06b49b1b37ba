// Four-state check that no control output of vence_gmc is unknown once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int RESET_CYCLES = 16;
  localparam int FRAMES = 4;
  localparam int WIDTH = 48;
  localparam int LINES = 2;
  localparam int ROWS = 24;
  localparam int RUN_LIMIT = 40000;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TABLE_CTRL = 12'h008;
  localparam logic [11:0] FOCUS = 12'h00C;
  localparam logic [11:0] FRAME_LINES = 12'h010;
  localparam logic [11:0] EXCESS_SHIFT = 12'h024;
  localparam logic [11:0] TABLE_ADDR = 12'h030;
  localparam logic [11:0] TABLE_DATA_LO = 12'h034;
  localparam logic [11:0] TABLE_DATA_HI = 12'h038;
  localparam logic [11:0] FRAME_DIFF = 12'h040;
  localparam logic [11:0] EXCESS = 12'h080;
  localparam logic [11:0] STRENGTH = 12'h0C0;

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

  // Clocks: cfg_clk is clk / 2 with rising edges aligned
  initial begin
    clk = 0;
    cfg_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  // Control outputs, checked a quarter cycle after every rising clk edge
  logic [12:0] control;
  int          cycle;
  int          checks;
  int          unknowns;
  bit          armed;
  int          both_low;

  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axil_awready,
                    s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                    s_axil_rresp};

  function automatic string unknown_names(input logic [12:0] value);
    string names [13] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast",
                          "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]",
                          "s_axil_bresp[0]", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]",
                          "s_axil_rresp[0]"};
    string text;
    text = "";
    for (int k = 0; k < 13; k++) begin
      if ($isunknown(value[12 - k])) begin
        text = {text, " ", names[k]};
      end
    end
    return text;
  endfunction

  // Both domains have been reset once both pins have been low for eight clk cycles, because each
  // reset acts three cycles of its own clock after the pin falls.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && !s_axil_aresetn) begin
      both_low <= both_low + 1;
    end
    if (both_low >= 8) begin
      armed <= 1;
    end
    #(PERIOD_NS / 4.0);
    if (armed) begin
      checks = checks + 1;
      if ($isunknown(control)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
          $error("cycle %0d: unknown control output:%s", cycle, unknown_names(control));
        end
      end
    end
    if (cycle > RUN_LIMIT) begin
      $error("watchdog: run limit reached");
      $finish;
    end
  end

  // Output receiver, ready on a random three quarters of cycles
  int delivered;

  always @(negedge clk) begin
    m_axis_tready <= $urandom_range(3) != 0;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      delivered <= delivered + 1;
    end
  end

  // Pixel source
  int offered;
  int accepted;

  task automatic send_frame(input int lines, input int width);
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < width; x++) begin
        @(negedge clk);
        while ($urandom_range(7) == 0) begin
          s_axis_tvalid = 0;
          @(negedge clk);
        end
        s_axis_tvalid = 1;
        s_axis_tdata = {12'($urandom_range(4095)), 12'($urandom_range(4095)), 12'($urandom_range(4095))};
        s_axis_tuser = x == 0 && y == 0;
        s_axis_tlast = x == width - 1;
        offered = offered + 1;
        do begin
          #(PERIOD_NS / 4.0);
          if (s_axis_tready === 1'b1) begin
            accepted = accepted + 1;
            break;
          end
          @(negedge clk);
        end while (rst_n);
        if (!rst_n) begin
          s_axis_tvalid = 0;
          return;
        end
      end
    end
    @(negedge clk);
    s_axis_tvalid = 0;
  endtask

  // AXI4-Lite master, one transfer at a time
  int reads;
  int writes;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    while (s_axil_awvalid || s_axil_wvalid || s_axil_bready) begin
      @(posedge cfg_clk);
      if (!s_axil_aresetn) begin
        break;
      end
      if (s_axil_awready === 1'b1) begin
        s_axil_awvalid <= 0;
      end
      if (s_axil_wready === 1'b1) begin
        s_axil_wvalid <= 0;
      end
      if (s_axil_bvalid === 1'b1) begin
        s_axil_bready <= 0;
        writes = writes + 1;
      end
      @(negedge cfg_clk);
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    data = 'x;
    while (s_axil_arvalid || s_axil_rready) begin
      @(posedge cfg_clk);
      if (!s_axil_aresetn) begin
        break;
      end
      if (s_axil_arready === 1'b1) begin
        s_axil_arvalid <= 0;
      end
      if (s_axil_rvalid === 1'b1) begin
        s_axil_rready <= 0;
        data = s_axil_rdata;
        reads = reads + 1;
      end
      @(negedge cfg_clk);
    end
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  task automatic read_registers();
    logic [31:0] data;
    axi_read(STATUS, data);
    axi_read(FRAME_DIFF, data);
    axi_read(EXCESS + 12'h004, data);
    axi_read(STRENGTH + 12'h008, data);
    axi_read(TABLE_CTRL, data);
  endtask

  task automatic load_rows(input int count);
    logic [31:0] data;
    axi_write(TABLE_CTRL, 1);
    do begin
      axi_read(TABLE_CTRL, data);
    end while (data[1] !== 1'b1 && s_axil_aresetn);
    axi_write(TABLE_ADDR, 0);
    for (int row = 0; row < count; row++) begin
      axi_write(TABLE_DATA_LO, $urandom);
      axi_write(TABLE_DATA_HI, $urandom_range(32'h0FFF_FFFF));
    end
    axi_write(TABLE_CTRL, 4);
  endtask

  task automatic pulse(input bit clk_domain, input bit cfg_domain, input int cycles);
    @(negedge clk);
    if (clk_domain) begin
      rst_n = 0;
    end
    if (cfg_domain) begin
      s_axil_aresetn = 0;
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    s_axil_aresetn = 1;
  endtask

  initial begin
    cycle = 0;
    checks = 0;
    unknowns = 0;
    armed = 0;
    both_low = 0;
    delivered = 0;
    offered = 0;
    accepted = 0;
    reads = 0;
    writes = 0;

    // inputs known from the start, both resets asserted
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

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    s_axil_aresetn = 1;

    // settings and a few table rows
    axi_write(FRAME_LINES, LINES);
    axi_write(EXCESS_SHIFT, 4);
    axi_write(FOCUS, 2000);
    load_rows(ROWS);

    // video with register reads beside it
    fork
      for (int frame = 0; frame < FRAMES; frame++) begin
        send_frame(LINES, WIDTH);
      end
      repeat (6) read_registers();
    join

    // each reset alone in mid-traffic, at its minimum length
    fork
      send_frame(LINES, WIDTH);
      begin
        repeat (40) @(negedge clk);
        pulse(1, 0, 8);
      end
    join
    fork
      send_frame(LINES, WIDTH);
      read_registers();
      begin
        repeat (30) @(negedge clk);
        pulse(0, 1, 8);
      end
    join
    fork
      send_frame(LINES, WIDTH);
      read_registers();
    join
    repeat (200) @(negedge clk);

    $display("%0d cycles checked, %0d with an unknown control output", checks, unknowns);
    $display("%0d of %0d pixels accepted, %0d delivered, %0d reads, %0d writes", accepted, offered, delivered,
             reads, writes);
    if (delivered < FRAMES * LINES * WIDTH || reads < 30 || writes < 2 * ROWS) begin
      $error("too little traffic to judge");
    end else if (unknowns == 0) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
