// ============================================================================
// sue_bank_queue.sv
// Bank input queue control with empty-queue bypass
// ============================================================================

// The queue macro's read output acts as a one-entry prefetch register. A pair
// bypasses the macro only when the macro holds nothing and the prefetch is
// empty, so the macro is read only at rows written at an earlier edge. Every
// pair is still written, which keeps the write enable on a flop output; the
// write pointer advances only for a stored pair.

module sue_bank_queue
  import sue_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       clear,

  // pair from the boundary register
  input  logic                       in_valid,
  input  logic [LOCAL_BITS-1:0]      in_local,
  input  logic [VALUE_BITS-1:0]      in_value,

  // head of the queue, taken when head_take is high
  input  logic                       head_take,
  output logic                       candidate_valid,
  output logic [LOCAL_BITS-1:0]      candidate_local,
  output logic [VALUE_BITS-1:0]      candidate_value,

  // queue macro ports
  output logic                       write_enable,
  output logic [QUEUE_ADDR_BITS-1:0] write_address,
  output logic [63:0]                write_data,
  output logic                       read_enable,
  output logic [QUEUE_ADDR_BITS-1:0] read_address,
  input  logic [63:0]                read_data,

  output logic                       credit,
  output logic                       busy
);

  logic [QUEUE_ADDR_BITS-1:0] write_pointer;
  logic [QUEUE_ADDR_BITS-1:0] read_pointer;
  logic [QUEUE_ADDR_BITS:0]   stored_count;
  logic                       prefetch_valid;
  logic                       stored;
  logic                       bypass;
  logic                       store;
  logic                       read;
  logic                       control_enable;
  logic                       control_clk;

  // ------------------------------------------------------------------------
  // Moves
  // ------------------------------------------------------------------------

  assign stored = stored_count != '0;
  assign read   = stored & (~prefetch_valid | head_take);
  assign bypass = in_valid & ~stored & ~prefetch_valid & head_take;
  assign store  = in_valid & ~bypass;

  assign candidate_valid = prefetch_valid | (in_valid & ~stored);
  assign candidate_local = prefetch_valid ? read_data[LOCAL_BITS-1:0] : in_local;
  assign candidate_value = prefetch_valid ? read_data[32 +: VALUE_BITS] : in_value;

  assign credit = read | bypass;
  assign busy   = in_valid | stored | prefetch_valid;

  // ------------------------------------------------------------------------
  // Macro ports
  // ------------------------------------------------------------------------

  assign write_enable  = in_valid;
  assign write_address = write_pointer;
  assign write_data    = {in_value, {(32 - LOCAL_BITS){1'b0}}, in_local};
  assign read_enable   = read;
  assign read_address  = read_pointer;

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------

  // idle queue: nothing moves, so the clock stops
  assign control_enable = clear | busy;

  sue_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (clear) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      stored_count   <= '0;
      prefetch_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store & ~read) begin
        stored_count <= stored_count + 1'b1;
      end else if (read & ~store) begin
        stored_count <= stored_count - 1'b1;
      end
      prefetch_valid <= read | (prefetch_valid & ~head_take);
    end
  end

endmodule
