--- a/rtl/dmu_refine.sv
+++ b/rtl/dmu_refine.sv
@@ -782,7 +782,7 @@
         sel3_score <= sel2_score;
         sel3_has1 <= sel2_has1;
         sel3_mark <= sel2_mark;
-        sel3_below <= sel2_score < row_score_min[sel2_row];
+        sel3_below <= sel2_score < row_score_min[row_tag];
     end
 
     logic                 mid;
