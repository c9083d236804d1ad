diff -ru a/tb/dmu_model.sv b/tb/dmu_model.sv
--- a/tb/dmu_model.sv
+++ b/tb/dmu_model.sv
@@ -101,6 +101,12 @@
     return word;
   endfunction
 
+  // Apply SCORE_MIN to one word
+  function automatic logic [31:0] judge_score(logic [31:0] word, int score_min);
+    if (int'(word[18:11]) < score_min) word[19] = 1'b0;
+    return word;
+  endfunction
+
   // Select the final disparity of one pixel from its candidates
   function automatic void refine(int x, int margin, stack_t left, const ref stack_t right[WIDTH],
                                  inout pixel_t p);
@@ -238,6 +244,13 @@
         words[x] = result_word(pixels[x], row_mark(r, x));
       end
     endfunction
+
+    // Judge a row by its SCORE_MIN
+    function void row_results_min(int r, int margin, int score_min, ref logic [31:0] words[WIDTH],
+                                  output int slots);
+      row_results(r, margin, words, slots);
+      foreach (words[x]) words[x] = judge_score(words[x], score_min);
+    endfunction
   endclass
 
   // Slots issued for a row
@@ -263,6 +276,9 @@
     return 32'(events);
   endfunction
 
+  // SCORE_MIN is sampled with MARGIN and FORCE_FOUR when a row's refinement begins. The row's last pixels are
+  // scored after the next row has begun and must still be judged by that value. Only rst_n resets it.
+
   // A request held high through cfg_rst_n is taken as a new request after the release, so it is
   // acknowledged, a write takes effect again and a read returns the register's value (F10).
   // A START in the cycle in which the pending start is accepted either becomes the next pending
diff -ru a/tb/dmu_tb.sv b/tb/dmu_tb.sv
--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [7:0] HOLD_COUNT = 8'h1C;
   localparam logic [7:0] BIST_STATUS = 8'h20;
   localparam logic [7:0] ID = 8'h24;
+  localparam logic [7:0] SCORE_MIN = 8'h28;
 
   // CTRL fields
   localparam logic [31:0] ENABLE = 32'h1;
@@ -109,10 +110,12 @@
     int r;
     int margin = 8;
     bit force_four = 0;
+    int score_min = 0;
     int flip_new_left_column = -1;
     int flip_new_right_column = -1;
     int flip_reread_right_column = -1;
     int flip_reread_left_column = -1;
+    longint result_cycle[];
     function new(dmu_frame frame, int r);
       this.frame = frame;
       this.r = r;
@@ -357,11 +360,13 @@
   // Register port host
   int margin_shadow = 8;
   bit force_four_shadow = 0;
+  int score_min_shadow = 0;
   bit host_abort = 0;
 
   function automatic void track_write(logic [7:0] address, logic [31:0] data);
     if (address[7:2] == MARGIN[7:2]) margin_shadow = int'(data[7:0]);
     if (address[7:2] == CTRL[7:2]) force_four_shadow = data[2];
+    if (address[7:2] == SCORE_MIN[7:2]) score_min_shadow = int'(data[7:0]);
   endfunction
 
   // Run one four-phase access. With now set, the request rises at once instead of at the next edge.
@@ -432,6 +437,8 @@
   int stk_gap_mode = 0;
   int drive_serial = 0;
   int drive_period = -1;
+  int drive_step = -1;
+  longint drive_period_cycle = 0;
 
   function automatic int next_gap();
     if (stk_gap_mode == 0) return 0;
@@ -477,16 +484,19 @@
   task automatic drive_burst(stream_burst b, output bit aborted);
     drive_serial = b.serial;
     drive_period = -1;
+    drive_step = -1;
     aborted = 0;
     for (int n = 0; n <= b.rows.size() + 2; n++) begin
       stream_row fill_row, refine_row;
       fill_row = (n < b.rows.size()) ? b.rows[n] : null;
       refine_row = (n >= 3 && n - 3 < b.rows.size()) ? b.rows[n - 3] : null;
-      // Record the settings the row refines with. Tests change MARGIN and FORCE_FOUR only while the
-      // driver is held inside a period, so the block samples the same values at the boundary.
+      // Record the settings the row refines with. Tests change them only while the driver is held inside a
+      // period or through write_in_period, so the block samples the same values at the boundary.
+      drive_step = n;
       if (refine_row != null) begin
         refine_row.margin = margin_shadow;
         refine_row.force_four = force_four_shadow;
+        refine_row.score_min = score_min_shadow;
       end
 
       for (int x = 0; x < WIDTH; x++) begin
@@ -495,7 +505,10 @@
           i = fill_row.r * WIDTH + x;
           send_beat(fill_row.frame.new_left[i], 0, x == fill_row.flip_new_left_column, aborted);
           if (aborted) return;
-          if (x == 0) drive_period = n;
+          if (x == 0) begin
+            drive_period = n;
+            drive_period_cycle = cycle;
+          end
           send_beat(fill_row.frame.new_right[i], x != fill_row.flip_new_right_column, 0, aborted);
           if (aborted) return;
         end
@@ -504,7 +517,10 @@
           i = refine_row.r * WIDTH + x;
           send_beat(refine_row.frame.reread_right[i], 1, x != refine_row.flip_reread_right_column, aborted);
           if (aborted) return;
-          if (x == 0 && fill_row == null) drive_period = n;
+          if (x == 0 && fill_row == null) begin
+            drive_period = n;
+            drive_period_cycle = cycle;
+          end
           send_beat(refine_row.frame.reread_left[i], x == refine_row.flip_reread_left_column,
                     x != refine_row.flip_reread_left_column, aborted);
           if (aborted) return;
@@ -573,13 +589,15 @@
     row = expect_rows[0];
     if (expect_pixel == 0) begin
       int present;
-      row.frame.row_results(row.r, row.margin, expect_words, present);
+      row.frame.row_results_min(row.r, row.margin, row.score_min, expect_words, present);
       slots_expected += row_slots(present, row.force_four);
       row_start_time.push_back($realtime);
+      row.result_cycle = new[WIDTH];
     end
+    row.result_cycle[expect_pixel] = cycle;
     if (word !== expect_words[expect_pixel])
-      fail($sformatf("stream row %0d (frame row %0d of %0d) pixel %0d: expected %s, got %s",
-                     rows_done, row.r, row.frame.rows, expect_pixel,
+      fail($sformatf("stream row %0d (frame row %0d of %0d, SCORE_MIN %0d) pixel %0d: expected %s, got %s",
+                     rows_done, row.r, row.frame.rows, row.score_min, expect_pixel,
                      fields(expect_words[expect_pixel]), fields(word)));
     results_received++;
     expect_pixel++;
@@ -736,6 +754,7 @@
     slots_expected = 0;
     margin_shadow = 8;
     force_four_shadow = 0;
+    score_min_shadow = 0;
     hold = 0;
   endfunction
 
@@ -1157,7 +1176,7 @@
     note("reset values checked");
 
     // Write ones to the registers and zeros elsewhere
-    for (int i = 0; i < 64; i++) reg_wr(8'(4 * i), (i == 0) ? ~START : (i < 10) ? 32'hFFFF_FFFF : 32'h0);
+    for (int i = 0; i < 64; i++) reg_wr(8'(4 * i), (i == 0) ? ~START : (i < 11) ? 32'hFFFF_FFFF : 32'h0);
     reg_expect(CTRL, ENABLE | FORCE_FOUR, "CTRL after ones");
     reg_expect(FRAME_ROWS, 32'hFFF, "FRAME_ROWS after ones");
     reg_expect(MARGIN, 32'hFF, "MARGIN after ones");
@@ -1168,17 +1187,21 @@
     reg_expect(HOLD_COUNT, 0, "HOLD_COUNT after write");
     reg_expect(BIST_STATUS, 0, "BIST_STATUS after write");
     reg_expect(ID, reset_value[ID[7:2]], "ID after write");
-    for (int i = 10; i < 64; i++) reg_expect(8'(4 * i), 0, "unmapped");
+    reg_expect(SCORE_MIN, 32'hFF, "SCORE_MIN after ones");
+    for (int i = 11; i < 64; i++) reg_expect(8'(4 * i), 0, "unmapped");
 
     // Write ones to unmapped addresses and look for aliases
     reg_wr(CTRL, 0);
     reg_wr(FRAME_ROWS, 32'h222);
     reg_wr(MARGIN, 32'h11);
-    for (int i = 10; i < 64; i++) reg_wr(8'(4 * i), 32'hFFFF_FFFF);
+    reg_wr(SCORE_MIN, 32'h33);
+    for (int i = 11; i < 64; i++) reg_wr(8'(4 * i), 32'hFFFF_FFFF);
     reg_expect(CTRL, 0, "CTRL after unmapped writes");
     reg_expect(FRAME_ROWS, 32'h222, "FRAME_ROWS after unmapped writes");
     reg_expect(MARGIN, 32'h11, "MARGIN after unmapped writes");
-    for (int i = 10; i < 64; i++) reg_expect(8'(4 * i), 0, "unmapped");
+    reg_expect(SCORE_MIN, 32'h33, "SCORE_MIN after unmapped writes");
+    for (int i = 11; i < 64; i++) reg_expect(8'(4 * i), 0, "unmapped");
+    reg_wr(SCORE_MIN, 0);
     note("access types checked");
 
     // Check byte offsets and field widths
@@ -1542,17 +1565,383 @@
     finish_stream();
   endtask
 
-  // Main sequence
-  initial begin : main
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($urandom(seed));
-    if (test_name == "bist" || test_name == "bist_fault") bist_mode = 1;
-    note($sformatf("seed %0d, clk %0.3f ns, cfg_clk %0.3f ns", seed, clk_period, cfg_period));
+`ifdef SCORE_MIN_PROBE
+  // Probe the row timing for score_min_midrow. It reaches into u_refine and only prints, so it is built only
+  // with the define SCORE_MIN_PROBE and the normal bench depends on the ports alone.
+  longint probe_row_start[$];
+  longint probe_finished_at_start[$];
+  longint probe_last_finish[$];
+  longint probe_finished = 0;
+  logic [1:0] probe_fin_ptr = '0;
+
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1) begin
+      probe_row_start.delete();
+      probe_finished_at_start.delete();
+      probe_last_finish.delete();
+      probe_finished = 0;
+      probe_fin_ptr = '0;
+    end
+    else begin
+      if (dut.u_refine.ref_row_start === 1'b1) begin
+        probe_row_start.push_back(cycle);
+        probe_finished_at_start.push_back(probe_finished);
+      end
+      if (dut.u_refine.fin_ptr !== probe_fin_ptr) begin
+        probe_fin_ptr = dut.u_refine.fin_ptr;
+        probe_finished++;
+        if (probe_finished % WIDTH == 0) probe_last_finish.push_back(cycle);
+      end
+    end
+  end
+
+  // Print the late pixels of row r
+  function automatic void probe_print(int r);
+    if (probe_row_start.size() < r + 2 || probe_last_finish.size() < r + 1) begin
+      note($sformatf("probe: row %0d not measured", r));
+      return;
+    end
+    note($sformatf("probe: stream row %0d: %0d pixels scored after row %0d's refinement began, the last %0d cycles after it",
+                   r, longint'((r + 1) * WIDTH) - probe_finished_at_start[r + 1], r + 1,
+                   probe_last_finish[r] - probe_row_start[r + 1]));
+  endfunction
+`endif
+
+  // SCORE_MIN tests
+
+  // Write a register in period n without holding the stream. An acknowledge before the driver leaves period n
+  // is enough, because the next row cannot begin its refinement before every beat of period n is taken.
+  task automatic write_in_period(stream_burst b, int n, logic [7:0] address, logic [31:0] data, string what);
+    if (drive_serial != b.serial || drive_period != n)
+      fail($sformatf("%s: meant for burst %0d period %0d, begun in burst %0d period %0d", what, b.serial, n,
+                     drive_serial, drive_period));
+    reg_wr(address, data);
+    if (drive_serial != b.serial || drive_step != n)
+      fail($sformatf("%s: acknowledged after the driver left period %0d", what, n));
+  endtask
+
+  // Count results under a threshold
+  typedef struct {
+    int invalid;
+    int cleared;
+    int kept;
+    int below_by_one;
+    int at_threshold;
+    int zero_kept;
+    int marked_cleared;
+  } judged_t;
+
+  function automatic judged_t judge_counts(const ref logic [31:0] words[WIDTH], int t);
+    judged_t c;
+    c = '{default: 0};
+    foreach (words[x]) begin
+      int q;
+      q = int'(words[x][18:11]);
+      if (!words[x][19]) c.invalid++;
+      else if (q < t) begin
+        c.cleared++;
+        c.below_by_one += int'(q == t - 1);
+        c.marked_cleared += int'(words[x][20]);
+      end
+      else begin
+        c.kept++;
+        c.at_threshold += int'(q == t);
+        c.zero_kept += int'(q == 0);
+      end
+    end
+    return c;
+  endfunction
+
+  // Check the model's rule on one row
+  function automatic void check_model_row(dmu_frame f, int r, int margin, int t);
+    logic [31:0] release11[WIDTH], judged[WIDTH];
+    int present;
+    f.row_results(r, margin, release11, present);
+    f.row_results_min(r, margin, t, judged, present);
+    foreach (judged[x]) begin
+      logic [31:0] expected;
+      expected = release11[x];
+      expected[19] = release11[x][19] && int'(release11[x][18:11]) >= t;
+      if (judged[x] !== expected)
+        fail($sformatf("model: frame row %0d pixel %0d with SCORE_MIN %0d gives %s, release 1.1 %s", r, x, t,
+                       fields(judged[x]), fields(release11[x])));
+    end
+  endfunction
+
+  // Pick a middle threshold at which scores t and t - 1 both occur. It is odd so that a comparison that
+  // drops the lowest score bit gives a different result.
+  function automatic int middle_threshold(const ref logic [31:0] words[WIDTH]);
+    int histogram[256];
+    int best, best_count;
+    foreach (histogram[q]) histogram[q] = 0;
+    foreach (words[x]) if (words[x][19]) histogram[words[x][18:11]]++;
+    best = 129;
+    best_count = 0;
+    for (int t = 65; t <= 192; t += 2) begin
+      int pair;
+      pair = (histogram[t] < histogram[t - 1]) ? histogram[t] : histogram[t - 1];
+      if (pair > best_count || (pair == best_count && pair > 0 && (t > 128 ? t - 128 : 128 - t) <
+                                (best > 128 ? best - 128 : 128 - best))) begin
+        best = t;
+        best_count = pair;
+      end
+    end
+    return best;
+  endfunction
+
+  // Check SCORE_MIN access and resets
+  task automatic run_score_min_register();
+    logic [31:0] value;
+    dmu_frame f;
+    stream_burst b;
+    int lanes;
+
+    // Check the reset value and read-back. Software finds the register this way while STATUS.BUSY is 0.
+    check_id(lanes);
+    reg_expect(SCORE_MIN, 0, "SCORE_MIN reset value");
+    reg_expect(STATUS, 0, "STATUS before SCORE_MIN is written");
+    reg_wr(SCORE_MIN, 32'h5A);
+    reg_expect(SCORE_MIN, 32'h5A, "SCORE_MIN read back");
+    reg_wr(SCORE_MIN, 32'hA5);
+    reg_expect(SCORE_MIN, 32'hA5, "SCORE_MIN read back");
+    reg_wr(SCORE_MIN, 32'hFFFF_FFFF);
+    reg_expect(SCORE_MIN, 32'hFF, "SCORE_MIN after writing 0xFFFFFFFF");
+    reg_wr(SCORE_MIN, 32'h8421_0100);
+    reg_expect(SCORE_MIN, 32'h0, "SCORE_MIN after a write to bits 31:8 only");
+    reg_wr(8'h2B, 32'hFFFF_FF81);
+    reg_expect(8'h29, 32'h81, "SCORE_MIN through byte offsets");
+    reg_expect(MARGIN, 8, "MARGIN after SCORE_MIN writes");
+    reg_expect(8'h2C, 0, "0x2C after SCORE_MIN writes");
+    reg_expect(ID, {24'h444D55, 8'(lanes)}, "ID after SCORE_MIN writes");
+    reg_expect(STATUS, 0, "STATUS after SCORE_MIN writes");
+    note("SCORE_MIN reset value 0, read back, 0xFFFFFFFF reads 0xFF, bits 31:8 ignored");
+
+    // Assert cfg_rst_n alone during a frame
+    reg_wr(SCORE_MIN, 32'h96);
+    f = make_frame(2, SCENE, REREAD_NOISY);
+    start_frame(f, b);
+    wait_period(b, 1);
+    @(negedge cfg_clk);
+    #3;
+    cfg_rst_n = 0;
+    repeat (3) @(posedge cfg_clk);
+    #5;
+    cfg_rst_n = 1;
+    reg_expect(SCORE_MIN, 32'h96, "SCORE_MIN after cfg_rst_n alone");
+    note("cfg_rst_n alone leaves SCORE_MIN at 0x96");
+
+    // Read in the first cycle after rst_n
+    phase = "results before the reset";
+    wait (results_received >= 300);
+    stream_abort = 1;
+    rst_n = 0;
+    note("rst_n asserted after 300 results judged by SCORE_MIN 0x96");
+    repeat (30) @(posedge clk);
+    clear_stream();
+    #($urandom_range(1, 7) * 1.0);
+    stream_abort = 0;
+    rst_n = 1;
+    reg_rd(SCORE_MIN, value, 1);
+    if (value !== 32'h0)
+      fail($sformatf("SCORE_MIN after rst_n in mid-traffic, read in the first cycle after release: expected 0x00000000, got 0x%08h", value));
+    note("SCORE_MIN reads 0 in the first cycle after rst_n");
+
+    // Write in the first cycle after rst_n
+    reg_wr(SCORE_MIN, 32'hC3);
+    f = make_frame(2, SCENE, REREAD_NOISY);
+    start_frame(f, b);
+    wait_period(b, 1);
+    repeat (1000) @(posedge clk);
+    stream_abort = 1;
+    rst_n = 0;
+    repeat (30) @(posedge clk);
+    clear_stream();
+    #($urandom_range(1, 7) * 1.0);
+    stream_abort = 0;
+    rst_n = 1;
+    reg_wr(SCORE_MIN, 32'h42, 1);
+    reg_expect(SCORE_MIN, 32'h42, "SCORE_MIN written in the first cycle after rst_n");
+    note("SCORE_MIN written in the first cycle after rst_n");
+    f = make_frame(2, SCENE, REREAD_NOISY);
+    start_frame(f, b);
+    note("frame of 2 rows with SCORE_MIN 0x42");
+    finish_stream();
+    reg_expect(SCORE_MIN, 32'h42, "SCORE_MIN after the frame");
+  endtask
+
+  // Change the threshold row by row
+  task automatic run_score_min_threshold();
+    dmu_frame f;
+    stream_burst b;
+    logic [31:0] words[4][WIDTH];
+    int thresholds[4];
+    int middle;
+    int present;
+    judged_t c;
+
+    f = make_frame(4, SCENE, REREAD_NOISY);
+    // Give row 2 scores of 255 and every row low scores at columns 600 to 663
+    for (int x = 0; x < WIDTH; x++) begin
+      f.reread_left[2 * WIDTH + x] = f.new_left[2 * WIDTH + x];
+      f.reread_right[2 * WIDTH + x] = f.new_right[2 * WIDTH + x];
+    end
+    for (int r = 0; r < 4; r++)
+      for (int x = 600; x < 664; x++) f.reread_left[r * WIDTH + x] = random_stack();
+    // Mark row 1 from column 900
+    f.reread_flag_column[1] = 900;
+    for (int r = 0; r < 4; r++) f.row_results(r, margin_shadow, words[r], present);
+    // Call the picker apart, because one simulator reads a function call in this pattern as 0
+    middle = middle_threshold(words[1]);
+    thresholds = '{0, middle, 255, 0};
+
+    // Check the model's rule on each row
+    for (int r = 0; r < 4; r++) begin
+      check_model_row(f, r, margin_shadow, 0);
+      check_model_row(f, r, margin_shadow, thresholds[r]);
+    end
+
+    // Print both sides of each threshold
+    for (int r = 0; r < 4; r++) begin
+      c = judge_counts(words[r], thresholds[r]);
+      if (thresholds[r] == 0)
+        note($sformatf("frame row %0d, SCORE_MIN 0: %0d cleared, %0d kept (%0d of them at q = 0), %0d already invalid",
+                       r, c.cleared, c.kept, c.zero_kept, c.invalid));
+      else
+        note($sformatf("frame row %0d, SCORE_MIN %0d: %0d cleared (%0d at q = %0d, %0d marked), %0d kept (%0d at q = %0d), %0d already invalid",
+                       r, thresholds[r], c.cleared, c.below_by_one, thresholds[r] - 1, c.marked_cleared, c.kept,
+                       c.at_threshold, thresholds[r], c.invalid));
+      if (thresholds[r] == 0 && (c.cleared != 0 || c.zero_kept == 0))
+        fail($sformatf("frame row %0d with SCORE_MIN 0: %0d cleared and %0d valid results of score 0, need 0 and some",
+                       r, c.cleared, c.zero_kept));
+      if (thresholds[r] != 0 && (c.cleared == 0 || c.kept == 0 || c.at_threshold == 0))
+        fail($sformatf("frame row %0d with SCORE_MIN %0d: %0d cleared, %0d kept, %0d at the threshold, need some of each",
+                       r, thresholds[r], c.cleared, c.kept, c.at_threshold));
+      if (r == 1 && (c.below_by_one == 0 || c.marked_cleared == 0))
+        fail($sformatf("frame row 1 with SCORE_MIN %0d: %0d cleared at q = %0d and %0d marked cleared, need some",
+                       thresholds[r], c.below_by_one, thresholds[r] - 1, c.marked_cleared));
+    end
+
+    // Write each threshold in the period before its row refines (period k + 3 for row k)
+    reg_wr(SCORE_MIN, 32'(thresholds[0]));
+    b = new_burst();
+    add_frame(b, f);
+    b.rows[1].flip_reread_left_column = 900;
+    launch(b, f.rows);
+    for (int r = 1; r < 4; r++) begin
+      wait_period(b, r + 2);
+      hold = 1;
+      reg_wr(SCORE_MIN, 32'hFFFF_FF00 | 32'(thresholds[r]));
+      hold = 0;
+    end
+    finish_stream();
+    reg_expect(SCORE_MIN, 0, "SCORE_MIN at the end");
+  endtask
+
+  // Write SCORE_MIN in the middle of a row. The row's last pixels are scored after the next row's refinement
+  // has begun and must still be judged by the row's own value.
+  task automatic run_score_min_midrow();
+    dmu_frame f;
+    stream_burst b;
+    longint boundary[2];
+    int written[2] = '{200, 0};
+    int lanes;
+
+    // Set FORCE_FOUR so that every pixel takes four evaluations (8 cycles) and a row's refinement runs past the
+    // period boundary. With fewer slots it ends before the boundary and the two values cannot be told apart.
+    check_id(lanes);
+    reg_wr(CTRL, ENABLE | FORCE_FOUR);
+    f = make_frame(4, SCENE, REREAD_NOISY);
+    // Lower the scores at the ends of rows 1 and 2
+    for (int r = 1; r <= 2; r++)
+      for (int x = WIDTH - 64; x < WIDTH; x++) f.reread_left[r * WIDTH + x] = random_stack();
+    start_frame(f, b);
+    note($sformatf("frame of 4 rows, LANES %0d, FORCE_FOUR, no input gaps, output stalled once at the end of row 2",
+                   lanes));
+
+    // Row 1 refines in period 4 and row 2 in period 5
+    wait_period(b, 4);
+    for (int k = 0; k < 2; k++) begin
+      repeat (4000) @(posedge clk);
+      write_in_period(b, 4 + k, SCORE_MIN, 32'(written[k]),
+                      $sformatf("SCORE_MIN %0d in the middle of frame row %0d", written[k], 1 + k));
+      note($sformatf("SCORE_MIN %0d written in the middle of frame row %0d", written[k], 1 + k));
+      // Stall the output for 400 cycles from about 200 cycles before row 2's period ends. This holds the last
+      // pass, so more of row 2 finishes after row 3's refinement has begun.
+      if (k == 1) begin
+        while (cycle < boundary[0] + 8011) @(posedge clk);
+        dep_ready_mode = 3;
+        repeat (400) @(posedge clk);
+        dep_ready_mode = 0;
+      end
+      wait_period(b, 5 + k);
+      boundary[k] = drive_period_cycle;
+    end
+    finish_stream(0);
+
+    // Count the late results of each written row
+    for (int k = 0; k < 2; k++) begin
+      stream_row row;
+      logic [31:0] words[WIDTH];
+      int present, late, telling, old_value, cleared, kept;
+      longint start;
+      row = b.rows[1 + k];
+      old_value = (k == 0) ? 0 : written[0];
+      start = boundary[k];
+      f.row_results(row.r, row.margin, words, present);
+      late = 0;
+      telling = 0;
+      foreach (words[x])
+        if (row.result_cycle[x] > start) begin
+          late++;
+          telling += int'(words[x][19] && ((int'(words[x][18:11]) < old_value) != (int'(words[x][18:11]) < written[k])));
+        end
+      note($sformatf("frame row %0d (SCORE_MIN %0d, %0d written in it): %0d results left after the first beat of the next period, %0d of them judged otherwise by %0d; last result %0d cycles after that beat",
+                     row.r, row.score_min, written[k], late, telling, written[k], row.result_cycle[WIDTH - 1] - start));
+      if (row.score_min != old_value || b.rows[2 + k].score_min != written[k])
+        fail($sformatf("bench: frame rows %0d and %0d recorded SCORE_MIN %0d and %0d, expected %0d and %0d", row.r,
+                       row.r + 1, row.score_min, b.rows[2 + k].score_min, old_value, written[k]));
+      if (telling == 0)
+        fail($sformatf("frame row %0d: no result that the two values judge otherwise left after the next period began",
+                       row.r));
+`ifdef SCORE_MIN_PROBE
+      probe_print(row.r);
+`endif
+      cleared = 0;
+      kept = 0;
+      row = b.rows[2 + k];
+      f.row_results(row.r, row.margin, words, present);
+      foreach (words[x])
+        if (words[x][19]) begin
+          cleared += int'(int'(words[x][18:11]) < written[k]);
+          kept += int'(int'(words[x][18:11]) >= written[k]);
+        end
+      note($sformatf("frame row %0d (SCORE_MIN %0d): %0d valid results below it, %0d at or above it", row.r, row.score_min, cleared, kept));
+    end
+  endtask
 
+  // Reset the bench for a +then test
+  task automatic restart_bench();
+    clear_stream();
+    rows_done = 0;
+    row_start_time.delete();
+    dep_ready_mode = 0;
+    stk_gap_mode = 0;
+    watchdog_limit = 60000;
+    note("both resets asserted for the next test");
     reset_all();
-    phase = test_name;
-    case (test_name)
+  endtask
+
+  task automatic check_end();
+    // Check the static outputs
+    if (!bist_mode && (bist_done !== 1'b0 || bist_fail !== 1'b0)) fail("bist_done or bist_fail high outside BIST");
+    repeat (10) @(posedge clk);
+    if (expect_rows.size() != 0) fail($sformatf("%0d rows of results missing", expect_rows.size()));
+    note($sformatf("done after %0d cycles, %0d rows checked", cycle, rows_done));
+  endtask
+
+  task automatic run_named(string name);
+    phase = name;
+    case (name)
       "workload": run_workload();
       "virus": run_virus();
       "reset_core": run_reset_core();
@@ -1571,14 +1960,37 @@
       "backpressure": run_backpressure();
       "borders": run_borders();
       "frame_start": run_frame_start();
-      default: fail($sformatf("unknown test %s", test_name));
+      "score_min_register": run_score_min_register();
+      "score_min_threshold": run_score_min_threshold();
+      "score_min_midrow": run_score_min_midrow();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
 
-    // Check the static outputs
-    if (!bist_mode && (bist_done !== 1'b0 || bist_fail !== 1'b0)) fail("bist_done or bist_fail high outside BIST");
-    repeat (10) @(posedge clk);
-    if (expect_rows.size() != 0) fail($sformatf("%0d rows of results missing", expect_rows.size()));
-    note($sformatf("done after %0d cycles, %0d rows checked", cycle, rows_done));
+  // Main sequence
+  initial begin : main
+    string then_name;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    if (test_name == "bist" || test_name == "bist_fault") bist_mode = 1;
+    note($sformatf("seed %0d, clk %0.3f ns, cfg_clk %0.3f ns", seed, clk_period, cfg_period));
+
+    reset_all();
+    run_named(test_name);
+    check_end();
+
+    // Run a second test from +then=NAME, because the sign-off allows at most twelve bench runs
+    if ($value$plusargs("then=%s", then_name)) begin
+      if (bist_mode || then_name == "bist" || then_name == "bist_fault")
+        fail($sformatf("+then=%s after %s: BIST tests run alone", then_name, test_name));
+      else begin
+        restart_bench();
+        test_name = then_name;
+        run_named(test_name);
+        check_end();
+      end
+    end
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
     $finish;
