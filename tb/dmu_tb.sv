// dmu top-level testbench

`timescale 1ns/1ps

module dmu_tb;
  import dmu_model_pkg::*;

  // Register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] FRAME_ROWS = 8'h04;
  localparam logic [7:0] MARGIN = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] ERROR = 8'h10;
  localparam logic [7:0] SLOT_COUNT = 8'h14;
  localparam logic [7:0] RESULT_COUNT = 8'h18;
  localparam logic [7:0] HOLD_COUNT = 8'h1C;
  localparam logic [7:0] BIST_STATUS = 8'h20;
  localparam logic [7:0] ID = 8'h24;

  // CTRL fields
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] START = 32'h2;
  localparam logic [31:0] FORCE_FOUR = 32'h4;

  // Stack content
  localparam int SCENE = 0;
  localparam int UNCORRELATED = 1;
  localparam int SPECKLE = 2;
  localparam int WHITE = 3;
  localparam int REREAD_SAME = 0;
  localparam int REREAD_NOISY = 1;
  localparam int REREAD_RANDOM = 2;

  // Ports
  logic clk = 0;
  logic rst_n = 1;
  logic cfg_clk = 0;
  logic cfg_rst_n = 1;
  logic stk_valid = 0;
  logic stk_ready;
  logic [63:0] stk_data = '0;
  logic stk_camera = 0;
  logic stk_reread = 0;
  logic dep_valid;
  logic dep_ready = 0;
  logic [31:0] dep_data;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic bist_mode = 0;
  logic bist_done;
  logic bist_fail;

  dmu dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .stk_valid(stk_valid), .stk_ready(stk_ready), .stk_data(stk_data),
    .stk_camera(stk_camera), .stk_reread(stk_reread),
    .dep_valid(dep_valid), .dep_ready(dep_ready), .dep_data(dep_data),
    .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .bist_mode(bist_mode), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 8.333;
  real cfg_period = 33.356;
  real measured_period = 0.0;

  // Checking state
  int errors = 0;
  string first_error = "";
  longint cycle = 0;
  longint last_progress = 0;
  longint watchdog_limit = 60000;
  string phase = "reset";

  // Report a failed check and stop after too many
  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("[%0t] ERROR %s", $time, message);
    if (errors >= 50) begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  // One row of the stream as the driver and the scoreboard see it
  class stream_row;
    dmu_frame frame;
    int r;
    int margin = 8;
    bit force_four = 0;
    int flip_new_left_column = -1;
    int flip_new_right_column = -1;
    int flip_reread_right_column = -1;
    int flip_reread_left_column = -1;
    function new(dmu_frame frame, int r);
      this.frame = frame;
      this.r = r;
    endfunction
  endclass

  class stream_burst;
    int serial;
    stream_row rows[$];
  endclass

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Drift cfg_clk slowly against clk so every phase is visited
  initial begin
    #(5.1 + 0.7 * ($urandom % 10));
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // Measure the clock period
  initial begin
    realtime first;
    @(posedge clk);
    first = $realtime;
    @(posedge clk);
    measured_period = $realtime - first;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > watchdog_limit) begin
      fail($sformatf("watchdog: no progress for %0d cycles during %s", watchdog_limit, phase));
      $display("BENCH FAIL: %s", first_error);
      $finish;
    end
  end

  // Stimulus data
  function automatic stack_t random_stack();
    stack_t s;
    int kind;
    kind = $urandom_range(0, 63);
    if (kind == 0) begin
      logic [7:0] level;
      level = 8'($urandom);
      return {8{level}};
    end
    for (int i = 0; i < 8; i++) s[8*i +: 8] = (kind == 1) ? 8'($urandom_range(0, 12)) : 8'($urandom);
    return s;
  endfunction

  function automatic stack_t uniform_stack();
    return {$urandom, $urandom};
  endfunction

  function automatic stack_t noisy(stack_t s, int amplitude);
    stack_t result;
    for (int i = 0; i < 8; i++) begin
      int value;
      value = int'(s[8*i +: 8]) + $urandom_range(0, 2 * amplitude) - amplitude;
      result[8*i +: 8] = 8'(clamp(value, 0, 255));
    end
    return result;
  endfunction

  // Piecewise disparity with both ends of the range present
  function automatic int true_disparity(int r, int c);
    int levels[12] = '{0, 1, 2, 5, 17, 40, 63, 64, 90, 120, 126, 127};
    return clamp(levels[(c / 80 + r) % 12] + (c % 80) / 40, 0, 127);
  endfunction

  // Tilted plane with a nearer block in the middle, 12 to 94
  function automatic int scene_disparity(int r, int c);
    return 12 + (80 * c) / WIDTH + r + ((c >= 400 && c < 600) ? 20 : 0);
  endfunction

  // Speckle scene seen by both cameras, eight projector patterns over one surface.
  // The grains are blurred over 5 columns and 3 rows, so neighbouring stacks share most of their samples.
  localparam int SCENE_WIDTH = WIDTH + DISPARITIES;

  function automatic void make_speckle(dmu_frame f);
    int grain[], level[];
    int grain_width, grain_rows;
    grain_width = SCENE_WIDTH + 4;
    grain_rows = f.rows + 2;
    grain = new[8 * grain_rows * grain_width];
    level = new[8 * f.rows * SCENE_WIDTH];
    foreach (grain[i]) grain[i] = $urandom_range(0, 255);

    // Blur each pattern and scale it by the surface albedo
    for (int k = 0; k < 8; k++)
      for (int r = 0; r < f.rows; r++)
        for (int x = 0; x < SCENE_WIDTH; x++) begin
          int sum, albedo, value;
          sum = 0;
          for (int dx = 0; dx < 5; dx++)
            for (int dr = 0; dr < 3; dr++)
              sum += grain[(k * grain_rows + r + dr) * grain_width + x + dx] * ((dr == 1) ? 2 : 1);
          value = clamp(128 + 3 * (sum / 20 - 128), 0, 255);
          albedo = 176 + ((x % 256 < 128) ? x % 128 : 127 - x % 128) / 2;
          level[(k * f.rows + r) * SCENE_WIDTH + x] = 16 + value * albedo / 256;
        end

    // Sample both cameras with a few counts of sensor noise
    for (int r = 0; r < f.rows; r++)
      for (int x = 0; x < WIDTH; x++) begin
        stack_t left, right;
        for (int k = 0; k < 8; k++) begin
          left[8*k +: 8] = 8'(level[(k * f.rows + r) * SCENE_WIDTH + x]);
          right[8*k +: 8] = 8'(level[(k * f.rows + r) * SCENE_WIDTH + x + scene_disparity(r, x)]);
        end
        f.new_left[r * WIDTH + x] = noisy(left, 2);
        f.new_right[r * WIDTH + x] = noisy(right, 2);
      end
  endfunction

  function automatic dmu_frame make_frame(int rows, int content, int reread);
    dmu_frame f;
    f = new(rows);
    if (content == SPECKLE) make_speckle(f);
    else if (content == WHITE)
      foreach (f.new_left[i]) begin
        f.new_left[i] = uniform_stack();
        f.new_right[i] = uniform_stack();
      end
    else for (int r = 0; r < rows; r++) begin
      for (int x = 0; x < WIDTH; x++) f.new_left[r * WIDTH + x] = random_stack();
      for (int c = 0; c < WIDTH; c++) begin
        int source;
        source = c + true_disparity(r, c);
        if (content == SCENE && source < WIDTH)
          f.new_right[r * WIDTH + c] = noisy(f.new_left[r * WIDTH + source], 3);
        else
          f.new_right[r * WIDTH + c] = random_stack();
      end
    end
    foreach (f.new_left[i]) begin
      case (reread)
        REREAD_SAME: begin
          f.reread_left[i] = f.new_left[i];
          f.reread_right[i] = f.new_right[i];
        end
        REREAD_NOISY: begin
          f.reread_left[i] = noisy(f.new_left[i], 6);
          f.reread_right[i] = noisy(f.new_right[i], 6);
        end
        default: begin
          f.reread_left[i] = (content == WHITE) ? uniform_stack() : random_stack();
          f.reread_right[i] = (content == WHITE) ? uniform_stack() : random_stack();
        end
      endcase
    end
    f.make_codes();
    return f;
  endfunction

  // Flat-parabola cases beside the offsets -8 to 8
  localparam int FLAT_PLUS = 100;
  localparam int FLAT_MINUS = 101;
  localparam int FLAT_ZERO = 102;

  function automatic bit offset_matches(int target, int centre, int minus, int plus);
    int num, den;
    num = plus - minus;
    den = 2 * centre - minus - plus;
    case (target)
      FLAT_PLUS: return den <= 0 && num > 0;
      FLAT_MINUS: return den <= 0 && num < 0;
      FLAT_ZERO: return den <= 0 && num == 0;
      default: return den > 0 && parabola_offset(centre, minus, plus) == target;
    endcase
  endfunction

  // Pick a pixel of row r for each offset and set its re-read stacks so that the three scores give it.
  // The codes and so d1 are untouched. Pixels with a runner-up slot are skipped, because E3 could win.
  function automatic void steer_offsets(dmu_frame f, int r, int margin);
    pixel_t pixels[WIDTH];
    bit used[WIDTH];
    int targets[$];
    int x, steered;
    f.match_row(r, pixels);
    foreach (used[c]) used[c] = 0;
    for (int o = -8; o <= 8; o++) targets.push_back(o);
    targets.push_back(FLAT_PLUS);
    targets.push_back(FLAT_MINUS);
    targets.push_back(FLAT_ZERO);

    x = 8;
    steered = 0;
    foreach (targets[t]) begin
      bit found;
      found = 0;
      while (!found && x < WIDTH - 8) begin
        pixel_t p;
        int base;
        bit second;
        p = pixels[x];
        base = x - p.best_d;
        second = (p.valid_count >= 2) && (p.second_cost - p.best_cost <= margin) &&
                 (p.second_d - p.best_d > 1 || p.best_d - p.second_d > 1);
        if (p.valid_count >= 1 && !second && disparity_valid(x, p.best_d - 1) &&
            disparity_valid(x, p.best_d + 1) && !used[base - 1] && !used[base] && !used[base + 1]) begin
          stack_t left, pool[48];
          int score[48];

          // Build right stacks from clean to unrelated, so the scores spread over 0 to 255
          for (int i = 0; i < 8; i++) left[8*i +: 8] = 8'($urandom_range(0, 255));
          foreach (pool[k]) begin
            pool[k] = (k < 40) ? noisy(left, 3 * k) : random_stack();
            score[k] = zncc(left, pool[k]);
          end

          // Search centre, minus and plus scores
          for (int i0 = 0; i0 < 48 && !found; i0++)
            for (int im = 0; im < 48 && !found; im++)
              for (int ip = 0; ip < 48 && !found; ip++)
                if (offset_matches(targets[t], score[i0], score[im], score[ip])) begin
                  f.reread_left[r * WIDTH + x] = left;
                  f.reread_right[r * WIDTH + base] = pool[i0];
                  f.reread_right[r * WIDTH + base + 1] = pool[im];
                  f.reread_right[r * WIDTH + base - 1] = pool[ip];
                  used[base - 1] = 1;
                  used[base] = 1;
                  used[base + 1] = 1;
                  found = 1;
                  steered++;
                end
        end
        x += 3;
      end
      if (!found) fail($sformatf("no stacks found for offset case %0d in row %0d", targets[t], r));
    end
    note($sformatf("%0d offset cases steered into row %0d (-8 to 8 and den <= 0)", steered, r));
  endfunction

  // Register port host
  int margin_shadow = 8;
  bit force_four_shadow = 0;
  bit host_abort = 0;

  function automatic void track_write(logic [7:0] address, logic [31:0] data);
    if (address[7:2] == MARGIN[7:2]) margin_shadow = int'(data[7:0]);
    if (address[7:2] == CTRL[7:2]) force_four_shadow = data[2];
  endfunction

  // Run one four-phase access. With now set, the request rises at once instead of at the next edge.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done, input bit now = 0);
    int waited;
    done = 0;
    rdata = '0;
    while (reg_ack === 1'b1) @(negedge cfg_clk);
    if (!now) @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (host_abort) begin
        reg_req = 0;
        return;
      end
    end while (reg_ack !== 1'b1 && waited < 5000);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access to 0x%02h got no acknowledge", address));
      reg_req = 0;
      return;
    end
    rdata = reg_rdata;
    if (write) track_write(address, data);
    reg_req = 0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (host_abort) return;
    end while (reg_ack === 1'b1 && waited < 5000);
    if (reg_ack === 1'b1) fail($sformatf("reg_ack stuck high after access to 0x%02h", address));
    done = 1;
    note_progress();
  endtask

  task automatic reg_wr(logic [7:0] address, logic [31:0] data, input bit now = 0);
    logic [31:0] unused;
    bit done;
    reg_access(1, address, data, unused, done, now);
  endtask

  task automatic reg_rd(logic [7:0] address, output logic [31:0] data, input bit now = 0);
    bit done;
    reg_access(0, address, '0, data, done, now);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    reg_rd(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h %s: expected 0x%08h, got 0x%08h", address, what, expected, value));
  endtask

  // Stack port driver
  stream_burst bursts[$];
  int burst_count = 0;
  bit hold = 0;
  bit stream_abort = 0;
  int stk_gap_mode = 0;
  int drive_serial = 0;
  int drive_period = -1;

  function automatic int next_gap();
    if (stk_gap_mode == 0) return 0;
    if ($urandom_range(0, 1499) == 0) return $urandom_range(100, 400);
    if ($urandom_range(0, 3) == 0) return $urandom_range(1, 3);
    return 0;
  endfunction

  // Drive and sample only at falling edges, so the result does not depend on the scheduler
  task automatic send_beat(input stack_t data, input bit camera, input bit reread, output bit aborted);
    int gap;
    bit ready_seen;
    aborted = 0;
    gap = next_gap();
    if (gap > 0 || hold) begin
      stk_valid = 0;
      repeat (gap) @(negedge clk);
      while (hold && !stream_abort) @(negedge clk);
    end
    if (stream_abort) begin
      stk_valid = 0;
      aborted = 1;
      return;
    end

    stk_valid = 1;
    stk_data = data;
    stk_camera = camera;
    stk_reread = reread;
    do begin
      ready_seen = (stk_ready === 1'b1);
      @(negedge clk);
    end while (!ready_seen && !stream_abort);
    if (stream_abort) begin
      stk_valid = 0;
      aborted = 1;
      return;
    end
    note_progress();
  endtask

  // Send every beat of a burst in period order
  task automatic drive_burst(stream_burst b, output bit aborted);
    drive_serial = b.serial;
    drive_period = -1;
    aborted = 0;
    for (int n = 0; n <= b.rows.size() + 2; n++) begin
      stream_row fill_row, refine_row;
      fill_row = (n < b.rows.size()) ? b.rows[n] : null;
      refine_row = (n >= 3 && n - 3 < b.rows.size()) ? b.rows[n - 3] : null;
      // Record the settings the row refines with. Tests change MARGIN and FORCE_FOUR only while the
      // driver is held inside a period, so the block samples the same values at the boundary.
      if (refine_row != null) begin
        refine_row.margin = margin_shadow;
        refine_row.force_four = force_four_shadow;
      end

      for (int x = 0; x < WIDTH; x++) begin
        if (fill_row != null) begin
          int i;
          i = fill_row.r * WIDTH + x;
          send_beat(fill_row.frame.new_left[i], 0, x == fill_row.flip_new_left_column, aborted);
          if (aborted) return;
          if (x == 0) drive_period = n;
          send_beat(fill_row.frame.new_right[i], x != fill_row.flip_new_right_column, 0, aborted);
          if (aborted) return;
        end
        if (refine_row != null) begin
          int i;
          i = refine_row.r * WIDTH + x;
          send_beat(refine_row.frame.reread_right[i], 1, x != refine_row.flip_reread_right_column, aborted);
          if (aborted) return;
          if (x == 0 && fill_row == null) drive_period = n;
          send_beat(refine_row.frame.reread_left[i], x == refine_row.flip_reread_left_column,
                    x != refine_row.flip_reread_left_column, aborted);
          if (aborted) return;
        end
      end
    end
    stk_valid = 0;
  endtask

  initial begin : stream_driver
    bit aborted;
    forever begin
      // Poll on clk and on release, so a beat is offered in the first cycle after reset
      while (!(bursts.size() > 0 && !stream_abort && rst_n === 1'b1))
        @(negedge clk or posedge rst_n or negedge stream_abort);
      drive_burst(bursts[0], aborted);
      if (!aborted) void'(bursts.pop_front());
      else while (stream_abort) @(negedge clk);
    end
  end

  // Wait until the driver has taken the first beat of a period of a burst
  task automatic wait_period(stream_burst b, int n);
    phase = $sformatf("burst %0d period %0d", b.serial, n);
    while (!((drive_serial == b.serial && drive_period >= n) || drive_serial > b.serial)) @(posedge clk);
    if (drive_serial != b.serial || drive_period != n)
      fail($sformatf("bench missed burst %0d period %0d", b.serial, n));
  endtask

  // Scoreboard
  stream_row expect_rows[$];
  logic [31:0] expect_words[WIDTH];
  int expect_pixel = 0;
  int rows_done = 0;
  longint results_received = 0;
  longint slots_expected = 0;
  realtime row_start_time[$];
  int dep_ready_mode = 0;
  int ready_left = 0;
  int stall_left = 0;
  bit check_hold = 0;
  logic [31:0] held_word;

  function automatic string fields(logic [31:0] word);
    return $sformatf("d=%0d f=%0d s=%0d v=%0d m=%0d hi=0x%0h", word[6:0], word[10:7], word[18:11],
                     word[19], word[20], word[31:21]);
  endfunction

  // In capture mode the macros are bypassed, so results are only counted
  bit count_only = 0;
  int counted_results = 0;

  function automatic void take_result(logic [31:0] word);
    stream_row row;
    if (count_only) begin
      counted_results++;
      results_received++;
      note_progress();
      return;
    end
    if (word[31:21] != 0) fail($sformatf("dep_data 0x%08h has bits 31:21 set", word));
    if (expect_rows.size() == 0) begin
      fail($sformatf("unexpected result 0x%08h", word));
      return;
    end
    row = expect_rows[0];
    if (expect_pixel == 0) begin
      int present;
      row.frame.row_results(row.r, row.margin, expect_words, present);
      slots_expected += row_slots(present, row.force_four);
      row_start_time.push_back($realtime);
    end
    if (word !== expect_words[expect_pixel])
      fail($sformatf("stream row %0d (frame row %0d of %0d) pixel %0d: expected %s, got %s",
                     rows_done, row.r, row.frame.rows, expect_pixel,
                     fields(expect_words[expect_pixel]), fields(word)));
    results_received++;
    expect_pixel++;
    note_progress();
    if (expect_pixel == WIDTH) begin
      note($sformatf("stream row %0d (frame row %0d of %0d) checked", rows_done, row.r, row.frame.rows));
      void'(expect_rows.pop_front());
      expect_pixel = 0;
      rows_done++;
    end
  endfunction

  function automatic bit next_ready();
    case (dep_ready_mode)
      0: return 1;
      1: begin
        if (ready_left > 0) begin
          ready_left--;
          return ($urandom_range(0, 15) != 0);
        end
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        ready_left = $urandom_range(200, 2000);
        stall_left = $urandom_range(100, 700);
        return 1;
      end
      2: return ($urandom_range(0, 3) != 0);
      default: return 0;
    endcase
  endfunction

  // Note a cfg_clk edge inside the core reset, since a register that starts at random only sees the reset at an edge
  logic cfg_edge_in_reset = 0;
  always @(posedge cfg_clk or posedge rst_n) begin
    if (rst_n === 1'b1)
      cfg_edge_in_reset <= 0;
    else
      cfg_edge_in_reset <= 1;
  end

  // Note the cycle of each core reset release
  longint release_cycle = 0;
  always @(posedge rst_n) release_cycle <= cycle;

  // Sample the depth port at the falling edge
  logic rst_n_before = 1;
  bit transfer_due = 0;
  always @(negedge clk) begin
    if ($isunknown({stk_ready, dep_valid}) && cycle > 4) fail("stk_ready or dep_valid unknown");
    if (rst_n !== 1'b1 && rst_n_before !== 1'b1 && (stk_ready !== 1'b0 || dep_valid !== 1'b0))
      fail("stk_ready or dep_valid high in reset");
    if (rst_n !== 1'b1 && cfg_edge_in_reset && reg_ack !== 1'b0) fail("reg_ack high while rst_n is asserted");
    rst_n_before <= rst_n;
    if (bist_mode && (stk_ready === 1'b1 || dep_valid === 1'b1)) fail("stack or depth port active in BIST mode");
    if (scan_mode === 1'b0 && scan_out !== 8'h00) fail("scan_out not 0 outside scan");

    // Check that a stalled result is held
    if (check_hold && rst_n === 1'b1 && (dep_valid !== 1'b1 || dep_data !== held_word))
      fail($sformatf("stalled result changed from 0x%08h to 0x%08h (valid %b)", held_word, dep_data, dep_valid));

    // Set ready for the next rising edge and take the result that edge will transfer
    dep_ready = next_ready();
    transfer_due <= (rst_n === 1'b1) && dep_valid === 1'b1 && dep_ready;
    check_hold = (rst_n === 1'b1) && dep_valid === 1'b1 && !dep_ready;
    held_word = dep_data;
    if (rst_n === 1'b1 && dep_valid === 1'b1 && dep_ready) take_result(dep_data);
  end

  // Handshake rules on the register port
  logic ack_before = 0;
  logic req_before = 0;
  logic cfg_rst_n_before = 1;
  logic core_reset_before = 0;
  always @(negedge cfg_clk) begin
    if (rst_n !== 1'b1 && core_reset_before && reg_ack !== 1'b0) fail("reg_ack high while rst_n is asserted");
    if (cfg_rst_n !== 1'b1 && cfg_rst_n_before !== 1'b1 && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail("reg_ack or reg_rdata not 0 while cfg_rst_n is asserted");
    if (rst_n === 1'b1 && cfg_rst_n === 1'b1 && reg_ack === 1'b1 && !ack_before && !req_before)
      fail("reg_ack rose without a request");
    ack_before = reg_ack;
    req_before = reg_req;
    core_reset_before = (rst_n !== 1'b1);
    cfg_rst_n_before = cfg_rst_n;
  end

  // Frame sequencing
  function automatic stream_burst new_burst();
    stream_burst b;
    b = new();
    b.serial = ++burst_count;
    return b;
  endfunction

  function automatic void add_frame(stream_burst b, dmu_frame f);
    for (int r = 0; r < f.rows; r++) begin
      stream_row row;
      row = new(f, r);
      b.rows.push_back(row);
      expect_rows.push_back(row);
    end
  endfunction

  // Queue a burst and write its start
  task automatic launch(stream_burst b, int rows);
    bursts.push_back(b);
    reg_wr(FRAME_ROWS, rows);
    reg_wr(CTRL, ENABLE | START | (force_four_shadow ? FORCE_FOUR : 0));
  endtask

  // Start a frame from idle or behind the drain of the running one
  task automatic start_frame(dmu_frame f, output stream_burst b);
    b = new_burst();
    add_frame(b, f);
    launch(b, f.rows);
  endtask

  // Write the next start in period n of the burst, so that it joins back to back
  task automatic join_frame(stream_burst b, dmu_frame f, int n);
    wait_period(b, n);
    hold = 1;
    reg_wr(FRAME_ROWS, f.rows);
    reg_wr(CTRL, ENABLE | START | (force_four_shadow ? FORCE_FOUR : 0));
    add_frame(b, f);
    hold = 0;
  endtask

  // Wait until every result is out and the block reads idle
  task automatic finish_stream(bit expect_no_hold = 0);
    logic [31:0] value;
    phase = "drain";
    while (bursts.size() != 0 || expect_rows.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      reg_rd(STATUS, value);
      if (value[1:0] == 0) break;
    end
    if (value[1:0] != 0) fail($sformatf("STATUS 0x%0h still busy after the last result", value));
    reg_expect(RESULT_COUNT, count_after(results_received), "RESULT_COUNT");
    reg_expect(SLOT_COUNT, count_after(slots_expected), "SLOT_COUNT");
    reg_rd(HOLD_COUNT, value);
    note($sformatf("%0d results, %0d slots, HOLD_COUNT %0d", results_received, slots_expected, value));
    if (value[31:16] != 0) fail("HOLD_COUNT bits 31:16 set");
    if (expect_no_hold && value != 0) fail($sformatf("HOLD_COUNT %0d, expected 0", value));
  endtask

  // Drop the stream state of the bench at a core reset
  function automatic void clear_stream();
    bursts.delete();
    expect_rows.delete();
    expect_pixel = 0;
    results_received = 0;
    slots_expected = 0;
    margin_shadow = 8;
    force_four_shadow = 0;
    hold = 0;
  endfunction

  // Assert both resets after time 0, so that asynchronous resets see an edge
  task automatic reset_all();
    #1;
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (10) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1;
    @(posedge cfg_clk);
    #(cfg_period * 0.4);
    cfg_rst_n = 1;
    repeat (4) @(posedge cfg_clk);
    note_progress();
  endtask

  task automatic check_id(output int lanes);
    logic [31:0] id;
    reg_rd(ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] != 24'h444D55 || lanes < 12 || lanes > 16) fail($sformatf("ID reads 0x%08h", id));
  endtask

  // Runs
  task automatic run_workload();
    dmu_frame first, second;
    stream_burst b;
    int lanes, passes;
    real cycles_per_pixel, limit;

    check_id(lanes);
    passes = (128 + lanes - 1) / lanes;
    first = make_frame(4, SPECKLE, REREAD_SAME);
    second = make_frame(4, SPECKLE, REREAD_SAME);
    steer_offsets(first, 1, margin_shadow);
    start_frame(first, b);
    note("frame 1 started, 4 rows of speckle");
    join_frame(b, second, 1);
    note("frame 2 written during the fill of frame 1");
    wait_period(b, 7);
    note("fill of the last row started");
    finish_stream(1);

    // Measure rows 2 to 5, which span the frame boundary
    cycles_per_pixel = (row_start_time[6] - row_start_time[2]) / measured_period / (4.0 * WIDTH);
    limit = 1.01 * passes;
    $display("FIGURE cycles_per_pixel %0.4f", cycles_per_pixel);
    note($sformatf("LANES %0d, limit %0.2f cycles per pixel", lanes, limit));
    if (cycles_per_pixel > limit) fail($sformatf("%0.4f cycles per pixel over %0.2f", cycles_per_pixel, limit));
  endtask

  // Join the frames as the workload does, so that the window for power holds no drain
  task automatic run_virus();
    dmu_frame first, second;
    stream_burst b;
    reg_wr(CTRL, ENABLE | FORCE_FOUR);
    first = make_frame(4, WHITE, REREAD_RANDOM);
    second = make_frame(4, WHITE, REREAD_RANDOM);
    start_frame(first, b);
    note("virus frame 1 started, 4 rows, FORCE_FOUR");
    join_frame(b, second, 1);
    note("virus frame 2 written during the fill of frame 1");
    wait_period(b, 7);
    note("fill of the last row started");
    finish_stream(1);
    reg_expect(SLOT_COUNT, 32'(4 * WIDTH * (first.rows + second.rows)), "SLOT_COUNT with FORCE_FOUR");
  endtask

  // Pulse rst_n for 2 ns between two clk edges, so only the synchronizer's edges see the reset
  task automatic pulse_core_reset(string where);
    stream_abort = 1;
    #1;
    rst_n = 0;
    #2;
    rst_n = 1;
    note($sformatf("rst_n pulsed %s", where));

    // Let the driver see the abort before the bench forgets the stream
    repeat (3) @(negedge clk);
    clear_stream();
    stream_abort = 0;

    // Check that nothing of the old stream is left
    reg_expect(RESULT_COUNT, 0, $sformatf("RESULT_COUNT after reset %s", where));
    reg_expect(SLOT_COUNT, 0, $sformatf("SLOT_COUNT after reset %s", where));
    reg_expect(HOLD_COUNT, 0, $sformatf("HOLD_COUNT after reset %s", where));
    reg_expect(STATUS, 0, $sformatf("STATUS after reset %s", where));
    repeat (3000) begin
      @(negedge clk);
      if (dep_valid !== 1'b0) fail($sformatf("result offered after reset %s with no frame", where));
    end
    note_progress();
    reg_expect(RESULT_COUNT, 0, $sformatf("RESULT_COUNT 3000 cycles after reset %s", where));
  endtask

  // Stop just after a falling edge at which a result was offered with dep_ready high
  task automatic wait_result_leaving();
    do begin
      @(negedge clk);
      #0.5;
    end while (!transfer_due);
  endtask

  // Stop just after a rising edge that transferred a result
  task automatic wait_result_transferred();
    do begin
      @(posedge clk);
      #0.5;
    end while (!transfer_due);
  endtask

  task automatic run_reset_core();
    dmu_frame f, after;
    stream_burst b;

    reg_wr(MARGIN, 20);
    f = make_frame(4, SCENE, REREAD_SAME);
    start_frame(f, b);
    phase = "traffic before reset";
    wait (results_received >= 300);
    note("300 results out, stack and depth ports busy");

    // Hold the request after the acknowledge and reset the core under it
    @(negedge cfg_clk);
    reg_write = 0;
    reg_addr = ID;
    reg_req = 1;
    do @(negedge cfg_clk); while (reg_ack !== 1'b1);
    #($urandom_range(1, 30) * 1.0);
    stream_abort = 1;
    rst_n = 0;
    #1;
    if (reg_ack !== 1'b0 || stk_ready !== 1'b0 || dep_valid !== 1'b0)
      fail("outputs not cleared 1 ns after rst_n asserted");
    reg_req = 0;
    note("rst_n asserted");
    repeat (30) @(posedge clk);
    clear_stream();
    after = make_frame(2, SCENE, REREAD_NOISY);
    b = new_burst();
    add_frame(b, after);
    bursts.push_back(b);

    // Offer a beat and a register write in the first cycle after release
    #($urandom_range(1, 7) * 1.0);
    stream_abort = 0;
    rst_n = 1;
    note("rst_n released");
    reg_wr(FRAME_ROWS, 2, 1);
    reg_expect(MARGIN, 8, "MARGIN after reset");
    reg_expect(RESULT_COUNT, 0, "RESULT_COUNT after reset");
    reg_expect(ERROR, 0, "ERROR after reset");
    reg_expect(CTRL, 0, "CTRL after reset");
    reg_expect(FRAME_ROWS, 2, "FRAME_ROWS written after reset");
    reg_wr(CTRL, ENABLE | START);
    note("frame started after reset, 2 rows");
    finish_stream();

    // Short resets at three points of the stream, each followed by a new frame
    f = make_frame(3, SCENE, REREAD_NOISY);
    start_frame(f, b);
    wait_period(b, 2);
    repeat (2000) @(posedge clk);
    @(posedge clk);
    pulse_core_reset("while row 0 is matched");

    f = make_frame(1, SCENE, REREAD_SAME);
    start_frame(f, b);
    phase = "results before the second reset";
    wait (results_received >= 200);
    wait_result_leaving();
    pulse_core_reset("while a result is leaving");

    f = make_frame(1, UNCORRELATED, REREAD_NOISY);
    start_frame(f, b);
    phase = "results before the third reset";
    wait (results_received >= 500);
    wait_result_transferred();
    pulse_core_reset("one cycle after a depth transfer");

    f = make_frame(2, SCENE, REREAD_NOISY);
    start_frame(f, b);
    note("frame of 2 rows started after the short resets");
    finish_stream();
    run_capture_reset();
  endtask

  // Capture mode takes rst_n straight from the pin, so a pulse between two edges reaches no clock edge.
  // The reset must still clear every register, so the next frame gives exactly 1,024 results.
  task automatic run_capture_reset();
    logic [31:0] value;
    dmu_frame f;
    stream_burst b;
    stream_row row;
    rst_n = 0;
    scan_mode = 1;
    repeat (4) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1;
    count_only = 1;
    note("capture mode, scan_en 0");

    f = make_frame(1, SCENE, REREAD_SAME);
    b = new_burst();
    row = new(f, 0);
    b.rows.push_back(row);
    launch(b, 1);
    phase = "capture mode results before the reset";
    wait (results_received >= 300);
    wait_result_transferred();
    pulse_core_reset("in capture mode one cycle after a depth transfer");

    counted_results = 0;
    f = make_frame(1, SCENE, REREAD_SAME);
    b = new_burst();
    row = new(f, 0);
    b.rows.push_back(row);
    launch(b, 1);
    phase = "capture mode frame after the reset";
    while (bursts.size() != 0) @(posedge clk);
    repeat (20000) begin
      @(posedge clk);
      if (counted_results > WIDTH) break;
    end
    note_progress();
    if (counted_results != WIDTH) fail($sformatf("%0d results in capture mode for one row of 1,024", counted_results));
    reg_expect(RESULT_COUNT, WIDTH, "RESULT_COUNT in capture mode");
    reg_rd(STATUS, value);
    if (value[1:0] != 0) fail($sformatf("STATUS 0x%0h in capture mode after the frame", value));

    // Return to functional mode
    rst_n = 0;
    repeat (4) @(posedge clk);
    scan_mode = 0;
    count_only = 0;
    clear_stream();
    #(clk_period * 0.3);
    rst_n = 1;
    note("capture mode left");
  endtask

  task automatic run_reset_cfg();
    dmu_frame f;
    stream_burst b;
    logic [31:0] value, current;
    logic [11:0] patterns[6] = '{12'hA5A, 12'h5A5, 12'hFFF, 12'h001, 12'h3C3, 12'hC3C};

    reg_wr(MARGIN, 12);
    f = make_frame(3, SCENE, REREAD_NOISY);
    start_frame(f, b);
    current = 3;
    wait_period(b, 1);

    // Reset the front end at growing delays into a FRAME_ROWS write
    for (int k = 0; k < 6; k++) begin
      bit done;
      fork
        reg_access(1, FRAME_ROWS, 32'(patterns[k]), value, done);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge cfg_clk);
          #($urandom_range(1, 30) * 1.0);
          host_abort = 1;
          cfg_rst_n = 0;
          reg_req = 0;
        end
      join
      repeat (3) @(posedge cfg_clk);
      #($urandom_range(1, 30) * 1.0);
      host_abort = 0;
      cfg_rst_n = 1;
      reg_rd(FRAME_ROWS, value, 1);
      if (value == current) note($sformatf("write %0d cycles in: not applied", k));
      else if (value == 32'(patterns[k])) note($sformatf("write %0d cycles in: applied", k));
      else fail($sformatf("FRAME_ROWS 0x%03h after reset in a write of 0x%03h over 0x%03h", value,
                          patterns[k], current));
      current = value;
    end

    // Reset the front end while a read is acknowledged
    @(negedge cfg_clk);
    reg_write = 0;
    reg_addr = ID;
    reg_req = 1;
    do @(negedge cfg_clk); while (reg_ack !== 1'b1);
    #3;
    cfg_rst_n = 0;
    reg_req = 0;
    #1;
    if (reg_ack !== 1'b0 || reg_rdata !== '0) fail("reg_ack or reg_rdata not cleared by cfg_rst_n");
    repeat (2) @(posedge cfg_clk);
    #5;
    cfg_rst_n = 1;
    reg_expect(MARGIN, 12, "MARGIN after front-end resets");

    // Keep the request high through the reset, which must take it as a new request
    for (int k = 0; k < 6; k++) begin
      int delay;
      delay = (k < 4) ? k : -1;
      if (k % 2 == 0) begin
        current = 32'(patterns[k] ^ 12'h0F0);
        hold_through_cfg_reset(1, FRAME_ROWS, current, delay, value);
        reg_expect(FRAME_ROWS, current, "FRAME_ROWS after a write held through cfg_rst_n");
      end
      else begin
        hold_through_cfg_reset(0, FRAME_ROWS, '0, delay, value);
        if (value !== current)
          fail($sformatf("FRAME_ROWS read held through cfg_rst_n returned 0x%0h, expected 0x%0h", value, current));
      end
    end
    note("requests held through cfg_rst_n acknowledged after the release");
    finish_stream();
  endtask

  // Raise a request and assert cfg_rst_n under it after delay cfg_clk cycles, or after the
  // acknowledge for a negative delay. The request stays high until the block acknowledges it.
  task automatic hold_through_cfg_reset(bit write, logic [7:0] address, logic [31:0] data, int delay,
                                        output logic [31:0] rdata);
    string access;
    int waited;
    if (write) access = "write";
    else access = "read";
    access = $sformatf("%s of 0x%02h held through cfg_rst_n", access, address);
    if (delay >= 0) access = $sformatf("%s from %0d cycles in", access, delay);
    else access = $sformatf("%s from after the acknowledge", access);
    while (reg_ack === 1'b1) @(negedge cfg_clk);
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    if (delay < 0) do @(negedge cfg_clk); while (reg_ack !== 1'b1);
    else repeat (delay) @(negedge cfg_clk);
    #($urandom_range(1, 30) * 1.0);
    cfg_rst_n = 0;
    repeat (3) @(posedge cfg_clk);
    #($urandom_range(1, 30) * 1.0);
    cfg_rst_n = 1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    rdata = reg_rdata;
    reg_req = 0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s not acknowledged after the release", access));
      repeat (200) @(negedge cfg_clk);
      return;
    end
    do @(negedge cfg_clk); while (reg_ack === 1'b1);
    note($sformatf("%s acknowledged %0d cycles after the release", access, waited));
  endtask

  task automatic run_reset_race();
    logic [31:0] value;
    reg_wr(CTRL, ENABLE);
    for (int k = 1; k <= 6; k++) begin
      bit acked_early;
      string early;
      int waited;
      reg_wr(FRAME_ROWS, 32'h123);
      @(negedge cfg_clk);
      reg_write = 0;
      reg_addr = FRAME_ROWS;
      reg_req = 1;

      // Count from the first edge that samples the request
      @(posedge cfg_clk);
      acked_early = 0;
      repeat (k) begin
        @(posedge cfg_clk);
        if (reg_ack === 1'b1) acked_early = 1;
      end
      #(cfg_period * 0.3);
      if (reg_ack === 1'b1) acked_early = 1;
      rst_n = 0;
      note($sformatf("rst_n asserted %0d cfg_clk cycles into a read", k));
      repeat (5) @(posedge cfg_clk);
      #(cfg_period * 0.6);
      rst_n = 1;

      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 200);
      value = reg_rdata;
      reg_req = 0;
      do @(negedge cfg_clk); while (reg_ack === 1'b1);
      if (waited >= 200) fail($sformatf("read pending over reset %0d never completed", k));
      else if (value !== 480) fail($sformatf("read pending over reset %0d returned 0x%0h, expected 480", k, value));
      else begin
        early = acked_early ? ", acknowledged once before the reset" : "";
        note($sformatf("pending read completed after release with the reset value%s", early));
      end
      reg_expect(CTRL, 0, "CTRL after reset");
      reg_wr(CTRL, ENABLE);
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] reset_value[64];
    dmu_frame first, second;
    stream_burst b;
    int lanes, changed;

    // Check the reset value of every address
    check_id(lanes);
    foreach (reset_value[i]) reset_value[i] = 0;
    reset_value[FRAME_ROWS[7:2]] = 480;
    reset_value[MARGIN[7:2]] = 8;
    reset_value[ID[7:2]] = {24'h444D55, 8'(lanes)};
    for (int i = 0; i < 64; i++) reg_expect(8'(4 * i), reset_value[i], "reset value");
    note("reset values checked");

    // Write ones to the registers and zeros elsewhere
    for (int i = 0; i < 64; i++) reg_wr(8'(4 * i), (i == 0) ? ~START : (i < 10) ? 32'hFFFF_FFFF : 32'h0);
    reg_expect(CTRL, ENABLE | FORCE_FOUR, "CTRL after ones");
    reg_expect(FRAME_ROWS, 32'hFFF, "FRAME_ROWS after ones");
    reg_expect(MARGIN, 32'hFF, "MARGIN after ones");
    reg_expect(STATUS, 0, "STATUS after write");
    reg_expect(ERROR, 0, "ERROR after ones");
    reg_expect(SLOT_COUNT, 0, "SLOT_COUNT after write");
    reg_expect(RESULT_COUNT, 0, "RESULT_COUNT after write");
    reg_expect(HOLD_COUNT, 0, "HOLD_COUNT after write");
    reg_expect(BIST_STATUS, 0, "BIST_STATUS after write");
    reg_expect(ID, reset_value[ID[7:2]], "ID after write");
    for (int i = 10; i < 64; i++) reg_expect(8'(4 * i), 0, "unmapped");

    // Write ones to unmapped addresses and look for aliases
    reg_wr(CTRL, 0);
    reg_wr(FRAME_ROWS, 32'h222);
    reg_wr(MARGIN, 32'h11);
    for (int i = 10; i < 64; i++) reg_wr(8'(4 * i), 32'hFFFF_FFFF);
    reg_expect(CTRL, 0, "CTRL after unmapped writes");
    reg_expect(FRAME_ROWS, 32'h222, "FRAME_ROWS after unmapped writes");
    reg_expect(MARGIN, 32'h11, "MARGIN after unmapped writes");
    for (int i = 10; i < 64; i++) reg_expect(8'(4 * i), 0, "unmapped");
    note("access types checked");

    // Check byte offsets and field widths
    reg_wr(8'h0B, 32'h1234_5633);
    reg_expect(8'h09, 32'h33, "MARGIN through byte offset");
    reg_wr(FRAME_ROWS, 0);
    reg_expect(FRAME_ROWS, 1, "FRAME_ROWS after writing 0");
    reg_wr(FRAME_ROWS, 32'hFFFF_FA5A);
    reg_expect(8'h06, 32'hA5A, "FRAME_ROWS pattern");
    reg_wr(CTRL, 0);
    reg_expect(CTRL, 0, "CTRL cleared");

    // Check that START needs ENABLE in the same write
    reg_wr(CTRL, START);
    reg_expect(STATUS, 0, "STATUS after START without ENABLE");
    reg_wr(CTRL, ENABLE);
    reg_wr(CTRL, START | FORCE_FOUR);
    reg_expect(STATUS, 0, "STATUS after START with ENABLE cleared");
    reg_expect(CTRL, FORCE_FOUR, "CTRL reads START as 0");
    repeat (500) begin
      @(posedge clk);
      if (stk_ready === 1'b1) fail("stk_ready high with no frame started");
    end
    reg_wr(CTRL, 0);
    reg_wr(MARGIN, 8);
    note("START without ENABLE ignored");

    // Frame of 2 rows, then a second start with a smaller FRAME_ROWS
    first = make_frame(2, SCENE, REREAD_RANDOM);
    second = make_frame(1, SCENE, REREAD_RANDOM);
    start_frame(first, b);
    wait_period(b, 0);
    hold = 1;
    reg_wr(FRAME_ROWS, 1);
    reg_rd(STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("STATUS 0x%0h in a frame, expected BUSY only", value));
    reg_wr(CTRL, ENABLE | START);
    reg_rd(STATUS, value);
    if (value[1:0] != 2'b11) fail($sformatf("STATUS 0x%0h with a start pending", value));
    reg_wr(CTRL, ENABLE | START);
    reg_expect(ERROR, 2, "ERROR after a second START");
    add_frame(b, second);
    hold = 0;
    note("START_LOST and START_PENDING checked");

    // Change MARGIN during the refinement of row 0 and FORCE_FOUR during row 1
    wait_period(b, 3);
    hold = 1;
    reg_wr(MARGIN, 255);
    hold = 0;
    wait_period(b, 4);
    hold = 1;
    reg_wr(CTRL, ENABLE | FORCE_FOUR);
    hold = 0;
    changed = 0;
    begin
      logic [31:0] narrow[WIDTH], wide[WIDTH];
      int present;
      first.row_results(1, 8, narrow, present);
      first.row_results(1, 255, wide, present);
      foreach (narrow[x]) changed += int'(narrow[x] != wide[x]);
    end
    note($sformatf("MARGIN 255 changes %0d results of row 1", changed));
    finish_stream();

    // Clear counters and sticky flags
    reg_wr(ERROR, 1);
    reg_expect(ERROR, 2, "ERROR after clearing TAG only");
    reg_wr(ERROR, 2);
    reg_expect(ERROR, 0, "ERROR after clearing START_LOST");
    reg_wr(SLOT_COUNT, 32'h5);
    reg_wr(RESULT_COUNT, 32'h5);
    reg_wr(HOLD_COUNT, 32'h5);
    reg_expect(SLOT_COUNT, 0, "SLOT_COUNT cleared");
    reg_expect(RESULT_COUNT, 0, "RESULT_COUNT cleared");
    reg_expect(HOLD_COUNT, 0, "HOLD_COUNT cleared");
    reg_expect(STATUS, 0, "STATUS idle");
    reg_expect(CTRL, ENABLE | FORCE_FOUR, "CTRL at end");
  endtask

  // Assert rst_n for 10 cycles at the same phase as the first reset
  task automatic reset_in_bist();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    repeat (10) @(posedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail not cleared by rst_n");
    #(clk_period * 0.3);
    rst_n = 1;
  endtask

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // Expect the fault of +sram_fault=NAME:ADDR:BIT in every macro whose name contains NAME
  function automatic logic [31:0] plusarg_bist_status();
    string arg;
    stuck_bit_t faults[$];
    int colon;
    if ($value$plusargs("sram_fault=%s", arg)) begin
      colon = 0;
      while (colon < arg.len() && arg[colon] != 8'h3A) colon++;
      for (int i = 0; i < MACROS; i++)
        if (colon > 0 && contains(MACRO_NAMES[i], arg.substr(0, colon - 1)))
          faults.push_back('{i, arg.substr(colon + 1, arg.len() - 1).atoi()});
      if (faults.size() == 0) fail($sformatf("+sram_fault=%s names no macro", arg));
      foreach (faults[i])
        if (faults[i].address >= MACRO_WORDS[faults[i].macro])
          fail($sformatf("+sram_fault=%s lies beyond %s", arg, MACRO_NAMES[faults[i].macro]));
      note($sformatf("+sram_fault=%s, %0d macros", arg, faults.size()));
    end
    return bist_status(faults);
  endfunction

  int bist_length = 0;

  task automatic run_bist();
    logic [31:0] expected;
    int waited;
    longint done_cycle;
    watchdog_limit = 2_000_000;
    phase = "BIST";
    expected = plusarg_bist_status();

    // Offer a beat that must never be taken
    stk_valid = 1;
    stk_data = 64'h0123_4567_89AB_CDEF;
    if (bist_done !== 1'b0) fail("bist_done high right after reset");
    waited = 0;
    while (bist_done !== 1'b1 && waited < 1_500_000) begin
      @(posedge clk);
      waited++;
    end
    done_cycle = cycle;
    if (bist_done !== 1'b1) fail("bist_done never rose");
    note($sformatf("bist_done after %0d cycles, bist_fail %b", waited, bist_fail));
    note_progress();
    repeat (100) @(posedge clk);
    if (bist_done !== 1'b1) fail("bist_done fell");
    if (bist_fail !== expected[1]) fail($sformatf("bist_fail %b, expected %b", bist_fail, expected[1]));
    reg_expect(BIST_STATUS, expected, "BIST_STATUS of the first run");
    bist_length = int'(done_cycle - release_cycle);

    // Start BIST again and reset it halfway, which must send it back to the first element
    reset_in_bist();
    repeat (bist_length / 2) @(posedge clk);
    if (bist_done !== 1'b0) fail("bist_done high halfway through BIST");
    note("rst_n asserted halfway through BIST");
    bist_again(expected, expected[1] ? "the plusarg's fault" : "no fault");
    reg_wr(MARGIN, 33);
    reg_expect(MARGIN, 33, "MARGIN in BIST mode");
  endtask

  // Reset, run BIST to its end and check the outputs and BIST_STATUS
  task automatic bist_again(logic [31:0] expected, string faults);
    longint done_cycle;
    reset_in_bist();
    reg_expect(BIST_STATUS, 0, "BIST_STATUS after the reset");
    while (bist_done !== 1'b1 && cycle - release_cycle < 2 * bist_length) @(posedge clk);
    done_cycle = cycle;
    note_progress();
    if (int'(done_cycle - release_cycle) != bist_length)
      fail($sformatf("BIST with %s took %0d cycles, the first run %0d", faults, done_cycle - release_cycle, bist_length));
    repeat (100) @(posedge clk);
    if (bist_done !== 1'b1 || bist_fail !== expected[1])
      fail($sformatf("bist_done %b and bist_fail %b with %s, expected 1 and %b", bist_done, bist_fail, faults, expected[1]));
    reg_expect(BIST_STATUS, expected, $sformatf("BIST_STATUS with %s", faults));
    reg_expect(STATUS, expected[1] ? 32'hC : 32'h4, $sformatf("STATUS with %s", faults));
    note($sformatf("BIST with %s: %0d cycles, BIST_STATUS 0x%05h", faults, done_cycle - release_cycle, expected));
  endtask

  // Write START with ENABLE twice in BIST mode, which must neither start a frame nor lose one (F9)
  task automatic start_in_bist();
    bit started;
    started = start_written(ENABLE | START, bist_mode);
    reg_wr(CTRL, ENABLE | START);
    reg_wr(CTRL, ENABLE | START);
    reg_expect(CTRL, ENABLE, "CTRL after START in BIST mode");
    reg_expect(STATUS, {28'd0, bist_fail, bist_done, started, 1'b0}, "STATUS after START in BIST mode");
    reg_expect(ERROR, started ? 2 : 0, "ERROR after two STARTs in BIST mode");
    repeat (1000) @(posedge clk);
    note_progress();
    note("START with ENABLE written twice in BIST mode");
  endtask

  // Stick one bit in each macro in turn, then in two macros at once, and end with no fault
  task automatic run_fault_sweep();
    int addresses[MACROS] = '{255, 1, 170, 85, 128, 64, 2, 200, 99, 511, 300, 256, 429};
    int bits[MACROS] = '{63, 31, 7, 40, 1, 62, 17, 33, 50, 0, 31, 16, 9};
    stuck_bit_t faults[$];

    for (int i = 0; i < MACROS; i++) begin
      dmu_sram_fault_pkg::clear();
      dmu_sram_fault_pkg::add(MACRO_NAMES[i], addresses[i], bits[i]);
      faults = '{'{i, addresses[i]}};
      bist_again(bist_status(faults), $sformatf("bit %0d of word %0d of %s stuck", bits[i], addresses[i], MACRO_NAMES[i]));
    end

    // Both accumulators fail in the same cycle (F6)
    dmu_sram_fault_pkg::clear();
    dmu_sram_fault_pkg::add("u_acc0", 333, 12);
    dmu_sram_fault_pkg::add("u_acc1", 333, 12);
    faults = '{'{macro_index("u_acc0"), 333}, '{macro_index("u_acc1"), 333}};
    bist_again(bist_status(faults), "bit 12 of word 333 of u_acc0 and u_acc1 stuck");

    // The lower address fails first, whatever the index
    dmu_sram_fault_pkg::clear();
    dmu_sram_fault_pkg::add("u_code_r3", 40, 20);
    dmu_sram_fault_pkg::add("u_cand0", 7, 30);
    faults = '{'{macro_index("u_code_r3"), 40}, '{macro_index("u_cand0"), 7}};
    bist_again(bist_status(faults), "words 40 of u_code_r3 and 7 of u_cand0 stuck");

    dmu_sram_fault_pkg::clear();
    faults.delete();
    bist_again(bist_status(faults), "no fault");
  endtask

  task automatic run_bad_tag();
    dmu_frame bad, good;
    stream_burst b;
    bit tag;

    // Mistag one beat of each kind, with the marks kept apart by row
    bad = make_frame(6, SCENE, REREAD_SAME);
    good = make_frame(2, SCENE, REREAD_SAME);
    bad.new_flag[0] = 1;
    bad.new_flag[5] = 1;
    bad.reread_flag_column[2] = 300;
    bad.reread_flag_column[3] = 600;
    b = new_burst();
    add_frame(b, bad);
    b.rows[0].flip_new_left_column = 10;
    b.rows[5].flip_new_right_column = 517;
    b.rows[2].flip_reread_left_column = 300;
    b.rows[3].flip_reread_right_column = 600;
    launch(b, bad.rows);
    note("frame of 6 rows, mistagged new left (row 0), new right (row 5), re-read left (row 2), re-read right (row 3)");

    // Check and clear TAG after the new left beat of period 0
    wait_period(b, 1);
    tag = error_after(0, 1, 0);
    reg_expect(ERROR, 32'(tag), "ERROR after the mistagged new left beat");
    reg_wr(ERROR, 1);
    tag = error_after(tag, 0, 1);
    reg_expect(ERROR, 32'(tag), "ERROR after clearing TAG");
    join_frame(b, good, 2);
    note("clean frame of 2 rows joined");

    // Check that periods 1 to 4 raise no error
    wait_period(b, 5);
    reg_expect(ERROR, 32'(tag), "ERROR after four clean periods");

    // Period 5 has the new right beat of row 5 and the re-read left beat of row 2
    wait_period(b, 6);
    tag = error_after(tag, 1, 0);
    reg_expect(ERROR, 32'(tag), "ERROR after the mistagged new right and re-read left beats");
    reg_wr(ERROR, 1);
    tag = error_after(tag, 0, 1);
    reg_expect(ERROR, 32'(tag), "ERROR after clearing TAG");

    // Period 6 has the re-read right beat of row 3
    wait_period(b, 7);
    tag = error_after(tag, 1, 0);
    reg_expect(ERROR, 32'(tag), "ERROR after the mistagged re-read right beat");
    reg_wr(ERROR, 1);
    tag = error_after(tag, 0, 1);
    finish_stream();
    reg_expect(ERROR, 32'(tag), "ERROR after the clean frame");
  endtask

  task automatic run_backpressure();
    dmu_frame first, second;
    stream_burst b;
    logic [31:0] value;
    dep_ready_mode = 1;
    stk_gap_mode = 1;
    first = make_frame(2, SCENE, REREAD_NOISY);
    second = make_frame(2, UNCORRELATED, REREAD_RANDOM);
    start_frame(first, b);
    join_frame(b, second, 1);
    note("two frames of 2 rows with output stalls and input gaps");

    // Stall the last results, which must keep BUSY set
    while (!(bursts.size() == 0 && expect_rows.size() == 1 && expect_pixel >= WIDTH - 4)) @(posedge clk);
    dep_ready_mode = 3;
    repeat (3000) @(posedge clk);
    note_progress();
    reg_rd(STATUS, value);
    if (value[0] !== 1'b1 || dep_valid !== 1'b1) fail($sformatf("STATUS 0x%0h with results held at the output", value));
    dep_ready_mode = 1;
    finish_stream();
  endtask

  task automatic run_borders();
    dmu_frame frames[4];
    stream_burst b;
    dep_ready_mode = 2;
    frames[0] = make_frame(1, SCENE, REREAD_SAME);
    frames[1] = make_frame(2, SCENE, REREAD_NOISY);
    frames[2] = make_frame(3, UNCORRELATED, REREAD_SAME);
    frames[3] = make_frame(1, SCENE, REREAD_RANDOM);
    start_frame(frames[0], b);
    note("frames of 1, 2 and 3 rows back to back");
    join_frame(b, frames[1], 0);
    join_frame(b, frames[2], 1);
    finish_stream();
    note("frame of 1 row from idle");
    start_frame(frames[3], b);
    finish_stream();
  endtask

  task automatic run_frame_start();
    dmu_frame late, joined, waiting, idle_start;
    stream_burst b, next;

    late = make_frame(2, SCENE, REREAD_SAME);
    joined = make_frame(1, SCENE, REREAD_SAME);
    waiting = make_frame(1, SCENE, REREAD_NOISY);
    idle_start = make_frame(1, UNCORRELATED, REREAD_SAME);
    start_frame(late, b);

    // Clear ENABLE in the last fill period, which must leave the frame running
    wait_period(b, 1);
    hold = 1;
    reg_wr(CTRL, 0);
    reg_expect(STATUS, 1, "STATUS after ENABLE cleared in a frame");

    // Write the start there so it joins, and clear ENABLE again with the start pending
    reg_wr(FRAME_ROWS, 1);
    reg_wr(CTRL, ENABLE | START);
    reg_expect(STATUS, 3, "STATUS with a start pending in the last fill row");
    reg_wr(CTRL, 0);
    reg_expect(STATUS, 3, "STATUS after ENABLE cleared with a start pending");
    add_frame(b, joined);
    hold = 0;
    note("start written in the last fill row joins back to back, ENABLE cleared twice");

    // Write a start in the drain, where it must wait until the stream is idle
    wait_period(b, 4);
    hold = 1;
    next = new_burst();
    add_frame(next, waiting);
    bursts.push_back(next);
    reg_wr(CTRL, ENABLE | START);
    reg_expect(STATUS, 3, "STATUS with a start pending in the drain");
    reg_wr(CTRL, 0);
    reg_expect(STATUS, 3, "STATUS after ENABLE cleared with a start pending in the drain");
    hold = 0;
    note("start written in the drain waits until idle, ENABLE cleared");
    finish_stream();

    // Start from idle after a gap
    repeat (3000) @(posedge clk);
    note_progress();
    reg_expect(STATUS, 0, "STATUS idle after the gap");
    start_frame(idle_start, b);
    note("frame started from idle after a gap");
    finish_stream();
  endtask

  // Main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "bist" || test_name == "bist_fault") bist_mode = 1;
    note($sformatf("seed %0d, clk %0.3f ns, cfg_clk %0.3f ns", seed, clk_period, cfg_period));

    reset_all();
    phase = test_name;
    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_race": run_reset_race();
      "registers": run_registers();
      "bist": begin
        run_bist();
        start_in_bist();
      end
      "bist_fault": begin
        run_bist();
        run_fault_sweep();
      end
      "bad_tag": run_bad_tag();
      "backpressure": run_backpressure();
      "borders": run_borders();
      "frame_start": run_frame_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Check the static outputs
    if (!bist_mode && (bist_done !== 1'b0 || bist_fail !== 1'b0)) fail("bist_done or bist_fail high outside BIST");
    repeat (10) @(posedge clk);
    if (expect_rows.size() != 0) fail($sformatf("%0d rows of results missing", expect_rows.size()));
    note($sformatf("done after %0d cycles, %0d rows checked", cycle, rows_done));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
