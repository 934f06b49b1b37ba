// Scan shift through all 16 chains of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 4.0;
  localparam int CHAINS = 16;
  localparam int MARKER_BITS = 16;
  localparam int LENGTH_LIMIT = 1 << 20;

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

  vence_gmc dut (.*);

  // Chain table: {parity, length} per chain, then the netlist's scan flop count
  logic [31:0] chain_table [CHAINS + 1];
  int          length [CHAINS];
  logic        parity [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  logic        first_seen [CHAINS];
  logic        first_expected [CHAINS];

  // Fill of 0011 repeated, then a marker of the chain's own, then the fill again.
  // The marker carries the chain number, so that crossed chains do not match.
  function automatic logic stream_bit(int chain, int position);
    logic [MARKER_BITS-1:0] marker;
    marker = {8'hE5, 4'(chain), ~4'(chain)};
    if (position >= length[chain] && position < length[chain] + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (position - length[chain])];
    return position[1];
  endfunction

  initial begin
    string table_file;
    int    scan_flops;
    int    total;
    int    edges;
    int    failed;

    // Shift mode, every other input inactive
    clk = 0;
    cfg_clk = 0;
    rst_n = 1;
    s_axil_aresetn = 1;
    scan_en = 1;
    test_mode = 1;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 0;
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

    // Chain table
    if (!$value$plusargs("scan_table=%s", table_file))
      $fatal(1, "no chain table: give +scan_table=FILE");
    chain_table = '{default: 'x};
    $readmemh(table_file, chain_table);
    if (^chain_table[CHAINS] === 1'bx)
      $fatal(1, "chain table %s is incomplete", table_file);
    scan_flops = chain_table[CHAINS];
    total = 0;
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (^chain_table[chain] === 1'bx)
        $fatal(1, "chain table %s has no entry for chain %0d", table_file, chain);
      length[chain] = chain_table[chain][27:0];
      parity[chain] = chain_table[chain][28];
      if (length[chain] < 1 || length[chain] > LENGTH_LIMIT)
        $fatal(1, "chain %0d: length %0d in %s", chain, length[chain], table_file);
      total += length[chain];
      edges = (2 * length[chain] + MARKER_BITS > edges) ? 2 * length[chain] + MARKER_BITS : edges;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    edges += 8;

    // Shift. Before each rising edge the outputs are compared with what went in
    // one chain length earlier, and the next bit goes in.
    #(PERIOD_NS / 2);
    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = stream_bit(chain, edge_count - length[chain]) ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edge_count;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, edge_count);
      end
      #(PERIOD_NS / 2) clk = 1;
      #(PERIOD_NS / 2) clk = 0;
    end

    // One line per chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string kind;
      kind = parity[chain] ? "inverting" : "true";
      if (mismatches[chain] == 0) begin
        $display("chain %2d: %4d flops, %s, %4d bits checked, PASS", chain, length[chain], kind, checked[chain]);
      end else begin
        failed++;
        $display("chain %2d: %4d flops, %s, %4d bits checked, FAIL: %0d wrong, the first after edge %0d (%b, expected %b)",
                 chain, length[chain], kind, checked[chain], mismatches[chain], first_mismatch[chain],
                 first_seen[chain], first_expected[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);

    if (total != scan_flops) begin
      $display("the chains hold %0d flops and the netlist has %0d scan flops", total, scan_flops);
      failed++;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, total, edges + 1);
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
