// ============================================================================
// sue_engine.sv
// Scatter-update engine top level
// ============================================================================

module sue_engine
  import sue_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [511:0] ing_data,

  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [255:0] drn_data,
  output logic         drn_last,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // ---------------------------------------------------------------- resets
  logic       west_rst_n;
  logic       mid_rst_n;
  logic       port_rst_n;
  logic [3:0] column_rst_n;
  logic       reg_side_rst_n;

  sue_reset_tree u_reset_tree (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .west_rst_n     (west_rst_n),
    .mid_rst_n      (mid_rst_n),
    .column_rst_n   (column_rst_n),
    .reg_side_rst_n (reg_side_rst_n),
    .port_rst_n     (port_rst_n)
  );

  // ---------------------------------------------------------------- ingress and crossbar
  logic         ingress_open;
  logic [7:0]   cand_valid;
  logic [23:0]  cand_bank;
  logic [87:0]  cand_local;
  logic [255:0] cand_value;
  logic [7:0]   lane_move;
  logic [3:0]   ingress_empty;
  logic [7:0]   column_accepted;
  logic [7:0]   column_dropped;
  logic [7:0]   bank_in_valid;
  logic [87:0]  bank_in_local;
  logic [255:0] bank_in_value;
  logic [7:0]   bank_in_credit;
  logic [3:0]   crossbar_empty;

  sue_ingress u_ingress (
    .clk             (clk),
    .scan_en         (scan_en),
    .mid_rst_n       (mid_rst_n),
    .port_rst_n      (port_rst_n),
    .column_rst_n    (column_rst_n),
    .open            (ingress_open),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .cand_valid      (cand_valid),
    .cand_bank       (cand_bank),
    .cand_local      (cand_local),
    .cand_value      (cand_value),
    .lane_move       (lane_move),
    .column_empty    (ingress_empty),
    .column_accepted (column_accepted),
    .column_dropped  (column_dropped)
  );

  sue_crossbar u_crossbar (
    .clk            (clk),
    .scan_en        (scan_en),
    .column_rst_n   (column_rst_n),
    .cand_valid     (cand_valid),
    .cand_bank      (cand_bank),
    .cand_local     (cand_local),
    .cand_value     (cand_value),
    .lane_move      (lane_move),
    .bank_in_valid  (bank_in_valid),
    .bank_in_local  (bank_in_local),
    .bank_in_value  (bank_in_value),
    .bank_in_credit (bank_in_credit),
    .column_empty   (crossbar_empty)
  );

  // ---------------------------------------------------------------- drain
  logic         drain_start;
  logic         drain_busy;
  logic [7:0]   bank_cmd_read;
  logic [7:0]   bank_out_valid;
  logic [511:0] bank_out_row;

  sue_drain u_drain (
    .clk          (clk),
    .scan_en      (scan_en),
    .mid_rst_n    (mid_rst_n),
    .port_rst_n   (port_rst_n),
    .column_rst_n (column_rst_n),
    .start        (drain_start),
    .busy         (drain_busy),
    .cmd_read     (bank_cmd_read),
    .out_valid    (bank_out_valid),
    .out_row      (bank_out_row),
    .drn_valid    (drn_valid),
    .drn_ready    (drn_ready),
    .drn_data     (drn_data),
    .drn_last     (drn_last)
  );

  // ---------------------------------------------------------------- west end
  logic        command_valid;
  logic [2:0]  command_code;
  logic        type_fp32;
  logic        clear_on_drain;
  logic        mbist_synced;
  logic        mbist_previous;
  logic        mbist_request;
  logic        west_quiet;
  logic        west_drain_busy;
  logic [3:0]  west_accepted;
  logic [3:0]  west_dropped;
  logic [3:0]  west_hits;
  logic [39:0] west_bist_fail;
  logic        busy;
  logic [2:0]  running;
  logic        open;
  logic        applied_fp32;
  logic        flush;
  logic        zero;
  logic        sequencer_drain_start;
  logic        bist_accept;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [39:0] bist_fail_bits;
  logic        bist_active;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic        bist_end;

  // BIST start pin
  sue_sync u_mbist_sync (
    .clk      (clk),
    .data_in  (mbist_start),
    .data_out (mbist_synced)
  );

  // A pin held high through reset does not start a run.
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      mbist_previous <= 1'b1;
    end else begin
      mbist_previous <= mbist_synced;
    end
  end

  assign mbist_request = mbist_synced & ~mbist_previous;

  sue_sequencer u_sequencer (
    .clk           (clk),
    .west_rst_n    (west_rst_n),
    .command_valid (command_valid),
    .command_code  (command_code),
    .type_fp32     (type_fp32),
    .mbist_request (mbist_request),
    .quiet         (west_quiet),
    .drain_busy    (west_drain_busy),
    .bist_busy     (bist_busy),
    .busy          (busy),
    .running       (running),
    .open          (open),
    .applied_fp32  (applied_fp32),
    .flush         (flush),
    .zero          (zero),
    .drain_start   (sequencer_drain_start),
    .bist_accept   (bist_accept),
    .bist_start    (bist_start)
  );

  sue_bist u_bist (
    .clk         (clk),
    .west_rst_n  (west_rst_n),
    .accept      (bist_accept),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .fail_bits   (bist_fail_bits),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_end    (bist_end),
    .fail_seen   (west_bist_fail)
  );

  assign mbist_done = bist_done;
  assign mbist_fail = bist_fail;

  // ---------------------------------------------------------------- registers
  logic        core_request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        core_acknowledge;
  logic [31:0] core_rdata;

  sue_reg_block u_reg_block (
    .reg_clk          (reg_clk),
    .reg_side_rst_n   (reg_side_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .core_request     (core_request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata)
  );

  sue_reg_file u_reg_file (
    .clk                (clk),
    .west_rst_n         (west_rst_n),
    .core_request       (core_request),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .core_acknowledge   (core_acknowledge),
    .core_rdata         (core_rdata),
    .busy               (busy),
    .running            (running),
    .open               (open),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_bits     (bist_fail_bits),
    .accepted_increment (west_accepted),
    .dropped_increment  (west_dropped),
    .hits_increment     (west_hits),
    .command_valid      (command_valid),
    .command_code       (command_code),
    .type_fp32          (type_fp32),
    .clear_on_drain     (clear_on_drain)
  );

  // ---------------------------------------------------------------- spine relay
  // West-end control crosses half the spine to this register stage, and each
  // column takes it from here into the register at its bank pins.
  logic       relay_fp32;
  logic       relay_clear_on_drain;
  logic       relay_flush;
  logic       relay_zero;
  logic       relay_bist_active;
  logic       relay_bist_write;
  logic       relay_bist_read;
  logic [7:0] relay_bist_addr;
  logic       relay_bist_data;
  logic       relay_bist_clear;
  logic       relay_bist_end;

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      relay_fp32           <= 1'b1;
      relay_clear_on_drain <= 1'b0;
      relay_flush          <= 1'b0;
      relay_zero           <= 1'b0;
      relay_bist_active    <= 1'b0;
      relay_bist_write     <= 1'b0;
      relay_bist_read      <= 1'b0;
      relay_bist_addr      <= 8'd0;
      relay_bist_data      <= 1'b0;
      relay_bist_clear     <= 1'b0;
      relay_bist_end       <= 1'b0;
      ingress_open         <= 1'b0;
      drain_start          <= 1'b0;
    end else begin
      relay_fp32           <= applied_fp32;
      relay_clear_on_drain <= clear_on_drain;
      relay_flush          <= flush;
      relay_zero           <= zero;
      relay_bist_active    <= bist_active;
      relay_bist_write     <= bist_write;
      relay_bist_read      <= bist_read;
      relay_bist_addr      <= bist_addr;
      relay_bist_data      <= bist_data;
      relay_bist_clear     <= bist_clear;
      relay_bist_end       <= bist_end;
      ingress_open         <= open;
      drain_start          <= sequencer_drain_start;
    end
  end

  // ---------------------------------------------------------------- columns
  logic [3:0]   pin_fp32;
  logic [3:0]   pin_clear_on_drain;
  logic [3:0]   pin_flush;
  logic [3:0]   pin_zero;
  logic [3:0]   pin_bist_active;
  logic [3:0]   pin_bist_write;
  logic [3:0]   pin_bist_read;
  logic [31:0]  pin_bist_addr;
  logic [3:0]   pin_bist_data;
  logic [3:0]   pin_bist_clear;
  logic [3:0]   pin_bist_end;
  logic [7:0]   bank_cmd_idle;
  logic [7:0]   bank_cmd_hit;
  logic [39:0]  bank_bist_fail;
  logic [3:0]   column_quiet;
  logic [7:0]   column_hits;
  logic [39:0]  seen_bist_fail;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [9:0] fail_seen;

    sue_column_control u_control (
      .clk                  (clk),
      .column_rst_n         (column_rst_n[column]),
      .relay_fp32           (relay_fp32),
      .relay_clear_on_drain (relay_clear_on_drain),
      .relay_flush          (relay_flush),
      .relay_zero           (relay_zero),
      .relay_bist_active    (relay_bist_active),
      .relay_bist_write     (relay_bist_write),
      .relay_bist_read      (relay_bist_read),
      .relay_bist_addr      (relay_bist_addr),
      .relay_bist_data      (relay_bist_data),
      .relay_bist_clear     (relay_bist_clear),
      .relay_bist_end       (relay_bist_end),
      .cfg_fp32             (pin_fp32[column]),
      .cfg_clear_on_drain   (pin_clear_on_drain[column]),
      .cmd_flush            (pin_flush[column]),
      .cmd_zero             (pin_zero[column]),
      .bist_active          (pin_bist_active[column]),
      .bist_write           (pin_bist_write[column]),
      .bist_read            (pin_bist_read[column]),
      .bist_addr            (pin_bist_addr[8*column +: 8]),
      .bist_data            (pin_bist_data[column]),
      .bist_clear           (pin_bist_clear[column]),
      .bist_end             (pin_bist_end[column]),
      .cmd_idle             ({bank_cmd_idle[column+4], bank_cmd_idle[column]}),
      .cmd_hit              ({bank_cmd_hit[column+4], bank_cmd_hit[column]}),
      .bist_fail            ({bank_bist_fail[5*(column+4) +: 5], bank_bist_fail[5*column +: 5]}),
      .sent_pair            ({bank_in_valid[column+4], bank_in_valid[column]}),
      .sent_read            ({bank_cmd_read[column+4], bank_cmd_read[column]}),
      .ingress_empty        (ingress_empty[column]),
      .crossbar_empty       (crossbar_empty[column]),
      .quiet                (column_quiet[column]),
      .hits                 (column_hits[2*column +: 2]),
      .bist_fail_seen       (fail_seen)
    );

    assign seen_bist_fail[5*column +: 5]     = fail_seen[4:0];
    assign seen_bist_fail[5*(column+4) +: 5] = fail_seen[9:5];
  end

  // ---------------------------------------------------------------- spine return
  logic        mid_quiet;
  logic [3:0]  mid_accepted;
  logic [3:0]  mid_dropped;
  logic [3:0]  mid_hits;
  logic [39:0] mid_bist_fail;

  always_ff @(posedge clk) begin
    if (!mid_rst_n) begin
      mid_quiet     <= 1'b0;
      mid_accepted  <= 4'd0;
      mid_dropped   <= 4'd0;
      mid_hits      <= 4'd0;
      mid_bist_fail <= 40'd0;
    end else begin
      mid_quiet     <= &column_quiet;
      mid_accepted  <= 4'(column_accepted[1:0]) + 4'(column_accepted[3:2]) +
                       4'(column_accepted[5:4]) + 4'(column_accepted[7:6]);
      mid_dropped   <= 4'(column_dropped[1:0]) + 4'(column_dropped[3:2]) +
                       4'(column_dropped[5:4]) + 4'(column_dropped[7:6]);
      mid_hits      <= 4'(column_hits[1:0]) + 4'(column_hits[3:2]) +
                       4'(column_hits[5:4]) + 4'(column_hits[7:6]);
      mid_bist_fail <= seen_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      west_quiet      <= 1'b0;
      west_drain_busy <= 1'b0;
      west_accepted   <= 4'd0;
      west_dropped    <= 4'd0;
      west_hits       <= 4'd0;
      west_bist_fail  <= 40'd0;
    end else begin
      west_quiet      <= mid_quiet;
      west_drain_busy <= drain_busy;
      west_accepted   <= mid_accepted;
      west_dropped    <= mid_dropped;
      west_hits       <= mid_hits;
      west_bist_fail  <= mid_bist_fail;
    end
  end

  // ---------------------------------------------------------------- banks
  sue_bank u_bank0 (
    .clk                (clk),
    .rst_n              (column_rst_n[0]),
    .in_valid           (bank_in_valid[0]),
    .in_local           (bank_in_local[10:0]),
    .in_value           (bank_in_value[31:0]),
    .in_credit          (bank_in_credit[0]),
    .cfg_fp32           (pin_fp32[0]),
    .cfg_clear_on_drain (pin_clear_on_drain[0]),
    .cmd_flush          (pin_flush[0]),
    .cmd_read           (bank_cmd_read[0]),
    .cmd_zero           (pin_zero[0]),
    .cmd_idle           (bank_cmd_idle[0]),
    .cmd_hit            (bank_cmd_hit[0]),
    .out_valid          (bank_out_valid[0]),
    .out_row            (bank_out_row[63:0]),
    .bist_active        (pin_bist_active[0]),
    .bist_write         (pin_bist_write[0]),
    .bist_read          (pin_bist_read[0]),
    .bist_addr          (pin_bist_addr[7:0]),
    .bist_data          (pin_bist_data[0]),
    .bist_clear         (pin_bist_clear[0]),
    .bist_end           (pin_bist_end[0]),
    .bist_fail          (bank_bist_fail[4:0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0])
  );

  sue_bank u_bank1 (
    .clk                (clk),
    .rst_n              (column_rst_n[1]),
    .in_valid           (bank_in_valid[1]),
    .in_local           (bank_in_local[21:11]),
    .in_value           (bank_in_value[63:32]),
    .in_credit          (bank_in_credit[1]),
    .cfg_fp32           (pin_fp32[1]),
    .cfg_clear_on_drain (pin_clear_on_drain[1]),
    .cmd_flush          (pin_flush[1]),
    .cmd_read           (bank_cmd_read[1]),
    .cmd_zero           (pin_zero[1]),
    .cmd_idle           (bank_cmd_idle[1]),
    .cmd_hit            (bank_cmd_hit[1]),
    .out_valid          (bank_out_valid[1]),
    .out_row            (bank_out_row[127:64]),
    .bist_active        (pin_bist_active[1]),
    .bist_write         (pin_bist_write[1]),
    .bist_read          (pin_bist_read[1]),
    .bist_addr          (pin_bist_addr[15:8]),
    .bist_data          (pin_bist_data[1]),
    .bist_clear         (pin_bist_clear[1]),
    .bist_end           (pin_bist_end[1]),
    .bist_fail          (bank_bist_fail[9:5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2])
  );

  sue_bank u_bank2 (
    .clk                (clk),
    .rst_n              (column_rst_n[2]),
    .in_valid           (bank_in_valid[2]),
    .in_local           (bank_in_local[32:22]),
    .in_value           (bank_in_value[95:64]),
    .in_credit          (bank_in_credit[2]),
    .cfg_fp32           (pin_fp32[2]),
    .cfg_clear_on_drain (pin_clear_on_drain[2]),
    .cmd_flush          (pin_flush[2]),
    .cmd_read           (bank_cmd_read[2]),
    .cmd_zero           (pin_zero[2]),
    .cmd_idle           (bank_cmd_idle[2]),
    .cmd_hit            (bank_cmd_hit[2]),
    .out_valid          (bank_out_valid[2]),
    .out_row            (bank_out_row[191:128]),
    .bist_active        (pin_bist_active[2]),
    .bist_write         (pin_bist_write[2]),
    .bist_read          (pin_bist_read[2]),
    .bist_addr          (pin_bist_addr[23:16]),
    .bist_data          (pin_bist_data[2]),
    .bist_clear         (pin_bist_clear[2]),
    .bist_end           (pin_bist_end[2]),
    .bist_fail          (bank_bist_fail[14:10]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4])
  );

  sue_bank u_bank3 (
    .clk                (clk),
    .rst_n              (column_rst_n[3]),
    .in_valid           (bank_in_valid[3]),
    .in_local           (bank_in_local[43:33]),
    .in_value           (bank_in_value[127:96]),
    .in_credit          (bank_in_credit[3]),
    .cfg_fp32           (pin_fp32[3]),
    .cfg_clear_on_drain (pin_clear_on_drain[3]),
    .cmd_flush          (pin_flush[3]),
    .cmd_read           (bank_cmd_read[3]),
    .cmd_zero           (pin_zero[3]),
    .cmd_idle           (bank_cmd_idle[3]),
    .cmd_hit            (bank_cmd_hit[3]),
    .out_valid          (bank_out_valid[3]),
    .out_row            (bank_out_row[255:192]),
    .bist_active        (pin_bist_active[3]),
    .bist_write         (pin_bist_write[3]),
    .bist_read          (pin_bist_read[3]),
    .bist_addr          (pin_bist_addr[31:24]),
    .bist_data          (pin_bist_data[3]),
    .bist_clear         (pin_bist_clear[3]),
    .bist_end           (pin_bist_end[3]),
    .bist_fail          (bank_bist_fail[19:15]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6])
  );

  sue_bank u_bank4 (
    .clk                (clk),
    .rst_n              (column_rst_n[0]),
    .in_valid           (bank_in_valid[4]),
    .in_local           (bank_in_local[54:44]),
    .in_value           (bank_in_value[159:128]),
    .in_credit          (bank_in_credit[4]),
    .cfg_fp32           (pin_fp32[0]),
    .cfg_clear_on_drain (pin_clear_on_drain[0]),
    .cmd_flush          (pin_flush[0]),
    .cmd_read           (bank_cmd_read[4]),
    .cmd_zero           (pin_zero[0]),
    .cmd_idle           (bank_cmd_idle[4]),
    .cmd_hit            (bank_cmd_hit[4]),
    .out_valid          (bank_out_valid[4]),
    .out_row            (bank_out_row[319:256]),
    .bist_active        (pin_bist_active[0]),
    .bist_write         (pin_bist_write[0]),
    .bist_read          (pin_bist_read[0]),
    .bist_addr          (pin_bist_addr[7:0]),
    .bist_data          (pin_bist_data[0]),
    .bist_clear         (pin_bist_clear[0]),
    .bist_end           (pin_bist_end[0]),
    .bist_fail          (bank_bist_fail[24:20]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8])
  );

  sue_bank u_bank5 (
    .clk                (clk),
    .rst_n              (column_rst_n[1]),
    .in_valid           (bank_in_valid[5]),
    .in_local           (bank_in_local[65:55]),
    .in_value           (bank_in_value[191:160]),
    .in_credit          (bank_in_credit[5]),
    .cfg_fp32           (pin_fp32[1]),
    .cfg_clear_on_drain (pin_clear_on_drain[1]),
    .cmd_flush          (pin_flush[1]),
    .cmd_read           (bank_cmd_read[5]),
    .cmd_zero           (pin_zero[1]),
    .cmd_idle           (bank_cmd_idle[5]),
    .cmd_hit            (bank_cmd_hit[5]),
    .out_valid          (bank_out_valid[5]),
    .out_row            (bank_out_row[383:320]),
    .bist_active        (pin_bist_active[1]),
    .bist_write         (pin_bist_write[1]),
    .bist_read          (pin_bist_read[1]),
    .bist_addr          (pin_bist_addr[15:8]),
    .bist_data          (pin_bist_data[1]),
    .bist_clear         (pin_bist_clear[1]),
    .bist_end           (pin_bist_end[1]),
    .bist_fail          (bank_bist_fail[29:25]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:10]),
    .scan_out           (scan_out[11:10])
  );

  sue_bank u_bank6 (
    .clk                (clk),
    .rst_n              (column_rst_n[2]),
    .in_valid           (bank_in_valid[6]),
    .in_local           (bank_in_local[76:66]),
    .in_value           (bank_in_value[223:192]),
    .in_credit          (bank_in_credit[6]),
    .cfg_fp32           (pin_fp32[2]),
    .cfg_clear_on_drain (pin_clear_on_drain[2]),
    .cmd_flush          (pin_flush[2]),
    .cmd_read           (bank_cmd_read[6]),
    .cmd_zero           (pin_zero[2]),
    .cmd_idle           (bank_cmd_idle[6]),
    .cmd_hit            (bank_cmd_hit[6]),
    .out_valid          (bank_out_valid[6]),
    .out_row            (bank_out_row[447:384]),
    .bist_active        (pin_bist_active[2]),
    .bist_write         (pin_bist_write[2]),
    .bist_read          (pin_bist_read[2]),
    .bist_addr          (pin_bist_addr[23:16]),
    .bist_data          (pin_bist_data[2]),
    .bist_clear         (pin_bist_clear[2]),
    .bist_end           (pin_bist_end[2]),
    .bist_fail          (bank_bist_fail[34:30]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[13:12]),
    .scan_out           (scan_out[13:12])
  );

  sue_bank u_bank7 (
    .clk                (clk),
    .rst_n              (column_rst_n[3]),
    .in_valid           (bank_in_valid[7]),
    .in_local           (bank_in_local[87:77]),
    .in_value           (bank_in_value[255:224]),
    .in_credit          (bank_in_credit[7]),
    .cfg_fp32           (pin_fp32[3]),
    .cfg_clear_on_drain (pin_clear_on_drain[3]),
    .cmd_flush          (pin_flush[3]),
    .cmd_read           (bank_cmd_read[7]),
    .cmd_zero           (pin_zero[3]),
    .cmd_idle           (bank_cmd_idle[7]),
    .cmd_hit            (bank_cmd_hit[7]),
    .out_valid          (bank_out_valid[7]),
    .out_row            (bank_out_row[511:448]),
    .bist_active        (pin_bist_active[3]),
    .bist_write         (pin_bist_write[3]),
    .bist_read          (pin_bist_read[3]),
    .bist_addr          (pin_bist_addr[31:24]),
    .bist_data          (pin_bist_data[3]),
    .bist_clear         (pin_bist_clear[3]),
    .bist_end           (pin_bist_end[3]),
    .bist_fail          (bank_bist_fail[39:35]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:14]),
    .scan_out           (scan_out[15:14])
  );

  // chain 16 holds the reg_clk domain and is stitched by the flow
  assign scan_out[16] = 1'b0;

endmodule
