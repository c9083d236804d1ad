// Depth matching unit

// Lane count of the grade
// The 12-lane grade is the default; the 16-lane grade is built with DMU_LANES=16.
`ifndef DMU_LANES
`define DMU_LANES 12
`endif

module dmu
    import dmu_pkg::*;
#(
    parameter int LANES = `DMU_LANES
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,

    // Stack port
    input  logic        stk_valid,
    output logic        stk_ready,
    input  logic [63:0] stk_data,
    input  logic        stk_camera,
    input  logic        stk_reread,

    // Depth port
    output logic        dep_valid,
    input  logic        dep_ready,
    output logic [31:0] dep_data,

    // Register port
    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,

    // Test
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        bist_mode,
    output logic        bist_done,
    output logic        bist_fail
);

    localparam int P = (DISPARITIES + LANES - 1) / LANES;
    localparam int MACROS = 13;

    // Check the lane count
    if (LANES < 12 || LANES > 16) begin : g_lanes_range
        $fatal(1, "LANES must lie in 12 to 16");
    end

    if (P > 11 || P * LANES < DISPARITIES || (P - 1) * LANES >= DISPARITIES) begin : g_pass_count
        $fatal(1, "pass count does not cover the disparities");
    end

    logic                           core_rst_n;

    // Register file
    logic                           reg_wr;
    logic [7:0]                     access_addr;
    logic [31:0]                    access_wdata;
    logic [31:0]                    reg_rd_data;
    logic                           start_req;
    logic [ROW_BITS-1:0]            frame_rows;
    logic                           force_four;
    logic [7:0]                     margin;
    logic                           tag_error;
    logic                           start_lost;
    logic                           busy;
    logic                           start_pending;
    logic                           slot_inc;
    logic                           result_inc;
    logic                           hold_inc;

    // BIST
    logic                           bist_en;
    logic                           bist_men;
    logic                           bist_wen;
    logic                           bist_ren;
    logic [8:0]                     bist_addr;
    logic                           bist_bg;
    logic                           bist_inv;
    logic                           bist_cmp;
    logic [MACROS-1:0]              macro_fail;
    logic                           bist_status_done;
    logic                           bist_status_fail;
    logic [3:0]                     bist_fail_macro;
    logic [8:0]                     bist_fail_addr;

    // Stream
    logic                           stream_busy;
    logic                           period_start;
    logic                           fill_on;
    logic                           refine_on;
    logic                           ref_row_start;
    logic                           beats_done;
    logic                           fill_busy;
    logic                           new_flag;
    logic [1:0]                     fill_slot;
    logic [1:0]                     top_slot;
    logic [1:0]                     mid_slot;
    logic [1:0]                     bottom_slot;
    logic [COL_BITS:0]              cand_next;

    // Beats
    logic                           new_left_valid;
    logic                           new_right_valid;
    logic [STACK_BITS-1:0]          beat_data;
    logic [COL_BITS-1:0]            beat_col;
    logic                           rr_valid;
    logic                           rr_left;
    logic                           rr_flag;
    logic                           rl_room;

    // Codes
    logic                           left_code_valid;
    logic [CODE_BITS-1:0]           left_code;
    logic [COL_BITS-1:0]            left_code_col;
    logic                           left_code_busy;
    logic                           right_code_valid;
    logic [CODE_BITS-1:0]           right_code;
    logic [COL_BITS-1:0]            right_code_col;
    logic                           right_code_busy;
    logic [3:0]                     code_left_en;
    logic [3:0]                     code_left_we;
    logic [3:0][CODE_ADDR_BITS-1:0] code_left_addr;
    logic [STACK_BITS-1:0]          code_left_wdata;
    logic [3:0][STACK_BITS-1:0]     code_left_rdata;
    logic [3:0]                     code_right_en;
    logic [3:0]                     code_right_we;
    logic [3:0][CODE_ADDR_BITS-1:0] code_right_addr;
    logic [STACK_BITS-1:0]          code_right_wdata;
    logic [3:0][STACK_BITS-1:0]     code_right_rdata;

    // Match pipeline
    logic                           lanes_on;
    logic                           lane_clock_on;
    logic                           lane_clk;
    logic                           step_shift;
    logic                           step_pixel;
    logic [STEP_BITS-1:0]           step;
    logic                           column_shift;
    logic                           column_pixel;
    logic [STEP_BITS-1:0]           column_step;
    logic [COLUMN_BITS-1:0]         left_column;
    logic [COLUMN_BITS-1:0]         right_column;
    logic                           window_pixel;
    logic [STEP_BITS-1:0]           window_step;
    logic [LANES-1:0][WINDOW_BITS-1:0] left_windows;
    logic [LANES-1:0][WINDOW_BITS-1:0] right_windows;
    logic [LANES-1:0][COST_BITS-1:0] costs;
    logic                           acc_read_valid;
    logic [COL_BITS-1:0]            acc_read_col;
    logic [CAND_BITS-1:0]           acc_rdata;
    logic                           best_valid;
    logic [COL_BITS-1:0]            best_col;
    logic                           best_last_pass;
    logic [CAND_BITS-1:0]           best_word;

    // Accumulators and candidates
    logic [1:0]                     acc_ren;
    logic [CAND_ADDR_BITS-1:0]      acc_raddr;
    logic [CAND_BITS-1:0]           acc_rdata0;
    logic [CAND_BITS-1:0]           acc_rdata1;
    logic [1:0]                     acc_wen;
    logic [CAND_ADDR_BITS-1:0]      acc_waddr;
    logic [CAND_BITS-1:0]           acc_wdata;
    logic [1:0]                     cand_wr_en;
    logic [CAND_ADDR_BITS-1:0]      cand_wr_addr;
    logic [CAND_BITS-1:0]           cand_wr_data;
    logic [1:0]                     cand_rd_en;
    logic [CAND_ADDR_BITS-1:0]      cand_rd_addr;
    logic [CAND_BITS-1:0]           cand_rd_data0;
    logic [CAND_BITS-1:0]           cand_rd_data1;
    logic [1:0]                     cand_en;
    logic [1:0][CAND_ADDR_BITS-1:0] cand_addr;

    // Refinement
    logic                           refine_busy;
    logic                           depth_busy;
    logic                           rstack_en;
    logic                           rstack_we;
    logic [7:0]                     rstack_addr;
    logic [STACK_BITS-1:0]          rstack_wdata;
    logic [STACK_BITS-1:0]          rstack_rdata;
    logic                           rstack_rd_req;
    logic [COL_BITS-1:0]            rstack_rd_col;
    logic                           rstack_gnt;
    logic [STACK_BITS-1:0]          rstack_rd_data;
    logic                           result_valid;
    logic                           result_ready;
    logic [31:0]                    result_data;

    // Resets
    dmu_reset_sync u_reset_sync (
        .clk       (clk),
        .scan_mode (scan_mode),
        .raw_rst_n (rst_n),
        .sync_rst_n(core_rst_n)
    );

    // Registers
    dmu_reg_port u_reg_port (
        .clk         (clk),
        .core_rst_n  (core_rst_n),
        .rst_n       (rst_n),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .scan_mode   (scan_mode),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .reg_wr      (reg_wr),
        .access_addr (access_addr),
        .access_wdata(access_wdata),
        .reg_rd_data (reg_rd_data)
    );

    assign busy = stream_busy | refine_busy | depth_busy;

    dmu_regs #(
        .LANES(LANES)
    ) u_regs (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .reg_wr         (reg_wr),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .reg_rd_data    (reg_rd_data),
        .enable         (),
        .start_req      (start_req),
        .frame_rows     (frame_rows),
        .force_four     (force_four),
        .margin         (margin),
        .tag_error      (tag_error),
        .start_lost     (start_lost),
        .busy           (busy),
        .start_pending  (start_pending),
        .slot_inc       (slot_inc),
        .result_inc     (result_inc),
        .hold_inc       (hold_inc),
        .bist_done      (bist_status_done),
        .bist_fail      (bist_status_fail),
        .bist_fail_macro(bist_fail_macro),
        .bist_fail_addr (bist_fail_addr)
    );

    // Memory BIST
    dmu_mbist #(
        .MACROS(MACROS)
    ) u_mbist (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .bist_mode (bist_mode),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .macro_fail(macro_fail),
        .bist_done (bist_status_done),
        .bist_fail (bist_status_fail),
        .fail_macro(bist_fail_macro),
        .fail_addr (bist_fail_addr)
    );

    assign bist_done = bist_status_done;
    assign bist_fail = bist_status_fail;

    // Stream control
    dmu_stack_in u_stack_in (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .stk_valid      (stk_valid),
        .stk_ready      (stk_ready),
        .stk_data       (stk_data),
        .stk_camera     (stk_camera),
        .stk_reread     (stk_reread),
        .block          (bist_mode),
        .period_start   (period_start),
        .fill_on        (fill_on),
        .refine_on      (refine_on),
        .beats_done     (beats_done),
        .new_left_valid (new_left_valid),
        .new_right_valid(new_right_valid),
        .beat_data      (beat_data),
        .beat_col       (beat_col),
        .rr_valid       (rr_valid),
        .rr_left        (rr_left),
        .rr_flag        (rr_flag),
        .rl_room        (rl_room),
        .tag_error      (tag_error),
        .new_flag       (new_flag)
    );

    assign fill_busy = left_code_busy | right_code_busy;

    dmu_sched #(
        .LANES(LANES)
    ) u_sched (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .block        (bist_mode),
        .start_req    (start_req),
        .frame_rows   (frame_rows),
        .start_pending(start_pending),
        .start_lost   (start_lost),
        .stream_busy  (stream_busy),
        .period_start (period_start),
        .fill_on      (fill_on),
        .refine_on    (refine_on),
        .ref_row_start(ref_row_start),
        .beats_done   (beats_done),
        .fill_busy    (fill_busy),
        .new_flag     (new_flag),
        .fill_slot    (fill_slot),
        .top_slot     (top_slot),
        .mid_slot     (mid_slot),
        .bottom_slot  (bottom_slot),
        .step_shift   (step_shift),
        .step_pixel   (step_pixel),
        .step         (step),
        .lanes_on     (lanes_on),
        .cand_next    (cand_next),
        .hold_inc     (hold_inc)
    );

    // Codes
    dmu_codegen u_codegen_left (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .in_valid  (new_left_valid),
        .in_stack  (beat_data),
        .in_col    (beat_col),
        .code_valid(left_code_valid),
        .code      (left_code),
        .code_col  (left_code_col),
        .busy      (left_code_busy)
    );

    dmu_codegen u_codegen_right (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .in_valid  (new_right_valid),
        .in_stack  (beat_data),
        .in_col    (beat_col),
        .code_valid(right_code_valid),
        .code      (right_code),
        .code_col  (right_code_col),
        .busy      (right_code_busy)
    );

    dmu_code_rows u_code_rows (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .left_code_valid (left_code_valid),
        .left_code       (left_code),
        .left_code_col   (left_code_col),
        .right_code_valid(right_code_valid),
        .right_code      (right_code),
        .right_code_col  (right_code_col),
        .fill_slot       (fill_slot),
        .in_shift        (step_shift),
        .in_pixel        (step_pixel),
        .in_step         (step),
        .top_slot        (top_slot),
        .mid_slot        (mid_slot),
        .bottom_slot     (bottom_slot),
        .out_shift       (column_shift),
        .out_pixel       (column_pixel),
        .out_step        (column_step),
        .left_column     (left_column),
        .right_column    (right_column),
        .left_en         (code_left_en),
        .left_we         (code_left_we),
        .left_addr       (code_left_addr),
        .left_wdata      (code_left_wdata),
        .left_rdata      (code_left_rdata),
        .right_en        (code_right_en),
        .right_we        (code_right_we),
        .right_addr      (code_right_addr),
        .right_wdata     (code_right_wdata),
        .right_rdata     (code_right_rdata)
    );

    // Code macros
    dmu_sram_1p256x64 u_code_l0 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (code_left_en[0]),
        .we        (code_left_we[0]),
        .addr      (code_left_addr[0]),
        .wdata     (code_left_wdata),
        .rdata     (code_left_rdata[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[0])
    );

    dmu_sram_1p256x64 u_code_l1 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (code_left_en[1]),
        .we        (code_left_we[1]),
        .addr      (code_left_addr[1]),
        .wdata     (code_left_wdata),
        .rdata     (code_left_rdata[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[1])
    );

    dmu_sram_1p256x64 u_code_l2 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (code_left_en[2]),
        .we        (code_left_we[2]),
        .addr      (code_left_addr[2]),
        .wdata     (code_left_wdata),
        .rdata     (code_left_rdata[2]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[2])
    );

    dmu_sram_1p256x64 u_code_l3 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (code_left_en[3]),
        .we        (code_left_we[3]),
        .addr      (code_left_addr[3]),
        .wdata     (code_left_wdata),
        .rdata     (code_left_rdata[3]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[3])
    );

    dmu_sram_1p256x64 u_code_r0 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (code_right_en[0]),
        .we        (code_right_we[0]),
        .addr      (code_right_addr[0]),
        .wdata     (code_right_wdata),
        .rdata     (code_right_rdata[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[4])
    );

    dmu_sram_1p256x64 u_code_r1 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (code_right_en[1]),
        .we        (code_right_we[1]),
        .addr      (code_right_addr[1]),
        .wdata     (code_right_wdata),
        .rdata     (code_right_rdata[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[5])
    );

    dmu_sram_1p256x64 u_code_r2 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (code_right_en[2]),
        .we        (code_right_we[2]),
        .addr      (code_right_addr[2]),
        .wdata     (code_right_wdata),
        .rdata     (code_right_rdata[2]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[6])
    );

    dmu_sram_1p256x64 u_code_r3 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (code_right_en[3]),
        .we        (code_right_we[3]),
        .addr      (code_right_addr[3]),
        .wdata     (code_right_wdata),
        .rdata     (code_right_rdata[3]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[7])
    );

    // Windows
    dmu_window #(
        .LANES(LANES)
    ) u_window (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .in_shift     (column_shift),
        .in_pixel     (column_pixel),
        .in_step      (column_step),
        .left_column  (left_column),
        .right_column (right_column),
        .out_pixel    (window_pixel),
        .out_step     (window_step),
        .left_windows (left_windows),
        .right_windows(right_windows)
    );

    // Lanes and selection, clocked while a row is matched
    // The gate also opens in reset, so that a reset held from the first cycle reaches the gated registers.
    assign lane_clock_on = lanes_on | ~core_rst_n;

    dmu_clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (lane_clock_on),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        dmu_lane u_lane (
            .clk         (lane_clk),
            .left_window (left_windows[l]),
            .right_window(right_windows[l]),
            .cost        (costs[l])
        );
    end

    dmu_select #(
        .LANES(LANES)
    ) u_select (
        .clk          (lane_clk),
        .core_rst_n   (core_rst_n),
        .in_pixel     (window_pixel),
        .in_step      (window_step),
        .costs        (costs),
        .read_valid   (acc_read_valid),
        .read_col     (acc_read_col),
        .acc_rdata    (acc_rdata),
        .out_valid    (best_valid),
        .out_col      (best_col),
        .out_last_pass(best_last_pass),
        .out_word     (best_word)
    );

    // Accumulators
    dmu_accum u_accum (
        .clk         (clk),
        .core_rst_n  (core_rst_n),
        .read_valid  (acc_read_valid),
        .read_col    (acc_read_col),
        .acc_ren     (acc_ren),
        .acc_raddr   (acc_raddr),
        .acc_rdata0  (acc_rdata0),
        .acc_rdata1  (acc_rdata1),
        .acc_rdata   (acc_rdata),
        .in_valid    (best_valid),
        .in_col      (best_col),
        .in_last_pass(best_last_pass),
        .in_word     (best_word),
        .acc_wen     (acc_wen),
        .acc_waddr   (acc_waddr),
        .acc_wdata   (acc_wdata),
        .cand_wr_en  (cand_wr_en),
        .cand_wr_addr(cand_wr_addr),
        .cand_wr_data(cand_wr_data)
    );

    dmu_sram_2p512x32 u_acc0 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .a_wen     (acc_wen[0]),
        .a_addr    (acc_waddr),
        .a_wdata   (acc_wdata),
        .b_ren     (acc_ren[0]),
        .b_addr    (acc_raddr),
        .b_rdata   (acc_rdata0),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[9])
    );

    dmu_sram_2p512x32 u_acc1 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .a_wen     (acc_wen[1]),
        .a_addr    (acc_waddr),
        .a_wdata   (acc_wdata),
        .b_ren     (acc_ren[1]),
        .b_addr    (acc_raddr),
        .b_rdata   (acc_rdata1),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[10])
    );

    // Candidate macros, written by the last pass and otherwise read by the refinement
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            cand_en[i] = cand_wr_en[i] | cand_rd_en[i];
            cand_addr[i] = cand_wr_en[i] ? cand_wr_addr : cand_rd_addr;
        end
    end

    dmu_sram_1p512x32 u_cand0 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (cand_en[0]),
        .we        (cand_wr_en[0]),
        .addr      (cand_addr[0]),
        .wdata     (cand_wr_data),
        .rdata     (cand_rd_data0),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[11])
    );

    dmu_sram_1p512x32 u_cand1 (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (cand_en[1]),
        .we        (cand_wr_en[1]),
        .addr      (cand_addr[1]),
        .wdata     (cand_wr_data),
        .rdata     (cand_rd_data1),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[12])
    );

    // A candidate macro never sees a read and a write in one cycle
    assert property (@(posedge clk) disable iff (!core_rst_n) (cand_wr_en & cand_rd_en) == 2'b00);

    // Refinement
    dmu_rstack u_rstack_buffer (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .rr_valid   (rr_valid),
        .rr_left    (rr_left),
        .rr_col     (beat_col),
        .rr_data    (beat_data),
        .rd_req     (rstack_rd_req),
        .rd_col     (rstack_rd_col),
        .rstack_gnt (rstack_gnt),
        .rd_data    (rstack_rd_data),
        .macro_en   (rstack_en),
        .macro_we   (rstack_we),
        .macro_addr (rstack_addr),
        .macro_wdata(rstack_wdata),
        .macro_rdata(rstack_rdata)
    );

    dmu_sram_1p256x64 u_rstack (
        .clk       (clk),
        .core_rst_n(core_rst_n),
        .scan_mode (scan_mode),
        .en        (rstack_en),
        .we        (rstack_we),
        .addr      (rstack_addr),
        .wdata     (rstack_wdata),
        .rdata     (rstack_rdata),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_inv  (bist_inv),
        .bist_cmp  (bist_cmp),
        .bist_fail (macro_fail[8])
    );

    dmu_refine u_refine (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .ref_row_start(ref_row_start),
        .force_four   (force_four),
        .margin       (margin),
        .rr_valid     (rr_valid),
        .rr_left      (rr_left),
        .rr_col       (beat_col),
        .rr_data      (beat_data),
        .rr_flag      (rr_flag),
        .rl_room      (rl_room),
        .cand_wr_en   (cand_wr_en),
        .cand_rd_en   (cand_rd_en),
        .cand_rd_addr (cand_rd_addr),
        .cand_rd_data0(cand_rd_data0),
        .cand_rd_data1(cand_rd_data1),
        .cand_next    (cand_next),
        .rstack_rd_req(rstack_rd_req),
        .rstack_rd_col(rstack_rd_col),
        .rstack_gnt   (rstack_gnt),
        .rstack_rd_data(rstack_rd_data),
        .slot_inc     (slot_inc),
        .refine_busy  (refine_busy),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data)
    );

    dmu_depth_out u_depth_out (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .in_valid   (result_valid),
        .in_ready   (result_ready),
        .in_data    (result_data),
        .dep_valid  (dep_valid),
        .dep_ready  (dep_ready),
        .dep_data   (dep_data),
        .result_inc (result_inc),
        .depth_busy (depth_busy)
    );

    // Scan chains are inserted in the layout flow
    assign scan_out = '0;

endmodule
