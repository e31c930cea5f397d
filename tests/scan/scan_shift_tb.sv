// ============================================================================
// scan_shift_tb.sv
// Scan shift testbench for gate-level netlists
// ============================================================================

`timescale 1ps / 1ps

module scan_shift_tb;

  // ---------------------------------------------------------------- clock and pins
  // The shift period, the chain table, the netlist instance and the flop
  // probes are written for each netlist by the runner.
  `include "scan_shift_chains.svh"

  logic                   clock   = 1'b0;
  logic                   reset_n;
  logic [CHAIN_COUNT-1:0] scan_in = '0;

  // Scan flops have no asynchronous reset, so shifting must not depend on it.
  initial reset_n = !$test$plusargs("reset_asserted");

  `include "scan_shift_dut.svh"

  // Every stream is longer than twice the longest chain, so a whole chain
  // of known bits is both unloaded at scan_out and left in the flops.
  localparam int SHIFT_CYCLES = 2 * LONGEST + 256;
  localparam int REPORT_LIMIT = 8;

  bit stream   [CHAIN_COUNT][SHIFT_CYCLES];
  bit observed [CHAIN_COUNT][SHIFT_CYCLES + 1];

  int start_ones   [CHAIN_COUNT];
  int compared     [CHAIN_COUNT];
  int out_errors   [CHAIN_COUNT];
  int state_errors [CHAIN_COUNT];
  int failures;

  // ---------------------------------------------------------------- patterns
  // Per chain: a walking one, a walking zero, alternating bits, then a
  // pseudo-random tail from an LFSR seeded with the chain number, so that
  // chains of equal length carry different bits.
  function automatic void fill_stream(int chain);
    bit [31:0] lfsr;
    lfsr = 32'h1ace_b00c ^ (32'(chain + 1) * 32'h9e37_79b9);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (cycle < 48) begin
        stream[chain][cycle] = (cycle == 16);
      end else if (cycle < 80) begin
        stream[chain][cycle] = (cycle != 64);
      end else if (cycle < 144) begin
        stream[chain][cycle] = cycle[0];
      end else begin
        stream[chain][cycle] = lfsr[0];
        lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endfunction

  // Every SDFH stage drives its successor from QN.
  function automatic bit inverting(int chain);
    return chain_length(chain) % 2 == 1;
  endfunction

  // Position p (1 at scan_in) has inverted its bit p times, and holds the
  // bit that entered p cycles before the end.
  function automatic bit expected_state(int chain, int position);
    return stream[chain][SHIFT_CYCLES - position] ^ position[0];
  endfunction

  // The shortest delay and inversion that explain every bit seen at scan_out,
  // returned as twice the delay plus the inversion, or -1 when none does.
  function automatic int apparent_shift(int chain);
    for (int length = 1; length <= SHIFT_CYCLES - 64; length++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = length; cycle <= SHIFT_CYCLES && fits; cycle++) begin
          fits = observed[chain][cycle] == (stream[chain][cycle - length] ^ parity[0]);
        end
        if (fits) begin
          return 2 * length + parity;
        end
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------- shift
  // scan_in changes and scan_out is sampled a quarter period after the
  // falling edge, well clear of either clock edge.
  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      fill_stream(chain);
      start_ones[chain]   = 0;
      compared[chain]     = 0;
      out_errors[chain]   = 0;
      state_errors[chain] = 0;
    end
    failures = 0;

    #(4 * SHIFT_PERIOD);
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle < chain_length(chain)) begin
          start_ones[chain] += scan_out[chain] === 1'b1;
        end else begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - chain_length(chain)] ^ inverting(chain))) begin
            if (out_errors[chain] < REPORT_LIMIT) begin
              $display("MISMATCH chain %0d scan_out after %0d shifts: got %b, expected %b", chain, cycle,
                       scan_out[chain], stream[chain][cycle - chain_length(chain)] ^ inverting(chain));
            end
            out_errors[chain]++;
          end
        end
        if (cycle < SHIFT_CYCLES) begin
          scan_in[chain] = stream[chain][cycle];
        end
      end
      if (cycle < SHIFT_CYCLES) begin
        #(SHIFT_PERIOD / 4) clock = 1'b1;
        #(SHIFT_PERIOD / 2) clock = 1'b0;
        #(SHIFT_PERIOD / 4);
      end
    end

    // ---------------------------------------------------------------- unload check
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 1; position <= chain_length(chain); position++) begin
        if (chain_state[chain][position - 1] !== expected_state(chain, position)) begin
          if (state_errors[chain] < REPORT_LIMIT) begin
            $display("STATE chain %0d position %0d: got %b, expected %b", chain, position,
                     chain_state[chain][position - 1], expected_state(chain, position));
          end
          state_errors[chain]++;
        end
      end
    end

    // ---------------------------------------------------------------- results
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int apparent;
      apparent = 2 * chain_length(chain) + inverting(chain);
      if (out_errors[chain] != 0) begin
        apparent = apparent_shift(chain);
      end
      $display("CHAIN %0d length %0d inverting %0d start_ones %0d compared %0d out_errors %0d state_errors %0d apparent %0d inverting %0d",
               chain, chain_length(chain), inverting(chain), start_ones[chain], compared[chain], out_errors[chain],
               state_errors[chain], apparent < 0 ? -1 : apparent / 2, apparent < 0 ? 0 : apparent % 2);
      if (compared[chain] == 0 || out_errors[chain] != 0 || state_errors[chain] != 0) begin
        failures++;
      end
    end
    $display("SHIFT %0d cycles on %0d chains, reset_n %b", SHIFT_CYCLES, CHAIN_COUNT, reset_n);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
