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
