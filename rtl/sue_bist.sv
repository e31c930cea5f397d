// ============================================================================
// sue_bist.sv
// March C- controller for all 40 macros
// ============================================================================

module sue_bist
  import sue_pkg::*;
(
  input  logic        clk,
  input  logic        west_rst_n,

  input  logic        accept,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [39:0] fail_bits,

  output logic        bist_active,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  output logic        bist_end,
  input  logic [39:0] fail_seen
);

  // From the last operation to its fail bit at the controller: two relay
  // registers out, BIST_DRAIN cycles in the bank, three registers back.
  localparam int RESULT_WAIT = BIST_DRAIN + 5;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    RUN,
    SETTLE,
    FINISH,
    RELEASE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [4:0] wait_count;
  logic       element_end;
  logic       descending;
  logic       op_write;
  logic       op_data;

  // ---------------------------------------------------------------- March C-
  // element 0 any(w0); 1 up(r0,w1); 2 up(r1,w0); 3 down(r0,w1); 4 down(r1,w0); 5 any(r0)
  assign descending = (element == 3'd3) | (element == 3'd4);

  always_comb begin
    op_write = 1'b0;
    op_data  = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_data  = 1'b0;
      end
      3'd1, 3'd3: begin
        op_write = second;
        op_data  = second;
      end
      3'd2, 3'd4: begin
        op_write = second;
        op_data  = ~second;
      end
      default: begin
        op_write = 1'b0;
        op_data  = 1'b0;
      end
    endcase
  end

  assign element_end = (descending ? (address == 8'd0) : (address == 8'd255)) &
                       ((element == 3'd0) | (element == 3'd5) | second);

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      address     <= 8'd0;
      second      <= 1'b0;
      wait_count  <= 5'd0;
      bist_active <= 1'b0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_addr   <= 8'd0;
      bist_data   <= 1'b0;
      bist_clear  <= 1'b0;
      bist_end    <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
      fail_bits   <= 40'd0;
    end else begin
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      bist_clear <= 1'b0;
      bist_end   <= 1'b0;
      // results clear when the run is accepted, before the quiesce step
      if (accept) begin
        done      <= 1'b0;
        fail      <= 1'b0;
        fail_bits <= 40'd0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state       <= CLEAR;
            bist_active <= 1'b1;
            bist_clear  <= 1'b1;
            element     <= 3'd0;
            address     <= 8'd0;
            second      <= 1'b0;
          end
        end
        CLEAR: begin
          state <= RUN;
        end
        RUN: begin
          bist_write <= op_write;
          bist_read  <= ~op_write;
          bist_addr  <= address;
          bist_data  <= op_data;
          if ((element == 3'd1) | (element == 3'd2) | descending) begin
            second <= ~second;
          end
          if (element_end) begin
            element <= element + 3'd1;
            address <= (element == 3'd2) | (element == 3'd3) ? 8'd255 : 8'd0;
            second  <= 1'b0;
            if (element == 3'd5) begin
              state      <= SETTLE;
              wait_count <= 5'(RESULT_WAIT);
            end
          end else if ((element == 3'd0) | (element == 3'd5) | second) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
        SETTLE: begin
          if (wait_count == 5'd0) begin
            state     <= FINISH;
            fail_bits <= fail_seen;
            fail      <= |fail_seen;
            bist_end  <= 1'b1;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
        FINISH: begin
          state       <= RELEASE;
          bist_active <= 1'b0;
          done        <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
