// Table bank: 256x64 single-port macro with its read-data and side registers.
// The macro drives X on every edge at which ce is low, so rd_out is good for one cycle
// only. We capture it into the read-data register at the edge after each read. A read
// that is still on rd_out when a stall begins goes to the side register instead, and the
// read-data register takes it from there at the first edge after the stall. Bits 63:60
// of a row are spare, so they are written as zero and never read.
module gmc_sram_256x64 (
  input  logic        clk,
  input  logic        advance,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [59:0] wdata,
  output logic [59:0] rdata
);

  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({4'b0000, wdata}),
    .rd_out  (macro_data)
  );

  // Read tracking
  logic read_last_edge;
  logic side_valid;

  always_ff @(posedge clk) begin
    read_last_edge <= ce & ~we;
    if (advance) begin
      side_valid <= 1'b0;
    end else if (read_last_edge) begin
      side_valid <= 1'b1;
    end
  end

  // Side register
  logic        side_clk;
  logic [59:0] side_data;

  gmc_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (read_last_edge & ~advance),
    .test_enable (test_enable),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_data <= macro_data[59:0];
  end

  // Read-data register
  logic read_clk;

  gmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance & (read_last_edge | side_valid)),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_last_edge) begin
      rdata <= macro_data[59:0];
    end else begin
      rdata <= side_data;
    end
  end

endmodule
