--- a/rtl/dmu_regs.sv
+++ b/rtl/dmu_regs.sv
@@ -67,7 +67,7 @@
             force_four <= 1'b0;
             frame_rows <= 12'd480;
             margin <= 8'd8;
-            score_min <= 8'd0;
+            score_min <= 8'd1;
         end
         else if (reg_wr) begin
             if (index == CTRL) begin
