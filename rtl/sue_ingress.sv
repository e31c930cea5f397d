// ============================================================================
// sue_ingress.sv
// Ingress port registers, hash and two-beat buffer
// ============================================================================

module sue_ingress
  import sue_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         mid_rst_n,
  input  logic         port_rst_n,
  input  logic [3:0]   column_rst_n,
  input  logic         open,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [511:0] ing_data,

  output logic [7:0]   cand_valid,
  output logic [23:0]  cand_bank,
  output logic [87:0]  cand_local,
  output logic [255:0] cand_value,
  input  logic [7:0]   lane_move,

  output logic [3:0]   column_empty,
  output logic [7:0]   column_accepted,
  output logic [7:0]   column_dropped
);

  logic       push;
  logic       ready;
  logic [7:0] write_lane;
  logic [7:0] hold_lane;
  logic [7:0] write_after;
  logic [7:0] hold_after;
  logic [3:0] write_left_column;
  logic [3:0] hold_left_column;
  logic       write_left;
  logic       hold_left;

  assign push = ing_valid & ing_ready;

  // ---------------------------------------------------------------- lanes
  // Lane l sits at column l / 2. The port path is the range check and the hash
  // in front of the write entry; the write entry's gate opens on ing_valid.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COLUMN = lane / 2;

    logic [31:0]           index;
    logic [31:0]           value;
    logic                  in_range;
    logic                  reset_active;
    logic                  write_clk;
    logic                  hold_clk;
    logic [2:0]            write_bank;
    logic [LOCAL_BITS-1:0] write_local;
    logic [31:0]           write_value;
    logic [2:0]            hold_bank;
    logic [LOCAL_BITS-1:0] hold_local;
    logic [31:0]           hold_value;

    assign index        = ing_data[64*lane +: 32];
    assign value        = ing_data[64*lane+32 +: 32];
    assign in_range     = ~|index[31:INDEX_BITS];
    assign reset_active = ~column_rst_n[COLUMN];

    // write entry
    sue_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (push | reset_active),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_bank  <= bank_of(index[INDEX_BITS-1:0]);
      write_local <= local_of(index[INDEX_BITS-1:0]);
      write_value <= value;
    end

    // Hold entry, loaded lane by lane from the write entry when a push finds the
    // lane unfinished. The hold entry is then empty, because ing_ready allows a
    // push only with one entry occupied, so the load needs no global term.
    sue_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (push | reset_active),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (write_after[lane]) begin
        hold_bank  <= write_bank;
        hold_local <= write_local;
        hold_value <= write_value;
      end
    end

    // lane state
    always_ff @(posedge clk) begin
      if (!column_rst_n[COLUMN]) begin
        write_lane[lane] <= 1'b0;
        hold_lane[lane]  <= 1'b0;
      end else begin
        if (push) begin
          write_lane[lane] <= in_range;
        end else begin
          write_lane[lane] <= write_after[lane];
        end
        hold_lane[lane] <= hold_after[lane] | (push & write_after[lane]);
      end
    end

    // candidate: the older entry first
    assign cand_valid[lane]               = hold_lane[lane] | write_lane[lane];
    assign cand_bank[3*lane +: 3]         = hold_lane[lane] ? hold_bank  : write_bank;
    assign cand_local[11*lane +: 11]      = hold_lane[lane] ? hold_local : write_local;
    assign cand_value[32*lane +: 32]      = hold_lane[lane] ? hold_value : write_value;

    assign hold_after[lane]  = hold_lane[lane] & ~lane_move[lane];
    assign write_after[lane] = write_lane[lane] & ~(lane_move[lane] & ~hold_lane[lane]);
  end

  // ---------------------------------------------------------------- columns
  logic [3:0] pushed;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [1:0] accepted;

    assign write_left_column[column] = write_after[2*column] | write_after[2*column+1];
    assign hold_left_column[column]  = hold_after[2*column]  | hold_after[2*column+1];
    assign column_empty[column]      = ~(write_lane[2*column] | write_lane[2*column+1] |
                                         hold_lane[2*column]  | hold_lane[2*column+1]);

    // In the cycle after a push the lane bits still hold the range check.
    assign accepted = {1'b0, write_lane[2*column]} + {1'b0, write_lane[2*column+1]};

    always_ff @(posedge clk) begin
      if (!column_rst_n[column]) begin
        pushed[column]                    <= 1'b0;
        column_accepted[2*column +: 2]    <= 2'd0;
        column_dropped[2*column +: 2]     <= 2'd0;
      end else begin
        pushed[column]                    <= push;
        column_accepted[2*column +: 2]    <= pushed[column] ? accepted : 2'd0;
        column_dropped[2*column +: 2]     <= pushed[column] ? 2'd2 - accepted : 2'd0;
      end
    end
  end

  assign write_left = |write_left_column;
  assign hold_left  = |hold_left_column;

  // ---------------------------------------------------------------- ready
  // At most one entry may be occupied when ing_ready is high. A pushed beat
  // counts as occupied even if every lane of it is out of range.
  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      ready <= 1'b0;
    end else if (push) begin
      ready <= open & ~(write_left | hold_left);
    end else begin
      ready <= open & ~(write_left & hold_left);
    end
  end

  // The region reset clears the buffer two edges after rst_n falls; the
  // synchronizer's output closes the port as the reset is asserted.
  assign ing_ready = ready & port_rst_n;

endmodule
