// Stack code generator
module dmu_codegen
    import dmu_pkg::*;
(
    input  logic                  clk,
    input  logic                  core_rst_n,
    input  logic                  in_valid,
    input  logic [STACK_BITS-1:0] in_stack,
    input  logic [COL_BITS-1:0]   in_col,
    output logic                  code_valid,
    output logic [CODE_BITS-1:0]  code,
    output logic [COL_BITS-1:0]   code_col,
    output logic                  busy
);

    logic [7:0]  sample [SAMPLES];
    logic [10:0] sum;
    logic [7:0]  mean_greater;
    logic [7:0]  next_greater;

    // Add the samples
    always_comb begin
        sum = '0;
        for (int i = 0; i < SAMPLES; i++) begin
            sample[i] = in_stack[8*i +: 8];
            sum = sum + 11'(sample[i]);
        end
    end

    // Compare each sample with the mean and with the next sample
    always_comb begin
        for (int i = 0; i < SAMPLES; i++) begin
            mean_greater[i] = {sample[i], 3'b000} > sum;
            next_greater[i] = sample[i] > sample[(i + 1) % SAMPLES];
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            code_valid <= 1'b0;
        else
            code_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        code <= {next_greater, mean_greater};
        code_col <= in_col;
    end

    assign busy = in_valid | code_valid;

endmodule
