// ============================================================================
// sue_sequencer.sv
// Command sequencer with the quiesce step
// ============================================================================

module sue_sequencer
  import sue_pkg::*;
(
  input  logic       clk,
  input  logic       west_rst_n,

  input  logic       command_valid,
  input  logic [2:0] command_code,
  input  logic       type_fp32,
  input  logic       mbist_request,

  input  logic       quiet,
  input  logic       drain_busy,
  input  logic       bist_busy,

  output logic       busy,
  output logic [2:0] running,
  output logic       open,
  output logic       applied_fp32,
  output logic       flush,
  output logic       zero,
  output logic       drain_start,
  output logic       bist_accept,
  output logic       bist_start
);

  localparam logic [2:0] CODE_FLUSH = 3'd1;
  localparam logic [2:0] CODE_DRAIN = 3'd2;
  localparam logic [2:0] CODE_CLEAR = 3'd3;
  localparam logic [2:0] CODE_BIST  = 3'd4;
  localparam logic [2:0] CODE_TYPE  = 3'd5;

  // Flags reach the sequencer three registers after the state they describe,
  // and a command reaches the bank pins two registers after it leaves here.
  // Any wait on a flag first lets this much time pass.
  localparam int FLAG_WAIT = 8;

  typedef enum logic [3:0] {
    IDLE,
    CLOSE,
    FLUSH,
    FLUSH_WAIT,
    ZERO,
    DRAIN,
    DRAIN_WAIT,
    BIST,
    BIST_WAIT,
    SWITCH,
    FINAL_WAIT,
    REOPEN
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic       waited;
  logic       pending_bist;
  logic       target_fp32;

  assign waited = wait_count == 4'd0;

  // ---------------------------------------------------------------- pin start
  // A start from the pin while a command runs waits for the command to end.
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      pending_bist <= 1'b0;
    end else if (mbist_request && (busy || command_valid)) begin
      pending_bist <= 1'b1;
    end else if (state == IDLE && !command_valid) begin
      pending_bist <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      state        <= IDLE;
      wait_count   <= 4'd0;
      busy         <= 1'b0;
      running      <= 3'd0;
      open         <= 1'b1;
      applied_fp32 <= 1'b1;
      target_fp32  <= 1'b1;
      flush        <= 1'b0;
      zero         <= 1'b0;
      drain_start  <= 1'b0;
      bist_accept  <= 1'b0;
      bist_start   <= 1'b0;
    end else begin
      flush       <= 1'b0;
      zero        <= 1'b0;
      drain_start <= 1'b0;
      bist_accept <= 1'b0;
      bist_start  <= 1'b0;
      if (!waited) begin
        wait_count <= wait_count - 4'd1;
      end
      case (state)
        IDLE: begin
          if (command_valid) begin
            state       <= CLOSE;
            busy        <= 1'b1;
            running     <= command_code;
            target_fp32 <= type_fp32;
            bist_accept <= command_code == CODE_BIST;
            open        <= 1'b0;
            wait_count  <= 4'(FLAG_WAIT);
          end else if (mbist_request || pending_bist) begin
            state       <= CLOSE;
            busy        <= 1'b1;
            running     <= CODE_BIST;
            bist_accept <= 1'b1;
            open        <= 1'b0;
            wait_count  <= 4'(FLAG_WAIT);
          end
        end
        CLOSE: begin
          if (waited && quiet && running == CODE_BIST) begin
            state <= BIST;
          end else if (waited && quiet) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          flush      <= 1'b1;
          state      <= FLUSH_WAIT;
          wait_count <= 4'(FLAG_WAIT);
        end
        FLUSH_WAIT: begin
          if (waited && quiet) begin
            case (running)
              CODE_DRAIN: state <= DRAIN;
              CODE_CLEAR: state <= ZERO;
              CODE_TYPE:  state <= SWITCH;
              default:    state <= REOPEN;
            endcase
          end
        end
        ZERO: begin
          zero       <= 1'b1;
          state      <= FINAL_WAIT;
          wait_count <= 4'(FLAG_WAIT);
        end
        DRAIN: begin
          drain_start <= 1'b1;
          state       <= DRAIN_WAIT;
          wait_count  <= 4'(FLAG_WAIT);
        end
        DRAIN_WAIT: begin
          if (waited && !drain_busy) begin
            state      <= FINAL_WAIT;
            wait_count <= 4'(FLAG_WAIT);
          end
        end
        BIST: begin
          bist_start <= 1'b1;
          state      <= BIST_WAIT;
          wait_count <= 4'(FLAG_WAIT);
        end
        BIST_WAIT: begin
          if (waited && !bist_busy) begin
            state      <= FINAL_WAIT;
            wait_count <= 4'(FLAG_WAIT);
          end
        end
        SWITCH: begin
          applied_fp32 <= target_fp32;
          state        <= FINAL_WAIT;
          wait_count   <= 4'(FLAG_WAIT);
        end
        FINAL_WAIT: begin
          if (waited && quiet) begin
            state <= REOPEN;
          end
        end
        default: begin
          state   <= IDLE;
          busy    <= 1'b0;
          running <= 3'd0;
          open    <= 1'b1;
        end
      endcase
    end
  end

endmodule
