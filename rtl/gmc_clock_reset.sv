// Reset pipelines, test enable and the configuration clock mux
module gmc_clock_reset (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic s_axil_aresetn,
  input  logic scan_en,
  input  logic test_mode,
  output logic cfg_clk_muxed,
  output logic clk_reset,
  output logic cfg_reset,
  output logic test_enable
);

  // Configuration domain clock
  gmc_clock_mux u_cfg_clock_mux (
    .clk_a   (cfg_clk),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (cfg_clk_muxed)
  );

  assign test_enable = scan_en | test_mode;

  // Main reset: pin register, then two stages
  logic       rst_n_pin_q;
  logic [1:0] clk_reset_q;

  always_ff @(posedge clk) begin
    rst_n_pin_q <= rst_n;
    clk_reset_q <= {clk_reset_q[0], ~rst_n_pin_q};
  end

  assign clk_reset = clk_reset_q[1];

  // Configuration reset
  logic       aresetn_pin_q;
  logic [1:0] cfg_reset_q;

  always_ff @(posedge cfg_clk_muxed) begin
    aresetn_pin_q <= s_axil_aresetn;
    cfg_reset_q   <= {cfg_reset_q[0], ~aresetn_pin_q};
  end

  assign cfg_reset = cfg_reset_q[1];

endmodule
