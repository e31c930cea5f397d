// ============================================================================
// sue_bank_adder.sv
// Two-stage FP32 or INT32 adder with type select
// ============================================================================

module sue_bank_adder (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        fp32,
  input  logic        enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic [31:0] fp32_result;
  logic [31:0] int32_result;

  sue_fp32_add u_fp32 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (clear | (enable & fp32)),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .result      (fp32_result)
  );

  sue_int32_add u_int32 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (clear | (enable & ~fp32)),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .result      (int32_result)
  );

  // the type changes only while the bank is idle
  assign result = fp32 ? fp32_result : int32_result;

endmodule
