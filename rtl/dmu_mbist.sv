// Memory BIST controller
module dmu_mbist #(
    parameter int MACROS = 13
) (
    input  logic              clk,
    input  logic              core_rst_n,
    input  logic              scan_mode,
    input  logic              bist_mode,
    output logic              bist_en,
    output logic              bist_men,
    output logic              bist_wen,
    output logic              bist_ren,
    output logic [8:0]        bist_addr,
    output logic              bist_bg,
    output logic              bist_inv,
    output logic              bist_cmp,
    input  logic [MACROS-1:0] macro_fail,
    output logic              bist_done,
    output logic              bist_fail,
    output logic [3:0]        fail_macro,
    output logic [8:0]        fail_addr
);

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        DRAIN,
        DONE
    } state_t;

    logic       bist_clk;
    state_t     state;
    logic       background;
    logic [2:0] element;
    logic       second_op;
    logic [8:0] address;
    logic       is_read;
    logic       is_inverted;
    logic       two_ops;
    logic       descending;
    logic       last_address;
    logic [2:0] drain_count;
    logic       compare_d1;
    logic [8:0] addr_d1;
    logic [8:0] addr_d2;
    logic [8:0] addr_d3;
    logic [3:0] first_fail;

    assign bist_en = bist_mode;

    // Run only in BIST mode and in scan capture. Reset opens the gate as well, so the controller is cleared even when bist_mode is 0.
    dmu_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (bist_mode | ~core_rst_n),
        .test_enable(scan_mode),
        .gated_clk  (bist_clk)
    );

    // Decode the March C- element
    assign two_ops = (element != 3'd0) && (element != 3'd5);
    assign is_read = (element != 3'd0) && !second_op;
    assign is_inverted = is_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign descending = (element >= 3'd3);
    assign last_address = descending ? (address == 9'd0) : (address == 9'd511);

    // Step through elements, addresses and backgrounds
    always_ff @(posedge bist_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state <= IDLE;
            background <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 9'd0;
            drain_count <= 3'd0;
        end
        else begin
            case (state)
                IDLE: begin
                    state <= RUN;
                end
                RUN: begin
                    if (two_ops && !second_op) begin
                        second_op <= 1'b1;
                    end
                    else begin
                        second_op <= 1'b0;
                        if (!last_address) begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end
                        else if (element != 3'd5) begin
                            element <= element + 3'd1;
                            address <= (element >= 3'd2) ? 9'd511 : 9'd0;
                        end
                        else if (!background) begin
                            background <= 1'b1;
                            element <= 3'd0;
                            address <= 9'd0;
                        end
                        else begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_count == 3'd4)
                        state <= DONE;
                end
                default: begin
                    state <= DONE;
                end
            endcase
        end
    end

    // Drive the macro bus
    always_ff @(posedge bist_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 9'd0;
            bist_bg <= 1'b0;
            bist_inv <= 1'b0;
        end
        else begin
            bist_men <= (state == RUN);
            bist_wen <= (state == RUN) && !is_read;
            bist_ren <= (state == RUN) && is_read;
            bist_addr <= address;
            bist_bg <= background;
            bist_inv <= is_inverted;
        end
    end

    // Align the compare and its address with the wrapper fail pulses
    always_ff @(posedge bist_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            compare_d1 <= 1'b0;
            bist_cmp <= 1'b0;
            addr_d1 <= 9'd0;
            addr_d2 <= 9'd0;
            addr_d3 <= 9'd0;
        end
        else begin
            compare_d1 <= bist_ren;
            bist_cmp <= compare_d1;
            addr_d1 <= bist_addr;
            addr_d2 <= addr_d1;
            addr_d3 <= addr_d2;
        end
    end

    // Pick the lowest failing macro
    always_comb begin
        first_fail = 4'd0;
        for (int i = MACROS - 1; i >= 0; i--)
            if (macro_fail[i])
                first_fail = 4'(i);
    end

    // Capture the first failure
    always_ff @(posedge bist_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_fail <= 1'b0;
            fail_macro <= 4'd0;
            fail_addr <= 9'd0;
        end
        else if (!bist_fail && (|macro_fail)) begin
            bist_fail <= 1'b1;
            fail_macro <= first_fail;
            fail_addr <= addr_d3;
        end
    end

    always_ff @(posedge bist_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            bist_done <= 1'b0;
        else
            bist_done <= (state == DONE);
    end

endmodule
