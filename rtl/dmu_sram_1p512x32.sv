// SRAM wrapper, 512 x 32 single port
module dmu_sram_1p512x32 (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_mode,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_bg,
    input  logic        bist_inv,
    input  logic        bist_cmp,
    output logic        bist_fail
);

    localparam int D = 32;
    localparam int FOLD = 25;

    logic          bist_select;
    logic [D-1:0]  bist_pattern;
    logic [D-1:0]  macro_dout;
    logic          read_issued;
    logic          read_clk;
    logic          bypass_clk;
    logic [D-1:0]  read_data;
    logic [FOLD-1:0] macro_inputs;
    logic [D-1:0]  folded;
    logic [D-1:0]  bypass_data;
    logic          check_d1;
    logic          check_d2;
    logic [2:0]    expect_d1;
    logic [2:0]    expect_d2;
    logic [D-1:0]  expected;

    assign bist_select = bist_men;

    // Generate the test background
    assign bist_pattern = (bist_bg ? ({(D/2){2'b10}} ^ {D{bist_addr[0]}}) : {D{1'b0}}) ^ {D{bist_inv}};

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (en),
        .A_WEN      (we),
        .A_REN      (~we),
        .A_ADDR     (addr),
        .A_DIN      (wdata),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       ({D{1'b1}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (bist_select),
        .A_BIST_WEN (bist_wen),
        .A_BIST_REN (bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN (bist_pattern),
        .A_BIST_BM  ({D{1'b1}})
    );

    // Register read data at the macro pins
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            read_issued <= 1'b0;
        else if (bist_en)
            read_issued <= bist_select & bist_ren;
        else
            read_issued <= en & ~we;
    end

    // Clock the read register only after a read. The macro output holds between reads, so nothing is lost while the gate is shut.
    dmu_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (read_issued),
        .test_enable(scan_mode),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_dout;
    end

    // Fold the macro inputs into the bypass register
    assign macro_inputs = {en, we, addr, bist_men, bist_wen, bist_ren, bist_addr, bist_bg, bist_inv};

    always_comb begin
        folded = wdata;
        for (int i = 0; i < FOLD; i++)
            folded[i % D] = folded[i % D] ^ macro_inputs[i];
    end

    // Clock the bypass register only in scan
    dmu_clock_gate u_bypass_gate (
        .clk        (clk),
        .enable     (scan_mode),
        .test_enable(1'b0),
        .gated_clk  (bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
        bypass_data <= folded;
    end

    assign rdata = scan_mode ? bypass_data : read_data;

    // Delay the expected background to the read data
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            check_d1 <= 1'b0;
            check_d2 <= 1'b0;
            expect_d1 <= '0;
            expect_d2 <= '0;
        end
        else begin
            check_d1 <= bist_en & bist_select & bist_ren;
            check_d2 <= check_d1;
            expect_d1 <= {bist_bg, bist_inv, bist_addr[0]};
            expect_d2 <= expect_d1;
        end
    end

    assign expected = (expect_d2[2] ? ({(D/2){2'b10}} ^ {D{expect_d2[0]}}) : {D{1'b0}}) ^ {D{expect_d2[1]}};

    // Compare
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            bist_fail <= 1'b0;
        else
            bist_fail <= bist_cmp & check_d2 & (read_data != expected);
    end

endmodule
