// Register port
module dmu_reg_port (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        scan_mode,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_wr,
    output logic [7:0]  access_addr,
    output logic [31:0] access_wdata,
    input  logic [31:0] reg_rd_data
);

    logic        port_clk;
    logic        core_idle_n;
    logic        either_rst_n;
    logic        handshake_rst_n;
    logic        req_pin;
    logic        write_pin;
    logic [7:0]  addr_pin;
    logic [31:0] wdata_pin;
    logic        launch;
    logic        req_out;
    logic        for_host;
    logic        xfer_write;
    logic [7:0]  xfer_addr;
    logic [31:0] xfer_wdata;
    logic        ack_sync;
    logic        req_sync;
    logic        strobe;
    logic        ack_out;
    logic [31:0] read_hold;

    // Put the port registers on the test clock in scan
    dmu_clock_mux u_clock_mux (
        .functional_clk(cfg_clk),
        .test_clk      (clk),
        .scan_mode     (scan_mode),
        .muxed_clk     (port_clk)
    );

    // Hold the handshake idle while the core is in reset
    dmu_reset_sync u_core_reset_sync (
        .clk       (port_clk),
        .scan_mode (scan_mode),
        .raw_rst_n (rst_n),
        .sync_rst_n(core_idle_n)
    );

    // Either reset clears the host side. The pins are combined ahead of the synchronizer so that one released reset drives the registers.
    assign either_rst_n = cfg_rst_n & rst_n;

    dmu_reset_sync u_handshake_reset_sync (
        .clk       (port_clk),
        .scan_mode (scan_mode),
        .raw_rst_n (either_rst_n),
        .sync_rst_n(handshake_rst_n)
    );

    // Capture the pins
    always_ff @(posedge port_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n)
            req_pin <= 1'b0;
        else
            req_pin <= reg_req;
    end

    always_ff @(posedge port_clk) begin
        write_pin <= reg_write;
        addr_pin <= reg_addr;
        wdata_pin <= reg_wdata;
    end

    // Launch only when the last request and acknowledge are both low
    assign launch = req_pin && !reg_ack && !req_out && !ack_sync;

    // Keep an access that is in flight across a port reset so that a write is never cut short.
    always_ff @(posedge port_clk or negedge core_idle_n) begin
        if (!core_idle_n)
            req_out <= 1'b0;
        else if (launch)
            req_out <= 1'b1;
        else if (ack_sync)
            req_out <= 1'b0;
    end

    always_ff @(posedge port_clk) begin
        if (launch) begin
            xfer_write <= write_pin;
            xfer_addr <= addr_pin;
            xfer_wdata <= wdata_pin;
        end
    end

    // Answer the host
    always_ff @(posedge port_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            for_host <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end
        else begin
            if (launch)
                for_host <= 1'b1;
            else if (req_out && ack_sync)
                for_host <= 1'b0;

            if (req_out && ack_sync && for_host) begin
                reg_ack <= 1'b1;
                reg_rdata <= read_hold;
            end
            else if (!req_pin) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // The acknowledge follows the core reset, never the port reset, so that it stays true to the core side.
    dmu_sync u_ack_sync (
        .clk  (port_clk),
        .rst_n(core_idle_n),
        .d    (ack_out),
        .q    (ack_sync)
    );

    // Core side
    dmu_sync u_req_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (req_out),
        .q    (req_sync)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            strobe <= 1'b0;
            ack_out <= 1'b0;
        end
        else begin
            strobe <= req_sync && !ack_out && !strobe;
            if (strobe)
                ack_out <= 1'b1;
            else if (!req_sync)
                ack_out <= 1'b0;
        end
    end

    assign reg_wr = strobe && xfer_write;
    assign access_addr = xfer_addr;
    assign access_wdata = xfer_wdata;

    always_ff @(posedge clk) begin
        if (strobe)
            read_hold <= reg_rd_data;
    end

endmodule
