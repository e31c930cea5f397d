// ============================================================================
// sue_bank_table.sv
// Table pipeline, drain reads, zeroing and BIST compare
// ============================================================================

// Updates, drain reads, zero writes and BIST share the R stage (one read) and
// the W stage (one write). They never overlap: drain, zeroing and BIST run
// only while the bank is otherwise idle.

module sue_bank_table
  import sue_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_enable,
  input  logic                      clear,
  input  logic                      reset_local,
  input  logic                      fp32,
  input  logic                      clear_on_drain,

  // victim from the combiner
  input  logic                      victim_valid,
  input  logic [LOCAL_BITS-1:0]     victim_local,
  input  logic [VALUE_BITS-1:0]     victim_sum,
  input  logic                      victim_possible,

  // rows in R, D, A1 and A2 for the combiner's eligibility
  output logic [3:0]                flight_valid,
  output logic [4*10-1:0]           flight_row,

  // commands from the boundary registers
  input  logic                      drain_read,
  input  logic                      zero_start,
  input  logic                      bist_read,
  input  logic                      bist_write,
  input  logic [ROW_BITS-1:0]       bist_address,
  input  logic                      bist_data,
  input  logic                      bist_clear,

  // table macro ports
  output logic [TABLE_MACROS-1:0]   table_enable,
  output logic [TABLE_MACROS-1:0]   table_write,
  output logic [TABLE_MACROS*8-1:0] table_address,
  output logic [63:0]               table_write_data,
  input  logic [TABLE_MACROS*64-1:0] table_read_data,

  // queue macro ports while BIST owns it
  output logic                      queue_bist_write,
  output logic                      queue_bist_read,
  output logic [QUEUE_ADDR_BITS-1:0] queue_bist_write_address,
  output logic [QUEUE_ADDR_BITS-1:0] queue_bist_read_address,
  input  logic [63:0]               queue_read_data,

  output logic                      out_valid,
  output logic [63:0]               out_row,
  output logic [4:0]                bist_fail,
  output logic                      busy
);

  // ==========================================================================
  // R stage: one read per macro
  // ==========================================================================

  logic [TABLE_MACROS-1:0] read_mask_r;
  logic                    update_r;
  logic                    drain_r;
  logic                    bist_r;
  logic                    bist_queue_r;
  logic [ROW_BITS-1:0]     read_row_r;
  logic [1:0]              read_low_r;
  logic                    half_r;
  logic [VALUE_BITS-1:0]   sum_r;
  logic                    background_r;
  logic                    read_data_enable;
  logic                    read_data_clk;

  logic [9:0]              drain_index;
  logic                    drain_clk;
  logic [TABLE_MACROS-1:0] drain_mask;

  logic [TABLE_MACROS-1:0] victim_mask;

  // drain row j is macro j % 4, row j / 4
  always_comb begin
    drain_mask = '0;
    drain_mask[drain_index[1:0]] = 1'b1;
    victim_mask = '0;
    victim_mask[macro_of(victim_local)] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_mask_r  <= '0;
      update_r     <= 1'b0;
      drain_r      <= 1'b0;
      bist_r       <= 1'b0;
      bist_queue_r <= 1'b0;
    end else begin
      update_r     <= victim_valid;
      drain_r      <= drain_read;
      bist_r       <= bist_read;
      bist_queue_r <= bist_read & (bist_address < ROW_BITS'(QUEUE_DEPTH));
      if (victim_valid) begin
        read_mask_r <= victim_mask;
      end else if (bist_read) begin
        read_mask_r <= '1;
      end else if (drain_read) begin
        read_mask_r <= drain_mask;
      end else begin
        read_mask_r <= '0;
      end
    end
  end

  assign read_data_enable = clear | victim_possible | drain_read | bist_read;

  sue_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_data_enable),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    background_r <= bist_data;
    half_r       <= victim_local[0];
    read_low_r   <= victim_local[2:1];
    sum_r        <= victim_sum;
    if (victim_valid) begin
      read_row_r <= row_of(victim_local);
    end else if (bist_read) begin
      read_row_r <= bist_address;
    end else begin
      read_row_r <= drain_index[9:2];
    end
  end

  // drain row pointer
  sue_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (clear | drain_read),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (clear) begin
      drain_index <= '0;
    end else begin
      drain_index <= drain_index + 1'b1;
    end
  end

  // ==========================================================================
  // D stage: read data valid
  // ==========================================================================

  logic [TABLE_MACROS-1:0] read_mask_d;
  logic                    update_d;
  logic                    drain_d;
  logic                    bist_d;
  logic                    bist_queue_d;
  logic                    background_d;
  logic [9:0]              row_key_d;
  logic                    half_d;
  logic [VALUE_BITS-1:0]   sum_d;
  logic [63:0]             selected_row;
  logic                    out_clk;
  logic                    stage_d_clk;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_mask_d  <= '0;
      update_d     <= 1'b0;
      drain_d      <= 1'b0;
      bist_d       <= 1'b0;
      bist_queue_d <= 1'b0;
    end else begin
      read_mask_d  <= read_mask_r;
      update_d     <= update_r;
      drain_d      <= drain_r;
      bist_d       <= bist_r;
      bist_queue_d <= bist_queue_r;
    end
  end

  sue_clock_gate u_stage_d_gate (
    .clk         (clk),
    .enable      (clear | (read_mask_r != '0)),
    .test_enable (test_enable),
    .gated_clk   (stage_d_clk)
  );

  always_ff @(posedge stage_d_clk) begin
    background_d <= background_r;
    row_key_d    <= {read_row_r, read_low_r};
    half_d       <= half_r;
    sum_d        <= sum_r;
  end

  // read macro select
  always_comb begin
    selected_row = '0;
    for (int m = 0; m < TABLE_MACROS; m++) begin
      selected_row = selected_row | (table_read_data[m*64 +: 64] & {64{read_mask_d[m]}});
    end
  end

  // drain output register
  sue_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (clear | drain_d),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_row <= selected_row;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= drain_d;
    end
  end

  // ==========================================================================
  // A1 and A2: add the victim's sum into its half of the row
  // ==========================================================================

  logic                    update_a1;
  logic                    update_a2;
  logic [TABLE_MACROS-1:0] mask_a1;
  logic [TABLE_MACROS-1:0] mask_a2;
  logic [9:0]              row_key_a1;
  logic [9:0]              row_key_a2;
  logic                    half_a1;
  logic                    half_a2;
  logic [VALUE_BITS-1:0]   old_value_a1;
  logic [VALUE_BITS-1:0]   sum_a1;
  logic [VALUE_BITS-1:0]   twin_a1;
  logic [VALUE_BITS-1:0]   twin_a2;
  logic [VALUE_BITS-1:0]   new_value;
  logic [63:0]             new_row;
  logic                    stage_a1_clk;
  logic                    stage_a2_clk;

  always_ff @(posedge clk) begin
    if (clear) begin
      update_a1 <= 1'b0;
      update_a2 <= 1'b0;
    end else begin
      update_a1 <= update_d;
      update_a2 <= update_a1;
    end
  end

  // The read data passes only the macro and half selects before a flop.
  sue_clock_gate u_stage_a1_gate (
    .clk         (clk),
    .enable      (clear | update_d),
    .test_enable (test_enable),
    .gated_clk   (stage_a1_clk)
  );

  always_ff @(posedge stage_a1_clk) begin
    mask_a1      <= read_mask_d;
    row_key_a1   <= row_key_d;
    half_a1      <= half_d;
    sum_a1       <= sum_d;
    old_value_a1 <= half_d ? selected_row[63:32] : selected_row[31:0];
    twin_a1      <= half_d ? selected_row[31:0] : selected_row[63:32];
  end

  sue_bank_adder u_adder (
    .clk         (clk),
    .test_enable (test_enable),
    .clear       (clear),
    .fp32        (fp32),
    .enable      (update_a1),
    .operand_a   (old_value_a1),
    .operand_b   (sum_a1),
    .result      (new_value)
  );

  sue_clock_gate u_stage_a2_gate (
    .clk         (clk),
    .enable      (clear | update_a1),
    .test_enable (test_enable),
    .gated_clk   (stage_a2_clk)
  );

  always_ff @(posedge stage_a2_clk) begin
    mask_a2    <= mask_a1;
    row_key_a2 <= row_key_a1;
    half_a2    <= half_a1;
    twin_a2    <= twin_a1;
  end

  assign new_row = half_a2 ? {new_value, twin_a2} : {twin_a2, new_value};

  // rows between read and write
  assign flight_valid = {update_a2, update_a1, update_d, update_r};
  assign flight_row   = {row_key_a2, row_key_a1, row_key_d, {read_row_r, read_low_r}};

  // ==========================================================================
  // BIST compare, sticky per macro
  // ==========================================================================

  logic [4:0] compare_fail;

  always_comb begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      compare_fail[m] = bist_d & (table_read_data[m*64 +: 64] != {64{background_d}});
    end
    compare_fail[4] = bist_queue_d & (queue_read_data != {64{background_d}});
  end

  always_ff @(posedge clk) begin
    if (reset_local | bist_clear) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | compare_fail;
    end
  end

  // ==========================================================================
  // W stage: one write per macro
  // ==========================================================================

  logic [TABLE_MACROS-1:0] write_mask_w;
  logic                    bist_queue_w;
  logic [ROW_BITS-1:0]     write_row_w;
  logic [63:0]             write_data_w;
  logic                    write_data_enable;
  logic                    write_data_clk;
  logic                    drain_clear;

  logic                    zero_active;
  logic [ROW_BITS-1:0]     zero_row;
  logic                    zero_clk;

  assign drain_clear = drain_r & clear_on_drain;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_mask_w <= '0;
      bist_queue_w <= 1'b0;
    end else begin
      bist_queue_w <= bist_write & (bist_address < ROW_BITS'(QUEUE_DEPTH));
      if (update_a2) begin
        write_mask_w <= mask_a2;
      end else if (bist_write | zero_active) begin
        write_mask_w <= '1;
      end else if (drain_clear) begin
        write_mask_w <= read_mask_r;
      end else begin
        write_mask_w <= '0;
      end
    end
  end

  assign write_data_enable = clear | update_a2 | bist_write | zero_active | drain_clear;

  sue_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_data_enable),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (update_a2) begin
      write_row_w  <= row_key_a2[9:2];
      write_data_w <= new_row;
    end else if (bist_write) begin
      write_row_w  <= bist_address;
      write_data_w <= {64{bist_data}};
    end else if (zero_active) begin
      write_row_w  <= zero_row;
      write_data_w <= '0;
    end else begin
      write_row_w  <= read_row_r;
      write_data_w <= '0;
    end
  end

  // zeroing walks the rows, all four macros at once
  sue_clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (clear | zero_start | zero_active),
    .test_enable (test_enable),
    .gated_clk   (zero_clk)
  );

  always_ff @(posedge zero_clk) begin
    if (clear) begin
      zero_active <= 1'b0;
      zero_row    <= '0;
    end else if (zero_start) begin
      zero_active <= 1'b1;
      zero_row    <= '0;
    end else begin
      zero_active <= zero_row != '1;
      zero_row    <= zero_row + 1'b1;
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  // Nothing reaches a macro while the bank is in reset, so an update caught
  // between its read and its write is dropped rather than half written.
  always_comb begin
    for (int m = 0; m < TABLE_MACROS; m++) begin
      table_enable[m]        = ~reset_local & (read_mask_r[m] | write_mask_w[m]);
      table_write[m]         = write_mask_w[m];
      table_address[m*8 +: 8] = write_mask_w[m] ? write_row_w : read_row_r;
    end
  end

  assign table_write_data = write_data_w;

  assign queue_bist_write         = ~reset_local & bist_queue_w;
  assign queue_bist_read          = ~reset_local & bist_queue_r;
  assign queue_bist_write_address = write_row_w[QUEUE_ADDR_BITS-1:0];
  assign queue_bist_read_address  = read_row_r[QUEUE_ADDR_BITS-1:0];

  assign busy = (read_mask_r != '0) | (read_mask_d != '0) | update_a1 | update_a2 | (write_mask_w != '0)
              | zero_active | out_valid;

endmodule
