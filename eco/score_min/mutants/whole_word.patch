--- a/rtl/dmu_regs.sv
+++ b/rtl/dmu_regs.sv
@@ -41,6 +41,9 @@
     localparam logic [5:0] SCORE_MIN = 6'h0A;
 
     logic [5:0]  index;
+    logic [31:0] score_min_word;
+
+    assign score_min = score_min_word[7:0];
     logic        config_clk;
     logic        write_ctrl;
     logic        error_tag;
@@ -67,7 +70,7 @@
             force_four <= 1'b0;
             frame_rows <= 12'd480;
             margin <= 8'd8;
-            score_min <= 8'd0;
+            score_min_word <= 32'd0;
         end
         else if (reg_wr) begin
             if (index == CTRL) begin
@@ -79,7 +82,7 @@
             if (index == MARGIN)
                 margin <= access_wdata[7:0];
             if (index == SCORE_MIN)
-                score_min <= access_wdata[7:0];
+                score_min_word <= access_wdata;
         end
     end
 
@@ -148,7 +151,7 @@
             HOLD_COUNT:   reg_rd_data = {16'd0, hold_count};
             BIST_STATUS:  reg_rd_data = {15'd0, bist_fail_addr, bist_fail_macro, 2'd0, bist_fail, bist_done};
             ID:           reg_rd_data = {24'h444D55, 8'(LANES)};
-            SCORE_MIN:    reg_rd_data = {24'd0, score_min};
+            SCORE_MIN:    reg_rd_data = score_min_word;
             default:      reg_rd_data = 32'd0;
         endcase
     end
