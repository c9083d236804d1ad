// Match lane
module dmu_lane
    import dmu_pkg::*;
(
    input  logic                   clk,
    input  logic [WINDOW_BITS-1:0] left_window,
    input  logic [WINDOW_BITS-1:0] right_window,
    output logic [COST_BITS-1:0]   cost
);

    logic [WINDOW_BITS-1:0] differ;
    logic [5:0]             column_count [3];
    logic [5:0]             column0_count_q;
    logic [5:0]             column1_count_q;
    logic [5:0]             column2_count_q;

    // Count the ones of one code as a balanced tree
    function automatic logic [4:0] code_count(input logic [15:0] bits);
        logic [1:0] pair [8];
        logic [2:0] quad [4];
        logic [3:0] octet [2];
        for (int i = 0; i < 8; i++)
            pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        for (int i = 0; i < 4; i++)
            quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
        for (int i = 0; i < 2; i++)
            octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
        return {1'b0, octet[0]} + {1'b0, octet[1]};
    endfunction

    assign differ = left_window ^ right_window;

    // Count each window column
    always_comb begin
        for (int j = 0; j < 3; j++) begin
            column_count[j] = 6'(code_count(differ[48*j +: 16])) + 6'(code_count(differ[48*j+16 +: 16]))
                            + 6'(code_count(differ[48*j+32 +: 16]));
        end
    end

    always_ff @(posedge clk) begin
        column0_count_q <= column_count[0];
        column1_count_q <= column_count[1];
        column2_count_q <= column_count[2];
    end

    // Add the columns
    always_ff @(posedge clk) begin
        cost <= 8'(column0_count_q) + 8'(column1_count_q) + 8'(column2_count_q);
    end

endmodule
