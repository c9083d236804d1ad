// Four-state reset test

`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n;
  logic cfg_rst_n;
  logic stk_valid = 0;
  logic stk_ready;
  logic [63:0] stk_data = '0;
  logic stk_camera = 0;
  logic stk_reread = 0;
  logic dep_valid;
  logic dep_ready = 1;
  logic [31:0] dep_data;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic bist_mode = 0;
  logic bist_done;
  logic bist_fail;

  dmu dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .stk_valid(stk_valid), .stk_ready(stk_ready), .stk_data(stk_data),
    .stk_camera(stk_camera), .stk_reread(stk_reread),
    .dep_valid(dep_valid), .dep_ready(dep_ready), .dep_data(dep_data),
    .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .bist_mode(bist_mode), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  always #4.1665 clk = ~clk;
  initial begin
    #3.1;
    forever #16.678 cfg_clk = ~cfg_clk;
  end

  int passed = 0;
  int failed = 0;

  // Check each output group once the core has seen a reset and an edge, and report its first unknown
  bit control_armed = 0;
  bit data_armed = 0;
  bit ack_armed = 0;
  bit rdata_armed = 0;

  function automatic void unknown_output(ref bit armed, input string what, input logic [63:0] value);
    failed++;
    $error("reset_x: %s unknown at %0t: %h", what, $time, value);
    armed = 0;
  endfunction

  always @(negedge clk) begin
    if (control_armed && $isunknown({stk_ready, dep_valid, bist_done, bist_fail, scan_out}))
      unknown_output(control_armed, "stk_ready, dep_valid, bist_done, bist_fail or scan_out",
                     {stk_ready, dep_valid, bist_done, bist_fail, scan_out});
    // Judge the result word only while it is offered, because its output queue holds no reset
    if (data_armed && dep_valid === 1'b1 && $isunknown(dep_data)) unknown_output(data_armed, "dep_data", dep_data);
  end

  always @(negedge cfg_clk) begin
    if (ack_armed && $isunknown(reg_ack)) unknown_output(ack_armed, "reg_ack", reg_ack);
    if (rdata_armed && $isunknown(reg_rdata)) unknown_output(rdata_armed, "reg_rdata", reg_rdata);
  end

  // Start the checks at the first edge of each clock after the resets are applied
  task automatic arm_checks();
    fork
      begin
        @(posedge clk);
        #1;
        control_armed = 1;
        data_armed = 1;
      end
      begin
        @(posedge cfg_clk);
        #1;
        ack_armed = 1;
        rdata_armed = 1;
      end
    join
  endtask

  task automatic expect_value(string what, logic [31:0] value, logic [31:0] expected);
    if (value === expected) begin
      passed++;
      $display("reset_x: %s is 0x%08h", what, value);
    end else begin
      failed++;
      $error("reset_x: %s is 0x%08h, expected 0x%08h", what, value, expected);
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    reg_write = 0;
    reg_addr = address;
    reg_req = 1;
    do @(negedge cfg_clk); while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req = 0;
    do @(negedge cfg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    reg_write = 1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    do @(negedge cfg_clk); while (reg_ack !== 1'b1);
    reg_req = 0;
    do @(negedge cfg_clk); while (reg_ack !== 1'b0);
  endtask

  // Count a phase as passed when no check failed in it
  task automatic close_phase(string what, int failed_before);
    if (failed == failed_before) begin
      passed++;
      $display("reset_x: %s: outputs known", what);
    end
  endtask

  logic [31:0] value;
  int failed_before;

  initial begin
    // Apply both resets after time 0, so that the asynchronous resets see an edge
    #1;
    rst_n = 0;
    cfg_rst_n = 0;
    $display("reset_x: both resets applied from an unknown state");
    failed_before = failed;
    arm_checks();
    repeat (8) @(posedge clk);
    close_phase("both resets", failed_before);

    // Release and use the register port
    failed_before = failed;
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (4) @(posedge cfg_clk);
    reg_read(8'h24, value);
    expect_value("ID", {value[31:8], 8'h00}, 32'h444D_5500);
    reg_write_word(8'h08, 32'h5A);
    reg_read(8'h08, value);
    expect_value("MARGIN after a write", value, 32'h5A);
    repeat (200) @(posedge clk);
    close_phase("after release", failed_before);

    // Core reset alone
    failed_before = failed;
    #2.3;
    rst_n = 0;
    repeat (6) @(posedge clk);
    #3.1;
    rst_n = 1;
    repeat (4) @(posedge cfg_clk);
    reg_read(8'h08, value);
    expect_value("MARGIN after rst_n", value, 32'h8);
    close_phase("rst_n alone", failed_before);

    // Front-end reset alone
    failed_before = failed;
    #5.2;
    cfg_rst_n = 0;
    repeat (3) @(posedge cfg_clk);
    #1;
    expect_value("reg_ack and reg_rdata in cfg_rst_n", {reg_rdata[31:1], reg_ack}, 32'h0);
    cfg_rst_n = 1;
    repeat (4) @(posedge cfg_clk);
    close_phase("cfg_rst_n alone", failed_before);

    // BIST mode is set while rst_n is asserted
    failed_before = failed;
    rst_n = 0;
    bist_mode = 1;
    repeat (6) @(posedge clk);
    #2.0;
    rst_n = 1;
    repeat (400) @(posedge clk);
    reg_read(8'h0C, value);
    expect_value("STATUS.BIST_FAIL while BIST runs", {31'b0, value[3]}, 32'h0);
    close_phase("BIST mode", failed_before);

    $display("reset_x: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

endmodule
