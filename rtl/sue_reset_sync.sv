// ============================================================================
// sue_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module sue_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan test the pin drives the reset directly, so that capture can control it.
  assign sync_rst_n = test_mode ? raw_rst_n : stage2;

endmodule
