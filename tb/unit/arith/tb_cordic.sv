// Unit testbench of gmc_cordic against vectors from the reference model
`timescale 1ns / 1ps

module tb_cordic;
  import gmc_pkg::*;

  localparam int LATENCY = 7;
  localparam int SWEEP_SIZE = 1 << 24;

  logic           clk = 1'b0;
  logic           reset = 1'b1;
  logic           advance = 1'b1;
  logic           in_valid = 1'b0;
  ingress_pixel_t in = '0;
  logic           out_valid;
  polar_pixel_t   out;

  always #0.5 clk = ~clk;

  gmc_cordic u_dut (
    .clk         (clk),
    .reset       (reset),
    .advance     (advance),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in          (in),
    .out_valid   (out_valid),
    .out         (out)
  );

  // Vectors

  typedef struct {
    ingress_pixel_t pixel;
    logic [11:0]    hue;
    logic [11:0]    chroma;
  } vector_t;

  typedef struct {
    vector_t vector;
    longint  entered;
  } flight_t;

  vector_t     vectors [$];
  flight_t     flight [$];
  logic [23:0] sweep_expected [SWEEP_SIZE];
  bit          sweep = 1'b0;
  int          total = 0;
  int          stall_percent = 20;
  int          gap_percent = 10;

  function automatic vector_t vector_at(int index);
    vector_t result;
    if (sweep) begin
      result.pixel = '{tuser: 1'(index), tlast: 1'(index >> 3), lane: 2'(index >> 5),
                       i: 12'(index * 7), ct: 12'(index >> 12), cp: 12'(index)};
      {result.hue, result.chroma} = sweep_expected[index];
    end else begin
      result = vectors[index];
    end
    return result;
  endfunction

  task automatic read_vectors(string path);
    int file;
    int count;
    int unsigned fields [8];
    vector_t vector;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h\n", fields[0], fields[1], fields[2],
                      fields[3], fields[4], fields[5], fields[6], fields[7]);
      if (count != 8) break;
      vector.pixel = '{tuser: 1'(fields[0]), tlast: 1'(fields[1]), lane: 2'(fields[2]),
                       i: 12'(fields[3]), ct: 12'(fields[4]), cp: 12'(fields[5])};
      vector.hue = 12'(fields[6]);
      vector.chroma = 12'(fields[7]);
      vectors.push_back(vector);
    end
    $fclose(file);
  endtask

  // Checker

  longint advances = 0;
  int     accepted = 0;
  int     checked = 0;
  int     failed = 0;

  always @(posedge clk) begin
    if (reset) begin
      flight.delete();
    end else begin
      if (advance && out_valid) begin
        if (flight.size() == 0) begin
          failed++;
          $display("MISMATCH output with no pixel in flight");
        end else begin
          flight_t entry;
          polar_pixel_t expected;
          entry = flight.pop_front();
          expected = '{tuser: entry.vector.pixel.tuser, tlast: entry.vector.pixel.tlast,
                       lane: entry.vector.pixel.lane, i: entry.vector.pixel.i,
                       ct: entry.vector.pixel.ct, cp: entry.vector.pixel.cp,
                       hue: entry.vector.hue, chroma: entry.vector.chroma};
          checked++;
          if (out !== expected || advances - entry.entered != LATENCY) begin
            failed++;
            if (failed <= 10) begin
              $display("MISMATCH ct %0d cp %0d: hue %0d chroma %0d, expected %0d %0d, latency %0d",
                     expected.ct, expected.cp, out.hue, out.chroma, expected.hue,
                     expected.chroma, advances - entry.entered);
            end
          end
        end
      end
      if (advance && in_valid) begin
        flight.push_back('{vector: vector_at(accepted % total), entered: advances});
        accepted++;
      end
      if (advance) begin
        advances++;
      end
    end
  end

  // Stalls

  // The testbench drives every input on the falling edge. The simulator can clock the
  // registers behind clock gates after it has applied changes made at the rising edge.

  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      advance <= 1'b0;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(999) < 5) begin
      advance <= 1'b0;
      stall_left <= $urandom_range(30);
    end else begin
      advance <= ($urandom_range(99) >= stall_percent);
    end
  end

  // Stimulus

  initial begin
    string path;
    int    presented;
    int    timeout;

    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    if ($value$plusargs("sweep=%s", path)) begin
      sweep = 1'b1;
      $readmemh(path, sweep_expected);
      total = SWEEP_SIZE;
    end else if ($value$plusargs("vectors=%s", path)) begin
      read_vectors(path);
      total = vectors.size();
    end else begin
      $fatal(1, "no +vectors or +sweep given");
    end
    if (total == 0) $fatal(1, "no vectors read");

    repeat (4) @(negedge clk);
    reset <= 1'b0;

    // Main run
    presented = 0;
    while (presented < total || in_valid) begin
      @(negedge clk);
      if (advance) begin
        if (in_valid) presented++;
        if (presented < total && $urandom_range(99) >= gap_percent) begin
          in_valid <= 1'b1;
          in <= vector_at(presented).pixel;
        end else begin
          in_valid <= 1'b0;
        end
      end
    end

    timeout = 0;
    while (flight.size() != 0 && timeout < 10000) begin
      @(negedge clk);
      timeout++;
    end
    if (flight.size() != 0) begin
      failed++;
      $display("MISMATCH %0d pixels never left", flight.size());
    end

    // Reset with pixels in flight
    for (int n = 0; n < 5; n++) begin
      @(negedge clk);
      in_valid <= 1'b1;
      in <= vector_at(n).pixel;
    end
    @(negedge clk);
    in_valid <= 1'b0;
    reset <= 1'b1;
    repeat (2) @(negedge clk);
    reset <= 1'b0;
    repeat (LATENCY + 4) begin
      @(negedge clk);
      if (out_valid) begin
        failed++;
        $display("MISMATCH output valid after reset");
      end
    end

    $display("cordic: %0d vectors, %0d checked, %0d mismatches", total, checked, failed);
    if (failed != 0 || checked != total) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
