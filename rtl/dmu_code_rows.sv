// Code row buffers
module dmu_code_rows
    import dmu_pkg::*;
(
    input  logic                        clk,
    input  logic                        core_rst_n,

    // Fill
    input  logic                        left_code_valid,
    input  logic [CODE_BITS-1:0]        left_code,
    input  logic [COL_BITS-1:0]         left_code_col,
    input  logic                        right_code_valid,
    input  logic [CODE_BITS-1:0]        right_code,
    input  logic [COL_BITS-1:0]         right_code_col,
    input  logic [1:0]                  fill_slot,

    // Match reads
    input  logic                        in_shift,
    input  logic                        in_pixel,
    input  logic [STEP_BITS-1:0]        in_step,
    input  logic [1:0]                  top_slot,
    input  logic [1:0]                  mid_slot,
    input  logic [1:0]                  bottom_slot,
    output logic                        out_shift,
    output logic                        out_pixel,
    output logic [STEP_BITS-1:0]        out_step,
    output logic [COLUMN_BITS-1:0]      left_column,
    output logic [COLUMN_BITS-1:0]      right_column,

    // Left macros
    output logic [3:0]                  left_en,
    output logic [3:0]                  left_we,
    output logic [3:0][CODE_ADDR_BITS-1:0] left_addr,
    output logic [STACK_BITS-1:0]       left_wdata,
    input  logic [3:0][STACK_BITS-1:0]  left_rdata,

    // Right macros
    output logic [3:0]                  right_en,
    output logic [3:0]                  right_we,
    output logic [3:0][CODE_ADDR_BITS-1:0] right_addr,
    output logic [STACK_BITS-1:0]       right_wdata,
    input  logic [3:0][STACK_BITS-1:0]  right_rdata
);

    localparam int DELAY = 4;

    logic [47:0]               left_word;
    logic [47:0]               right_word;
    logic                      left_write;
    logic                      right_write;
    logic [CODE_ADDR_BITS-1:0] left_write_addr;
    logic [CODE_ADDR_BITS-1:0] right_write_addr;

    logic [COL_BITS-1:0]       left_col;
    logic [COL_BITS-1:0]       right_col;
    logic                      read;
    logic [3:0]                read_slots;
    logic [CODE_ADDR_BITS-1:0] left_read_addr;
    logic [CODE_ADDR_BITS-1:0] right_read_addr;

    logic [DELAY-1:0]          shift_pipe;
    logic [DELAY-1:0]          pixel_pipe;
    logic [STEP_BITS-1:0]      step_pipe [DELAY];
    logic [1:0]                left_sel [3];
    logic [1:0]                right_sel [3];
    logic [1:0]                row_slot [3][3];

    logic [CODE_BITS-1:0]      left_code_at [4];
    logic [CODE_BITS-1:0]      right_code_at [4];
    logic [CODE_BITS-1:0]      left_code_of [3];
    logic [CODE_BITS-1:0]      right_code_of [3];

    // Pack four codes a word and write the word with its fourth code
    always_ff @(posedge clk) begin
        if (left_code_valid) begin
            case (left_code_col[1:0])
                2'd0: left_word[15:0] <= left_code;
                2'd1: left_word[31:16] <= left_code;
                2'd2: left_word[47:32] <= left_code;
                default: ;
            endcase
        end

        if (right_code_valid) begin
            case (right_code_col[1:0])
                2'd0: right_word[15:0] <= right_code;
                2'd1: right_word[31:16] <= right_code;
                2'd2: right_word[47:32] <= right_code;
                default: ;
            endcase
        end
    end

    assign left_write = left_code_valid & (left_code_col[1:0] == 2'd3);
    assign right_write = right_code_valid & (right_code_col[1:0] == 2'd3);
    assign left_write_addr = left_code_col[COL_BITS-1:2];
    assign right_write_addr = right_code_col[COL_BITS-1:2];
    assign left_wdata = {left_code, left_word};
    assign right_wdata = {right_code, right_word};

    // Read the next left column and the newest right column of every lane
    assign left_col = in_step[STEP_WRAP] ? '0 : in_step[STEP_COL +: COL_BITS] + 1'b1;
    assign right_col = in_step[STEP_COL +: COL_BITS] - COL_BITS'(in_step[STEP_BASE +: DISP_BITS]) + 1'b1;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            read <= 1'b0;
        else
            read <= in_shift;
    end

    always_ff @(posedge clk) begin
        left_read_addr <= left_col[COL_BITS-1:2];
        right_read_addr <= right_col[COL_BITS-1:2];
        read_slots <= (4'b1 << top_slot) | (4'b1 << mid_slot) | (4'b1 << bottom_slot);
        left_sel[0] <= left_col[1:0];
        right_sel[0] <= right_col[1:0];
        row_slot[0][0] <= top_slot;
        row_slot[0][1] <= mid_slot;
        row_slot[0][2] <= bottom_slot;

        // Follow the read to its data
        left_sel[1] <= left_sel[0];
        left_sel[2] <= left_sel[1];
        right_sel[1] <= right_sel[0];
        right_sel[2] <= right_sel[1];
        row_slot[1] <= row_slot[0];
        row_slot[2] <= row_slot[1];
    end

    // Drive the macros
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            left_en[k] = (read & read_slots[k]) | (left_write & (fill_slot == 2'(k)));
            left_we[k] = left_write & (fill_slot == 2'(k));
            left_addr[k] = left_we[k] ? left_write_addr : left_read_addr;
            right_en[k] = (read & read_slots[k]) | (right_write & (fill_slot == 2'(k)));
            right_we[k] = right_write & (fill_slot == 2'(k));
            right_addr[k] = right_we[k] ? right_write_addr : right_read_addr;
        end
    end

    // Select the column in every macro, then the three rows
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            left_code_at[k] = left_rdata[k][{left_sel[2], 4'd0} +: 16];
            right_code_at[k] = right_rdata[k][{right_sel[2], 4'd0} +: 16];
        end
        for (int i = 0; i < 3; i++) begin
            left_code_of[i] = left_code_at[row_slot[2][i]];
            right_code_of[i] = right_code_at[row_slot[2][i]];
        end
    end

    always_ff @(posedge clk) begin
        left_column <= {left_code_of[2], left_code_of[1], left_code_of[0]};
        right_column <= {right_code_of[2], right_code_of[1], right_code_of[0]};
    end

    // Delay the step to the column data
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            shift_pipe <= '0;
            pixel_pipe <= '0;
        end
        else begin
            shift_pipe <= {shift_pipe[DELAY-2:0], in_shift};
            pixel_pipe <= {pixel_pipe[DELAY-2:0], in_pixel};
        end
    end

    always_ff @(posedge clk) begin
        step_pipe[0] <= in_step;
        for (int i = 1; i < DELAY; i++)
            step_pipe[i] <= step_pipe[i-1];
    end

    assign out_shift = shift_pipe[DELAY-1];
    assign out_pixel = pixel_pipe[DELAY-1];
    assign out_step = step_pipe[DELAY-1];

    // A fill write never meets a read on one macro
    assert property (@(posedge clk) disable iff (!core_rst_n) !((left_write | right_write) & read & |(read_slots & (4'b1 << fill_slot))));

endmodule
