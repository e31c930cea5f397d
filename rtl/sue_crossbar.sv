// ============================================================================
// sue_crossbar.sv
// Skid slots, bank arbiters and bank input registers
// ============================================================================

module sue_crossbar
  import sue_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   column_rst_n,

  input  logic [7:0]   cand_valid,
  input  logic [23:0]  cand_bank,
  input  logic [87:0]  cand_local,
  input  logic [255:0] cand_value,
  output logic [7:0]   lane_move,

  output logic [7:0]   bank_in_valid,
  output logic [87:0]  bank_in_local,
  output logic [255:0] bank_in_value,
  input  logic [7:0]   bank_in_credit,

  output logic [3:0]   column_empty
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  // pop[bank][lane], granted by the bank's arbiter
  logic [7:0] pop  [BANKS];
  logic [7:0] bank_empty;

  // ---------------------------------------------------------------- lowest set bit
  function automatic logic [7:0] lowest(input logic [7:0] request);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  // ---------------------------------------------------------------- banks
  // The slots, the arbiter and the input register of bank b sit at column b % 4.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int COLUMN = bank % 4;

    logic                   reset_active;
    logic [1:0]             count [LANES];
    logic [LANES-1:0]       write_pointer;
    logic [LANES-1:0]       read_pointer;
    logic [LANES-1:0]       write;
    logic [LANES-1:0]       request;
    logic [LANES-1:0]       grant;
    logic [LANES-1:0]       masked;
    logic [LANES-1:0]       priority_mask;
    logic [CREDIT_BITS-1:0] credit;
    logic                   has_credit;
    logic                   credit_return;
    logic [LOCAL_BITS-1:0]  head_local [LANES];
    logic [31:0]            head_value [LANES];
    logic [LOCAL_BITS-1:0]  select_local;
    logic [31:0]            select_value;
    logic                   output_clk;
    logic [LOCAL_BITS-1:0]  output_local;
    logic [31:0]            output_value;

    assign reset_active = ~column_rst_n[COLUMN];

    // slots, two entries each
    for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
      logic [1:0][LOCAL_BITS-1:0] entry_local;
      logic [1:0][31:0]           entry_value;

      assign write[lane]   = cand_valid[lane] & (cand_bank[3*lane +: 3] == 3'(bank)) & (count[lane] != 2'd2);
      assign request[lane] = count[lane] != 2'd0;

      for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic                  entry_clk;
        logic [LOCAL_BITS-1:0] stored_local;
        logic [31:0]           stored_value;

        sue_clock_gate u_gate (
          .clk         (clk),
          .enable      ((write[lane] & (write_pointer[lane] == 1'(entry))) | reset_active),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored_local <= cand_local[11*lane +: 11];
          stored_value <= cand_value[32*lane +: 32];
        end

        assign entry_local[entry] = stored_local;
        assign entry_value[entry] = stored_value;
      end

      assign head_local[lane] = read_pointer[lane] ? entry_local[1] : entry_local[0];
      assign head_value[lane] = read_pointer[lane] ? entry_value[1] : entry_value[0];

      always_ff @(posedge clk) begin
        if (reset_active) begin
          count[lane]         <= 2'd0;
          write_pointer[lane] <= 1'b0;
          read_pointer[lane]  <= 1'b0;
        end else begin
          count[lane]         <= count[lane] + {1'b0, write[lane]} - {1'b0, grant[lane]};
          write_pointer[lane] <= write_pointer[lane] ^ write[lane];
          read_pointer[lane]  <= read_pointer[lane] ^ grant[lane];
        end
      end
    end

    // round robin: the mask holds the lanes after the last grant
    assign has_credit = credit != '0;
    assign masked     = request & priority_mask;
    assign grant      = has_credit ? ((|masked) ? lowest(masked) : lowest(request)) : '0;

    always_ff @(posedge clk) begin
      if (reset_active) begin
        priority_mask <= '1;
      end else if (|grant) begin
        for (int lane = 0; lane < LANES; lane++) begin
          priority_mask[lane] <= |(grant & ((8'd1 << lane) - 8'd1));
        end
      end
    end

    always_comb begin
      select_local = '0;
      select_value = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        select_local = select_local | (head_local[lane] & {LOCAL_BITS{grant[lane]}});
        select_value = select_value | (head_value[lane] & {32{grant[lane]}});
      end
    end

    // credits: one queue place of the bank for every credit
    always_ff @(posedge clk) begin
      if (reset_active) begin
        credit_return <= 1'b0;
        credit        <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credit_return <= bank_in_credit[bank];
        credit        <= credit - CREDIT_BITS'(|grant) + CREDIT_BITS'(credit_return);
      end
    end

    // bank input register
    sue_clock_gate u_output_gate (
      .clk         (clk),
      .enable      ((|request & has_credit) | reset_active),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_local <= select_local;
      output_value <= select_value;
    end

    assign bank_in_local[11*bank +: 11] = output_local;
    assign bank_in_value[32*bank +: 32] = output_value;

    always_ff @(posedge clk) begin
      if (reset_active) begin
        bank_in_valid[bank] <= 1'b0;
      end else begin
        bank_in_valid[bank] <= |grant;
      end
    end

    assign pop[bank]        = grant;
    assign bank_empty[bank] = ~(|request) & ~bank_in_valid[bank];
  end

  for (genvar column = 0; column < 4; column++) begin : g_column_empty
    assign column_empty[column] = bank_empty[column] & bank_empty[column+4];
  end

  // ---------------------------------------------------------------- lane side
  // Each lane column keeps its own copy of the counts of its slots, so that the
  // move decision does not wait on a count from a far column. Both copies see the
  // same writes and grants, so they stay equal.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COLUMN = lane / 2;

    logic [1:0]       copy_count [BANKS];
    logic [BANKS-1:0] full;
    logic [2:0]       target;

    assign target = cand_bank[3*lane +: 3];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_copy
      logic sent;

      assign sent       = lane_move[lane] & (target == 3'(bank));
      assign full[bank] = copy_count[bank] == 2'd2;

      always_ff @(posedge clk) begin
        if (!column_rst_n[COLUMN]) begin
          copy_count[bank] <= 2'd0;
        end else begin
          copy_count[bank] <= copy_count[bank] + {1'b0, sent} - {1'b0, pop[bank][lane]};
        end
      end
    end

    assign lane_move[lane] = cand_valid[lane] & ~full[target];
  end

endmodule
