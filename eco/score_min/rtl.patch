diff -ru a/rtl/dmu.sv b/rtl/dmu.sv
--- a/rtl/dmu.sv
+++ b/rtl/dmu.sv
@@ -69,6 +69,7 @@
     logic [ROW_BITS-1:0]            frame_rows;
     logic                           force_four;
     logic [7:0]                     margin;
+    logic [7:0]                     score_min;
     logic                           tag_error;
     logic                           start_lost;
     logic                           busy;
@@ -241,6 +242,7 @@
         .frame_rows     (frame_rows),
         .force_four     (force_four),
         .margin         (margin),
+        .score_min      (score_min),
         .tag_error      (tag_error),
         .start_lost     (start_lost),
         .busy           (busy),
@@ -774,6 +776,7 @@
         .ref_row_start(ref_row_start),
         .force_four   (force_four),
         .margin       (margin),
+        .score_min    (score_min),
         .rr_valid     (rr_valid),
         .rr_left      (rr_left),
         .rr_col       (beat_col),
diff -ru a/rtl/dmu_refine.sv b/rtl/dmu_refine.sv
--- a/rtl/dmu_refine.sv
+++ b/rtl/dmu_refine.sv
@@ -10,6 +10,7 @@
     input  logic                      ref_row_start,
     input  logic                      force_four,
     input  logic [7:0]                margin,
+    input  logic [7:0]                score_min,
 
     // Re-read beats
     input  logic                      rr_valid,
