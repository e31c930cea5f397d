// ============================================================================
// sue_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module sue_xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         ing_valid;
  wire          ing_ready;
  logic [511:0] ing_data;
  wire          drn_valid;
  logic         drn_ready;
  wire  [255:0] drn_data;
  wire          drn_last;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire  [31:0]  reg_rdata;
  wire          reg_ack;
  logic         test_mode;
  logic         scan_en;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;
  logic         mbist_start;
  wire          mbist_done;
  wire          mbist_fail;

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ---------------------------------------------------------------- clocks
  initial begin
    clk = 1'b0;
    forever #0.588 clk = !clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #2.0 reg_clk = !reg_clk;
  end

  // ---------------------------------------------------------------- checks
  // Armed once both resets have been held for their minimum length.
  bit armed;
  int unknown_count;

  function automatic void check_outputs(input string where);
    logic [22:0] control;
    control = {ing_ready, drn_valid, drn_last, reg_ack, mbist_done, mbist_fail, scan_out};
    if ($isunknown(control)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("unknown control output at %0.3f ns (%s): ing_ready %b drn_valid %b drn_last %b reg_ack %b mbist_done %b mbist_fail %b scan_out %b",
                 $realtime, where, ing_ready, drn_valid, drn_last, reg_ack, mbist_done, mbist_fail, scan_out);
      end
    end
  endfunction

  always @(posedge clk) if (armed) check_outputs("clk");
  always @(posedge reg_clk) if (armed) check_outputs("reg_clk");

  // ---------------------------------------------------------------- register access
  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(posedge reg_clk);
      #1.0;
      waited++;
    end
    value = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 800) begin
      @(posedge reg_clk);
      #1.0;
      waited++;
    end
    if (waited >= 400) begin
      $display("register access to %02h did not complete", address);
      unknown_count++;
    end
  endtask

  // ---------------------------------------------------------------- run
  initial begin
    logic [31:0] value;
    int waited;

    armed = 1'b0;
    unknown_count = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    drn_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;

    // both resets for their minimum length, then outputs must be known
    repeat (16) @(posedge clk);
    repeat (4) @(posedge reg_clk);
    #0.3;
    armed = 1'b1;
    if ($test$plusargs("inject_unknown")) force ing_ready = 1'bx;
    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // idle, then a few beats, a register read and a short wait
    repeat (100) @(posedge clk);
    #0.3;
    for (int t = 0; t < 16; t++) begin
      for (int k = 0; k < 8; k++) begin
        ing_data[64 * k +: 32] = 32'(t * 8 + k);
        ing_data[64 * k + 32 +: 32] = 32'h3F80_0000;
      end
      ing_valid = 1'b1;
      waited = 0;
      @(posedge clk);
      while (ing_ready !== 1'b1 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      #0.3;
    end
    ing_valid = 1'b0;
    reg_read(8'h01, value);
    if (value !== 32'h0000_0001) begin
      $display("CONTROL reads %h", value);
      unknown_count++;
    end
    repeat (200) @(posedge clk);

    if (unknown_count == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d samples with an unknown control output", unknown_count);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
