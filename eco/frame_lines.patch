diff --git a/model/gmc_model.py b/model/gmc_model.py
index 27f278b..ed51b25 100644
--- a/model/gmc_model.py
+++ b/model/gmc_model.py
@@ -330,12 +330,21 @@ class Block:
         self.frames = []
         self.complete_count = 0
         self.pending_table = None
+        self.lines_written = False
         self.reset()
 
     def set_register(self, name, value):
         if name not in REGISTER_WIDTHS:
             raise KeyError(name)
         self.registers[name] = value & ((1 << REGISTER_WIDTHS[name]) - 1)
+        # any write to FRAME_LINES makes the next frame a scene cut
+        if name == "FRAME_LINES":
+            self.lines_written = True
+
+    def configuration_reset(self):
+        # every register back to its reset value; counts as a FRAME_LINES write
+        self.registers = dict(REGISTER_DEFAULTS)
+        self.lines_written = True
 
     def set_table(self, table):
         # a window requested in mid-frame opens at the frame's end
@@ -361,6 +370,9 @@ class Block:
     def _start_frame(self):
         self._apply_table()
         self.in_frame = True
+        if self.lines_written:
+            self.prev_valid = False
+            self.lines_written = False
         self.frame_lines = self.registers["FRAME_LINES"]
         self.line = 0
         self.column = 0
diff --git a/model/test_gmc_model.py b/model/test_gmc_model.py
index d11c227..734de9a 100644
--- a/model/test_gmc_model.py
+++ b/model/test_gmc_model.py
@@ -320,3 +320,50 @@ def test_focus_sampled_at_update_and_reset(smooth):
     assert block.focus == 3000
     assert block.strengths == [9] * 16
     assert not block.prev_valid
+
+
+def test_frame_lines_write_makes_next_frame_a_cut(smooth):
+    block = gmc.Block(smooth, {"FRAME_LINES": 2, "CUT_LEVEL": 0xFFFFFFFF})
+    frame(block, 2, 4, grey(1000))
+    frame(block, 2, 4, grey(1000))
+    assert block.frames[-1]["cut"] is False
+
+    # a write in mid-frame applies to the next frame, even with the same value
+    block.push(gmc.join(1000, 2048, 2048), True, False)
+    block.set_register("FRAME_LINES", 2)
+    block.set_register("FRAME_LINES", 2)
+    for _ in range(7):
+        block.push(gmc.join(1000, 2048, 2048), False, block.column == 3)
+    assert block.frames[-1]["cut"] is False and block.prev_valid
+
+    frame(block, 2, 4, grey(1000))
+    assert block.frames[-1]["cut"] is True and block.frames[-1]["frame_diff"] == 0
+    frame(block, 2, 4, grey(1000))
+    assert block.frames[-1]["cut"] is False
+
+
+def test_raised_frame_lines_never_reads_stale_rows(smooth):
+    block = gmc.Block(smooth, {"FRAME_LINES": 200, "CUT_LEVEL": 0xFFFFFFFF})
+    frame(block, 200, 1, grey(1000))
+    frame(block, 200, 1, grey(3000))
+    block.set_register("FRAME_LINES", 100)
+    frame(block, 100, 1, grey(1000))
+    frame(block, 100, 1, grey(1000))
+    block.set_register("FRAME_LINES", 200)
+    frame(block, 200, 1, grey(1000))
+    raised = block.frames[-1]
+    assert raised["cut"] is True and raised["frame_diff"] == 0
+    frame(block, 200, 1, grey(1000))
+    assert block.frames[-1]["cut"] is False and block.frames[-1]["block_diff"] == 0
+
+
+def test_configuration_reset_counts_as_a_write(smooth):
+    block = gmc.Block(smooth, {"CUT_LEVEL": 0xFFFFFFFF})
+    frame(block, 2160, 1, grey(1000))
+    frame(block, 2160, 1, grey(1000))
+    assert block.frames[-1]["cut"] is False
+    block.set_register("FOCUS", 1000)
+    block.configuration_reset()
+    assert block.registers["FRAME_LINES"] == 2160 and block.registers["FOCUS"] == 2048
+    frame(block, 2160, 1, grey(1000))
+    assert block.frames[-1]["cut"] is True
diff --git a/rtl/gmc_control.sv b/rtl/gmc_control.sv
index 02fea02..47ae3ae 100644
--- a/rtl/gmc_control.sv
+++ b/rtl/gmc_control.sv
@@ -35,6 +35,7 @@ module gmc_control
   input  logic [31:0]       diff_gate,
   input  logic [31:0]       cut_level,
   input  logic [4:0]        excess_shift,
+  input  logic              frame_lines_write,
   input  logic              window_request,
   input  logic              window_commit,
   input  logic              table_write_request,
@@ -48,6 +49,7 @@ module gmc_control
   output logic [15:0][31:0] excess,
   output logic [15:0][7:0]  strength,
   output logic              prev_valid,
+  output logic              predecessor_lost,
   output logic              frame_held,
   output logic [15:0]       frame_count,
 
@@ -90,6 +92,24 @@ module gmc_control
     end
   end
 