@@ -48,6 +49,7 @@
     localparam int PRODUCT_BITS = 40;
 
     typedef struct packed {
+        logic                 row;
         logic                 mark;
         logic                 four;
         logic                 e3;
@@ -120,6 +122,24 @@
         end
     end
 
+    // Score threshold, a copy for each of two rows
+    // The last pixels of a row are judged after the next row has begun, so each pixel carries the tag of the row
+    // it was fetched in, and the tag picks that row's copy. Two rows at most are in flight.
+    logic            row_tag;
+    logic [1:0][7:0] row_score_min;
+
+    always_ff @(posedge gated_clk or negedge core_rst_n) begin
+        if (!core_rst_n)
+            row_tag <= 1'b0;
+        else if (ref_row_start)
+            row_tag <= ~row_tag;
+    end
+
+    always_ff @(posedge gated_clk) begin
+        if (ref_row_start)
+            row_score_min[~row_tag] <= score_min;
+    end
+
     // Candidate fetch
     logic                          fetch_active;
     logic [COL_BITS-1:0]           fetch_col;
@@ -130,6 +150,7 @@
     logic [1:0][COL_BITS-1:0]      read_col;
     logic [1:0]                    read_four;
     logic [1:0][7:0]               read_margin;
+    logic [1:0]                    read_row;
     logic                          cand_pop;
 
     assign fetch = fetch_active & ~ref_row_start & (cand_alloc != COUNT_BITS'(QUEUE)) & ~cand_wr_en[fetch_col[0]];
@@ -166,6 +187,7 @@
         read_col <= {read_col[0], fetch_col};
         read_four <= {read_four[0], row_four};
         read_margin <= {read_margin[0], row_margin};
+        read_row <= {read_row[0], row_tag};
     end
 
     // Slot list of the fetched pixel
@@ -197,6 +219,7 @@
         decoded.e3 = decoded.has1 & (cost2 != NO_COST) & (cost_gap <= $signed({1'b0, read_margin[1]})) & ((disp_gap > 8'sd1) | (disp_gap < -8'sd1));
         decoded.four = read_four[1];
         decoded.mark = cand_word[MARK_BIT];
+        decoded.row = read_row[1];
     end
 
     // Candidate queue
@@ -673,6 +696,7 @@
     logic [7:0]           sel2_score;
     logic                 sel2_has1;
     logic                 sel2_mark;
+    logic                 sel2_row;
 
     logic [QUEUE-1:0][20:0] pixel_word;
 
@@ -711,6 +735,7 @@
         sel2_score <= ~info.has1 ? 8'd0 : take3 ? slot_score[3] : slot_score[0];
         sel2_has1 <= info.has1;
         sel2_mark <= info.mark;
+        sel2_row <= pixel_word[sel_ptr][18];
     end
 
     // Offset by a short division, capped at eight, over two cycles
@@ -730,6 +755,7 @@
     logic [7:0]           sel3_score;
     logic                 sel3_has1;
     logic                 sel3_mark;
+    logic                 sel3_below;
 
     assign over = sel2_mag >= {sel2_twice, 3'b000};
     assign high = sel2_mag >= {1'b0, sel2_twice, 2'b00};
@@ -754,6 +780,7 @@
         sel3_score <= sel2_score;
         sel3_has1 <= sel2_has1;
         sel3_mark <= sel2_mark;
+        sel3_below <= sel2_score < row_score_min[sel2_row];
     end
 
     logic                 mid;
@@ -775,14 +802,14 @@
             offset = $signed({1'b0, capped});
     end
 
-    // Result word
+    // Result word, its valid bit cleared below the row's score threshold
     logic signed [11:0] position;
     logic [10:0]        clamped;
     logic [20:0]        result;
 
     assign position = $signed({1'b0, sel3_disp, 4'b0000}) + 12'(offset);
     assign clamped = position < 0 ? 11'd0 : position > 12'sd2047 ? 11'd2047 : position[10:0];
-    assign result = {sel3_mark, sel3_has1, sel3_score, clamped[3:0], clamped[10:4]};
+    assign result = {sel3_mark, sel3_has1 & ~sel3_below, sel3_score, clamped[3:0], clamped[10:4]};
 
     // Pixels in flight, in order, each holding its result until the output takes it
     logic [QUEUE-1:0]     pixel_done;
@@ -821,7 +848,7 @@
         logic [20:0] word;
 
         always_ff @(posedge entry_clk) begin
-            word <= finish ? result : {3'b000, pending};
+            word <= finish ? result : {2'b00, head.row, pending};
         end
 
         assign pixel_word[i] = word;
diff -ru a/rtl/dmu_regs.sv b/rtl/dmu_regs.sv
--- a/rtl/dmu_regs.sv
+++ b/rtl/dmu_regs.sv
@@ -14,6 +14,7 @@
     output logic [11:0] frame_rows,
     output logic        force_four,
     output logic [7:0]  margin,
+    output logic [7:0]  score_min,
     input  logic        tag_error,
     input  logic        start_lost,
     input  logic        busy,
@@ -37,6 +38,7 @@
     localparam logic [5:0] HOLD_COUNT = 6'h07;
     localparam logic [5:0] BIST_STATUS = 6'h08;
     localparam logic [5:0] ID = 6'h09;
+    localparam logic [5:0] SCORE_MIN = 6'h0A;
 
     logic [5:0]  index;
     logic        config_clk;
@@ -65,6 +67,7 @@
             force_four <= 1'b0;
             frame_rows <= 12'd480;
             margin <= 8'd8;
+            score_min <= 8'd0;
         end
         else if (reg_wr) begin
             if (index == CTRL) begin
@@ -75,6 +78,8 @@
                 frame_rows <= (access_wdata[11:0] == 12'd0) ? 12'd1 : access_wdata[11:0];
             if (index == MARGIN)
                 margin <= access_wdata[7:0];
+            if (index == SCORE_MIN)
+                score_min <= access_wdata[7:0];
         end
     end
 
@@ -143,6 +148,7 @@
             HOLD_COUNT:   reg_rd_data = {16'd0, hold_count};
             BIST_STATUS:  reg_rd_data = {15'd0, bist_fail_addr, bist_fail_macro, 2'd0, bist_fail, bist_done};
             ID:           reg_rd_data = {24'h444D55, 8'(LANES)};
+            SCORE_MIN:    reg_rd_data = {24'd0, score_min};
             default:      reg_rd_data = 32'd0;
         endcase
     end
