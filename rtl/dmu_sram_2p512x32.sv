// SRAM wrapper, 512 x 32 two port
module dmu_sram_2p512x32 (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_mode,
    input  logic        a_wen,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_wdata,
    input  logic        b_ren,
    input  logic [8:0]  b_addr,
    output logic [31:0] b_rdata,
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
    localparam int FOLD = 34;

    logic          bist_write;
    logic          bist_read;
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

    // Write on port A and read on port B in BIST
    assign bist_write = bist_men & bist_wen;
    assign bist_read = bist_men & bist_ren;

    // Generate the test background
    assign bist_pattern = (bist_bg ? ({(D/2){2'b10}} ^ {D{bist_addr[0]}}) : {D{1'b0}}) ^ {D{bist_inv}};

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (a_wen),
        .A_WEN      (a_wen),
        .A_REN      (1'b0),
        .A_ADDR     (a_addr),
        .A_DIN      (a_wdata),
        .A_DLY      (1'b1),
        .A_DOUT     (),
        .A_BM       ({D{1'b1}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (bist_write),
        .A_BIST_WEN (bist_write),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN (bist_pattern),
        .A_BIST_BM  ({D{1'b1}}),
        .B_CLK      (clk),
        .B_MEN      (b_ren),
        .B_WEN      (1'b0),
        .B_REN      (b_ren),
        .B_ADDR     (b_addr),
        .B_DIN      ({D{1'b0}}),
        .B_DLY      (1'b1),
        .B_DOUT     (macro_dout),
        .B_BM       ({D{1'b1}}),
        .B_BIST_CLK (clk),
        .B_BIST_EN  (bist_en),
        .B_BIST_MEN (bist_read),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (bist_read),
        .B_BIST_ADDR(bist_addr),
        .B_BIST_DIN ({D{1'b0}}),
        .B_BIST_BM  ({D{1'b1}})
    );

    // The two ports never meet on one word in a cycle
    assert property (@(posedge clk) disable iff (!core_rst_n) !(bist_en ? (bist_write & bist_read) : (a_wen & b_ren & (a_addr == b_addr))));

    // Register read data at the macro pins
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            read_issued <= 1'b0;
        else if (bist_en)
            read_issued <= bist_read;
        else
            read_issued <= b_ren;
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
    assign macro_inputs = {a_wen, a_addr, b_ren, b_addr, bist_men, bist_wen, bist_ren, bist_addr, bist_bg, bist_inv};

    always_comb begin
        folded = a_wdata;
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

    assign b_rdata = scan_mode ? bypass_data : read_data;

    // Delay the expected background to the read data
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            check_d1 <= 1'b0;
            check_d2 <= 1'b0;
            expect_d1 <= '0;
            expect_d2 <= '0;
        end
        else begin
            check_d1 <= bist_en & bist_read;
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
