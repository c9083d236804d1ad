// Single-port SRAM model, 512 x 32
module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
    A_BIST_BM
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

    // Select the port set
    wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [AW-1:0] addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [DW-1:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [DW-1:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;

    wire [DW-1:0] stuck = (fault_on && addr == fault_addr[AW-1:0]) ? ({{(DW-1){1'b0}}, 1'b1} << fault_bit) : {DW{1'b0}};
    wire [DW-1:0] merged = (memory[addr] & ~bm) | (din & bm) | stuck;

    // Access
    always @(posedge clock) begin
        if (men && wen) begin
            memory[addr] <= merged;
            if (ren)
                A_DOUT <= merged;
        end
        else if (men && ren) begin
            A_DOUT <= memory[addr] | stuck;
        end
    end
endmodule
