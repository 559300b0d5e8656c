// dQ path

module fab_dq_path
  import fab_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  // A copy of rst_n, changing at the same edges, for the merge tree alone
  input  logic          tree_rst_n,
  input  logic          tree_rst_ahead_n,
  input  logic          test_mode,

  // Pass control
  input  logic          pass_start,
  output logic          merge_idle,
  output logic          grant_error,
  output logic          return_error,

  // Sequencer
  output logic          dq_stage_free,
  input  logic          dq_phase_start,
  input  logic [5:0]    dq_query_block,
  input  logic [7:0]    dq_key_index,
  input  logic [7:0]    dq_key_number,
  input  logic          dq_result_next,

  // Tile outputs, valid and phase of tile 0
  input  logic          tile_out_valid,
  input  logic [2:0]    tile_out_phase,
  input  logic [1023:0] tile_out_data,

  // dV and dK stream
  input  logic          acc_out_valid,
  output logic          acc_out_ready,
  input  logic [255:0]  acc_out_data,
  input  logic [1:0]    acc_out_kind,
  input  logic          acc_out_last,
  output logic          acc_last_held,

  // Result-out
  output logic          res_valid,
  input  logic          res_ready,
  output logic [255:0]  res_data,
  output logic [1:0]    res_kind,
  output logic          res_last,

  // Running-dQ return
  input  logic          dqr_valid,
  output logic          dqr_ready,
  input  logic [255:0]  dqr_data,
  input  logic          dqr_last,
  input  logic [15:0]   dqr_seq,

  // Semaphore
  output logic          sem_req_valid,
  input  logic          sem_req_ready,
  output logic [15:0]   sem_req_seq,
  input  logic          sem_gnt_valid,
  output logic          sem_gnt_ready,
  input  logic [15:0]   sem_gnt_seq,

  // Staged dQ memories
  output logic          dq0_ce,
  output logic          dq0_we,
  output logic [7:0]    dq0_addr,
  output logic [255:0]  dq0_wdata,
  input  logic [255:0]  dq0_rdata,
  output logic          dq1_ce,
  output logic          dq1_we,
  output logic [7:0]    dq1_addr,
  output logic [255:0]  dq1_wdata,
  input  logic [255:0]  dq1_rdata
);

  logic         tree_in_valid;
  logic         tree_valid;
  logic [127:0] tree_data;
  logic         merge_select;
  logic         merge_enable;
  logic         merge_busy;
  logic [127:0] merge_running;
  logic [127:0] merge_partial;
  logic         merge_mode;
  logic         merge_request;
  logic         merge_ready;
  logic         merge_valid;
  logic [255:0] merge_data;
  logic         merge_last;
  logic         merge_sent;

  // Take dQ results only
  // The tree checks this against dq_result_next and uses it for nothing else.
  assign tree_in_valid = tile_out_valid & (tile_out_phase == PHASE_DQ);

  fab_merge_tree u_merge_tree (
    .clk           (clk),
    .rst_n         (tree_rst_n),
    .rst_ahead_n   (tree_rst_ahead_n),
    .test_mode     (test_mode),
    .in_valid      (tree_in_valid),
    .in_valid_next (dq_result_next),
    .in_data       (tile_out_data),
    .out_valid     (tree_valid),
    .out_data      (tree_data),
    .merge_select  (merge_select),
    .merge_enable  (merge_enable),
    .merge_busy    (merge_busy),
    .merge_running (merge_running),
    .merge_partial (merge_partial),
    .merge_mode    (merge_mode)
  );

  // Staging, semaphore and running-dQ merge
  // The merge adds on the tree's final adders, which are idle while a staged block merges.
  fab_dq_stage u_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .pass_start     (pass_start),
    .merge_idle     (merge_idle),
    .grant_error    (grant_error),
    .return_error   (return_error),
    .dq_stage_free  (dq_stage_free),
    .dq_phase_start (dq_phase_start),
    .dq_query_block (dq_query_block),
    .dq_key_index   (dq_key_index),
    .dq_key_number  (dq_key_number),
    .tree_valid     (tree_valid),
    .tree_data      (tree_data),
    .merge_select   (merge_select),
    .merge_enable   (merge_enable),
    .merge_busy     (merge_busy),
    .merge_running  (merge_running),
    .merge_partial  (merge_partial),
    .merge_mode     (merge_mode),
    .dqr_valid      (dqr_valid),
    .dqr_ready      (dqr_ready),
    .dqr_data       (dqr_data),
    .dqr_last       (dqr_last),
    .dqr_seq        (dqr_seq),
    .sem_req_valid  (sem_req_valid),
    .sem_req_ready  (sem_req_ready),
    .sem_req_seq    (sem_req_seq),
    .sem_gnt_valid  (sem_gnt_valid),
    .sem_gnt_ready  (sem_gnt_ready),
    .sem_gnt_seq    (sem_gnt_seq),
    .merge_request  (merge_request),
    .merge_ready    (merge_ready),
    .merge_valid    (merge_valid),
    .merge_data     (merge_data),
    .merge_last     (merge_last),
    .merge_sent     (merge_sent),
    .dq0_ce         (dq0_ce),
    .dq0_we         (dq0_we),
    .dq0_addr       (dq0_addr),
    .dq0_wdata      (dq0_wdata),
    .dq0_rdata      (dq0_rdata),
    .dq1_ce         (dq1_ce),
    .dq1_we         (dq1_we),
    .dq1_addr       (dq1_addr),
    .dq1_wdata      (dq1_wdata),
    .dq1_rdata      (dq1_rdata)
  );

  // Result-out
  fab_result_arbiter u_result_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .dq_request    (merge_request),
    .dq_ready      (merge_ready),
    .dq_valid      (merge_valid),
    .dq_data       (merge_data),
    .dq_last       (merge_last),
    .dq_sent       (merge_sent),
    .acc_out_valid (acc_out_valid),
    .acc_out_ready (acc_out_ready),
    .acc_out_data  (acc_out_data),
    .acc_out_kind  (acc_out_kind),
    .acc_out_last  (acc_out_last),
    .acc_last_held (acc_last_held),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_kind      (res_kind),
    .res_last      (res_last)
  );

endmodule