+  // FRAME_LINES written since the last frame start
+  // The write decode is high in the cfg_clk cycle before the register changes, so the flag
+  // is set once the decode has fallen. The configuration reset returns FRAME_LINES to 2160
+  // and holds the flag set. Neither flop is reset: rst_n makes the next frame a cut anyway.
+  logic lines_write_seen;
+  logic lines_written;
+  logic frame_first;
+
+  assign frame_first = admit & ~frame_started;
+
+  always_ff @(posedge clk) begin
+    lines_write_seen <= frame_lines_write;
+    lines_written    <= (lines_write_seen & ~frame_lines_write) | cfg_reset
+                      | (lines_written & ~frame_first);
+  end
+
+  assign predecessor_lost = frame_first & lines_written;
+
   // Frame results and filter settings, sampled when a complete frame is done
   logic        sample;
   logic        sample_clk;
diff --git a/rtl/gmc_regs.sv b/rtl/gmc_regs.sv
index b080acd..9749241 100644
--- a/rtl/gmc_regs.sv
+++ b/rtl/gmc_regs.sv
@@ -38,6 +38,7 @@ module gmc_regs (
   output logic [31:0]         diff_gate,
   output logic [31:0]         cut_level,
   output logic [4:0]          excess_shift,
+  output logic                frame_lines_write,
 
   // Table window and row writes
   output logic                window_request,
@@ -152,7 +153,8 @@ module gmc_regs (
   assign alpha_still  = alpha_word[7:0];
   assign alpha_motion = alpha_word[15:8];
 
-  assign row_start = write_start & (aw_word == ADDR_TABLE_DATA_HI);
+  assign row_start         = write_start & (aw_word == ADDR_TABLE_DATA_HI);
+  assign frame_lines_write = write_start & (aw_word == ADDR_FRAME_LINES);
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/gmc_stats.sv b/rtl/gmc_stats.sv
index 8d5908a..7e8fd42 100644
--- a/rtl/gmc_stats.sv
+++ b/rtl/gmc_stats.sv
@@ -15,6 +15,7 @@ module gmc_stats
   input  lane_result_t      in,
   input  logic              frame_end,
   input  logic              frame_abort,
+  input  logic              predecessor_lost,
   output logic              frame_done,
   output logic              prev_valid,
   output logic [15:0][31:0] excess_sum,
@@ -494,9 +495,13 @@ module gmc_stats
         abort_pending <= 1'b0;
       end
       if (frame_done) begin
-        prev_valid   <= done_complete;
         current_bank <= ~current_bank;
       end
+      if (predecessor_lost) begin
+        prev_valid <= 1'b0;
+      end else if (frame_done) begin
+        prev_valid <= done_complete;
+      end
     end
   end
 
diff --git a/rtl/vence_gmc.sv b/rtl/vence_gmc.sv
index 1db67c9..5b91c62 100644
--- a/rtl/vence_gmc.sv
+++ b/rtl/vence_gmc.sv
@@ -80,6 +80,7 @@ module vence_gmc
   logic [31:0]       diff_gate;
   logic [31:0]       cut_level;
   logic [4:0]        excess_shift;
+  logic              frame_lines_write;
   logic              window_request;
   logic              window_commit;
   logic              window_open;
@@ -124,6 +125,7 @@ module vence_gmc
     .diff_gate           (diff_gate),
     .cut_level           (cut_level),
     .excess_shift        (excess_shift),
+    .frame_lines_write   (frame_lines_write),
     .window_request      (window_request),
     .window_commit       (window_commit),
     .window_open         (window_open),
@@ -150,6 +152,7 @@ module vence_gmc
   logic              hold_request;
   logic              frame_end;
   logic              frame_abort;
+  logic              predecessor_lost;
   logic              frame_done;
   logic              stats_prev_valid;
   logic [15:0][31:0] stats_excess;
@@ -182,6 +185,7 @@ module vence_gmc
     .diff_gate           (diff_gate),
     .cut_level           (cut_level),
     .excess_shift        (excess_shift),
+    .frame_lines_write   (frame_lines_write),
     .window_request      (window_request),
     .window_commit       (window_commit),
     .table_write_request (table_write_request),
@@ -194,24 +198,26 @@ module vence_gmc
     .excess              (excess),
     .strength            (strength),
     .prev_valid          (prev_valid),
+    .predecessor_lost    (predecessor_lost),
     .frame_held          (frame_held),
     .frame_count         (frame_count),
     .bcast_out           (bcast)
   );
 
   gmc_stats u_stats (
-    .clk         (clk),
-    .reset       (clk_reset),
-    .advance     (advance),
-    .test_enable (test_enable),
-    .in_valid    (merge_valid),
-    .in          (merge_result),
-    .frame_end   (frame_end),
-    .frame_abort (frame_abort),
-    .frame_done  (frame_done),
-    .prev_valid  (stats_prev_valid),
-    .excess_sum  (stats_excess),
-    .block_diff  (stats_block_diff)
+    .clk              (clk),
+    .reset            (clk_reset),
+    .advance          (advance),
+    .test_enable      (test_enable),
+    .in_valid         (merge_valid),
+    .in               (merge_result),
+    .frame_end        (frame_end),
+    .frame_abort      (frame_abort),
+    .predecessor_lost (predecessor_lost),
+    .frame_done       (frame_done),
+    .prev_valid       (stats_prev_valid),
+    .excess_sum       (stats_excess),
+    .block_diff       (stats_block_diff)
   );
 
   // Ingress and CORDIC
diff --git a/tb/vence_gmc_tb.sv b/tb/vence_gmc_tb.sv
index 668b06c..6dfc223 100644
--- a/tb/vence_gmc_tb.sv
+++ b/tb/vence_gmc_tb.sv
@@ -29,6 +29,8 @@ module vence_gmc_tb;
   localparam int REQUIRE = 22;
   localparam int CFG_CLOCK = 23;
   localparam int TEST = 24;
+  localparam int TIMED_WRITE = 25;
+  localparam int TIMED_READ = 26;
 
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
@@ -47,7 +49,7 @@ module vence_gmc_tb;
   localparam int CFG_STOP = 1;
   localparam int CFG_HIGH = 2;
 
-  localparam int PIXEL_MAX = 32768;
+  localparam int PIXEL_MAX = 65536;
   localparam int COMMAND_WORDS = 16384;
   localparam int TABLE_WORDS = 1024;
   localparam int MEASURE_MAX = 16;
@@ -61,6 +63,15 @@ module vence_gmc_tb;
   localparam int TABLE_DATA_LO = 'h034;
   localparam int TABLE_DATA_HI = 'h038;
 
+  localparam int CALENDAR = 25;
+  localparam int CALENDAR_IDLE = 5;
+  localparam int CALENDAR_MARGIN = 2;
+
+  localparam int TIMED_IDLE = 0;
+  localparam int TIMED_ARMED = 1;
+  localparam int TIMED_PLANNED = 2;
+  localparam int TIMED_STARTED = 3;
+
   localparam int WAIT_LIMIT = 60000;
   localparam int AXI_LIMIT = 4000;
   localparam int RUN_LIMIT = 1500000;
@@ -270,6 +281,32 @@ module vence_gmc_tb;
   int          pulse_count [2][2][2];
   int          first_access [2];
 
+  // write or read timed against a held frame start
+  int          held_pixel;
+  int          release_cycle;
+  int          timed_state;
+  int          timed_kind;
+  logic [11:0] timed_address;
+  logic [31:0] timed_data;
+  logic [31:0] timed_mask;
+  int          timed_offset;
+  int          timed_latency;
+  int          timed_start;
+  int          timed_effect;
+  int          write_drive_cycle;
+  int          write_effect_cycle;
+  int          write_latency;
+  int          read_drive_cycle;
+  int          read_valid_cycle;
+  int          read_latency [int];
+  int          cfg_sample_cycle;
+
+  // calendar phase, from the edges of s_axis_tready
+  bit          last_tready;
+  int          ready_fall;
+  int          ready_rise;
+  int          ready_period;
+
   // throughput windows
   int          measure_first [MEASURE_MAX];
   int          measure_count [MEASURE_MAX];
@@ -318,6 +355,7 @@ module vence_gmc_tb;
 
   always begin
     @(negedge clk);
+    plan_timed();
     drive_stream();
     drive_ready();
     if (cfg_rose || cfg_stopped()) begin
@@ -381,7 +419,7 @@ module vence_gmc_tb;
       presenting = 0;
     end else if (!presenting && gap_left > 0) begin
       gap_left = gap_left - 1;
-    end else if (!presenting && feed_index < feed_end) begin
+    end else if (!presenting && feed_index < feed_end && (feed_index != held_pixel || cycle == release_cycle)) begin
       presenting = 1;
     end
 
@@ -394,6 +432,39 @@ module vence_gmc_tb;
     end
   endtask
 
+  // The held first pixel is accepted inside the calendar's admitting run, and the transfer starts at
+  // the cfg_clk edge that makes it take effect (bvalid or rvalid rising) timed_offset cycles earlier.
+  // Its latency is the one measured on the last write, or the last read of the same register, so the
+  // realized offset is checked when both have happened.
+  task automatic plan_timed();
+    int position;
+    int start;
+    if (timed_state == TIMED_PLANNED && cycle > timed_start) begin
+      fail("timed transfer missed its start");
+    end
+    if (timed_state != TIMED_ARMED || feed_index != held_pixel || presenting) begin
+      return;
+    end
+
+    // a full calendar period seen, with tready low for nothing else
+    if (ready_period != CALENDAR || ready_rise - ready_fall != CALENDAR_IDLE) begin
+      return;
+    end
+
+    for (int at = cycle + 1; at < cycle + 4 * CALENDAR + 32; at++) begin
+      position = (at - ready_fall) % CALENDAR;
+      start = at - timed_offset - timed_latency;
+      if (position >= CALENDAR_IDLE + CALENDAR_MARGIN && position < CALENDAR - CALENDAR_MARGIN && start > cycle &&
+          (start - cfg_sample_cycle) % 2 == 1) begin
+        release_cycle = at;
+        timed_start = start;
+        timed_effect = start + timed_latency;
+        timed_state = TIMED_PLANNED;
+        break;
+      end
+    end
+  endtask
+
   // Output receiver
 
   task automatic drive_ready();
@@ -433,6 +504,16 @@ module vence_gmc_tb;
     logic [37:0] beat;
     logic [37:0] expected;
 
+    if (s_axis_tready != last_tready) begin
+      if (s_axis_tready) begin
+        ready_rise = cycle;
+      end else begin
+        ready_period = cycle - ready_fall;
+        ready_fall = cycle;
+      end
+    end
+    last_tready = s_axis_tready;
+
     if (!rst_n && !clk_in_reset) begin
       clk_in_reset = 1;
       clk_fall = cycle;
@@ -520,7 +601,41 @@ module vence_gmc_tb;
       return;
     end
 
+    if (timed_state == TIMED_PLANNED && cycle == timed_start) begin
+      if (write_busy || read_busy) begin
+        fail("AXI4-Lite slot busy at the start of a timed transfer");
+      end
+      if (timed_kind == TIMED_WRITE) begin
+        write_address = timed_address;
+        write_data = timed_data;
+        write_strobe = timed_mask[3:0];
+        write_allowed = 'b0001;
+        write_order = 0;
+        write_delay = 0;
+        write_ready_delay = 0;
+        write_aw_done = 0;
+        write_w_done = 0;
+        write_age = 0;
+        write_b_wait = 0;
+        write_busy = 1;
+      end else begin
+        read_address = timed_address;
+        read_expect = timed_data;
+        read_mask = timed_mask;
+        read_start_delay = 0;
+        read_ready_delay = 0;
+        read_ar_done = 0;
+        read_age = 0;
+        read_r_wait = 0;
+        read_busy = 1;
+      end
+      timed_state = TIMED_STARTED;
+    end
+
     if (write_busy) begin
+      if (write_age == 0) begin
+        write_drive_cycle = cycle;
+      end
       s_axil_awvalid = !write_aw_done && (write_order != 2 || write_age >= write_delay);
       s_axil_wvalid = !write_w_done && (write_order != 1 || write_age >= write_delay);
       s_axil_bready = write_aw_done && write_w_done && write_b_wait >= write_ready_delay;
@@ -532,6 +647,9 @@ module vence_gmc_tb;
     end
 
     if (read_busy) begin
+      if (read_age == read_start_delay) begin
+        read_drive_cycle = cycle;
+      end
       s_axil_arvalid = !read_ar_done && read_age >= read_start_delay;
       s_axil_rready = read_ar_done && read_r_wait >= read_ready_delay;
       read_age = read_age + 1;
@@ -551,6 +669,7 @@ module vence_gmc_tb;
     bit quiet;
     logic [33:0] rbeat;
 
+    cfg_sample_cycle = cycle;
     if (!s_axil_aresetn && !cfg_in_reset) begin
       cfg_in_reset = 1;
       cfg_fall = cfg_cycle;
@@ -597,6 +716,13 @@ module vence_gmc_tb;
     end
 
     if (write_busy && s_axil_aresetn) begin
+      // bvalid rose, and so the write took effect, at the cfg_clk edge before this sample
+      if (s_axil_bvalid && !last_bvalid && !test_mode && cfg_control == CFG_RUN) begin
+        write_effect_cycle = cycle - 2;
+        if (write_order == 0) begin
+          write_latency = write_effect_cycle - write_drive_cycle;
+        end
+      end
       if (s_axil_awvalid && s_axil_awready) begin
         write_aw_done = 1;
       end
@@ -625,6 +751,10 @@ module vence_gmc_tb;
     end
 
     if (read_busy && s_axil_aresetn) begin
+      if (s_axil_rvalid && !last_rvalid && !test_mode && cfg_control == CFG_RUN) begin
+        read_valid_cycle = cycle - 2;
+        read_latency[read_address] = read_valid_cycle - read_drive_cycle;
+      end
       if (s_axil_arvalid && s_axil_arready) begin
         read_ar_done = 1;
         read_ar_cycle = cfg_cycle;
@@ -936,6 +1066,77 @@ module vence_gmc_tb;
     end
   endtask
 
+  // Timed transfers
+
+  // A held pixel that cuts a frame short waits in the skid from its acceptance until s_axis_tready
+  // rises again, and the frame starts at that edge. With waits set, the transfer must take effect
+  // inside that wait, at least one cycle before the frame starts.
+  task automatic timed_transfer(input int kind, input int pixel, input logic [11:0] address, input logic [31:0] data,
+                                input logic [31:0] mask, input int offset, input bit waits);
+    string name;
+    string field;
+    int start;
+    int effect;
+    int realized;
+    int admitted;
+    name = "write";
+    field = "strobe";
+    if (kind == TIMED_READ) begin
+      name = "read";
+      field = "mask";
+    end
+    wait_idle();
+    if (held_pixel != pixel) begin
+      fail($sformatf("timed %s: pixel %0d is not held", name, pixel));
+    end
+    if (test_mode || cfg_control != CFG_RUN ||
+        (kind == TIMED_WRITE ? write_latency < 0 : !read_latency.exists(address))) begin
+      fail($sformatf("timed %s: no latency measured with cfg_clk running", name));
+    end
+    timed_kind = kind;
+    timed_address = address;
+    timed_data = data;
+    timed_mask = mask;
+    timed_offset = offset;
+    timed_latency = kind == TIMED_WRITE ? write_latency : read_latency[address];
+    release_cycle = -1;
+    timed_state = TIMED_ARMED;
+
+    start = cycle;
+    while (timed_state != TIMED_STARTED || write_busy || read_busy || !accepted[pixel]) begin
+      @(negedge clk);
+      if (cycle - start > WAIT_LIMIT) begin
+        fail($sformatf("watchdog: timed %s of 0x%03h never made (pixel %0d)", name, address, pixel));
+      end
+    end
+    effect = kind == TIMED_WRITE ? write_effect_cycle : read_valid_cycle;
+    realized = accept_cycle[pixel] - effect;
+    $display("%s 0x%03h = 0x%08h %s %0h at cycle %0d, frame at pixel %0d accepted at cycle %0d: offset %0d", name,
+             address, data, field, mask, effect, pixel, accept_cycle[pixel], realized);
+    if (realized != offset || effect != timed_effect) begin
+      fail($sformatf("timed %s: offset %0d made as %0d (at cycle %0d, planned %0d)", name, offset, realized, effect,
+                     timed_effect));
+    end
+
+    // tready rises one sample after the edge that admits the waiting pixel
+    if (waits) begin
+      while (ready_rise <= accept_cycle[pixel]) begin
+        @(negedge clk);
+        if (cycle - start > WAIT_LIMIT) begin
+          fail($sformatf("watchdog: pixel %0d never admitted", pixel));
+        end
+      end
+      admitted = ready_rise - 1;
+      $display("pixel %0d admitted at cycle %0d, %0d cycles after the %s", pixel, admitted,
+               admitted - effect, name);
+      if (ready_rise - ready_fall <= CALENDAR_IDLE || effect >= admitted) begin
+        fail($sformatf("timed %s: pixel %0d did not wait in the skid until after cycle %0d", name, pixel, effect));
+      end
+    end
+    timed_state = TIMED_IDLE;
+    held_pixel = -1;
+  endtask
+
   // Figures
 
   task automatic report_figures();
@@ -1089,6 +1290,12 @@ module vence_gmc_tb;
           end
         end
         QUEUE: begin
+          if (flags[0]) begin
+            if (held_pixel >= 0) begin
+              fail("a second frame held for a timed write");
+            end
+            held_pixel = first;
+          end
           queue_first.push_back(first);
           queue_count.push_back(second);
           queue_gap.push_back(third);
@@ -1209,6 +1416,12 @@ module vence_gmc_tb;
           @(negedge clk);
           test_mode = first[0];
         end
+        TIMED_WRITE: begin
+          timed_transfer(TIMED_WRITE, first, third[11:0], second, third[15:12], int'($signed(third[23:16])), flags[0]);
+        end
+        TIMED_READ: begin
+          timed_transfer(TIMED_READ, first, flags[19:8], second, third, int'($signed(flags[7:0])), 0);
+        end
         default: begin
           fail($sformatf("unknown command %0d", code));
         end
@@ -1268,6 +1481,25 @@ module vence_gmc_tb;
     axi_outputs = '0;
     measures = 0;
     write_response = 0;
+    held_pixel = -1;
+    release_cycle = -1;
+    timed_state = TIMED_IDLE;
+    timed_kind = TIMED_WRITE;
+    timed_mask = 0;
+    timed_offset = 0;
+    timed_latency = 0;
+    timed_start = 0;
+    timed_effect = 0;
+    write_drive_cycle = 0;
+    write_effect_cycle = 0;
+    write_latency = -1;
+    read_drive_cycle = 0;
+    read_valid_cycle = 0;
+    cfg_sample_cycle = 0;
+    last_tready = 0;
+    ready_fall = 0;
+    ready_rise = 0;
+    ready_period = 0;
     for (int pin = 0; pin < 2; pin++) begin
       pulse_start[pin] = 0;
       pulse_phase[pin] = 0;
@@ -1312,9 +1544,9 @@ module vence_gmc_tb;
     if ($value$plusargs("seed=%d", random_state)) begin
       random_state = random_state * 32'h9E3779B1 + 32'h2545F491;
     end
-    $readmemh($sformatf("tests/cases/%s.cmd", test), command_memory);
-    $readmemh($sformatf("tests/cases/%s.pix", test), pixel_memory);
-    $readmemh("tests/cases/tables.hex", table_memory);
+    $readmemh($sformatf("build/vence_gmc_eco/src/tests/cases/%s.cmd", test), command_memory);
+    $readmemh($sformatf("build/vence_gmc_eco/src/tests/cases/%s.pix", test), pixel_memory);
+    $readmemh("build/vence_gmc_eco/src/tests/cases/tables.hex", table_memory);
 
     repeat (16) @(negedge clk);
     rst_n = 1;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 6259dee..efe530b 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -101,6 +101,8 @@ CHECK_ROW = 21
 REQUIRE = 22
 CFG_CLOCK = 23
 TEST = 24
+TIMED_WRITE = 25
+TIMED_READ = 26
 
 OKAY = 1 << 0
 SLVERR = 1 << 2
@@ -270,6 +272,10 @@ class Case:
     def model_reset(self):
         self.at(self.position, ("reset",))
 
+    def configuration_reset(self, position=None):
+        self.registers = dict(RESET_VALUES)
+        self.at(self.position if position is None else position, ("configuration",))
+
     def set_table(self, table_id, position=None):
         self.at(self.position if position is None else position, ("table", table_id))
 
@@ -283,16 +289,38 @@ class Case:
         if model and responses == OKAY:
             self.note_write(address, data, strobe, position)
 
+    def merged(self, address, data, strobe=0xF):
+        byte_mask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
+        return ((self.registers[address] & ~byte_mask) | (data & byte_mask)) & WRITABLE_MASKS[address]
+
     def note_write(self, address, data, strobe=0xF, position=None):
         if address not in WRITABLE_MASKS:
             return
-        byte_mask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
-        old = self.registers[address]
-        value = ((old & ~byte_mask) | (data & byte_mask)) & WRITABLE_MASKS[address]
+        value = self.merged(address, data, strobe)
         self.registers[address] = value
         if address in MODEL_REGISTERS or address == ALPHA:
             self.at(self.position if position is None else position, ("register", address, value))
 
+    def timed_write(self, address, data, first, offset, strobe=0xF, waits=False):
+        # Takes effect `offset` clk cycles before the held pixel `first` is accepted, so the
+        # model sees it before that pixel only if the frame starts at least one cycle later.
+        # A pixel that cuts a frame short waits in the skid, and its frame starts only when it
+        # leaves, so a write in that wait comes before it. The bench checks that it does.
+        self.command(TIMED_WRITE, first, data, address | strobe << 12 | (offset & 0xFF) << 16,
+                     flags=int(waits))
+        self.note_write(address, data, strobe, first if offset >= 1 or waits else first + 1)
+
+    def timed_status(self, name, first, offset):
+        # STATUS read whose rvalid rises `offset` clk cycles before the held pixel `first` is
+        # accepted, against the model state `name`
+        mask = 0xFFFF0007
+
+        def commands(case):
+            state = case.states[name]
+            status = int(state["prev_valid"]) | (state["count"] & 0xFFFF) << 16
+            return [(TIMED_READ | (offset & 0xFF) << 8 | STATUS << 16, first, status & mask, mask)]
+        self.later(commands)
+
     def read(self, address, expect, mask=0xFFFFFFFF, ready_delay=0, background=False):
         self.command(READ, address | (ready_delay << 16), expect & mask, mask, int(background))
 
@@ -307,7 +335,7 @@ class Case:
     # pixels
 
     def frame(self, scene, width, lines, gap=0, cut_after=None, exempt=2, measure=0,
-              measure_skip=0):
+              measure_skip=0, hold=False):
         first = self.position
         for y in range(lines):
             for x in range(width):
@@ -319,7 +347,7 @@ class Case:
                 continue
             break
         count = self.position - first
-        self.command(QUEUE, first, count, gap)
+        self.command(QUEUE, first, count, gap, flags=int(hold))
         if measure:
             self.command(MEASURE, first + measure_skip, count - measure_skip, measure)
         return first, count
@@ -336,7 +364,7 @@ class Case:
 
     def snapshot(self, name, position):
         # model state just after the pixel at position has been pushed
-        self.snapshot_points[position] = name
+        self.snapshot_points.setdefault(position, []).append(name)
 
     def check_readback(self, name, strengths=True, count=True, running=True):
         self.later(lambda case: case.readback(case.states[name], strengths, count, running))
@@ -368,6 +396,20 @@ class Case:
         self.later(lambda case: [(POLL, STATUS, (case.states[name]["count"] & 0xFFFF) << 16,
                                   0xFFFF0000)])
 
+    def check_running(self, name):
+        # previous-frame-valid and the strengths in use, early in a frame
+        def commands(case):
+            readback = case.readback(case.states[name], True, True, True)
+            return readback[:1] + readback[-4:]
+        self.later(commands)
+
+    def check_between(self, name, released=True):
+        # The last frame's results, read before the next frame starts. Strengths are read early
+        # in the next frame instead, where the set in use is defined.
+        mask = 0xFFFF0004 if released else 0xFFFF0000
+        self.later(lambda case: [(POLL, STATUS, (case.states[name]["count"] & 0xFFFF) << 16, mask)])
+        self.check_readback(name, strengths=False, running=False)
+
     def mode(self, ready, arrival=ARRIVE_CONTINUOUS, latency=LATENCY_OFF):
         self.command(MODE, ready, arrival, latency)
 
@@ -413,6 +455,8 @@ class Case:
                     model.reset()
                     last_complete = None
                     count_base = model.complete_count
+                elif action[0] == "configuration":
+                    model.configuration_reset()
                 elif action[0] == "table":
                     model.set_table(TABLES[action[1]])
                 elif action[0] == "register":
@@ -429,8 +473,8 @@ class Case:
             word_in = tuser << 37 | tlast << 36 | tdata
             word_out = out_user << 37 | out_last << 36 | out
             self.expected.append(int(exempt) << 79 | word_in << 38 | word_out)
-            if position in self.snapshot_points:
-                self.states[self.snapshot_points[position]] = state()
+            for name in self.snapshot_points.get(position, []):
+                self.states[name] = state()
         self.states["end"] = state() if model is not None else None
 
     def save(self):
@@ -595,9 +639,158 @@ def frames():
     case.command(WAIT_OUT, first)
     case.check_readback("edges")
     case.command(WAIT_OUT, first + count - 1)
+
+    frame_lines_changes(case)
+    frame_lines_in_skid(case)
+    status_at_cut(case)
     return case
 
 
+def frame_lines_changes(case):
+    # only a frame without a valid predecessor is a scene cut
+    case.write(CUT_LEVEL, 0x00FFFFFF)
+    case.write(EXCESS_SHIFT, 5)
+
+    # Narrow frames over 128 lines write block row 1. The raise after the shorter pair meets
+    # the row that the tall pair left in the other bank, and must not compare with it.
+    case.write(FRAME_LINES, 100)
+    plan = [(100, None), (100, 160), (160, None), (160, 100), (100, None), (100, 160), (160, None),
+            (160, 3)]
+    placed = []
+    for number, (lines, _) in enumerate(plan):
+        scene = Scene(520 + number, 1800 + 150 * (number % 3))
+        placed.append(case.frame(scene, 4, lines, gap=40 if number == 0 else 0))
+        case.snapshot(("tall", number), placed[-1][0])
+    for number, (_, change) in enumerate(plan):
+        first, count = placed[number]
+        case.command(WAIT_OUT, first)
+        if change is not None:
+            case.write(FRAME_LINES, change, position=first + 1)
+        if number > 0:
+            case.check_readback(("tall", number))
+    case.command(WAIT_OUT, first + count - 1)
+    case.snapshot("tall", first + count - 1)
+    case.check_between("tall")
+
+    # The cut after the last lowering, then one step for each write around a frame start. A step
+    # holds the frame's first pixel and writes at a chosen offset from its acceptance, so the
+    # frame samples the new value and is the cut only from offset 1 on. Otherwise the frame after
+    # it is, and is sent once the first one's results have been read.
+    width = 32
+    first, count = case.frame(Scene(530, 2000), width, 3)
+    case.command(WAIT_OUT, first + count - 1)
+    other = {3: 5, 5: 4, 4: 3}
+    steps = [(offset, None, "new", 0xF) for offset in range(-4, 5)]
+    steps += [(offset, None, "same", 0xF) for offset in (-1, 0, 1, 2)]
+    steps += [(1, None, "same", 0x0), (0, None, "same", 0x0), (1, None, 0xA5A50000, 0xE),
+              (-1, None, 0x5A5A5A00, 0x1)]
+    steps += [(1, "new", "new", 0xF), (0, "new", "new", 0xF), (-2, "same", "new", 0xF)]
+    for number, (offset, early, data, strobe) in enumerate(steps):
+        case.snapshot(("before", number), case.position - 1)
+        case.check_between(("before", number))
+
+        # two writes before one frame start
+        old = case.registers[FRAME_LINES]
+        if early is not None:
+            case.write(FRAME_LINES, old if early == "same" else other[old])
+        current = case.registers[FRAME_LINES]
+        if data == "same":
+            data = current
+        elif data == "new":
+            data = other[current]
+        else:
+            data |= current if strobe == 0xE else other[current]
+        after = case.merged(FRAME_LINES, data, strobe)
+
+        scene = Scene(531 + 2 * number, 1700 + 60 * (number % 7))
+        first, count = case.frame(scene, width, after if offset >= 1 else current, exempt=0, hold=True)
+        case.timed_write(FRAME_LINES, data, first, offset, strobe)
+        case.snapshot(("held", number), first + 8)
+        case.command(WAIT_IN, first + 8)
+        case.check_running(("held", number))
+        case.command(WAIT_OUT, first + count - 1)
+        if offset >= 1:
+            continue
+
+        case.snapshot(("after", number), first + count - 1)
+        case.check_between(("after", number))
+        first, count = case.frame(Scene(532 + 2 * number, 2200), width, after)
+        case.snapshot(("next", number), first + 8)
+        case.command(WAIT_IN, first + 8)
+        case.check_running(("next", number))
+        case.command(WAIT_OUT, first + count - 1)
+
+    case.snapshot("steps", case.position - 1)
+    case.check_between("steps")
+
+    # a frame that starts with no tuser, after a write in the frame before it
+    case.write(FRAME_LINES, 4)
+    first, count = case.frame(Scene(600, 2000), width, 4)
+    case.command(WAIT_OUT, first + count - 1)
+    case.snapshot("untagged", first + count - 1)
+    case.check_between("untagged")
+    first, count = case.frame(Scene(601, 2300), width, 8)
+    case.command(WAIT_IN, first + 20)
+    case.write(FRAME_LINES, 4, position=first + 21)
+    case.snapshot(("untagged", 1), first + 4 * width + 8)
+    case.command(WAIT_IN, first + 4 * width + 8)
+    case.check_running(("untagged", 1))
+    case.command(WAIT_OUT, first + count - 1)
+    case.snapshot(("untagged", 2), first + count - 1)
+    case.check_between(("untagged", 2))
+
+
+def frame_lines_in_skid(case):
+    # A tuser pixel that cuts a frame short waits in the skid until that frame has drained, and a
+    # write in the wait applies to the frame that the pixel starts. That frame is a cut anyway, so
+    # its line count and the frame after it, which is no cut, tell whether the write was taken.
+    width = 32
+    other = {3: 5, 5: 4, 4: 3}
+    for number, delay in enumerate((0, 1, 2, 31)):
+        case.snapshot(("skid before", number), case.position - 1)
+        case.check_between(("skid before", number))
+
+        current = case.registers[FRAME_LINES]
+        data = other[current]
+        case.frame(Scene(620 + 3 * number, 1900), width, current, cut_after=(1, 6))
+        first, count = case.frame(Scene(621 + 3 * number, 2100), width, data, hold=True)
+        case.timed_write(FRAME_LINES, data, first, -delay, waits=True)
+        case.snapshot(("skid", number), first + 8)
+        case.command(WAIT_IN, first + 8)
+        case.check_running(("skid", number))
+        case.command(WAIT_OUT, first + count - 1)
+
+        case.snapshot(("skid after", number), first + count - 1)
+        case.check_between(("skid after", number))
+        first, count = case.frame(Scene(622 + 3 * number, 2300), width, data)
+        case.snapshot(("skid next", number), first + 8)
+        case.command(WAIT_IN, first + 8)
+        case.check_running(("skid next", number))
+        case.command(WAIT_OUT, first + count - 1)
+
+    case.snapshot("skid", case.position - 1)
+    case.check_between("skid")
+
+
+def status_at_cut(case):
+    # STATUS[0] falls one cycle after a cut starts. A read whose rvalid rises one cycle after the
+    # start still returns the bit of the complete frame before it, and one at two cycles returns 0.
+    # The first write raises FRAME_LINES from 3 and the second leaves it at 5.
+    width = 32
+    for number, delay in enumerate((1, 2)):
+        case.write(FRAME_LINES, 5)
+        first, count = case.frame(Scene(640 + number, 2000), width, 5, exempt=0, hold=True)
+        case.snapshot(("cut", number, "before"), first - 1)
+        case.snapshot(("cut", number, "started"), first)
+        case.timed_status(("cut", number, "before" if delay == 1 else "started"), first, -delay)
+        case.snapshot(("cut", number), first + 8)
+        case.command(WAIT_IN, first + 8)
+        case.check_running(("cut", number))
+        case.command(WAIT_OUT, first + count - 1)
+        case.snapshot(("cut", number, "end"), first + count - 1)
+        case.check_between(("cut", number, "end"))
+
+
 def write_read_only(case):
     # read-only registers ignore writes, with OKAY
     for address in [ID, STATUS, FRAME_DIFF] + [EXCESS + 4 * s for s in range(SECTORS)] + \
@@ -827,10 +1020,10 @@ def reset_cfg():
     case.command(ASSERT, CFG_RESET)
     case.command(WAIT_CYCLES, 7)
     case.command(RELEASE, CFG_RESET)
+    case.configuration_reset(first0 + 901)
     case.read(ID, RESET_VALUES[ID])
-    case.registers = dict(RESET_VALUES)
     case.read(FRAME_LINES, 2160)
-    case.write(FRAME_LINES, 8, model=False)
+    case.write(FRAME_LINES, 8, position=first0 + 901)
     case.read(DIFF_GATE, RESET_VALUES[DIFF_GATE])
 
     # and again with a read outstanding, in the other phase
@@ -841,23 +1034,52 @@ def reset_cfg():
     case.command(ASSERT, CFG_RESET)
     case.command(WAIT_CYCLES, 7)
     case.command(RELEASE, CFG_RESET)
+    case.configuration_reset(first0 + 3001)
     case.read(TABLE_CTRL, 0, 0x7)
-    case.write(FRAME_LINES, 8, model=False)
+    case.write(FRAME_LINES, 8, position=first0 + 3001)
 
     # s_axil_aresetn alone in a table window closes it as if committed
     first2, count2 = case.frame(Scene(902, 2100), 1024, 8, gap=300)
     case.command(WAIT_IN, first1 + 2000)
     case.write(TABLE_CTRL, 1)
     case.poll(TABLE_CTRL, 0x2, 0x7)
+
+    # frame 1 follows the resets in frame 0, so it had no valid predecessor
+    case.snapshot("window", first2 - 1)
+    case.check_between("window", released=False)
+
     case.command(ROWS, 0, 0, 512, (OKAY << 4) | 1)
     case.command(WAIT_CYCLES, case.rng.randrange(300, 700))
     case.command(ASSERT, CFG_RESET)
     case.command(WAIT_CYCLES, 7)
     case.command(RELEASE, CFG_RESET)
-    case.write(FRAME_LINES, 8, model=False)
+    case.configuration_reset(first2)
+    case.write(FRAME_LINES, 8, position=first2)
     case.command(JOIN)
     case.read(TABLE_CTRL, 0, 0x7)
     case.command(WAIT_OUT, first2 + count2 - 1)
+
+    # and frame 2, released by the reset in the window
+    case.snapshot("last", first2 + count2 - 1)
+    case.check_between("last")
+
+    # frames of 2160 lines, the reset value, so that only the reset makes the cut
+    case.write(FRAME_LINES, 2160)
+    placed = [case.frame(Scene(903 + number, 2000 + 300 * number), 1, 2160, gap=40 if number == 0 else 0)
+              for number in range(3)]
+    (_, _), (first4, _), (first5, count5) = placed
+    case.snapshot("reset value", first4)
+    case.snapshot("reset alone", first5)
+    case.command(WAIT_OUT, first4)
+    case.check_readback("reset value")
+    case.command(WAIT_IN, first4 + 1000)
+    case.pulse(CFG_RESET, RESET_MINIMUM)
+    case.configuration_reset(first4 + 1001)
+    case.command(WAIT_OUT, first5)
+    case.check_readback("reset alone")
+    case.command(WAIT_OUT, first5 + count5 - 1)
+    case.snapshot("after reset", first5 + count5 - 1)
+    case.check_between("after reset")
     return case
 
 
@@ -917,6 +1139,9 @@ def reset_step(case, which, transfer, offset, seed):
         case.start_model(0)
     elif which == CLK_RESET:
         case.model_reset()
+    else:
+        # Every frame here is cut short, so it does not show which frame takes the cut.
+        case.configuration_reset()
     first = short_frame(case, seed + 1)
     if which & CFG_RESET:
         case.read(ID, RESET_VALUES[ID], background=True)
@@ -989,7 +1214,8 @@ def reset_both():
     case.command(WAIT_OUT, first1 + count1 - 1)
     case.command(WAIT_CYCLES, 400)
 
-    # two lines past the last block column, compared with the tall frame's words
+    # Two lines past the last block column. The write makes the first frame a cut, so the
+    # second one's difference, read at the end, is the one over the wide words.
     case.write(FRAME_LINES, 2)
     first2, count2 = case.frame(Scene(1102, 2100), 4000, 2, gap=10)
     first3, count3 = case.frame(Scene(1103, 2100), 4000, 2, gap=0)
@@ -1000,6 +1226,8 @@ def reset_both():
     case.command(WAIT_OUT, first3)
     case.check_readback("wider")
     case.command(WAIT_OUT, first3 + count3 - 1)
+    case.snapshot("widest", first3 + count3 - 1)
+    case.check_between("widest")
     return case
 
 
