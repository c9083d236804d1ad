// Test clock multiplexer
module dmu_clock_mux (
    input  logic functional_clk,
    input  logic test_clk,
    input  logic scan_mode,
    output logic muxed_clk
);

    // Use a fixed cell so that the clock path is known to timing
    sg13g2_mux2_2 u_cell (
        .A0(functional_clk),
        .A1(test_clk),
        .S (scan_mode),
        .X (muxed_clk)
    );

endmodule
