// ============================================================================
// sue_reg_block.sv
// Register port and request side of the crossing
// ============================================================================

module sue_reg_block
  import sue_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_side_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        core_request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DONE,
    LOCAL
  } state_t;

  state_t state;
  logic   acknowledge_synced;
  logic   start_core;

  sue_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_synced)
  );

  // A core access starts only once the acknowledge of the previous one has
  // fallen, which also covers an access abandoned by reg_rst_n.
  assign start_core = reg_side_rst_n & (state == IDLE) & reg_req &
                      (reg_addr != 8'h00) & ~acknowledge_synced;

  // ---------------------------------------------------------------- held request
  // No reset: the core can still sample these after reg_rst_n has abandoned the
  // access, so they change only when a new access starts.
  always_ff @(posedge reg_clk) begin
    if (start_core) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------- handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      state        <= IDLE;
      core_request <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && reg_addr == 8'h00) begin
            state     <= LOCAL;
            reg_ack   <= 1'b1;
            reg_rdata <= ENGINE_ID;
          end else if (start_core) begin
            state        <= REQUEST;
            core_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            state        <= DONE;
            core_request <= 1'b0;
            reg_ack      <= 1'b1;
            reg_rdata    <= core_rdata;
          end
        end
        DONE: begin
          if (!acknowledge_synced && !reg_req) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          if (!reg_req) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
