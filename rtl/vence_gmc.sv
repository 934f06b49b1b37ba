// VENCE-GMC temporal gamut compressor, top level
module vence_gmc
  import gmc_pkg::*;
#(
  parameter int          NUM_ENGINES = 4,
  parameter logic [31:0] BLOCK_ID    = 32'h474D_4331
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        s_axil_aresetn,

  // Video in
  input  logic [35:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // Video out
  output logic [35:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // Configuration
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Engine count: the specification takes three or four
  if (NUM_ENGINES < 3 || NUM_ENGINES > 4) begin : g_engine_count
    $fatal(1, "NUM_ENGINES is %0d, and the design takes 3 or 4 engines", NUM_ENGINES);
  end

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Clocks and resets
  logic cfg_clk_muxed;
  logic clk_reset;
  logic cfg_reset;
  logic test_enable;

  gmc_clock_reset u_clocks (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .cfg_clk_muxed  (cfg_clk_muxed),
    .clk_reset      (clk_reset),
    .cfg_reset      (cfg_reset),
    .test_enable    (test_enable)
  );

  // Registers
  logic [11:0]       focus;
  logic [11:0]       frame_lines;
  logic [7:0]        strength_init;
  logic [7:0]        alpha_still;
  logic [7:0]        alpha_motion;
  logic [31:0]       diff_gate;
  logic [31:0]       cut_level;
  logic [4:0]        excess_shift;
  logic              frame_lines_write;
  logic              config_changed;
  logic              window_request;
  logic              window_commit;
  logic              window_open;
  logic              table_write_request;
  logic [8:0]        table_write_address;
  logic [59:0]       table_write_data;
  logic              table_write_ack;
  logic              table_write_error;
  logic [24:0]       frame_diff;
  logic [15:0][31:0] excess;
  logic [15:0][7:0]  strength;
  logic              prev_valid;
  logic              frame_held;
  logic [15:0]       frame_count;

  gmc_regs #(
    .BLOCK_ID (BLOCK_ID)
  ) u_regs (
    .clk                 (cfg_clk_muxed),
    .reset               (cfg_reset),
    .test_enable         (test_enable),
    .clk_domain_reset    (clk_reset),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .focus               (focus),
    .frame_lines         (frame_lines),
    .strength_init       (strength_init),
    .alpha_still         (alpha_still),
    .alpha_motion        (alpha_motion),
    .diff_gate           (diff_gate),
    .cut_level           (cut_level),
    .excess_shift        (excess_shift),
    .frame_lines_write   (frame_lines_write),
    .config_changed      (config_changed),
    .window_request      (window_request),
    .window_commit       (window_commit),
    .window_open         (window_open),
    .table_write_request (table_write_request),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_ack     (table_write_ack),
    .table_write_error   (table_write_error),
    .frame_diff          (frame_diff),
    .excess              (excess),
    .strength            (strength),
    .prev_valid          (prev_valid),
    .frame_held          (frame_held),
    .frame_count         (frame_count)
  );

  // Controller and statistics
  logic              advance;
  logic              admit;
  logic              retire;
  logic              boundary_hold;
  logic              early_sof;
  logic              frame_release;
  logic              hold_request;
  logic              frame_end;
  logic              frame_abort;
  logic              predecessor_lost;
  logic              frame_done;
  logic              stats_prev_valid;
  logic [15:0][31:0] stats_excess;
  logic [24:0]       stats_block_diff;
  bcast_t            bcast;
  logic              merge_valid;
  lane_result_t      merge_result;

  gmc_control u_control (
    .clk                 (clk),
    .reset               (clk_reset),
    .test_enable         (test_enable),
    .cfg_reset           (cfg_reset),
    .admit               (admit),
    .retire              (retire),
    .boundary_hold       (boundary_hold),
    .early_sof           (early_sof),
    .frame_release       (frame_release),
    .hold_request        (hold_request),
    .frame_end           (frame_end),
    .frame_abort         (frame_abort),
    .frame_done          (frame_done),
    .stats_prev_valid    (stats_prev_valid),
    .stats_excess        (stats_excess),
    .stats_block_diff    (stats_block_diff),
    .focus               (focus),
    .strength_init       (strength_init),
    .alpha_still         (alpha_still),
    .alpha_motion        (alpha_motion),
    .diff_gate           (diff_gate),
    .cut_level           (cut_level),
    .excess_shift        (excess_shift),
    .frame_lines_write   (frame_lines_write),
    .config_changed      (config_changed),
    .window_request      (window_request),
    .window_commit       (window_commit),
    .table_write_request (table_write_request),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .window_open         (window_open),
    .table_write_ack     (table_write_ack),
    .table_write_error   (table_write_error),
    .frame_diff          (frame_diff),
    .excess              (excess),
    .strength            (strength),
    .prev_valid          (prev_valid),
    .predecessor_lost    (predecessor_lost),
    .frame_held          (frame_held),
    .frame_count         (frame_count),
    .bcast_out           (bcast)
  );

  gmc_stats u_stats (
    .clk              (clk),
    .reset            (clk_reset),
    .advance          (advance),
    .test_enable      (test_enable),
    .in_valid         (merge_valid),
    .in               (merge_result),
    .frame_end        (frame_end),
    .frame_abort      (frame_abort),
    .predecessor_lost (predecessor_lost),
    .frame_done       (frame_done),
    .prev_valid       (stats_prev_valid),
    .excess_sum       (stats_excess),
    .block_diff       (stats_block_diff)
  );

  // Ingress and CORDIC
  logic           ingress_valid;
  ingress_pixel_t ingress_pixel;
  logic           polar_valid;
  polar_pixel_t   polar_pixel;

  gmc_ingress #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_ingress (
    .clk           (clk),
    .reset         (clk_reset),
    .advance       (advance),
    .test_enable   (test_enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .frame_lines   (frame_lines),
    .frame_release (frame_release),
    .hold_request  (hold_request),
    .out_valid     (ingress_valid),
    .out           (ingress_pixel),
    .admit         (admit),
    .boundary_hold (boundary_hold),
    .early_sof     (early_sof)
  );

  gmc_cordic u_cordic (
    .clk         (clk),
    .reset       (clk_reset),
    .advance     (advance),
    .test_enable (test_enable),
    .in_valid    (ingress_valid),
    .in          (ingress_pixel),
    .out_valid   (polar_valid),
    .out         (polar_pixel)
  );

  // Pixel bus out
  logic [NUM_ENGINES-1:0] lane_valid;
  lane_pixel_t            lane_pixel [NUM_ENGINES];

  gmc_dispatch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dispatch (
    .clk         (clk),
    .reset       (clk_reset),
    .advance     (advance),
    .test_enable (test_enable),
    .in_valid    (polar_valid),
    .in          (polar_pixel),
    .lane_valid  (lane_valid),
    .lane_pixel  (lane_pixel)
  );

  // Engine lanes
  logic [NUM_ENGINES-1:0] result_valid;
  lane_result_t           lane_result [NUM_ENGINES];

  for (genvar k = 0; k < NUM_ENGINES; k++) begin : u_lane
    bcast_t         bcast_lane;
    logic [11:0]    active_focus;
    logic           search_valid;
    search_result_t search_result;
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
      .reset        (clk_reset),
      .advance      (advance),
      .test_enable  (test_enable),
      .in_valid     (lane_valid[k]),
      .in           (lane_pixel[k]),
      .bcast_in     (bcast),
      .bcast_lane   (bcast_lane),
      .active_focus (active_focus),
      .out_valid    (search_valid),
      .out          (search_result),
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
      .clk     (clk),
      .advance     (advance),
      .test_enable (test_enable),
      .ce      (even_ce),
      .we      (even_we),
      .addr    (even_addr),
      .wdata   (even_wdata),
      .rdata   (even_rdata)
    );

    gmc_sram_256x64 u_bank_odd (
      .clk     (clk),
      .advance     (advance),
      .test_enable (test_enable),
      .ce      (odd_ce),
      .we      (odd_we),
      .addr    (odd_addr),
      .wdata   (odd_wdata),
      .rdata   (odd_rdata)
    );

    gmc_compress u_compress (
      .clk          (clk),
      .reset        (clk_reset),
      .advance      (advance),
      .test_enable  (test_enable),
      .in_valid     (search_valid),
      .in           (search_result),
      .bcast_lane   (bcast_lane),
      .active_focus (active_focus),
      .out_valid    (result_valid[k]),
      .out          (lane_result[k])
    );
  end

  // Pixel bus back and egress
  gmc_merge #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_merge (
    .clk         (clk),
    .reset       (clk_reset),
    .advance     (advance),
    .test_enable (test_enable),
    .lane_valid  (result_valid),
    .lane_result (lane_result),
    .out_valid   (merge_valid),
    .out         (merge_result),
    .retire      (retire)
  );

  gmc_egress u_egress (
    .clk           (clk),
    .reset         (clk_reset),
    .test_enable   (test_enable),
    .in_valid      (merge_valid),
    .in            (merge_result),
    .advance       (advance),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
