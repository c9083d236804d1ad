// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LIMIT = 4096;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  logic cfg_rst_n = 1;
  logic stk_ready;
  logic dep_valid;
  logic [31:0] dep_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic bist_done;
  logic bist_fail;

  dmu dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .stk_valid(1'b0), .stk_ready(stk_ready), .stk_data(64'h0),
    .stk_camera(1'b0), .stk_reread(1'b0),
    .dep_valid(dep_valid), .dep_ready(1'b0), .dep_data(dep_data),
    .reg_req(1'b0), .reg_ack(reg_ack), .reg_write(1'b0), .reg_addr(8'h0),
    .reg_wdata(32'h0), .reg_rdata(reg_rdata),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .bist_mode(1'b0), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  // Shift at the tester's 25 MHz
  always #20 clk = ~clk;
  always #16.667 cfg_clk = ~cfg_clk;

  int passed = 0;
  int failed = 0;
  int length[CHAINS];

  function automatic void check(bit ok, string message);
    if (ok) begin
      passed++;
      $display("scan: %s", message);
    end else begin
      failed++;
      $error("scan: %s", message);
    end
  endfunction

  // Drive scan_in after the falling edge and read scan_out before the next rising edge
  task automatic shift(input logic [7:0] data, output logic [7:0] seen);
    @(negedge clk);
    scan_in = data;
    @(posedge clk);
    #5;
    seen = scan_out;
  endtask

  // Shift a pattern through every chain and compare it after the chain's length
  task automatic shift_pattern(string name, int period);
    logic [7:0] sent[$];
    logic [7:0] seen;
    int longest, errors[CHAINS];
    longest = 0;
    foreach (length[i]) if (length[i] > longest) longest = length[i];
    foreach (errors[i]) errors[i] = 0;
    for (int k = 0; k < 2 * longest + 4 * period; k++) begin
      logic [7:0] data;
      for (int i = 0; i < CHAINS; i++) data[i] = ((k + i) / period) % 2;
      sent.push_back(data);
      shift(data, seen);
      for (int i = 0; i < CHAINS; i++) begin
        logic expected;
        if (length[i] > 0 && k + 1 >= length[i]) begin
          expected = sent[k + 1 - length[i]][i];
          if (seen[i] !== expected) errors[i]++;
        end
      end
    end
    for (int i = 0; i < CHAINS; i++)
      check(errors[i] == 0, $sformatf("chain %0d, %s pattern: %0d wrong bits", i, name, errors[i]));
  endtask

  initial begin
    logic [7:0] seen;
    int flops, total, shortest, longest;
    if (!$value$plusargs("scan_flops=%d", flops)) flops = 0;
    $display("scan: shift mode, clk 40 ns, %0d scan flops in the netlist", flops);

    // Flush every chain with zeros
    repeat (LIMIT) shift(8'h00, seen);
    check(seen === 8'h00, $sformatf("chains flushed to zero, scan_out %b", seen));

    // Walk a one through each chain to measure its length
    foreach (length[i]) length[i] = 0;
    for (int k = 0; k < LIMIT; k++) begin
      shift((k == 0) ? 8'hFF : 8'h00, seen);
      for (int i = 0; i < CHAINS; i++)
        if (length[i] == 0 && seen[i] === 1'b1) length[i] = k + 1;
    end
    total = 0;
    shortest = LIMIT;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      check(length[i] > 0, $sformatf("chain %0d is %0d flops long", i, length[i]));
      total += length[i];
      if (length[i] < shortest) shortest = length[i];
      if (length[i] > longest) longest = length[i];
    end
    check(longest - shortest <= 1, $sformatf("chains balanced, %0d to %0d flops", shortest, longest));
    if (flops > 0) check(total == flops, $sformatf("chains hold %0d flops of %0d", total, flops));

    shift_pattern("alternating", 1);
    shift_pattern("pairs", 2);

    // Outside scan the outputs stay 0
    scan_mode = 0;
    scan_en = 0;
    begin
      bit quiet;
      quiet = 1;
      for (int k = 0; k < 200; k++) begin
        shift(8'(k * 37), seen);
        if (seen !== 8'h00) quiet = 0;
      end
      check(quiet, "scan_out stays 0 with scan_mode at 0");
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
