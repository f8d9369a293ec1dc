--- a/rtl/correction.sv
+++ b/rtl/correction.sv
@@ -38,6 +38,8 @@
 );
 
   localparam int DEPTH = 6;
+  localparam int TAG_ACCUM = 0;
+  localparam int TAG_VOID = 3;
 
   /* verilator lint_off UNUSEDSIGNAL */
   logic unused_scan_en;
@@ -298,11 +300,17 @@
   end
 
   // Clip pulse with the corrected pair
+  // Only a pair that the Stokes unit adds to an image reports a clip: its frame is accumulated and not void
+  // (a void first frame writes zeros). The tag is the frame's for every pair, so the pulse keeps its cycle.
+  logic clip_counted;
+
+  assign clip_counted = step_tag[DEPTH-1][TAG_ACCUM] && !step_tag[DEPTH-1][TAG_VOID];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       clipped <= 1'b0;
     end else begin
-      clipped <= step_valid[DEPTH-1] && lane_clip != '0;
+      clipped <= step_valid[DEPTH-1] && clip_counted && lane_clip != '0;
     end
   end
 
--- a/rtl/stokes.sv
+++ b/rtl/stokes.sv
@@ -71,6 +71,13 @@
     end
   end
 
+  // Every pair of a frame carries the frame's tag, on which the correction's clip report relies
+  always_ff @(posedge clk) begin
+    if (!rst && in_valid && !in_sof) begin
+      assert (in_tag == frame_tag);
+    end
+  end
+
   pair_t arrive_pair;
 
   assign arrive_pair.eof   = in_eof;
