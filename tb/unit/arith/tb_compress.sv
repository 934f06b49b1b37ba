// Unit testbench of gmc_compress against vectors from the reference model
`timescale 1ns / 1ps

module tb_compress;
  import gmc_pkg::*;

  localparam int LATENCY = 6;

  logic           clk = 1'b0;
  logic           reset = 1'b1;
  logic           advance = 1'b1;
  logic           in_valid = 1'b0;
  search_result_t in = '0;
  bcast_t         bcast_lane = '0;
  logic [11:0]    active_focus = '0;
  logic           out_valid;
  lane_result_t   out;

  always #0.5 clk = ~clk;

  gmc_compress u_dut (
    .clk          (clk),
    .reset        (reset),
    .advance      (advance),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in           (in),
    .bcast_lane   (bcast_lane),
    .active_focus (active_focus),
    .out_valid    (out_valid),
    .out          (out)
  );

  // Records: a parameter set ("S") or a pixel with its expected result ("P")

  typedef struct {
    bit             is_set;
    logic [7:0]     strength [16];
    logic [11:0]    focus;
    search_result_t pixel;
    lane_result_t   result;
  } record_t;

  typedef struct {
    lane_result_t result;
    longint       entered;
  } flight_t;

  record_t records [$];
  record_t pixels [$];
  flight_t flight [$];
  int      stall_percent = 20;
  int      gap_percent = 10;
  int      noise_percent = 3;

  task automatic read_records(string path);
    int file;
    int count;
    string kind;
    int unsigned fields [17];
    record_t record;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", kind);
      if (count != 1) break;
      record = '{default: '0};
      if (kind == "S") begin
        record.is_set = 1'b1;
        for (int n = 0; n < 17; n++) begin
          count = $fscanf(file, "%h", fields[n]);
        end
        for (int n = 0; n < 16; n++) begin
          record.strength[n] = 8'(fields[n]);
        end
        record.focus = 12'(fields[16]);
      end else if (kind == "P") begin
        for (int n = 0; n < 11; n++) begin
          count = $fscanf(file, "%h", fields[n]);
        end
        record.pixel = '{tuser: 1'(fields[0]), tlast: 1'(fields[1]), i: 12'(fields[2]),
                         ct: 12'(fields[3]), cp: 12'(fields[4]), sector: 4'(fields[5]),
                         boundary_position: 8'(fields[6])};
        record.result = '{tuser: 1'(fields[0]), tlast: 1'(fields[1]),
                          tdata: {12'(fields[7]), 12'(fields[8]), 12'(fields[9])},
                          i_in: 12'(fields[2]), sector: 4'(fields[5]), excess: 10'(fields[10])};
      end else begin
        $fatal(1, "unknown record %s", kind);
      end
      records.push_back(record);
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
          entry = flight.pop_front();
          checked++;
          if (out !== entry.result || advances - entry.entered != LATENCY) begin
            failed++;
            if (failed <= 10) begin
              $display("MISMATCH I %0d sector %0d: got %h excess %0d, expected %h excess %0d, latency %0d",
                     entry.result.i_in, entry.result.sector, out.tdata, out.excess,
                     entry.result.tdata, entry.result.excess, advances - entry.entered);
            end
          end
        end
      end
      if (advance && in_valid) begin
        flight.push_back('{result: pixels[accepted % pixels.size()].result, entered: advances});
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

  // Broadcast words

  task automatic broadcast(bcast_kind_t kind, int index, logic [59:0] data);
    bcast_lane <= '{valid: 1'b1, kind: kind, index: 9'(index), data: data};
    @(negedge clk);
    bcast_lane <= '0;
  endtask

  // The lane's engine loads its active focus from the same ACTIVATE word
  task automatic activate(logic [11:0] focus);
    bcast_lane <= '{valid: 1'b1, kind: BCAST_ACTIVATE, index: '0, data: '0};
    @(posedge clk);
    active_focus <= focus;
    @(negedge clk);
    bcast_lane <= '0;
  endtask

  // Shadow writes and table rows during traffic, which must not reach the active set
  task automatic noise();
    if ($urandom_range(99) < noise_percent) begin
      case ($urandom_range(2))
        0: bcast_lane <= '{valid: 1'b1, kind: BCAST_STRENGTH, index: 9'($urandom_range(15)),
                           data: 60'($urandom())};
        1: bcast_lane <= '{valid: 1'b1, kind: BCAST_FOCUS, index: '0, data: 60'($urandom())};
        default: bcast_lane <= '{valid: 1'b1, kind: BCAST_TABLE, index: 9'($urandom()),
                                 data: {28'($urandom()), 32'($urandom())}};
      endcase
    end else begin
      bcast_lane <= '0;
    end
  endtask

  // Present one pixel after a random gap and hold it until it is taken
  task automatic present(search_result_t pixel);
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
      noise();
    end
    in_valid <= 1'b1;
    in <= pixel;
    do begin
      @(negedge clk);
      noise();
    end while (!advance);
    in_valid <= 1'b0;
  endtask

  task automatic drain();
    int timeout;
    timeout = 0;
    while (flight.size() != 0 && timeout < 10000) begin
      @(negedge clk);
      bcast_lane <= '0;
      timeout++;
    end
    if (flight.size() != 0) begin
      failed++;
      $display("MISMATCH %0d pixels never left", flight.size());
    end
  endtask

  // Stimulus

  initial begin
    string path;
    int    sets;

    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("noise=%d", noise_percent));
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors given");
    read_records(path);
    foreach (records[n]) begin
      if (!records[n].is_set) pixels.push_back(records[n]);
    end
    if (pixels.size() == 0) $fatal(1, "no pixels read");

    repeat (4) @(negedge clk);
    reset <= 1'b0;

    // Main run: each set is broadcast and activated with the lane empty, as the controller does
    sets = 0;
    foreach (records[n]) begin
      if (records[n].is_set) begin
        drain();
        for (int sector = 0; sector < 16; sector++) begin
          broadcast(BCAST_STRENGTH, sector, 60'(records[n].strength[sector]));
        end
        broadcast(BCAST_FOCUS, 0, 60'(records[n].focus));
        activate(records[n].focus);
        sets++;
      end else begin
        present(records[n].pixel);
      end
    end
    drain();

    // Reset with pixels in flight
    for (int n = 0; n < 5; n++) begin
      @(negedge clk);
      in_valid <= 1'b1;
      in <= pixels[n].pixel;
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

    $display("compress: %0d parameter sets, %0d pixels, %0d checked, %0d mismatches",
             sets, pixels.size(), checked, failed);
    if (failed != 0 || checked != pixels.size()) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
