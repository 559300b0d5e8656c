// Sequencer

module fab_sequencer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bcast_rst_n,
  input  logic               kv_south_rst_n,
  input  logic               kv_north_rst_n,
  input  logic               pds_rst_n,
  input  logic               ld_rst_n,
  input  logic               acc_rst_n,
  input  logic               test_mode,

  // Pass control
  input  logic               pass_start,
  input  logic [5:0]         cfg_query_blocks,
  input  logic [7:0]         cfg_key_blocks,
  input  logic [7:0]         cfg_key_base,
  output logic               seq_done,
  output logic               step_done,

  // Loader
  input  logic [1:0]         qbuf_full,
  input  logic [1:0]         kbuf_full,
  output logic               qbuf_release,
  output logic               qbuf_release_index,
  output logic               kbuf_release,
  output logic               kbuf_release_index,

  // dQ path
  input  logic               dq_stage_free,
  output logic               dq_phase_start,
  output logic [5:0]         dq_query_block,
  output logic [7:0]         dq_key_index,
  output logic [7:0]         dq_key_number,
  output logic               dq_result_next,

  // dK/dV result stream
  output logic               acc_out_valid,
  input  logic               acc_out_ready,
  output logic [255:0]       acc_out_data,
  output logic [1:0]         acc_out_kind,
  output logic               acc_out_last,

  // Q/dO read, select {kind[1:0], buffer}
  output logic               qd_read,
  output logic [2:0]         qd_read_select,
  output logic [7:0]         qd_read_address,
  input  logic [255:0]       qd_read_data,

  // K/V read
  output logic               kv_read,
  output logic               kv_read_ahead,
  output logic [5:0]         kv_read_address,
  input  logic [7:0][255:0]  kv_read_data,

  // L/D read
  output logic               ld_read,
  output logic               ld_read_ahead,
  output logic [6:0]         ld_read_address,
  input  logic [63:0]        ld_read_data,

  // P memory
  output logic               p_ce,
  output logic               p_we,
  output logic [7:0]         p_addr,
  output logic [127:0]       p_wdata,
  input  logic [127:0]       p_rdata,

  // dS memory
  output logic               ds_ce,
  output logic               ds_we,
  output logic [7:0]         ds_addr,
  output logic [127:0]       ds_wdata,
  input  logic [127:0]       ds_rdata,

  // dK memories
  output logic               dk0_ce,
  output logic               dk0_we,
  output logic [7:0]         dk0_addr,
  output logic [127:0]       dk0_wdata,
  input  logic [127:0]       dk0_rdata,
  output logic               dk1_ce,
  output logic               dk1_we,
  output logic [7:0]         dk1_addr,
  output logic [127:0]       dk1_wdata,
  input  logic [127:0]       dk1_rdata,

  // dV memories
  output logic               dv0_ce,
  output logic               dv0_we,
  output logic [7:0]         dv0_addr,
  output logic [127:0]       dv0_wdata,
  input  logic [127:0]       dv0_rdata,
  output logic               dv1_ce,
  output logic               dv1_we,
  output logic [7:0]         dv1_addr,
  output logic [127:0]       dv1_wdata,
  input  logic [127:0]       dv1_rdata,

  // Tile operand selects, one cycle before their issue
  output logic               tile_in_own_next,
  output logic               tile_in_quad_next,
  output logic               tile_in_half_next,
  output logic [1:0]         tile_in_seg_next,
  output logic               tile_in_row_half_next,

  // Tile control, common to all tiles
  output logic               tile_in_valid,
  output logic [2:0]         tile_in_phase,
  output logic [1:0]         tile_in_acc,
  output logic               tile_in_first,
  output logic               tile_in_last,
  output logic [31:0]        tile_row_value,
  output logic               tile_sc_col_we,
  output logic               tile_sc_row_we,
  output logic               tile_sc_half,
  output logic [5:0]         tile_sc_index,
  output logic               tile_kb_we,
  output logic               tile_kb_half,
  output logic [1:0]         tile_kb_key,

  // Tile operands, column copy c feeds tiles 2c and 2c+1
  output logic [3:0][255:0]  tile_bcast_data,
  output logic [7:0][255:0]  tile_own_data,
  output logic [7:0][31:0]   tile_preload,
  output logic [7:0][15:0]   tile_sc_data,

  // Tile results
  input  logic [7:0]         tile_out_valid,
  input  logic [7:0][2:0]    tile_out_phase,
  input  logic [7:0][1:0]    tile_out_acc,
  input  logic [7:0][127:0]  tile_out_data
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  import fab_pkg::*;

  // The issue order and memory layouts assume 16 lanes
  if (LANES != 16) begin : g_lanes_check
    $error("fab_sequencer supports LANES = 16 only");
  end

  // Slot snapshots
  logic       slot_valid;
  logic [2:0] slot_phase;
  logic [9:0] slot_index;
  logic       slot_qbuf;
  logic       fetch_valid;
  logic [2:0] fetch_phase;
  logic [9:0] fetch_index;
  logic       fetch_qbuf;
  logic       fetch_khalf;
  logic       fetch_first;
  logic       issue_block_end;
  logic       dv_owed;
  logic       dk_owed;

  fab_step_scheduler u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pass_start           (pass_start),
    .cfg_query_blocks     (cfg_query_blocks),
    .cfg_key_blocks       (cfg_key_blocks),
    .cfg_key_base         (cfg_key_base),
    .seq_done             (seq_done),
    .step_done            (step_done),
    .qbuf_full            (qbuf_full),
    .kbuf_full            (kbuf_full),
    .qbuf_release         (qbuf_release),
    .qbuf_release_index   (qbuf_release_index),
    .kbuf_release         (kbuf_release),
    .kbuf_release_index   (kbuf_release_index),
    .dq_stage_free        (dq_stage_free),
    .dv_owed              (dv_owed),
    .dk_owed              (dk_owed),
    .dq_phase_start       (dq_phase_start),
    .dq_query_block       (dq_query_block),
    .dq_key_index         (dq_key_index),
    .dq_key_number        (dq_key_number),
    .slot_valid           (slot_valid),
    .slot_phase           (slot_phase),
    .slot_index           (slot_index),
    .slot_qbuf            (slot_qbuf),
    .fetch_valid          (fetch_valid),
    .fetch_phase          (fetch_phase),
    .fetch_index          (fetch_index),
    .fetch_qbuf           (fetch_qbuf),
    .fetch_khalf          (fetch_khalf),
    .fetch_first          (fetch_first),
    .tile_in_own_next     (tile_in_own_next),
    .tile_in_quad_next    (tile_in_quad_next),
    .tile_in_half_next    (tile_in_half_next),
    .tile_in_seg_next     (tile_in_seg_next),
    .tile_in_row_half_next(tile_in_row_half_next),
    .tile_in_valid        (tile_in_valid),
    .tile_in_phase        (tile_in_phase),
    .tile_in_acc          (tile_in_acc),
    .tile_in_first        (tile_in_first),
    .tile_in_last         (tile_in_last),
    .tile_sc_col_we       (tile_sc_col_we),
    .tile_sc_row_we       (tile_sc_row_we),
    .tile_sc_half         (tile_sc_half),
    .tile_sc_index        (tile_sc_index),
    .tile_kb_we           (tile_kb_we),
    .tile_kb_half         (tile_kb_half),
    .tile_kb_key          (tile_kb_key),
    .issue_block_end      (issue_block_end)
  );

  fab_bcast_source u_bcast (
    .clk            (clk),
    .rst_n          (bcast_rst_n),
    .test_mode      (test_mode),
    .slot_valid     (slot_valid),
    .slot_phase     (slot_phase),
    .slot_index     (slot_index),
    .slot_qbuf      (slot_qbuf),
    .qd_read        (qd_read),
    .qd_read_select (qd_read_select),
    .qd_read_address(qd_read_address),
    .qd_read_data   (qd_read_data),
    .tile_bcast_data(tile_bcast_data)
  );

  fab_kv_feeder u_kv (
    .clk            (clk),
    .rst_n          (kv_south_rst_n),
    .north_rst_n    (kv_north_rst_n),
    .test_mode      (test_mode),
    .slot_valid     (slot_valid),
    .slot_phase     (slot_phase),
    .slot_index     (slot_index[9:2]),
    .fetch_valid    (fetch_valid),
    .fetch_phase    (fetch_phase),
    .fetch_index    (fetch_index),
    .fetch_khalf    (fetch_khalf),
    .kv_read        (kv_read),
    .kv_read_ahead  (kv_read_ahead),
    .kv_read_address(kv_read_address),
    .kv_read_data   (kv_read_data),
    .tile_own_data  (tile_own_data)
  );

  fab_ld_feeder u_ld (
    .clk            (clk),
    .rst_n          (ld_rst_n),
    .test_mode      (test_mode),
    .slot_valid     (slot_valid),
    .slot_phase     (slot_phase),
    .slot_position  (slot_index[3:0]),
    .fetch_valid    (fetch_valid),
    .fetch_phase    (fetch_phase),
    .fetch_index    (fetch_index),
    .fetch_qbuf     (fetch_qbuf),
    .ld_read        (ld_read),
    .ld_read_ahead  (ld_read_ahead),
    .ld_read_address(ld_read_address),
    .ld_read_data   (ld_read_data),
    .tile_row_value (tile_row_value)
  );

  // Result tags, one stage per cycle of tile latency
  localparam int WRITE_STAGE = TILE_LATENCY - 1;

  logic [TILE_LATENCY:0]      tag_valid;
  logic [TILE_LATENCY:0][2:0] tag_phase;
  logic [TILE_LATENCY:0][1:0] tag_acc;
  logic [TILE_LATENCY:0]      tag_block_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_phase <= '0;
      tag_acc <= '0;
      tag_block_end <= '0;
    end else begin
      tag_valid <= {tag_valid[TILE_LATENCY-1:0], tile_in_valid & tile_in_last};
      tag_phase <= {tag_phase[TILE_LATENCY-1:0], tile_in_phase};
      tag_acc <= {tag_acc[TILE_LATENCY-1:0], tile_in_acc};
      tag_block_end <= {tag_block_end[TILE_LATENCY-1:0], issue_block_end};
    end
  end

  // Announce tile 0's dQ results one cycle ahead
  assign dq_result_next = tag_valid[TILE_LATENCY-1] & (tag_phase[TILE_LATENCY-1] == PHASE_DQ);

  // Result write requests, in address order within each phase
  logic       write_valid;
  logic [2:0] write_phase;
  logic [7:0] write_address;
  logic       write_block_end;

  assign write_valid = tag_valid[WRITE_STAGE] & (tag_phase[WRITE_STAGE] != PHASE_DQ);
  assign write_phase = tag_phase[WRITE_STAGE];
  assign write_block_end = tag_block_end[WRITE_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 8'd0;
    end else if (write_valid) begin
      write_address <= write_address + 8'd1;
    end
  end

  fab_pds_feeder u_pds (
    .clk          (clk),
    .rst_n        (pds_rst_n),
    .test_mode    (test_mode),
    .fetch_valid  (fetch_valid),
    .fetch_phase  (fetch_phase),
    .fetch_index  (fetch_index),
    .write_valid  (write_valid),
    .write_phase  (write_phase),
    .write_address(write_address),
    .p_ce         (p_ce),
    .p_we         (p_we),
    .p_addr       (p_addr),
    .p_rdata      (p_rdata),
    .ds_ce        (ds_ce),
    .ds_we        (ds_we),
    .ds_addr      (ds_addr),
    .ds_rdata     (ds_rdata),
    .tile_sc_data (tile_sc_data)
  );

  logic       dk_ce;
  logic       dk_we;
  logic [7:0] dk_addr;
  logic       dv_ce;
  logic       dv_we;
  logic [7:0] dv_addr;

  fab_acc_access u_acc (
    .clk            (clk),
    .rst_n          (acc_rst_n),
    .test_mode      (test_mode),
    .fetch_valid    (fetch_valid),
    .fetch_phase    (fetch_phase),
    .fetch_index    (fetch_index),
    .fetch_first    (fetch_first),
    .write_valid    (write_valid),
    .write_phase    (write_phase),
    .write_address  (write_address),
    .write_block_end(write_block_end),
    .dk_ce          (dk_ce),
    .dk_we          (dk_we),
    .dk_addr        (dk_addr),
    .dk0_rdata      (dk0_rdata),
    .dk1_rdata      (dk1_rdata),
    .dv_ce          (dv_ce),
    .dv_we          (dv_we),
    .dv_addr        (dv_addr),
    .dv0_rdata      (dv0_rdata),
    .dv1_rdata      (dv1_rdata),
    .tile_preload   (tile_preload),
    .acc_out_valid  (acc_out_valid),
    .acc_out_ready  (acc_out_ready),
    .acc_out_data   (acc_out_data),
    .acc_out_kind   (acc_out_kind),
    .acc_out_last   (acc_out_last),
    .dv_owed        (dv_owed),
    .dk_owed        (dk_owed)
  );

  // Drive both macros of a pair alike
  assign dk0_ce = dk_ce;
  assign dk0_we = dk_we;
  assign dk0_addr = dk_addr;
  assign dk1_ce = dk_ce;
  assign dk1_we = dk_we;
  assign dk1_addr = dk_addr;
  assign dv0_ce = dv_ce;
  assign dv0_we = dv_we;
  assign dv0_addr = dv_addr;
  assign dv1_ce = dv_ce;
  assign dv1_we = dv_we;
  assign dv1_addr = dv_addr;

  // Write results straight from the tile output registers
  for (genvar t = 0; t < 8; t++) begin : g_wdata
    assign p_wdata[16 * t +: 16] = tile_out_data[t][15:0];
    assign ds_wdata[16 * t +: 16] = tile_out_data[t][15:0];
    if (t < 4) begin : g_low
      assign dk0_wdata[32 * t +: 32] = tile_out_data[t][31:0];
      assign dv0_wdata[32 * t +: 32] = tile_out_data[t][31:0];
    end else begin : g_high
      assign dk1_wdata[32 * (t - 4) +: 32] = tile_out_data[t][31:0];
      assign dv1_wdata[32 * (t - 4) +: 32] = tile_out_data[t][31:0];
    end
  end

  // Results arrive exactly when the tags say
  for (genvar t = 0; t < 8; t++) begin : g_result_check
    a_valid: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) tile_out_valid[t] == tag_valid[TILE_LATENCY]);
    a_phase: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (!tag_valid[TILE_LATENCY] || (tile_out_phase[t] == tag_phase[TILE_LATENCY])));
    a_acc: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (!tag_valid[TILE_LATENCY] || (tile_out_acc[t] == tag_acc[TILE_LATENCY])));
    a_unused: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (!tag_valid[TILE_LATENCY] || (tag_phase[TILE_LATENCY] == PHASE_DQ) || (tile_out_data[t][127:32] == 96'd0)));
  end

endmodule
