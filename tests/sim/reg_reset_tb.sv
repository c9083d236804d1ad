// Register port reset test

`timescale 1ns/1ps

module reg_reset_tb;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n;
  logic cfg_rst_n;
  logic core_rst_n;
  logic scan_mode = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_wr;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] reg_rd_data;

  dmu_reset_sync u_core_reset_sync (
    .clk(clk), .scan_mode(scan_mode), .raw_rst_n(rst_n), .sync_rst_n(core_rst_n)
  );

  dmu_reg_port dut (
    .clk(clk), .core_rst_n(core_rst_n), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .scan_mode(scan_mode), .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_wr(reg_wr),
    .access_addr(access_addr), .access_wdata(access_wdata), .reg_rd_data(reg_rd_data)
  );

  // Core register file
  logic [31:0] registers [256];

  assign reg_rd_data = registers[access_addr];

  always @(posedge clk) begin
    if (reg_wr === 1'b1) registers[access_addr] <= access_wdata;
  end

  // Errors by check
  typedef enum int {LAUNCH, CORE_ACCESS, RESET_OUTPUTS, HANDSHAKE, ANSWER} check_t;

  localparam int SHOWN_ERRORS = 8;
  int cases = 0;
  int errors = 0;
  int check_errors[5];
  string step = "first accesses";

  function automatic void fail(check_t check, string message);
    errors++;
    check_errors[check]++;
    if (errors <= SHOWN_ERRORS) $error("reg_reset: %t, %s: %s", $realtime, step, message);
    if (errors == SHOWN_ERRORS + 1) $display("reg_reset: further errors are counted only");
  endfunction

  // Accesses as the host issues them
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
  } access_t;

  bit issued[access_t];

  function automatic access_t random_access();
    access_t access;
    access.write = $urandom_range(0, 3) != 0;
    access.addr = 8'($urandom);
    access.data = $urandom;
    return access;
  endfunction

  function automatic string describe(access_t access);
    return $sformatf("%s 0x%02h data 0x%08h", access.write ? "write" : "read", access.addr, access.data);
  endfunction

  // Put an access on the pins and keep it as issued
  task automatic present(access_t access);
    reg_write = access.write;
    reg_addr = access.addr;
    reg_wdata = access.data;
    issued[access] = 1;
  endtask

  // Check every access that reaches the core
  int core_accesses = 0;
  access_t core_access;
  realtime core_time;

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && dut.strobe === 1'b1) begin
      core_access = {reg_wr, access_addr, access_wdata};
      core_accesses++;
      core_time = $realtime;
      if ($isunknown(core_access))
        fail(CORE_ACCESS, $sformatf("core access has unknown bits: %b", core_access));
      else if (!issued.exists(core_access))
        fail(CORE_ACCESS, $sformatf("core access %s matches no access of the host", describe(core_access)));
    end
  end

  // Check that launch keeps its value from just after one port clock edge to the next
  // The sample waits 10 ps so that the updates of the edge itself have settled.
  localparam realtime SETTLE = 0.01;
  bit launch_armed = 0;
  bit launch_window = 0;
  logic launch_sampled;

  always @(posedge dut.port_clk) begin
    launch_window = 0;
    #SETTLE;
    launch_sampled = dut.launch;
    launch_window = launch_armed;
  end

  always @(dut.launch) begin
    if (launch_window && dut.launch !== launch_sampled)
      fail(LAUNCH, $sformatf("launch changed from %b to %b between port clock edges (cfg_rst_n %b)",
                             launch_sampled, dut.launch, cfg_rst_n));
  end

  // Check that reg_ack and reg_rdata read 0 during cfg_rst_n
  bit reset_check_armed = 0;

  always @(negedge cfg_rst_n or posedge cfg_clk or negedge cfg_clk) begin
    #SETTLE;
    if (reset_check_armed && cfg_rst_n === 1'b0 && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail(RESET_OUTPUTS, $sformatf("reg_ack %b and reg_rdata 0x%08h during cfg_rst_n", reg_ack, reg_rdata));
  end

  // Host handshake
  localparam int WAIT_CYCLES = 100;

  task automatic wait_ack(logic value, access_t access, output bit seen);
    int cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== value && cycles < WAIT_CYCLES);
    seen = reg_ack === value;
    if (!seen)
      fail(HANDSHAKE, $sformatf("reg_ack not %b after %0d cycles for %s", value, WAIT_CYCLES, describe(access)));
  endtask

  task automatic wait_launch(access_t access, output bit seen);
    int edges = 0;
    do begin
      @(posedge dut.port_clk);
      #SETTLE;
      edges++;
    end while (dut.launch !== 1'b1 && edges < WAIT_CYCLES);
    seen = dut.launch === 1'b1;
    if (!seen) fail(HANDSHAKE, $sformatf("no launch after %0d cycles for %s", WAIT_CYCLES, describe(access)));
  endtask

  // Check that the core saw exactly this access after a given time, and the read data
  task automatic check_answer(access_t access, realtime after, string what);
    if (core_time <= after || core_access !== access)
      fail(ANSWER, $sformatf("%s %s acknowledged, but the last core access was %s at %t", what,
                             describe(access), describe(core_access), core_time));
    else if (!access.write && reg_rdata !== registers[access.addr])
      fail(ANSWER, $sformatf("%s %s read 0x%08h, register holds 0x%08h", what, describe(access), reg_rdata,
                             registers[access.addr]));
  endtask

  // Run one whole access
  task automatic host_access(access_t access);
    realtime start;
    bit seen;
    @(negedge cfg_clk);
    present(access);
    reg_req = 1;
    start = $realtime;
    wait_ack(1, access, seen);
    if (seen) check_answer(access, start, "access");
    reg_req = 0;
    wait_ack(0, access, seen);
  endtask

  // Write and read back one register, then read another
  task automatic normal_accesses();
    access_t access = random_access();
    access.write = 1;
    host_access(access);
    access.write = 0;
    access.data = $urandom;
    host_access(access);
    access = random_access();
    access.write = 0;
    host_access(access);
  endtask

  // Reset cases
  typedef enum int {BEFORE_LAUNCH, CROSSING, AFTER_ACK} point_t;

  int point_cases[3];
  int held_cases = 0;

  task automatic reset_case(point_t point);
    access_t access = random_access();
    bit hold = 1'($urandom_range(0, 1));
    int width = $urandom_range(33_333, 166_665);
    int offset = $urandom_range(10, 33_300);
    int drop;
    realtime release_time;
    bit seen;

    // Raise a request and find the edge after which it launches
    step = $sformatf("case %0d, %s, %s, %s", cases + 1, point.name(), hold ? "held" : "dropped", describe(access));
    @(negedge cfg_clk);
    present(access);
    reg_req = 1;
    wait_launch(access, seen);

    // Move to the chosen point of the access
    case (point)
      CROSSING: begin
        repeat ($urandom_range(1, 3)) @(posedge dut.port_clk);
        #SETTLE;
      end
      AFTER_ACK: begin
        wait_ack(1, access, seen);
        #($urandom_range(0, 33_000) * 1ps);
        access = random_access();
        present(access);
        repeat ($urandom_range(1, 3)) @(posedge dut.port_clk);
        #SETTLE;
      end
      default: ;
    endcase

    // Assert cfg_rst_n for one to five cycles, lowering reg_req during it unless held
    #(offset * 1ps);
    cfg_rst_n = 0;
    if (hold) begin
      #(width * 1ps);
    end else begin
      drop = $urandom_range(0, width);
      #(drop * 1ps);
      reg_req = 0;
      #((width - drop) * 1ps);
    end
    cfg_rst_n = 1;
    release_time = $realtime;

    // Expect a held request to be taken again, and a dropped one never to be acknowledged
    if (hold) begin
      wait_ack(1, access, seen);
      if (seen) check_answer(access, release_time, "held");
      reg_req = 0;
      wait_ack(0, access, seen);
      held_cases++;
    end else begin
      repeat ($urandom_range(0, 3)) begin
        @(negedge cfg_clk);
        if (reg_ack !== 1'b0) fail(HANDSHAKE, $sformatf("reg_ack for the dropped %s", describe(access)));
      end
    end

    point_cases[point]++;
    cases++;
    step = $sformatf("accesses after case %0d", cases);
  endtask

  int unsigned seed;
  int total_cases;
  realtime clk_phase;
  process main_process;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%d", total_cases)) total_cases = 600;
    main_process = process::self();
    main_process.srandom(seed);
    $display("reg_reset: seed %0d, %0d cases", seed, total_cases);

    // Start the clocks at 33.333 ns and 8.333 ns, whose phase then walks by 1 ps a cfg_clk cycle
    clk_phase = $urandom_range(0, 8_332) * 1ps;
    fork
      forever begin
        #16.666 cfg_clk = 1;
        #16.667 cfg_clk = 0;
      end
      begin
        #clk_phase;
        forever begin
          #4.166 clk = 1;
          #4.167 clk = 0;
        end
      end
    join_none

    foreach (registers[i]) registers[i] = $urandom;

    // Apply both resets after time 0, so that the asynchronous resets see an edge
    #1;
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (4) @(posedge cfg_clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (4) @(posedge cfg_clk);

    // Run normal accesses with the checks armed
    launch_armed = 1;
    reset_check_armed = 1;
    repeat (4) normal_accesses();
    $display("reg_reset: normal accesses done, %0d errors", errors);

    // Run the reset cases, each followed by normal accesses
    while (cases < total_cases) begin
      reset_case(point_t'(cases % 3));
      repeat ($urandom_range(0, 2)) @(negedge cfg_clk);
      normal_accesses();
      if (cases % 100 == 0) $display("reg_reset: %0d cases at %t, %0d errors", cases, $realtime, errors);
    end

    $display("reg_reset: %0d before launch, %0d crossing, %0d after the acknowledge, %0d held through the reset",
             point_cases[BEFORE_LAUNCH], point_cases[CROSSING], point_cases[AFTER_ACK], held_cases);
    $display("reg_reset: errors by check: launch %0d, core access %0d, outputs in reset %0d, handshake %0d, answer %0d",
             check_errors[LAUNCH], check_errors[CORE_ACCESS], check_errors[RESET_OUTPUTS], check_errors[HANDSHAKE],
             check_errors[ANSWER]);
    $display("reg_reset: %0d cases, %0d errors", cases, errors);
    $finish;
  end

endmodule
