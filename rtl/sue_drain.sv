// ============================================================================
// sue_drain.sv
// Drain row reads, return FIFO and output register
// ============================================================================

module sue_drain
  import sue_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         mid_rst_n,
  input  logic         port_rst_n,
  input  logic [3:0]   column_rst_n,

  input  logic         start,
  output logic         busy,

  output logic [7:0]   cmd_read,
  input  logic [7:0]   out_valid,
  input  logic [511:0] out_row,

  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [255:0] drn_data,
  output logic         drn_last
);

  // The round trip from a read decision to the credit coming back is seven
  // cycles: read register, bank pin plus BANK_READ_LATENCY, return register,
  // FIFO. One more place than that keeps one beat a cycle.
  localparam int DEPTH         = 8;
  localparam int POINTER_BITS  = $clog2(DEPTH);
  localparam int CREDIT_BITS   = $clog2(DEPTH + 1);
  localparam int BEATS         = 2 * DRAIN_ROWS;
  localparam int BEAT_BITS     = $clog2(BEATS + 1);
  localparam int ROW_BITS_READ = $clog2(DRAIN_ROWS);

  logic                     issuing;
  logic                     pass;
  logic [ROW_BITS_READ-1:0] row;
  logic [CREDIT_BITS-1:0]   credit;
  logic                     issue;
  logic                     gate_open;
  logic [BEAT_BITS-1:0]     beats_out;
  logic [3:0]               column_ready;
  logic                     available;
  logic                     take;
  logic                     present;
  logic [1:0]               held;
  logic [1:0]               held_last;
  logic                     target;
  logic                     transfer;
  logic                     present_next;

  // ---------------------------------------------------------------- read issue
  assign issue = issuing & (credit != '0);

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      issuing <= 1'b0;
      pass    <= 1'b0;
      row     <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      pass    <= 1'b0;
      row     <= '0;
    end else if (issue) begin
      row <= row + 1'b1;
      if (&row) begin
        pass <= 1'b1;
        if (pass) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      credit <= CREDIT_BITS'(DEPTH);
    end else begin
      credit <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(take);
    end
  end

  // ---------------------------------------------------------------- columns
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic                    reset_active;
    logic                    row_clk;
    logic                    returned;
    logic [63:0]             returned_row;
    logic [DEPTH-1:0][63:0]  entry;
    logic [63:0]             slot;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [CREDIT_BITS-1:0]  count;
    logic                    slot_clk;

    assign reset_active = ~column_rst_n[column];

    // read registers at the bank pins
    always_ff @(posedge clk) begin
      if (reset_active) begin
        cmd_read[column]   <= 1'b0;
        cmd_read[column+4] <= 1'b0;
      end else begin
        cmd_read[column]   <= issue & ~pass;
        cmd_read[column+4] <= issue & pass;
      end
    end

    // returned row, lower and upper bank through one multiplexer
    sue_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (out_valid[column] | out_valid[column+4] | reset_active),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      returned_row <= out_valid[column+4] ? out_row[64*(column+4) +: 64] : out_row[64*column +: 64];
    end

    always_ff @(posedge clk) begin
      if (reset_active) begin
        returned <= 1'b0;
      end else begin
        returned <= out_valid[column] | out_valid[column+4];
      end
    end

    // FIFO
    for (genvar place = 0; place < DEPTH; place++) begin : g_place
      logic        place_clk;
      logic [63:0] stored;

      sue_clock_gate u_gate (
        .clk         (clk),
        .enable      ((returned & (write_pointer == POINTER_BITS'(place))) | reset_active),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        stored <= returned_row;
      end

      assign entry[place] = stored;
    end

    always_ff @(posedge clk) begin
      if (reset_active) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (returned) begin
          write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (take) begin
          read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count + CREDIT_BITS'(returned) - CREDIT_BITS'(take);
      end
    end

    assign column_ready[column] = count != '0;

    // output pair; the beat on the port is one of two registers
    logic [1:0][63:0] pair;
    logic             column_present;

    sue_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (gate_open | reset_active),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (take) begin
        pair[target] <= entry[read_pointer];
      end
    end

    // a copy of the presented index at each column, so that drn_ready
    // reaches four flops rather than every data bit
    always_ff @(posedge clk) begin
      if (reset_active) begin
        column_present <= 1'b0;
      end else begin
        column_present <= present_next;
      end
    end

    assign drn_data[64*column +: 64] = pair[column_present];
  end

  // ---------------------------------------------------------------- output
  // Two registers take turns on the port. The FIFO refills the one that is
  // not presented, or the presented one while it is empty, so that a refill
  // depends only on registered state. Only the presented index and the held
  // flags see drn_ready, which arrives late from across the die. The
  // synchronizer's output closes the port as the reset is asserted.
  assign available    = &column_ready;
  assign target       = held[present] ? ~present : present;
  assign take         = available & ~held[target];
  assign drn_valid    = held[present] & port_rst_n;
  assign drn_last     = held_last[present] & port_rst_n;
  assign transfer     = drn_valid & drn_ready;
  assign present_next = present ^ transfer;

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      present   <= 1'b0;
      held      <= '0;
      held_last <= '0;
    end else begin
      present <= present_next;
      for (int index = 0; index < 2; index++) begin
        if (take && target == 1'(index)) begin
          held[index]      <= 1'b1;
          held_last[index] <= beats_out == BEAT_BITS'(BEATS - 1);
        end else if (transfer && present == 1'(index)) begin
          held[index] <= 1'b0;
        end
      end
    end
  end

  // The output gate opens for a whole drain, a registered superset of every
  // cycle in which the output slots can change.
  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      gate_open <= 1'b0;
      beats_out <= '0;
    end else if (start) begin
      gate_open <= 1'b1;
      beats_out <= '0;
    end else begin
      if (take) begin
        beats_out <= beats_out + 1'b1;
      end
      if (beats_out == BEAT_BITS'(BEATS) && held == '0) begin
        gate_open <= 1'b0;
      end
    end
  end

  assign busy = issuing | gate_open;

endmodule
