// ============================================================================
// sue_bank.sv
// Update bank partition
// ============================================================================

module sue_bank
  import sue_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [LOCAL_BITS-1:0] in_local,
  input  logic [VALUE_BITS-1:0] in_value,
  output logic                  in_credit,

  input  logic                  cfg_fp32,
  input  logic                  cfg_clear_on_drain,
  input  logic                  cmd_flush,
  input  logic                  cmd_read,
  input  logic                  cmd_zero,
  output logic                  cmd_idle,
  output logic                  cmd_hit,

  output logic                  out_valid,
  output logic [63:0]           out_row,

  input  logic                  bist_active,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [ROW_BITS-1:0]   bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_clear,
  input  logic                  bist_end,
  output logic [4:0]            bist_fail,

  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  // ==========================================================================
  // Boundary input registers
  // ==========================================================================

  logic                  rst_n_q;
  logic                  reset_local;
  logic                  clear;

  logic                  in_valid_q;
  logic [LOCAL_BITS-1:0] in_local_q;
  logic [VALUE_BITS-1:0] in_value_q;
  logic                  in_pair_clk;

  logic                  cfg_fp32_q;
  logic                  cfg_clear_on_drain_q;
  logic                  cmd_flush_q;
  logic                  cmd_read_q;
  logic                  cmd_zero_q;

  logic                  bist_active_q;
  logic                  bist_write_q;
  logic                  bist_read_q;
  logic [ROW_BITS-1:0]   bist_addr_q;
  logic                  bist_data_q;
  logic                  bist_clear_q;
  logic                  bist_end_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_local = ~rst_n_q;

  // queue pointers, combiner entries, pipeline valid bits and the drain
  // pointer restart on a reset and at the end of BIST
  assign clear = reset_local | bist_end_q;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      in_valid_q    <= 1'b0;
      cmd_flush_q   <= 1'b0;
      cmd_read_q    <= 1'b0;
      cmd_zero_q    <= 1'b0;
      bist_active_q <= 1'b0;
      bist_write_q  <= 1'b0;
      bist_read_q   <= 1'b0;
      bist_clear_q  <= 1'b0;
      bist_end_q    <= 1'b0;
    end else begin
      in_valid_q    <= in_valid;
      cmd_flush_q   <= cmd_flush;
      cmd_read_q    <= cmd_read;
      cmd_zero_q    <= cmd_zero;
      bist_active_q <= bist_active;
      bist_write_q  <= bist_write;
      bist_read_q   <= bist_read;
      bist_clear_q  <= bist_clear;
      bist_end_q    <= bist_end;
    end
  end

  always_ff @(posedge clk) begin
    cfg_fp32_q           <= cfg_fp32;
    cfg_clear_on_drain_q <= cfg_clear_on_drain;
    bist_addr_q          <= bist_addr;
    bist_data_q          <= bist_data;
  end

  // The pair register is gated straight from the port, because only the
  // cycles that carry a pair need a clock.
  sue_clock_gate u_in_pair_gate (
    .clk         (clk),
    .enable      (in_valid | reset_local),
    .test_enable (scan_en),
    .gated_clk   (in_pair_clk)
  );

  always_ff @(posedge in_pair_clk) begin
    in_local_q <= in_local;
    in_value_q <= in_value;
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic                       head_take;
  logic                       candidate_valid;
  logic [LOCAL_BITS-1:0]      candidate_local;
  logic [VALUE_BITS-1:0]      candidate_value;
  logic                       queue_write_enable;
  logic [QUEUE_ADDR_BITS-1:0] queue_write_address;
  logic [63:0]                queue_write_data;
  logic                       queue_read_enable;
  logic [QUEUE_ADDR_BITS-1:0] queue_read_address;
  logic [63:0]                queue_read_data;
  logic                       queue_credit;
  logic                       queue_busy;

  sue_bank_queue u_queue (
    .clk             (clk),
    .test_enable     (scan_en),
    .clear           (clear),
    .in_valid        (in_valid_q),
    .in_local        (in_local_q),
    .in_value        (in_value_q),
    .head_take       (head_take),
    .candidate_valid (candidate_valid),
    .candidate_local (candidate_local),
    .candidate_value (candidate_value),
    .write_enable    (queue_write_enable),
    .write_address   (queue_write_address),
    .write_data      (queue_write_data),
    .read_enable     (queue_read_enable),
    .read_address    (queue_read_address),
    .read_data       (queue_read_data),
    .credit          (queue_credit),
    .busy            (queue_busy)
  );

  // ==========================================================================
  // Combiner
  // ==========================================================================

  logic                  victim_valid;
  logic [LOCAL_BITS-1:0] victim_local;
  logic [VALUE_BITS-1:0] victim_sum;
  logic                  victim_possible;
  logic [3:0]            flight_valid;
  logic [4*10-1:0]       flight_row;
  logic                  combiner_hit;
  logic                  combiner_busy;

  sue_bank_combiner u_combiner (
    .clk             (clk),
    .test_enable     (scan_en),
    .clear           (clear),
    .fp32            (cfg_fp32_q),
    .flush           (cmd_flush_q),
    .candidate_valid (candidate_valid),
    .candidate_local (candidate_local),
    .candidate_value (candidate_value),
    .head_take       (head_take),
    .flight_valid    (flight_valid),
    .flight_row      (flight_row),
    .victim_valid    (victim_valid),
    .victim_local    (victim_local),
    .victim_sum      (victim_sum),
    .victim_possible (victim_possible),
    .hit             (combiner_hit),
    .busy            (combiner_busy)
  );

  // ==========================================================================
  // Table pipeline, drain, zeroing and BIST compare
  // ==========================================================================

  logic [TABLE_MACROS-1:0]    table_enable;
  logic [TABLE_MACROS-1:0]    table_write;
  logic [TABLE_MACROS*8-1:0]  table_address;
  logic [63:0]                table_write_data;
  logic [TABLE_MACROS*64-1:0] table_read_data;
  logic                       queue_bist_write;
  logic                       queue_bist_read;
  logic [QUEUE_ADDR_BITS-1:0] queue_bist_write_address;
  logic [QUEUE_ADDR_BITS-1:0] queue_bist_read_address;
  logic                       table_busy;

  sue_bank_table u_table (
    .clk                      (clk),
    .test_enable              (scan_en),
    .clear                    (clear),
    .reset_local              (reset_local),
    .fp32                     (cfg_fp32_q),
    .clear_on_drain           (cfg_clear_on_drain_q),
    .victim_valid             (victim_valid),
    .victim_local             (victim_local),
    .victim_sum               (victim_sum),
    .victim_possible          (victim_possible),
    .flight_valid             (flight_valid),
    .flight_row               (flight_row),
    .drain_read               (cmd_read_q),
    .zero_start               (cmd_zero_q),
    .bist_read                (bist_read_q),
    .bist_write               (bist_write_q),
    .bist_address             (bist_addr_q),
    .bist_data                (bist_data_q),
    .bist_clear               (bist_clear_q),
    .table_enable             (table_enable),
    .table_write              (table_write),
    .table_address            (table_address),
    .table_write_data         (table_write_data),
    .table_read_data          (table_read_data),
    .queue_bist_write         (queue_bist_write),
    .queue_bist_read          (queue_bist_read),
    .queue_bist_write_address (queue_bist_write_address),
    .queue_bist_read_address  (queue_bist_read_address),
    .queue_read_data          (queue_read_data),
    .out_valid                (out_valid),
    .out_row                  (out_row),
    .bist_fail                (bist_fail),
    .busy                     (table_busy)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic                       queue_ram_write;
  logic [QUEUE_ADDR_BITS-1:0] queue_ram_write_address;
  logic [63:0]                queue_ram_write_data;
  logic                       queue_ram_read;
  logic [QUEUE_ADDR_BITS-1:0] queue_ram_read_address;

  assign queue_ram_write         = ~reset_local & (queue_write_enable | queue_bist_write);
  assign queue_ram_write_address = bist_active_q ? queue_bist_write_address : queue_write_address;
  assign queue_ram_write_data    = bist_active_q ? table_write_data : queue_write_data;
  assign queue_ram_read          = ~reset_local & (queue_read_enable | queue_bist_read);
  assign queue_ram_read_address  = bist_active_q ? queue_bist_read_address : queue_read_address;

  sue_queue_ram u_queue_ram (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (queue_ram_write),
    .write_address (queue_ram_write_address),
    .write_data    (queue_ram_write_data),
    .read_enable   (queue_ram_read),
    .read_address  (queue_ram_read_address),
    .read_data     (queue_read_data)
  );

  sue_table_ram u_table_ram0 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (table_address[0 +: 8]),
    .write_data (table_write_data),
    .read_data  (table_read_data[0 +: 64])
  );

  sue_table_ram u_table_ram1 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (table_address[8 +: 8]),
    .write_data (table_write_data),
    .read_data  (table_read_data[64 +: 64])
  );

  sue_table_ram u_table_ram2 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (table_enable[2]),
    .write      (table_write[2]),
    .address    (table_address[16 +: 8]),
    .write_data (table_write_data),
    .read_data  (table_read_data[128 +: 64])
  );

  sue_table_ram u_table_ram3 (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (table_enable[3]),
    .write      (table_write[3]),
    .address    (table_address[24 +: 8]),
    .write_data (table_write_data),
    .read_data  (table_read_data[192 +: 64])
  );

  // ==========================================================================
  // Boundary output registers
  // ==========================================================================

  logic bank_busy;

  assign bank_busy = queue_busy | combiner_busy | table_busy | cmd_flush_q | cmd_read_q | cmd_zero_q;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      in_credit <= 1'b0;
      cmd_hit   <= 1'b0;
      cmd_idle  <= 1'b0;
    end else begin
      in_credit <= queue_credit;
      cmd_hit   <= combiner_hit;
      cmd_idle  <= ~bank_busy;
    end
  end

  // chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
