// Reset synchronizer
module dmu_reset_sync (
    input  logic clk,
    input  logic scan_mode,
    input  logic raw_rst_n,
    output logic sync_rst_n
);

    logic stage1;
    logic stage2;

    // Assert asynchronously, release after two edges
    always_ff @(posedge clk or negedge raw_rst_n) begin
        if (!raw_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end
        else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Take the reset from the pin in scan so that the tester controls it. A fixed mux cell keeps the reset free of glitches built from gates.
    sg13g2_mux2_2 u_scan_mux (
        .A0(stage2),
        .A1(raw_rst_n),
        .S (scan_mode),
        .X (sync_rst_n)
    );

endmodule
