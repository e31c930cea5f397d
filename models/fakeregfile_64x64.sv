// ============================================================================
// fakeregfile_64x64.sv
// Simulation model of the 64x64 queue macro
// ============================================================================

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];
  logic [63:0] word;

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the row being written at the same edge is undefined in the macro, so it is
  // reported as an error and returns unknown data.
  always @(posedge rclk) begin
    if (ren_in) begin
      word = memory[raddr_in];
      if (sue_fault_pkg::fault_enable && sue_fault_pkg::aimed_at($sformatf("%m"))) begin
        word[sue_fault_pkg::fault_bit] = sue_fault_pkg::fault_value;
      end
      if (sue_fault_pkg::collision_check && wen_in && waddr_in == raddr_in) begin
        $error("same-edge read of row %0d being written in %m", raddr_in);
        word = 'x;
      end
      rdata_out <= word;
    end
  end

endmodule
