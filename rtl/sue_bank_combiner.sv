// ============================================================================
// sue_bank_combiner.sv
// Hash combiner: lookup, allocation and eviction in one cycle
// ============================================================================

// The head register (Q+1) carries its match vector against the entries, built
// in the cycle before from the entries as they are written at the end of it.
// A victim's row is excluded from eviction for the four cycles after it leaves:
// in the first by comparing every entry with the R stage, and after that by a
// countdown loaded with 3. This gives the same eligible set in every cycle as a
// countdown of 4 loaded when the victim leaves, without the victim's row
// compare behind the victim choice.

module sue_bank_combiner
  import sue_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  clear,
  input  logic                  fp32,
  input  logic                  flush,

  // next pair from the queue
  input  logic                  candidate_valid,
  input  logic [LOCAL_BITS-1:0] candidate_local,
  input  logic [VALUE_BITS-1:0] candidate_value,
  output logic                  head_take,

  // rows in the table pipeline, stage R, D, A1 and A2 (bank-local index bits 10:1)
  input  logic [3:0]            flight_valid,
  input  logic [4*10-1:0]       flight_row,

  // victim leaving C, captured by the R stage
  output logic                  victim_valid,
  output logic [LOCAL_BITS-1:0] victim_local,
  output logic [VALUE_BITS-1:0] victim_sum,
  output logic                  victim_possible,

  output logic                  hit,
  output logic                  busy
);

  localparam int ENTRIES  = COMBINER_ENTRIES;
  localparam int ROW_KEY  = LOCAL_BITS - 1;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [ENTRIES-1:0] first_set(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] onehot;
    logic               found;
    found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = vector[i] & ~found;
      found = found | vector[i];
    end
    return onehot;
  endfunction

  // macro of a row key (bank-local index bits 10:1)
  function automatic logic [1:0] key_macro(input logic [ROW_KEY-1:0] key);
    return key[1:0] ^ key[3:2] ^ key[5:4];
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic                  head_valid;
  logic [LOCAL_BITS-1:0] head_local;
  logic [VALUE_BITS-1:0] head_value;
  logic [ENTRIES-1:0]    head_match;

  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_busy;
  logic [ENTRIES-1:0][2:0]            entry_count;
  logic [ENTRIES-1:0][LOCAL_BITS-1:0] entry_local;
  logic [ENTRIES-1:0][VALUE_BITS-1:0] entry_sum;

  logic                  flush_active;

  logic                  add_valid;
  logic [ENTRIES-1:0]    add_target;
  logic [VALUE_BITS-1:0] add_entry_sum;
  logic [VALUE_BITS-1:0] add_value;
  logic                  write_back_valid;
  logic [ENTRIES-1:0]    write_back_target;
  logic [VALUE_BITS-1:0] add_result;

  // --------------------------------------------------------------------------
  // Pipeline rows
  // --------------------------------------------------------------------------

  logic [ROW_KEY-1:0] row_r;
  logic [ROW_KEY-1:0] row_d;
  logic [ROW_KEY-1:0] row_a1;
  logic [ROW_KEY-1:0] row_a2;
  logic [1:0]         write_macro;
  logic [ROW_KEY-1:0] head_row;

  assign row_r       = flight_row[0*ROW_KEY +: ROW_KEY];
  assign row_d       = flight_row[1*ROW_KEY +: ROW_KEY];
  assign row_a1      = flight_row[2*ROW_KEY +: ROW_KEY];
  assign row_a2      = flight_row[3*ROW_KEY +: ROW_KEY];
  assign write_macro = key_macro(row_a2);
  assign head_row    = head_local[LOCAL_BITS-1:1];

  // --------------------------------------------------------------------------
  // C: lookup and decision
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] hit_vector;
  logic [ENTRIES-1:0] hit_onehot;
  logic               hit_any;
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] free_onehot;
  logic               free_any;
  logic [ENTRIES-1:0] leaving_row;
  logic [ENTRIES-1:0] write_conflict;
  logic [ENTRIES-1:0] count_zero;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] victim_onehot;
  logic               eligible_any;
  logic               consumed;
  logic               allocate;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] flush_evicted;
  logic [ENTRIES-1:0] write_back;
  logic [VALUE_BITS-1:0] hit_sum;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_state
    logic [ROW_KEY-1:0] entry_key;

    assign entry_key         = entry_local[i][LOCAL_BITS-1:1];
    assign leaving_row[i]    = flight_valid[0] & (entry_key == row_r);
    assign write_conflict[i] = flight_valid[3] & (key_macro(entry_key) == write_macro);
    assign count_zero[i]     = entry_count[i] == 3'd0;
  end

  assign hit_vector    = head_match & ~entry_busy;
  assign hit_any       = hit_vector != '0;
  assign hit_onehot    = first_set(hit_vector);

  assign free_vector   = ~entry_valid;
  assign free_any      = free_vector != '0;
  assign free_onehot   = first_set(free_vector);

  // victim eligibility, all from registered state
  assign eligible      = entry_valid & ~entry_busy & count_zero & ~leaving_row & ~write_conflict;
  assign eligible_any  = eligible != '0;
  assign victim_onehot = first_set(eligible);

  // A flush holds the head until every entry has left.
  assign consumed      = head_valid & ~flush_active & (hit_any | free_any | eligible_any);
  assign head_take     = ~head_valid | consumed;
  assign allocate      = consumed & ~hit_any;
  assign written       = {ENTRIES{allocate}} & (free_any ? free_onehot : victim_onehot);
  assign flush_evicted = {ENTRIES{flush_active}} & victim_onehot;

  assign victim_valid  = (allocate & ~free_any) | (flush_active & eligible_any);
  assign hit           = consumed & hit_any;
  assign write_back    = {ENTRIES{write_back_valid}} & write_back_target;

  always_comb begin
    victim_local = '0;
    victim_sum   = '0;
    hit_sum      = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      victim_local = victim_local | (entry_local[i] & {LOCAL_BITS{victim_onehot[i]}});
      victim_sum   = victim_sum | (entry_sum[i] & {VALUE_BITS{victim_onehot[i]}});
      hit_sum      = hit_sum | (entry_sum[i] & {VALUE_BITS{hit_onehot[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Countdown for a new entry: its row against R, D and A1
  // --------------------------------------------------------------------------

  logic [2:0] new_count;

  always_comb begin
    if (flight_valid[0] & (head_row == row_r)) begin
      new_count = 3'd3;
    end else if (flight_valid[1] & (head_row == row_d)) begin
      new_count = 3'd2;
    end else if (flight_valid[2] & (head_row == row_a1)) begin
      new_count = 3'd1;
    end else begin
      new_count = 3'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Next match vector for the head register
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] match_next;
  logic               head_repeats;

  assign head_repeats = head_local == candidate_local;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (~head_take) begin
        match_next[i] = head_match[i] & ~flush_evicted[i];
      end else if (written[i]) begin
        match_next[i] = head_repeats;
      end else begin
        match_next[i] = entry_valid[i] & ~flush_evicted[i] & (entry_local[i] == candidate_local);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control flops
  // --------------------------------------------------------------------------

  logic count_active;
  logic control_enable;
  logic control_clk;

  always_comb begin
    count_active = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      count_active = count_active | ~count_zero[i];
    end
  end

  // nothing can change while none of these is set
  assign control_enable = clear | flush | flush_active | head_valid | candidate_valid | add_valid
                        | write_back_valid | count_active | (flight_valid != '0);

  sue_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (clear) begin
      head_valid       <= 1'b0;
      entry_valid      <= '0;
      entry_busy       <= '0;
      flush_active     <= 1'b0;
      add_valid        <= 1'b0;
      write_back_valid <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_count[i] <= 3'd0;
      end
    end else begin
      if (head_take) begin
        head_valid <= candidate_valid;
      end
      entry_valid      <= written | (entry_valid & ~flush_evicted);
      entry_busy       <= (hit_onehot & {ENTRIES{hit}}) | (entry_busy & ~write_back);
      flush_active     <= flush | (flush_active & (entry_valid != '0));
      add_valid        <= hit;
      write_back_valid <= add_valid;
      for (int i = 0; i < ENTRIES; i++) begin
        if (written[i]) begin
          entry_count[i] <= new_count;
        end else if (leaving_row[i]) begin
          entry_count[i] <= 3'd3;
        end else if (~count_zero[i]) begin
          entry_count[i] <= entry_count[i] - 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  logic head_clk;

  sue_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (clear | head_valid | candidate_valid),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_match <= match_next;
    if (head_take) begin
      head_local <= candidate_local;
      head_value <= candidate_value;
    end
  end

  // --------------------------------------------------------------------------
  // Entries, one clock group each
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    sue_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (clear | head_valid | write_back[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (written[i]) begin
        entry_local[i] <= head_local;
        entry_sum[i]   <= head_value;
      end else if (write_back[i]) begin
        entry_sum[i]   <= add_result;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Combiner adder: operands at the end of C, sum written two cycles later
  // --------------------------------------------------------------------------

  logic operand_clk;
  logic target_clk;

  sue_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (clear | head_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    add_target    <= hit_onehot;
    add_entry_sum <= hit_sum;
    add_value     <= head_value;
  end

  sue_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (clear | add_valid),
    .test_enable (test_enable),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    write_back_target <= add_target;
  end

  sue_bank_adder u_adder (
    .clk         (clk),
    .test_enable (test_enable),
    .clear       (clear),
    .fp32        (fp32),
    .enable      (add_valid),
    .operand_a   (add_entry_sum),
    .operand_b   (add_value),
    .result      (add_result)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign victim_possible = head_valid | flush_active;
  assign busy            = head_valid | flush_active | add_valid | write_back_valid;

endmodule
