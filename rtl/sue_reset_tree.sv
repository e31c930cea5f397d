// ============================================================================
// sue_reset_tree.sv
// Reset synchronizers and core reset distribution
// ============================================================================

module sue_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       west_rst_n,
  output logic       mid_rst_n,
  output logic [3:0] column_rst_n,
  output logic       reg_side_rst_n,
  output logic       port_rst_n
);

  logic core_sync_rst_n;

  // ---------------------------------------------------------------- synchronizers
  sue_reset_sync u_core_sync (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  sue_reset_sync u_reg_sync (
    .clk        (reg_clk),
    .raw_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reg_side_rst_n)
  );

  // The synchronizer's output itself closes the ingress and drain ports, so
  // that they close as the reset is asserted rather than an edge later.
  assign port_rst_n = core_sync_rst_n;

  // ---------------------------------------------------------------- region registers
  // Every region is one register from the synchronizer, so that the whole core
  // leaves reset in one cycle. The column copies also drive the banks' rst_n.
  always_ff @(posedge clk) begin
    west_rst_n   <= core_sync_rst_n;
    mid_rst_n    <= core_sync_rst_n;
    column_rst_n <= {4{core_sync_rst_n}};
  end

endmodule
