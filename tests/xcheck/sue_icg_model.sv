// ============================================================================
// sue_icg_model.sv
// Simulation model of the kit's clock-gate cell
// ============================================================================

// The project's own model of ICGx2_ASAP7_75t_L for RTL simulation in Icarus, which cannot
// read the kit's cell library. The enable latch is transparent while CLK is low.
module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic state0;

  always @(edge CLK or edge ENA or edge SE) begin
    if (!CLK) state0 <= ENA | SE;
  end

  assign GCLK = CLK & state0;

endmodule
