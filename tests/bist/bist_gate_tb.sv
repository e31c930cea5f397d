// ============================================================================
// bist_gate_tb.sv
// Memory BIST testbench for the final netlists
// ============================================================================

`timescale 1ps / 1ps

module bist_gate_tb;

  import sue_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CLK_PERIOD   = 1176;
  localparam int REG_PERIOD   = 4000;
  localparam int REG_PHASE    = 370;
  localparam int CORE_SLOT    = CLK_PERIOD / 4;
  localparam int REG_SAMPLE   = 500;
  localparam int REG_DRIVE    = 1000;
  localparam int REG_TIMEOUT  = 64;
  localparam int OPEN_LIMIT   = 16;
  localparam int RUN_LIMIT    = 20000;
  localparam int WATCHDOG     = 200000;
  localparam int ERROR_LIMIT  = 12;
  localparam int MACROS       = 5 * BANK_COUNT;
  localparam int OPERATIONS   = 256 + 4 * 512 + 256;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [511:0] ing_data = '0;
  logic         drn_valid;
  logic         drn_ready = 1'b1;
  logic [255:0] drn_data;
  logic         drn_last;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [16:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  sue_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .drn_valid   (drn_valid),
    .drn_ready   (drn_ready),
    .drn_data    (drn_data),
    .drn_last    (drn_last),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string  test_name;
  int     error_count = 0;
  longint cycle = 0;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BIST PASS");
    else $display("BIST FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(input string text);
    error_count++;
    $display("error: %s: %s (cycle %0d)", test_name, text, cycle);
    if (error_count >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic string macro_name(input int number);
    if (number % 5 == 4) return $sformatf("bank %0d queue", number / 5);
    return $sformatf("bank %0d table %0d", number / 5, number % 5);
  endfunction

  function automatic logic [MACROS-1:0] macro_bit(input int number);
    logic [MACROS-1:0] bits;
    bits = '0;
    bits[number] = 1'b1;
    return bits;
  endfunction

  function automatic string macro_list(input logic [MACROS-1:0] bits);
    string text;
    text = "none";
    for (int number = 0; number < MACROS; number++) begin
      if (!bits[number]) continue;
      if (text == "none") text = macro_name(number);
      else text = {text, ", ", macro_name(number)};
    end
    return text;
  endfunction

  // ==========================================================================
  // Core clock slot
  // ==========================================================================

  // Outputs are read a quarter period after each rising clk edge. A level seen in slot N
  // was launched at edge N.

  event   slot_done;
  bit     started = 1'b0;
  bit     seen_ready = 1'b0;
  bit     seen_done = 1'b0;
  bit     seen_fail = 1'b0;
  longint closed_cycle = 0;
  longint opened_cycle = 0;
  longint done_cycle = 0;
  longint done_rises = 0;

  bit     drain_expected = 1'b0;
  int     drain_beat = 0;
  int     drain_nonzero = 0;

  function automatic void on_drain_beat();
    if (!drain_expected) begin
      fail("drn_valid without a drain command");
      return;
    end
    if (drn_data != '0) begin
      drain_nonzero++;
      if (drain_nonzero <= 4) fail($sformatf("drain beat %0d reads %064h", drain_beat, drn_data));
    end
    if (drn_last != (drain_beat == DRAIN_BEATS - 1)) fail($sformatf("drn_last %0d on drain beat %0d", drn_last, drain_beat));
    drain_beat++;
    if (drain_beat == DRAIN_BEATS) drain_expected = 1'b0;
  endfunction

  function automatic void core_slot();
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: test still running after %0d cycles", WATCHDOG));
      finish_run();
    end
    if (!started) return;
    if (mbist_done && seen_done && mbist_fail != seen_fail) fail("mbist_fail changed while mbist_done was high");
    if (seen_ready && !ing_ready) closed_cycle = cycle;
    if (!seen_ready && ing_ready) opened_cycle = cycle;
    if (mbist_done && !seen_done) begin
      done_rises++;
      done_cycle = cycle;
    end
    if (drn_valid) on_drain_beat();
    seen_ready = ing_ready;
    seen_done = mbist_done;
    seen_fail = mbist_fail;
  endfunction

  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  always @(posedge clk) begin
    #(CORE_SLOT);
    cycle++;
    core_slot();
    -> slot_done;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(slot_done);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Four-phase access: reg_req rises, reg_ack rises, reg_req falls, reg_ack falls. Requests
  // change a little after a reg_clk edge and reg_ack is read a little after one.
  longint request_cycle = 0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited;
    value = '0;
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_req = 1'b1;
    request_cycle = cycle;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    waited = 0;
    do begin
      @(posedge reg_clk);
      #(REG_SAMPLE);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for the access (write %0d) of address %02h",
                       REG_TIMEOUT, write, address));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;

    #(REG_DRIVE - REG_SAMPLE);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(REG_SAMPLE);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the access of address %02h", address));
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'd0, value);
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic start_engine();
    wait_cycles(24);
    rst_n = 1'b1;
    started = 1'b1;
    seen_ready = ing_ready;
    seen_done = mbist_done;
    seen_fail = mbist_fail;
    @(posedge reg_clk);
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 1'b1;
    sue_fault_pkg::collision_check = 1'b1;
    for (int waited = 0; ing_ready !== 1'b1; waited++) begin
      if (waited > OPEN_LIMIT) begin
        fail($sformatf("ing_ready low %0d cycles after the core reset", waited));
        return;
      end
      @(slot_done);
    end
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail high after the core reset");
  endtask

  // Stuck-at fault on one bit of the read data of one macro.
  task automatic inject(input int number, input int bit_number, input bit value);
    if (number % 5 == 4) sue_fault_pkg::fault_path = $sformatf("u_bank%0d.u_queue_ram.", number / 5);
    else sue_fault_pkg::fault_path = $sformatf("u_bank%0d.u_table_ram%0d.", number / 5, number % 5);
    sue_fault_pkg::fault_bit = bit_number;
    sue_fault_pkg::fault_value = value;
    sue_fault_pkg::fault_enable = !$test$plusargs("mask_fault");
    $display("fault: stuck-at-%0d on read bit %0d of %s (path %s), enable %0d", value, bit_number,
             macro_name(number), sue_fault_pkg::fault_path, sue_fault_pkg::fault_enable);
  endtask

  task automatic remove_fault();
    sue_fault_pkg::fault_enable = 1'b0;
    sue_fault_pkg::fault_path = "";
  endtask

  // One BIST run from the pin or the COMMAND register, with its results checked at the pins
  // and the registers. The figures are counted in clk edges: from the start (the pin's
  // rising edge or reg_req of the write), and from the edge that accepted the command
  // (one before ing_ready falls) to the edges where mbist_done rises and ingress reopens.
  task automatic run_bist(input string name, input bit from_pin, input logic [MACROS-1:0] expected);
    longint rises;
    longint trigger;
    longint accepted;
    logic [31:0] status;
    logic [31:0] low_bits;
    logic [31:0] high_bits;
    logic [31:0] command;
    logic [MACROS-1:0] reported;
    int waited;
    string start_name;

    start_name = "register";
    if (from_pin) start_name = "pin";

    rises = done_rises;
    closed_cycle = 0;
    opened_cycle = 0;
    @(slot_done);
    trigger = cycle;
    if (from_pin) begin
      mbist_start = 1'b1;
      wait_cycles(6);
      mbist_start = 1'b0;
    end else begin
      register_write(REG_COMMAND, CMD_BIST);
      trigger = request_cycle;
      register_read(REG_COMMAND, command);
      if (command != CMD_BIST) fail($sformatf("%s: COMMAND reads %0d during the run", name, command));
      register_read(REG_STATUS, status);
      if (!status[STATUS_BUSY] || status[STATUS_INGRESS] || status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL]) begin
        fail($sformatf("%s: STATUS %08h during the run", name, status));
      end
    end

    // mbist_done falls at the start and rises at the end
    waited = 0;
    while (done_rises == rises) begin
      @(slot_done);
      if (++waited > RUN_LIMIT) begin
        fail($sformatf("%s: mbist_done did not rise within %0d cycles", name, RUN_LIMIT));
        return;
      end
    end
    waited = 0;
    while (opened_cycle <= done_cycle) begin
      @(slot_done);
      if (++waited > RUN_LIMIT) begin
        fail($sformatf("%s: ingress did not reopen", name));
        return;
      end
    end
    if (closed_cycle == 0 || closed_cycle > done_cycle) begin
      fail($sformatf("%s: ingress did not close before mbist_done rose", name));
      return;
    end
    accepted = closed_cycle - 1;
    if (done_rises != rises + 1) fail($sformatf("%s: mbist_done rose %0d times", name, done_rises - rises));
    if (done_cycle - accepted < OPERATIONS) begin
      fail($sformatf("%s: mbist_done rose %0d cycles after the start, too soon for %0d operations", name,
                     done_cycle - accepted, OPERATIONS));
    end

    // results
    register_read(REG_STATUS, status);
    register_read(REG_BIST_FAIL_LO, low_bits);
    register_read(REG_BIST_FAIL_HI, high_bits);
    register_read(REG_COMMAND, command);
    reported = {high_bits[MACROS-33:0], low_bits};
    if (mbist_done !== 1'b1) fail($sformatf("%s: mbist_done low after the run", name));
    if (mbist_fail !== (expected != '0)) fail($sformatf("%s: mbist_fail %b", name, mbist_fail));
    if (status[STATUS_BUSY] || status[STATUS_REFUSED] || !status[STATUS_INGRESS] || !status[STATUS_BIST_DONE] ||
        status[STATUS_BIST_FAIL] != (expected != '0)) begin
      fail($sformatf("%s: STATUS %08h after the run", name, status));
    end
    if (high_bits[31:MACROS-32] != '0) fail($sformatf("%s: BIST_FAIL_HI reads %08h", name, high_bits));
    if (command != CMD_NONE) fail($sformatf("%s: COMMAND reads %0d after the run", name, command));
    if (reported != expected) begin
      fail($sformatf("%s: failing macros reported: %s; expected: %s", name, macro_list(reported), macro_list(expected)));
    end
    $display("RUN %s start %s from_start %0d from_accept %0d closed %0d fail_bits %010h reported %s", name,
             start_name, done_cycle - trigger, done_cycle - accepted,
             opened_cycle - closed_cycle, reported, macro_list(reported));
  endtask

  // DRAIN after BIST: every row of every macro must read zero.
  task automatic drain_zero(input string name);
    logic [31:0] status;
    int waited;
    drain_expected = 1'b1;
    drain_beat = 0;
    drain_nonzero = 0;
    register_write(REG_COMMAND, CMD_DRAIN);
    waited = 0;
    while (drain_expected) begin
      @(slot_done);
      if (++waited > RUN_LIMIT) begin
        fail($sformatf("%s: %0d of %0d drain beats", name, drain_beat, DRAIN_BEATS));
        drain_expected = 1'b0;
        return;
      end
    end
    for (waited = 0; waited < 16; waited++) begin
      register_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) break;
    end
    if (status[STATUS_BUSY]) fail($sformatf("%s: BUSY after the drain", name));
    if (drain_nonzero != 0) fail($sformatf("%s: %0d drain beats not zero", name, drain_nonzero));
    $display("DRAIN %s beats %0d nonzero %0d", name, drain_beat, drain_nonzero);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // BIST from the register port and from the pin, then the table read back
  task automatic test_clean();
    start_engine();
    run_bist("register", 1'b0, '0);
    run_bist("pin", 1'b1, '0);
    drain_zero("after BIST");
  endtask

  // A table fault from the pin, a queue fault from the register port, then none. With
  // +mask_fault the faults are not applied and the run must fail.
  task automatic test_fault();
    int table_macro;
    int queue_macro;
    table_macro = 5 * 5 + 2;
    queue_macro = 5 * 2 + 4;
    start_engine();
    inject(table_macro, 37, 1'b1);
    run_bist("table_fault", 1'b1, macro_bit(table_macro));
    inject(queue_macro, 5, 1'b0);
    run_bist("queue_fault", 1'b0, macro_bit(queue_macro));
    remove_fault();
    run_bist("no_fault", 1'b0, '0);
  endtask

  // One stuck-at bit in each macro in turn, both polarities and both starts.
  task automatic test_every_macro();
    start_engine();
    for (int number = 0; number < MACROS; number++) begin
      inject(number, (number * 13 + 7) % 64, number[0]);
      run_bist($sformatf("macro_%0d", number), number[1], macro_bit(number));
    end
    remove_fault();
    run_bist("no_fault", 1'b1, '0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "clean";
    $display("test %s, clk %0d ps, reg_clk %0d ps from %0d ps", test_name, CLK_PERIOD, REG_PERIOD, REG_PHASE);
    sue_fault_pkg::fault_enable = 1'b0;
    sue_fault_pkg::collision_check = 1'b0;

    case (test_name)
      "clean":       test_clean();
      "fault":       test_fault();
      "every_macro": test_every_macro();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
