// dmu reference model

package dmu_model_pkg;

  localparam int WIDTH = 1024;
  localparam int DISPARITIES = 128;
  localparam int NO_COLUMN = WIDTH;

  typedef logic [63:0] stack_t;
  typedef logic [15:0] code_t;

  // Result of one pixel before packing
  typedef struct {
    int valid_count;
    int best_d;
    int best_cost;
    int second_d;
    int second_cost;
    int slots;
    int disparity;
    int fraction;
    int score;
  } pixel_t;

  function automatic int sample(stack_t s, int i);
    return int'(s[8*i +: 8]);
  endfunction

  // Compute the 16-bit code of a stack
  function automatic code_t stack_code(stack_t s);
    int sum;
    code_t code;
    sum = 0;
    for (int i = 0; i < 8; i++) sum += sample(s, i);
    for (int i = 0; i < 8; i++) begin
      code[i] = (8 * sample(s, i) > sum);
      code[8 + i] = (sample(s, i) > sample(s, (i + 1) % 8));
    end
    return code;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic bit disparity_valid(int x, int d);
    return (d >= 0) && (d < DISPARITIES) && (d + 1 <= x) && (x - d <= WIDTH - 2);
  endfunction

  function automatic int floor_div(longint num, longint den);
    longint quotient;
    quotient = num / den;
    if ((num % den != 0) && ((num < 0) != (den < 0))) quotient -= 1;
    return int'(quotient);
  endfunction

  // Score one pair of stacks with the integer ZNCC
  function automatic int zncc(stack_t left, stack_t right);
    longint sl, sr, sll, srr, slr;
    longint cov, var_left, var_right, q;
    sl = 0; sr = 0; sll = 0; srr = 0; slr = 0;
    for (int i = 0; i < 8; i++) begin
      longint l, r;
      l = sample(left, i);
      r = sample(right, i);
      sl += l;
      sr += r;
      sll += l * l;
      srr += r * r;
      slr += l * r;
    end
    cov = 8 * slr - sl * sr;
    var_left = 8 * sll - sl * sl;
    var_right = 8 * srr - sr * sr;
    if (cov <= 0 || var_left == 0 || var_right == 0) return 0;
    q = (256 * cov * cov) / (var_left * var_right);
    return (q > 255) ? 255 : int'(q);
  endfunction

  // Offset in sixteenths from the three scores around d1
  function automatic int parabola_offset(int centre, int minus, int plus);
    int num, den, offset;
    num = plus - minus;
    den = 2 * centre - minus - plus;
    if (den <= 0) return (num > 0) ? 8 : (num < 0) ? -8 : 0;
    offset = floor_div(16 * num + den, 2 * den);
    return clamp(offset, -8, 8);
  endfunction

  // Pack a result word
  function automatic logic [31:0] result_word(pixel_t p, bit mark);
    logic [31:0] word;
    word = '0;
    word[6:0] = p.disparity[6:0];
    word[10:7] = p.fraction[3:0];
    word[18:11] = p.score[7:0];
    word[19] = (p.valid_count >= 1);
    word[20] = mark;
    return word;
  endfunction

  // Select the final disparity of one pixel from its candidates
  function automatic void refine(int x, int margin, stack_t left, const ref stack_t right[WIDTH],
                                 inout pixel_t p);
    bit has_minus, has_plus, has_second;
    int s0, value, offset;
    p.slots = 0;
    p.disparity = 0;
    p.fraction = 0;
    p.score = 0;
    if (p.valid_count == 0) return;

    has_minus = disparity_valid(x, p.best_d - 1);
    has_plus = disparity_valid(x, p.best_d + 1);
    has_second = (p.valid_count >= 2) && (p.second_cost - p.best_cost <= margin) &&
                 (p.second_d - p.best_d > 1 || p.best_d - p.second_d > 1);
    p.slots = 1 + int'(has_minus) + int'(has_plus) + int'(has_second);

    s0 = zncc(left, right[x - p.best_d]);
    if (has_second) begin
      int q3;
      q3 = zncc(left, right[x - p.second_d]);
      if (q3 > s0) begin
        p.disparity = p.second_d;
        p.score = q3;
        return;
      end
    end

    offset = 0;
    if (has_minus && has_plus)
      offset = parabola_offset(s0, zncc(left, right[x - p.best_d + 1]),
                               zncc(left, right[x - p.best_d - 1]));
    value = clamp(16 * p.best_d + offset, 0, 2047);
    p.disparity = value >> 4;
    p.fraction = value & 15;
    p.score = s0;
  endfunction

  // One frame of stacks with its expected results
  class dmu_frame;
    int rows;
    stack_t new_left[];
    stack_t new_right[];
    stack_t reread_left[];
    stack_t reread_right[];
    code_t code_left[];
    code_t code_right[];
    bit new_flag[];

    // A bad re-read beat marks its row from that beat's column on
    int reread_flag_column[];

    function new(int rows);
      this.rows = rows;
      new_left = new[rows * WIDTH];
      new_right = new[rows * WIDTH];
      reread_left = new[rows * WIDTH];
      reread_right = new[rows * WIDTH];
      code_left = new[rows * WIDTH];
      code_right = new[rows * WIDTH];
      new_flag = new[rows];
      reread_flag_column = new[rows];
      foreach (reread_flag_column[r]) reread_flag_column[r] = NO_COLUMN;
    endfunction

    function int index(int r, int x);
      return clamp(r, 0, rows - 1) * WIDTH + clamp(x, 0, WIDTH - 1);
    endfunction

    // Recompute the codes after the new stacks are set
    function void make_codes();
      foreach (new_left[i]) begin
        code_left[i] = stack_code(new_left[i]);
        code_right[i] = stack_code(new_right[i]);
      end
    endfunction

    function bit row_mark(int r, int x);
      bit mark;
      mark = new_flag[clamp(r - 1, 0, rows - 1)] | new_flag[r] | new_flag[clamp(r + 1, 0, rows - 1)];
      return mark | (x >= reread_flag_column[r]);
    endfunction

    // Find the best two disparities of every pixel of row r
    function void match_row(int r, ref pixel_t pixels[WIDTH]);
      code_t right_rows[3][WIDTH];
      code_t left_window[3][3];
      for (int i = 0; i < 3; i++)
        for (int c = 0; c < WIDTH; c++)
          right_rows[i][c] = code_right[index(r + i - 1, c)];

      for (int x = 0; x < WIDTH; x++) begin
        pixel_t p;
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++)
            left_window[i][j] = code_left[index(r + i - 1, x + j - 1)];
        p = '{default: 0};
        p.best_cost = 1000;
        p.second_cost = 1000;
        for (int d = 0; d < DISPARITIES; d++) begin
          int cost, c;
          if (!disparity_valid(x, d)) continue;
          c = x - d;
          cost = 0;
          for (int i = 0; i < 3; i++)
            for (int j = 0; j < 3; j++)
              cost += $countones(left_window[i][j] ^ right_rows[i][c + j - 1]);
          p.valid_count++;

          // Ascending d, so a tie never displaces the earlier one
          if (cost < p.best_cost) begin
            p.second_d = p.best_d;
            p.second_cost = p.best_cost;
            p.best_d = d;
            p.best_cost = cost;
          end else if (cost < p.second_cost) begin
            p.second_d = d;
            p.second_cost = cost;
          end
        end
        pixels[x] = p;
      end
    endfunction

    // Compute the result words of row r and the slots issued without FORCE_FOUR
    function void row_results(int r, int margin, ref logic [31:0] words[WIDTH], output int slots);
      pixel_t pixels[WIDTH];
      stack_t right[WIDTH];
      match_row(r, pixels);
      for (int c = 0; c < WIDTH; c++) right[c] = reread_right[r * WIDTH + c];
      slots = 0;
      for (int x = 0; x < WIDTH; x++) begin
        refine(x, margin, reread_left[r * WIDTH + x], right, pixels[x]);
        slots += pixels[x].slots;
        words[x] = result_word(pixels[x], row_mark(r, x));
      end
    endfunction
  endclass

  // Slots issued for a row
  function automatic int row_slots(int present_slots, bit force_four);
    return force_four ? 4 * WIDTH : present_slots;
  endfunction

  // Register and BIST rules

  // A write of CTRL makes a start only with START and ENABLE set together and outside BIST mode (F9).
  // A write with ENABLE at 0 cancels neither the running frame nor a pending start (F4).
  function automatic bit start_written(logic [31:0] ctrl, bit bist_mode);
    return ctrl[0] && ctrl[1] && !bist_mode;
  endfunction

  // A new error in the cycle of a write of 1 to its flag wins, so no error is lost (F5)
  function automatic bit error_after(bit flag, bit raised, bit cleared);
    return raised || (flag && !cleared);
  endfunction

  // SLOT_COUNT and RESULT_COUNT wrap to 0 after 2^32 - 1 (F7)
  function automatic logic [31:0] count_after(longint events);
    return 32'(events);
  endfunction

  // A request held high through cfg_rst_n is taken as a new request after the release, so it is
  // acknowledged, a write takes effect again and a read returns the register's value (F10).
  // A START in the cycle in which the pending start is accepted either becomes the next pending
  // start or is dropped with START_LOST, and the order is free (F11).

  // Macros in the order of the BIST_STATUS index, with their word counts
  localparam int MACROS = 13;
  localparam string MACRO_NAMES[MACROS] = '{"u_code_l0", "u_code_l1", "u_code_l2", "u_code_l3",
                                            "u_code_r0", "u_code_r1", "u_code_r2", "u_code_r3",
                                            "u_rstack", "u_acc0", "u_acc1", "u_cand0", "u_cand1"};
  localparam int MACRO_WORDS[MACROS] = '{256, 256, 256, 256, 256, 256, 256, 256, 256, 512, 512, 512, 512};

  function automatic int macro_index(string name);
    for (int i = 0; i < MACROS; i++)
      if (MACRO_NAMES[i] == name) return i;
    return -1;
  endfunction

  // One stuck-at-1 bit of one macro
  typedef struct {
    int macro;
    int address;
  } stuck_bit_t;

  // BIST_STATUS after a whole BIST run with these faults. March C- reads the solid background of 0
  // upwards in its second element, so every stuck-at-1 bit fails at its first read there and the
  // lowest address fails first. Macros that fail in the same cycle report the lowest index (F6).
  function automatic logic [31:0] bist_status(stuck_bit_t faults[$]);
    int macro, address;
    macro = MACROS;
    address = 512;
    foreach (faults[i])
      if (faults[i].address < MACRO_WORDS[faults[i].macro] &&
          (faults[i].address < address || (faults[i].address == address && faults[i].macro < macro))) begin
        macro = faults[i].macro;
        address = faults[i].address;
      end
    if (macro == MACROS) return 32'h1;
    return 32'h3 | (32'(macro) << 4) | (32'(address) << 8);
  endfunction

endpackage
