// Matcher constants
package dmu_pkg;

    // Image geometry
    localparam int W = 1024;
    localparam int COL_BITS = 10;
    localparam int ROW_BITS = 12;
    localparam int DISPARITIES = 128;
    localparam int DISP_BITS = 7;
    localparam int PASS_BITS = 4;

    // Stacks and codes
    localparam int SAMPLES = 8;
    localparam int STACK_BITS = 64;
    localparam int CODE_BITS = 16;
    localparam int CODE_ADDR_BITS = 8;
    localparam int COLUMN_BITS = 3 * CODE_BITS;
    localparam int WINDOW_BITS = 9 * CODE_BITS;
    localparam int COST_BITS = 8;

    // Candidate and accumulator word
    localparam int CAND_BITS = 32;
    localparam int CAND_ADDR_BITS = 9;
    localparam int C1_LSB = 0;
    localparam int D1_LSB = 8;
    localparam int C2_LSB = 15;
    localparam int D2_LSB = 23;
    localparam int MARK_BIT = 30;
    localparam logic [COST_BITS-1:0] NO_COST = 8'd255;

    // Column step through the match pipeline
    localparam int STEP_MARK = 0;
    localparam int STEP_LAST_PASS = 1;
    localparam int STEP_FIRST_PASS = 2;
    localparam int STEP_BASE = 3;
    localparam int STEP_COL = STEP_BASE + DISP_BITS;
    localparam int STEP_WRAP = STEP_COL + COL_BITS;
    localparam int STEP_BITS = STEP_WRAP + 1;

endpackage
