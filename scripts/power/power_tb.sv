// Activity window for power

`timescale 1ns/1ps

module power_tb;

  dmu_tb bench ();

  // Count the window in clk cycles from the first result
  int window_cycles = 40000;
  string dump_file = "activity.vcd";
  longint cycle = 0;
  bit started = 0;
  bit ended = 0;

  initial begin
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("dump_file=%s", dump_file));
  end

  // Open the window at the first result, when the matcher pipeline is full
  always @(posedge bench.clk) begin
    if (!started && bench.dep_valid === 1'b1 && bench.dep_ready === 1'b1) begin
      started <= 1;
      $display("power: window opens at %0d ps", longint'($realtime * 1000.0));
      // Dump the nets of the flat netlist alone, not the ports inside each cell model
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
    end
    if (started && !ended) begin
      cycle <= cycle + 1;
      if (cycle == window_cycles) begin
        ended <= 1;
        $dumpoff;
        $display("power: window closes at %0d ps after %0d cycles", longint'($realtime * 1000.0), window_cycles);
      end
    end
  end

  final if (!ended) $display("power: FAIL window of %0d cycles not completed", window_cycles);

endmodule
