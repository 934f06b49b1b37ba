// Statistics bank: 256x32 single-port macro with its read-data register.
// The macro drives X on every edge at which ce is low, so rd_out is good for one
// cycle only, and we capture it at the edge after each read. The statistics unit
// reads its banks from its own free-running pipeline, which a stall never stops
// between a read and its use, so this wrapper needs no side register.
module gmc_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_data;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_data)
  );

  // Read tracking
  logic read_last_edge;

  always_ff @(posedge clk) begin
    read_last_edge <= ce & ~we;
  end

  // Read-data register
  logic read_clk;

  gmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_last_edge),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_data;
  end

endmodule
