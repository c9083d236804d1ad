// Register file
module dmu_regs #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        reg_wr,
    input  logic [7:0]  access_addr,
    input  logic [31:0] access_wdata,
    output logic [31:0] reg_rd_data,
    output logic        enable,
    output logic        start_req,
    output logic [11:0] frame_rows,
    output logic        force_four,
    output logic [7:0]  margin,
    input  logic        tag_error,
    input  logic        start_lost,
    input  logic        busy,
    input  logic        start_pending,
    input  logic        slot_inc,
    input  logic        result_inc,
    input  logic        hold_inc,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [3:0]  bist_fail_macro,
    input  logic [8:0]  bist_fail_addr
);

    localparam logic [5:0] CTRL = 6'h00;
    localparam logic [5:0] FRAME_ROWS = 6'h01;
    localparam logic [5:0] MARGIN = 6'h02;
    localparam logic [5:0] STATUS = 6'h03;
    localparam logic [5:0] ERROR = 6'h04;
    localparam logic [5:0] SLOT_COUNT = 6'h05;
    localparam logic [5:0] RESULT_COUNT = 6'h06;
    localparam logic [5:0] HOLD_COUNT = 6'h07;
    localparam logic [5:0] BIST_STATUS = 6'h08;
    localparam logic [5:0] ID = 6'h09;

    logic [5:0]  index;
    logic        config_clk;
    logic        write_ctrl;
    logic        error_tag;
    logic        error_start_lost;
    logic [31:0] slot_count;
    logic [31:0] result_count;
    logic [15:0] hold_count;

    assign index = access_addr[7:2];
    assign write_ctrl = reg_wr && (index == CTRL);

    // Clock the configuration registers only on a write. The gate also opens in reset, so that a simulation that holds reset from time zero still sees it take effect.
    dmu_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (reg_wr | ~core_rst_n),
        .test_enable(scan_en),
        .gated_clk  (config_clk)
    );

    // Configuration
    always_ff @(posedge config_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable <= 1'b0;
            force_four <= 1'b0;
            frame_rows <= 12'd480;
            margin <= 8'd8;
        end
        else if (reg_wr) begin
            if (index == CTRL) begin
                enable <= access_wdata[0];
                force_four <= access_wdata[2];
            end
            if (index == FRAME_ROWS)
                frame_rows <= (access_wdata[11:0] == 12'd0) ? 12'd1 : access_wdata[11:0];
            if (index == MARGIN)
                margin <= access_wdata[7:0];
        end
    end

    // Start pulse
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            start_req <= 1'b0;
        else
            start_req <= write_ctrl && access_wdata[0] && access_wdata[1];
    end

    // Sticky errors, write one to clear
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            error_tag <= 1'b0;
            error_start_lost <= 1'b0;
        end
        else begin
            if (tag_error)
                error_tag <= 1'b1;
            else if (reg_wr && index == ERROR && access_wdata[0])
                error_tag <= 1'b0;

            if (start_lost)
                error_start_lost <= 1'b1;
            else if (reg_wr && index == ERROR && access_wdata[1])
                error_start_lost <= 1'b0;
        end
    end

    // Counters, a write clears and wins over a count
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot_count <= '0;
            result_count <= '0;
            hold_count <= '0;
        end
        else begin
            if (reg_wr && index == SLOT_COUNT)
                slot_count <= '0;
            else if (slot_inc)
                slot_count <= slot_count + 32'd1;

            if (reg_wr && index == RESULT_COUNT)
                result_count <= '0;
            else if (result_inc)
                result_count <= result_count + 32'd1;

            if (reg_wr && index == HOLD_COUNT)
                hold_count <= '0;
            else if (hold_inc && hold_count != 16'hFFFF)
                hold_count <= hold_count + 16'd1;
        end
    end

    // Read multiplexer
    always_comb begin
        case (index)
            CTRL:         reg_rd_data = {29'd0, force_four, 1'b0, enable};
            FRAME_ROWS:   reg_rd_data = {20'd0, frame_rows};
            MARGIN:       reg_rd_data = {24'd0, margin};
            STATUS:       reg_rd_data = {28'd0, bist_fail, bist_done, start_pending, busy};
            ERROR:        reg_rd_data = {30'd0, error_start_lost, error_tag};
            SLOT_COUNT:   reg_rd_data = slot_count;
            RESULT_COUNT: reg_rd_data = result_count;
            HOLD_COUNT:   reg_rd_data = {16'd0, hold_count};
            BIST_STATUS:  reg_rd_data = {15'd0, bist_fail_addr, bist_fail_macro, 2'd0, bist_fail, bist_done};
            ID:           reg_rd_data = {24'h444D55, 8'(LANES)};
            default:      reg_rd_data = 32'd0;
        endcase
    end

endmodule
