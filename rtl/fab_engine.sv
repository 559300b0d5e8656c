// Attention-backward engine

module fab_engine
  import fab_pkg::TILES;
(
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 32 to 40 have no load until scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [40:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [40:0]  scan_out,

  // Operand-in
  input  logic         opin_valid,
  output logic         opin_ready,
  input  logic [255:0] opin_data,
  input  logic [2:0]   opin_kind,
  input  logic         opin_last,

  // Result-out
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic [1:0]   res_kind,
  output logic         res_last,

  // Running-dQ return
  input  logic         dqr_valid,
  output logic         dqr_ready,
  input  logic [255:0] dqr_data,
  input  logic         dqr_last,
  input  logic [15:0]  dqr_seq,

  // Semaphore
  output logic         sem_req_valid,
  input  logic         sem_req_ready,
  output logic [15:0]  sem_req_seq,
  input  logic         sem_gnt_valid,
  output logic         sem_gnt_ready,
  input  logic [15:0]  sem_gnt_seq,

  // AHB-Lite slave on hclk
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  // Resets
  // The compute reset and port enable leave the synchronizer as one
  // register copy per region, each driving only nearby loads.
  localparam int RESET_PASS = 0;
  localparam int RESET_LOADER = 1;
  localparam int RESET_SEQUENCER = 2;
  localparam int RESET_BCAST = 3;
  localparam int RESET_KV_SOUTH = 4;
  localparam int RESET_KV_NORTH = 5;
  localparam int RESET_PDS = 6;
  localparam int RESET_LD = 7;
  localparam int RESET_ACC = 8;
  localparam int RESET_DQ = 9;
  localparam int RESET_TILES_WEST = 10;
  localparam int RESET_TILES_EAST = 11;
  // One copy for each write group, placed with its group's registers and gate
  localparam int RESET_WRITE = 12;
  localparam int RESET_WRITE_LD = 20;
  // The merge tree's own copy, for its gate enable along the spine
  localparam int RESET_TREE = 21;
  localparam int RESET_COPIES = 22;

  localparam int ENABLE_OPERAND = 0;
  localparam int ENABLE_RESULT = 1;
  localparam int ENABLE_WEST = 2;
  localparam int ENABLE_FABRIC = 3;
  localparam int ENABLE_COPIES = 4;

  logic [RESET_COPIES-1:0]  compute_rst_n;
  logic [RESET_COPIES-1:0]  compute_ahead_n;

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!compute_rst_n[RESET_LOADER]) checks_on <= 1'b1;
  logic [ENABLE_COPIES-1:0] compute_port_enable;
  logic fabric_rst_n;
  logic fabric_port_enable;

  fab_reset_sync #(
    .LOGIC_COPIES (RESET_COPIES),
    .PORT_COPIES  (ENABLE_COPIES)
  ) u_reset_clk (
    .clk           (clk),
    .raw_rst_n     (rst_n),
    .logic_rst_n   (compute_rst_n),
    .logic_ahead_n (compute_ahead_n),
    .port_enable   (compute_port_enable)
  );

  fab_reset_sync u_reset_hclk (
    .clk           (hclk),
    .raw_rst_n     (hresetn),
    .logic_rst_n   (fabric_rst_n),
    .logic_ahead_n (),
    .port_enable   (fabric_port_enable)
  );

  // Copy the compute reset for each tile
  // Each tile takes its reset from a register of its own, so no single net
  // spans the die. The tiles leave and enter reset one cycle after the top.
  logic [TILES-1:0] tile_rst_n;

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    (* keep = "true" *)
    always_ff @(posedge clk) begin
      tile_rst_n[t] <= compute_rst_n[(t < TILES / 2) ? RESET_TILES_WEST : RESET_TILES_EAST];
    end
  end

  // Gate ports while the compute logic is in reset
  logic opin_valid_enabled;
  logic opin_ready_loader;
  logic res_valid_path;
  logic res_ready_enabled;
  logic dqr_valid_enabled;
  logic dqr_ready_path;
  logic sem_req_valid_path;
  logic sem_req_ready_enabled;
  logic sem_gnt_valid_enabled;
  logic sem_gnt_ready_path;

  assign opin_valid_enabled = opin_valid & compute_port_enable[ENABLE_OPERAND];
  assign res_ready_enabled = res_ready & compute_port_enable[ENABLE_RESULT];
  assign dqr_valid_enabled = dqr_valid & compute_port_enable[ENABLE_WEST];
  assign sem_req_ready_enabled = sem_req_ready & compute_port_enable[ENABLE_WEST];
  assign sem_gnt_valid_enabled = sem_gnt_valid & compute_port_enable[ENABLE_WEST];
  assign opin_ready = opin_ready_loader & compute_port_enable[ENABLE_OPERAND];
  assign res_valid = res_valid_path & compute_port_enable[ENABLE_RESULT];
  assign dqr_ready = dqr_ready_path & compute_port_enable[ENABLE_WEST];
  assign sem_req_valid = sem_req_valid_path & compute_port_enable[ENABLE_WEST];
  assign sem_gnt_ready = sem_gnt_ready_path & compute_port_enable[ENABLE_WEST];

  // Crossing between the domains
  logic        start_request;
  logic [5:0]  reg_query_blocks;
  logic [7:0]  reg_key_blocks;
  logic [7:0]  reg_key_base;
  logic [31:0] reg_scale;
  logic        start_ack;
  logic        pass_active;
  logic        fabric_enable_echo;
  logic        step_toggle;
  logic        grant_error_toggle;
  logic        return_error_toggle;
  logic        operand_error_toggle;

  // Pass and events
  logic        pass_start;
  logic [5:0]  cfg_query_blocks;
  logic [7:0]  cfg_key_blocks;
  logic [7:0]  cfg_key_base;
  logic [31:0] cfg_scale;
  logic        seq_done;
  logic        merge_idle;
  logic        acc_last_held;
  logic        step_done;
  logic        grant_error;
  logic        return_error;
  logic        operand_error;

  // Loader and sequencer
  logic [1:0]   qbuf_full;
  logic [1:0]   kbuf_full;
  logic         qbuf_release;
  logic         qbuf_release_index;
  logic         kbuf_release;
  logic         kbuf_release_index;
  logic         kv_read;
  logic         kv_read_ahead;
  logic         ld_read;
  logic         ld_read_ahead;
  logic [1:0]   loader_q_row_we;
  logic [1:0]   loader_do_row_we;
  logic [1:0]   loader_q_col_we;
  logic [1:0]   loader_do_col_we;
  logic [7:0]   loader_qdo_addr;
  logic [7:0]   loader_kv_we;
  logic         loader_kv_select;
  logic         loader_write_pending;
  logic [5:0]   loader_kv_addr;
  logic [255:0] loader_write_data;
  logic         loader_ld_we;
  logic [6:0]   loader_ld_addr;
  logic [63:0]  loader_ld_data;

  // Sequencer and dQ path
  logic        dq_stage_free;
  logic        dq_phase_start;
  logic [5:0]  dq_query_block;
  logic [7:0]  dq_key_index;
  logic [7:0]  dq_key_number;
  logic        dq_result_next;
  logic         acc_out_valid;
  logic         acc_out_ready;
  logic [255:0] acc_out_data;
  logic [1:0]   acc_out_kind;
  logic         acc_out_last;

  // Sequencer memory ports
  logic              qd_read;
  logic [2:0]        qd_read_select;
  logic [7:0]        qd_read_address;
  logic [255:0]      qd_read_data;
  logic [5:0]        kv_read_address;
  logic [7:0][255:0] kv_read_data;
  logic [6:0]        ld_read_address;
  logic [63:0]       ld_read_data;

  logic         p_ce;
  logic         p_we;
  logic [7:0]   p_addr;
  logic [127:0] p_wdata;
  logic [127:0] p_rdata;
  logic         ds_ce;
  logic         ds_we;
  logic [7:0]   ds_addr;
  logic [127:0] ds_wdata;
  logic [127:0] ds_rdata;
  logic         dk0_ce;
  logic         dk0_we;
  logic [7:0]   dk0_addr;
  logic [127:0] dk0_wdata;
  logic [127:0] dk0_rdata;
  logic         dk1_ce;
  logic         dk1_we;
  logic [7:0]   dk1_addr;
  logic [127:0] dk1_wdata;
  logic [127:0] dk1_rdata;
  logic         dv0_ce;
  logic         dv0_we;
  logic [7:0]   dv0_addr;
  logic [127:0] dv0_wdata;
  logic [127:0] dv0_rdata;
  logic         dv1_ce;
  logic         dv1_we;
  logic [7:0]   dv1_addr;
  logic [127:0] dv1_wdata;
  logic [127:0] dv1_rdata;
  logic         dq0_ce;
  logic         dq0_we;
  logic [7:0]   dq0_addr;
  logic [255:0] dq0_wdata;
  logic [255:0] dq0_rdata;
  logic         dq1_ce;
  logic         dq1_we;
  logic [7:0]   dq1_addr;
  logic [255:0] dq1_wdata;
  logic [255:0] dq1_rdata;

  // Tile control and operands
  logic              tile_in_own_next;
  logic              tile_in_quad_next;
  logic              tile_in_half_next;
  logic [1:0]        tile_in_seg_next;
  logic              tile_in_row_half_next;
  logic              tile_in_valid;
  logic [2:0]        tile_in_phase;
  logic [1:0]        tile_in_acc;
  logic              tile_in_first;
  logic              tile_in_last;
  logic [31:0]       tile_row_value;
  logic              tile_sc_col_we;
  logic              tile_sc_row_we;
  logic              tile_sc_half;
  logic [5:0]        tile_sc_index;
  logic              tile_kb_we;
  logic              tile_kb_half;
  logic [1:0]        tile_kb_key;
  logic [3:0][255:0] tile_bcast_data;
  logic [7:0][255:0] tile_own_data;
  logic [7:0][31:0]  tile_preload;
  logic [7:0][15:0]  tile_sc_data;
  logic [7:0]        tile_out_valid;
  logic [7:0][2:0]   tile_out_phase;
  logic [7:0][1:0]   tile_out_acc;
  logic [7:0][127:0] tile_out_data;

  // AHB-Lite registers
  // The block also takes the raw hresetn, which clears its address-phase
  // capture while the bus is in reset.
  fab_ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .logic_rst_n          (fabric_rst_n),
    .port_enable          (fabric_port_enable),
    .test_mode            (test_mode),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .start_request        (start_request),
    .reg_query_blocks     (reg_query_blocks),
    .reg_key_blocks       (reg_key_blocks),
    .reg_key_base         (reg_key_base),
    .reg_scale            (reg_scale),
    .start_ack            (start_ack),
    .pass_active          (pass_active),
    .compute_port_enable  (compute_port_enable[ENABLE_FABRIC]),
    .fabric_enable_echo   (fabric_enable_echo),
    .step_toggle          (step_toggle),
    .grant_error_toggle   (grant_error_toggle),
    .return_error_toggle  (return_error_toggle),
    .operand_error_toggle (operand_error_toggle)
  );

  // Pass control
  fab_pass_ctrl u_pass_ctrl (
    .clk                  (clk),
    .logic_rst_n          (compute_rst_n[RESET_PASS]),
    .test_mode            (test_mode),
    .start_request        (start_request),
    .fabric_port_enable   (fabric_port_enable),
    .reg_query_blocks     (reg_query_blocks),
    .reg_key_blocks       (reg_key_blocks),
    .reg_key_base         (reg_key_base),
    .reg_scale            (reg_scale),
    .pass_start           (pass_start),
    .cfg_query_blocks     (cfg_query_blocks),
    .cfg_key_blocks       (cfg_key_blocks),
    .cfg_key_base         (cfg_key_base),
    .cfg_scale            (cfg_scale),
    .seq_done             (seq_done),
    .merge_idle           (merge_idle),
    .acc_last_held        (acc_last_held),
    .step_done            (step_done),
    .grant_error          (grant_error),
    .return_error         (return_error),
    .operand_error        (operand_error),
    .start_ack            (start_ack),
    .pass_active          (pass_active),
    .fabric_enable_echo   (fabric_enable_echo),
    .step_toggle          (step_toggle),
    .grant_error_toggle   (grant_error_toggle),
    .return_error_toggle  (return_error_toggle),
    .operand_error_toggle (operand_error_toggle)
  );

  // Operand loader
  fab_loader u_loader (
    .clk                (clk),
    .rst_n              (compute_rst_n[RESET_LOADER]),
    .test_mode          (test_mode),
    .opin_valid         (opin_valid_enabled),
    .opin_ready         (opin_ready_loader),
    .opin_data          (opin_data),
    .opin_kind          (opin_kind),
    .opin_last          (opin_last),
    .qbuf_full          (qbuf_full),
    .kbuf_full          (kbuf_full),
    .qbuf_release       (qbuf_release),
    .qbuf_release_index (qbuf_release_index),
    .kbuf_release       (kbuf_release),
    .kbuf_release_index (kbuf_release_index),
    .kv_read_ahead      (kv_read_ahead),
    .ld_read_ahead      (ld_read_ahead),
    .q_row_we           (loader_q_row_we),
    .do_row_we          (loader_do_row_we),
    .q_col_we           (loader_q_col_we),
    .do_col_we          (loader_do_col_we),
    .qdo_addr           (loader_qdo_addr),
    .kv_we              (loader_kv_we),
    .kv_select          (loader_kv_select),
    .write_pending      (loader_write_pending),
    .kv_addr            (loader_kv_addr),
    .write_data         (loader_write_data),
    .ld_we              (loader_ld_we),
    .ld_addr            (loader_ld_addr),
    .ld_data            (loader_ld_data),
    .operand_error      (operand_error)
  );

  // Step sequencer
  fab_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (compute_rst_n[RESET_SEQUENCER]),
    .bcast_rst_n           (compute_rst_n[RESET_BCAST]),
    .kv_south_rst_n        (compute_rst_n[RESET_KV_SOUTH]),
    .kv_north_rst_n        (compute_rst_n[RESET_KV_NORTH]),
    .pds_rst_n             (compute_rst_n[RESET_PDS]),
    .ld_rst_n              (compute_rst_n[RESET_LD]),
    .acc_rst_n             (compute_rst_n[RESET_ACC]),
    .test_mode             (test_mode),
    .pass_start            (pass_start),
    .cfg_query_blocks      (cfg_query_blocks),
    .cfg_key_blocks        (cfg_key_blocks),
    .cfg_key_base          (cfg_key_base),
    .seq_done              (seq_done),
    .step_done             (step_done),
    .qbuf_full             (qbuf_full),
    .kbuf_full             (kbuf_full),
    .qbuf_release          (qbuf_release),
    .qbuf_release_index    (qbuf_release_index),
    .kbuf_release          (kbuf_release),
    .kbuf_release_index    (kbuf_release_index),
    .dq_stage_free         (dq_stage_free),
    .dq_phase_start        (dq_phase_start),
    .dq_query_block        (dq_query_block),
    .dq_key_index          (dq_key_index),
    .dq_key_number         (dq_key_number),
    .dq_result_next        (dq_result_next),
    .acc_out_valid         (acc_out_valid),
    .acc_out_ready         (acc_out_ready),
    .acc_out_data          (acc_out_data),
    .acc_out_kind          (acc_out_kind),
    .acc_out_last          (acc_out_last),
    .qd_read               (qd_read),
    .qd_read_select        (qd_read_select),
    .qd_read_address       (qd_read_address),
    .qd_read_data          (qd_read_data),
    .kv_read               (kv_read),
    .kv_read_ahead         (kv_read_ahead),
    .kv_read_address       (kv_read_address),
    .kv_read_data          (kv_read_data),
    .ld_read               (ld_read),
    .ld_read_ahead         (ld_read_ahead),
    .ld_read_address       (ld_read_address),
    .ld_read_data          (ld_read_data),
    .p_ce                  (p_ce),
    .p_we                  (p_we),
    .p_addr                (p_addr),
    .p_wdata               (p_wdata),
    .p_rdata               (p_rdata),
    .ds_ce                 (ds_ce),
    .ds_we                 (ds_we),
    .ds_addr               (ds_addr),
    .ds_wdata              (ds_wdata),
    .ds_rdata              (ds_rdata),
    .dk0_ce                (dk0_ce),
    .dk0_we                (dk0_we),
    .dk0_addr              (dk0_addr),
    .dk0_wdata             (dk0_wdata),
    .dk0_rdata             (dk0_rdata),
    .dk1_ce                (dk1_ce),
    .dk1_we                (dk1_we),
    .dk1_addr              (dk1_addr),
    .dk1_wdata             (dk1_wdata),
    .dk1_rdata             (dk1_rdata),
    .dv0_ce                (dv0_ce),
    .dv0_we                (dv0_we),
    .dv0_addr              (dv0_addr),
    .dv0_wdata             (dv0_wdata),
    .dv0_rdata             (dv0_rdata),
    .dv1_ce                (dv1_ce),
    .dv1_we                (dv1_we),
    .dv1_addr              (dv1_addr),
    .dv1_wdata             (dv1_wdata),
    .dv1_rdata             (dv1_rdata),
    .tile_in_own_next      (tile_in_own_next),
    .tile_in_quad_next     (tile_in_quad_next),
    .tile_in_half_next     (tile_in_half_next),
    .tile_in_seg_next      (tile_in_seg_next),
    .tile_in_row_half_next (tile_in_row_half_next),
    .tile_in_valid         (tile_in_valid),
    .tile_in_phase         (tile_in_phase),
    .tile_in_acc           (tile_in_acc),
    .tile_in_first         (tile_in_first),
    .tile_in_last          (tile_in_last),
    .tile_row_value        (tile_row_value),
    .tile_sc_col_we        (tile_sc_col_we),
    .tile_sc_row_we        (tile_sc_row_we),
    .tile_sc_half          (tile_sc_half),
    .tile_sc_index         (tile_sc_index),
    .tile_kb_we            (tile_kb_we),
    .tile_kb_half          (tile_kb_half),
    .tile_kb_key           (tile_kb_key),
    .tile_bcast_data       (tile_bcast_data),
    .tile_own_data         (tile_own_data),
    .tile_preload          (tile_preload),
    .tile_sc_data          (tile_sc_data),
    .tile_out_valid        (tile_out_valid),
    .tile_out_phase        (tile_out_phase),
    .tile_out_acc          (tile_out_acc),
    .tile_out_data         (tile_out_data)
  );

  // dQ merge, staging and result-out
  fab_dq_path u_dq_path (
    .clk              (clk),
    .rst_n            (compute_rst_n[RESET_DQ]),
    .tree_rst_n       (compute_rst_n[RESET_TREE]),
    .tree_rst_ahead_n (compute_ahead_n[RESET_TREE]),
    .test_mode        (test_mode),
    .pass_start       (pass_start),
    .merge_idle       (merge_idle),
    .grant_error      (grant_error),
    .return_error     (return_error),
    .dq_stage_free    (dq_stage_free),
    .dq_phase_start   (dq_phase_start),
    .dq_query_block   (dq_query_block),
    .dq_key_index     (dq_key_index),
    .dq_key_number    (dq_key_number),
    .dq_result_next   (dq_result_next),
    .tile_out_valid   (tile_out_valid[0]),
    .tile_out_phase   (tile_out_phase[0]),
    .tile_out_data    (tile_out_data),
    .acc_out_valid    (acc_out_valid),
    .acc_out_ready    (acc_out_ready),
    .acc_out_data     (acc_out_data),
    .acc_out_kind     (acc_out_kind),
    .acc_out_last     (acc_out_last),
    .acc_last_held    (acc_last_held),
    .res_valid        (res_valid_path),
    .res_ready        (res_ready_enabled),
    .res_data         (res_data),
    .res_kind         (res_kind),
    .res_last         (res_last),
    .dqr_valid        (dqr_valid_enabled),
    .dqr_ready        (dqr_ready_path),
    .dqr_data         (dqr_data),
    .dqr_last         (dqr_last),
    .dqr_seq          (dqr_seq),
    .sem_req_valid    (sem_req_valid_path),
    .sem_req_ready    (sem_req_ready_enabled),
    .sem_req_seq      (sem_req_seq),
    .sem_gnt_valid    (sem_gnt_valid_enabled),
    .sem_gnt_ready    (sem_gnt_ready_path),
    .sem_gnt_seq      (sem_gnt_seq),
    .dq0_ce           (dq0_ce),
    .dq0_we           (dq0_we),
    .dq0_addr         (dq0_addr),
    .dq0_wdata        (dq0_wdata),
    .dq0_rdata        (dq0_rdata),
    .dq1_ce           (dq1_ce),
    .dq1_we           (dq1_we),
    .dq1_addr         (dq1_addr),
    .dq1_wdata        (dq1_wdata),
    .dq1_rdata        (dq1_rdata)
  );

  // Loader write registers
  // Group g is the pair of macros that face one pin channel: K/V macro g
  // and the Q/dO macro of the same column and band. Each group registers
  // the loader's request next to its macros, so a request reaches the
  // macro pins from a nearby flop. The loader decided it one cycle ahead
  // against the sequencer's read announcement.
  logic [7:0]        qd_write;
  logic [7:0]        write_kv_we;
  logic [7:0]        write_qd_we;
  logic [7:0][7:0]   write_addr;
  logic [7:0][255:0] write_data;

  assign qd_write = {loader_do_col_we, loader_q_col_we, loader_do_row_we, loader_q_row_we};

  for (genvar g = 0; g < 8; g++) begin : g_write
    // Q/dO macro of the group, as index {kind[1:0], buffer}
    localparam int QD = 4 * ((g / 2) / 2) + 2 * (g % 2) + (g / 2) % 2;
    localparam int RESET = RESET_WRITE + g;

    logic         group_clk;
    logic [7:0]   group_addr;
    logic [255:0] group_data;

    always_ff @(posedge clk) begin
      if (!compute_rst_n[RESET]) begin
        write_kv_we[g] <= 1'b0;
        write_qd_we[QD] <= 1'b0;
      end else begin
        write_kv_we[g] <= loader_kv_we[g];
        write_qd_we[QD] <= qd_write[QD];
      end
    end

    // Load the address and data whenever the loader holds a beat
    // The macros take them only with the write enables above, so the gate follows the loader's head
    // register rather than its late write decision, which would cross the die within the cycle.
    fab_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (loader_write_pending | ~compute_rst_n[RESET]),
      .test_enable (test_mode),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_addr <= loader_kv_select ? {2'b00, loader_kv_addr} : loader_qdo_addr;
      group_data <= loader_write_data;
    end

    assign write_addr[g] = group_addr;
    assign write_data[g] = group_data;
  end

  // Q/dO memory ports
  // Index is the sequencer's select {kind[1:0], buffer}. The buffer states
  // keep a read and a write of one macro apart.
  logic [7:0]        qd_read_hit;
  logic [7:0]        qd_ce;
  logic [7:0][7:0]   qd_addr;
  logic [7:0][255:0] qd_wdata;
  logic [7:0][255:0] qd_rdata;

  assign qd_read_hit = {8{qd_read}} & (8'd1 << qd_read_select);

  for (genvar g = 0; g < 8; g++) begin : g_qd_port
    localparam int QD = 4 * ((g / 2) / 2) + 2 * (g % 2) + (g / 2) % 2;

    assign qd_ce[QD] = qd_read_hit[QD] | write_qd_we[QD];
    assign qd_addr[QD] = write_qd_we[QD] ? write_addr[g] : qd_read_address;
    assign qd_wdata[QD] = write_data[g];

    a_qd_single: assert property (@(posedge clk) disable iff (!compute_rst_n[RESET_LOADER] || !checks_on) !(qd_read_hit[QD] && write_qd_we[QD]));
  end

  fab_sram_256x256 u_sram_qrow0 (
    .clk   (clk),
    .ce    (qd_ce[0]),
    .we    (write_qd_we[0]),
    .addr  (qd_addr[0]),
    .wdata (qd_wdata[0]),
    .rdata (qd_rdata[0])
  );

  fab_sram_256x256 u_sram_qrow1 (
    .clk   (clk),
    .ce    (qd_ce[1]),
    .we    (write_qd_we[1]),
    .addr  (qd_addr[1]),
    .wdata (qd_wdata[1]),
    .rdata (qd_rdata[1])
  );

  fab_sram_256x256 u_sram_dorow0 (
    .clk   (clk),
    .ce    (qd_ce[2]),
    .we    (write_qd_we[2]),
    .addr  (qd_addr[2]),
    .wdata (qd_wdata[2]),
    .rdata (qd_rdata[2])
  );

  fab_sram_256x256 u_sram_dorow1 (
    .clk   (clk),
    .ce    (qd_ce[3]),
    .we    (write_qd_we[3]),
    .addr  (qd_addr[3]),
    .wdata (qd_wdata[3]),
    .rdata (qd_rdata[3])
  );

  fab_sram_256x256 u_sram_qcol0 (
    .clk   (clk),
    .ce    (qd_ce[4]),
    .we    (write_qd_we[4]),
    .addr  (qd_addr[4]),
    .wdata (qd_wdata[4]),
    .rdata (qd_rdata[4])
  );

  fab_sram_256x256 u_sram_qcol1 (
    .clk   (clk),
    .ce    (qd_ce[5]),
    .we    (write_qd_we[5]),
    .addr  (qd_addr[5]),
    .wdata (qd_wdata[5]),
    .rdata (qd_rdata[5])
  );

  fab_sram_256x256 u_sram_docol0 (
    .clk   (clk),
    .ce    (qd_ce[6]),
    .we    (write_qd_we[6]),
    .addr  (qd_addr[6]),
    .wdata (qd_wdata[6]),
    .rdata (qd_rdata[6])
  );

  fab_sram_256x256 u_sram_docol1 (
    .clk   (clk),
    .ce    (qd_ce[7]),
    .we    (write_qd_we[7]),
    .addr  (qd_addr[7]),
    .wdata (qd_wdata[7]),
    .rdata (qd_rdata[7])
  );

  // Select Q/dO read data
  // The select of the read is held for the cycle in which its data
  // arrives. Each macro has its own one-hot pick, in four copies of 64 bits
  // kept apart through synthesis, so the select is decided beside the macro
  // and only an OR of the gated outputs crosses to the broadcast source.
  logic [7:0][3:0]   qd_pick;
  logic [7:0][255:0] qd_picked;

  for (genvar m = 0; m < 8; m++) begin : g_qd_pick
    for (genvar part = 0; part < 4; part++) begin : g_part
      (* keep = "true" *)
      always_ff @(posedge clk) begin
        if (qd_read) begin
          qd_pick[m][part] <= (qd_read_select == m);
        end
      end

      assign qd_picked[m][64*part +: 64] = qd_rdata[m][64*part +: 64] & {64{qd_pick[m][part]}};
    end
  end

  always_comb begin
    qd_read_data = '0;
    for (int m = 0; m < 8; m++) begin
      qd_read_data = qd_read_data | qd_picked[m];
    end
  end

  // K/V memory ports
  // All eight macros are read together. The loader's requests were
  // decided against the read announcement, so a read and a write never meet.
  logic [7:0]      kv_ce;
  logic [7:0][5:0] kv_addr;

  for (genvar t = 0; t < 8; t++) begin : g_kv_port
    assign kv_ce[t] = kv_read | write_kv_we[t];
    assign kv_addr[t] = write_kv_we[t] ? write_addr[t][5:0] : kv_read_address;

    a_kv_single: assert property (@(posedge clk) disable iff (!compute_rst_n[RESET_LOADER] || !checks_on) !(kv_read && write_kv_we[t]));
  end

  fab_sram_64x256 u_sram_kv0 (
    .clk   (clk),
    .ce    (kv_ce[0]),
    .we    (write_kv_we[0]),
    .addr  (kv_addr[0]),
    .wdata (write_data[0]),
    .rdata (kv_read_data[0])
  );

  fab_sram_64x256 u_sram_kv1 (
    .clk   (clk),
    .ce    (kv_ce[1]),
    .we    (write_kv_we[1]),
    .addr  (kv_addr[1]),
    .wdata (write_data[1]),
    .rdata (kv_read_data[1])
  );

  fab_sram_64x256 u_sram_kv2 (
    .clk   (clk),
    .ce    (kv_ce[2]),
    .we    (write_kv_we[2]),
    .addr  (kv_addr[2]),
    .wdata (write_data[2]),
    .rdata (kv_read_data[2])
  );

  fab_sram_64x256 u_sram_kv3 (
    .clk   (clk),
    .ce    (kv_ce[3]),
    .we    (write_kv_we[3]),
    .addr  (kv_addr[3]),
    .wdata (write_data[3]),
    .rdata (kv_read_data[3])
  );

  fab_sram_64x256 u_sram_kv4 (
    .clk   (clk),
    .ce    (kv_ce[4]),
    .we    (write_kv_we[4]),
    .addr  (kv_addr[4]),
    .wdata (write_data[4]),
    .rdata (kv_read_data[4])
  );

  fab_sram_64x256 u_sram_kv5 (
    .clk   (clk),
    .ce    (kv_ce[5]),
    .we    (write_kv_we[5]),
    .addr  (kv_addr[5]),
    .wdata (write_data[5]),
    .rdata (kv_read_data[5])
  );

  fab_sram_64x256 u_sram_kv6 (
    .clk   (clk),
    .ce    (kv_ce[6]),
    .we    (write_kv_we[6]),
    .addr  (kv_addr[6]),
    .wdata (write_data[6]),
    .rdata (kv_read_data[6])
  );

  fab_sram_64x256 u_sram_kv7 (
    .clk   (clk),
    .ce    (kv_ce[7]),
    .we    (write_kv_we[7]),
    .addr  (kv_addr[7]),
    .wdata (write_data[7]),
    .rdata (kv_read_data[7])
  );

  // L/D memory port
  logic       write_ld_we;
  logic [6:0] write_ld_addr;
  logic [63:0] write_ld_data;
  logic       ld_write_clk;
  logic       ld_ce;
  logic [6:0] ld_addr;

  always_ff @(posedge clk) begin
    if (!compute_rst_n[RESET_WRITE_LD]) begin
      write_ld_we <= 1'b0;
    end else begin
      write_ld_we <= loader_ld_we;
    end
  end

  fab_clock_gate u_ld_write_gate (
    .clk         (clk),
    .enable      (loader_ld_we | ~compute_rst_n[RESET_WRITE_LD]),
    .test_enable (test_mode),
    .gated_clk   (ld_write_clk)
  );

  always_ff @(posedge ld_write_clk) begin
    write_ld_addr <= loader_ld_addr;
    write_ld_data <= loader_ld_data;
  end

  assign ld_ce = ld_read | write_ld_we;
  assign ld_addr = write_ld_we ? write_ld_addr : ld_read_address;

  a_ld_single: assert property (@(posedge clk) disable iff (!compute_rst_n[RESET_LOADER] || !checks_on) !(ld_read && write_ld_we));

  fab_sram_128x64 u_sram_ld (
    .clk   (clk),
    .ce    (ld_ce),
    .we    (write_ld_we),
    .addr  (ld_addr),
    .wdata (write_ld_data),
    .rdata (ld_read_data)
  );

  // P, dS, dK and dV memories

  fab_sram_256x128 u_sram_p (
    .clk   (clk),
    .ce    (p_ce),
    .we    (p_we),
    .addr  (p_addr),
    .wdata (p_wdata),
    .rdata (p_rdata)
  );

  fab_sram_256x128 u_sram_ds (
    .clk   (clk),
    .ce    (ds_ce),
    .we    (ds_we),
    .addr  (ds_addr),
    .wdata (ds_wdata),
    .rdata (ds_rdata)
  );

  fab_sram_256x128 u_sram_dk0 (
    .clk   (clk),
    .ce    (dk0_ce),
    .we    (dk0_we),
    .addr  (dk0_addr),
    .wdata (dk0_wdata),
    .rdata (dk0_rdata)
  );

  fab_sram_256x128 u_sram_dk1 (
    .clk   (clk),
    .ce    (dk1_ce),
    .we    (dk1_we),
    .addr  (dk1_addr),
    .wdata (dk1_wdata),
    .rdata (dk1_rdata)
  );

  fab_sram_256x128 u_sram_dv0 (
    .clk   (clk),
    .ce    (dv0_ce),
    .we    (dv0_we),
    .addr  (dv0_addr),
    .wdata (dv0_wdata),
    .rdata (dv0_rdata)
  );

  fab_sram_256x128 u_sram_dv1 (
    .clk   (clk),
    .ce    (dv1_ce),
    .we    (dv1_we),
    .addr  (dv1_addr),
    .wdata (dv1_wdata),
    .rdata (dv1_rdata)
  );

  // Staged dQ memories

  fab_sram_256x256 u_sram_dq0 (
    .clk   (clk),
    .ce    (dq0_ce),
    .we    (dq0_we),
    .addr  (dq0_addr),
    .wdata (dq0_wdata),
    .rdata (dq0_rdata)
  );

  fab_sram_256x256 u_sram_dq1 (
    .clk   (clk),
    .ce    (dq1_ce),
    .we    (dq1_we),
    .addr  (dq1_addr),
    .wdata (dq1_wdata),
    .rdata (dq1_rdata)
  );

  // Copy the scale for each tile
  // Each copy stands beside its tile, so the wire across the die ends at a
  // register and not in the tile's input budget. A copy takes cfg_scale one
  // edge after the capture, and the tiles first load it five edges later.
  logic [TILES-1:0][31:0] tile_scale;

  for (genvar t = 0; t < TILES; t++) begin : g_scale_copy
    fab_copy_word u_copy (
      .clk (clk),
      .d   (cfg_scale),
      .q   (tile_scale[t])
    );

    // Every tile load sees the captured scale
    a_scale_copy: assert property (@(posedge clk) disable iff (!compute_rst_n[RESET_PASS] || !checks_on) !(tile_in_valid || tile_sc_col_we || tile_sc_row_we || tile_kb_we) || (tile_scale[t] == cfg_scale));
  end

  // Tiles
  // Column copy c feeds tiles 2c (south) and 2c + 1 (north).
  fab_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scale            (tile_scale[0]),
    .in_valid         (tile_in_valid),
    .in_phase         (tile_in_phase),
    .in_acc           (tile_in_acc),
    .in_first         (tile_in_first),
    .in_last          (tile_in_last),
    .in_own_next      (tile_in_own_next),
    .in_quad_next     (tile_in_quad_next),
    .in_half_next     (tile_in_half_next),
    .in_seg_next      (tile_in_seg_next),
    .in_row_half_next (tile_in_row_half_next),
    .bcast_data       (tile_bcast_data[0]),
    .own_data         (tile_own_data[0]),
    .preload          (tile_preload[0]),
    .row_value        (tile_row_value),
    .sc_data          (tile_sc_data[0]),
    .sc_col_we        (tile_sc_col_we),
    .sc_row_we        (tile_sc_row_we),
    .sc_half          (tile_sc_half),
    .sc_index         (tile_sc_index),
    .kb_we            (tile_kb_we),
    .kb_half          (tile_kb_half),
    .kb_key           (tile_kb_key),
    .out_valid        (tile_out_valid[0]),
    .out_phase        (tile_out_phase[0]),
    .out_acc          (tile_out_acc[0]),
    .out_data         (tile_out_data[0]),
    .scan_out         (scan_out[3:0])
  );

  fab_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scale            (tile_scale[1]),
    .in_valid         (tile_in_valid),
    .in_phase         (tile_in_phase),
    .in_acc           (tile_in_acc),
    .in_first         (tile_in_first),
    .in_last          (tile_in_last),
    .in_own_next      (tile_in_own_next),
    .in_quad_next     (tile_in_quad_next),
    .in_half_next     (tile_in_half_next),
    .in_seg_next      (tile_in_seg_next),
    .in_row_half_next (tile_in_row_half_next),
    .bcast_data       (tile_bcast_data[0]),
    .own_data         (tile_own_data[1]),
    .preload          (tile_preload[1]),
    .row_value        (tile_row_value),
    .sc_data          (tile_sc_data[1]),
    .sc_col_we        (tile_sc_col_we),
    .sc_row_we        (tile_sc_row_we),
    .sc_half          (tile_sc_half),
    .sc_index         (tile_sc_index),
    .kb_we            (tile_kb_we),
    .kb_half          (tile_kb_half),
    .kb_key           (tile_kb_key),
    .out_valid        (tile_out_valid[1]),
    .out_phase        (tile_out_phase[1]),
    .out_acc          (tile_out_acc[1]),
    .out_data         (tile_out_data[1]),
    .scan_out         (scan_out[7:4])
  );

  fab_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scale            (tile_scale[2]),
    .in_valid         (tile_in_valid),
    .in_phase         (tile_in_phase),
    .in_acc           (tile_in_acc),
    .in_first         (tile_in_first),
    .in_last          (tile_in_last),
    .in_own_next      (tile_in_own_next),
    .in_quad_next     (tile_in_quad_next),
    .in_half_next     (tile_in_half_next),
    .in_seg_next      (tile_in_seg_next),
    .in_row_half_next (tile_in_row_half_next),
    .bcast_data       (tile_bcast_data[1]),
    .own_data         (tile_own_data[2]),
    .preload          (tile_preload[2]),
    .row_value        (tile_row_value),
    .sc_data          (tile_sc_data[2]),
    .sc_col_we        (tile_sc_col_we),
    .sc_row_we        (tile_sc_row_we),
    .sc_half          (tile_sc_half),
    .sc_index         (tile_sc_index),
    .kb_we            (tile_kb_we),
    .kb_half          (tile_kb_half),
    .kb_key           (tile_kb_key),
    .out_valid        (tile_out_valid[2]),
    .out_phase        (tile_out_phase[2]),
    .out_acc          (tile_out_acc[2]),
    .out_data         (tile_out_data[2]),
    .scan_out         (scan_out[11:8])
  );

  fab_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scale            (tile_scale[3]),
    .in_valid         (tile_in_valid),
    .in_phase         (tile_in_phase),
    .in_acc           (tile_in_acc),
    .in_first         (tile_in_first),
    .in_last          (tile_in_last),
    .in_own_next      (tile_in_own_next),
    .in_quad_next     (tile_in_quad_next),
    .in_half_next     (tile_in_half_next),
    .in_seg_next      (tile_in_seg_next),
    .in_row_half_next (tile_in_row_half_next),
    .bcast_data       (tile_bcast_data[1]),
    .own_data         (tile_own_data[3]),
    .preload          (tile_preload[3]),
    .row_value        (tile_row_value),
    .sc_data          (tile_sc_data[3]),
    .sc_col_we        (tile_sc_col_we),
    .sc_row_we        (tile_sc_row_we),
    .sc_half          (tile_sc_half),
    .sc_index         (tile_sc_index),
    .kb_we            (tile_kb_we),
    .kb_half          (tile_kb_half),
    .kb_key           (tile_kb_key),
    .out_valid        (tile_out_valid[3]),
    .out_phase        (tile_out_phase[3]),
    .out_acc          (tile_out_acc[3]),
    .out_data         (tile_out_data[3]),
    .scan_out         (scan_out[15:12])
  );

  fab_tile u_tile4 (
    .clk              (clk),
    .rst_n            (tile_rst_n[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scale            (tile_scale[4]),
    .in_valid         (tile_in_valid),
    .in_phase         (tile_in_phase),
    .in_acc           (tile_in_acc),
    .in_first         (tile_in_first),
    .in_last          (tile_in_last),
    .in_own_next      (tile_in_own_next),
    .in_quad_next     (tile_in_quad_next),
    .in_half_next     (tile_in_half_next),
    .in_seg_next      (tile_in_seg_next),
    .in_row_half_next (tile_in_row_half_next),
    .bcast_data       (tile_bcast_data[2]),
    .own_data         (tile_own_data[4]),
    .preload          (tile_preload[4]),
    .row_value        (tile_row_value),
    .sc_data          (tile_sc_data[4]),
    .sc_col_we        (tile_sc_col_we),
    .sc_row_we        (tile_sc_row_we),
    .sc_half          (tile_sc_half),
    .sc_index         (tile_sc_index),
    .kb_we            (tile_kb_we),
    .kb_half          (tile_kb_half),
    .kb_key           (tile_kb_key),
    .out_valid        (tile_out_valid[4]),
    .out_phase        (tile_out_phase[4]),
    .out_acc          (tile_out_acc[4]),
    .out_data         (tile_out_data[4]),
    .scan_out         (scan_out[19:16])
  );

  fab_tile u_tile5 (
    .clk              (clk),
    .rst_n            (tile_rst_n[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scale            (tile_scale[5]),
    .in_valid         (tile_in_valid),
    .in_phase         (tile_in_phase),
    .in_acc           (tile_in_acc),
    .in_first         (tile_in_first),
    .in_last          (tile_in_last),
    .in_own_next      (tile_in_own_next),
    .in_quad_next     (tile_in_quad_next),
    .in_half_next     (tile_in_half_next),
    .in_seg_next      (tile_in_seg_next),
    .in_row_half_next (tile_in_row_half_next),
    .bcast_data       (tile_bcast_data[2]),
    .own_data         (tile_own_data[5]),
    .preload          (tile_preload[5]),
    .row_value        (tile_row_value),
    .sc_data          (tile_sc_data[5]),
    .sc_col_we        (tile_sc_col_we),
    .sc_row_we        (tile_sc_row_we),
    .sc_half          (tile_sc_half),
    .sc_index         (tile_sc_index),
    .kb_we            (tile_kb_we),
    .kb_half          (tile_kb_half),
    .kb_key           (tile_kb_key),
    .out_valid        (tile_out_valid[5]),
    .out_phase        (tile_out_phase[5]),
    .out_acc          (tile_out_acc[5]),
    .out_data         (tile_out_data[5]),
    .scan_out         (scan_out[23:20])
  );

  fab_tile u_tile6 (
    .clk              (clk),
    .rst_n            (tile_rst_n[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scale            (tile_scale[6]),
    .in_valid         (tile_in_valid),
    .in_phase         (tile_in_phase),
    .in_acc           (tile_in_acc),
    .in_first         (tile_in_first),
    .in_last          (tile_in_last),
    .in_own_next      (tile_in_own_next),
    .in_quad_next     (tile_in_quad_next),
    .in_half_next     (tile_in_half_next),
    .in_seg_next      (tile_in_seg_next),
    .in_row_half_next (tile_in_row_half_next),
    .bcast_data       (tile_bcast_data[3]),
    .own_data         (tile_own_data[6]),
    .preload          (tile_preload[6]),
    .row_value        (tile_row_value),
    .sc_data          (tile_sc_data[6]),
    .sc_col_we        (tile_sc_col_we),
    .sc_row_we        (tile_sc_row_we),
    .sc_half          (tile_sc_half),
    .sc_index         (tile_sc_index),
    .kb_we            (tile_kb_we),
    .kb_half          (tile_kb_half),
    .kb_key           (tile_kb_key),
    .out_valid        (tile_out_valid[6]),
    .out_phase        (tile_out_phase[6]),
    .out_acc          (tile_out_acc[6]),
    .out_data         (tile_out_data[6]),
    .scan_out         (scan_out[27:24])
  );

  fab_tile u_tile7 (
    .clk              (clk),
    .rst_n            (tile_rst_n[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scale            (tile_scale[7]),
    .in_valid         (tile_in_valid),
    .in_phase         (tile_in_phase),
    .in_acc           (tile_in_acc),
    .in_first         (tile_in_first),
    .in_last          (tile_in_last),
    .in_own_next      (tile_in_own_next),
    .in_quad_next     (tile_in_quad_next),
    .in_half_next     (tile_in_half_next),
    .in_seg_next      (tile_in_seg_next),
    .in_row_half_next (tile_in_row_half_next),
    .bcast_data       (tile_bcast_data[3]),
    .own_data         (tile_own_data[7]),
    .preload          (tile_preload[7]),
    .row_value        (tile_row_value),
    .sc_data          (tile_sc_data[7]),
    .sc_col_we        (tile_sc_col_we),
    .sc_row_we        (tile_sc_row_we),
    .sc_half          (tile_sc_half),
    .sc_index         (tile_sc_index),
    .kb_we            (tile_kb_we),
    .kb_half          (tile_kb_half),
    .kb_key           (tile_kb_key),
    .out_valid        (tile_out_valid[7]),
    .out_phase        (tile_out_phase[7]),
    .out_acc          (tile_out_acc[7]),
    .out_data         (tile_out_data[7]),
    .scan_out         (scan_out[31:28])
  );

  // Top chains are inserted with scan
  assign scan_out[40:32] = '0;

endmodule
