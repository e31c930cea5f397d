// ============================================================================
// fakeram_256x64.sv
// Simulation model of the 256x64 table macro
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];
  logic [63:0] word;

  // plain write, read data held until the next access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        word = memory[addr_in];
        if (sue_fault_pkg::fault_enable && sue_fault_pkg::aimed_at($sformatf("%m"))) begin
          word[sue_fault_pkg::fault_bit] = sue_fault_pkg::fault_value;
        end
        rd_out <= word;
      end
    end
  end

endmodule
