// Row period scheduler
module dmu_sched
    import dmu_pkg::*;
#(
    parameter int LANES = 16
) (
    input  logic                  clk,
    input  logic                  core_rst_n,
    input  logic                  block,

    // Starts
    input  logic                  start_req,
    input  logic [ROW_BITS-1:0]   frame_rows,
    output logic                  start_pending,
    output logic                  start_lost,
    output logic                  stream_busy,

    // Period
    output logic                  period_start,
    output logic                  fill_on,
    output logic                  refine_on,
    output logic                  ref_row_start,
    input  logic                  beats_done,
    input  logic                  fill_busy,
    input  logic                  new_flag,

    // Code row slots
    output logic [1:0]            fill_slot,
    output logic [1:0]            top_slot,
    output logic [1:0]            mid_slot,
    output logic [1:0]            bottom_slot,

    // Column steps
    output logic                  step_shift,
    output logic                  step_pixel,
    output logic [STEP_BITS-1:0]  step,
    output logic                  lanes_on,

    // Candidate interlock
    input  logic [COL_BITS:0]     cand_next,
    output logic                  hold_inc
);

    localparam int P = (DISPARITIES + LANES - 1) / LANES;
    localparam int DRAIN = 15;
    localparam int MATCH_DELAY = 16;

    logic                  in_period;
    logic                  period_done;
    logic                  boundary;
    logic                  idle_after;
    logic                  last_row_filled;
    logic                  accept_start;
    logic                  new_fill;
    logic                  match_on;

    // Rows of the stream: 0 fills, 1 waits, 2 is matched, 3 is refined
    logic [3:0]            row_valid;
    logic [ROW_BITS-1:0]   row_height [3];
    logic [ROW_BITS-1:0]   row_index [3];
    logic [3:0]            row_flag;
    logic                  match_mark;

    logic                  run_filling;
    logic [ROW_BITS-1:0]   run_height;
    logic [ROW_BITS-1:0]   next_row;
    logic [ROW_BITS-1:0]   pending_height;
    logic                  match_top;
    logic                  match_bottom;

    logic                  issuing;
    logic                  pre_step;
    logic [COL_BITS-1:0]   col;
    logic [PASS_BITS-1:0]  pass;
    logic [DISP_BITS-1:0]  base;
    logic                  last_pass;
    logic                  hold;
    logic                  go;
    logic                  start_taken;
    logic [4:0]            drain;
    logic [4:0]            delay;

    // Detect the end of the period
    assign period_done = in_period & ~period_start & beats_done & ~fill_busy & ~issuing;
    assign boundary = period_done | ~in_period;

    // Decide the fill row of the next period
    assign idle_after = ~row_valid[0] & ~row_valid[1] & ~row_valid[2];
    assign last_row_filled = row_valid[0] & (row_index[0] == row_height[0] - 1'b1);
    assign accept_start = boundary & ~run_filling & start_pending & ~block & (idle_after | last_row_filled);
    assign new_fill = run_filling | accept_start;

    // Ignore a start in BIST mode
    assign start_taken = start_req & ~block;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_pending <= 1'b0;
            start_lost <= 1'b0;
            pending_height <= '0;
        end
        else begin
            start_lost <= start_taken & start_pending & ~accept_start;
            if (start_taken & (~start_pending | accept_start)) begin
                start_pending <= 1'b1;
                pending_height <= frame_rows;
            end
            else if (accept_start) begin
                start_pending <= 1'b0;
            end
        end
    end

    // Advance the running frame
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            run_filling <= 1'b0;
            run_height <= '0;
            next_row <= '0;
        end
        else if (boundary) begin
            if (accept_start) begin
                run_height <= pending_height;
                next_row <= ROW_BITS'(1);
                run_filling <= pending_height != ROW_BITS'(1);
            end
            else if (run_filling) begin
                next_row <= next_row + 1'b1;
                run_filling <= next_row + 1'b1 != run_height;
            end
        end
    end

    // Shift the rows at the period boundary
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            in_period <= 1'b0;
            period_start <= 1'b0;
            row_valid <= '0;
            row_flag <= '0;
            fill_slot <= '0;
        end
        else begin
            period_start <= boundary & (new_fill | ~idle_after);
            if (boundary) begin
                in_period <= new_fill | ~idle_after;
                row_valid <= {row_valid[2:0], new_fill};
                row_flag <= {row_flag[2:1], row_flag[0] | new_flag, 1'b0};
                if (new_fill | ~idle_after)
                    fill_slot <= fill_slot + 1'b1;
            end
            else if (new_flag) begin
                row_flag[0] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (boundary) begin
            row_height[0] <= accept_start ? pending_height : run_height;
            row_index[0] <= accept_start ? '0 : next_row;
            row_height[1] <= row_height[0];
            row_index[1] <= row_index[0];
            row_height[2] <= row_height[1];
            row_index[2] <= row_index[1];
        end
    end

    assign fill_on = row_valid[0];
    assign match_on = row_valid[2];
    assign refine_on = row_valid[3];
    assign ref_row_start = period_start & refine_on;
    assign stream_busy = in_period;

    // Select the window rows with the border clamped
    assign match_top = row_index[2] == '0;
    assign match_bottom = row_index[2] == row_height[2] - 1'b1;
    assign mid_slot = fill_slot - 2'd2;
    assign top_slot = match_top ? mid_slot : fill_slot - 2'd3;
    assign bottom_slot = match_bottom ? mid_slot : fill_slot - 2'd1;

    // Mark the row when any row of its windows had a bad tag
    assign match_mark = row_flag[2] | (row_flag[3] & ~match_top) | (row_flag[1] & ~match_bottom);

    // Start the match a little after the refinement, so that its candidate fetch stays ahead of the last pass
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            delay <= '0;
        else if (period_start)
            delay <= refine_on ? 5'(MATCH_DELAY) : '0;
        else if (delay != '0)
            delay <= delay - 1'b1;
    end

    // Issue one column a cycle, pass after pass
    assign last_pass = pass == PASS_BITS'(P - 1);
    assign hold = issuing & ~pre_step & last_pass & refine_on & (cand_next <= {1'b0, col});
    assign go = issuing & ~period_start & (delay == '0) & ~hold;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            issuing <= 1'b0;
            pre_step <= 1'b0;
            col <= '0;
            pass <= '0;
            base <= '0;
        end
        else if (period_start) begin
            issuing <= match_on;
            pre_step <= 1'b1;
            col <= '0;
            pass <= '0;
            base <= '0;
        end
        else if (go) begin
            if (pre_step) begin
                pre_step <= 1'b0;
            end
            else begin
                col <= col + 1'b1;
                if (col == COL_BITS'(W - 1)) begin
                    pass <= pass + 1'b1;
                    base <= base + DISP_BITS'(LANES);
                    if (last_pass)
                        issuing <= 1'b0;
                end
            end
        end
    end

    // Register the column step
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            step_shift <= 1'b0;
            step_pixel <= 1'b0;
            hold_inc <= 1'b0;
        end
        else begin
            step_shift <= go;
            step_pixel <= go & ~pre_step;
            hold_inc <= hold;
        end
    end

    always_ff @(posedge clk) begin
        step[STEP_WRAP] <= pre_step | (col == COL_BITS'(W - 1));
        step[STEP_COL +: COL_BITS] <= pre_step ? COL_BITS'(W - 1) : col;
        step[STEP_BASE +: DISP_BITS] <= base;
        step[STEP_FIRST_PASS] <= pass == '0;
        step[STEP_LAST_PASS] <= last_pass;
        step[STEP_MARK] <= match_mark;
    end

    // Keep the lane clock running until the last column has left the pipeline
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            drain <= '0;
        else if (go)
            drain <= 5'(DRAIN);
        else if (drain != '0)
            drain <= drain - 1'b1;
    end

    assign lanes_on = drain != '0;

endmodule
