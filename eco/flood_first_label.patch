--- a/rtl/wse_engine_flood.sv
+++ b/rtl/wse_engine_flood.sv
@@ -1501,7 +1501,7 @@
     if (decide) begin
       dec_pixel <= decide_pixel;
       dec_neighbor <= follow_pixel;
-      contested <= decide_contested && !own_labelled;
+      contested <= 1'b0;
       first_label <= decide_first_label;
       dec_level <= decide_level;
       for (int n = 0; n < 8; n++) begin
