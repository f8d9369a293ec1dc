--- a/tb/efi_slice_tb.sv
+++ b/tb/efi_slice_tb.sv
@@ -792,6 +792,7 @@
       need_stokes(frame, integration_set, mask_working);
     end
     key = frame >= 0 ? stokes_key(frame, integration_set < 0 ? 0 : integration_set, mask_working) : 0;
+    // Expect a clip from an accumulated frame that is not void. A set never written is taken not to clip.
     if (integration_known && !void_frame && frame >= 0
         && clip_table[integration_set][mask_working][frame]) begin
       expected_error[ERR_CLIP] = 1'b1;
--- a/tb/efi_slice_tb_tests.svh
+++ b/tb/efi_slice_tb_tests.svh
@@ -549,6 +549,17 @@
     finish_test();
   endtask
 
+  // Compare ERROR, and the bench model's CLIP, with the clip that frame 3 of set d must report
+  task automatic check_clip(bit clip, string frame);
+    logic [31:0] error;
+    check(expected_error[ERR_CLIP] == clip,
+          $sformatf("bench model gives CLIP = %b for frame 3 of set d %s", expected_error[ERR_CLIP], frame));
+    reg_read(ADDR_ERROR, error);
+    note($sformatf("error bits %h after frame 3 of set d %s", error, frame));
+    check(error == 32'(expected_error), $sformatf("ERROR = %h after frame 3 of set d %s, expected %h",
+                                                  error, frame, 32'(expected_error)));
+  endtask
+
   task automatic test_saturation();
     int frames = 517;
     logic [31:0] error;
@@ -579,6 +590,35 @@
     finish_test();
     check(expected_error[ERR_CLIP], "bench model expected no clip");
 
+    // Take frame 3 of set d while disabled and while waiting for a sync
+    need_set(SET_D);
+    clear_errors();
+    push_frame(3);
+    settle();
+    check_clip(1'b0, "taken while disabled");
+    write_enable(1'b1);
+    clear_errors();
+    push_frame(3);
+    settle();
+    check_clip(1'b0, "taken while waiting for a sync");
+
+    // Accumulate it in an integration of 3
+    clear_errors();
+    push_frame(3, BEATS, 1'b1);
+    push_frame(0);
+    push_frame(1);
+    settle();
+    check_clip(1'b1, "accumulated");
+
+    // Carry it whole in long frames, first and last of an integration
+    clear_errors();
+    push_frame(3, BEATS + 9, 1'b1);
+    push_frame(0);
+    push_frame(3, BEATS + 1);
+    settle();
+    check_clip(1'b0, "in void frames");
+    finish_test();
+
     // Reset the core at stepped delays behind frame 3. With set c the frame
     // never clips, so CLIP stays clear whatever the reset leaves in the
     // transforms.
