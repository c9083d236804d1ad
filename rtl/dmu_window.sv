// Match windows
module dmu_window
    import dmu_pkg::*;
#(
    parameter int LANES = 16
) (
    input  logic                               clk,
    input  logic                               core_rst_n,
    input  logic                               scan_en,
    input  logic                               in_shift,
    input  logic                               in_pixel,
    input  logic [STEP_BITS-1:0]               in_step,
    input  logic [COLUMN_BITS-1:0]             left_column,
    input  logic [COLUMN_BITS-1:0]             right_column,
    output logic                               out_pixel,
    output logic [STEP_BITS-1:0]               out_step,
    output logic [LANES-1:0][WINDOW_BITS-1:0]  left_windows,
    output logic [LANES-1:0][WINDOW_BITS-1:0]  right_windows
);

    localparam int GROUPS = (LANES + 3) / 4;
    localparam int COLUMNS = LANES + 2;

    logic                   left_clk;
    logic                   right_clk;
    logic                   first;
    logic [COLUMN_BITS-1:0] col_minus;
    logic [COLUMN_BITS-1:0] col_centre;
    logic [COLUMN_BITS-1:0] col_plus;
    logic [COLUMN_BITS-1:0] parked;
    logic [WINDOW_BITS-1:0] left_copy [GROUPS];
    logic [COLUMN_BITS-1:0] right_in;
    logic [COLUMN_BITS-1:0] right_shift [COLUMNS];
    logic                   shift_d;
    logic                   pixel_d;
    logic                   pixel_dd;
    logic [STEP_BITS-1:0]   step_d;

    // Clock the window state only on column steps
    dmu_clock_gate u_left_gate (
        .clk        (clk),
        .enable     (in_shift),
        .test_enable(scan_en),
        .gated_clk  (left_clk)
    );

    dmu_clock_gate u_right_gate (
        .clk        (clk),
        .enable     (shift_d),
        .test_enable(scan_en),
        .gated_clk  (right_clk)
    );

    // Shift the left window
    // Column 0 is read at the wrap step and parked there, because the window still holds column 1023 in that step.
    assign first = in_pixel & (in_step[STEP_COL +: COL_BITS] == '0);

    always_ff @(posedge left_clk) begin
        col_minus <= col_centre;
        col_centre <= first ? parked : col_plus;
        if (!in_step[STEP_WRAP])
            col_plus <= left_column;
        if (in_step[STEP_WRAP])
            parked <= left_column;
    end

    // Copy the left window once per group of four lanes
    always_ff @(posedge clk) begin
        for (int g = 0; g < GROUPS; g++)
            left_copy[g] <= {col_plus, col_centre, col_minus};
    end

    // Shift the right columns
    always_ff @(posedge clk) begin
        right_in <= right_column;
    end

    always_ff @(posedge right_clk) begin
        right_shift[0] <= right_in;
        for (int j = 1; j < COLUMNS; j++)
            right_shift[j] <= right_shift[j-1];
    end

    // Delay the step to the windows
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            shift_d <= 1'b0;
            pixel_d <= 1'b0;
            pixel_dd <= 1'b0;
        end
        else begin
            shift_d <= in_shift;
            pixel_d <= in_pixel;
            pixel_dd <= pixel_d;
        end
    end

    always_ff @(posedge clk) begin
        step_d <= in_step;
        out_step <= step_d;
    end

    assign out_pixel = pixel_dd;

    // Hand each lane its windows
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            left_windows[l] = left_copy[l / 4];
            right_windows[l] = {right_shift[l], right_shift[l+1], right_shift[l+2]};
        end
    end

endmodule
