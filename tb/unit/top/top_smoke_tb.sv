// Smoke run of vence_gmc, or of vence_gmc_e3, against vectors from gen_smoke.py
`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int MAX_PIXELS  = 4096;
  localparam int TABLE_ROWS  = 512;
  localparam int LATENCY     = 45;
  localparam int WATCHDOG    = 40000;

  // Part, or the three-engine derivative with SMOKE_E3
`ifdef SMOKE_E3
  localparam logic [31:0] BLOCK_ID = 32'h474D_4333;
`else
  localparam logic [31:0] BLOCK_ID = 32'h474D_4331;
`endif

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_TABLE_CTRL    = 12'h008;
  localparam logic [11:0] ADDR_FOCUS         = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_LINES   = 12'h010;
  localparam logic [11:0] ADDR_STRENGTH_INIT = 12'h014;
  localparam logic [11:0] ADDR_CUT_LEVEL     = 12'h020;
  localparam logic [11:0] ADDR_EXCESS_SHIFT  = 12'h024;
  localparam logic [11:0] ADDR_TABLE_ADDR    = 12'h030;
  localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h034;
  localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h038;
  localparam logic [11:0] ADDR_FRAME_DIFF    = 12'h040;
  localparam logic [11:0] ADDR_EXCESS        = 12'h080;
  localparam logic [11:0] ADDR_STRENGTH      = 12'h0C0;

  // Clocks, rising edges aligned
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #444 clk = ~clk;

  initial begin
    #444;
    forever begin
      cfg_clk = ~cfg_clk;
      #888;
    end
  end

  // Device
  logic        rst_n = 1'b0;
  logic        s_axil_aresetn = 1'b0;
  logic [35:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [35:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [15:0] scan_out;

`ifdef SMOKE_E3
  vence_gmc_e3 dut (
`else
  vence_gmc dut (
`endif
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Vectors
  logic [59:0] table_rows [TABLE_ROWS];
  logic [37:0] pixels     [MAX_PIXELS];
  logic [37:0] expected   [MAX_PIXELS];
  logic [31:0] readback   [22];
  logic [31:0] registers  [6];
  int          pixel_count;
  int          frame0_count;
  int          errors = 0;
  string       vector_dir;

  // AXI4-Lite master on cfg_clk; inputs change 1 ps after an edge
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobes, output logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    @(posedge cfg_clk);
    #1;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobes;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    while (!(address_done && data_done)) begin
      bit address_taken = s_axil_awvalid && s_axil_awready;
      bit data_taken = s_axil_wvalid && s_axil_wready;
      @(posedge cfg_clk);
      #1;
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        address_done = 1;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_done = 1;
      end
    end
    while (!s_axil_bvalid) begin
      @(posedge cfg_clk);
      #1;
    end
    response = s_axil_bresp;
    @(posedge cfg_clk);
    #1;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    while (!s_axil_arready) begin
      @(posedge cfg_clk);
      #1;
    end
    @(posedge cfg_clk);
    #1;
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(posedge cfg_clk);
      #1;
    end
    data = s_axil_rdata;
    @(posedge cfg_clk);
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response !== expected_response) begin
      $display("FAIL write 0x%03x: response %0d, expected %0d", address, response, expected_response);
      errors++;
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== value) begin
      $display("FAIL read %s (0x%03x): 0x%08x, expected 0x%08x", name, address, data, value);
      errors++;
    end
  endtask

  // Pixel source and sink on clk; handshakes are judged from the values held during the cycle
  longint cycle = 0;
  int     sent = 0;
  int     received = 0;
  bit     source_on = 0;
  int     valid_percent = 100;
  int     stall_percent = 0;
  int     stalls = 0;
  int     latency_max = 0;
  int     latency_checked = 0;
  longint last_progress = 0;
  longint accept_cycle [MAX_PIXELS];

  always @(posedge clk) begin
    bit          accepted;
    bit          transferred;
    logic [37:0] got;
    accepted    = s_axis_tvalid && s_axis_tready;
    transferred = m_axis_tvalid && m_axis_tready;
    got         = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    cycle++;
    #1;

    if (accepted) begin
      accept_cycle[sent] = cycle;
      sent++;
      last_progress = cycle;
    end

    // Outputs count once the reset has acted, from whatever start state
    if (transferred && cycle > 8) begin
      int latency;
      if (received >= pixel_count) begin
        $display("FAIL extra output 0x%010x", got);
        errors++;
      end else begin
        if (got !== expected[received]) begin
          $display("FAIL pixel %0d: got 0x%010x, expected 0x%010x (input 0x%010x)",
                   received, got, expected[received], pixels[received]);
          errors++;
        end
        latency = int'(cycle - accept_cycle[received]);
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (received < frame0_count) begin
          latency_checked++;
          if (latency != LATENCY) begin
            $display("FAIL pixel %0d: latency %0d without stall", received, latency);
            errors++;
          end
        end
      end
      received++;
      last_progress = cycle;
    end

    if (accepted) begin
      s_axis_tvalid = 1'b0;
    end
    if (source_on && !s_axis_tvalid && sent < pixel_count) begin
      if (sent < frame0_count || $urandom_range(99) < valid_percent) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = pixels[sent];
      end
    end

    if (received >= frame0_count) begin
      m_axis_tready = ($urandom_range(99) >= stall_percent);
      if (!m_axis_tready) begin
        stalls++;
      end
    end
  end

  // Sequence
  initial begin
    logic [31:0] data;
    int n;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 25;
    end
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 90;
    end
    $readmemh({vector_dir, "/table.hex"}, table_rows);
    $readmemh({vector_dir, "/pixels.hex"}, pixels);
    $readmemh({vector_dir, "/expected.hex"}, expected);
    $readmemh({vector_dir, "/readback.hex"}, readback);
    $readmemh({vector_dir, "/registers.hex"}, registers);
    pixel_count  = int'(registers[4]);
    frame0_count = int'(registers[5]);

    // Configuration domain first, with the clk domain still in reset
    repeat (12) @(posedge cfg_clk);
    #1;
    s_axil_aresetn = 1'b1;
    repeat (4) @(posedge cfg_clk);
    read_expect(ADDR_ID, BLOCK_ID, "ID");
    read_expect(ADDR_STATUS, 32'h0000_0002, "STATUS in clk reset");
    write_expect(ADDR_FOCUS, registers[0], 2'd0);
    write_expect(ADDR_FRAME_LINES, registers[1], 2'd0);
    write_expect(ADDR_STRENGTH_INIT, registers[2], 2'd0);
    write_expect(ADDR_EXCESS_SHIFT, registers[3], 2'd0);
    write_expect(ADDR_TABLE_DATA_HI, 32'd0, 2'd2);
    read_expect(ADDR_FOCUS, registers[0], "FOCUS");

    // Byte strobes, and a read and a write of one register in the same cycle
    begin
      logic [1:0] response;
      axil_write(ADDR_CUT_LEVEL, 32'hFFFF_FFFF, 4'b0100, response);
      read_expect(ADDR_CUT_LEVEL, 32'h00FF_0000, "CUT_LEVEL after byte 2");
      fork
        axil_write(ADDR_CUT_LEVEL, 32'h0010_0000, 4'hF, response);
        axil_read(ADDR_CUT_LEVEL, data);
      join
      if (data !== 32'h00FF_0000) begin
        $display("FAIL read against write: 0x%08x", data);
        errors++;
      end
      read_expect(ADDR_CUT_LEVEL, 32'h0010_0000, "CUT_LEVEL");
    end

    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    read_expect(ADDR_STATUS, 32'h0000_0000, "STATUS after reset");
    write_expect(ADDR_TABLE_DATA_HI, 32'd0, 2'd2);
    read_expect(ADDR_TABLE_ADDR, 32'd0, "TABLE_ADDR after refused row");

    // Table through a window
    write_expect(ADDR_TABLE_CTRL, 32'h1, 2'd0);
    n = 0;
    do begin
      axil_read(ADDR_TABLE_CTRL, data);
      n++;
    end while (data[1] !== 1'b1 && n < 100);
    if (data[1] !== 1'b1) begin
      $display("FAIL table window did not open");
      errors++;
    end
    write_expect(ADDR_TABLE_ADDR, 32'd0, 2'd0);
    for (int row = 0; row < TABLE_ROWS; row++) begin
      write_expect(ADDR_TABLE_DATA_LO, table_rows[row][31:0], 2'd0);
      write_expect(ADDR_TABLE_DATA_HI, 32'(table_rows[row][59:32]), 2'd0);
    end
    read_expect(ADDR_TABLE_ADDR, 32'd0, "TABLE_ADDR after 512 rows");
    write_expect(ADDR_TABLE_CTRL, 32'h4, 2'd0);
    read_expect(ADDR_TABLE_CTRL, 32'h0, "TABLE_CTRL after commit");

    // Pixels: the first frame without stalls, then random gaps and stalls
    source_on = 1;
    while (received < pixel_count && cycle - last_progress < longint'(WATCHDOG)) begin
      @(posedge clk);
    end
    if (received < pixel_count) begin
      $display("FAIL watchdog: %0d of %0d pixels out, %0d in", received, pixel_count, sent);
      errors++;
    end

    // Readback of the last frame's results
    n = 0;
    do begin
      axil_read(ADDR_STATUS, data);
      n++;
    end while ((data[31:16] != readback[17][15:0] || data[2]) && n < 200);
    read_expect(ADDR_STATUS, {readback[17][15:0], 16'h0001}, "STATUS");
    for (int s = 0; s < 16; s++) begin
      read_expect(ADDR_EXCESS + 12'(4 * s), readback[s], $sformatf("EXCESS[%0d]", s));
    end
    read_expect(ADDR_FRAME_DIFF, readback[16], "FRAME_DIFF");
    for (int s = 0; s < 4; s++) begin
      read_expect(ADDR_STRENGTH + 12'(4 * s), readback[18 + s], $sformatf("STRENGTH[%0d]", s));
    end

    $display("pixels %0d in %0d out, stalled cycles %0d, latency checked %0d, largest latency %0d",
             sent, received, stalls, latency_checked, latency_max);
    if (errors != 0) begin
      $fatal(1, "SMOKE FAIL (%0d errors)", errors);
    end
    $display("SMOKE PASS");
    $finish;
  end

endmodule
