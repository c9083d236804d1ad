// Right re-read stack buffer
module dmu_rstack
    import dmu_pkg::*;
(
    input  logic                  clk,
    input  logic                  core_rst_n,

    // Re-read beats
    input  logic                  rr_valid,
    input  logic                  rr_left,
    input  logic [COL_BITS-1:0]   rr_col,
    input  logic [STACK_BITS-1:0] rr_data,

    // Refinement read port
    input  logic                  rd_req,
    input  logic [COL_BITS-1:0]   rd_col,
    output logic                  rstack_gnt,
    output logic [STACK_BITS-1:0] rd_data,

    // Macro wrapper
    output logic                  macro_en,
    output logic                  macro_we,
    output logic [7:0]            macro_addr,
    output logic [STACK_BITS-1:0] macro_wdata,
    input  logic [STACK_BITS-1:0] macro_rdata
);

    logic                  write_valid;
    logic [7:0]            write_addr;
    logic [STACK_BITS-1:0] write_data;

    // Register the right beat on its way to the macro
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= rr_valid & ~rr_left;
    end

    always_ff @(posedge clk) begin
        if (rr_valid & ~rr_left) begin
            write_addr <= rr_col[7:0];
            write_data <= rr_data;
        end
    end

    // Give the port to the write first
    assign rstack_gnt = rd_req & ~write_valid;
    assign macro_en = write_valid | rd_req;
    assign macro_we = write_valid;
    assign macro_addr = write_valid ? write_addr : rd_col[7:0];
    assign macro_wdata = write_data;
    assign rd_data = macro_rdata;

endmodule
