// Best-two accumulator
module dmu_accum
    import dmu_pkg::*;
(
    input  logic                      clk,
    input  logic                      core_rst_n,

    // Read of the earlier passes
    input  logic                      read_valid,
    input  logic [COL_BITS-1:0]       read_col,
    output logic [1:0]                acc_ren,
    output logic [CAND_ADDR_BITS-1:0] acc_raddr,
    input  logic [CAND_BITS-1:0]      acc_rdata0,
    input  logic [CAND_BITS-1:0]      acc_rdata1,
    output logic [CAND_BITS-1:0]      acc_rdata,

    // Merged best two
    input  logic                      in_valid,
    input  logic [COL_BITS-1:0]       in_col,
    input  logic                      in_last_pass,
    input  logic [CAND_BITS-1:0]      in_word,
    output logic [1:0]                acc_wen,
    output logic [CAND_ADDR_BITS-1:0] acc_waddr,
    output logic [CAND_BITS-1:0]      acc_wdata,

    // Candidates
    output logic [1:0]                cand_wr_en,
    output logic [CAND_ADDR_BITS-1:0] cand_wr_addr,
    output logic [CAND_BITS-1:0]      cand_wr_data
);

    logic [1:0] read_odd;

    // Read the column from its parity macro
    assign acc_ren = {read_valid & read_col[0], read_valid & ~read_col[0]};
    assign acc_raddr = read_col[COL_BITS-1:1];

    always_ff @(posedge clk) begin
        read_odd <= {read_odd[0], read_col[0]};
    end

    assign acc_rdata = read_odd[1] ? acc_rdata1 : acc_rdata0;

    // Write back every pass but the last
    assign acc_wen = {in_valid & ~in_last_pass & in_col[0], in_valid & ~in_last_pass & ~in_col[0]};
    assign acc_waddr = in_col[COL_BITS-1:1];
    assign acc_wdata = in_word;

    // Write the last pass to the candidates
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            cand_wr_en <= '0;
        else
            cand_wr_en <= {in_valid & in_last_pass & in_col[0], in_valid & in_last_pass & ~in_col[0]};
    end

    always_ff @(posedge clk) begin
        cand_wr_addr <= in_col[COL_BITS-1:1];
        cand_wr_data <= in_word;
    end

endmodule
