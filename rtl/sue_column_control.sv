// ============================================================================
// sue_column_control.sv
// Bank control registers and idle tracking of one column
// ============================================================================

module sue_column_control
  import sue_pkg::*;
(
  input  logic       clk,
  input  logic       column_rst_n,

  // control from the spine relay
  input  logic       relay_fp32,
  input  logic       relay_clear_on_drain,
  input  logic       relay_flush,
  input  logic       relay_zero,
  input  logic       relay_bist_active,
  input  logic       relay_bist_write,
  input  logic       relay_bist_read,
  input  logic [7:0] relay_bist_addr,
  input  logic       relay_bist_data,
  input  logic       relay_bist_clear,
  input  logic       relay_bist_end,

  // pins of the lower and the upper bank
  output logic       cfg_fp32,
  output logic       cfg_clear_on_drain,
  output logic       cmd_flush,
  output logic       cmd_zero,
  output logic       bist_active,
  output logic       bist_write,
  output logic       bist_read,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear,
  output logic       bist_end,
  input  logic [1:0] cmd_idle,
  input  logic [1:0] cmd_hit,
  input  logic [9:0] bist_fail,

  // activity at the bank pins from the crossbar and the drain
  input  logic [1:0] sent_pair,
  input  logic [1:0] sent_read,
  input  logic       ingress_empty,
  input  logic       crossbar_empty,

  output logic       quiet,
  output logic [1:0] hits,
  output logic [9:0] bist_fail_seen
);

  logic [1:0] idle_seen;
  logic [1:0] hit_seen;
  logic [1:0] settled;
  logic       sent_command;

  // ---------------------------------------------------------------- bank pins
  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      cfg_fp32           <= 1'b1;
      cfg_clear_on_drain <= 1'b0;
      cmd_flush          <= 1'b0;
      cmd_zero           <= 1'b0;
      bist_active        <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
      bist_addr          <= 8'd0;
      bist_data          <= 1'b0;
      bist_clear         <= 1'b0;
      bist_end           <= 1'b0;
    end else begin
      cfg_fp32           <= relay_fp32;
      cfg_clear_on_drain <= relay_clear_on_drain;
      cmd_flush          <= relay_flush;
      cmd_zero           <= relay_zero;
      bist_active        <= relay_bist_active;
      bist_write         <= relay_bist_write;
      bist_read          <= relay_bist_read;
      bist_addr          <= relay_bist_addr;
      bist_data          <= relay_bist_data;
      bist_clear         <= relay_bist_clear;
      bist_end           <= relay_bist_end;
    end
  end

  // ---------------------------------------------------------------- bank outputs
  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      idle_seen      <= 2'b00;
      hit_seen       <= 2'b00;
      bist_fail_seen <= 10'd0;
      hits           <= 2'd0;
    end else begin
      idle_seen      <= cmd_idle;
      hit_seen       <= cmd_hit;
      bist_fail_seen <= bist_fail;
      hits           <= {1'b0, hit_seen[0]} + {1'b0, hit_seen[1]};
    end
  end

  // ---------------------------------------------------------------- idle settle
  // A bank's idle flag is ignored for IDLE_SETTLE cycles after a pair or a
  // command was at its pins, to cover the boundary registers on both sides.
  assign sent_command = cmd_flush | cmd_zero | bist_active | bist_write | bist_read |
                        bist_clear | bist_end;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [2:0] settle;

    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        settle <= 3'(IDLE_SETTLE);
      end else if (sent_pair[side] | sent_read[side] | sent_command) begin
        settle <= 3'(IDLE_SETTLE);
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end

    assign settled[side] = (settle == 3'd0) & idle_seen[side];
  end

  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= ingress_empty & crossbar_empty & settled[0] & settled[1];
    end
  end

endmodule
