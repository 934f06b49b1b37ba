// Pixel bus back from the lanes and the merge register.
// Every lane has the same latency and the calendar gives at most one lane a pixel per
// cycle, so at most one bus-back register is valid at a time and the merge is an AND-OR
// of the lanes. The bus-back registers are per lane so that they can be placed at the lane.
module gmc_merge
  import gmc_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   advance,
  input  logic                   test_enable,
  input  logic [NUM_ENGINES-1:0] lane_valid,
  input  lane_result_t           lane_result [NUM_ENGINES],
  output logic                   out_valid,
  output lane_result_t           out,
  output logic                   retire
);

  // Bus-back registers
  logic [NUM_ENGINES-1:0] back_valid;
  lane_result_t           back_result [NUM_ENGINES];

  for (genvar k = 0; k < NUM_ENGINES; k++) begin : g_back
    logic         back_clk;
    lane_result_t result_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        back_valid[k] <= 1'b0;
      end else if (advance) begin
        back_valid[k] <= lane_valid[k];
      end
    end

    gmc_clock_gate u_back_gate (
      .clk         (clk),
      .enable      (advance & lane_valid[k]),
      .test_enable (test_enable),
      .gated_clk   (back_clk)
    );

    always_ff @(posedge back_clk) begin
      result_q <= lane_result[k];
    end

    assign back_result[k] = result_q;
  end

  // Merge
  lane_result_t selected;

  always_comb begin
    selected = '0;
    for (int k = 0; k < NUM_ENGINES; k++) begin
      selected = selected | (back_valid[k] ? back_result[k] : '0);
    end
  end

  logic any_valid;
  logic merge_clk;

  assign any_valid = |back_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= any_valid;
    end
  end

  gmc_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (advance & any_valid),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    out <= selected;
  end

  // The merge register's pixel moves on to the egress
  assign retire = out_valid & advance;

`ifndef SYNTHESIS
  // Checks start once the reset has acted, because a random start state can break them
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end else if (checking) begin
      assert ($onehot0(back_valid))
        else $error("merge: more than one lane valid");
    end
  end
`endif

endmodule
