// Best-two selection
module dmu_select
    import dmu_pkg::*;
#(
    parameter int LANES = 16
) (
    input  logic                           clk,
    input  logic                           core_rst_n,
    input  logic                           in_pixel,
    input  logic [STEP_BITS-1:0]           in_step,
    input  logic [LANES-1:0][COST_BITS-1:0] costs,
    output logic                           read_valid,
    output logic [COL_BITS-1:0]            read_col,
    input  logic [CAND_BITS-1:0]           acc_rdata,
    output logic                           out_valid,
    output logic [COL_BITS-1:0]            out_col,
    output logic                           out_last_pass,
    output logic [CAND_BITS-1:0]           out_word
);

    localparam int TREE = 16;
    localparam int GROUPS = TREE / 4;

    typedef struct packed {
        logic [DISP_BITS-1:0] d2;
        logic [COST_BITS-1:0] c2;
        logic [DISP_BITS-1:0] d1;
        logic [COST_BITS-1:0] c1;
    } best_t;

    localparam best_t EMPTY = '{d2: '0, c2: NO_COST, d1: '0, c1: NO_COST};

    logic                  pixel_q [5];
    logic [STEP_BITS-1:0]  step_q [5];
    logic [11:0]           offset;
    logic [TREE-1:0]       valid;
    logic [TREE-1:0]       valid_q;
    best_t                 single [TREE];
    best_t                 pair [TREE/2];
    best_t                 pair_q [TREE/2];
    best_t                 group [GROUPS];
    best_t                 half [2];
    best_t                 half_q [2];
    best_t                 pass_best;
    best_t                 pass_best_q;
    best_t                 pass_disparity;
    best_t                 earlier;
    best_t                 merged;

    // Merge two best-two lists, the first wins ties
    function automatic best_t merge(input best_t a, input best_t b);
        best_t result;
        if (a.c1 <= b.c1) begin
            result.c1 = a.c1;
            result.d1 = a.d1;
            if (a.c2 <= b.c1) begin
                result.c2 = a.c2;
                result.d2 = a.d2;
            end
            else begin
                result.c2 = b.c1;
                result.d2 = b.d1;
            end
        end
        else begin
            result.c1 = b.c1;
            result.d1 = b.d1;
            if (a.c1 <= b.c2) begin
                result.c2 = a.c1;
                result.d2 = a.d1;
            end
            else begin
                result.c2 = b.c2;
                result.d2 = b.d2;
            end
        end
        return result;
    endfunction

    // Move the step along with the costs
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int s = 0; s < 5; s++)
                pixel_q[s] <= 1'b0;
        end
        else begin
            pixel_q[0] <= in_pixel;
            for (int s = 1; s < 5; s++)
                pixel_q[s] <= pixel_q[s-1];
        end
    end

    always_ff @(posedge clk) begin
        step_q[0] <= in_step;
        for (int s = 1; s < 5; s++)
            step_q[s] <= step_q[s-1];
    end

    // Mask the disparities whose right window leaves the row or that lie beyond the range
    assign offset = {2'b00, step_q[0][STEP_COL +: COL_BITS]} - {5'b00000, step_q[0][STEP_BASE +: DISP_BITS]};

    always_comb begin
        for (int l = 0; l < TREE; l++) begin
            if (l < LANES)
                valid[l] = ~offset[11] && (offset >= 12'(l + 1)) && (offset <= 12'(W - 2 + l))
                         && ({1'b0, step_q[0][STEP_BASE +: DISP_BITS]} + 8'(l) < 8'(DISPARITIES));
            else
                valid[l] = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        valid_q <= valid;
    end

    // Pair the lanes
    for (genvar l = 0; l < TREE; l++) begin : g_single
        if (l < LANES) begin : g_lane
            assign single[l] = valid_q[l] ? best_t'{d2: '0, c2: NO_COST, d1: DISP_BITS'(l), c1: costs[l]} : EMPTY;
        end
        else begin : g_pad
            assign single[l] = EMPTY;
        end
    end

    always_comb begin
        for (int i = 0; i < TREE / 2; i++) begin
            if (single[2*i].c1 <= single[2*i+1].c1) begin
                pair[i] = single[2*i];
                pair[i].c2 = single[2*i+1].c1;
                pair[i].d2 = single[2*i+1].d1;
            end
            else begin
                pair[i] = single[2*i+1];
                pair[i].c2 = single[2*i].c1;
                pair[i].d2 = single[2*i].d1;
            end
        end
    end

    always_ff @(posedge clk) begin
        pair_q <= pair;
    end

    // Reduce the pairs to halves
    always_comb begin
        for (int g = 0; g < GROUPS; g++)
            group[g] = merge(pair_q[2*g], pair_q[2*g+1]);
        half[0] = merge(group[0], group[1]);
        half[1] = merge(group[2], group[3]);
    end

    always_ff @(posedge clk) begin
        half_q <= half;
    end

    // Find the best two of the pass
    assign pass_best = merge(half_q[0], half_q[1]);

    always_ff @(posedge clk) begin
        pass_best_q <= pass_best;
    end

    // Add the pass base beside the compare of the merge
    always_comb begin
        pass_disparity = pass_best_q;
        pass_disparity.d1 = pass_best_q.d1 + step_q[4][STEP_BASE +: DISP_BITS];
        pass_disparity.d2 = pass_best_q.d2 + step_q[4][STEP_BASE +: DISP_BITS];
    end

    // Merge with the earlier passes, which hold the lower disparities
    assign earlier = step_q[4][STEP_FIRST_PASS] ? EMPTY : best_t'(acc_rdata[29:0]);
    assign merged = merge(earlier, pass_disparity);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= pixel_q[4];
    end

    always_ff @(posedge clk) begin
        out_col <= step_q[4][STEP_COL +: COL_BITS];
        out_last_pass <= step_q[4][STEP_LAST_PASS];
        out_word <= {1'b0, step_q[4][STEP_MARK], merged};
    end

    // Ask for the earlier best two two cycles ahead of the merge
    assign read_valid = pixel_q[2] & ~step_q[2][STEP_FIRST_PASS];
    assign read_col = step_q[2][STEP_COL +: COL_BITS];

endmodule
