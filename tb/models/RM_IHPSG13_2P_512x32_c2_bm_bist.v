// Two-port SRAM model, 512 x 32

// The three models share this package, so the guard lets only the first file read declare it.
`ifndef DMU_SRAM_FAULT_PKG
`define DMU_SRAM_FAULT_PKG
package dmu_sram_fault_pkg;
    string names[$];
    int addresses[$];
    int bit_numbers[$];
    int serial = 0;

    // Drop every fault, the plusarg's included
    function automatic void clear();
        names.delete();
        addresses.delete();
        bit_numbers.delete();
        serial++;
    endfunction

    // Stick a bit at 1 in every model whose instance path contains name
    function automatic void add(string name, int address, int bit_number);
        names.push_back(name);
        addresses.push_back(address);
        bit_numbers.push_back(bit_number);
        serial++;
    endfunction
endpackage
`endif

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

    // Stuck-at-1 fault from +sram_fault=NAME:ADDR:BIT or from dmu_sram_fault_pkg
    reg fault_on;
    integer fault_addr;
    integer fault_bit;
    string own_path;
    string fault_arg;
    integer first_colon;
    integer second_colon;

    function automatic bit path_has(string name);
        for (int i = 0; i + name.len() <= own_path.len(); i++)
            if (name.len() > 0 && own_path.substr(i, i + name.len() - 1) == name)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic take_fault(string name, int address, int bit_number);
        if (path_has(name) && address >= 0 && address < WORDS && bit_number >= 0 && bit_number < DW) begin
            fault_on = 1'b1;
            fault_addr = address;
            fault_bit = bit_number;
            $display("%s: bit %0d of word %0d stuck at 1", own_path, bit_number, address);
        end
    endtask

    initial begin
        fault_on = 1'b0;
        fault_addr = 0;
        fault_bit = 0;
        own_path = $sformatf("%m");
        if ($value$plusargs("sram_fault=%s", fault_arg)) begin
            // Split the argument at the colons
            first_colon = -1;
            second_colon = -1;
            for (int i = 0; i < fault_arg.len(); i++)
                if (fault_arg[i] == 8'h3A) begin
                    if (first_colon < 0)
                        first_colon = i;
                    else if (second_colon < 0)
                        second_colon = i;
                end
            if (first_colon > 0 && second_colon > first_colon + 1 && second_colon < fault_arg.len() - 1)
                take_fault(fault_arg.substr(0, first_colon - 1),
                           fault_arg.substr(first_colon + 1, second_colon - 1).atoi(),
                           fault_arg.substr(second_colon + 1, fault_arg.len() - 1).atoi());
        end
    end

    // Replace the fault each time the testbench changes the list.
    // Some simulators run the block once at time 0, which must not drop the plusarg's fault.
    always @(dmu_sram_fault_pkg::serial)
        if (dmu_sram_fault_pkg::serial != 0) begin
            fault_on = 1'b0;
            foreach (dmu_sram_fault_pkg::names[k])
                take_fault(dmu_sram_fault_pkg::names[k], dmu_sram_fault_pkg::addresses[k],
                           dmu_sram_fault_pkg::bit_numbers[k]);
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
