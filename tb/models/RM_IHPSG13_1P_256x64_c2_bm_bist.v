// Single-port SRAM model, 256 x 64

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

module RM_IHPSG13_1P_256x64_c2_bm_bist (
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
    localparam WORDS = 256;
    localparam AW = 8;
    localparam DW = 64;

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
