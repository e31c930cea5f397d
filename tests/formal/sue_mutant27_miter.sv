// ============================================================================
// sue_mutant27_miter.sv
// Two cuts of the top, original and mutant 27
// ============================================================================

// The cuts are built by sue_cut27.tcl from the RTL and from its mutated copy.
// Their free inputs are the inputs of this module, so both copies see the same
// values, and both clocks are free. Registers keep their flattened names.

module sue_mutant27_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,

  input logic         u_bank0__cmd_hit,
  input logic [4:0]   u_bank0__bist_fail,
  input logic         u_bank1__cmd_hit,
  input logic [4:0]   u_bank1__bist_fail,
  input logic         u_bank2__cmd_hit,
  input logic [4:0]   u_bank2__bist_fail,
  input logic         u_bank3__cmd_hit,
  input logic [4:0]   u_bank3__bist_fail,
  input logic         u_bank5__cmd_hit,
  input logic [4:0]   u_bank5__bist_fail,
  input logic         u_bank6__cmd_hit,
  input logic [4:0]   u_bank6__bist_fail,
  input logic         u_bank7__cmd_hit,
  input logic [4:0]   u_bank7__bist_fail,

  input logic         u_bank4__combiner_hit,
  input logic         u_bank4__background_d,
  input logic [255:0] u_bank4__table_read_data,
  input logic [63:0]  u_bank4__queue_read_data,

  input logic [7:0]   u_ingress__column_accepted,
  input logic [7:0]   u_ingress__column_dropped,

  input logic         u_sequencer__busy,
  input logic [2:0]   u_sequencer__running,
  input logic         u_sequencer__open,
  input logic         u_sequencer__bist_accept,
  input logic         u_sequencer__bist_start,

  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         reg_req,
  input logic         reg_write,
  input logic [7:0]   reg_addr,
  input logic [31:0]  reg_wdata
);

  // ==========================================================================
  // Copies
  // ==========================================================================

  logic        done_original;
  logic        done_mutant;
  logic        fail_original;
  logic        fail_mutant;
  logic        acknowledge_original;
  logic        acknowledge_mutant;
  logic [31:0] rdata_original;
  logic [31:0] rdata_mutant;

  sue_cut27_rtl original (
    .*,
    .mbist_done (done_original),
    .mbist_fail (fail_original),
    .reg_ack    (acknowledge_original),
    .reg_rdata  (rdata_original)
  );

  sue_cut27_mutant mutant (
    .*,
    .mbist_done (done_mutant),
    .mbist_fail (fail_mutant),
    .reg_ack    (acknowledge_mutant),
    .reg_rdata  (rdata_mutant)
  );

  // ==========================================================================
  // Start
  // ==========================================================================

  // Both copies power up in one arbitrary state and see rst_n low for the
  // first two clk edges. The invariant is checked from the third cycle, once
  // the region resets of the tree agree.
  logic [1:0] step = 2'd0;

  always_ff @(posedge clk) begin
    if (step != 2'd2) begin
      step <= step + 2'd1;
    end
  end

  // ==========================================================================
  // Register pairs
  // ==========================================================================

  // registers outside the mutant's cone
  logic shared_equal;

  assign shared_equal =
      (original.\u_reset_tree.u_core_sync.stage1  == mutant.\u_reset_tree.u_core_sync.stage1 )
    & (original.\u_reset_tree.u_core_sync.stage2  == mutant.\u_reset_tree.u_core_sync.stage2 )
    & (original.\u_reset_tree.west_rst_n          == mutant.\u_reset_tree.west_rst_n )
    & (original.\u_reset_tree.mid_rst_n           == mutant.\u_reset_tree.mid_rst_n )
    & (original.\u_reset_tree.column_rst_n        == mutant.\u_reset_tree.column_rst_n )
    & (original.\u_bist.state                     == mutant.\u_bist.state )
    & (original.\u_bist.element                   == mutant.\u_bist.element )
    & (original.\u_bist.address                   == mutant.\u_bist.address )
    & (original.\u_bist.second                    == mutant.\u_bist.second )
    & (original.\u_bist.wait_count                == mutant.\u_bist.wait_count )
    & (original.\u_bist.done                      == mutant.\u_bist.done )
    & (original.\u_bist.bist_read                 == mutant.\u_bist.bist_read )
    & (original.\u_bist.bist_addr                 == mutant.\u_bist.bist_addr )
    & (original.\u_bist.bist_clear                == mutant.\u_bist.bist_clear )
    & (original.\u_bist.bist_end                  == mutant.\u_bist.bist_end )
    & (original.relay_bist_read                   == mutant.relay_bist_read)
    & (original.relay_bist_addr                   == mutant.relay_bist_addr)
    & (original.relay_bist_clear                  == mutant.relay_bist_clear)
    & (original.relay_bist_end                    == mutant.relay_bist_end)
    & (original.\g_column[0].u_control.bist_read  == mutant.\g_column[0].u_control.bist_read )
    & (original.\g_column[0].u_control.bist_addr  == mutant.\g_column[0].u_control.bist_addr )
    & (original.\g_column[0].u_control.bist_clear == mutant.\g_column[0].u_control.bist_clear )
    & (original.\g_column[0].u_control.bist_end   == mutant.\g_column[0].u_control.bist_end )
    & (original.\g_column[0].u_control.hit_seen   == mutant.\g_column[0].u_control.hit_seen )
    & (original.\g_column[0].u_control.hits       == mutant.\g_column[0].u_control.hits )
    & (original.\g_column[1].u_control.hit_seen   == mutant.\g_column[1].u_control.hit_seen )
    & (original.\g_column[1].u_control.hits       == mutant.\g_column[1].u_control.hits )
    & (original.\g_column[1].u_control.bist_fail_seen == mutant.\g_column[1].u_control.bist_fail_seen )
    & (original.\g_column[2].u_control.hit_seen   == mutant.\g_column[2].u_control.hit_seen )
    & (original.\g_column[2].u_control.hits       == mutant.\g_column[2].u_control.hits )
    & (original.\g_column[2].u_control.bist_fail_seen == mutant.\g_column[2].u_control.bist_fail_seen )
    & (original.\g_column[3].u_control.hit_seen   == mutant.\g_column[3].u_control.hit_seen )
    & (original.\g_column[3].u_control.hits       == mutant.\g_column[3].u_control.hits )
    & (original.\g_column[3].u_control.bist_fail_seen == mutant.\g_column[3].u_control.bist_fail_seen )
    & (original.mid_accepted                      == mutant.mid_accepted)
    & (original.mid_dropped                       == mutant.mid_dropped)
    & (original.mid_hits                          == mutant.mid_hits)
    & (original.west_accepted                     == mutant.west_accepted)
    & (original.west_dropped                      == mutant.west_dropped)
    & (original.west_hits                         == mutant.west_hits)
    & (original.\u_bank4.rst_n_q                  == mutant.\u_bank4.rst_n_q )
    & (original.\u_bank4.bist_read_q              == mutant.\u_bank4.bist_read_q )
    & (original.\u_bank4.bist_addr_q              == mutant.\u_bank4.bist_addr_q )
    & (original.\u_bank4.bist_clear_q             == mutant.\u_bank4.bist_clear_q )
    & (original.\u_bank4.bist_end_q               == mutant.\u_bank4.bist_end_q )
    & (original.\u_bank4.cmd_hit                  == mutant.\u_bank4.cmd_hit )
    & (original.\u_bank4.u_table.bist_r           == mutant.\u_bank4.u_table.bist_r )
    & (original.\u_bank4.u_table.bist_queue_r     == mutant.\u_bank4.u_table.bist_queue_r )
    & (original.\u_bank4.u_table.bist_d           == mutant.\u_bank4.u_table.bist_d )
    & (original.\u_reg_file.u_request_sync.stage1 == mutant.\u_reg_file.u_request_sync.stage1 )
    & (original.\u_reg_file.u_request_sync.stage2 == mutant.\u_reg_file.u_request_sync.stage2 )
    & (original.\u_reg_file.core_acknowledge      == mutant.\u_reg_file.core_acknowledge )
    & (original.\u_reg_file.control_fp32          == mutant.\u_reg_file.control_fp32 )
    & (original.\u_reg_file.clear_on_drain        == mutant.\u_reg_file.clear_on_drain )
    & (original.\u_reg_file.refused               == mutant.\u_reg_file.refused )
    & (original.\u_reg_file.dropped               == mutant.\u_reg_file.dropped )
    & (original.\u_reg_file.accepted              == mutant.\u_reg_file.accepted )
    & (original.\u_reg_file.hits                  == mutant.\u_reg_file.hits )
    & (original.\u_reset_tree.u_reg_sync.stage1   == mutant.\u_reset_tree.u_reg_sync.stage1 )
    & (original.\u_reset_tree.u_reg_sync.stage2   == mutant.\u_reset_tree.u_reg_sync.stage2 )
    & (original.\u_reg_block.u_acknowledge_sync.stage1 == mutant.\u_reg_block.u_acknowledge_sync.stage1 )
    & (original.\u_reg_block.u_acknowledge_sync.stage2 == mutant.\u_reg_block.u_acknowledge_sync.stage2 )
    & (original.\u_reg_block.state                == mutant.\u_reg_block.state )
    & (original.\u_reg_block.core_request         == mutant.\u_reg_block.core_request )
    & (original.\u_reg_block.request_write        == mutant.\u_reg_block.request_write )
    & (original.\u_reg_block.request_addr         == mutant.\u_reg_block.request_addr )
    & (original.\u_reg_block.request_wdata        == mutant.\u_reg_block.request_wdata )
    & (original.\u_reg_block.reg_ack              == mutant.\u_reg_block.reg_ack );

  // the cone: queue compare flag, bank 4's bit 4 and its copies (bit 24 of 40)
  logic        queue_differs;
  logic        bank_differs;
  logic        column_differs;
  logic        mid_differs;
  logic        west_differs;
  logic        cone_rest_equal;
  logic        result_equal;

  assign queue_differs  = original.\u_bank4.u_table.bist_queue_d  != mutant.\u_bank4.u_table.bist_queue_d ;
  assign bank_differs   = original.\u_bank4.u_table.bist_fail [4]  != mutant.\u_bank4.u_table.bist_fail [4];
  assign column_differs = original.\g_column[0].u_control.bist_fail_seen [9] != mutant.\g_column[0].u_control.bist_fail_seen [9];
  assign mid_differs    = original.mid_bist_fail[24]  != mutant.mid_bist_fail[24];
  assign west_differs   = original.west_bist_fail[24] != mutant.west_bist_fail[24];

  assign cone_rest_equal =
      (original.\u_bank4.u_table.bist_fail [3:0] == mutant.\u_bank4.u_table.bist_fail [3:0])
    & (original.\g_column[0].u_control.bist_fail_seen [8:0] == mutant.\g_column[0].u_control.bist_fail_seen [8:0])
    & ({original.mid_bist_fail[39:25], original.mid_bist_fail[23:0]} ==
       {mutant.mid_bist_fail[39:25], mutant.mid_bist_fail[23:0]})
    & ({original.west_bist_fail[39:25], original.west_bist_fail[23:0]} ==
       {mutant.west_bist_fail[39:25], mutant.west_bist_fail[23:0]});

  assign result_equal =
      (original.\u_bist.fail              == mutant.\u_bist.fail )
    & (original.\u_bist.fail_bits         == mutant.\u_bist.fail_bits )
    & (original.\u_reg_file.core_rdata    == mutant.\u_reg_file.core_rdata )
    & (original.\u_reg_block.reg_rdata    == mutant.\u_reg_block.reg_rdata );

  // ==========================================================================
  // Controller phase
  // ==========================================================================

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] CLEAR   = 3'd1;
  localparam logic [2:0] RUN     = 3'd2;
  localparam logic [2:0] SETTLE  = 3'd3;
  localparam logic [2:0] FINISH  = 3'd4;
  localparam logic [2:0] RELEASE = 3'd5;

  logic [2:0] state;
  logic [2:0] element;
  logic [7:0] address;
  logic       run_start;
  logic       west_reset_n;
  logic       bank_reset_n;

  assign state        = original.\u_bist.state ;
  assign element      = original.\u_bist.element ;
  assign address      = original.\u_bist.address ;
  assign run_start    = (state == RUN) & (element == 3'd0);
  assign west_reset_n = original.\u_reset_tree.west_rst_n ;
  assign bank_reset_n = original.\u_bank4.rst_n_q ;

  // A difference may stand only while a run has not yet passed its clear to
  // bank 4 and back: before a start, or in the first cycles of element 0.
  function automatic logic early(input logic [7:0] limit);
    return (state == IDLE) | (state == CLEAR) | (run_start & (address <= limit));
  endfunction

  // ==========================================================================
  // Properties
  // ==========================================================================

  always_comb begin
    if (step == 2'd0) begin
      assume (shared_equal & cone_rest_equal & result_equal);
      assume (!queue_differs & !bank_differs & !column_differs & !mid_differs & !west_differs);
    end
    if (step != 2'd2) begin
      assume (!rst_n);
    end

    // outputs of the cut in every cycle
    assert (done_original == done_mutant);
    assert (fail_original == fail_mutant);
    assert (acknowledge_original == acknowledge_mutant);
    assert (rdata_original == rdata_mutant);

    // equal registers follow from the equal start
    if (step != 2'd0) begin
      assert (shared_equal);
      assert (cone_rest_equal);
      assert (result_equal);
    end

    // after the first edge with rst_n low
    if (step == 2'd1) begin
      assert (!west_reset_n);
      assert (!original.\u_reset_tree.mid_rst_n );
      assert (original.\u_reset_tree.column_rst_n == 4'd0);
    end

    if (step == 2'd2) begin
`ifdef EXPOSE
      // bank 4's own fail bits, to show that the miter sees the mutant
      assert (!bank_differs);
`endif

`ifndef NO_INVARIANT
      // every region reset is one register from the synchronizer
      assert (original.\u_reset_tree.mid_rst_n == west_reset_n);
      assert (original.\u_reset_tree.column_rst_n == {4{west_reset_n}});
      assert (bank_reset_n | (state == IDLE));

      // controller shape
      assert (state <= RELEASE);
      assert ((state != RUN) | (element <= 3'd5));
      assert ((state != CLEAR) | (original.\u_bist.bist_clear & (element == 3'd0) &
                                  (address == 8'd0) & !original.\u_bist.second ));
      assert (!original.\u_bist.bist_end | (state == FINISH));

      // the run's clear on its way to bank 4
      assert (!(run_start & (address == 8'd0)) | original.relay_bist_clear);
      assert (!(run_start & (address == 8'd1)) | original.\g_column[0].u_control.bist_clear );
      assert (!(run_start & (address == 8'd2)) | original.\u_bank4.bist_clear_q );

      // the last run's end on its way to bank 4
      assert (!original.relay_bist_end | (state == RELEASE));
      assert (!original.\g_column[0].u_control.bist_end | (state == IDLE));
      assert (!original.\u_bank4.bist_end_q | (state == IDLE) | (state == CLEAR));

      // where a difference can be
      assert (!queue_differs  | early(8'd0));
      assert (!bank_differs   | early(8'd2));
      assert (!column_differs | early(8'd3));
      assert (!mid_differs    | early(8'd4));
      assert (!west_differs   | early(8'd5));
`endif
    end
  end

endmodule
