// Refinement
module dmu_refine
    import dmu_pkg::*;
(
    input  logic                      clk,
    input  logic                      core_rst_n,
    input  logic                      scan_en,

    // Row control
    input  logic                      ref_row_start,
    input  logic                      force_four,
    input  logic [7:0]                margin,

    // Re-read beats
    input  logic                      rr_valid,
    input  logic                      rr_left,
    input  logic [COL_BITS-1:0]       rr_col,
    input  logic [STACK_BITS-1:0]     rr_data,
    input  logic                      rr_flag,
    output logic                      rl_room,

    // Candidate buffer
    input  logic [1:0]                cand_wr_en,
    output logic [1:0]                cand_rd_en,
    output logic [CAND_ADDR_BITS-1:0] cand_rd_addr,
    input  logic [CAND_BITS-1:0]      cand_rd_data0,
    input  logic [CAND_BITS-1:0]      cand_rd_data1,
    output logic [COL_BITS:0]         cand_next,

    // Right stacks
    output logic                      rstack_rd_req,
    output logic [COL_BITS-1:0]       rstack_rd_col,
    input  logic                      rstack_gnt,
    input  logic [STACK_BITS-1:0]     rstack_rd_data,

    output logic                      slot_inc,
    output logic                      refine_busy,

    // Results
    output logic                      result_valid,
    input  logic                      result_ready,
    output logic [31:0]               result_data
);

    localparam int QUEUE = 4;
    localparam int PTR_BITS = $clog2(QUEUE);
    localparam int COUNT_BITS = PTR_BITS + 1;
    localparam int PRODUCT_BITS = 40;

    typedef struct packed {
        logic                 mark;
        logic                 four;
        logic                 e3;
        logic                 e2;
        logic                 e1;
        logic                 has1;
        logic [DISP_BITS-1:0] d2;
        logic [DISP_BITS-1:0] d1;
    } candidate_t;

    typedef struct packed {
        logic                 mark;
        logic                 e3;
        logic                 both;
        logic                 has1;
        logic [DISP_BITS-1:0] d2;
        logic [DISP_BITS-1:0] d1;
    } pending_t;

    typedef struct packed {
        logic       valid;
        logic       last;
        logic       keep;
        logic       zero;
        logic [1:0] slot;
    } tag_t;

    // Two quotient bits of the restoring division
    function automatic logic [PRODUCT_BITS+1:0] divide_two(
        input logic [PRODUCT_BITS-1:0] rem,
        input logic [PRODUCT_BITS-1:0] den
    );
        logic [PRODUCT_BITS:0]   twice;
        logic [PRODUCT_BITS+1:0] diff;
        logic [1:0]              bits;
        logic [PRODUCT_BITS-1:0] partial;

        partial = rem;
        for (int i = 1; i >= 0; i--) begin
            twice = {partial, 1'b0};
            diff = {1'b0, twice} - {2'b0, den};
            bits[i] = ~diff[PRODUCT_BITS+1];
            partial = bits[i] ? diff[PRODUCT_BITS-1:0] : twice[PRODUCT_BITS-1:0];
        end
        return {bits, partial};
    endfunction

    logic gated_clk;
    logic gate_enable;

    // Run while there is work, and in reset. The reset can be low from power-up without an edge,
    // so a register behind a shut gate would keep its power-up value.
    assign gate_enable = refine_busy | ref_row_start | (rr_valid & rr_left) | ~core_rst_n;

    dmu_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // Row parameters
    logic       row_four;
    logic [7:0] row_margin;

    always_ff @(posedge gated_clk) begin
        if (ref_row_start) begin
            row_four <= force_four;
            row_margin <= margin;
        end
    end

    // Candidate fetch
    logic                          fetch_active;
    logic [COL_BITS-1:0]           fetch_col;
    logic [COUNT_BITS-1:0]         cand_alloc;
    logic                          fetch;
    logic [1:0]                    read_valid;
    logic [1:0]                    read_odd;
    logic [1:0][COL_BITS-1:0]      read_col;
    logic [1:0]                    read_four;
    logic [1:0][7:0]               read_margin;
    logic                          cand_pop;

    assign fetch = fetch_active & ~ref_row_start & (cand_alloc != COUNT_BITS'(QUEUE)) & ~cand_wr_en[fetch_col[0]];
    assign cand_rd_en = {fetch & fetch_col[0], fetch & ~fetch_col[0]};
    assign cand_rd_addr = fetch_col[COL_BITS-1:1];

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fetch_active <= 1'b0;
            fetch_col <= '0;
            cand_next <= '0;
            cand_alloc <= '0;
            read_valid <= '0;
        end
        else begin
            if (ref_row_start) begin
                fetch_active <= 1'b1;
                fetch_col <= '0;
                cand_next <= '0;
            end
            else if (fetch) begin
                fetch_active <= fetch_col != COL_BITS'(W - 1);
                fetch_col <= fetch_col + 1'b1;
                cand_next <= cand_next + 1'b1;
            end
            cand_alloc <= cand_alloc + COUNT_BITS'(fetch) - COUNT_BITS'(cand_pop);
            read_valid <= {read_valid[0], fetch};
        end
    end

    // Carry the column and row parameters with the read
    always_ff @(posedge gated_clk) begin
        read_odd <= {read_odd[0], fetch_col[0]};
        read_col <= {read_col[0], fetch_col};
        read_four <= {read_four[0], row_four};
        read_margin <= {read_margin[0], row_margin};
    end

    // Slot list of the fetched pixel
    logic [CAND_BITS-1:0]        cand_word;
    logic [COST_BITS-1:0]        cost1;
    logic [COST_BITS-1:0]        cost2;
    logic [DISP_BITS-1:0]        disp1;
    logic [DISP_BITS-1:0]        disp2;
    logic signed [COL_BITS+1:0]  reach;
    logic signed [COST_BITS:0]   cost_gap;
    logic signed [DISP_BITS:0]   disp_gap;
    candidate_t                  decoded;

    always_comb begin
        cand_word = read_odd[1] ? cand_rd_data1 : cand_rd_data0;
        cost1 = cand_word[C1_LSB +: COST_BITS];
        disp1 = cand_word[D1_LSB +: DISP_BITS];
        cost2 = cand_word[C2_LSB +: COST_BITS];
        disp2 = cand_word[D2_LSB +: DISP_BITS];
        reach = $signed({2'b0, read_col[1]}) - $signed({5'b0, disp1});
        cost_gap = $signed({1'b0, cost2}) - $signed({1'b0, cost1});
        disp_gap = $signed({1'b0, disp2}) - $signed({1'b0, disp1});

        decoded.d1 = disp1;
        decoded.d2 = disp2;
        decoded.has1 = cost1 != NO_COST;
        decoded.e1 = decoded.has1 & (disp1 != '0) & (reach >= 0) & (reach <= 12'sd1021);
        decoded.e2 = decoded.has1 & (disp1 != '1) & (reach >= 12'sd2);
        decoded.e3 = decoded.has1 & (cost2 != NO_COST) & (cost_gap <= $signed({1'b0, read_margin[1]})) & ((disp_gap > 8'sd1) | (disp_gap < -8'sd1));
        decoded.four = read_four[1];
        decoded.mark = cand_word[MARK_BIT];
    end

    // Candidate queue
    candidate_t [QUEUE-1:0]  cand_queue;
    logic [PTR_BITS-1:0]     cand_wr_ptr;
    logic [PTR_BITS-1:0]     cand_rd_ptr;
    logic [COUNT_BITS-1:0]   cand_ready;

    // Clock each entry only when it is written, to save a hold multiplexer per bit
    for (genvar i = 0; i < QUEUE; i++) begin : g_cand_entry
        logic entry_clk;

        dmu_clock_gate u_gate (
            .clk        (gated_clk),
            .enable     (read_valid[1] & (cand_wr_ptr == PTR_BITS'(i))),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        candidate_t entry;

        always_ff @(posedge entry_clk) begin
            entry <= decoded;
        end

        assign cand_queue[i] = entry;
    end

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cand_wr_ptr <= '0;
            cand_rd_ptr <= '0;
            cand_ready <= '0;
        end
        else begin
            if (read_valid[1])
                cand_wr_ptr <= cand_wr_ptr + 1'b1;
            if (cand_pop)
                cand_rd_ptr <= cand_rd_ptr + 1'b1;
            cand_ready <= cand_ready + COUNT_BITS'(read_valid[1]) - COUNT_BITS'(cand_pop);
        end
    end

    // Current pixel, taken from the queue ahead of its reads so that the read column starts from registers
    candidate_t                      head;
    logic [3:0][DISP_BITS-1:0]       head_disp;
    candidate_t                      head_next;
    logic [DISP_BITS-1:0]            next_base;
    logic [3:0][DISP_BITS-1:0]       next_disp;

    always_comb begin
        head_next = (cand_pop & (cand_ready > COUNT_BITS'(1))) ? cand_queue[cand_rd_ptr + 1'b1] : decoded;
        next_base = head_next.has1 ? head_next.d1 : '0;

        // Replace an absent slot by the clamped disparity
        next_disp[0] = next_base;
        next_disp[1] = head_next.e1 ? head_next.d1 - 1'b1 : next_base;
        next_disp[2] = head_next.e2 ? head_next.d1 + 1'b1 : next_base;
        next_disp[3] = head_next.e3 ? head_next.d2 : next_base;
    end

    always_ff @(posedge gated_clk) begin
        if (cand_pop | (cand_ready == '0)) begin
            head <= head_next;
            head_disp <= next_disp;
        end
    end

    // Left queue
    logic [QUEUE-1:0][STACK_BITS-1:0] left_data;
    logic [QUEUE-1:0]                 left_flag;
    logic [PTR_BITS-1:0]              left_wr_ptr;
    logic [PTR_BITS-1:0]              left_rd_ptr;
    logic [COUNT_BITS-1:0]            left_count;
    logic [COUNT_BITS-1:0]            left_claimed;
    logic [COL_BITS-1:0]              left_col;
    logic                             row_left_done;
    logic                             left_in;
    logic                             left_claim;
    logic                             left_pop;
    logic [PTR_BITS-1:0]              claim_ptr;

    assign left_in = rr_valid & rr_left;

    // Take a left beat only once its candidate is fetched, so the row cannot end before all its candidates are read.
    // Hold rl_room low while a beat is on its way in, because the beat arrives a cycle after the room was given.
    assign rl_room = ~left_in & (left_count != COUNT_BITS'(QUEUE)) & ~row_left_done & ({1'b0, left_col} < cand_next);

    for (genvar i = 0; i < QUEUE; i++) begin : g_left_entry
        logic entry_clk;

        dmu_clock_gate u_gate (
            .clk        (gated_clk),
            .enable     (left_in & (left_wr_ptr == PTR_BITS'(i))),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        logic [STACK_BITS-1:0] data;
        logic                  flag;

        always_ff @(posedge entry_clk) begin
            data <= rr_data;
            flag <= rr_flag;
        end

        assign left_data[i] = data;
        assign left_flag[i] = flag;
    end

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            left_wr_ptr <= '0;
            left_rd_ptr <= '0;
            left_count <= '0;
            left_claimed <= '0;
            left_col <= '0;
            row_left_done <= 1'b0;
        end
        else begin
            if (ref_row_start)
                row_left_done <= 1'b0;
            if (left_in) begin
                left_wr_ptr <= left_wr_ptr + 1'b1;
                left_col <= rr_col + 1'b1;
                row_left_done <= rr_col == COL_BITS'(W - 1);
            end
            if (left_pop)
                left_rd_ptr <= left_rd_ptr + 1'b1;
            left_count <= left_count + COUNT_BITS'(left_in) - COUNT_BITS'(left_pop);
            left_claimed <= left_claimed + COUNT_BITS'(left_claim) - COUNT_BITS'(left_pop);
        end
    end

    assign claim_ptr = left_rd_ptr + left_claimed[PTR_BITS-1:0];

    // Slot issue
    logic [3:0]           slot_mask;
    logic [3:0]           slots_done;
    logic [3:0]           slots_left;
    logic [1:0]           slot;
    logic                 first;
    logic                 last;
    logic                 read_needed;
    logic                 keep;
    logic [DISP_BITS-1:0] disp;
    logic                 can_start;
    logic                 phase;
    logic                 window_on;
    logic                 read_done;
    logic                 commit;
    logic [COL_BITS-1:0]  issue_col;
    logic [COUNT_BITS-1:0] open_count;

    always_comb begin
        if (head.four)
            slot_mask = 4'b1111;
        else if (head.has1)
            slot_mask = {head.e3, head.e2, head.e1, 1'b1};
        else
            slot_mask = 4'b0001;
        slots_left = slot_mask & ~slots_done;

        // Pick the lowest slot left
        casez (slots_left)
            4'b???1: slot = 2'd0;
            4'b??10: slot = 2'd1;
            4'b?100: slot = 2'd2;
            default: slot = 2'd3;
        endcase

        last = (slots_left & (slots_left - 1'b1)) == 4'b0000;
        first = slots_done == 4'b0000;
        read_needed = head.four | head.has1;
        disp = head_disp[slot];

        case (slot)
            2'd0: keep = head.has1;
            2'd1: keep = head.e1;
            2'd2: keep = head.e2;
            default: keep = head.e3;
        endcase
    end

    // Open a pixel only with its left beat in the queue and room for its result
    assign can_start = (cand_ready != '0) & (~first | ((left_count > left_claimed) & (open_count != COUNT_BITS'(QUEUE))));

    // Read one right stack per window of two cycles, in its first cycle or after a write in its second
    assign rstack_rd_req = read_needed & (phase ? window_on & ~read_done : can_start);
    assign rstack_rd_col = issue_col - COL_BITS'(disp);
    assign commit = phase & window_on & (~read_needed | read_done | rstack_gnt);
    assign cand_pop = commit & last;
    assign left_claim = commit & first;

    // Copy the phase for the wide selects of the datapath to keep its load small
    logic phase_sum;
    logic phase_moment;
    logic phase_mult;
    logic phase_divide;

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase_sum <= 1'b0;
            phase_moment <= 1'b0;
            phase_mult <= 1'b0;
            phase_divide <= 1'b0;
        end
        else begin
            phase_sum <= ~phase_sum;
            phase_moment <= ~phase_moment;
            phase_mult <= ~phase_mult;
            phase_divide <= ~phase_divide;
        end
    end

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase <= 1'b0;
            window_on <= 1'b0;
            read_done <= 1'b0;
            slots_done <= '0;
            issue_col <= '0;
            slot_inc <= 1'b0;
        end
        else begin
            phase <= ~phase;
            window_on <= ~phase & can_start;
            read_done <= ~phase & rstack_gnt;
            if (commit & last) begin
                slots_done <= '0;
                issue_col <= issue_col + 1'b1;
            end
            else if (commit) begin
                slots_done <= slots_done | (4'b0001 << slot);
            end
            slot_inc <= commit & read_needed;
        end
    end

    // Clock the registers that change in only one cycle of each window at half rate
    logic even_clk;
    logic odd_clk;

    dmu_clock_gate u_even_gate (
        .clk        (gated_clk),
        .enable     (~phase),
        .test_enable(scan_en),
        .gated_clk  (even_clk)
    );

    // Open the odd gate in reset too, because the phase is held low there and the window tags would miss the reset
    dmu_clock_gate u_odd_gate (
        .clk        (gated_clk),
        .enable     (phase | ~core_rst_n),
        .test_enable(scan_en),
        .gated_clk  (odd_clk)
    );

    // Window tags, one stage per window
    tag_t [6:1] tag;
    logic       cov_pos;

    always_ff @(posedge odd_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tag <= '0;
        end
        else begin
            tag[1].valid <= commit;
            tag[1].last <= last;
            tag[1].keep <= keep;
            tag[1].zero <= 1'b0;
            tag[1].slot <= slot;
            tag[2] <= tag[1];
            tag[3] <= tag[2];
            tag[4] <= tag[3];
            tag[4].zero <= ~cov_pos;
            tag[5] <= tag[4];
            tag[6] <= tag[5];
        end
    end

    // Sums over the samples, four per cycle
    logic [STACK_BITS-1:0] left_head;
    logic [31:0]           left_half;
    logic [31:0]           right_half;
    logic [31:0]           right_high;
    logic [17:0]           half_dd;
    logic [17:0]           half_rr;
    logic [17:0]           half_ll;
    logic [9:0]            half_r;
    logic [9:0]            half_l;
    logic signed [8:0]     distance;
    logic signed [17:0]    distance_sq;
    logic [17:0]           part_dd;
    logic [17:0]           part_rr;
    logic [17:0]           part_ll;
    logic [9:0]            part_r;
    logic [9:0]            part_l;
    logic [18:0]           sum_dd;
    logic [18:0]           sum_rr;
    logic [18:0]           sum_ll;
    logic [10:0]           sum_r;
    logic [10:0]           sum_l;

    // Take the first half straight from the read data and keep the second half, because a later read replaces it
    assign left_head = left_data[left_rd_ptr];
    assign left_half = phase_sum ? left_head[31:0] : left_head[63:32];
    assign right_half = phase_sum ? rstack_rd_data[31:0] : right_high;
    assign left_pop = ~phase & tag[2].valid & tag[2].last;

    // Square the sample differences, which is cheaper than the cross products
    always_comb begin
        half_dd = '0;
        half_rr = '0;
        half_ll = '0;
        half_r = '0;
        half_l = '0;
        for (int i = 0; i < 4; i++) begin
            distance = $signed({1'b0, left_half[8*i +: 8]}) - $signed({1'b0, right_half[8*i +: 8]});
            distance_sq = distance * distance;
            half_dd = half_dd + 18'(distance_sq);
            half_rr = half_rr + 18'(right_half[8*i +: 8] * right_half[8*i +: 8]);
            half_ll = half_ll + 18'(left_half[8*i +: 8] * left_half[8*i +: 8]);
            half_r = half_r + 10'(right_half[8*i +: 8]);
            half_l = half_l + 10'(left_half[8*i +: 8]);
        end
    end

    // Load the first-half registers every cycle, because their second-half values are never read
    always_ff @(posedge gated_clk) begin
        right_high <= rstack_rd_data[63:32];
        part_dd <= half_dd;
        part_rr <= half_rr;
        part_ll <= half_ll;
        part_r <= half_r;
        part_l <= half_l;
    end

    always_ff @(posedge even_clk) begin
        sum_dd <= 19'(part_dd) + 19'(half_dd);
        sum_rr <= 19'(part_rr) + 19'(half_rr);
        sum_ll <= 19'(part_ll) + 19'(half_ll);
        sum_r <= 11'(part_r) + 11'(half_r);
        sum_l <= 11'(part_l) + 11'(half_l);
    end

    // Covariance, then both variances
    logic [20:0]        twice_lr;
    logic [10:0]        factor;
    logic [22:0]        moment;
    logic [21:0]        cross_sum;
    logic signed [23:0] centred;
    logic [19:0]        left_spread;
    logic [19:0]        cov_value;
    logic [19:0]        var_l;
    logic [19:0]        var_r;

    assign twice_lr = 21'(sum_ll) + 21'(sum_rr) - 21'(sum_dd);
    assign factor = phase_moment ? sum_l : sum_r;
    assign moment = phase_moment ? {twice_lr, 2'b00} : {1'b0, sum_rr, 3'b000};
    assign cross_sum = factor * sum_r;
    assign centred = $signed({1'b0, moment}) - $signed({2'b00, cross_sum});
    assign left_spread = 20'({sum_ll, 3'b000} - sum_l * sum_l);

    // Test only the covariance for a zero score. Zero variance on either side also gives a zero covariance.
    always_ff @(posedge odd_clk) begin
        cov_pos <= centred > 0;
        cov_value <= centred[19:0];
    end

    always_ff @(posedge even_clk) begin
        var_r <= centred[19:0];
        var_l <= left_spread;
    end

    // Squared covariance, then the variance product, in two stages
    logic [19:0]             mult_a;
    logic [19:0]             mult_b;
    logic [29:0]             prod_low;
    logic [29:0]             prod_high;
    logic [PRODUCT_BITS-1:0] product;
    logic [PRODUCT_BITS-1:0] numer;
    logic [PRODUCT_BITS-1:0] denom;

    assign mult_a = phase_mult ? cov_value : var_l;
    assign mult_b = phase_mult ? cov_value : var_r;
    assign product = PRODUCT_BITS'(prod_low) + {prod_high, 10'b0};

    always_ff @(posedge gated_clk) begin
        prod_low <= mult_a * mult_b[9:0];
        prod_high <= mult_a * mult_b[19:10];
    end

    always_ff @(posedge odd_clk) begin
        denom <= product;
    end

    always_ff @(posedge even_clk) begin
        numer <= product;
    end

    // Score division, two quotient bits a cycle in two stages
    logic [PRODUCT_BITS+1:0] step_a;
    logic [PRODUCT_BITS+1:0] step_b;
    logic [PRODUCT_BITS-1:0] rem_a;
    logic [PRODUCT_BITS-1:0] rem_b;
    logic [PRODUCT_BITS-1:0] denom_b;
    logic [3:0]              quo_a;
    logic [5:0]              quo_b;
    logic [7:0]              score;

    // Leave the saturation to the division. With cov^2 equal to vL*vR every step subtracts and all bits come out 1.
    assign step_a = divide_two(phase_divide ? rem_a : numer, denom);
    assign step_b = divide_two(phase_divide ? rem_b : rem_a, denom_b);
    assign score = tag[6].zero ? 8'd0 : {quo_b, step_b[PRODUCT_BITS+1:PRODUCT_BITS]};

    always_ff @(posedge gated_clk) begin
        rem_a <= step_a[PRODUCT_BITS-1:0];
        quo_a <= {quo_a[1:0], step_a[PRODUCT_BITS+1:PRODUCT_BITS]};
        rem_b <= step_b[PRODUCT_BITS-1:0];
    end

    always_ff @(posedge odd_clk) begin
        denom_b <= denom;
    end

    always_ff @(posedge even_clk) begin
        quo_b <= {quo_a, step_b[PRODUCT_BITS+1:PRODUCT_BITS]};
    end

    // Scores of the pixel
    logic [3:0][7:0] slot_score;
    logic            select_go;

    for (genvar i = 0; i < 4; i++) begin : g_slot_score
        logic score_clk;

        dmu_clock_gate u_gate (
            .clk        (gated_clk),
            .enable     (phase & tag[6].valid & tag[6].keep & (tag[6].slot == 2'(i))),
            .test_enable(scan_en),
            .gated_clk  (score_clk)
        );

        logic [7:0] value;

        always_ff @(posedge score_clk) begin
            value <= score;
        end

        assign slot_score[i] = value;
    end

    // Selection
    pending_t             info;
    logic [PTR_BITS-1:0]  sel_ptr;
    logic                 take3;
    logic signed [8:0]    num;
    logic signed [10:0]   den;
    logic signed [13:0]   spread;
    logic [9:0]           twice_den;
    logic                 spread_neg;
    logic [12:0]          spread_mag;
    logic signed [4:0]    fixed_offset;
    logic                 parabola;

    logic                 sel2_valid;
    logic                 sel2_divide;
    logic                 sel2_neg;
    logic [12:0]          sel2_mag;
    logic [9:0]           sel2_twice;
    logic signed [4:0]    sel2_fixed;
    logic [DISP_BITS-1:0] sel2_disp;
    logic [7:0]           sel2_score;
    logic                 sel2_has1;
    logic                 sel2_mark;

    logic [QUEUE-1:0][20:0] pixel_word;

    always_comb begin
        info = pending_t'(pixel_word[sel_ptr][17:0]);
        take3 = info.e3 & (slot_score[3] > slot_score[0]);
        num = $signed({1'b0, slot_score[2]}) - $signed({1'b0, slot_score[1]});
        den = $signed({2'b0, slot_score[0], 1'b0}) - $signed({3'b0, slot_score[1]}) - $signed({3'b0, slot_score[2]});
        parabola = info.both & ~take3;
        spread = 14'($signed({num, 4'b0000})) + 14'(den);
        twice_den = {den[8:0], 1'b0};
        spread_neg = spread < 0;
        spread_mag = spread_neg ? 13'(~spread) + 13'(twice_den) : spread[12:0];
        if (parabola & (den <= 0) & (num > 0))
            fixed_offset = 5'sd8;
        else if (parabola & (den <= 0) & (num < 0))
            fixed_offset = -5'sd8;
        else
            fixed_offset = 5'sd0;
    end

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            sel2_valid <= 1'b0;
        else
            sel2_valid <= select_go;
    end

    always_ff @(posedge gated_clk) begin
        sel2_divide <= parabola & (den > 0);
        sel2_neg <= spread_neg;
        sel2_mag <= spread_mag;
        sel2_twice <= twice_den;
        sel2_fixed <= fixed_offset;
        sel2_disp <= ~info.has1 ? '0 : take3 ? info.d2 : info.d1;
        sel2_score <= ~info.has1 ? 8'd0 : take3 ? slot_score[3] : slot_score[0];
        sel2_has1 <= info.has1;
        sel2_mark <= info.mark;
    end

    // Offset by a short division, capped at eight, over two cycles
    logic                 over;
    logic                 high;
    logic [12:0]          rest_high;

    logic                 sel3_valid;
    logic                 sel3_over;
    logic                 sel3_high;
    logic [12:0]          sel3_rest;
    logic [9:0]           sel3_twice;
    logic                 sel3_divide;
    logic                 sel3_neg;
    logic signed [4:0]    sel3_fixed;
    logic [DISP_BITS-1:0] sel3_disp;
    logic [7:0]           sel3_score;
    logic                 sel3_has1;
    logic                 sel3_mark;

    assign over = sel2_mag >= {sel2_twice, 3'b000};
    assign high = sel2_mag >= {1'b0, sel2_twice, 2'b00};
    assign rest_high = high ? sel2_mag - {1'b0, sel2_twice, 2'b00} : sel2_mag;

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            sel3_valid <= 1'b0;
        else
            sel3_valid <= sel2_valid;
    end

    always_ff @(posedge gated_clk) begin
        sel3_over <= over;
        sel3_high <= high;
        sel3_rest <= rest_high;
        sel3_twice <= sel2_twice;
        sel3_divide <= sel2_divide;
        sel3_neg <= sel2_neg;
        sel3_fixed <= sel2_fixed;
        sel3_disp <= sel2_disp;
        sel3_score <= sel2_score;
        sel3_has1 <= sel2_has1;
        sel3_mark <= sel2_mark;
    end

    logic                 mid;
    logic [12:0]          rest_mid;
    logic                 low;
    logic [3:0]           capped;
    logic signed [4:0]    offset;

    always_comb begin
        mid = sel3_rest >= {2'b00, sel3_twice, 1'b0};
        rest_mid = mid ? sel3_rest - {2'b00, sel3_twice, 1'b0} : sel3_rest;
        low = rest_mid >= {3'b000, sel3_twice};
        capped = sel3_over ? 4'd8 : {1'b0, sel3_high, mid, low};
        if (~sel3_divide)
            offset = sel3_fixed;
        else if (sel3_neg)
            offset = -$signed({1'b0, capped});
        else
            offset = $signed({1'b0, capped});
    end

    // Result word
    logic signed [11:0] position;
    logic [10:0]        clamped;
    logic [20:0]        result;

    assign position = $signed({1'b0, sel3_disp, 4'b0000}) + 12'(offset);
    assign clamped = position < 0 ? 11'd0 : position > 12'sd2047 ? 11'd2047 : position[10:0];
    assign result = {sel3_mark, sel3_has1, sel3_score, clamped[3:0], clamped[10:4]};

    // Pixels in flight, in order, each holding its result until the output takes it
    logic [QUEUE-1:0]     pixel_done;
    logic [PTR_BITS-1:0]  push_ptr;
    logic [PTR_BITS-1:0]  fin_ptr;
    logic [PTR_BITS-1:0]  out_ptr;
    logic                 result_pop;
    pending_t             pending;

    always_comb begin
        pending.mark = head.mark | left_flag[claim_ptr];
        pending.e3 = head.e3;
        pending.both = head.e1 & head.e2;
        pending.has1 = head.has1;
        pending.d2 = head.d2;
        pending.d1 = head.d1;
    end

    assign result_valid = pixel_done[out_ptr];
    assign result_data = {11'b0, pixel_word[out_ptr]};
    assign result_pop = result_valid & result_ready;

    for (genvar i = 0; i < QUEUE; i++) begin : g_pixel_entry
        logic entry_clk;
        logic finish;

        assign finish = sel3_valid & (fin_ptr == PTR_BITS'(i));

        dmu_clock_gate u_gate (
            .clk        (gated_clk),
            .enable     (finish | (left_claim & (push_ptr == PTR_BITS'(i)))),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        logic [20:0] word;

        always_ff @(posedge entry_clk) begin
            word <= finish ? result : {3'b000, pending};
        end

        assign pixel_word[i] = word;
    end

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            select_go <= 1'b0;
            pixel_done <= '0;
            push_ptr <= '0;
            sel_ptr <= '0;
            fin_ptr <= '0;
            out_ptr <= '0;
            open_count <= '0;
        end
        else begin
            select_go <= phase & tag[6].valid & tag[6].last;
            if (left_claim)
                push_ptr <= push_ptr + 1'b1;
            if (select_go)
                sel_ptr <= sel_ptr + 1'b1;
            if (sel3_valid) begin
                pixel_done[fin_ptr] <= 1'b1;
                fin_ptr <= fin_ptr + 1'b1;
            end
            if (result_pop) begin
                pixel_done[out_ptr] <= 1'b0;
                out_ptr <= out_ptr + 1'b1;
            end
            open_count <= open_count + COUNT_BITS'(left_claim) - COUNT_BITS'(result_pop);
        end
    end

    assign refine_busy = fetch_active | (cand_alloc != '0) | (left_count != '0) | (open_count != '0);

endmodule
