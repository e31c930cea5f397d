// ============================================================================
// sue_tb.sv
// Self-checking top-level testbench of sue_engine
// ============================================================================

`timescale 1ns / 1ps

module sue_tb;

  import sue_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int LONG_CLOSURE  = 200;
  localparam int RESET_EDGES   = 1;
  localparam int ERROR_LIMIT   = 12;
  localparam int REG_TIMEOUT   = 6000;
  // Combiner entries per bank. The netlist runs compile the bench without the design's
  // package, so the size is repeated here; the pipeline test checks it against the design.
  localparam int COMBINER_SIZE = 24;

  string test_name;
  int    seed;
  real   clk_period;
  real   reg_period;
  real   reg_phase;
  real   reg_stretch;
  real   core_slot_delay;
  real   reg_monitor_delay;
  real   reg_drive_delay;
  longint watchdog_cycles;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ing_valid;
  logic         ing_ready;
  logic [511:0] ing_data;
  logic         drn_valid;
  logic         drn_ready;
  logic [255:0] drn_data;
  logic         drn_last;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         test_mode;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;

  sue_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_data    (ing_data),
    .drn_valid   (drn_valid),
    .drn_ready   (drn_ready),
    .drn_data    (drn_data),
    .drn_last    (drn_last),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Random numbers and reporting
  // ==========================================================================

  longint unsigned random_state;

  function automatic logic [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return rand_below(100) < percent;
  endfunction

  int     error_count;
  longint cycle;

  function automatic void finish_run();
    error_count += sue_check_pkg::failures;
    sue_check_pkg::failures = 0;
    if (reset_transfers > 0) note($sformatf("%0d ingress beats taken at the first edge of a core reset", reset_transfers));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(input string text);
    error_count++;
    $display("error: %s: %s (cycle %0d, %0.3f ns)", test_name, text, cycle, $realtime);
    if (error_count >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void note(input string text);
    $display("note: %s: %s (cycle %0d)", test_name, text, cycle);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic         apply;
    logic [511:0] data;
  } beat_t;

  // ingress driver
  beat_t  beat_queue [$];
  bit     ing_present;
  bit     present_apply;
  bit     ing_hold;
  int     ing_gap_percent;
  longint accepted_beats;
  longint last_accept_cycle;
  longint reset_transfers;

  // engine state as the bench expects it
  bit     cur_fp32;
  bit     cur_clear_on_drain;
  longint expect_accepted;
  longint expect_dropped;

  // drain monitor
  bit     drain_expected;
  bit     drain_active;
  bit     drain_clear;
  bit     drain_adopt;
  int     drain_beat;
  int     drain_mismatches;

  // drain back-pressure
  localparam int DRN_ALWAYS = 0;
  localparam int DRN_RANDOM = 1;
  localparam int DRN_LONG   = 2;
  localparam int DRN_STALL  = 3;
  int     drn_mode;
  int     drn_gap_percent;
  int     drn_stall_left;
  bit     drn_first_stalled;
  bit     drn_last_stalled;

  // outputs seen in the previous slot
  bit           seen_ing_ready;
  bit           seen_drn_valid;
  bit           seen_drn_last;
  logic [255:0] seen_drn_data;
  bit           seen_mbist_done;

  // ingress closures of at least LONG_CLOSURE cycles
  longint ready_low_start;
  longint ready_low_run;
  longint closure_starts [$];
  longint last_closure;

  // resets
  int     core_reset_edges;
  int     reg_reset_edges;
  longint mbist_done_rises;

  event slot_done;
  event reg_slot_done;

  // ==========================================================================
  // Core clock slot
  // ==========================================================================

  // Runs a quarter period after each rising clk edge: first the transfers of that edge,
  // from the levels driven and seen before it, then the checks and the next drive.

  function automatic void on_ingress_beat(input logic [511:0] data, input bit apply);
    accepted_beats++;
    last_accept_cycle = cycle;
    if (drain_active) fail("ingress beat accepted during a drain");
    for (int k = 0; k < LANE_COUNT; k++) begin
      logic [31:0] index;
      logic [31:0] value;
      index = data[64 * k +: 32];
      value = data[64 * k + 32 +: 32];
      if (index[31:14] != 18'd0) expect_dropped++;
      else begin
        expect_accepted++;
        if (apply) sue_ref::table_record(cycle, index[13:0], value, cur_fp32);
      end
    end
  endfunction

  function automatic void on_drain_beat(input logic [255:0] data, input bit last);
    if (!drain_expected) begin
      fail("drain beat without a drain command");
      return;
    end
    if (drain_beat == 0) begin
      sue_ref::table_commit_all();
      drain_active = 1'b1;
      drain_mismatches = 0;
      if (ing_present && last_accept_cycle == ready_low_start) begin
        note($sformatf("drain closed ingress right after the beat accepted in cycle %0d", last_accept_cycle));
      end
    end
    if (last != (drain_beat == DRAIN_BEATS - 1)) begin
      fail($sformatf("drn_last %0d on drain beat %0d", last, drain_beat));
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int half = 0; half < 2; half++) begin
        logic [13:0] index;
        logic [31:0] value;
        logic [31:0] expected;
        int pending_count;
        bit was_known;
        index = drain_index(drain_beat, slot, half);
        value = data[64 * slot + 32 * half +: 32];
        pending_count = sue_ref::pending[int'(index)].size();
        if (!sue_ref::table_check(index, value, drain_clear, drain_adopt, expected, was_known)) begin
          drain_mismatches++;
          if (drain_mismatches <= 6) begin
            if (!was_known) begin
              fail($sformatf("drain beat %0d slot %0d: index %0d holds a value unknown to the model",
                             drain_beat, slot, index));
            end else begin
              fail($sformatf("drain beat %0d slot %0d: index %0d (bank %0d, macro %0d, row %0d, half %0d) seen %08h, expected %08h%s",
                             drain_beat, slot, index, bank_of(index), macro_of(index), row_of(index),
                             half, value, expected,
                             pending_count > 2 ? $sformatf(" or within the bound of %0d FP32 additions", pending_count) :
                             (pending_count == 2 ? " or another order" : "")));
            end
          end
        end
      end
    end
    drain_beat++;
    if (drain_beat == DRAIN_BEATS) begin
      drain_expected = 1'b0;
      drain_active = 1'b0;
      drain_adopt = 1'b0;
      drain_beat = 0;
      if (drain_mismatches > 0) fail($sformatf("drain had %0d wrong entries", drain_mismatches));
    end
  endfunction

  function automatic void drive_drain_ready();
    bit ready;
    ready = 1'b1;
    case (drn_mode)
      DRN_RANDOM: ready = !chance(drn_gap_percent);
      DRN_LONG: begin
        if (drn_stall_left > 0) begin
          drn_stall_left--;
          ready = 1'b0;
        end else if (drain_expected && seen_drn_valid && drain_beat == 0 && !drn_first_stalled) begin
          drn_first_stalled = 1'b1;
          drn_stall_left = 120;
          ready = 1'b0;
        end else if (drain_expected && seen_drn_valid && drain_beat == DRAIN_BEATS - 1 && !drn_last_stalled) begin
          drn_last_stalled = 1'b1;
          drn_stall_left = 90;
          ready = 1'b0;
        end else if (chance(1)) begin
          drn_stall_left = 30 + rand_below(250);
          ready = 1'b0;
        end else begin
          ready = !chance(drn_gap_percent);
        end
      end
      DRN_STALL: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    drn_ready = ready;
  endfunction

  function automatic void core_slot();
    bit in_reset;

    // reset seen at this edge
    in_reset = !rst_n;
    if (in_reset) core_reset_edges++;
    else core_reset_edges = 0;

    // Ingress transfer at this edge. ing_ready is registered, so a beat can still be taken at
    // the first edge after rst_n falls; the reset then discards it.
    if (ing_valid && seen_ing_ready) begin
      if (in_reset) begin
        reset_transfers++;
        if (core_reset_edges > RESET_EDGES) fail("ingress beat taken while the core is in reset");
      end else begin
        on_ingress_beat(ing_data, present_apply);
      end
      ing_present = 1'b0;
    end

    // drain transfer at this edge, or a held beat
    if (seen_drn_valid && drn_ready) begin
      if (in_reset && core_reset_edges > RESET_EDGES) fail("drain beat given while the core is in reset");
      else if (!in_reset) on_drain_beat(seen_drn_data, seen_drn_last);
    end else if (seen_drn_valid && !drn_ready && !in_reset) begin
      if (!drn_valid || drn_data != seen_drn_data || drn_last != seen_drn_last) begin
        fail("drain beat changed or withdrawn while drn_ready was low");
      end
    end

    // ports closed while the core is in reset
    if (core_reset_edges >= RESET_EDGES) begin
      if (ing_ready) fail($sformatf("ing_ready high %0d edges into a core reset", core_reset_edges));
      if (drn_valid) fail($sformatf("drn_valid high %0d edges into a core reset", core_reset_edges));
    end
    // The BIST result flops are gated. Under reset their gate's enable register opens one edge
    // after the reset register and the flops clear one edge later, at the third edge.
    if (core_reset_edges >= 3 && (mbist_done || mbist_fail)) fail("mbist_done or mbist_fail high while the core is in reset");
    if (drn_valid && !drain_expected && !in_reset) begin
      fail("drn_valid without a drain command");
    end
    if (mbist_done && !seen_mbist_done) mbist_done_rises++;

    // outputs for the next edge
    seen_ing_ready = ing_ready;
    seen_drn_valid = drn_valid;
    seen_drn_last = drn_last;
    seen_drn_data = drn_data;
    seen_mbist_done = mbist_done;

    // long ingress closures
    if (!ing_ready) begin
      if (ready_low_run == 0) ready_low_start = cycle;
      ready_low_run++;
      if (ready_low_run == LONG_CLOSURE) closure_starts.push_back(ready_low_start);
    end else begin
      if (ready_low_run > 0) last_closure = ready_low_run;
      ready_low_run = 0;
    end

    // next ingress beat
    if (!ing_present && !ing_hold && beat_queue.size() > 0 && !chance(ing_gap_percent)) begin
      beat_t beat;
      beat = beat_queue.pop_front();
      ing_present = 1'b1;
      present_apply = beat.apply;
      ing_data = beat.data;
    end
    ing_valid = ing_present;

    drive_drain_ready();

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Register clock slot
  // ==========================================================================

  bit seen_reg_ack;
  bit reg_req_at_edge;

  function automatic void reg_slot();
    if (!reg_rst_n) reg_reset_edges++;
    else reg_reset_edges = 0;
    if (reg_reset_edges >= 1 && reg_ack) fail("reg_ack high while reg_rst_n is low");
    if (reg_reset_edges == 0) begin
      if (reg_ack && !seen_reg_ack && !reg_req_at_edge) fail("reg_ack rose without a request");
      if (!reg_ack && seen_reg_ack && reg_req_at_edge) fail("reg_ack fell while reg_req was high");
    end
    seen_reg_ack = reg_ack;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(slot_done);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(reg_slot_done);
  endtask

  task automatic wait_ingress_empty(input int limit = 200000);
    longint start;
    start = cycle;
    while (beat_queue.size() > 0 || ing_present) begin
      @(slot_done);
      if (cycle - start > limit) begin
        fail("ingress traffic did not finish");
        return;
      end
    end
  endtask

  task automatic wait_accepted(input longint count, input int limit = 100000);
    longint start;
    start = cycle;
    while (accepted_beats < count) begin
      @(slot_done);
      if (cycle - start > limit) begin
        fail($sformatf("ingress stalled: %0d beats accepted, waiting for %0d", accepted_beats, count));
        return;
      end
    end
  endtask

  task automatic wait_ready(input int limit = 400);
    int waited;
    waited = 0;
    while (!seen_ing_ready) begin
      @(slot_done);
      waited++;
      if (waited > limit) begin
        fail("ing_ready did not rise");
        return;
      end
    end
  endtask

  // Stops the ingress driver after the beat that it presents now.
  task automatic ingress_pause();
    ing_hold = 1'b1;
    while (ing_present) @(slot_done);
  endtask

  // withdraws the presented beat and all queued ones
  task automatic ingress_abort();
    ing_present = 1'b0;
    ing_valid = 1'b0;
    beat_queue.delete();
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic logic [31:0] out_of_range_index();
    logic [31:0] index;
    index = rand32();
    if (index[31:14] == 18'd0) index[14 + rand_below(18)] = 1'b1;
    return index;
  endfunction

  function automatic logic [31:0] small_value();
    if (cur_fp32) return sue_ref::fp32_from_int(rand_below(31) - 15);
    return rand32();
  endfunction

  function automatic logic [31:0] normal_fp32();
    logic [31:0] value;
    value = rand32();
    value[30:23] = 8'(1 + rand_below(254));
    return value;
  endfunction

  function automatic logic [13:0] random_index();
    logic [31:0] value;
    value = rand32();
    return value[13:0];
  endfunction

  function automatic logic [13:0] index_in_bank(input int bank);
    return bank_indices[bank][rand_below(2048)];
  endfunction

  function automatic void push_beat(input logic [31:0] index [LANE_COUNT],
                                    input logic [31:0] value [LANE_COUNT], input bit apply = 1'b1);
    beat_t beat;
    beat.apply = apply;
    for (int k = 0; k < LANE_COUNT; k++) begin
      beat.data[64 * k +: 32] = index[k];
      beat.data[64 * k + 32 +: 32] = value[k];
    end
    beat_queue.push_back(beat);
  endfunction

  // pairs waiting to be packed into beats
  logic [31:0] pair_index [$];
  logic [31:0] pair_value [$];

  function automatic void add_pair(input logic [31:0] index, input logic [31:0] value);
    pair_index.push_back(index);
    pair_value.push_back(value);
  endfunction

  function automatic void shuffle_pairs();
    for (int i = pair_index.size() - 1; i > 0; i--) begin
      int j;
      logic [31:0] swap;
      j = rand_below(i + 1);
      swap = pair_index[i];
      pair_index[i] = pair_index[j];
      pair_index[j] = swap;
      swap = pair_value[i];
      pair_value[i] = pair_value[j];
      pair_value[j] = swap;
    end
  endfunction

  // Packs the waiting pairs into beats, eight at a time, padding with out-of-range pairs.
  function automatic void push_pairs();
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    int lane;
    lane = 0;
    for (int i = 0; i < pair_index.size(); i++) begin
      index[lane] = pair_index[i];
      value[lane] = pair_value[i];
      lane++;
      if (lane == LANE_COUNT) begin
        push_beat(index, value);
        lane = 0;
      end
    end
    if (lane > 0) begin
      for (int k = lane; k < LANE_COUNT; k++) begin
        index[k] = out_of_range_index();
        value[k] = rand32();
      end
      push_beat(index, value);
    end
    pair_index.delete();
    pair_value.delete();
  endfunction

  // index sets, per bank
  logic [13:0] bank_set [4][BANK_COUNT][$];
  bit          index_taken [ENTRIES];

  function automatic bit set_contains(input int set, input int bank, input logic [13:0] index);
    for (int i = 0; i < bank_set[set][bank].size(); i++) begin
      if (bank_set[set][bank][i] == index) return 1'b1;
    end
    return 1'b0;
  endfunction

  // count indices in each bank, none held by another set
  function automatic void fill_bank_set(input int set, input int count);
    for (int b = 0; b < BANK_COUNT; b++) begin
      bank_set[set][b].delete();
      while (bank_set[set][b].size() < count) begin
        logic [13:0] candidate;
        candidate = index_in_bank(b);
        if (!index_taken[candidate]) begin
          index_taken[candidate] = 1'b1;
          bank_set[set][b].push_back(candidate);
        end
      end
    end
  endfunction

  function automatic void clear_taken();
    for (int i = 0; i < ENTRIES; i++) index_taken[i] = 1'b0;
  endfunction

  // one pair per bank in every beat, each bank's set in turn
  function automatic void push_set_in_turn(input int set, input int count, input bit apply,
                                           input bit fixed, input logic [31:0] fixed_value);
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    int order [LANE_COUNT];
    for (int t = 0; t < count; t++) begin
      random_bank_order(order);
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = bank_set[set][order[k]][t % bank_set[set][order[k]].size()];
        value[k] = fixed ? fixed_value : small_value();
      end
      push_beat(index, value, apply);
    end
  endfunction

  // one pair per bank in every beat, a random member of each bank's set, often one of the
  // first three
  function automatic void push_set_random(input int set, input int count, input int near_percent);
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    int order [LANE_COUNT];
    for (int t = 0; t < count; t++) begin
      random_bank_order(order);
      for (int k = 0; k < LANE_COUNT; k++) begin
        int size;
        size = bank_set[set][order[k]].size();
        index[k] = bank_set[set][order[k]][rand_below(chance(near_percent) ? 3 : size)];
        value[k] = small_value();
      end
      push_beat(index, value);
    end
  endfunction

  // lane k of a beat carries bank order[k]
  function automatic void random_bank_order(output int order [LANE_COUNT]);
    for (int k = 0; k < LANE_COUNT; k++) order[k] = k;
    for (int k = LANE_COUNT - 1; k > 0; k--) begin
      int j;
      int swap;
      j = rand_below(k + 1);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
  endfunction

  // Random traffic: collisions, a hot set, a medium set, whole beats on one index and
  // out-of-range pairs.
  logic [13:0] hot_set [8];
  logic [13:0] medium_set [200];

  function automatic void make_random_sets();
    for (int i = 0; i < 8; i++) hot_set[i] = random_index();
    for (int i = 0; i < 200; i++) medium_set[i] = random_index();
  endfunction

  function automatic void push_random_beats(input int count, input bit apply = 1'b1);
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    for (int n = 0; n < count; n++) begin
      bit one_index;
      logic [13:0] shared;
      one_index = chance(5);
      shared = hot_set[rand_below(8)];
      for (int k = 0; k < LANE_COUNT; k++) begin
        int kind;
        kind = rand_below(100);
        if (one_index) index[k] = {18'd0, shared};
        else if (kind < 8) index[k] = out_of_range_index();
        else if (kind < 33) index[k] = {18'd0, hot_set[rand_below(8)]};
        else if (kind < 63) index[k] = {18'd0, medium_set[rand_below(200)]};
        else index[k] = {18'd0, random_index()};
        value[k] = small_value();
      end
      push_beat(index, value, apply);
    end
  endfunction

  bit background_on;

  // keeps random beats queued while background_on is set
  task automatic background_traffic();
    while (background_on) begin
      if (beat_queue.size() < 8) push_random_beats(8);
      @(slot_done);
    end
  endtask

  // Backlog: every index of a bank on one table macro, in random order. A bank that gets
  // only such pairs can evict at most half as fast as it takes them, because a read never
  // meets the write of the same macro, so its queue fills and its credits run out.
  logic [13:0] backlog_list [BANK_COUNT][$];

  function automatic void fill_backlog_lists(input int macro_offset);
    for (int b = 0; b < BANK_COUNT; b++) begin
      backlog_list[b].delete();
      for (int i = 0; i < 2048; i++) begin
        if (int'(macro_of(bank_indices[b][i])) == (b + macro_offset) % MACRO_COUNT) begin
          backlog_list[b].push_back(bank_indices[b][i]);
        end
      end
      backlog_list[b].shuffle();
    end
  endfunction

  // Beats whose eight lanes all go to one bank with distinct indices, over the banks of a
  // mask in turn. The lists hold 64 beats per bank.
  function automatic void push_backlog(input bit [BANK_COUNT-1:0] banks, input int beats_per_bank);
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    for (int t = 0; t < beats_per_bank; t++) begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        if (!banks[b]) continue;
        for (int k = 0; k < LANE_COUNT; k++) begin
          index[k] = {18'd0, backlog_list[b].pop_front()};
          value[k] = small_value();
        end
        push_beat(index, value);
      end
    end
  endfunction

  // Every bank's combiner filled with entries of its drain row 0 only: several beats of
  // half 0 and of half 1, so that hits on busy entries take more entries. A flush then
  // ends with writes to macro 0 row 0, which a drain reads first and BIST and CLEAR write first.
  function automatic void push_row_zero_burst(input int beats);
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    for (int half = 0; half < 2; half++) begin
      for (int t = 0; t < beats; t++) begin
        for (int k = 0; k < LANE_COUNT; k++) begin
          index[k] = {18'd0, index_at[k][0][half]};
          value[k] = small_value();
        end
        push_beat(index, value);
      end
    end
  endfunction

  // Combiner eligibility. Each bank takes fresh indices on one macro, which keep the
  // combiner full and block that macro for four cycles out of eight, and between them pairs
  // on a few rows of two other macros, in turn or at random, with twin halves and repeats of
  // one index back to back. Entries of those rows are then the only victims in the blocked
  // cycles, and pairs are allocated while their row or its twin is between read and write.
  function automatic void push_twin_stress(input int beats, input int macro_offset,
                                           input int fresh_percent, input int row_count,
                                           input bit both_halves, input bit in_turn);
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    int order [LANE_COUNT];
    int rows [BANK_COUNT][$];
    int last_row [BANK_COUNT];
    int last_half [BANK_COUNT];
    int older_row [BANK_COUNT];
    int older_half [BANK_COUNT];
    int fresh [BANK_COUNT];
    int turn [BANK_COUNT];
    fill_backlog_lists(macro_offset);
    for (int b = 0; b < BANK_COUNT; b++) begin
      rows[b].delete();
      for (int r = 0; r < row_count; r++) begin
        int macro;
        macro = (b + macro_offset + 1 + 2 * r / row_count) % MACRO_COUNT;
        rows[b].push_back(4 * rand_below(256) + macro);
      end
      last_row[b] = rows[b][0];
      last_half[b] = 0;
      older_row[b] = rows[b][row_count - 1];
      older_half[b] = 0;
      fresh[b] = 0;
      turn[b] = 0;
    end
    for (int t = 0; t < beats; t++) begin
      random_bank_order(order);
      for (int k = 0; k < LANE_COUNT; k++) begin
        int b;
        int kind;
        int row;
        int half;
        b = order[k];
        kind = rand_below(100);
        if (kind < fresh_percent) begin
          index[k] = {18'd0, backlog_list[b][fresh[b] % backlog_list[b].size()]};
          fresh[b]++;
        end else begin
          kind = rand_below(100);
          if (in_turn) begin
            row = both_halves ? rows[b][(turn[b] / 2) % row_count] : rows[b][turn[b] % row_count];
            half = both_halves ? turn[b] % 2 : 0;
            turn[b]++;
          end else if (kind < 30) begin
            row = last_row[b];
            half = both_halves ? 1 - last_half[b] : 0;
          end else if (kind < 50) begin
            row = last_row[b];
            half = last_half[b];
          end else if (kind < 70) begin
            row = older_row[b];
            half = both_halves ? 1 - older_half[b] : 0;
          end else begin
            row = rows[b][rand_below(row_count)];
            half = both_halves ? rand_below(2) : 0;
          end
          older_row[b] = last_row[b];
          older_half[b] = last_half[b];
          last_row[b] = row;
          last_half[b] = half;
          index[k] = {18'd0, index_at[b][row][half]};
        end
        value[k] = small_value();
      end
      push_beat(index, value);
    end
  endfunction

  // Evict and send again. Each bank takes fresh indices, and often the pair of two beats
  // before again, or its twin half, so that a pair is often allocated while its own row is
  // between read and write.
  function automatic void push_evict_again(input int beats);
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    int order [LANE_COUNT];
    logic [13:0] previous [BANK_COUNT][2];
    for (int b = 0; b < BANK_COUNT; b++) begin
      previous[b][0] = index_in_bank(b);
      previous[b][1] = index_in_bank(b);
    end
    for (int t = 0; t < beats; t++) begin
      random_bank_order(order);
      for (int k = 0; k < LANE_COUNT; k++) begin
        int b;
        logic [13:0] next;
        b = order[k];
        next = index_in_bank(b);
        if (chance(40)) begin
          next = previous[b][1];
          if (chance(50)) next = index_at[b][drain_row_of(next)][!half_of(next)];
        end
        previous[b][1] = previous[b][0];
        previous[b][0] = next;
        index[k] = {18'd0, next};
        value[k] = small_value();
      end
      push_beat(index, value);
    end
  endfunction

  // FLUSH of twin rows alone: every bank holds 1 to 12 rows with both halves resident and
  // nothing else, so that each eviction starts the countdown of the other half and the flush
  // must wait for it to run down, down to the last entry.
  task automatic twin_flushes();
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    for (int rows = 1; rows <= 12; rows++) begin
      for (int r = 0; r < rows; r++) begin
        int j [BANK_COUNT];
        for (int b = 0; b < BANK_COUNT; b++) j[b] = rand_below(BANK_ROWS);
        for (int half = 0; half < 2; half++) begin
          for (int k = 0; k < LANE_COUNT; k++) begin
            index[k] = {18'd0, index_at[k][j[k]][half ^ (r % 2)]};
            value[k] = small_value();
          end
          push_beat(index, value);
        end
      end
      wait_ingress_empty();
      run_flush();
    end
  endtask

  // FLUSH time. One bank at a time takes both halves of one row at full rate, so hits on busy
  // entries fill several entries of that row, which a flush must evict one after another.
  // A flush of E entries ends within about 5E + 5 cycles plus the adder's busy time, which is
  // checked against a FLUSH of empty combiners. HITS gives the number of entries.
  task automatic flush_time();
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    logic [31:0] hits;
    longint empty_closure;
    longint longest;
    run_flush();
    run_flush();
    empty_closure = last_closure;
    longest = 0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      int row;
      int entries;
      row = rand_below(BANK_ROWS);
      reg_write_word(REG_HITS, 32'd0);
      for (int t = 0; t < 12; t++) begin
        index[0] = {18'd0, index_at[b][row][t % 2]};
        value[0] = small_value();
        for (int k = 1; k < LANE_COUNT; k++) begin
          index[k] = out_of_range_index();
          value[k] = rand32();
        end
        push_beat(index, value);
      end
      wait_ingress_empty();
      wait_cycles(16);
      reg_read(REG_HITS, hits);
      entries = 12 - int'(hits);
      run_flush();
      if (last_closure - empty_closure > longest) longest = last_closure - empty_closure;
      if (last_closure - empty_closure > 5 * entries + 8) begin
        fail($sformatf("FLUSH of %0d entries of one row in bank %0d took %0d cycles more than an empty one",
                       entries, b, last_closure - empty_closure));
      end
    end
    $display("FLUSH of one row: at most %0d cycles more than an empty FLUSH (%0d cycles)", longest, empty_closure);
  endtask

  // Countdown of each combiner entry in turn. Slots below the one under test are filled
  // with rows of macro 3, the rest with rows of macros 0 to 2, and one of these (G) sits
  // next to it. Each bank then takes six pairs back to back: macro 3, the twin of G,
  // macro 3, G, G and one more. The first three evict slot 0 in turn, so that the twin's
  // row is in stage D when the second G finds the first one busy. That G is allocated in
  // the slot under test, because macro 3 is blocked by the write in stage A2. It must count
  // down before the last pair can evict it, or its read overtakes the twin's write and the
  // twin's update is lost. Slot 0 takes the evictions and is not tested.
  task automatic countdown_slots();
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    logic [13:0] stream [6][LANE_COUNT];
    for (int slot = 1; slot < COMBINER_SIZE; slot++) begin
      int partner;
      partner = (slot == 1) ? 2 : slot - 1;

      // fill
      for (int i = 0; i < COMBINER_SIZE; i++) begin
        for (int k = 0; k < LANE_COUNT; k++) begin
          if (i < slot && i != partner) index[k] = {18'd0, index_at[k][4 * i + 3][0]};
          else index[k] = {18'd0, index_at[k][4 * (32 + i) + i % 3][0]};
          value[k] = 32'(16 * slot + i);
        end
        push_beat(index, value);
      end
      wait_ingress_empty();

      // six pairs back to back
      for (int k = 0; k < LANE_COUNT; k++) begin
        stream[0][k] = index_at[k][4 * 64 + 3][0];
        stream[1][k] = index_at[k][4 * (32 + partner) + partner % 3][1];
        stream[2][k] = index_at[k][4 * 65 + 3][0];
        stream[3][k] = index_at[k][4 * (32 + partner) + partner % 3][0];
        stream[4][k] = stream[3][k];
        stream[5][k] = index_at[k][4 * 66][0];
      end
      for (int t = 0; t < 6; t++) begin
        for (int k = 0; k < LANE_COUNT; k++) begin
          index[k] = {18'd0, stream[t][k]};
          value[k] = 32'(256 * slot + t + 1);
        end
        push_beat(index, value);
      end
      wait_ingress_empty();
      run_flush();
    end
  endtask

  // Last pair behind a stalled head. Every bank's combiner is filled with rows of macro 3,
  // then takes six more back to back. The first four evict one entry each, so macro 3 is
  // blocked by the write in stage A2 for the next four cycles and the fifth waits in the
  // head register. The sixth is stored in the queue while the head waits, and nothing
  // follows it, so the queue must keep running on its own stored pair.
  task automatic stalled_head_last_pair();
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    for (int t = 0; t < COMBINER_SIZE + 6; t++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = {18'd0, index_at[k][4 * (128 + t) + 3][0]};
        value[k] = 32'(t + 1);
      end
      push_beat(index, value);
    end
    wait_ingress_empty();
    run_flush();
  endtask

  // FLUSH rate. Every bank's combiner holds entries on distinct rows with their macros in
  // turn, so that some entry is eligible in every cycle and the flush evicts one a cycle.
  // The bank is busy until the last of these is written, and an empty FLUSH waits for the
  // settling time instead. The difference is exactly COMBINER_SIZE + 2 cycles. A shorter
  // FLUSH has reopened ingress before its last write.
  task automatic flush_rate();
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    longint empty_closure;
    run_flush();
    run_flush();
    empty_closure = last_closure;
    for (int i = 0; i < COMBINER_SIZE; i++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = {18'd0, index_at[k][4 * (160 + i) + i % 4][1]};
        value[k] = small_value();
      end
      push_beat(index, value);
    end
    wait_ingress_empty();
    wait_cycles(16);
    run_flush();
    $display("FLUSH of %0d entries on distinct rows: %0d cycles more than an empty FLUSH",
             COMBINER_SIZE, last_closure - empty_closure);
    if (last_closure - empty_closure > COMBINER_SIZE + 2) begin
      fail($sformatf("FLUSH of %0d entries on distinct rows took %0d cycles more than an empty one, over one entry a cycle",
                     COMBINER_SIZE, last_closure - empty_closure));
    end
    if (last_closure - empty_closure < COMBINER_SIZE + 2) begin
      fail($sformatf("FLUSH of %0d entries on distinct rows took %0d cycles more than an empty one, too few to write them all",
                     COMBINER_SIZE, last_closure - empty_closure));
    end
  endtask

  // Writes a command while a backlog still streams in. Beats not taken when reg_ack rises
  // are withdrawn. Ingress is closed by then, so none of them was accepted.
  task automatic command_in_backlog(input bit [BANK_COUNT-1:0] banks, input int beats_per_bank,
                                    input int macro_offset, input logic [31:0] command,
                                    input bit clear);
    int bank_count;
    bank_count = $countones(banks);
    if (command == CMD_DRAIN && clear != cur_clear_on_drain) write_control(cur_fp32, clear);
    ing_gap_percent = 10;
    fill_backlog_lists(macro_offset);
    push_backlog(banks, beats_per_bank);
    wait_accepted(accepted_beats + longint'(bank_count * beats_per_bank * 3 / 4));
    fork
      begin
        wait (reg_req == 1'b1 && reg_ack == 1'b1);
        ingress_abort();
      end
    join_none
    if (command == CMD_DRAIN) run_drain(clear, 1'b0);
    else reg_write_word(REG_COMMAND, command);
    ing_gap_percent = 0;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // One process runs the handshake for every caller, so that the handshake is compiled once.
  bit          reg_port_taken;
  bit          reg_request_pending;
  bit          reg_request_write;
  bit          reg_request_immediate;
  bit          reg_request_chained;
  int          reg_request_hold;
  logic [7:0]  reg_request_address;
  logic [31:0] reg_request_data;
  logic [31:0] reg_response_data;
  bit          reg_response_done;

  // Four-phase access. done is 0 when a register-port reset abandoned the access. With
  // chained, the access returns in the time step where reg_ack falls, so that the next one
  // can raise reg_req at once. hold keeps reg_req high for more reg_clk cycles after reg_ack.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input bit immediate = 1'b0,
                            input bit chained = 1'b0, input int hold = 0);
    while (reg_port_taken) @(reg_slot_done);
    reg_port_taken = 1'b1;
    reg_request_immediate = immediate;
    reg_request_chained = chained;
    reg_request_hold = hold;
    reg_request_write = write;
    reg_request_address = address;
    reg_request_data = data;
    reg_request_pending = 1'b1;
    wait (reg_request_pending == 1'b0);
    read_data = reg_response_data;
    done = reg_response_done;
    reg_port_taken = 1'b0;
  endtask

  task automatic reg_server();
    forever begin
      wait (reg_request_pending == 1'b1);
      reg_handshake(reg_request_write, reg_request_address, reg_request_data, reg_response_data,
                    reg_response_done, reg_request_immediate, reg_request_chained, reg_request_hold);
      reg_request_pending = 1'b0;
    end
  endtask

  // With immediate, reg_req rises at once instead of at the next reg_clk drive point.
  task automatic reg_handshake(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit done, input bit immediate,
                               input bit chained, input int hold);
    int waited;
    done = 1'b0;
    read_data = 32'd0;
    if (!immediate || reg_ack || !reg_rst_n) begin
      @(reg_slot_done);
      #(reg_drive_delay - reg_monitor_delay);
    end
    waited = 0;
    while (reg_ack || !reg_rst_n) begin
      @(reg_slot_done);
      #(reg_drive_delay - reg_monitor_delay);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stayed high before a request");
        return;
      end
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(reg_slot_done);
      if (!reg_rst_n) return;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of address %02h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    repeat (hold) begin
      @(reg_slot_done);
      if (!reg_rst_n) return;
      if (!reg_ack) begin
        fail("reg_ack fell while reg_req was held high");
        break;
      end
      if (reg_rdata != read_data && !write) fail("reg_rdata changed while reg_ack was high");
    end
    #(reg_drive_delay - reg_monitor_delay);
    if (!reg_rst_n) return;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      if (chained) @(reg_ack or reg_slot_done);
      else @(reg_slot_done);
      if (!reg_rst_n) return;
      waited++;
      if (waited > 2 * REG_TIMEOUT) begin
        fail("reg_ack did not fall");
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, 32'd0, value, done);
    if (!done) fail($sformatf("read of address %02h abandoned", address));
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    bit done;
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused, done);
    if (!done) fail($sformatf("write of address %02h abandoned", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, address,
                     value, expected, mask));
    end
  endtask

  function automatic logic [31:0] status_idle();
    return 32'h0000_0004;
  endfunction

  // Accesses back to back, reads and writes mixed. Each request rises in the time step where
  // reg_ack of the one before falls, while the acknowledge of a core access may still be
  // crossing. A read that took the old acknowledge would return the value of the access
  // before, so consecutive reads go to registers of different values. Some requests are held
  // high for up to three cycles after reg_ack, as a slow master may. Ingress must be idle.
  task automatic register_chain(input int count);
    bit hits_known;
    bit refused;
    hits_known = 1'b0;
    refused = 1'b0;
    for (int n = 0; n < count; n++) begin
      bit write;
      bit check;
      bit done;
      logic [7:0] address;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] value;
      write = 1'b0;
      check = 1'b1;
      data = rand32();
      expected = 32'd0;
      case (rand_below(12))
        0, 1: begin
          address = REG_ID;
          expected = ENGINE_ID;
        end
        2: begin
          address = REG_CONTROL;
          expected = {30'd0, cur_clear_on_drain, cur_fp32};
        end
        3: begin
          write = 1'b1;
          address = REG_CONTROL;
          data = {30'd0, !cur_clear_on_drain, cur_fp32};
        end
        4: begin
          address = REG_STATUS;
          expected = status_idle() | {30'd0, refused, 1'b0};
        end
        5: begin
          write = 1'b1;
          address = REG_COMMAND;
          data = chance(50) ? 32'd0 : 32'(5 + rand_below(3));
          refused = 1'b1;
        end
        6: begin
          write = 1'b1;
          address = REG_STATUS;
          data = 32'h0000_0002;
          refused = 1'b0;
        end
        7: begin
          address = REG_ACCEPTED;
          expected = 32'(expect_accepted);
        end
        8: begin
          address = REG_DROPPED;
          expected = 32'(expect_dropped);
        end
        9: begin
          write = 1'b1;
          address = REG_DROPPED + 8'(rand_below(3));
          if (address == REG_DROPPED) expect_dropped = 0;
          if (address == REG_ACCEPTED) expect_accepted = 0;
          if (address == REG_HITS) hits_known = 1'b1;
        end
        10: begin
          address = REG_HITS;
          check = hits_known;
        end
        default: begin
          write = chance(50);
          address = 8'h40 + 8'(rand_below(64));
        end
      endcase
      reg_access(write, address, data, value, done, n > 0, 1'b1, chance(40) ? 1 + rand_below(3) : 0);
      if (!done) fail($sformatf("chained access %0d to address %02h abandoned", n, address));
      else if (write && address == REG_CONTROL) cur_clear_on_drain = data[1];
      else if (!write && check && value != expected) begin
        fail($sformatf("chained read %0d of address %02h returns %08h, expected %08h", n, address, value, expected));
      end
    end
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  task automatic poll_idle(input int limit = 60000);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) return;
      if (cycle - start > limit) begin
        fail("STATUS.BUSY stayed high");
        return;
      end
    end
  endtask

  // the first long ingress closure that began at or after a cycle
  function automatic bit closure_after(input longint from, output longint start);
    foreach (closure_starts[i]) begin
      if (closure_starts[i] >= from) begin
        start = closure_starts[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pairs accepted before the closure of a CLEAR or BIST are erased; the table reads zero.
  task automatic erase_before_closure(input longint from, input string what);
    longint start;
    if (!closure_after(from, start)) begin
      fail($sformatf("no ingress closure seen for %s", what));
      return;
    end
    void'(sue_ref::table_erase_through(start));
    sue_ref::table_zero();
  endtask

  task automatic run_flush();
    reg_write_word(REG_COMMAND, CMD_FLUSH);
    poll_idle();
  endtask

  task automatic run_clear();
    longint from;
    from = cycle;
    reg_write_word(REG_COMMAND, CMD_CLEAR);
    poll_idle();
    erase_before_closure(from, "CLEAR");
  endtask

  task automatic write_control(input bit fp32, input bit clear_on_drain);
    reg_write_word(REG_CONTROL, {30'd0, clear_on_drain, fp32});
    cur_clear_on_drain = clear_on_drain;
  endtask

  // Drain with the given clear-on-drain setting; the monitor checks every beat.
  task automatic run_drain(input bit clear, input bit wait_end = 1'b1);
    if (clear != cur_clear_on_drain) write_control(cur_fp32, clear);
    drain_clear = clear;
    drain_expected = 1'b1;
    drn_first_stalled = 1'b0;
    drn_last_stalled = 1'b0;
    reg_write_word(REG_COMMAND, CMD_DRAIN);
    if (wait_end) finish_drain();
  endtask

  task automatic finish_drain();
    longint start;
    start = cycle;
    while (drain_expected) begin
      @(slot_done);
      if (cycle - start > 40000) begin
        fail($sformatf("drain stopped after %0d beats", drain_beat));
        drain_expected = 1'b0;
        return;
      end
    end
    poll_idle();
  endtask

  // TYPE change: ingress is stopped first, so every pair before it keeps the old type.
  task automatic run_type(input bit fp32, output logic [31:0] command_seen);
    bit hold;
    hold = ing_hold;
    ingress_pause();
    reg_write_word(REG_CONTROL, {30'd0, cur_clear_on_drain, fp32});
    reg_read(REG_COMMAND, command_seen);
    sue_ref::table_commit_all();
    cur_fp32 = fp32;
    poll_idle();
    ing_hold = hold;
  endtask

  task automatic run_type_simple(input bit fp32);
    logic [31:0] command_seen;
    run_type(fp32, command_seen);
  endtask

  task automatic wait_mbist_done(input longint rises_before, input int limit = 20000);
    longint start;
    start = cycle;
    while (mbist_done_rises == rises_before) begin
      @(slot_done);
      if (cycle - start > limit) begin
        fail("mbist_done did not rise");
        return;
      end
    end
  endtask

  task automatic pulse_mbist_start();
    @(slot_done);
    mbist_start = 1'b1;
    wait_cycles(6);
    mbist_start = 1'b0;
  endtask

  // fail bit of one macro in every bank
  function automatic logic [39:0] macro_in_every_bank(input int macro);
    logic [39:0] bits;
    bits = '0;
    for (int b = 0; b < BANK_COUNT; b++) bits[5 * b + macro] = 1'b1;
    return bits;
  endfunction

  task automatic check_bist_result(input logic [39:0] expected_bits, input string what);
    logic [31:0] status;
    bit fail_expected;
    fail_expected = expected_bits != 40'd0;
    if (!mbist_done) fail($sformatf("%s: mbist_done low after the run", what));
    if (mbist_fail != fail_expected) fail($sformatf("%s: mbist_fail %0d", what, mbist_fail));
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BIST_DONE]) fail($sformatf("%s: STATUS.BIST_DONE low", what));
    if (status[STATUS_BIST_FAIL] != fail_expected) fail($sformatf("%s: STATUS.BIST_FAIL %0d", what, status[STATUS_BIST_FAIL]));
    reg_expect(REG_BIST_FAIL_LO, expected_bits[31:0], {what, ": BIST_FAIL_LO"});
    reg_expect(REG_BIST_FAIL_HI, {24'd0, expected_bits[39:32]}, {what, ": BIST_FAIL_HI"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core register and pipeline state after a core reset, as the bench expects it.
  function automatic void core_reset_bookkeeping(input bit forget);
    if (forget) sue_ref::table_forget_records();
    else void'(sue_ref::table_erase_through(cycle));
    cur_fp32 = 1'b1;
    cur_clear_on_drain = 1'b0;
    expect_accepted = 0;
    expect_dropped = 0;
    drain_expected = 1'b0;
    drain_active = 1'b0;
    drain_adopt = 1'b0;
    drain_beat = 0;
  endfunction

  // Holds rst_n low across low_edges rising clk edges. With forget, the entries of pairs in
  // flight become unknown; otherwise they must be lost.
  task automatic core_reset(input int low_edges, input bit forget, input bit abort_traffic);
    @(slot_done);
    rst_n = 1'b0;
    if (abort_traffic) ingress_abort();
    core_reset_bookkeeping(forget);
    #0.001;
    seen_ing_ready = ing_ready;
    seen_drn_valid = drn_valid;
    repeat (low_edges) @(slot_done);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int low_edges);
    @(reg_slot_done);
    #(reg_drive_delay - reg_monitor_delay);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (low_edges) @(reg_slot_done);
    #(reg_drive_delay - reg_monitor_delay);
    reg_rst_n = 1'b1;
  endtask

  task automatic start_engine();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(24);
    rst_n = 1'b1;
    wait_reg_cycles(2);
    #(reg_drive_delay - reg_monitor_delay);
    reg_rst_n = 1'b1;
    sue_fault_pkg::collision_check = 1'b1;
    wait_ready();
  endtask

  // ==========================================================================
  // Rate measurement
  // ==========================================================================

  // Pairs accepted per 1,000 cycles over a window that opens at a given beat count.
  task automatic measure_rate(input longint first_beat, input int window, output int per_kcycle,
                              output real start_ns, output real end_ns);
    longint start_cycle;
    longint start_beats;
    wait_accepted(first_beat);
    start_cycle = cycle;
    start_beats = accepted_beats;
    start_ns = $realtime;
    while (cycle < start_cycle + window) @(slot_done);
    end_ns = $realtime;
    per_kcycle = int'((accepted_beats - start_beats) * LANE_COUNT * 1000 / window);
  endtask

  task automatic require_rate(input string what, input int per_kcycle);
    $display("%s: %0d pairs per 1,000 cycles", what, per_kcycle);
    if (per_kcycle < 8000) fail($sformatf("%s ran at %0d pairs per 1,000 cycles, below 8,000", what, per_kcycle));
  endtask

  task automatic check_counters(input string what);
    wait_cycles(40);
    reg_expect(REG_ACCEPTED, 32'(expect_accepted), {what, ": ACCEPTED"});
    reg_expect(REG_DROPPED, 32'(expect_dropped), {what, ": DROPPED"});
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  // Every index of the table is sent once, one pair per bank per beat, so no pair can hit
  // in a combiner and each accepted pair becomes exactly one table read-modify-write. The
  // update rate is therefore the pair rate at ingress, and HITS must read zero afterwards.
  task automatic test_workload();
    int order [LANE_COUNT];
    logic [13:0] sequence_of [BANK_COUNT][2048];
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    logic [31:0] hits;
    int per_kcycle;
    real start_ns;
    real end_ns;

    start_engine();
    run_clear();

    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int i = 0; i < 2048; i++) sequence_of[b][i] = bank_indices[b][i];
      for (int i = 2047; i > 0; i--) begin
        int j;
        logic [13:0] swap;
        j = rand_below(i + 1);
        swap = sequence_of[b][i];
        sequence_of[b][i] = sequence_of[b][j];
        sequence_of[b][j] = swap;
      end
    end
    for (int t = 0; t < 2048; t++) begin
      random_bank_order(order);
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = {18'd0, sequence_of[order[k]][t]};
        value[k] = normal_fp32();
      end
      push_beat(index, value);
    end

    measure_rate(accepted_beats + 256, 1500, per_kcycle, start_ns, end_ns);
    $display("FIGURE pairs_per_kcycle %0d", per_kcycle);
    $display("FIGURE updates_per_kcycle %0d", per_kcycle);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    require_rate("workload", per_kcycle);

    wait_ingress_empty();
    run_drain(1'b0);
    reg_read(REG_HITS, hits);
    if (hits != 0) fail($sformatf("HITS reads %0d in an all-miss workload, so updates differ from pairs", hits));
    check_counters("workload");
    if (expect_accepted != ENTRIES) fail($sformatf("workload sent %0d pairs", expect_accepted));
  endtask

  // ==========================================================================
  // Test: mapping, hot indices, strides and combiner hazards
  // ==========================================================================

  function automatic void mapping_checks();
    int faults;
    faults = build_mapping();
    if (faults != 0) fail($sformatf("index mapping is not one to one (%0d faults)", faults));

    // strides 1, 8 and multiples of 64: even over the banks within one period
    for (int m = -1; m < 256; m++) begin
      int stride;
      int period;
      int count [BANK_COUNT];
      stride = (m == -1) ? 1 : (m == 0) ? 8 : 64 * m;
      period = ENTRIES;
      while (period > 1 && (stride * period) % ENTRIES == 0 && ((stride * (period / 2)) % ENTRIES == 0)) period = period / 2;
      for (int b = 0; b < BANK_COUNT; b++) count[b] = 0;
      for (int k = 0; k < period; k++) count[bank_of(14'((k * stride) % ENTRIES))]++;
      for (int b = 0; b < BANK_COUNT; b++) begin
        if (period >= BANK_COUNT && count[b] != period / BANK_COUNT) begin
          fail($sformatf("stride %0d: bank %0d holds %0d of %0d indices", stride, b, count[b], period));
          break;
        end
        if (period < BANK_COUNT && count[b] > 1) begin
          fail($sformatf("stride %0d: bank %0d holds %0d of %0d indices", stride, b, count[b], period));
          break;
        end
      end
    end

    // Power-of-two strides: up to 256 even over the four macros of every bank, 512 over two,
    // larger ones put at most two indices in a bank, which the combiner holds.
    for (int p = 0; p < 14; p++) begin
      int stride;
      int count [BANK_COUNT][MACRO_COUNT];
      stride = 1 << p;
      for (int b = 0; b < BANK_COUNT; b++) begin
        for (int q = 0; q < MACRO_COUNT; q++) count[b][q] = 0;
      end
      for (int k = 0; k < ENTRIES / stride; k++) begin
        logic [13:0] index;
        index = 14'(k * stride);
        count[bank_of(index)][macro_of(index)]++;
      end
      for (int b = 0; b < BANK_COUNT; b++) begin
        int total;
        int used;
        int largest;
        total = 0;
        used = 0;
        largest = 0;
        for (int q = 0; q < MACRO_COUNT; q++) begin
          total += count[b][q];
          if (count[b][q] > 0) used++;
          if (count[b][q] > largest) largest = count[b][q];
        end
        if ((p <= 8 && (used != MACRO_COUNT || largest * MACRO_COUNT != total))
            || (p == 9 && used < 2)
            || (p >= 10 && total > 2)) begin
          fail($sformatf("stride %0d: bank %0d uses %0d macros for %0d indices", stride, b, used, total));
          break;
        end
      end
    end

    // beats of a stride of 1 to 2,048 reach eight different banks
    for (int p = 0; p < 12; p++) begin
      for (int t = 0; t < ENTRIES / (8 << p); t++) begin
        bit [BANK_COUNT-1:0] reached;
        reached = '0;
        for (int k = 0; k < LANE_COUNT; k++) reached[bank_of(14'((8 * t + k) << p))] = 1'b1;
        if (reached != '1) begin
          fail($sformatf("stride %0d: beat %0d reaches banks %b", 1 << p, t, reached));
          break;
        end
      end
    end
  endfunction

  task automatic test_pipeline();
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    int per_kcycle;
    real start_ns;
    real end_ns;
    logic [31:0] hits;

    mapping_checks();
    start_engine();
    run_clear();

    // Combiner capacity: every bank cycles through COMBINER_SIZE indices twice, and the
    // second round must hit throughout; with one index more it cannot.
    clear_taken();
    fill_bank_set(0, COMBINER_SIZE + 1);
    for (int extra = 0; extra < 2; extra++) begin
      logic [31:0] hits;
      for (int t = 0; t < 2 * (COMBINER_SIZE + extra); t++) begin
        for (int k = 0; k < LANE_COUNT; k++) begin
          index[k] = bank_set[0][k][t % (COMBINER_SIZE + extra)];
          value[k] = small_value();
        end
        push_beat(index, value);
      end
      wait_ingress_empty();
      run_flush();
      reg_read(REG_HITS, hits);
      reg_write_word(REG_HITS, 32'd0);
      if (extra == 0 && hits != BANK_COUNT * COMBINER_SIZE) begin
        fail($sformatf("%0d hits with %0d indices per bank in turn, expected %0d; the combiner does not hold %0d entries",
                       hits, COMBINER_SIZE, BANK_COUNT * COMBINER_SIZE, COMBINER_SIZE));
      end
      if (extra == 1 && hits >= BANK_COUNT * (COMBINER_SIZE + 1)) begin
        fail($sformatf("%0d hits with %0d indices per bank in turn; the combiner holds more than %0d entries",
                       hits, COMBINER_SIZE + 1, COMBINER_SIZE));
      end
    end

    // hot indices 0 to 7, one per bank, every beat
    for (int t = 0; t < 1200; t++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = k;
        value[k] = small_value();
      end
      push_beat(index, value);
    end
    measure_rate(accepted_beats + 100, 1000, per_kcycle, start_ns, end_ns);
    require_rate("hot indices 0 to 7", per_kcycle);
    wait_ingress_empty();

    // stride 64: 32 indices per bank in turn, more than a combiner holds
    for (int t = 0; t < 1200; t++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = (64 * (8 * t + k)) % ENTRIES;
        value[k] = small_value();
      end
      push_beat(index, value);
    end
    measure_rate(accepted_beats + 100, 1000, per_kcycle, start_ns, end_ns);
    require_rate("stride 64", per_kcycle);
    wait_ingress_empty();

    // back-to-back equal indices: a whole beat on one index, then pairs of lanes
    for (int t = 0; t < 24; t++) begin
      logic [13:0] shared;
      shared = (t % 3 == 0) ? 14'd9 : random_index();
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = shared;
        value[k] = small_value();
      end
      push_beat(index, value);
    end
    for (int t = 0; t < 40; t++) begin
      for (int k = 0; k < LANE_COUNT; k += 2) begin
        index[k] = random_index();
        index[k + 1] = index[k];
        value[k] = small_value();
        value[k + 1] = small_value();
      end
      push_beat(index, value);
    end

    // Full combiner and evictions followed at once by hits: per bank one more index than
    // the combiner holds, in turn, with both halves of a row and rows of one macro.
    for (int b = 0; b < BANK_COUNT; b++) begin
      logic [13:0] first;
      bank_set[0][b].delete();
      first = index_in_bank(b);
      bank_set[0][b].push_back(first);
      bank_set[0][b].push_back(first ^ 14'd9);
      while (bank_set[0][b].size() < COMBINER_SIZE + 1) begin
        logic [13:0] candidate;
        candidate = index_in_bank(b);
        if (bank_set[0][b].size() < 8 && macro_of(candidate) != macro_of(first)) continue;
        if (!set_contains(0, b, candidate)) bank_set[0][b].push_back(candidate);
      end
    end
    push_set_in_turn(0, 400, 1'b1, 1'b0, 32'd0);

    // random order over a few more indices than entries, repeats often close together
    for (int b = 0; b < BANK_COUNT; b++) begin
      while (bank_set[0][b].size() < COMBINER_SIZE + 4) begin
        logic [13:0] candidate;
        candidate = index_in_bank(b);
        if (!set_contains(0, b, candidate)) bank_set[0][b].push_back(candidate);
      end
    end
    push_set_random(0, 300, 50);

    // two lanes on one bank
    for (int t = 0; t < 200; t++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        int b;
        b = (k / 2 + t) % BANK_COUNT;
        index[k] = bank_set[0][b][rand_below(COMBINER_SIZE + 4)];
        value[k] = small_value();
      end
      push_beat(index, value);
    end

    wait_ingress_empty();
    run_drain(1'b0);
    check_counters("pipeline");
    reg_read(REG_HITS, hits);
    if (64'(hits) > expect_accepted) fail($sformatf("HITS %0d exceeds %0d accepted pairs", hits, expect_accepted));

    // directed combiner cases, INT32
    run_type_simple(1'b0);
    countdown_slots();
    stalled_head_last_pair();
    run_drain(1'b0);

    // Twin halves in flight, INT32. Each stream starts from empty combiners with its own
    // seed, so that it repeats exactly.
    random_state = 64'd831068972;
    push_twin_stress(1200, 0, 30, 8, 1'b1, 1'b0);
    wait_ingress_empty();
    run_flush();
    random_state = 64'd56515108;
    push_twin_stress(1200, 0, 30, 8, 1'b1, 1'b0);
    wait_ingress_empty();
    run_flush();
    push_evict_again(800);
    wait_ingress_empty();
    run_drain(1'b0);
    check_counters("twin halves");
  endtask

  // ==========================================================================
  // Test: random traffic with back-pressure
  // ==========================================================================

  task automatic test_random(input bit fp32);
    start_engine();
    if (!fp32) run_type_simple(1'b0);
    run_clear();
    make_random_sets();

    // drain with clear on drain issued while beats are waiting
    ing_gap_percent = 20;
    push_random_beats(800);
    wait_accepted(accepted_beats + 400);
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 30;
    run_drain(1'b1);

    // drain under long stalls, issued with ingress running
    ing_gap_percent = 50;
    push_random_beats(600);
    wait_accepted(accepted_beats + 500);
    drn_mode = DRN_LONG;
    drn_gap_percent = 10;
    run_drain(1'b0);
    wait_ingress_empty();

    // final state
    ing_gap_percent = 0;
    push_random_beats(200);
    wait_ingress_empty();
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 60;
    run_drain(1'b0);
    check_counters("random");
  endtask

  // ==========================================================================
  // Test: FP32 values
  // ==========================================================================

  function automatic logic [31:0] special_fp32();
    logic [31:0] value;
    value = rand32();
    case (rand_below(12))
      0: value = QUIET_NAN;
      1: value = {value[31], 8'hFF, 1'b0, value[21:0] | 22'd1};
      2: value = {value[31], 8'hFF, 23'd0};
      3: value = {value[31], 31'd0};
      4: value = {value[31], 8'h00, value[22:0]};
      5: value = {value[31], 8'(1 + rand_below(3)), value[22:0]};
      6: value = {value[31], 8'(252 + rand_below(3)), value[22:0]};
      7: value = {value[31], 8'h01, 23'd0};
      8: value = {value[31], FP32_MAX[30:0]};
      default: value = normal_fp32();
    endcase
    return value;
  endfunction

  // second value close to the first, for cancellation and rounding cases
  function automatic logic [31:0] partner_fp32(input logic [31:0] first);
    logic [31:0] value;
    logic [31:0] noise;
    noise = rand32();
    value = first;
    case (rand_below(5))
      0: value[31] = !first[31];
      1: value = {!first[31], first[30:0] + 31'(rand_below(5))};
      2: value = {first[31], first[30:23] - 8'(rand_below(26)), noise[22:0]};
      3: value = {noise[31], first[30:23] - 8'(24 + rand_below(3)), 23'd0};
      default: value = special_fp32();
    endcase
    return value;
  endfunction

  task automatic test_fp32();
    bit used [ENTRIES];
    logic [13:0] singles [$];
    logic [13:0] patterned [$];
    logic [31:0] pattern [12];
    logic [31:0] special_set [$];
    int special_size [$];
    int cursor;

    start_engine();
    run_clear();
    for (int i = 0; i < ENTRIES; i++) used[i] = 1'b0;

    // table values written in INT32 as NaN payloads, infinities, subnormals and zeros
    run_type_simple(1'b0);
    pattern = '{32'h7F80_0001, 32'h7FBF_FFFF, 32'hFFC0_0001, 32'h7FC0_0001, 32'hFF80_0000,
                32'h7F80_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h8000_0000, 32'h0040_0000,
                FP32_MAX, 32'h8080_0000};
    for (int n = 0; n < 96; n++) begin
      logic [13:0] index;
      do index = random_index(); while (used[index]);
      used[index] = 1'b1;
      add_pair({18'd0, index}, pattern[n % 12]);
      patterned.push_back(index);
    end
    push_pairs();
    wait_ingress_empty();
    run_type_simple(1'b1);
    foreach (patterned[i]) begin
      logic [31:0] first;
      first = (i % 3 == 0) ? {rand32() & 32'h8000_0000} : special_fp32();
      add_pair({18'd0, patterned[i]}, first);
      if (i % 2 == 1) add_pair({18'd0, patterned[i]}, partner_fp32(first));
    end

    // entries with one or two values: every legal result is enumerated
    for (int n = 0; n < 1400; n++) begin
      logic [13:0] index;
      logic [31:0] first;
      do index = random_index(); while (used[index]);
      used[index] = 1'b1;
      first = special_fp32();
      add_pair({18'd0, index}, first);
      if (n % 2 == 1) add_pair({18'd0, index}, partner_fp32(first));
      else singles.push_back(index);
    end

    // exact sets: small integers, and values of one binade with short mantissas, some
    // cancelling to zero
    for (int n = 0; n < 128; n++) begin
      logic [13:0] index;
      logic [31:0] values [24];
      logic [7:0] exponent;
      do index = random_index(); while (used[index]);
      used[index] = 1'b1;
      exponent = 8'(8 + rand_below(200));
      for (int v = 0; v < 24; v++) begin
        logic [31:0] noise;
        noise = rand32();
        if (n < 64) values[v] = sue_ref::fp32_from_int(rand_below(4001) - 2000);
        else values[v] = {noise[31], exponent, noise[22:15], 15'd0};
        if (n % 16 == 3 && v >= 12) values[v] = values[v - 12] ^ 32'h8000_0000;
        add_pair({18'd0, index}, values[v]);
      end
    end

    // bounded sets: full mantissas over a few binades, mixed signs
    for (int n = 0; n < 64; n++) begin
      logic [13:0] index;
      int exponent;
      int count;
      do index = random_index(); while (used[index]);
      used[index] = 1'b1;
      exponent = 20 + rand_below(200);
      count = 3 + rand_below(20);
      for (int v = 0; v < count; v++) begin
        logic [31:0] value;
        value = rand32();
        value[30:23] = 8'(exponent - 8 + rand_below(17));
        add_pair({18'd0, index}, value);
      end
    end

    // overflow, flushed partial sums and special values in larger sets
    special_set = '{FP32_MAX, FP32_MAX, FP32_MAX ^ 32'h8000_0000,
                    FP32_MAX ^ 32'h8000_0000, FP32_MAX ^ 32'h8000_0000, FP32_MAX,
                    FP32_MAX, FP32_MAX, FP32_MAX, FP32_MAX,
                    32'h00C0_0000, 32'h8080_0000, 32'h0080_0000,
                    32'h8100_0000, 32'h00C0_0000, 32'h00C0_0000, 32'h8000_0001,
                    32'h0080_0001, 32'h8080_0000, 32'h0000_0005,
                    QUIET_NAN, 32'h3F80_0000, 32'h4000_0000,
                    32'h7F80_0001, FP32_INF, 32'h3F80_0000,
                    FP32_INF, 32'h3F80_0000, 32'hC0A0_0000,
                    FP32_INF, 32'hFF80_0000, 32'h4040_0000,
                    32'hFF80_0000, FP32_MAX, FP32_MAX, 32'h3F80_0000,
                    32'h8000_0000, 32'h8000_0000, 32'h8000_0000,
                    32'h8000_0001, 32'h0000_0000, 32'h807F_FFFF,
                    32'h3F80_0000, 32'hBF80_0000, 32'h4000_0000, 32'hC000_0000};
    special_size = '{3, 3, 4, 3, 4, 3, 3, 3, 3, 3, 4, 3, 3, 4};
    cursor = 0;
    foreach (special_size[n]) begin
      logic [13:0] index;
      do index = random_index(); while (used[index]);
      used[index] = 1'b1;
      for (int v = 0; v < special_size[n]; v++) add_pair({18'd0, index}, special_set[cursor + v]);
      cursor += special_size[n];
    end

    // out-of-range pairs whose low bits alias entries in use
    for (int n = 0; n < 400; n++) begin
      logic [31:0] index;
      index = out_of_range_index();
      index[13:0] = pair_index[rand_below(pair_index.size())][13:0];
      add_pair(index, normal_fp32());
    end

    shuffle_pairs();
    ing_gap_percent = 10;
    push_pairs();
    wait_ingress_empty();
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 20;
    run_drain(1'b0);
    check_counters("FP32 sets");

    // one more value into entries that now hold nonzero results
    foreach (singles[i]) begin
      logic [31:0] held;
      logic [31:0] value;
      held = sue_ref::base[int'(singles[i])];
      value = special_fp32();
      if (chance(60) && held[30:23] > 8'd30 && held[30:23] < 8'd220) begin
        value = rand32();
        value[30:23] = held[30:23] - 8'(rand_below(3)) + 8'(rand_below(3));
        if (chance(30)) value[30:23] = held[30:23] - 8'(23 + rand_below(3));
      end
      add_pair({18'd0, singles[i]}, value);
    end
    shuffle_pairs();
    ing_gap_percent = 0;
    push_pairs();
    wait_ingress_empty();
    drn_mode = DRN_ALWAYS;
    run_drain(1'b0);
  endtask

  // ==========================================================================
  // Test: commands
  // ==========================================================================

  task automatic test_commands();
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    logic [31:0] command_seen;
    logic [31:0] status;

    start_engine();
    run_clear();
    make_random_sets();

    // (index 0, INT32 7) settled in a combiner, then CLEAR: index 0 must read zero
    run_type_simple(1'b0);
    index[0] = 32'd0;
    value[0] = 32'd7;
    for (int k = 1; k < LANE_COUNT; k++) begin
      index[k] = out_of_range_index();
      value[k] = rand32();
    end
    push_beat(index, value);
    wait_ingress_empty();
    wait_cycles(64);
    run_clear();

    // TYPE change with pairs queued: INT32 value 1 to one bank, then FP32
    clear_taken();
    index_taken[0] = 1'b1;
    fill_bank_set(0, 20);
    for (int t = 0; t < 40; t++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = bank_set[0][0][rand_below(20)];
        value[k] = 32'd1;
      end
      push_beat(index, value);
    end
    wait_ingress_empty();
    run_type(1'b1, command_seen);
    if (command_seen != CMD_TYPE && command_seen != CMD_NONE) begin
      fail($sformatf("COMMAND reads %0d during a TYPE change", command_seen));
    end
    if (command_seen == CMD_TYPE) note("COMMAND read 5 while the TYPE change ran");

    // FLUSH with ingress running
    for (int t = 0; t < 160; t++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = chance(50) ? medium_set[rand_below(200)] : hot_set[rand_below(8)];
        value[k] = small_value();
      end
      push_beat(index, value);
    end
    wait_accepted(accepted_beats + 60);
    run_flush();
    wait_ingress_empty();

    // drain issued while beats are accepted back to back, under random back-pressure,
    // with commands refused while it runs
    push_random_beats(300);
    wait_accepted(accepted_beats + 100);
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 40;
    run_drain(1'b0, 1'b0);
    wait_cycles(200);
    reg_write_word(REG_COMMAND, CMD_FLUSH);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_REFUSED] || !status[STATUS_BUSY]) fail($sformatf("STATUS %08h after a command during a drain", status));
    reg_write_word(REG_CONTROL, {30'd0, cur_clear_on_drain, !cur_fp32});
    reg_expect(REG_CONTROL, {30'd0, cur_clear_on_drain, cur_fp32}, "CONTROL after a refused write");
    reg_expect(REG_COMMAND, CMD_DRAIN, "COMMAND during a drain");
    finish_drain();
    reg_expect(REG_STATUS, status_idle() | 32'h2, "STATUS after a drain with a refused command");
    reg_write_word(REG_STATUS, 32'h0000_001D);
    reg_expect(REG_STATUS, status_idle() | 32'h2, "STATUS after writing zero to REFUSED");
    reg_write_word(REG_STATUS, 32'h0000_0002);
    reg_expect(REG_STATUS, status_idle(), "STATUS after clearing REFUSED");
    reg_write_word(REG_COMMAND, 32'd7);
    reg_expect(REG_STATUS, status_idle() | 32'h2, "STATUS after command code 7");
    reg_write_word(REG_STATUS, 32'h0000_0002);
    wait_ingress_empty();

    // TYPE change from FP32 to INT32 with full combiners, then INT32 on the same entries
    fill_bank_set(1, COMBINER_SIZE + 2);
    push_set_in_turn(1, 72, 1'b1, 1'b0, 32'd0);
    wait_ingress_empty();
    run_type_simple(1'b0);
    push_set_random(1, 100, 0);

    // drain with clear on drain right after a beat, under long back-pressure
    push_random_beats(300);
    wait_accepted(accepted_beats + 250);
    drn_mode = DRN_LONG;
    drn_gap_percent = 15;
    run_drain(1'b1);
    wait_ingress_empty();

    // entries untouched since must read zero
    push_random_beats(80);
    wait_ingress_empty();
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 25;
    run_drain(1'b0);
    check_counters("commands");

    // DRAIN while a backlog in bank 2 streams in, then with clear on drain in bank 7, INT32
    run_type_simple(1'b0);
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 20;
    command_in_backlog(8'h04, 60, 2, CMD_DRAIN, 1'b0);
    finish_drain();
    command_in_backlog(8'h80, 60, 3, CMD_DRAIN, 1'b1);
    finish_drain();

    // Combiners holding drain row 0 only: the last flush writes go to the row that a drain
    // reads first and that CLEAR zeroes first.
    drn_mode = DRN_ALWAYS;
    push_row_zero_burst(6);
    wait_ingress_empty();
    run_drain(1'b0);
    push_row_zero_burst(6);
    wait_ingress_empty();
    run_clear();
    twin_flushes();
    flush_time();
    flush_rate();
    push_row_zero_burst(2);
    wait_ingress_empty();
    run_drain(1'b0);
    check_counters("backlogs");
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  // reads a core register from the moment rst_n rises
  task automatic access_after_core_reset(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit done;
    reg_access(1'b0, address, 32'd0, value, done, 1'b1);
    if (!done) fail("register access after a core reset abandoned");
    else if (value != expected) fail($sformatf("register %02h reads %08h after a core reset, expected %08h", address, value, expected));
  endtask

  // Presents one beat of a set in the cycle where rst_n rises.
  task automatic present_after_reset(input int set);
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    push_set_random(set, 1, 0);
    ing_present = 1'b1;
    present_apply = 1'b1;
    ing_data = beat_queue[0].data;
    ing_valid = 1'b1;
    void'(beat_queue.pop_front());
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit done;

    start_engine();
    run_clear();
    clear_taken();
    fill_bank_set(0, COMBINER_SIZE);
    fill_bank_set(1, COMBINER_SIZE);
    fill_bank_set(2, 12);
    fill_bank_set(3, 12);

    // Full combiners in mid-traffic, each bank's indices in turn so that nothing is evicted,
    // and a reset at its minimum length. Those pairs never reach the table, so their
    // entries must still read zero after the drain.
    push_set_in_turn(0, 400, 1'b0, 1'b1, 32'h3F80_0000);
    wait_accepted(accepted_beats + 200);
    fork
      core_reset(16, 1'b0, 1'b1);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        access_after_core_reset(REG_CONTROL, 32'h0000_0001);
      end
      present_after_reset(2);
    join
    wait_ready(60);
    push_set_random(2, 120, 0);
    wait_ingress_empty();
    run_flush();
    sue_ref::table_commit_all();

    // Reset a few cycles after the last hits, with a core access issued during the reset and
    // reg_clk moved to another phase.
    reg_stretch = 0.25 + 3.5 * $itor(rand_below(1000)) / 1000.0;
    write_control(1'b1, 1'b1);
    push_set_in_turn(1, 150, 1'b0, 1'b1, 32'h3F80_0000);
    wait_ingress_empty();
    wait_cycles(6);
    fork
      core_reset(24, 1'b0, 1'b1);
      begin
        wait (rst_n == 1'b0);
        wait_reg_cycles(2);
        fork
          begin
            reg_access(1'b0, REG_CONTROL, 32'd0, value, done);
            if (!done || value != 32'h0000_0001) fail($sformatf("CONTROL read during a core reset returns %08h", value));
          end
          begin
            while (rst_n == 1'b0) begin
              @(reg_slot_done);
              if (reg_ack && rst_n == 1'b0) fail("core register acknowledged while the core is in reset");
            end
          end
        join
      end
      present_after_reset(3);
    join
    wait_ready(60);
    push_set_random(3, 120, 0);
    wait_ingress_empty();
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 10;
    run_drain(1'b0);
    check_counters("core reset");

    // FLUSH written while a backlog in every bank streams in, then a core reset, which
    // drops whatever the flush left in a queue or combiner
    run_type_simple(1'b0);
    command_in_backlog(8'hFF, 56, 0, CMD_FLUSH, 1'b0);
    poll_idle();
    sue_ref::table_commit_all();
    core_reset(16, 1'b0, 1'b1);
    wait_ready(60);

    // Core resets while drain beats flow, in pass 0 and in pass 1. The table is unchanged
    // and the next drain gives exactly 2,048 beats.
    drn_mode = DRN_ALWAYS;
    run_drain(1'b0, 1'b0);
    wait (drain_beat >= 600);
    core_reset(16, 1'b0, 1'b0);
    wait_ready(60);
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 20;
    run_drain(1'b0, 1'b0);
    wait (drain_beat >= 1400);
    core_reset(16, 1'b0, 1'b0);
    wait_ready(60);
    run_drain(1'b0);

    // the same with every beat on bank 6 alone
    run_type_simple(1'b0);
    command_in_backlog(8'h40, 60, 1, CMD_FLUSH, 1'b0);
    poll_idle();
    sue_ref::table_commit_all();
    core_reset(16, 1'b0, 1'b1);
    wait_ready(60);
    drn_mode = DRN_ALWAYS;
    run_drain(1'b0);
    check_counters("resets after a backlog");
  endtask

  // ==========================================================================
  // Test: register-port and combined resets
  // ==========================================================================

  // One access with a reset at reg_clk cycle `offset` after reg_req rises. The kind of
  // reset is 0 register port, 1 core, 2 both.
  task automatic access_with_reset(input int offset, input int kind);
    logic [31:0] control_before;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] control_after;
    bit done;
    bit write;
    logic [7:0] address;

    control_before = {30'd0, cur_clear_on_drain, cur_fp32};
    write = (offset % 2 == 0);
    address = write ? REG_CONTROL : (offset % 4 == 1 ? REG_ACCEPTED : REG_ID);
    written = {30'd0, !cur_clear_on_drain, cur_fp32};
    fork
      reg_access(write, address, written, value, done);
      begin
        wait (reg_req == 1'b1);
        wait_reg_cycles(offset);
        fork
          if (kind != 1) reg_reset(4);
          if (kind != 0) begin
            @(reg_slot_done);
            core_reset(16, 1'b1, 1'b0);
          end
        join
      end
    join

    // access from the moment the resets end
    reg_access(1'b0, REG_CONTROL, 32'd0, control_after, done, 1'b1);
    if (!done) fail("CONTROL read after a reset abandoned");
    if (kind == 0) begin
      if (control_after != control_before && !(write && control_after == written)) begin
        fail($sformatf("CONTROL reads %08h after a register-port reset, expected %08h or %08h",
                       control_after, control_before, written));
      end
    end else begin
      if (control_after != 32'h0000_0001 && !(write && control_after == {30'd0, written[1], 1'b1})) begin
        fail($sformatf("CONTROL reads %08h after a core reset, expected 00000001 or %08h", control_after,
                       {30'd0, written[1], 1'b1}));
      end
    end
    cur_clear_on_drain = control_after[1];
    reg_expect(REG_ID, ENGINE_ID, "ID after a reset");
    if (kind == 2 || offset % 3 == 0) reg_stretch = 0.25 + 3.5 * $itor(rand_below(1000)) / 1000.0;
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    bit done;
    longint req_cycle;
    int transfer_cycles;

    start_engine();
    run_clear();
    make_random_sets();

    // length of one core-register access in reg_clk cycles
    transfer_cycles = 0;
    fork
      reg_access(1'b0, REG_CONTROL, 32'd0, value, done);
      begin
        wait (reg_req == 1'b1);
        while (reg_req || reg_ack) begin
          @(reg_slot_done);
          transfer_cycles++;
        end
      end
    join
    $display("core register access: %0d reg_clk cycles", transfer_cycles);

    // register-port reset alone in each cycle of a transfer, traffic running
    background_on = 1'b1;
    ing_gap_percent = 30;
    fork
      background_traffic();
    join_none
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) access_with_reset(offset, 0);
    background_on = 1'b0;
    wait_ingress_empty();
    drn_mode = DRN_ALWAYS;
    run_drain(cur_clear_on_drain);
    check_counters("register-port resets");

    // core reset alone, then both, in each cycle of a transfer
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) access_with_reset(offset, 1);
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) access_with_reset(offset, 2);

    // both resets from random points, not aligned
    for (int n = 0; n < 6; n++) begin
      wait_cycles(rand_below(60));
      fork
        reg_reset(4);
        begin
          wait_cycles(rand_below(12));
          core_reset(16, 1'b1, 1'b0);
        end
      join
      access_after_core_reset(REG_CONTROL, 32'h0000_0001);
      cur_clear_on_drain = 1'b0;
    end

    // core register access waits for the core reset, the ID register does not
    fork
      core_reset(40, 1'b1, 1'b0);
      begin
        wait (rst_n == 1'b0);
        wait_reg_cycles(1);
        reg_access(1'b0, REG_ID, 32'd0, value, done);
        if (!done || value != ENGINE_ID) fail($sformatf("ID read during a core reset returns %08h", value));
        if (rst_n == 1'b1) fail("ID read during a core reset waited for the core");
        reg_access(1'b0, REG_DROPPED, 32'd0, value, done);
        if (!done || value != 32'd0) fail($sformatf("DROPPED read during a core reset returns %08h", value));
      end
      begin
        wait (rst_n == 1'b0);
        wait_reg_cycles(1);
        while (rst_n == 1'b0) begin
          @(reg_slot_done);
          if (reg_ack && reg_addr != REG_ID && rst_n == 1'b0) fail("core register acknowledged while the core is in reset");
        end
      end
    join

    // resets during a drain and during a clear
    background_on = 1'b0;
    wait_ingress_empty();
    // the table is unknown after the core resets, so this drain is not checked
    drain_expected = 1'b1;
    drain_adopt = 1'b1;
    drain_clear = cur_clear_on_drain;
    reg_write_word(REG_COMMAND, CMD_DRAIN);
    wait (drain_beat > 300);
    core_reset(16, 1'b1, 1'b0);
    wait_ready(60);
    sue_ref::table_forget_all();
    reg_write_word(REG_COMMAND, CMD_CLEAR);
    wait_cycles(100);
    core_reset(16, 1'b1, 1'b0);
    wait_ready(60);

    // the engine works normally afterwards
    run_clear();
    ing_gap_percent = 0;
    push_random_beats(250);
    wait_ingress_empty();
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 20;
    run_drain(1'b0);
    check_counters("after the resets");
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];
    logic [31:0] command_seen;
    logic [31:0] status;
    logic [7:0] unknown_address [6];

    start_engine();

    // reset values
    reg_expect(REG_ID, ENGINE_ID, "ID");
    reg_expect(REG_CONTROL, 32'h0000_0001, "CONTROL after reset");
    reg_expect(REG_COMMAND, CMD_NONE, "COMMAND after reset");
    reg_expect(REG_STATUS, status_idle(), "STATUS after reset");
    reg_expect(REG_DROPPED, 32'd0, "DROPPED after reset");
    reg_expect(REG_ACCEPTED, 32'd0, "ACCEPTED after reset");
    reg_expect(REG_HITS, 32'd0, "HITS after reset");
    reg_expect(REG_BIST_FAIL_LO, 32'd0, "BIST_FAIL_LO after reset");
    reg_expect(REG_BIST_FAIL_HI, 32'd0, "BIST_FAIL_HI after reset");

    // read-only registers ignore writes
    reg_write_word(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ENGINE_ID, "ID after a write");
    reg_write_word(REG_BIST_FAIL_LO, 32'hFFFF_FFFF);
    reg_write_word(REG_BIST_FAIL_HI, 32'hFFFF_FFFF);
    reg_expect(REG_BIST_FAIL_LO, 32'd0, "BIST_FAIL_LO after a write");
    reg_expect(REG_BIST_FAIL_HI, 32'd0, "BIST_FAIL_HI after a write");

    // unknown addresses read zero and ignore writes
    unknown_address = '{8'h09, 8'h0A, 8'h0F, 8'h10, 8'h81, 8'hFF};
    foreach (unknown_address[i]) begin
      reg_write_word(unknown_address[i], rand32());
      reg_expect(unknown_address[i], 32'd0, $sformatf("unknown address %02h", unknown_address[i]));
    end
    reg_expect(REG_CONTROL, 32'h0000_0001, "CONTROL after writes to unknown addresses");
    reg_expect(REG_STATUS, status_idle(), "STATUS after writes to unknown addresses");

    // CONTROL: clear on drain alone starts nothing, undefined bits read zero
    write_control(1'b1, 1'b1);
    reg_expect(REG_CONTROL, 32'h0000_0003, "CONTROL with clear on drain");
    reg_expect(REG_STATUS, status_idle(), "STATUS after a CONTROL write of bit 1");
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFD);
    cur_clear_on_drain = 1'b0;
    reg_expect(REG_CONTROL, 32'h0000_0001, "CONTROL after a write of undefined bits");

    // counters, clear on write, and combiner hits of one index in separate beats
    run_clear();
    for (int t = 0; t < 10; t++) begin
      index[0] = 32'd5;
      value[0] = sue_ref::fp32_from_int(1);
      for (int k = 1; k < LANE_COUNT; k++) begin
        index[k] = out_of_range_index();
        value[k] = rand32();
      end
      push_beat(index, value);
      wait_ingress_empty();
      wait_cycles(12);
    end
    wait_cycles(30);
    reg_expect(REG_ACCEPTED, 32'd10, "ACCEPTED after ten pairs");
    reg_expect(REG_DROPPED, 32'd70, "DROPPED after seventy out-of-range pairs");
    reg_expect(REG_HITS, 32'd9, "HITS after one index ten times");
    reg_write_word(REG_ACCEPTED, 32'h0000_1234);
    reg_expect(REG_ACCEPTED, 32'd0, "ACCEPTED after a write");
    reg_expect(REG_DROPPED, 32'd70, "DROPPED after a write to ACCEPTED");
    reg_write_word(REG_DROPPED, 32'd0);
    reg_expect(REG_DROPPED, 32'd0, "DROPPED after a write");
    reg_write_word(REG_HITS, 32'hFFFF_FFFF);
    reg_expect(REG_HITS, 32'd0, "HITS after a write");
    expect_accepted = 0;
    expect_dropped = 0;
    make_random_sets();
    push_random_beats(100);
    wait_ingress_empty();
    check_counters("random beats");
    register_chain(80);
    if (cur_clear_on_drain) write_control(cur_fp32, 1'b0);
    reg_write_word(REG_STATUS, 32'h0000_0002);

    // TYPE change: BUSY and COMMAND 5 while a backlog in one bank is flushed
    for (int t = 0; t < 30; t++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = index_in_bank(2);
        value[k] = small_value();
      end
      push_beat(index, value);
    end
    wait_ingress_empty();
    run_type(1'b0, command_seen);
    if (command_seen != CMD_TYPE) fail($sformatf("COMMAND reads %0d during a TYPE change with a backlog", command_seen));
    reg_expect(REG_CONTROL, 32'h0000_0000, "CONTROL after the TYPE change");
    reg_expect(REG_COMMAND, CMD_NONE, "COMMAND after the TYPE change");
    write_control(1'b0, 1'b1);
    reg_expect(REG_CONTROL, 32'h0000_0002, "CONTROL with clear on drain in INT32");
    write_control(1'b0, 1'b0);

    // COMMAND reads 3 while a CLEAR runs
    begin
      longint from;
      from = cycle;
      reg_write_word(REG_COMMAND, CMD_CLEAR);
      reg_expect(REG_COMMAND, CMD_CLEAR, "COMMAND during a CLEAR");
      poll_idle();
      erase_before_closure(from, "CLEAR");
    end

    // refused writes while a drain waits on drn_ready
    drn_mode = DRN_STALL;
    run_drain(1'b0, 1'b0);
    wait (seen_drn_valid == 1'b1);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_INGRESS]) fail($sformatf("STATUS %08h during a drain", status));
    reg_expect(REG_COMMAND, CMD_DRAIN, "COMMAND during a drain");
    reg_write_word(REG_COMMAND, CMD_CLEAR);
    reg_write_word(REG_CONTROL, 32'h0000_0003);
    reg_expect(REG_STATUS, 32'h0000_0003, "STATUS after refused writes during a drain", 32'h0000_0007);
    reg_expect(REG_CONTROL, 32'h0000_0000, "CONTROL after a refused write");
    drn_mode = DRN_ALWAYS;
    finish_drain();
    reg_expect(REG_STATUS, status_idle() | 32'h2, "STATUS after the drain");
    reg_write_word(REG_STATUS, 32'h0000_0002);
    reg_expect(REG_STATUS, status_idle(), "STATUS after clearing REFUSED");
    reg_write_word(REG_COMMAND, 32'd0);
    reg_expect(REG_STATUS, status_idle() | 32'h2, "STATUS after command code 0");
    reg_write_word(REG_STATUS, 32'h0000_0002);
    reg_write_word(REG_COMMAND, 32'd5);
    reg_expect(REG_STATUS, status_idle() | 32'h2, "STATUS after command code 5");
    reg_write_word(REG_STATUS, 32'h0000_0002);

    // FLUSH ends and leaves COMMAND at zero
    run_flush();
    reg_expect(REG_COMMAND, CMD_NONE, "COMMAND after a FLUSH");
    reg_expect(REG_STATUS, status_idle(), "STATUS after a FLUSH");
  endtask

  // ==========================================================================
  // Test: idle
  // ==========================================================================

  task automatic test_idle();
    real start_ns;
    start_engine();
    wait_cycles(64);
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    sue_check_pkg::idle_window = 1'b1;
    for (int n = 0; n < 2000; n++) begin
      @(slot_done);
      if (!ing_ready || drn_valid || mbist_done || reg_ack) begin
        fail("outputs moved while the engine was idle");
        break;
      end
    end
    sue_check_pkg::idle_window = 1'b0;
    if (sue_check_pkg::idle_pulses > 0) begin
      fail($sformatf("%0d clock gate edges while idle, the first at %s", sue_check_pkg::idle_pulses,
                     sue_check_pkg::idle_first_gate));
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("idle window: 2,000 cycles from %0.3f ns", start_ns);
    reg_expect(REG_STATUS, status_idle(), "STATUS after idle");
    reg_expect(REG_ID, ENGINE_ID, "ID after idle");
  endtask

  // ==========================================================================
  // Test: BIST
  // ==========================================================================

  task automatic test_bist();
    longint rises;
    longint from;
    longint start;
    logic [31:0] status;

    start_engine();

    // BIST from the pin right after the core reset, before any other command
    rises = mbist_done_rises;
    from = cycle;
    pulse_mbist_start();
    wait_mbist_done(rises);
    poll_idle();
    check_bist_result(40'd0, "BIST right after a core reset");
    erase_before_closure(from, "BIST right after a core reset");

    run_clear();
    make_random_sets();

    // BIST from the register port right after CLEAR
    rises = mbist_done_rises;
    from = cycle;
    start = cycle;
    reg_write_word(REG_COMMAND, CMD_BIST);
    reg_expect(REG_COMMAND, CMD_BIST, "COMMAND during BIST");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_INGRESS] || status[STATUS_BIST_DONE]) fail($sformatf("STATUS %08h during BIST", status));
    wait_mbist_done(rises);
    $display("BIST from the register port: %0d cycles", cycle - start);
    poll_idle();
    check_bist_result(40'd0, "BIST");
    erase_before_closure(from, "BIST");

    // BIST from the pin in mid-traffic, traffic going on
    ing_gap_percent = 10;
    push_random_beats(700);
    wait_accepted(accepted_beats + 300);
    rises = mbist_done_rises;
    from = cycle;
    pulse_mbist_start();
    wait_cycles(12);
    if (mbist_done) fail("mbist_done still high after a BIST start");
    reg_read(REG_STATUS, status);
    if (status[STATUS_BIST_DONE] || !status[STATUS_BUSY]) fail($sformatf("STATUS %08h after a BIST start", status));
    wait_mbist_done(rises);
    poll_idle();
    check_bist_result(40'd0, "BIST from the pin");
    erase_before_closure(from, "BIST from the pin");
    wait_ingress_empty();
    drn_mode = DRN_RANDOM;
    drn_gap_percent = 10;
    run_drain(1'b0);
    check_counters("after BIST");

    // Backlog in every bank, a core reset in the middle of it, and BIST written from the
    // first reg_clk cycle after the reset. The queues had been read before the reset.
    fill_backlog_lists(1);
    push_backlog(8'hFF, 40);
    wait_accepted(accepted_beats + 200);
    rises = mbist_done_rises;
    from = cycle;
    fork
      core_reset(16, 1'b0, 1'b1);
      begin
        logic [31:0] unused;
        bit done;
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        reg_access(1'b1, REG_COMMAND, CMD_BIST, unused, done, 1'b1);
        if (!done) fail("BIST write after a core reset abandoned");
      end
    join
    wait_mbist_done(rises);
    poll_idle();
    check_bist_result(40'd0, "BIST after a core reset in a backlog");
    erase_before_closure(from, "BIST after a core reset in a backlog");
    push_random_beats(100);
    wait_ingress_empty();
    run_drain(1'b0);
    check_counters("after BIST in a backlog");
  endtask

  task automatic test_bist_fault();
    longint rises;
    logic [31:0] status;
    logic [31:0] index [LANE_COUNT];
    logic [31:0] value [LANE_COUNT];

    start_engine();

    // stuck-at-1 in table macro 2 of bank 3; BIST from the pin while a CLEAR runs
    sue_fault_pkg::fault_path = "u_bank3.u_table_ram2.";
    sue_fault_pkg::fault_bit = 37;
    sue_fault_pkg::fault_value = 1'b1;
    sue_fault_pkg::fault_enable = 1'b1;
    rises = mbist_done_rises;
    reg_write_word(REG_COMMAND, CMD_CLEAR);
    pulse_mbist_start();
    reg_read(REG_STATUS, status);
    if (status[STATUS_REFUSED]) fail("mbist_start during a CLEAR was refused");
    wait_mbist_done(rises, 30000);
    poll_idle();
    sue_fault_pkg::fault_enable = 1'b0;
    check_bist_result(40'd1 << (5 * 3 + 2), "BIST with a table fault");

    // stuck-at-0 in the queue macro of bank 6
    sue_fault_pkg::fault_path = "u_bank6.u_queue_ram.";
    sue_fault_pkg::fault_bit = 5;
    sue_fault_pkg::fault_value = 1'b0;
    sue_fault_pkg::fault_enable = 1'b1;
    rises = mbist_done_rises;
    reg_write_word(REG_COMMAND, CMD_BIST);
    wait_cycles(12);
    if (mbist_done || mbist_fail) fail("BIST results not cleared at the start of a BIST");
    wait_mbist_done(rises);
    poll_idle();
    sue_fault_pkg::fault_enable = 1'b0;
    check_bist_result(40'd1 << (5 * 6 + 4), "BIST with a queue fault");

    // faults in table macro 1 of every bank, in every queue macro, then none
    sue_fault_pkg::fault_path = "u_table_ram1.";
    sue_fault_pkg::fault_bit = 60;
    sue_fault_pkg::fault_value = 1'b1;
    sue_fault_pkg::fault_enable = 1'b1;
    rises = mbist_done_rises;
    reg_write_word(REG_COMMAND, CMD_BIST);
    wait_mbist_done(rises);
    poll_idle();
    sue_fault_pkg::fault_enable = 1'b0;
    check_bist_result(macro_in_every_bank(1), "BIST with a fault in table macro 1 of every bank");
    sue_fault_pkg::fault_path = "u_queue_ram.";
    sue_fault_pkg::fault_bit = 0;
    sue_fault_pkg::fault_value = 1'b1;
    sue_fault_pkg::fault_enable = 1'b1;
    rises = mbist_done_rises;
    pulse_mbist_start();
    wait_mbist_done(rises);
    poll_idle();
    sue_fault_pkg::fault_enable = 1'b0;
    check_bist_result(macro_in_every_bank(4), "BIST with a fault in every queue macro");
    rises = mbist_done_rises;
    reg_write_word(REG_COMMAND, CMD_BIST);
    wait_cycles(12);
    if (mbist_done || mbist_fail) fail("BIST results not cleared at the start of a BIST after failing runs");
    reg_read(REG_STATUS, status);
    if (status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || !status[STATUS_BUSY]) begin
      fail($sformatf("STATUS %08h in a BIST after failing runs", status));
    end
    wait_mbist_done(rises);
    poll_idle();
    check_bist_result(40'd0, "BIST after failing runs");

    // traffic afterwards
    for (int t = 0; t < 20; t++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        index[k] = random_index();
        value[k] = small_value();
      end
      push_beat(index, value);
    end
    wait_ingress_empty();
    check_counters("after BIST with faults");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    // inputs at rest
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    drn_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
    clk = 1'b0;
    reg_clk = 1'b0;

    // bench state
    error_count = 0;
    cycle = 0;
    beat_queue.delete();
    ing_present = 1'b0;
    present_apply = 1'b0;
    ing_hold = 1'b0;
    ing_gap_percent = 0;
    accepted_beats = 0;
    last_accept_cycle = 0;
    reset_transfers = 0;
    cur_fp32 = 1'b1;
    cur_clear_on_drain = 1'b0;
    expect_accepted = 0;
    expect_dropped = 0;
    drain_expected = 1'b0;
    drain_active = 1'b0;
    drain_clear = 1'b0;
    drain_adopt = 1'b0;
    drain_beat = 0;
    drain_mismatches = 0;
    drn_mode = DRN_ALWAYS;
    drn_gap_percent = 0;
    drn_stall_left = 0;
    drn_first_stalled = 1'b0;
    drn_last_stalled = 1'b0;
    seen_ing_ready = 1'b0;
    seen_drn_valid = 1'b0;
    seen_drn_last = 1'b0;
    seen_drn_data = '0;
    seen_mbist_done = 1'b0;
    seen_reg_ack = 1'b0;
    reg_req_at_edge = 1'b0;
    ready_low_start = 0;
    ready_low_run = 0;
    last_closure = 0;
    closure_starts.delete();
    core_reset_edges = 0;
    reg_reset_edges = 0;
    mbist_done_rises = 0;
    background_on = 1'b0;
    reg_stretch = 0.0;
    reg_port_taken = 1'b0;
    reg_request_pending = 1'b0;
    reg_request_immediate = 1'b0;
    reg_request_chained = 1'b0;
    reg_request_hold = 0;
    sue_fault_pkg::fault_enable = 1'b0;
    sue_fault_pkg::collision_check = 1'b0;

    // options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    reg_period = 4.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(rand32());
    reg_phase = 0.37 + 3.2 * $itor(rand_below(1000)) / 1000.0;
    core_slot_delay = clk_period / 4.0;
    reg_monitor_delay = 0.5;
    reg_drive_delay = 1.0;
    watchdog_cycles = 80000;
    sue_ref::table_forget_all();
    if (build_mapping() != 0) fail("index mapping is not one to one");
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns from %0.3f ns", test_name, seed,
             clk_period, reg_period, reg_phase);

    // clocks and slots
    fork
      forever begin
        #(clk_period / 2.0);
        clk = 1'b1;
        #(clk_period / 2.0);
        clk = 1'b0;
      end
      begin
        #(reg_phase);
        forever begin
          reg_clk = 1'b1;
          #(reg_period / 2.0);
          reg_clk = 1'b0;
          #(reg_period / 2.0 + reg_stretch);
          reg_stretch = 0.0;
        end
      end
      forever begin
        @(posedge clk);
        cycle++;
        #(core_slot_delay);
        core_slot();
        ->slot_done;
      end
      forever begin
        @(posedge reg_clk);
        reg_req_at_edge = reg_req;
        #(reg_monitor_delay);
        reg_slot();
        ->reg_slot_done;
      end
      reg_server();
    join_none

    case (test_name)
      "workload":    test_workload();
      "pipeline":    test_pipeline();
      "random":      test_random($test$plusargs("fp32"));
      "fp32":        test_fp32();
      "commands":    test_commands();
      "core_reset":  test_core_reset();
      "reg_reset":   test_reg_reset();
      "registers":   test_registers();
      "idle":        test_idle();
      "bist":        test_bist();
      "bist_fault":  test_bist_fault();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(4);
    if (sue_ref::unknown_entries_seen != 0) fail($sformatf("%0d drained entries were not known to the model", sue_ref::unknown_entries_seen));
    finish_run();
  end

endmodule
