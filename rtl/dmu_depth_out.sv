// Depth output port
module dmu_depth_out (
    input  logic        clk,
    input  logic        core_rst_n,

    // Results from the refinement
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [31:0] in_data,

    // Depth port
    output logic        dep_valid,
    input  logic        dep_ready,
    output logic [31:0] dep_data,

    output logic        result_inc,
    output logic        depth_busy
);

    logic [1:0][31:0] skid_data;
    logic       [1:0] skid_count;
    logic             skid_head;
    logic             skid_tail;
    logic             take_in;
    logic             load_out;
    logic             from_skid;
    logic             push;
    logic             pop;

    // Accept while the skid buffer has room
    assign in_ready = skid_count != 2'd2;
    assign take_in = in_valid & in_ready;

    // Refill the pin register when it is empty or transfers
    assign load_out = ~dep_valid | dep_ready;
    assign from_skid = skid_count != 2'd0;
    assign pop = load_out & from_skid;
    assign push = take_in & ~(load_out & ~from_skid);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dep_valid <= 1'b0;
            skid_count <= 2'd0;
            skid_head <= 1'b0;
            skid_tail <= 1'b0;
            result_inc <= 1'b0;
            dep_data <= '0;
        end
        else begin
            if (load_out) begin
                dep_valid <= from_skid | take_in;
                dep_data <= from_skid ? skid_data[skid_head] : in_data;
            end
            if (push)
                skid_tail <= ~skid_tail;
            if (pop)
                skid_head <= ~skid_head;
            skid_count <= skid_count + 2'(push) - 2'(pop);
            result_inc <= dep_valid & dep_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (push)
            skid_data[skid_tail] <= in_data;
    end

    assign depth_busy = dep_valid | from_skid;

endmodule
