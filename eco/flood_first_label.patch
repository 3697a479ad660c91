--- a/rtl/wse_engine_flood.sv
+++ b/rtl/wse_engine_flood.sv
@@ -418,7 +418,7 @@
   assign event_valid[1] = commit_go && event_ready[1];
   assign event_pixel[1] = dec_pixel;
   assign event_link[1] = dec_none;
-  assign event_label[1] = contested ? 8'd0 : first_label;
+  assign event_label[1] = first_label;
   assign event_next[1] = 10'd0;
   assign event_queued[1] = 1'b0;
 
