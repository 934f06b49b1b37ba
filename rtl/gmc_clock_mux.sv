// Test clock mux: select high passes clk_b
module gmc_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .Y (select_n),
    .A (select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select)
  );

endmodule
