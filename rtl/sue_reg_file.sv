// ============================================================================
// sue_reg_file.sv
// Core register file and acknowledge side of the crossing
// ============================================================================

module sue_reg_file
  import sue_pkg::*;
(
  input  logic        clk,
  input  logic        west_rst_n,

  input  logic        core_request,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        core_acknowledge,
  output logic [31:0] core_rdata,

  input  logic        busy,
  input  logic [2:0]  running,
  input  logic        open,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [39:0] bist_fail_bits,
  input  logic [3:0]  accepted_increment,
  input  logic [3:0]  dropped_increment,
  input  logic [3:0]  hits_increment,

  output logic        command_valid,
  output logic [2:0]  command_code,
  output logic        type_fp32,
  output logic        clear_on_drain
);

  localparam logic [7:0] ADDR_CONTROL  = 8'h01;
  localparam logic [7:0] ADDR_COMMAND  = 8'h02;
  localparam logic [7:0] ADDR_STATUS   = 8'h03;
  localparam logic [7:0] ADDR_DROPPED  = 8'h04;
  localparam logic [7:0] ADDR_ACCEPTED = 8'h05;
  localparam logic [7:0] ADDR_HITS     = 8'h06;
  localparam logic [7:0] ADDR_FAIL_LO  = 8'h07;
  localparam logic [7:0] ADDR_FAIL_HI  = 8'h08;

  logic        request_synced;
  logic        access;
  logic        write_control;
  logic        write_command;
  logic        write_status;
  logic        write_dropped;
  logic        write_accepted;
  logic        write_hits;
  logic        code_valid;
  logic        type_change;
  logic        refuse;
  logic        control_fp32;
  logic        refused;
  logic [31:0] dropped;
  logic [31:0] accepted;
  logic [31:0] hits;
  logic [31:0] read_value;

  // ---------------------------------------------------------------- crossing
  sue_sync u_request_sync (
    .clk      (clk),
    .data_in  (core_request),
    .data_out (request_synced)
  );

  // Performed once for each rising request; the request fields are stable
  // from before the request rose until the acknowledge has been seen.
  assign access = west_rst_n & request_synced & ~core_acknowledge;

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      core_acknowledge <= 1'b0;
    end else if (access) begin
      core_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      core_acknowledge <= 1'b0;
    end
  end

  // No reset: a core reset between the access and its acknowledge must not
  // replace the read data that the register side is about to take.
  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------- decode
  assign write_control  = access & request_write & (request_addr == ADDR_CONTROL);
  assign write_command  = access & request_write & (request_addr == ADDR_COMMAND);
  assign write_status   = access & request_write & (request_addr == ADDR_STATUS);
  assign write_dropped  = access & request_write & (request_addr == ADDR_DROPPED);
  assign write_accepted = access & request_write & (request_addr == ADDR_ACCEPTED);
  assign write_hits     = access & request_write & (request_addr == ADDR_HITS);
  assign code_valid     = (request_wdata >= 32'd1) & (request_wdata <= 32'd4);
  assign type_change    = request_wdata[0] != control_fp32;
  assign refuse         = (write_command & (busy | ~code_valid)) | (write_control & busy);

  // A change of data type is a command of its own.
  assign command_valid  = ~busy & ((write_command & code_valid) | (write_control & type_change));
  assign command_code   = write_control ? 3'd5 : request_wdata[2:0];
  assign type_fp32      = request_wdata[0];

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      control_fp32   <= 1'b1;
      clear_on_drain <= 1'b0;
      refused        <= 1'b0;
    end else begin
      if (write_control && !busy) begin
        control_fp32   <= request_wdata[0];
        clear_on_drain <= request_wdata[1];
      end
      if (refuse) begin
        refused <= 1'b1;
      end else if (write_status && request_wdata[1]) begin
        refused <= 1'b0;
      end
    end
  end

  // Counts arriving in the cycle of a clearing write are kept.
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      dropped  <= 32'd0;
      accepted <= 32'd0;
      hits     <= 32'd0;
    end else begin
      dropped  <= (write_dropped  ? 32'd0 : dropped)  + 32'(dropped_increment);
      accepted <= (write_accepted ? 32'd0 : accepted) + 32'(accepted_increment);
      hits     <= (write_hits     ? 32'd0 : hits)     + 32'(hits_increment);
    end
  end

  // ---------------------------------------------------------------- read
  always_comb begin
    case (request_addr)
      ADDR_CONTROL:  read_value = {30'd0, clear_on_drain, control_fp32};
      ADDR_COMMAND:  read_value = {29'd0, running};
      ADDR_STATUS:   read_value = {27'd0, bist_fail, bist_done, open, refused, busy};
      ADDR_DROPPED:  read_value = dropped;
      ADDR_ACCEPTED: read_value = accepted;
      ADDR_HITS:     read_value = hits;
      ADDR_FAIL_LO:  read_value = bist_fail_bits[31:0];
      ADDR_FAIL_HI:  read_value = {24'd0, bist_fail_bits[39:32]};
      default:       read_value = 32'd0;
    endcase
  end

endmodule
