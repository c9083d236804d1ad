// Two-port SRAM model, 512 x 32
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM,
    B_CLK,
    B_MEN,
    B_WEN,
    B_REN,
    B_ADDR,
    B_DIN,
    B_DLY,
    B_DOUT,
    B_BM,
    B_BIST_CLK,
    B_BIST_EN,
    B_BIST_MEN,
    B_BIST_WEN,
    B_BIST_REN,
    B_BIST_ADDR,
    B_BIST_DIN,
    B_BIST_BM
);
    localparam WORDS = 512;
    localparam AW = 9;
    localparam DW = 32;

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [AW-1:0] A_ADDR;
    input [DW-1:0] A_DIN;
    input A_DLY;
    output reg [DW-1:0] A_DOUT;
    input [DW-1:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [AW-1:0] A_BIST_ADDR;
    input [DW-1:0] A_BIST_DIN;
    input [DW-1:0] A_BIST_BM;
    input B_CLK;
    input B_MEN;
    input B_WEN;
    input B_REN;
    input [AW-1:0] B_ADDR;
    input [DW-1:0] B_DIN;
    input B_DLY;
    output reg [DW-1:0] B_DOUT;
    input [DW-1:0] B_BM;
    input B_BIST_CLK;
    input B_BIST_EN;
    input B_BIST_MEN;
    input B_BIST_WEN;
    input B_BIST_REN;
    input [AW-1:0] B_BIST_ADDR;
    input [DW-1:0] B_BIST_DIN;
    input [DW-1:0] B_BIST_BM;

    reg [DW-1:0] memory [0:WORDS-1];

    // Stuck-at-1 fault from +sram_fault=NAME:ADDR:BIT
    reg fault_on;
    integer fault_addr;
    integer fault_bit;
    reg [8*128-1:0] fault_arg;
    reg [8*128-1:0] fault_name;
    reg [8*512-1:0] own_path;
    integer arg_len;
    integer name_len;
    integer path_len;
    integer field;
    integer i;
    integer j;
    integer c;
    reg match;

    initial begin
        fault_on = 1'b0;
        fault_addr = 0;
        fault_bit = 0;
        if ($value$plusargs("sram_fault=%s", fault_arg)) begin
            // Split the argument at the colons
            arg_len = 0;
            for (i = 0; i < 128; i = i + 1)
                if (fault_arg[8*i +: 8] != 8'd0)
                    arg_len = i + 1;
            fault_name = 0;
            name_len = 0;
            field = 0;
            for (i = arg_len - 1; i >= 0; i = i - 1) begin
                c = {24'd0, fault_arg[8*i +: 8]};
                if (c == 58)
                    field = field + 1;
                else if (field == 0) begin
                    fault_name = {fault_name[8*127-1:0], c[7:0]};
                    name_len = name_len + 1;
                end
                else if (field == 1)
                    fault_addr = fault_addr * 10 + c - 48;
                else if (field == 2)
                    fault_bit = fault_bit * 10 + c - 48;
            end

            // Look for the name in the instance path
            $sformat(own_path, "%m");
            path_len = 0;
            for (i = 0; i < 512; i = i + 1)
                if (own_path[8*i +: 8] != 8'd0)
                    path_len = i + 1;
            for (i = 0; i + name_len <= path_len; i = i + 1) begin
                match = (name_len > 0);
                for (j = 0; j < name_len; j = j + 1)
                    if (own_path[8*(i+j) +: 8] != fault_name[8*j +: 8])
                        match = 1'b0;
                if (match)
                    fault_on = 1'b1;
            end
            if (fault_addr >= WORDS || fault_bit >= DW)
                fault_on = 1'b0;
            if (fault_on)
                $display("%m: bit %0d of word %0d stuck at 1", fault_bit, fault_addr);
        end
    end

    // Select the port set of port A
    wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [AW-1:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [DW-1:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [DW-1:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

    wire [DW-1:0] a_stuck = (fault_on && a_addr == fault_addr[AW-1:0]) ? ({{(DW-1){1'b0}}, 1'b1} << fault_bit) : {DW{1'b0}};
    wire [DW-1:0] a_merged = (memory[a_addr] & ~a_bm) | (a_din & a_bm) | a_stuck;

    // Access on port A
    always @(posedge a_clock) begin
        if (a_men && a_wen) begin
            memory[a_addr] <= a_merged;
            if (a_ren)
                A_DOUT <= a_merged;
        end
        else if (a_men && a_ren) begin
            A_DOUT <= memory[a_addr] | a_stuck;
        end
    end

    // Select the port set of port B
    wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [AW-1:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [DW-1:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [DW-1:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

    wire [DW-1:0] b_stuck = (fault_on && b_addr == fault_addr[AW-1:0]) ? ({{(DW-1){1'b0}}, 1'b1} << fault_bit) : {DW{1'b0}};
    wire [DW-1:0] b_merged = (memory[b_addr] & ~b_bm) | (b_din & b_bm) | b_stuck;

    // Access on port B
    always @(posedge b_clock) begin
        if (b_men && b_wen) begin
            memory[b_addr] <= b_merged;
            if (b_ren)
                B_DOUT <= b_merged;
        end
        else if (b_men && b_ren) begin
            B_DOUT <= memory[b_addr] | b_stuck;
        end
    end
endmodule
