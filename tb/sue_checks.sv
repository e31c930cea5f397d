// ============================================================================
// sue_checks.sv
// Checkers bound into clock gates, table macros and banks
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Clock gate activity
// ----------------------------------------------------------------------------

// Every clock gate must stay closed through the idle window, because the idle
// power target rests on it. A gate held open by a stuck enable changes no
// output, so this is where it shows.
module sue_gate_activity (
  input logic GCLK
);

  string path;

  initial path = $sformatf("%m");

  always @(posedge GCLK) begin
    if (sue_check_pkg::idle_window) sue_check_pkg::gate_pulse(path);
  end

endmodule

// ----------------------------------------------------------------------------
// Table macro writes
// ----------------------------------------------------------------------------

// The macro's clock is gated by its enable, so every edge here is an access.
module sue_table_activity (
  input logic clk,
  input logic we_in
);

  string path;

  initial path = $sformatf("%m");

  always @(posedge clk) begin
    if (we_in) sue_check_pkg::table_write(path);
  end

endmodule

// ----------------------------------------------------------------------------
// Bank boundary
// ----------------------------------------------------------------------------

// Uses the bank's ports alone, which every view of the bank keeps.
module sue_bank_boundary (
  input logic       clk,
  input logic       rst_n,
  input logic       in_credit,
  input logic       cmd_idle,
  input logic       cmd_hit,
  input logic       out_valid,
  input logic       bist_active,
  input logic [4:0] bist_fail
);

  localparam int BIST_TAIL = 8;

  string   path;
  int      bank;
  bit      armed;
  logic    [1:0] reset_seen;
  int      bist_quiet;
  logic    [4:0] fail_before;
  logic    idle_at_edge;
  realtime edge_time;

  initial begin
    path = $sformatf("%m");
    bank = sue_check_pkg::bank_of_path(path);
    armed = 1'b0;
    reset_seen = 2'b11;
    bist_quiet = 0;
    fail_before = '0;
    idle_at_edge = 1'b0;
    edge_time = -1.0;
  end

  // Nothing is judged before the first reset has acted, because a random start
  // state can hold any value.
  always @(posedge clk) begin
    // Outputs at their reset values from the second edge at which rst_n is low: the bank
    // registers its reset pin, then clears at the next edge.
    if (reset_seen == 2'b00 && (in_credit || cmd_idle || cmd_hit || out_valid || bist_fail != '0)) begin
      sue_check_pkg::report($sformatf("bank %0d: output not at its reset value under reset (credit %b, idle %b, hit %b, out_valid %b, bist_fail %b)",
                                      bank, in_credit, cmd_idle, cmd_hit, out_valid, bist_fail));
    end

    // BIST fail bits rise only from compares of a BIST run
    if (armed && reset_seen[0] && bist_quiet > BIST_TAIL && (bist_fail & ~fail_before) != '0) begin
      sue_check_pkg::report($sformatf("bank %0d: BIST fail bits %b rose outside BIST", bank, bist_fail & ~fail_before));
    end

    idle_at_edge = armed && cmd_idle && reset_seen[0] && bist_quiet > BIST_TAIL;
    if (reset_seen == 2'b00) armed = 1'b1;
    edge_time = $realtime;
    reset_seen = {reset_seen[0], rst_n};
    bist_quiet = bist_active ? 0 : bist_quiet + 1;
    fail_before = bist_fail;
  end

  // The idle flag stays low until the last table write is done. Macro edges of this cycle
  // are recorded by the time the clock falls.
  always @(negedge clk) begin
    if (idle_at_edge && bank >= 0 && sue_check_pkg::last_table_write[bank] == edge_time) begin
      sue_check_pkg::report($sformatf("bank %0d: table written while its idle flag was high", bank));
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L sue_gate_activity u_gate_activity (.GCLK(GCLK));

bind fakeram_256x64 sue_table_activity u_table_activity (.clk(clk), .we_in(we_in));

bind sue_bank sue_bank_boundary u_bank_boundary (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_credit   (in_credit),
  .cmd_idle    (cmd_idle),
  .cmd_hit     (cmd_hit),
  .out_valid   (out_valid),
  .bist_active (bist_active),
  .bist_fail   (bist_fail)
);
