--- a/rtl/pdcch_config_sync.sv
+++ b/rtl/pdcch_config_sync.sv
@@ -201,6 +201,8 @@
   assign cfg_valid = released_q && !want_q;
 
   // STATUS COUNTERS
+  // FRAMES_DONE is read by difference and wraps. The two error counts hold at
+  // 255, so that a burst of 256 errors between two reads is not seen as none.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       frames_done_q <= 8'd0;
@@ -210,10 +212,10 @@
       if (ev_frame_done) begin
         frames_done_q <= frames_done_q + 8'd1;
       end
-      if (frame_drop) begin
+      if (frame_drop && frames_dropped_q != 8'hFF) begin
         frames_dropped_q <= frames_dropped_q + 8'd1;
       end
-      if (ev_al_skip) begin
+      if (ev_al_skip && al_skipped_q != 8'hFF) begin
         al_skipped_q <= al_skipped_q + 8'd1;
       end
     end
