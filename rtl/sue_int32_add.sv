// ============================================================================
// sue_int32_add.sv
// Two-stage INT32 adder, wrapping
// ============================================================================

module sue_int32_add (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic        stage_clk;
  logic [31:0] sum_q;

  sue_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // whole sum in the first stage, second stage passes it on
  always_ff @(posedge stage_clk) begin
    sum_q <= operand_a + operand_b;
  end

  assign result = sum_q;

endmodule
