// Engine testbench
`timescale 1ns/1ps

module fab_engine_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_QUERY_BLOCKS = 12'h010;
  localparam logic [11:0] REG_KEY_BLOCKS = 12'h014;
  localparam logic [11:0] REG_KEY_BASE = 12'h018;
  localparam logic [11:0] REG_SCALE = 12'h01C;
  localparam logic [11:0] REG_STEPS = 12'h020;

  // Register fields
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ABORTED = 32'h4;
  localparam logic [31:0] COMPUTE_RESET = 32'h8;
  localparam logic [31:0] AHB_ERROR = 32'h1;
  localparam logic [31:0] GRANT_ERROR = 32'h2;
  localparam logic [31:0] RETURN_ERROR = 32'h4;
  localparam logic [31:0] OPERAND_ERROR = 32'h8;
  localparam logic [31:0] ID_VALUE = 32'h46414210;

  // Transfer sizes and kinds
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_DOUBLE = 3'd3;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] KIND_LD = 3'd6;
  localparam logic [2:0] KIND_RESERVED = 3'd7;

  // Block sizes and step figures
  localparam int DQ_BEATS = 512;
  localparam int ACC_BEATS = 256;
  localparam int STEP_CYCLES = 5120;
  localparam int PHASE_CYCLES = 1024;
  localparam real STEP_PRODUCTS = 5.0 * 64.0 * 32.0 * 64.0;
  localparam int MOST_STEPS = 64;

  // Return timing of a step
  localparam int RETURN_AFTER_GRANT = 0;
  localparam int RETURN_EARLY = 1;

  // dqr_last variants
  localparam int LAST_NORMAL = 0;
  localparam int LAST_MISSING = 1;
  localparam int LAST_EXTRA = 2;

  // Run selection
  string run_name = "workload";
  string test_name = "workload";
  string case_name = "";
  int    seed = 1;
  real   clk_period_ns = 0.909;
  real   hclk_period_ns = 2.0;
  real   clk_low_ns = 0.454;
  real   clk_high_ns = 0.455;
  bit    clocks_running = 1'b0;
  real   watchdog_ns = 100000.0;
  string activity = "start";
  int    errors = 0;
  int unsigned random_state = 32'h2545F491;

  // Clocks, resets and scan
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [40:0] scan_in = 41'h0;
  logic [40:0] scan_out;

  // Operand-in
  logic         opin_valid = 1'b0;
  logic         opin_ready;
  logic [255:0] opin_data = '0;
  logic [2:0]   opin_kind = 3'd0;
  logic         opin_last = 1'b0;

  // Result-out
  logic         res_valid;
  logic         res_ready;
  logic [255:0] res_data;
  logic [1:0]   res_kind;
  logic         res_last;

  // Running-dQ return
  logic         dqr_valid = 1'b0;
  logic         dqr_ready;
  logic [255:0] dqr_data = '0;
  logic         dqr_last = 1'b0;
  logic [15:0]  dqr_seq = 16'h0;

  // Semaphore
  logic         sem_req_valid;
  logic         sem_req_ready = 1'b0;
  logic [15:0]  sem_req_seq;
  logic         sem_gnt_valid = 1'b0;
  logic         sem_gnt_ready;
  logic [15:0]  sem_gnt_seq = 16'h0;

  // AHB-Lite
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  // Design
  fab_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .opin_valid    (opin_valid),
    .opin_ready    (opin_ready),
    .opin_data     (opin_data),
    .opin_kind     (opin_kind),
    .opin_last     (opin_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_kind      (res_kind),
    .res_last      (res_last),
    .dqr_valid     (dqr_valid),
    .dqr_ready     (dqr_ready),
    .dqr_data      (dqr_data),
    .dqr_last      (dqr_last),
    .dqr_seq       (dqr_seq),
    .sem_req_valid (sem_req_valid),
    .sem_req_ready (sem_req_ready),
    .sem_req_seq   (sem_req_seq),
    .sem_gnt_valid (sem_gnt_valid),
    .sem_gnt_ready (sem_gnt_ready),
    .sem_gnt_seq   (sem_gnt_seq),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata)
  );

  // Bus master and port checks
  bit checks_on = 1'b0;

  fab_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  fab_tb_port_monitor u_ports (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_on     (checks_on),
    .opin_valid    (opin_valid),
    .opin_ready    (opin_ready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_kind      (res_kind),
    .res_last      (res_last),
    .dqr_valid     (dqr_valid),
    .dqr_ready     (dqr_ready),
    .sem_req_valid (sem_req_valid),
    .sem_req_ready (sem_req_ready),
    .sem_req_seq   (sem_req_seq),
    .sem_gnt_valid (sem_gnt_valid),
    .sem_gnt_ready (sem_gnt_ready)
  );

  // ---------------------------------------------------------------------
  // Reporting

  function automatic void note(input string text);
    activity = text;
    $display("%0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors + u_ports.errors;
  endfunction

  function automatic void finish_run();
    if (total_errors() == 0) begin
      $display("%0.3f ns %s: all checks passed", $realtime, run_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), run_name);
    end
    $finish;
  endfunction

  function automatic string response_name(input bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  // Stop after many errors
  int most_errors = 25;

  always @(posedge clk or posedge hclk) begin
    if (total_errors() >= most_errors) begin
      $display("%0.3f ns %s: too many errors, stopping", $realtime, test_name);
      finish_run();
    end
  end

  // ---------------------------------------------------------------------
  // Random numbers, the same on every simulator

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  initial begin : compute_clock
    int period_ps;
    wait (clocks_running);
    period_ps = int'(clk_period_ns * 1000.0);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Keep hclk edges apart from clk edges at the start
  initial begin : fabric_clock
    wait (clocks_running);
    #0.37;
    forever begin
      #(hclk_period_ns / 2.0) hclk = ~hclk;
    end
  end

  // A point inside a clock cycle, at least 10 ps from either edge
  function automatic real inside_cycle(input real period_ns);
    int period_ps;
    int half_ps;
    int offset_ps;
    period_ps = int'(period_ns * 1000.0);
    half_ps = period_ps / 2;
    offset_ps = 10 + random_below(period_ps - 40);
    if (offset_ps > half_ps - 10) begin
      offset_ps += 20;
    end
    return offset_ps / 1000.0;
  endfunction

  // Clock cycle counter
  longint cycle_count = 0;

  // ---------------------------------------------------------------------
  // Test vectors of one case

  logic [31:0]  config_words [0:3];
  logic [31:0]  count_words [0:7];
  logic [31:0]  step_words [0:MOST_STEPS-1];
  logic [259:0] operand_beats [0:8191];
  logic [275:0] return_beats [0:2047];
  logic [259:0] dq_expected [0:2047];
  logic [259:0] dk_expected [0:511];
  logic [259:0] dv_expected [0:511];
  string case_loaded = "";
  int case_query_blocks = 0;
  int case_key_blocks = 0;
  int case_steps = 0;
  int case_operand_beats = 0;
  int case_return_beats = 0;
  int case_dq_beats = 0;
  int case_dk_beats = 0;
  int case_dv_beats = 0;

  initial begin : clear_vectors
    for (int index = 0; index < 4; index++) begin
      config_words[index] = 32'h0;
    end
    for (int index = 0; index < 8; index++) begin
      count_words[index] = 32'h0;
    end
    for (int index = 0; index < MOST_STEPS; index++) begin
      step_words[index] = 32'h0;
    end
  end

  task automatic load_case(input string name);
    string folder;
    int returns_expected;
    int blocks_ended;
    logic [15:0] number;
    int global_key;
    folder = {"tests/cases/", name, "/"};
    note($sformatf("loading case %s", name));
    $readmemh({folder, "counts.hex"}, count_words);
    $readmemh({folder, "config.hex"}, config_words);
    case_query_blocks = int'(count_words[0]);
    case_key_blocks = int'(count_words[1]);
    case_steps = int'(count_words[2]);
    case_operand_beats = int'(count_words[3]);
    case_return_beats = int'(count_words[4]);
    case_dq_beats = int'(count_words[5]);
    case_dk_beats = int'(count_words[6]);
    case_dv_beats = int'(count_words[7]);

    // Check the sizes before reading
    if (case_steps < 1 || case_steps > MOST_STEPS || case_operand_beats < 1 || case_operand_beats > 8192
        || case_return_beats > 2048 || case_dq_beats > 2048 || case_dk_beats > 512 || case_dv_beats > 512) begin
      fail($sformatf("case %s: counts out of range (steps %0d, operand beats %0d, return beats %0d)", name, case_steps,
                     case_operand_beats, case_return_beats));
      finish_run();
    end
    $readmemh({folder, "steps.hex"}, step_words);
    $readmemh({folder, "opin.hex"}, operand_beats);
    if (case_return_beats > 0) begin
      $readmemh({folder, "dqr.hex"}, return_beats);
    end
    $readmemh({folder, "res_dq.hex"}, dq_expected);
    $readmemh({folder, "res_dk.hex"}, dk_expected);
    $readmemh({folder, "res_dv.hex"}, dv_expected);

    // Check the case against its own counts and configuration
    if (case_steps != case_query_blocks * case_key_blocks || case_dq_beats != DQ_BEATS * case_steps
        || case_dk_beats != ACC_BEATS * case_key_blocks || case_dv_beats != ACC_BEATS * case_key_blocks) begin
      fail($sformatf("case %s: counts do not agree", name));
    end
    if (config_words[0] != case_query_blocks - 1 || config_words[1] != case_key_blocks - 1) begin
      fail($sformatf("case %s: configuration does not agree with the counts", name));
    end
    returns_expected = 0;
    for (int step = 0; step < case_steps; step++) begin
      global_key = (int'(config_words[2]) + step / case_query_blocks) % 256;
      number = {8'(step % case_query_blocks), 8'(global_key)};
      if (step_words[step][15:0] != number || step_words[step][16] != (global_key != 0)) begin
        fail($sformatf("case %s: step %0d reads 0x%05h, expected number 0x%04h", name, step, step_words[step], number));
      end
      if (global_key != 0) begin
        returns_expected += DQ_BEATS;
      end
    end
    if (returns_expected != case_return_beats) begin
      fail($sformatf("case %s: %0d return beats, expected %0d", name, case_return_beats, returns_expected));
    end
    blocks_ended = 0;
    for (int beat = 0; beat < case_operand_beats; beat++) begin
      blocks_ended += operand_beats[beat][256];
    end
    if (blocks_ended != 2 * case_key_blocks + 5 * case_steps) begin
      fail($sformatf("case %s: %0d operand blocks end in the stream", name, blocks_ended));
    end
    case_loaded = name;
  endtask

  // ---------------------------------------------------------------------
  // Pass state, shared by the drivers and the monitors

  bit     monitor_on = 1'b0;
  bit     pass_open = 1'b0;
  int     generation = 0;
  real    start_ns = 0.0;
  int     requests_seen = 0;
  int     requests_taken = 0;
  longint request_rise_cycle [0:MOST_STEPS-1];
  real    request_rise_ns [0:MOST_STEPS-1];
  bit     grant_done [0:MOST_STEPS-1];
  real    grant_ns [0:MOST_STEPS-1];
  int     returns_taken [0:MOST_STEPS-1];
  real    return_beat_one_ns [0:MOST_STEPS-1];
  int     dq_received = 0;
  int     dk_received = 0;
  int     dv_received = 0;
  int     dq_blocks_done = 0;
  longint dq_block_end_cycle [0:MOST_STEPS-1];
  int     block_kind = -1;
  int     grants_taken_total = 0;
  int     returns_taken_total = 0;
  int     out_of_reset_edges = 0;
  logic   request_valid_last = 1'b0;

  // Network knobs of each step
  int grant_delay [0:MOST_STEPS-1];
  int return_mode [0:MOST_STEPS-1];
  int return_delay [0:MOST_STEPS-1];
  int last_mode [0:MOST_STEPS-1];
  int odd_last_beat [0:MOST_STEPS-1];
  int pause_beat [0:MOST_STEPS-1];
  int pause_cycles [0:MOST_STEPS-1];
  int return_gap_percent = 0;
  int return_gap_longest = 1;
  int return_spacing = 0;
  int request_ready_percent = 100;
  bit request_hold = 1'b0;
  bit network_busy = 1'b0;

  // Source and sink knobs
  bit source_on = 1'b0;
  bit source_restart = 1'b0;
  int source_index = 0;
  int source_taken = 0;
  int source_gap_percent = 0;
  int source_gap_longest = 1;
  int source_gap_left = 0;
  int reserved_pending = 0;
  int reserved_at = -1;
  int reserved_taken = 0;
  bit sending_reserved = 1'b0;
  int ld_quiet = 0;
  bit sink_hold = 1'b0;
  int sink_pace = 0;
  int sink_pace_left = 0;
  int sink_stall_percent = 0;
  int sink_stall_longest = 1;
  int sink_stall_left = 0;

  initial begin : clear_pass_state
    for (int step = 0; step < MOST_STEPS; step++) begin
      request_rise_cycle[step] = 0;
      request_rise_ns[step] = 0.0;
      grant_done[step] = 1'b0;
      grant_ns[step] = 0.0;
      returns_taken[step] = 0;
      return_beat_one_ns[step] = 0.0;
      dq_block_end_cycle[step] = 0;
      grant_delay[step] = 8;
      return_mode[step] = RETURN_AFTER_GRANT;
      return_delay[step] = 0;
      last_mode[step] = LAST_NORMAL;
      odd_last_beat[step] = -1;
      pause_beat[step] = -1;
      pause_cycles[step] = 0;
    end
  end

  // Open a pass of a case: results and requests are expected from now on
  task automatic begin_pass(input string name);
    if (case_loaded != name) begin
      load_case(name);
    end
    generation++;
    requests_seen = 0;
    requests_taken = 0;
    dq_received = 0;
    dk_received = 0;
    dv_received = 0;
    dq_blocks_done = 0;
    block_kind = -1;
    for (int step = 0; step < MOST_STEPS; step++) begin
      grant_done[step] = 1'b0;
      returns_taken[step] = 0;
      return_beat_one_ns[step] = 0.0;
      grant_delay[step] = 8;
      return_mode[step] = RETURN_AFTER_GRANT;
      return_delay[step] = 0;
      last_mode[step] = LAST_NORMAL;
      odd_last_beat[step] = -1;
      pause_beat[step] = -1;
      pause_cycles[step] = 0;
    end
    start_ns = 1.0e30;
    pass_open = 1'b1;
    note($sformatf("pass of case %s opened", name));
  endtask

  // Close the pass: no result or request may follow
  task automatic close_pass();
    generation++;
    pass_open = 1'b0;
    block_kind = -1;
    requests_seen = 0;
    requests_taken = 0;
    dq_received = 0;
    dk_received = 0;
    dv_received = 0;
    dq_blocks_done = 0;
  endtask

  // ---------------------------------------------------------------------
  // Result checks

  function automatic void compare_beat(input logic [259:0] expected, input string block, input int index, input int beat);
    int differ;
    int first;
    if ({1'b0, res_kind, res_last, res_data} == expected) begin
      return;
    end
    differ = 0;
    first = -1;
    for (int value = 0; value < 8; value++) begin
      if (res_data[32 * value +: 32] != expected[32 * value +: 32]) begin
        differ++;
        if (first < 0) begin
          first = value;
        end
      end
    end
    if (first < 0) begin
      fail($sformatf("%s block %0d beat %0d: res_kind %0d res_last %0b, expected %0d and %0b", block, index, beat,
                     res_kind, res_last, expected[258:257], expected[256]));
    end else begin
      fail($sformatf("%s block %0d beat %0d: value %0d is 0x%08h, expected 0x%08h (%0d of 8 values differ; last %0b/%0b)",
                     block, index, beat, first, res_data[32 * first +: 32], expected[32 * first +: 32], differ,
                     res_last, expected[256]));
    end
  endfunction

  function automatic void take_result();
    int step;
    int beat;
    if (!pass_open) begin
      fail($sformatf("result beat (res_kind %0d, res_last %0b) while no pass expects results", res_kind, res_last));
      return;
    end
    if (block_kind >= 0 && int'(res_kind) != block_kind) begin
      fail($sformatf("result blocks interleaved: res_kind %0d inside a block of kind %0d", res_kind, block_kind));
    end
    case (res_kind)
      2'd0: begin
        if (dq_received >= case_dq_beats) begin
          fail("dQ beat after every dQ block of the pass");
        end else begin
          step = dq_received / DQ_BEATS;
          beat = dq_received % DQ_BEATS;
          if (beat == 0 && !grant_done[step]) begin
            fail($sformatf("dQ block of step %0d leaves before its grant", step));
          end
          if (step_words[step][16] && returns_taken[step] <= beat) begin
            fail($sformatf("dQ step %0d beat %0d leaves before return beat %0d was taken", step, beat, beat));
          end
          compare_beat(dq_expected[dq_received], "dQ", step, beat);
          dq_received++;
          if (beat == DQ_BEATS - 1) begin
            dq_blocks_done++;
            dq_block_end_cycle[step] = cycle_count;
          end
        end
      end
      2'd1: begin
        if (dk_received >= case_dk_beats) begin
          fail("dK beat after every dK block of the pass");
        end else begin
          if (dk_received % ACC_BEATS == 0 && dv_received < dk_received + ACC_BEATS) begin
            fail($sformatf("dK block %0d leaves before its dV block", dk_received / ACC_BEATS));
          end
          compare_beat(dk_expected[dk_received], "dK", dk_received / ACC_BEATS, dk_received % ACC_BEATS);
          dk_received++;
        end
      end
      2'd2: begin
        if (dv_received >= case_dv_beats) begin
          fail("dV beat after every dV block of the pass");
        end else begin
          if (dv_received % ACC_BEATS == 0 && dk_received != dv_received) begin
            fail($sformatf("dV block %0d leaves before dK block %0d has been sent", dv_received / ACC_BEATS,
                           dv_received / ACC_BEATS - 1));
          end
          compare_beat(dv_expected[dv_received], "dV", dv_received / ACC_BEATS, dv_received % ACC_BEATS);
          dv_received++;
        end
      end
      default: begin
        fail("res_kind 3 on result-out");
      end
    endcase
    block_kind = res_last ? -1 : int'(res_kind);
  endfunction

  function automatic bit results_complete();
    return dq_received == case_dq_beats && dk_received == case_dk_beats && dv_received == case_dv_beats;
  endfunction

  // ---------------------------------------------------------------------
  // Network side: requests, grants, returns and results, at each edge

  always @(posedge clk) begin : network_monitor
    real rise_ns;
    cycle_count++;

    // Take a new request
    if (monitor_on && sem_req_valid && !request_valid_last) begin
      rise_ns = $realtime - clk_period_ns;
      if (!pass_open) begin
        fail($sformatf("request 0x%04h while no pass runs", sem_req_seq));
      end else if (requests_seen >= case_steps) begin
        fail($sformatf("request 0x%04h after every step of the pass", sem_req_seq));
      end else begin
        if (sem_req_seq != step_words[requests_seen][15:0]) begin
          fail($sformatf("request of step %0d carries 0x%04h, expected 0x%04h", requests_seen, sem_req_seq,
                         step_words[requests_seen][15:0]));
        end
        if (dq_blocks_done < requests_seen) begin
          fail($sformatf("request of step %0d before the merge of step %0d ended", requests_seen, requests_seen - 1));
        end
        if (rise_ns < start_ns + (requests_seen + 1) * STEP_CYCLES * clk_period_ns - 0.001) begin
          fail($sformatf("request of step %0d only %0.1f cycles after START", requests_seen,
                         (rise_ns - start_ns) / clk_period_ns));
        end
        request_rise_cycle[requests_seen] = cycle_count - 1;
        request_rise_ns[requests_seen] = rise_ns;
        requests_seen++;
      end
    end

    // Return port open while no request is pending, from edge 10 after release
    if (monitor_on && rst_n && out_of_reset_edges >= 9 && requests_seen <= dq_blocks_done && !dqr_ready) begin
      fail($sformatf("dqr_ready low out of reset with no request pending (edge %0d after rst_n rose)", out_of_reset_edges + 1));
    end

    // Count transfers
    if (sem_req_valid && sem_req_ready) begin
      requests_taken++;
    end
    if (sem_gnt_valid && sem_gnt_ready) begin
      grants_taken_total++;
    end
    if (dqr_valid && dqr_ready) begin
      returns_taken_total++;
    end
    if (res_valid && res_ready) begin
      take_result();
    end
    request_valid_last = sem_req_valid;
    if (rst_n) begin
      out_of_reset_edges = out_of_reset_edges < 1000000 ? out_of_reset_edges + 1 : out_of_reset_edges;
    end else begin
      out_of_reset_edges = 0;
    end
  end

  // Semaphore request acceptance
  always @(posedge clk) begin : request_acceptance
    if (request_hold) begin
      sem_req_ready <= 1'b0;
    end else if (request_ready_percent >= 100) begin
      sem_req_ready <= 1'b1;
    end else begin
      sem_req_ready <= chance(request_ready_percent);
    end
  end

  // Bench tasks drive after the falling edge. The simulator runs a
  // nonblocking assignment of an initial process as a blocking one, which
  // would race with the design's flops at the rising edge.
  task automatic to_low_phase();
    if (clk) begin
      @(negedge clk);
    end
  endtask

  // Present a grant until it is taken
  task automatic net_grant(input logic [15:0] number, input int step);
    int my_generation;
    my_generation = generation;
    to_low_phase();
    sem_gnt_valid = 1'b1;
    sem_gnt_seq = number;
    do begin
      @(posedge clk);
    end while (!sem_gnt_ready);
    if (step >= 0 && generation == my_generation) begin
      grant_done[step] = 1'b1;
      grant_ns[step] = $realtime;
    end
    @(negedge clk);
    sem_gnt_valid = 1'b0;
  endtask

  // Present one return beat until it is taken
  task automatic net_stray_beat(input logic [15:0] number, input bit last, input logic [255:0] data);
    to_low_phase();
    dqr_valid = 1'b1;
    dqr_seq = number;
    dqr_last = last;
    dqr_data = data;
    do begin
      @(posedge clk);
    end while (!dqr_ready);
    @(negedge clk);
    dqr_valid = 1'b0;
  endtask

  // Send the return block of a step from return_beats[base]
  task automatic net_return(input int step, input int base);
    int my_generation;
    logic [275:0] word;
    my_generation = generation;
    to_low_phase();
    for (int beat = 0; beat < DQ_BEATS; beat++) begin
      if (beat == pause_beat[step]) begin
        dqr_valid = 1'b0;
        repeat (pause_cycles[step]) @(posedge clk);
        @(negedge clk);
      end
      if (return_spacing > 0) begin
        dqr_valid = 1'b0;
        repeat (return_spacing) @(posedge clk);
        @(negedge clk);
      end
      if (return_gap_percent > 0 && chance(return_gap_percent)) begin
        dqr_valid = 1'b0;
        repeat (1 + random_below(return_gap_longest)) @(posedge clk);
        @(negedge clk);
      end
      word = return_beats[base + beat];
      dqr_valid = 1'b1;
      dqr_seq = word[275:260];
      dqr_data = word[255:0];
      if (last_mode[step] == LAST_MISSING && beat == DQ_BEATS - 1) begin
        dqr_last = 1'b0;
      end else if (last_mode[step] == LAST_EXTRA && beat == odd_last_beat[step]) begin
        dqr_last = 1'b1;
      end else begin
        dqr_last = word[256];
      end
      do begin
        @(posedge clk);
      end while (!dqr_ready);
      if (generation == my_generation) begin
        returns_taken[step]++;
        if (beat == 1) begin
          return_beat_one_ns[step] = $realtime;
        end
      end
      @(negedge clk);
    end
    dqr_valid = 1'b0;
  endtask

  // Serve one step: grant and return, then wait for the end of its turn
  task automatic serve_step(input int step, input int base);
    int my_generation;
    logic [15:0] number;
    my_generation = generation;
    number = step_words[step][15:0];
    wait (requests_taken > step || generation != my_generation);
    if (generation != my_generation) begin
      return;
    end
    fork
      begin
        repeat (grant_delay[step]) @(posedge clk);
        net_grant(number, step);
      end
      begin
        if (step_words[step][16]) begin
          if (return_mode[step] == RETURN_AFTER_GRANT) begin
            wait (grant_done[step] || generation != my_generation);
          end
          repeat (return_delay[step]) @(posedge clk);
          net_return(step, base);
        end
      end
    join

    // A beat taken before the grant is held until admission
    if (generation == my_generation && step_words[step][16] && return_mode[step] == RETURN_EARLY
        && return_beat_one_ns[step] <= grant_ns[step]) begin
      fail($sformatf("step %0d: return beat 1 taken at %0.3f ns, not after the grant at %0.3f ns", step,
                     return_beat_one_ns[step], grant_ns[step]));
    end
    wait (dq_received >= DQ_BEATS * (step + 1) || generation != my_generation);
  endtask

  // Serve every step of the pass in order
  task automatic network_serve();
    int base;
    int my_generation;
    network_busy = 1'b1;
    my_generation = generation;
    base = 0;
    for (int step = 0; step < case_steps; step++) begin
      serve_step(step, base);
      if (generation != my_generation) begin
        break;
      end
      if (step_words[step][16]) begin
        base += DQ_BEATS;
      end
    end
    network_busy = 1'b0;
  endtask

  // Servers: each heavy driver task runs in one process only, and the tests
  // hand it work, so that the tests stay small when they are compiled
  int network_asked = 0;
  int network_started = 0;

  initial begin : network_server
    forever begin
      wait (network_asked != network_started);
      network_started = network_asked;
      network_serve();
    end
  end

  task automatic start_network();
    network_busy = 1'b1;
    network_asked++;
  endtask

  logic [15:0] grant_queue_number [0:3];
  int          grant_queue_step [0:3];
  int          grant_queue_length = 0;
  int          grant_asked = 0;
  int          grant_served = 0;

  initial begin : grant_server
    for (int index = 0; index < 4; index++) begin
      grant_queue_number[index] = 16'h0;
      grant_queue_step[index] = -1;
    end
    forever begin
      wait (grant_asked != grant_served);
      for (int index = 0; index < grant_queue_length; index++) begin
        net_grant(grant_queue_number[index], grant_queue_step[index]);
      end
      grant_queue_length = 0;
      grant_served = grant_asked;
    end
  end

  // Queue a grant; send_grants presents the queue back to back
  function automatic void queue_grant(input logic [15:0] number, input int step);
    grant_queue_number[grant_queue_length] = number;
    grant_queue_step[grant_queue_length] = step;
    grant_queue_length++;
  endfunction

  task automatic send_grants(input bit wait_taken);
    grant_asked++;
    if (wait_taken) begin
      wait (grant_served == grant_asked);
    end
  endtask

  logic [15:0]  stray_number = 16'h0;
  bit           stray_last = 1'b0;
  logic [255:0] stray_data = '0;
  int           stray_asked = 0;
  int           stray_served = 0;

  initial begin : stray_server
    forever begin
      wait (stray_asked != stray_served);
      net_stray_beat(stray_number, stray_last, stray_data);
      stray_served = stray_asked;
    end
  end

  // Present one return beat outside any block until it is taken
  task automatic send_stray_beat(input logic [15:0] number, input bit last, input logic [255:0] data);
    stray_number = number;
    stray_last = last;
    stray_data = data;
    stray_asked++;
    wait (stray_served == stray_asked);
  endtask

  // ---------------------------------------------------------------------
  // Operand source

  always @(posedge clk) begin : operand_source
    bit taken;
    logic [259:0] word;
    taken = opin_valid && opin_ready;
    if (taken) begin
      if (sending_reserved) begin
        reserved_pending--;
        reserved_taken++;
      end else begin
        source_index++;
      end
      source_taken++;
    end

    // Check the loader's pause after an L/D beat
    if (ld_quiet > 0) begin
      if (opin_ready) begin
        fail("opin_ready high within three cycles after an L/D beat");
      end
      ld_quiet--;
    end
    if (taken && opin_kind == KIND_LD) begin
      ld_quiet = 3;
    end

    // Choose the next beat
    if (source_restart) begin
      source_restart = 1'b0;
      source_index = 0;
      source_gap_left = 0;
      sending_reserved = 1'b0;
      word = operand_beats[0];
      opin_valid <= 1'b1;
      opin_kind <= word[259:257];
      opin_last <= word[256];
      opin_data <= word[255:0];
    end else if (!opin_valid || taken) begin
      if (source_gap_left > 0) begin
        source_gap_left--;
        opin_valid <= 1'b0;
      end else if (source_on && source_gap_percent > 0 && chance(source_gap_percent)) begin
        source_gap_left = random_below(source_gap_longest);
        opin_valid <= 1'b0;
      end else if (source_on && reserved_pending > 0 && source_index == reserved_at) begin
        sending_reserved = 1'b1;
        opin_valid <= 1'b1;
        opin_kind <= KIND_RESERVED;
        opin_last <= 1'b1;
        opin_data <= {8{random_word()}};
      end else if (source_on && source_index < case_operand_beats) begin
        sending_reserved = 1'b0;
        word = operand_beats[source_index];
        opin_valid <= 1'b1;
        opin_kind <= word[259:257];
        opin_last <= word[256];
        opin_data <= word[255:0];
      end else begin
        opin_valid <= 1'b0;
      end
    end
  end

  // Send the case's operand stream from its first beat
  task automatic source_start();
    source_index = 0;
    source_taken = 0;
    source_on = 1'b1;
  endtask

  task automatic wait_source_done(input int limit_cycles);
    int waited;
    waited = 0;
    while (source_index < case_operand_beats && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (source_index < case_operand_beats) begin
      fail($sformatf("operand-in took %0d of %0d beats in %0d cycles", source_index, case_operand_beats, limit_cycles));
    end
  endtask

  // ---------------------------------------------------------------------
  // Result sink

  logic sink_ready = 1'b0;
  bit   sink_cut = 1'b0;

  assign res_ready = sink_ready && !sink_cut;

  always @(posedge clk) begin : result_sink
    if (sink_hold) begin
      sink_ready <= 1'b0;
    end else if (sink_pace > 0 && res_valid && res_ready) begin
      // Pause after each beat, so the result queues fill at every beat
      sink_pace_left = sink_pace - 1;
      sink_ready <= 1'b0;
    end else if (sink_pace_left > 0) begin
      sink_pace_left--;
      sink_ready <= 1'b0;
    end else if (sink_stall_left > 0) begin
      sink_stall_left--;
      sink_ready <= 1'b0;
    end else if (sink_stall_percent > 0 && chance(sink_stall_percent)) begin
      sink_stall_left = random_below(sink_stall_longest);
      sink_ready <= 1'b0;
    end else begin
      sink_ready <= 1'b1;
    end
  end

  // Cut result-out at chosen points of a pass. The cut acts after the
  // falling edge, so it can hold off the beat presented at the last rising
  // edge: the first beat of a dV block, or the beat after a given count.
  int cut_dv_block = -1;
  int cut_dv_cycles = 0;
  int cut_dk_taken = -1;
  int cut_dk_cycles = 0;
  int cut_left = 0;
  int cut_hold = 0;
  int cut_holds_done = 0;
  bit cut_dk_last_block = 1'b0;

  always @(negedge clk) begin : result_cut
    if (cut_left > 0) begin
      cut_left--;
      if (cut_left == 0) begin
        sink_cut = 1'b0;
        cut_hold = 0;
        cut_holds_done++;
        note("result-out released");
      end
    end else if (cut_dv_block >= 0 && res_valid && res_kind == 2'd2 && dv_received == cut_dv_block * ACC_BEATS) begin
      sink_cut = 1'b1;
      cut_hold = 1;
      cut_left = cut_dv_cycles;
      note($sformatf("result-out held off for %0d cycles from the first beat of dV block %0d", cut_dv_cycles, cut_dv_block));
      cut_dv_block = -1;
    end else if (cut_dk_taken >= 0 && dk_received == cut_dk_taken) begin
      sink_cut = 1'b1;
      cut_hold = 2;
      cut_left = cut_dk_cycles;
      cut_dk_last_block = dq_received == case_dq_beats && dv_received == case_dv_beats;
      note($sformatf("result-out held off for %0d cycles after dK beat %0d of %0d was taken (dQ %0d/%0d, dV %0d/%0d)",
                     cut_dk_cycles, dk_received, case_dk_beats, dq_received, case_dq_beats, dv_received, case_dv_beats));
      cut_dk_taken = -1;
    end
  end

  // ---------------------------------------------------------------------
  // Register access

  // One transfer through the master's server
  task automatic ahb_single(input bit write_access, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output int waits);
    u_ahb.set(0, 1'b1, write_access, addr, data, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.call(1);
    rdata = u_ahb.list_rdata[0];
    error = u_ahb.list_error[0];
    waits = u_ahb.list_waits[0];
  endtask

  // Register server: one process makes every checked access, and the
  // tests hand it the access, which keeps their compiled code small
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_EXPECT = 2;

  int          access_kind = ACCESS_READ;
  logic [11:0] access_addr = 12'h0;
  logic [31:0] access_data = 32'h0;
  bit          access_error_expected = 1'b0;
  int          access_delay = 0;
  string       access_what = "";
  logic [31:0] access_result = 32'h0;
  int          access_asked = 0;
  int          access_served = 0;

  initial begin : register_server
    bit error;
    int waits;
    logic [31:0] data;
    forever begin
      wait (access_asked != access_served);
      repeat (access_delay) @(posedge hclk);
      ahb_single(access_kind == ACCESS_WRITE, access_addr, access_data, data, error, waits);
      access_result = data;
      if (error != access_error_expected) begin
        fail($sformatf("%s: %s 0x%03h got %s, expected %s", access_what, access_kind == ACCESS_WRITE ? "write to" : "read of",
                       access_addr, error ? "ERROR" : "OKAY", access_error_expected ? "ERROR" : "OKAY"));
      end
      if (waits != 0) begin
        fail($sformatf("%s: access to 0x%03h took %0d wait states", access_what, access_addr, waits));
      end
      if (access_kind == ACCESS_EXPECT && data != access_data) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", access_what, access_addr, data, access_data));

        // Tell a late bit from a missing one
        if (access_delay == 4) begin
          for (int read = 1; read <= 10 && data != access_data; read++) begin
            repeat (4) @(posedge hclk);
            ahb_single(1'b0, access_addr, 32'h0, data, error, waits);
            if (data == access_data) begin
              note($sformatf("0x%03h reads 0x%08h at the %0dth read after the first", access_addr, data, read));
            end
          end
        end
      end
      access_served = access_asked;
    end
  end

  task automatic register_access(input int kind, input logic [11:0] addr, input logic [31:0] data, input bit expect_error,
                                 input int delay, input string what);
    access_kind = kind;
    access_addr = addr;
    access_data = data;
    access_error_expected = expect_error;
    access_delay = delay;
    access_what = what;
    access_asked++;
    wait (access_served == access_asked);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error, input string what);
    register_access(ACCESS_WRITE, addr, data, expect_error, 0, what);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input string what);
    register_access(ACCESS_READ, addr, 32'h0, 1'b0, 0, what);
    data = access_result;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    register_access(ACCESS_EXPECT, addr, expected, 1'b0, 0, what);
  endtask

  // Clear error bits and check that none is left; wait first for events
  // still crossing from the compute side
  task automatic clear_errors(input logic [31:0] bits, input string what);
    register_access(ACCESS_WRITE, REG_ERROR, bits, 1'b0, 6, what);
    reg_expect(REG_ERROR, 32'h0, what);
  endtask

  // Read ERROR with the address phase on the fifth hclk edge after an event
  task automatic expect_error_after_event(input logic [31:0] expected, input string what);
    register_access(ACCESS_EXPECT, REG_ERROR, expected, 1'b0, 4, {what, " (ERROR four hclk cycles after the event)"});
  endtask

  task automatic write_configuration();
    reg_write(REG_QUERY_BLOCKS, config_words[0], 1'b0, "configuration");
    reg_write(REG_KEY_BLOCKS, config_words[1], 1'b0, "configuration");
    reg_write(REG_KEY_BASE, config_words[2], 1'b0, "configuration");
    reg_write(REG_SCALE, config_words[3], 1'b0, "configuration");
  endtask

  // Start a pass and check that BUSY is set by the write itself
  task automatic start_pass();
    reg_write(REG_CTRL, 32'h1, 1'b0, "START");
    start_ns = $realtime;
    reg_expect(REG_STATUS, BUSY, "STATUS right after START");
    reg_expect(REG_STEPS, 32'h0, "STEPS right after START");
  endtask

  // Poll STATUS until BUSY clears; the pass's results must all be in by then
  bit pass_end_done = 1'b1;
  int pass_end_limit = 0;
  int pass_end_asked = 0;
  int pass_end_served = 0;

  initial begin : pass_end_server
    forever begin
      wait (pass_end_asked != pass_end_served);
      check_pass_end(pass_end_done, pass_end_limit);
      pass_end_served = pass_end_asked;
    end
  end

  task automatic wait_pass_end(input bit expect_done, input int limit_cycles);
    pass_end_done = expect_done;
    pass_end_limit = limit_cycles;
    pass_end_asked++;
    wait (pass_end_served == pass_end_asked);
  endtask

  task automatic check_pass_end(input bit expect_done, input int limit_cycles);
    logic [31:0] status;
    real limit_ns;
    limit_ns = $realtime + limit_cycles * clk_period_ns;
    status = BUSY;
    while ((status & BUSY) != 0 && $realtime < limit_ns) begin
      repeat (40) @(posedge hclk);
      reg_read(REG_STATUS, status, "STATUS while the pass runs");
    end
    if ((status & BUSY) != 0) begin
      fail($sformatf("pass did not end within %0d cycles (dQ %0d/%0d, dK %0d/%0d, dV %0d/%0d, requests %0d, operands %0d/%0d)",
                     limit_cycles, dq_received, case_dq_beats, dk_received, case_dk_beats, dv_received, case_dv_beats,
                     requests_seen, source_index, case_operand_beats));
      return;
    end
    if (!results_complete()) begin
      fail($sformatf("BUSY cleared with results missing (dQ %0d/%0d, dK %0d/%0d, dV %0d/%0d)", dq_received,
                     case_dq_beats, dk_received, case_dk_beats, dv_received, case_dv_beats));
    end
    if (requests_seen != case_steps) begin
      fail($sformatf("pass ended after %0d of %0d requests", requests_seen, case_steps));
    end
    if (status != (expect_done ? DONE : 32'h0)) begin
      fail($sformatf("STATUS reads 0x%08h at the end of the pass, expected 0x%08h", status, expect_done ? DONE : 32'h0));
    end
    if (source_index != case_operand_beats) begin
      fail($sformatf("pass ended with %0d of %0d operand beats taken", source_index, case_operand_beats));
    end
    note($sformatf("pass ended: %0d dQ, %0d dK, %0d dV beats checked", dq_received, dk_received, dv_received));
  endtask

  // Run a whole pass with the knobs as they stand
  task automatic run_pass(input string name, input int limit_cycles);
    begin_pass(name);
    write_configuration();
    start_pass();
    source_start();
    start_network();
    wait_pass_end(1'b1, limit_cycles);
    reg_expect(REG_STEPS, case_steps, "STEPS at the end of the pass");
    wait (!network_busy);
    close_pass();
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic compute_reset_assert();
    @(posedge clk);
    #(inside_cycle(clk_period_ns));
    rst_n = 1'b0;
    note("rst_n asserted");
  endtask

  task automatic compute_reset_release();
    @(posedge clk);
    #(inside_cycle(clk_period_ns));
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  task automatic fabric_reset_assert();
    @(posedge hclk);
    #(inside_cycle(hclk_period_ns));
    hresetn = 1'b0;
    note("hresetn asserted");
  endtask

  task automatic fabric_reset_release();
    @(posedge hclk);
    #(inside_cycle(hclk_period_ns));
    hresetn = 1'b1;
    note("hresetn released");
  endtask

  // Wait until the compute ports must be closed, edge 5 after rst_n fell.
  // Transfers at edges 1 to 4 are taken by running logic and lost with the
  // reset; the port monitor judges the closing itself.
  task automatic wait_ports_closed();
    int closed_edge;
    closed_edge = 0;
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      @(posedge clk);
      if (closed_edge == 0 && !sem_gnt_ready) begin
        closed_edge = edge_number;
      end
    end
    note($sformatf("sem_gnt_ready low from edge %0d after rst_n fell; %0d transfers at edges 1 to 4", closed_edge,
                   u_ports.transfers_after_fall));
  endtask

  // Wait for the fabric side to see the compute reset, then check STATUS
  task automatic expect_status_in_compute_reset(input logic [31:0] expected, input string what);
    repeat (6) @(posedge hclk);
    reg_expect(REG_STATUS, expected, what);
  endtask

  task automatic wait_compute_reset_gone();
    logic [31:0] status;
    int polls;
    status = COMPUTE_RESET;
    polls = 0;
    while ((status & COMPUTE_RESET) != 0 && polls < 20) begin
      reg_read(REG_STATUS, status, "STATUS after rst_n release");
      polls++;
    end
    if ((status & COMPUTE_RESET) != 0) begin
      fail("COMPUTE_RESET still set 20 reads after rst_n was released");
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge clk);
    repeat (6) @(posedge hclk);
    checks_on = 1'b1;
    u_ahb.checks_on = 1'b1;
    monitor_on = 1'b1;
    compute_reset_release();
    fabric_reset_release();

    // Wait until the register block must have left reset
    repeat (14) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Sustained pass: exact results, step length and throughput
  task automatic test_workload();
    logic [31:0] id;
    int lanes;
    longint interval;
    longint first;
    longint last;
    reg_read(REG_ID, id, "ID");
    lanes = int'(id[7:0]);
    if (id[31:8] != 24'h464142) begin
      fail($sformatf("ID reads 0x%08h", id));
    end
    run_pass(case_name == "" ? "workload" : case_name, 80000);
    reg_expect(REG_ERROR, 32'h0, "ERROR after the workload");
    if (case_steps < 4) begin
      fail($sformatf("the workload has %0d steps; at least four are needed for three whole steps", case_steps));
      return;
    end

    // Steps in steady state, from request to request
    for (int step = 1; step < case_steps; step++) begin
      interval = request_rise_cycle[step] - request_rise_cycle[step - 1];
      note($sformatf("step %0d took %0d cycles", step, interval));
      if (interval != STEP_CYCLES) begin
        fail($sformatf("step %0d took %0d cycles, expected exactly %0d", step, interval, STEP_CYCLES));
      end
    end
    first = request_rise_cycle[0];
    last = request_rise_cycle[case_steps - 1];
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE step_cycles %0.1f", real'(last - first) / (case_steps - 1));
    $display("FIGURE products_per_cycle %0.3f", STEP_PRODUCTS * (case_steps - 1) / real'(last - first));
    $display("FIGURE steady_from_ns %0.3f", request_rise_ns[0]);
    $display("FIGURE steady_to_ns %0.3f", request_rise_ns[case_steps - 1]);
  endtask

  // Random stalls on every port
  task automatic test_backpressure();
    string name;
    name = case_name == "" ? "keybase" : case_name;
    source_gap_percent = 20;
    source_gap_longest = 8;
    sink_stall_percent = 25;
    sink_stall_longest = 16;
    return_gap_percent = 25;
    return_gap_longest = 8;
    request_ready_percent = 40;
    begin_pass(name);
    for (int step = 0; step < case_steps; step++) begin
      grant_delay[step] = step == 0 ? 3200 + random_below(800) : random_below(4000);
      return_mode[step] = chance(50) ? RETURN_EARLY : RETURN_AFTER_GRANT;
      return_delay[step] = random_below(300);
      note($sformatf("step %0d: grant after %0d cycles, return %s", step, grant_delay[step],
                     return_mode[step] == RETURN_EARLY ? "early" : "after the grant"));
    end
    write_configuration();
    start_pass();
    source_start();
    start_network();
    wait_pass_end(1'b1, 70000);
    reg_expect(REG_STEPS, case_steps, "STEPS at the end of the pass");
    reg_expect(REG_ERROR, 32'h0, "ERROR after the pass");
    wait (!network_busy);
    close_pass();
  endtask

  // Grant and return far beyond the bounds: the scheduler must wait. The
  // keywrap case merges J = 255 with a return, then J = 0 without one.
  task automatic test_late_grant();
    string name;
    name = case_name == "" ? "keywrap" : case_name;
    begin_pass(name);
    grant_delay[0] = 6000;
    return_delay[0] = 500;
    if (case_steps > 1) begin
      grant_delay[1] = 4000;
    end
    write_configuration();
    start_pass();
    source_start();
    start_network();
    wait_pass_end(1'b1, 50000);
    reg_expect(REG_STEPS, case_steps, "STEPS at the end of the pass");
    reg_expect(REG_ERROR, 32'h0, "ERROR after the pass");
    for (int step = 1; step < case_steps; step++) begin
      note($sformatf("request of step %0d after %0d cycles; merge of step %0d ended %0d cycles before it", step,
                     request_rise_cycle[step] - request_rise_cycle[step - 1], step - 1,
                     request_rise_cycle[step] - dq_block_end_cycle[step - 1]));
    end
    wait (!network_busy);
    close_pass();
  endtask

  // Grants that match no request, return beats of a J = 0 step, reserved operands
  task automatic test_wrong_grant();
    note("grant with no request pending");
    queue_grant(16'h1234, -1);
    send_grants(1'b1);
    expect_error_after_event(GRANT_ERROR, "grant with no request pending");
    reg_write(REG_ERROR, 32'h0, 1'b0, "ERROR write of 0");
    reg_expect(REG_ERROR, GRANT_ERROR, "ERROR after writing 0");
    clear_errors(GRANT_ERROR, "clear GRANT_ERROR");

    note("return beat with no request pending");
    send_stray_beat(16'h0000, 1'b0, {8{32'h3F800000}});
    expect_error_after_event(RETURN_ERROR, "return beat with no request pending");
    clear_errors(RETURN_ERROR, "clear RETURN_ERROR");

    // Two events of one kind close together must still set the bit
    note("pairs of stray grants and of stray return beats, at many hclk phases");
    for (int pair = 0; pair < 9; pair++) begin
      queue_grant(16'h2000 + 16'(pair), -1);
      queue_grant(16'h3000 + 16'(pair), -1);
      send_grants(1'b1);
      expect_error_after_event(GRANT_ERROR, $sformatf("two stray grants in consecutive cycles (pair %0d)", pair));
      clear_errors(GRANT_ERROR, "clear GRANT_ERROR");
      repeat (1 + pair % 3) @(posedge clk);
    end
    for (int pair = 0; pair < 6; pair++) begin
      send_stray_beat(16'h4000 + 16'(pair), 1'b0, {8{32'h3F800000}});
      send_stray_beat(16'h5000 + 16'(pair), 1'b1, {8{32'h3F800000}});
      expect_error_after_event(RETURN_ERROR, $sformatf("two stray return beats in consecutive cycles (pair %0d)", pair));
      clear_errors(RETURN_ERROR, "clear RETURN_ERROR");
      repeat (1 + pair % 3) @(posedge clk);
    end

    // Reserved kind ahead of the stream, twice in a row, and inside a block
    begin_pass("small");
    reserved_pending = 2;
    reserved_at = 0;
    write_configuration();
    start_pass();
    source_start();
    wait (reserved_taken == 2);
    expect_error_after_event(OPERAND_ERROR, "two operand beats of kind 7");
    clear_errors(OPERAND_ERROR, "clear OPERAND_ERROR");
    reserved_pending = 1;
    reserved_at = 300 + random_below(200);
    wait (reserved_taken == 3);
    note($sformatf("kind 7 beat sent before stream beat %0d", reserved_at));
    expect_error_after_event(OPERAND_ERROR, "operand beat of kind 7 inside a block");
    clear_errors(OPERAND_ERROR, "clear OPERAND_ERROR");

    // Stray beat, wrong grant, right grant and a duplicate, back to back
    wait (requests_taken > 0);
    note("return beat for a J = 0 step");
    send_stray_beat(step_words[0][15:0], 1'b0, {8{32'h40000000}});
    expect_error_after_event(RETURN_ERROR, "return beat for a step with J = 0");
    clear_errors(RETURN_ERROR, "clear RETURN_ERROR");
    note("grant of another number, then 300 cycles without a result");
    queue_grant(step_words[0][15:0] ^ 16'h0200, -1);
    send_grants(1'b1);
    expect_error_after_event(GRANT_ERROR, "grant of another number");
    clear_errors(GRANT_ERROR, "clear GRANT_ERROR");
    repeat (300) @(posedge clk);
    note("wrong grant, then the right one, then a duplicate");
    queue_grant(step_words[0][15:0] ^ 16'h0100, -1);
    queue_grant(step_words[0][15:0], 0);
    queue_grant(step_words[0][15:0], -1);
    send_grants(1'b1);
    expect_error_after_event(GRANT_ERROR, "wrong and duplicate grants");
    clear_errors(GRANT_ERROR, "clear GRANT_ERROR");
    wait_pass_end(1'b1, 30000);
    reg_expect(REG_STEPS, 32'd1, "STEPS at the end of the pass");
    reg_expect(REG_ERROR, 32'h0, "ERROR at the end of the pass");
    close_pass();

    // A grant for the finished step
    repeat (50) @(posedge clk);
    queue_grant(step_words[0][15:0], -1);
    send_grants(1'b1);
    expect_error_after_event(GRANT_ERROR, "grant after the pass");
    clear_errors(GRANT_ERROR, "clear GRANT_ERROR");
  endtask

  // Result-out held off across a key block change
  task automatic test_resout_hold();
    bit waiting_seen;
    string name;
    name = case_name == "" ? "keybase" : case_name;
    begin_pass(name);
    write_configuration();
    start_pass();
    source_start();
    start_network();
    repeat (4000) @(posedge clk);
    note("result-out held off for 6,000 cycles");
    sink_hold = 1'b1;
    waiting_seen = 1'b0;
    repeat (6000) begin
      @(posedge clk);
      waiting_seen = waiting_seen | res_valid;
    end
    sink_hold = 1'b0;
    note("result-out released");
    if (!waiting_seen) begin
      fail("no result waited while result-out was held off");
    end
    wait_pass_end(1'b1, 60000);
    reg_expect(REG_STEPS, case_steps, "STEPS at the end of the pass");
    reg_expect(REG_ERROR, 32'h0, "ERROR after the pass");
    wait (!network_busy);
    close_pass();
  endtask

  // Compute reset alone, at rest and in mid-traffic on every port
  task automatic test_reset_compute();
    int quiet;
    int edges;
    int grant_edge;
    int return_edge;
    int taken_before;
    int hold_at;

    // At rest
    note("compute reset at rest");
    compute_reset_assert();
    expect_status_in_compute_reset(COMPUTE_RESET, "STATUS in compute reset at rest");
    reg_write(REG_CTRL, 32'h1, 1'b1, "START in compute reset");
    reg_write(REG_QUERY_BLOCKS, 32'h5, 1'b1, "configuration write in compute reset");
    reg_expect(REG_QUERY_BLOCKS, 32'h0, "QUERY_BLOCKS after the refused write");
    reg_expect(REG_STATUS, COMPUTE_RESET, "STATUS after START in compute reset");
    reg_expect(REG_ERROR, AHB_ERROR, "ERROR after START in compute reset");
    repeat (5 + random_below(20)) @(posedge clk);
    compute_reset_release();
    wait_compute_reset_gone();
    clear_errors(AHB_ERROR, "clear AHB_ERROR");

    // Preload, wait, then START: a reset must not have started a pass
    begin_pass("special");
    source_start();
    wait_source_done(4000);
    note("operands loaded before START");
    repeat (500) @(posedge clk);
    return_mode[0] = RETURN_EARLY;
    grant_delay[0] = 200;
    write_configuration();
    start_pass();
    start_network();

    // Merge in progress with result-out held off and a beat waiting
    wait (returns_taken[0] >= 200);
    sink_hold = 1'b1;
    quiet = 0;
    taken_before = returns_taken_total;
    while (quiet < 40) begin
      @(posedge clk);
      if (returns_taken_total != taken_before) begin
        quiet = 0;
        taken_before = returns_taken_total;
      end else begin
        quiet++;
      end
    end
    if (!res_valid || !dqr_valid) begin
      fail($sformatf("merge did not stall as planned (res_valid %0b, dqr_valid %0b)", res_valid, dqr_valid));
    end
    hold_at = returns_taken[0];
    note($sformatf("compute reset in a merge after %0d return beats; beat %0d waits on dqr, a sum beat on res", hold_at, hold_at));
    compute_reset_assert();
    wait_ports_closed();
    close_pass();
    queue_grant(step_words[0][15:0], -1);
    send_grants(1'b0);
    sink_hold = 1'b0;
    expect_status_in_compute_reset(ABORTED | COMPUTE_RESET, "STATUS after a compute reset in a pass");
    repeat (random_below(10)) @(posedge clk);
    taken_before = returns_taken_total;
    compute_reset_release();

    // The held beat and grant go at edge 9 after release, or 10 when the
    // synchronizer takes the release one edge late
    grant_edge = 0;
    return_edge = 0;
    edges = 0;
    while (edges < 14 && (grant_edge == 0 || return_edge == 0)) begin
      @(posedge clk);
      edges++;
      if (grant_edge == 0 && sem_gnt_valid && sem_gnt_ready) begin
        grant_edge = edges;
      end
      if (return_edge == 0 && dqr_valid && dqr_ready) begin
        return_edge = edges;
      end
    end
    note($sformatf("after release: held grant taken at edge %0d, held return beat at edge %0d", grant_edge, return_edge));
    if (grant_edge < 9 || grant_edge > 10) begin
      fail($sformatf("held grant taken at edge %0d after rst_n release, expected edge 9 or 10 (0: not taken)", grant_edge));
    end
    if (return_edge < 9 || return_edge > 10) begin
      fail($sformatf("held return beat taken at edge %0d after rst_n release, expected edge 9 or 10 (0: not taken)",
                     return_edge));
    end
    expect_error_after_event(GRANT_ERROR | RETURN_ERROR, "stale grant and return beat after a compute reset");
    wait_compute_reset_gone();

    // The old block's remaining beats are dropped
    wait (!network_busy);
    note($sformatf("old block's beats after reset: %0d taken and dropped", returns_taken_total - taken_before));
    clear_errors(GRANT_ERROR | RETURN_ERROR, "clear after the stale beats");

    // Operand-in mid-burst; START works again after the abort
    begin_pass("special");
    write_configuration();
    start_pass();
    source_start();
    hold_at = 200 + random_below(600);
    wait (source_taken >= hold_at);
    while (!opin_valid) begin
      @(posedge clk);
    end
    note($sformatf("compute reset during operand beat %0d", source_index));
    compute_reset_assert();
    wait_ports_closed();
    close_pass();
    source_restart = 1'b1;
    expect_status_in_compute_reset(ABORTED | COMPUTE_RESET, "STATUS after a compute reset while loading");
    repeat (random_below(20)) @(posedge clk);
    compute_reset_release();
    wait_compute_reset_gone();

    // Request pending, not yet taken
    begin_pass("special");
    request_hold = 1'b1;
    write_configuration();
    start_pass();
    start_network();
    wait (requests_seen > 0);
    repeat (30 + random_below(30)) @(posedge clk);
    note("compute reset with the request presented and not taken");
    compute_reset_assert();
    wait_ports_closed();
    close_pass();
    request_hold = 1'b0;
    expect_status_in_compute_reset(ABORTED | COMPUTE_RESET, "STATUS after a compute reset with a request pending");
    compute_reset_release();
    wait_compute_reset_gone();
    repeat (500) @(posedge clk);
    wait (!network_busy);
    reg_expect(REG_ERROR, 32'h0, "ERROR before the clean pass");

    // Resets in a dQ fill and in the dV phase
    test_reset_dq_fill();
    test_reset_dv_phase();

    // Clean pass: return from the cycle right after the grant
    begin_pass("special");
    grant_delay[0] = 30;
    return_mode[0] = RETURN_AFTER_GRANT;
    write_configuration();
    start_pass();
    source_start();
    start_network();
    wait_pass_end(1'b1, 30000);
    reg_expect(REG_STEPS, 32'd1, "STEPS at the end of the clean pass");
    reg_expect(REG_ERROR, 32'h0, "ERROR at the end of the clean pass");
    wait (!network_busy);
    close_pass();
  endtask

  // Preload a pass and START it, so that its step runs from START
  task automatic preload_and_start(input string name);
    begin_pass(name);
    source_start();
    wait_source_done(4000);
    write_configuration();
    start_pass();
  endtask

  task automatic wait_after_start(input int cycles);
    while ($realtime < start_ns + cycles * clk_period_ns) begin
      @(posedge clk);
    end
  endtask

  // Check that a reset in a dQ fill discarded the partial. No request or
  // result may follow, a grant of the step's number is dropped, and STATUS
  // shows the abort.
  task automatic expect_fill_discarded(input string what);
    wait_compute_reset_gone();
    reg_expect(REG_STATUS, ABORTED, {"STATUS after a compute reset ", what});
    reg_expect(REG_ERROR, 32'h0, {"ERROR after a compute reset ", what});
    repeat (20) @(posedge clk);
    note("grant of the aborted step's number");
    queue_grant(step_words[0][15:0], -1);
    send_grants(1'b1);
    expect_error_after_event(GRANT_ERROR, {"grant of the aborted step after a compute reset ", what});
    clear_errors(GRANT_ERROR, "clear GRANT_ERROR");

    // Allow longer than a whole fill for a stale request or result
    note("1,500 cycles in which no request or result may appear");
    repeat (1500) @(posedge clk);
  endtask

  task automatic run_preloaded_pass(input string name);
    preload_and_start(name);
    grant_delay[0] = 30;
    start_network();
    wait_pass_end(1'b1, 30000);
    reg_expect(REG_STEPS, 32'd1, "STEPS at the end of the pass after the reset");
    reg_expect(REG_ERROR, 32'h0, "ERROR at the end of the pass after the reset");
    wait (!network_busy);
  endtask

  // Compute reset while tile results pass the merge tree into the dQ
  // stage, once in the middle of the fill with the shortest reset and once
  // just before the step's request. A fresh pass follows each.
  task automatic test_reset_dq_fill();
    real fall_ns;
    int fall_cycles;
    int request_cycles;

    // Reset halfway through the dQ phase, the fifth of the step's 1,024-cycle phases
    preload_and_start("special");
    wait_after_start(4600);
    note("compute reset in the middle of the dQ fill, rst_n low for two to four cycles");
    compute_reset_assert();
    fall_ns = $realtime;
    fall_cycles = int'((fall_ns - start_ns) / clk_period_ns);

    // Release the reset before the ports close. Beats taken at edges 1 to 4
    // are still judged against the pass.
    fork
      begin
        repeat (2) @(posedge clk);
        compute_reset_release();
      end
      wait_ports_closed();
    join
    close_pass();

    // Let the fabric side see the reset before STATUS is judged
    repeat (4) @(posedge hclk);
    expect_fill_discarded("in the middle of the dQ fill");
    reg_expect(REG_STEPS, 32'h0, "STEPS after a compute reset in the dQ phase");

    // Fresh pass: exact results, and the request that times the fill
    run_preloaded_pass("special");
    request_cycles = int'((request_rise_ns[0] - start_ns) / clk_period_ns);
    close_pass();
    note($sformatf("reset fell %0d cycles after START; a whole pass requests %0d cycles after START", fall_cycles,
                   request_cycles));
    if (fall_cycles < request_cycles - 1000 || fall_cycles > request_cycles - 40) begin
      fail($sformatf("reset at %0d cycles missed the dQ fill, which ends with the request at %0d cycles", fall_cycles,
                     request_cycles));
    end

    // Reset 20 cycles before the request would rise
    preload_and_start("special");
    wait_after_start(request_cycles - 20);
    note("compute reset at the end of the dQ fill");
    compute_reset_assert();
    wait_ports_closed();
    close_pass();
    expect_status_in_compute_reset(ABORTED | COMPUTE_RESET, "STATUS in a compute reset at the end of the dQ fill");
    repeat (random_below(20)) @(posedge clk);
    compute_reset_release();
    expect_fill_discarded("at the end of the dQ fill");

    run_preloaded_pass("special");
    close_pass();
  endtask

  // Compute reset in the middle of the dV phase, the third of the step's
  // five phases, while dV partial sums are being written. The next pass's
  // operands are then loaded with no pass open, and a step that the reset
  // left running would start on them before START.
  task automatic test_reset_dv_phase();
    real fall_ns;
    int fall_cycles;
    int request_cycles;
    int first_latest;

    // Reset halfway through the step
    preload_and_start("special");
    wait_after_start(STEP_CYCLES / 2);
    note("compute reset in the middle of the dV phase");
    compute_reset_assert();
    fall_ns = $realtime;
    fall_cycles = int'((fall_ns - start_ns) / clk_period_ns);
    wait_ports_closed();
    close_pass();
    expect_status_in_compute_reset(ABORTED | COMPUTE_RESET, "STATUS in a compute reset in the dV phase");
    repeat (random_below(20)) @(posedge clk);
    compute_reset_release();
    wait_compute_reset_gone();
    reg_expect(REG_STATUS, ABORTED, "STATUS after a compute reset in the dV phase");
    reg_expect(REG_ERROR, 32'h0, "ERROR after a compute reset in the dV phase");
    reg_expect(REG_STEPS, 32'h0, "STEPS after a compute reset in the dV phase");

    // Load the next pass with no pass open, then wait longer than a step.
    // A step started without START would send dV and dK and raise its
    // request within that time.
    begin_pass("special");
    close_pass();
    source_start();
    wait_source_done(4000);
    note("operands loaded; 6,000 cycles in which no request or result may appear");
    repeat (6000) @(posedge clk);
    reg_expect(REG_STATUS, ABORTED, "STATUS with operands loaded after the reset in the dV phase");
    reg_expect(REG_STEPS, 32'h0, "STEPS with operands loaded after the reset in the dV phase");
    reg_expect(REG_ERROR, 32'h0, "ERROR with operands loaded after the reset in the dV phase");

    // Fresh pass on the loaded operands: exact results, first request a step after START
    begin_pass("special");
    grant_delay[0] = 30;
    write_configuration();
    start_pass();
    start_network();
    wait_pass_end(1'b1, 12000);
    reg_expect(REG_STEPS, 32'd1, "STEPS at the end of the pass after the reset in the dV phase");
    reg_expect(REG_ERROR, 32'h0, "ERROR at the end of the pass after the reset in the dV phase");
    wait (!network_busy);
    request_cycles = int'((request_rise_ns[0] - start_ns) / clk_period_ns);
    close_pass();

    // Check that the reset fell inside dV. The step's first issue comes
    // after START and at least a step before its request.
    first_latest = request_cycles - STEP_CYCLES;
    note($sformatf("reset fell %0d cycles after START; the dV phase covers cycles %0d to %0d after START at any start",
                   fall_cycles, first_latest + 2 * PHASE_CYCLES, 3 * PHASE_CYCLES));
    if (fall_cycles < first_latest + 2 * PHASE_CYCLES + 256 || fall_cycles > 3 * PHASE_CYCLES - 256) begin
      fail($sformatf("reset at %0d cycles after START is not well inside the dV phase (request at %0d cycles)", fall_cycles,
                     request_cycles));
    end
  endtask

  // Fabric reset alone, at rest and in mid-pass
  task automatic test_reset_fabric();
    bit error;
    int waits;
    logic [31:0] data;

    // At rest, after the registers were changed
    note("fabric reset at rest");
    reg_write(REG_QUERY_BLOCKS, 32'h15, 1'b0, "setup");
    reg_write(REG_KEY_BLOCKS, 32'h33, 1'b0, "setup");
    reg_write(REG_KEY_BASE, 32'h44, 1'b0, "setup");
    reg_write(REG_SCALE, 32'h3E000000, 1'b0, "setup");
    ahb_single(1'b0, 12'h040, 32'h0, data, error, waits);
    if (!error) begin
      fail("read of unmapped address 0x040 got OKAY");
    end
    queue_grant(16'h0777, -1);
    send_grants(1'b1);
    expect_error_after_event(AHB_ERROR | GRANT_ERROR, "setup errors");

    // Preload the operands of a pass
    begin_pass("small");
    close_pass();
    source_start();
    wait_source_done(4000);
    fabric_reset_assert();
    repeat (4 + random_below(8)) @(posedge hclk);
    fabric_reset_release();

    // First access right after release, hready from another slave
    ahb_single(1'b1, REG_QUERY_BLOCKS, 32'h2A, data, error, waits);
    note($sformatf("first write after hresetn: %0d wait states", waits));
    if (error) begin
      fail("first write after hresetn got ERROR");
    end
    reg_expect(REG_QUERY_BLOCKS, 32'h2A, "QUERY_BLOCKS written in the first cycle after hresetn");
    reg_expect(REG_KEY_BLOCKS, 32'h0, "KEY_BLOCKS after hresetn");
    reg_expect(REG_KEY_BASE, 32'h0, "KEY_BASE after hresetn");
    reg_expect(REG_SCALE, 32'h0, "SCALE after hresetn");
    reg_expect(REG_STATUS, 32'h0, "STATUS after hresetn");
    reg_expect(REG_ERROR, 32'h0, "ERROR after hresetn");
    reg_expect(REG_STEPS, 32'h0, "STEPS after hresetn");

    // First read right after another release
    fabric_reset_assert();
    repeat (4 + random_below(8)) @(posedge hclk);
    fabric_reset_release();
    ahb_single(1'b0, REG_ID, 32'h0, data, error, waits);
    note($sformatf("first read after hresetn: 0x%08h, %0d wait states", data, waits));
    if (error || data[31:8] != 24'h464142) begin
      fail($sformatf("first read of ID after hresetn returned 0x%08h%s", data, error ? " with ERROR" : ""));
    end

    // No pass from either reset: START later, the first request a step after it
    repeat (500) @(posedge clk);
    begin_pass("small");
    write_configuration();
    start_pass();
    start_network();

    // Fabric reset in mid-pass
    repeat (2500 + random_below(1000)) @(posedge clk);
    note("fabric reset in mid-pass");
    fabric_reset_assert();
    repeat (4 + random_below(8)) @(posedge hclk);
    fabric_reset_release();
    ahb_single(1'b1, REG_CTRL, 32'h1, data, error, waits);
    note($sformatf("START in the first cycle after hresetn: %s, %0d wait states", error ? "ERROR" : "OKAY", waits));
    if (!error) begin
      fail("START right after hresetn was taken while the compute side runs a pass");
    end
    reg_expect(REG_STATUS, BUSY, "STATUS after hresetn in mid-pass");
    reg_write(REG_QUERY_BLOCKS, 32'h3, 1'b1, "configuration write after hresetn in mid-pass");
    reg_write(REG_CTRL, 32'h1, 1'b1, "START after hresetn in mid-pass");
    reg_expect(REG_ERROR, AHB_ERROR, "ERROR after the refused writes");
    wait_pass_end(1'b0, 30000);
    clear_errors(AHB_ERROR, "clear AHB_ERROR");
    wait (!network_busy);
    close_pass();

    // A later START runs its own pass
    repeat (300) @(posedge clk);
    note("START after the pass that outlived hresetn");
    run_pass("small", 30000);
    reg_expect(REG_ERROR, 32'h0, "ERROR at the end");
  endtask

  // Register map, responses and START rules
  task automatic test_ahb();
    logic [31:0] data;
    logic [11:0] bad_address [0:5];
    logic [2:0] bad_size [0:2];

    // Reset values
    note("reset values");
    reg_read(REG_ID, data, "ID");
    if (data[31:8] != 24'h464142 || !(data[7:0] inside {8'd12, 8'd16, 8'd20, 8'd24})) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    reg_expect(REG_ERROR, 32'h0, "ERROR reset value");
    reg_expect(REG_QUERY_BLOCKS, 32'h0, "QUERY_BLOCKS reset value");
    reg_expect(REG_KEY_BLOCKS, 32'h0, "KEY_BLOCKS reset value");
    reg_expect(REG_KEY_BASE, 32'h0, "KEY_BASE reset value");
    reg_expect(REG_SCALE, 32'h0, "SCALE reset value");
    reg_expect(REG_STEPS, 32'h0, "STEPS reset value");
    reg_read(REG_CTRL, data, "CTRL read");

    // Fields and reserved bits
    note("register fields");
    reg_write(REG_QUERY_BLOCKS, 32'hFFFFFFFF, 1'b0, "QUERY_BLOCKS");
    reg_expect(REG_QUERY_BLOCKS, 32'h3F, "QUERY_BLOCKS field");
    reg_write(REG_QUERY_BLOCKS, 32'hA5A5A5A5, 1'b0, "QUERY_BLOCKS");
    reg_expect(REG_QUERY_BLOCKS, 32'h25, "QUERY_BLOCKS field");
    reg_write(REG_KEY_BLOCKS, 32'hFFFFFFFF, 1'b0, "KEY_BLOCKS");
    reg_expect(REG_KEY_BLOCKS, 32'hFF, "KEY_BLOCKS field");
    reg_write(REG_KEY_BLOCKS, 32'h5A5A5A5A, 1'b0, "KEY_BLOCKS");
    reg_expect(REG_KEY_BLOCKS, 32'h5A, "KEY_BLOCKS field");
    reg_write(REG_KEY_BASE, 32'hFFFFFFFF, 1'b0, "KEY_BASE");
    reg_expect(REG_KEY_BASE, 32'hFF, "KEY_BASE field");
    reg_write(REG_KEY_BASE, 32'hA5A5A5A5, 1'b0, "KEY_BASE");
    reg_expect(REG_KEY_BASE, 32'hA5, "KEY_BASE field");
    reg_write(REG_SCALE, 32'hFFFFFFFF, 1'b0, "SCALE");
    reg_expect(REG_SCALE, 32'hFFFFFFFF, "SCALE field");
    reg_write(REG_SCALE, 32'h5A5A5A5A, 1'b0, "SCALE");
    reg_expect(REG_SCALE, 32'h5A5A5A5A, "SCALE field");

    // Read-only registers keep their values
    reg_read(REG_ID, data, "ID");
    reg_write(REG_ID, 32'h0, 1'b0, "write to ID");
    reg_expect(REG_ID, data, "ID after a write");
    reg_write(REG_STATUS, 32'hF, 1'b0, "write to STATUS");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_write(REG_STEPS, 32'hFFFF, 1'b0, "write to STEPS");
    reg_expect(REG_STEPS, 32'h0, "STEPS after a write");
    reg_write(REG_CTRL, 32'h0, 1'b0, "CTRL write of 0");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a CTRL write of 0");
    reg_expect(REG_ERROR, 32'h0, "ERROR after legal accesses");

    // ERROR responses: sizes, unaligned and unmapped addresses
    note("ERROR responses");
    bad_size[0] = SIZE_BYTE;
    bad_size[1] = SIZE_HALF;
    bad_size[2] = SIZE_DOUBLE;
    for (int index = 0; index < 3; index++) begin
      u_ahb.set(0, 1'b1, 1'b1, REG_QUERY_BLOCKS, 32'h11, bad_size[index], TRANS_NONSEQ, 0);
      u_ahb.set(1, 1'b1, 1'b0, REG_ID, 32'h0, bad_size[index], TRANS_NONSEQ, 0);
      u_ahb.call(2);
      if (!u_ahb.list_error[0] || !u_ahb.list_error[1]) begin
        fail($sformatf("hsize %0d: write %s, read %s, expected ERROR for both", bad_size[index],
                       u_ahb.list_error[0] ? "ERROR" : "OKAY", u_ahb.list_error[1] ? "ERROR" : "OKAY"));
      end
      if (u_ahb.list_waits[0] != 0 || u_ahb.list_waits[1] != 0) begin
        fail($sformatf("hsize %0d: ERROR response with wait states", bad_size[index]));
      end
      reg_expect(REG_QUERY_BLOCKS, 32'h25, "QUERY_BLOCKS after a write of the wrong size");
      reg_expect(REG_ERROR, AHB_ERROR, "ERROR after a transfer of the wrong size");
      reg_write(REG_ERROR, 32'h0, 1'b0, "ERROR write of 0");
      reg_expect(REG_ERROR, AHB_ERROR, "AHB_ERROR after writing 0");
      clear_errors(AHB_ERROR, "clear AHB_ERROR");
    end
    bad_address[0] = 12'h012;
    bad_address[1] = 12'h001;
    bad_address[2] = 12'h024;
    bad_address[3] = 12'h0FC;
    bad_address[4] = 12'h100;
    bad_address[5] = 12'hFFC;
    for (int index = 0; index < 6; index++) begin
      u_ahb.set(0, 1'b1, 1'b1, bad_address[index], 32'h3, SIZE_WORD, TRANS_NONSEQ, 0);
      u_ahb.set(1, 1'b1, 1'b0, bad_address[index], 32'h0, SIZE_WORD, TRANS_NONSEQ, 0);
      u_ahb.call(2);
      if (!u_ahb.list_error[0] || !u_ahb.list_error[1]) begin
        fail($sformatf("address 0x%03h: write %s, read %s, expected ERROR for both", bad_address[index],
                       u_ahb.list_error[0] ? "ERROR" : "OKAY", u_ahb.list_error[1] ? "ERROR" : "OKAY"));
      end
      reg_expect(REG_QUERY_BLOCKS, 32'h25, "QUERY_BLOCKS after a write to a bad address");
      reg_expect(REG_ERROR, AHB_ERROR, "ERROR after a bad address");
      clear_errors(AHB_ERROR, "clear AHB_ERROR");
    end

    // Another slave's transfer, IDLE, and an address phase that waits for hready
    note("transfers to another slave and IDLE");
    u_ahb.set(0, 1'b0, 1'b1, REG_QUERY_BLOCKS, 32'h2A, SIZE_WORD, TRANS_NONSEQ, 3);
    u_ahb.set(1, 1'b1, 1'b0, REG_QUERY_BLOCKS, 32'h0, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(2, 1'b1, 1'b1, REG_QUERY_BLOCKS, 32'h3, SIZE_WORD, TRANS_IDLE, 0);
    u_ahb.set(3, 1'b0, 1'b1, REG_CTRL, 32'h1, SIZE_WORD, TRANS_NONSEQ, 2);
    u_ahb.set(4, 1'b1, 1'b1, REG_KEY_BASE, 32'h07, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(5, 1'b1, 1'b0, REG_KEY_BASE, 32'h0, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(6, 1'b1, 1'b0, REG_STATUS, 32'h0, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.call(7);
    for (int index = 1; index < 7; index++) begin
      if (index != 3 && (u_ahb.list_error[index] || u_ahb.list_waits[index] != 0)) begin
        fail($sformatf("transfer %0d of the mixed sequence: %s with %0d wait states", index,
                       u_ahb.list_error[index] ? "ERROR" : "OKAY", u_ahb.list_waits[index]));
      end
    end
    if (u_ahb.list_rdata[1] != 32'h25) begin
      fail($sformatf("QUERY_BLOCKS reads 0x%08h after another slave's write, expected 0x25", u_ahb.list_rdata[1]));
    end
    if (u_ahb.list_rdata[5] != 32'h07) begin
      fail($sformatf("KEY_BASE reads 0x%08h after a write whose address phase waited, expected 0x07", u_ahb.list_rdata[5]));
    end
    if (u_ahb.list_rdata[6] != 32'h0) begin
      fail($sformatf("STATUS reads 0x%08h after another slave's START, expected 0", u_ahb.list_rdata[6]));
    end
    reg_expect(REG_QUERY_BLOCKS, 32'h25, "QUERY_BLOCKS after an IDLE transfer");
    reg_expect(REG_ERROR, 32'h0, "ERROR after the mixed sequence");

    // Configuration and START refused in compute reset
    note("START and configuration in compute reset");
    compute_reset_assert();
    expect_status_in_compute_reset(COMPUTE_RESET, "STATUS in compute reset");
    reg_write(REG_CTRL, 32'h1, 1'b1, "START in compute reset");
    reg_write(REG_CTRL, 32'h0, 1'b1, "CTRL write of 0 in compute reset");
    reg_write(REG_SCALE, 32'h1, 1'b1, "SCALE in compute reset");
    reg_write(REG_KEY_BLOCKS, 32'h1, 1'b1, "KEY_BLOCKS in compute reset");
    reg_expect(REG_SCALE, 32'h5A5A5A5A, "SCALE after a refused write");
    reg_expect(REG_KEY_BLOCKS, 32'h5A, "KEY_BLOCKS after a refused write");
    reg_expect(REG_ERROR, AHB_ERROR, "ERROR after refused writes");
    compute_reset_release();
    wait_compute_reset_gone();
    clear_errors(AHB_ERROR, "clear AHB_ERROR");

    // Configuration write and a second START right after START
    note("configuration write and second START right after START");
    begin_pass("small");
    write_configuration();
    u_ahb.set(0, 1'b1, 1'b1, REG_CTRL, 32'h1, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(1, 1'b1, 1'b1, REG_QUERY_BLOCKS, 32'h3, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(2, 1'b1, 1'b1, REG_CTRL, 32'h1, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(3, 1'b1, 1'b0, REG_STATUS, 32'h0, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(4, 1'b1, 1'b1, REG_KEY_BASE, 32'h7, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(5, 1'b1, 1'b1, REG_SCALE, 32'h0, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(6, 1'b1, 1'b1, REG_KEY_BLOCKS, 32'h2, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(7, 1'b1, 1'b0, REG_QUERY_BLOCKS, 32'h0, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(8, 1'b1, 1'b0, REG_SCALE, 32'h0, SIZE_WORD, TRANS_NONSEQ, 0);
    u_ahb.set(9, 1'b1, 1'b1, REG_CTRL, 32'h0, SIZE_WORD, TRANS_NONSEQ, 0);
    start_ns = $realtime;
    u_ahb.call(10);
    for (int index = 0; index < 10; index++) begin
      if (u_ahb.list_error[index] != (index inside {1, 2, 4, 5, 6, 9})) begin
        fail($sformatf("transfer %0d after START: %s, expected %s", index, u_ahb.list_error[index] ? "ERROR" : "OKAY",
                       index inside {1, 2, 4, 5, 6, 9} ? "ERROR" : "OKAY"));
      end
      if (u_ahb.list_waits[index] != 0) begin
        fail($sformatf("transfer %0d after START took %0d wait states", index, u_ahb.list_waits[index]));
      end
    end
    if (u_ahb.list_rdata[3] != BUSY) begin
      fail($sformatf("STATUS reads 0x%08h in the transfer after START's, expected BUSY", u_ahb.list_rdata[3]));
    end
    if (u_ahb.list_rdata[7] != config_words[0] || u_ahb.list_rdata[8] != config_words[3]) begin
      fail($sformatf("configuration changed by refused writes: QUERY_BLOCKS 0x%08h SCALE 0x%08h", u_ahb.list_rdata[7],
                     u_ahb.list_rdata[8]));
    end
    reg_expect(REG_ERROR, AHB_ERROR, "ERROR after the refused writes");
    clear_errors(AHB_ERROR, "clear AHB_ERROR while BUSY");

    // The pass runs with the configuration written before START
    source_start();
    start_network();
    wait_pass_end(1'b1, 30000);
    reg_expect(REG_STEPS, 32'd1, "STEPS at the end of the pass");
    wait (!network_busy);
    close_pass();

    // START clears DONE; a compute reset aborts; START clears ABORTED
    note("START clears DONE and ABORTED");
    reg_write(REG_CTRL, 32'h1, 1'b0, "START without operands");
    reg_expect(REG_STATUS, BUSY, "STATUS after START with DONE set");
    reg_expect(REG_STEPS, 32'h0, "STEPS after START");
    compute_reset_assert();
    expect_status_in_compute_reset(ABORTED | COMPUTE_RESET, "STATUS after a compute reset in a pass");
    compute_reset_release();
    wait_compute_reset_gone();
    reg_expect(REG_STATUS, ABORTED, "STATUS after the aborted pass");
    reg_write(REG_CTRL, 32'h1, 1'b0, "START after an abort");
    reg_expect(REG_STATUS, BUSY, "STATUS after START with ABORTED set");
    compute_reset_assert();
    expect_status_in_compute_reset(ABORTED | COMPUTE_RESET, "STATUS after the second abort");
    compute_reset_release();
    wait_compute_reset_gone();
    reg_expect(REG_ERROR, 32'h0, "ERROR at the end");
  endtask

  // Special values, non-finite inputs, then the edge rows with result-out
  // taking one beat in four. The third pass needs the first pass's key
  // half again.
  task automatic test_special();
    begin_pass("special");
    return_mode[0] = RETURN_EARLY;
    grant_delay[0] = 40;
    write_configuration();
    start_pass();
    source_start();
    start_network();
    wait_pass_end(1'b1, 30000);
    reg_expect(REG_ERROR, 32'h0, "ERROR after the special pass");
    wait (!network_busy);
    close_pass();
    run_pass("nonfinite", 30000);
    reg_expect(REG_ERROR, 32'h0, "ERROR after the non-finite pass");
    sink_pace = 4;
    run_pass("edges", 30000);
    sink_pace = 0;
    reg_expect(REG_ERROR, 32'h0, "ERROR after the edges pass");
  endtask

  // First key block near the wrap of the global number. The keybase pass
  // meets the latency bounds at their edge: grant and first return beat
  // just inside 3,000 cycles, then one return beat every two cycles.
  task automatic test_keybase();
    longint interval;
    begin_pass("keybase");
    for (int step = 0; step < case_steps; step++) begin
      grant_delay[step] = 2900;
      return_mode[step] = RETURN_EARLY;
      return_delay[step] = 2990;
    end
    return_spacing = 1;
    write_configuration();
    start_pass();
    source_start();
    start_network();
    wait_pass_end(1'b1, 50000);
    reg_expect(REG_STEPS, case_steps, "STEPS at the end of the keybase pass");
    reg_expect(REG_ERROR, 32'h0, "ERROR after the keybase pass");
    wait (!network_busy);
    close_pass();
    interval = request_rise_cycle[1] - request_rise_cycle[0];
    note($sformatf("step 1 took %0d cycles with the network at the latency bounds", interval));
    if (interval != STEP_CYCLES) begin
      fail($sformatf("step 1 took %0d cycles with the network inside the latency bounds, expected exactly %0d", interval,
                     STEP_CYCLES));
    end
    return_spacing = 0;
  endtask

  // Returns before the grant, numbers that differ and dqr_last framing
  task automatic test_early_return();
    logic [15:0] first_number;
    logic [15:0] second_number;
    note("return beat with no request pending");
    begin_pass("keybase");
    close_pass();
    first_number = step_words[0][15:0];
    second_number = step_words[1][15:0];
    send_stray_beat(first_number, 1'b0, {8{32'h3F800000}});
    expect_error_after_event(RETURN_ERROR, "return beat with no request pending");
    clear_errors(RETURN_ERROR, "clear RETURN_ERROR");

    begin_pass("keybase");
    write_configuration();
    start_pass();
    source_start();

    // Step 0: another number first, then the block from before the grant without dqr_last
    wait (requests_seen > 0);
    note("return beat of another number in the cycle after the request rose");
    send_stray_beat(first_number ^ 16'h0100, 1'b0, {8{32'hBF800000}});
    expect_error_after_event(RETURN_ERROR, "return beat of another number");
    clear_errors(RETURN_ERROR, "clear RETURN_ERROR");
    wait (requests_taken > 0);
    return_mode[0] = RETURN_EARLY;
    grant_delay[0] = 200;
    last_mode[0] = LAST_MISSING;
    pause_beat[0] = DQ_BEATS - 1;
    pause_cycles[0] = 300;
    return_mode[1] = RETURN_AFTER_GRANT;
    grant_delay[1] = 50;
    last_mode[1] = LAST_EXTRA;
    odd_last_beat[1] = 100;
    pause_beat[1] = 100;
    pause_cycles[1] = 300;
    start_network();
    wait (returns_taken[0] >= DQ_BEATS - 1);
    repeat (100) @(posedge clk);
    reg_expect(REG_ERROR, 32'h0, "ERROR before the beat that lacks dqr_last");
    wait (dq_received >= DQ_BEATS);
    repeat (4) @(posedge hclk);
    reg_expect(REG_ERROR, RETURN_ERROR, "ERROR after a block without dqr_last");
    clear_errors(RETURN_ERROR, "clear RETURN_ERROR");

    // Step 1: return from the cycle right after the grant, dqr_last also on beat 100
    wait (returns_taken[1] >= 100);
    repeat (100) @(posedge clk);
    reg_expect(REG_ERROR, 32'h0, "ERROR before the beat with an early dqr_last");
    wait_pass_end(1'b1, 40000);
    reg_expect(REG_ERROR, RETURN_ERROR, "ERROR after a block with dqr_last on beat 100");
    clear_errors(RETURN_ERROR, "clear RETURN_ERROR");
    wait (!network_busy);
    close_pass();

    // A beat after the last block was merged
    note("return beat after the pass");
    send_stray_beat(second_number, 1'b1, {8{32'h3F800000}});
    expect_error_after_event(RETURN_ERROR, "return beat after the block was complete");
    clear_errors(RETURN_ERROR, "clear RETURN_ERROR");
  endtask

  // End of a pass whose last block is a dK block held off on result-out.
  // The keywrap case merges J = 255 with a return, then runs J = 0. The
  // dV block of key block 1 is held off long enough for the last dQ block
  // to leave first, then the dK block is held off with one or two beats
  // left. BUSY must stay set, DONE clear and START and configuration
  // writes refused until the last beat has been taken.
  task automatic test_pass_end();
    pass_end_case(ACC_BEATS - 1);
    pass_end_case(ACC_BEATS - 2);
  endtask

  task automatic pass_end_case(input int taken_before_hold);
    logic [31:0] status;
    int errors_before;
    int reads_after_end;
    int refused_tries;
    int early_reads;
    bit stray_start;
    bit complete;
    real limit_ns;
    note($sformatf("pass end with %0d of %0d dK beats of the last block taken before result-out stops", taken_before_hold,
                   ACC_BEATS));
    begin_pass("keywrap");
    for (int step = 0; step < case_steps; step++) begin
      grant_delay[step] = 0;
      return_mode[step] = RETURN_EARLY;
      return_delay[step] = 0;
    end
    cut_dv_block = case_key_blocks - 1;
    cut_dv_cycles = 4000;
    cut_dk_taken = case_dk_beats - ACC_BEATS + taken_before_hold;
    cut_dk_cycles = 3000;
    cut_holds_done = 0;
    cut_dk_last_block = 1'b0;
    write_configuration();
    start_pass();
    source_start();
    start_network();

    // Read STATUS every few hclk cycles until DONE; try START and a
    // configuration write during each hold
    limit_ns = $realtime + 40000 * clk_period_ns;
    reads_after_end = 0;
    early_reads = 0;
    refused_tries = 0;
    stray_start = 1'b0;
    status = BUSY;
    while ($realtime < limit_ns) begin
      repeat (4) @(posedge hclk);
      reg_read(REG_STATUS, status, "STATUS while the pass runs");
      complete = results_complete();
      if (!complete && status != BUSY) begin
        early_reads++;
      end
      if (!complete && status != BUSY && early_reads == 1) begin
        fail($sformatf("STATUS reads 0x%08h with result beats of the pass not yet taken (dQ %0d/%0d, dK %0d/%0d, dV %0d/%0d, res_valid %0b res_kind %0d res_last %0b); BUSY alone is required until the last dK and dV beats are sent",
                       status, dq_received, case_dq_beats, dk_received, case_dk_beats, dv_received, case_dv_beats, res_valid,
                       res_kind, res_last));
      end
      if (complete) begin
        if (status == DONE || stray_start) begin
          break;
        end
        if (status != BUSY || reads_after_end >= 20) begin
          fail($sformatf("STATUS reads 0x%08h at read %0d after the last result beat was taken; DONE alone is required",
                         status, reads_after_end + 1));
          break;
        end
        reads_after_end++;
      end

      // START and a configuration write while a beat waits on result-out
      if (cut_hold == refused_tries + 1 && cut_left < (refused_tries == 0 ? 3000 : 2000)) begin
        note($sformatf("configuration write and START with result-out held off (hold %0d)", cut_hold));
        reg_write(REG_KEY_BASE, config_words[2], 1'b1,
                  "configuration write while result beats of the pass wait on result-out, which BUSY must refuse");
        errors_before = total_errors();
        reg_write(REG_CTRL, 32'h1, 1'b1, "START while result beats of the pass wait on result-out, which BUSY must refuse");
        stray_start = stray_start || total_errors() > errors_before;
        refused_tries++;
      end
    end
    if (early_reads > 1) begin
      fail($sformatf("%0d reads of STATUS in all did not read BUSY alone with result beats of the pass not yet taken",
                     early_reads));
    end
    if (status != DONE && !stray_start) begin
      fail($sformatf("pass did not read DONE (STATUS 0x%08h, dQ %0d/%0d, dK %0d/%0d, dV %0d/%0d)", status, dq_received,
                     case_dq_beats, dk_received, case_dk_beats, dv_received, case_dv_beats));
    end

    // Check that the run made its case
    if (cut_holds_done != 2 || refused_tries != 2) begin
      fail($sformatf("result-out was held off %0d times with %0d tries of START, expected 2 and 2", cut_holds_done,
                     refused_tries));
    end
    if (!cut_dk_last_block) begin
      fail("the last dK block was not the pass's last block when result-out stopped, so the run missed its case");
    end

    // A START taken in the hold begins a pass that nobody feeds; abort it
    if (stray_start) begin
      note("a START was taken while the pass still had beats to send; compute reset to abort the pass it began");
      close_pass();
      wait (!network_busy);
      compute_reset_assert();
      expect_status_in_compute_reset(ABORTED | COMPUTE_RESET, "STATUS after a compute reset of the stray pass");
      compute_reset_release();
      wait_compute_reset_gone();
      register_access(ACCESS_WRITE, REG_ERROR, 32'hF, 1'b0, 6, "clear ERROR after the stray pass");
      return;
    end
    wait_pass_end(1'b1, 2000);
    reg_expect(REG_STEPS, case_steps, "STEPS at the end of the pass");
    reg_expect(REG_KEY_BASE, config_words[2], "KEY_BASE after the refused writes");
    reg_expect(REG_ERROR, AHB_ERROR, "ERROR after the refused writes");
    clear_errors(AHB_ERROR, "clear AHB_ERROR");
    wait (!network_busy);
    close_pass();
  endtask

  // Bus and compute ports while the power-up test runs. Edges 1 to 4
  // after power-up are not judged, since the reset synchronizers may not
  // hold the logic in reset before then.
  bit capture_watch_on = 1'b0;
  int capture_fall_edge = 0;
  int capture_rise_edge = 0;
  int capture_clk_edges = 0;
  int capture_bus_faults = 0;
  int capture_request_faults = 0;

  always @(posedge hclk) begin : capture_bus_watch
    string rule;
    if (!hresetn) begin
      capture_fall_edge = capture_rise_edge > 0 ? 1 : capture_fall_edge + 1;
      capture_rise_edge = 0;
    end else begin
      capture_fall_edge++;
      capture_rise_edge++;
    end
    rule = "";
    if (capture_watch_on && capture_fall_edge >= 5 && (!hreadyout || hresp)) begin
      if (!hresetn) begin
        rule = "with hresetn low; a slave in reset keeps hreadyout high and hresp OKAY";
      end else if (!u_ahb.engine_owns_data && capture_rise_edge <= 7) begin
        rule = "while the register block is in reset; it keeps hreadyout high and hresp OKAY";
      end else if (!u_ahb.engine_owns_data) begin
        rule = "with no transfer addressed to the engine; a wait state or ERROR response was made for a transfer that no master made";
      end
    end
    if (rule != "") begin
      capture_bus_faults++;
      if (capture_bus_faults == 1) begin
        fail($sformatf("hreadyout %0b hresp %0b at hclk edge %0d after hresetn %s, %s", hreadyout, hresp,
                       hresetn ? capture_rise_edge : capture_fall_edge, hresetn ? "rose" : "fell", rule));
      end
    end
  end

  always @(posedge clk) begin : capture_request_watch
    capture_clk_edges++;
    if (capture_watch_on && capture_clk_edges >= 5 && sem_req_valid) begin
      capture_request_faults++;
      if (capture_request_faults == 1) begin
        fail("sem_req_valid high although no START was written: no pass starts because of a reset");
      end
    end
  end

  // Report how many edges broke a rule, after its first failure
  task automatic capture_watch_summary(input string what);
    note($sformatf("%s: %0d hclk edges with a bad hreadyout or hresp, %0d clk edges with sem_req_valid high", what,
                   capture_bus_faults, capture_request_faults));
    if (capture_bus_faults > 1) begin
      fail($sformatf("%s: %0d hclk edges in all broke the rule above", what, capture_bus_faults));
    end
    capture_bus_faults = 0;
    capture_request_faults = 0;
  endtask

  // Check that no pass began: STATUS never BUSY, no request, for longer
  // than a pass would take to show one
  logic [31:0] status_at_rest = 32'h0;

  task automatic expect_no_pass(input string what);
    logic [31:0] status;
    logic [31:0] error_bits;
    bit busy_seen;
    bit status_reported;
    reg_read(REG_ERROR, error_bits, {"ERROR ", what});
    if (error_bits != 32'h0) begin
      fail($sformatf("ERROR reads 0x%08h %s, expected 0: no transfer was made that could set it", error_bits, what));
      register_access(ACCESS_WRITE, REG_ERROR, 32'hF, 1'b0, 0, "clear ERROR");
    end
    busy_seen = 1'b0;
    status_reported = 1'b0;
    for (int read = 0; read < 10; read++) begin
      reg_read(REG_STATUS, status, {"STATUS ", what});
      busy_seen = busy_seen || (status & BUSY) != 0;
      if (status != status_at_rest && !status_reported) begin
        fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h: no pass starts because of a reset", status, what,
                       status_at_rest));
        status_reported = 1'b1;
      end
      repeat (200) @(posedge clk);
    end
    reg_expect(REG_STEPS, 32'h0, {"STEPS ", what});

    // Abort a pass that began anyway, so that the run goes on
    if (busy_seen) begin
      note("compute reset to abort the pass that began without START");
      compute_reset_assert();
      expect_status_in_compute_reset(ABORTED | COMPUTE_RESET, "STATUS in the compute reset that aborts it");
      compute_reset_release();
      wait_compute_reset_gone();
      status_at_rest = ABORTED;
    end
  endtask

  // Both resets with an engine address phase that completes while hresetn
  // is low: the engine must drop it, so its data phase has no wait state
  // and no ERROR, and nothing of it is served when the block leaves reset.
  task automatic capture_in_reset(input bit write_access, input logic [11:0] addr, input logic [31:0] data,
                                  input logic [2:0] size, input string what);
    note($sformatf("both resets with %s completing its address phase while hresetn is low", what));
    compute_reset_assert();
    fabric_reset_assert();
    repeat (5) @(posedge hclk);
    u_ahb.set(0, 1'b1, write_access, addr, data, size, TRANS_NONSEQ, 0);
    fork
      begin
        u_ahb.call(1);
        note($sformatf("%s ended: %s, %0d wait states", what, response_name(u_ahb.list_error[0]), u_ahb.list_waits[0]));
      end
      begin
        repeat (4) @(posedge hclk);
        compute_reset_release();
        repeat (2 + random_below(4)) @(posedge clk);
        fabric_reset_release();
        status_at_rest = 32'h0;
        repeat (20) @(posedge hclk);
      end
    join
    if (u_ahb.list_error[0] || u_ahb.list_waits[0] != 0) begin
      fail($sformatf("%s, whose address phase completed with hresetn low, ended with %s after %0d wait states; it must be dropped with neither",
                     what, response_name(u_ahb.list_error[0]), u_ahb.list_waits[0]));
    end
    wait_compute_reset_gone();
    capture_watch_summary(what);
    expect_no_pass({"after ", what, " in reset"});
  endtask

  // Check hreadyout high and hresp OKAY at one hclk edge of a fabric reset
  function automatic void expect_idle_response(input int edge_number, input string level, input string rule);
    if (!hreadyout || hresp) begin
      fail($sformatf("hreadyout %0b hresp %0b at hclk edge %0d after hresetn %s; %s", hreadyout, hresp, edge_number, level, rule));
    end
  endfunction

  // Fabric reset alone in the first cycle of an ERROR response. hresetn
  // falls 0.6 ns after the address phase of a write of size 7 completes,
  // so the first ERROR cycle ends at edge 1. The offset is fixed to keep
  // the random sequence of the tests that follow.
  task automatic error_cut_by_reset();
    string rule;
    note("fabric reset in the first cycle of an ERROR response to a write of size 7 to QUERY_BLOCKS");
    reg_write(REG_QUERY_BLOCKS, 32'h15, 1'b0, "QUERY_BLOCKS before the fabric reset");
    u_ahb.set(0, 1'b1, 1'b1, REG_QUERY_BLOCKS, 32'h2A, 3'd7, TRANS_NONSEQ, 0);
    fork
      u_ahb.call(1);
      begin
        // Find the edge that completes the address phase
        do begin
          @(posedge hclk);
        end while (!(hready && hsel && htrans == TRANS_NONSEQ));
        #(0.3 * hclk_period_ns);
        if (hreadyout || !hresp) begin
          fail($sformatf("write of size 7: hreadyout %0b hresp %0b after its address phase, expected the first ERROR cycle",
                         hreadyout, hresp));
        end
        hresetn = 1'b0;
        note("hresetn asserted in the first ERROR cycle");

        // Check the end of the response at edges 1 and 2
        @(posedge hclk);
        if (hreadyout || !hresp) begin
          fail($sformatf("hreadyout %0b hresp %0b at hclk edge 1 after hresetn fell, expected the first ERROR cycle to end there",
                         hreadyout, hresp));
        end
        @(posedge hclk);
        expect_idle_response(2, "fell", "an ERROR response whose first cycle ends at edge 1 ends at edge 2 with hreadyout high and hresp OKAY");

        // Check the idle response until the block has left reset
        rule = "with no access made, hreadyout is high and hresp OKAY from edge 2 after hresetn falls until the block leaves reset";
        for (int edge_number = 3; edge_number <= 6; edge_number++) begin
          @(posedge hclk);
          expect_idle_response(edge_number, "fell", rule);
        end
        #(0.3 * hclk_period_ns);
        hresetn = 1'b1;
        note("hresetn released");
        status_at_rest = 32'h0;
        for (int edge_number = 1; edge_number <= 20; edge_number++) begin
          @(posedge hclk);
          expect_idle_response(edge_number, "rose", rule);
        end
      end
    join
    note($sformatf("write of size 7 cut by hresetn ended: %s, %0d wait states, %s", response_name(u_ahb.list_error[0]),
                   u_ahb.list_waits[0], u_ahb.list_cut[0] ? "first ERROR cycle at edge 1" : "not cut by the reset"));
    if (!u_ahb.list_cut[0]) begin
      fail("the first ERROR cycle of the write of size 7 did not end at hclk edge 1 after hresetn fell, so the case was not made");
    end else if (u_ahb.list_error[0] || u_ahb.list_waits[0] != 0) begin
      fail($sformatf("the write of size 7 cut by hresetn ended with %s after %0d wait states; it must end at edge 2 with OKAY",
                     response_name(u_ahb.list_error[0]), u_ahb.list_waits[0]));
    end

    // The block comes out of the fabric reset with its reset values
    reg_expect(REG_QUERY_BLOCKS, 32'h0, "QUERY_BLOCKS after the fabric reset that cut an ERROR response");
    reg_expect(REG_ERROR, 32'h0, "ERROR after the fabric reset that cut an ERROR response; the reset clears AHB_ERROR");
    capture_watch_summary("ERROR response cut by the fabric reset");
    expect_no_pass("after the ERROR response cut by the fabric reset");
  endtask

  // Power-up with the engine as the bus's only slave, so that hready is
  // its own hreadyout from the start. The address-phase capture comes up
  // holding an access only from some random starts, so address phases that
  // complete while hresetn is low then load it through the bus.
  task automatic test_power_up_capture();
    int low_cycles;
    int gap_cycles;
    logic [31:0] data;
    bit error;
    int waits;

    // Power-up: hsel 0 and IDLE throughout, resets released in order
    low_cycles = 10 + random_below(8);
    gap_cycles = 2 + random_below(4);
    note($sformatf("power-up with hready from hreadyout: resets low for %0d clk cycles, hresetn %0d cycles after rst_n",
                   low_cycles, gap_cycles));
    capture_watch_on = 1'b1;
    #0.1;
    note($sformatf("before the first hclk edge: hreadyout %0b hresp %0b", hreadyout, hresp));
    repeat (4) @(posedge hclk);
    checks_on = 1'b1;
    u_ahb.checks_on = 1'b1;
    monitor_on = 1'b1;
    while (capture_clk_edges < low_cycles - 1) begin
      @(posedge clk);
    end
    compute_reset_release();
    repeat (gap_cycles - 1) @(posedge clk);
    fabric_reset_release();
    repeat (20) @(posedge hclk);
    capture_watch_summary("power-up");
    expect_no_pass("after power-up");

    // Address phases in reset, one that would be refused and one START
    capture_in_reset(1'b1, 12'hFFF, 32'hFFFFFFFF, 3'd7, "a write of size 7 to 0xFFF");
    capture_in_reset(1'b1, REG_CTRL, 32'h1, SIZE_WORD, "a START write to CTRL");

    // Held access: address phase in the first cycle after hresetn rises
    note("fabric reset with a write in the first cycle after release");
    fabric_reset_assert();
    repeat (6) @(posedge hclk);
    fabric_reset_release();
    status_at_rest = 32'h0;
    ahb_single(1'b1, REG_QUERY_BLOCKS, 32'h2A, data, error, waits);
    note($sformatf("first write after hresetn: %s, %0d wait states", response_name(error), waits));
    if (error || waits == 0) begin
      fail($sformatf("write in the first cycle after hresetn rose ended with %s after %0d wait states; it must be held until the block leaves reset",
                     response_name(error), waits));
    end
    reg_expect(REG_QUERY_BLOCKS, 32'h2A, "QUERY_BLOCKS written in the first cycle after hresetn");
    reg_write(REG_QUERY_BLOCKS, 32'h0, 1'b0, "QUERY_BLOCKS back to 0");
    capture_watch_summary("held access");
    expect_no_pass("after the held access");
    error_cut_by_reset();
    capture_watch_on = 1'b0;
    u_ahb.only_slave = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Watchdog

  initial begin : watchdog
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns, during: %s", watchdog_ns, activity));
    $display("state: operands %0d/%0d, requests %0d seen %0d taken, dQ %0d/%0d, dK %0d/%0d, dV %0d/%0d",
             source_index, case_operand_beats, requests_seen, requests_taken, dq_received, case_dq_beats, dk_received,
             case_dk_beats, dv_received, case_dv_beats);
    $display("ports: opin_valid %0b opin_ready %0b res_valid %0b res_ready %0b sem_req_valid %0b dqr_valid %0b dqr_ready %0b",
             opin_valid, opin_ready, res_valid, res_ready, sem_req_valid, dqr_valid, dqr_ready);
    finish_run();
  end

  // ---------------------------------------------------------------------
  // Run

  // One run may hold several tests, as +test=NAME,NAME
  string test_list [$];

  initial begin : main
    real cycles;
    int from;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end

    // Split the run into its tests
    from = 0;
    for (int index = 0; index <= run_name.len(); index++) begin
      if (index == run_name.len() || run_name[index] == ",") begin
        test_list.push_back(run_name.substr(from, index - 1));
        from = index + 1;
      end
    end
    test_name = test_list[0];
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_errors=%d", most_errors)) begin
      most_errors = 25;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.909;
    end
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    // Clock cycles each test may take
    cycles = 0;
    foreach (test_list[index]) begin
      case (test_list[index])
        "workload": cycles += 60000;
        "backpressure": cycles += 80000;
        "late_grant": cycles += 60000;
        "wrong_grant": cycles += 40000;
        "resout_hold": cycles += 60000;
        "reset_compute": cycles += 100000;
        "reset_dq_fill": cycles += 40000;
        "reset_dv_phase": cycles += 30000;
        "reset_fabric": cycles += 60000;
        "ahb": cycles += 40000;
        "special": cycles += 50000;
        "keybase": cycles += 40000;
        "early_return": cycles += 60000;
        "pass_end": cycles += 60000;
        "power_up_capture": cycles += 20000;
        default: cycles += 1000;
      endcase
    end
    watchdog_ns = cycles * clk_period_ns;
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", run_name, seed, clk_period_ns, hclk_period_ns);

    // The power-up test makes its own power-up, with the engine alone on the bus
    if (test_name == "power_up_capture") begin
      u_ahb.only_slave = 1'b1;
      clocks_running = 1'b1;
    end else begin
      clocks_running = 1'b1;
      power_up();
    end
    foreach (test_list[index]) begin
      test_name = test_list[index];
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "late_grant": test_late_grant();
        "wrong_grant": test_wrong_grant();
        "resout_hold": test_resout_hold();
        "reset_compute": test_reset_compute();
        "reset_dq_fill": test_reset_dq_fill();
        "reset_dv_phase": test_reset_dv_phase();
        "reset_fabric": test_reset_fabric();
        "ahb": test_ahb();
        "special": test_special();
        "keybase": test_keybase();
        "early_return": test_early_return();
        "pass_end": test_pass_end();
        "power_up_capture": begin
          if (index == 0) begin
            test_power_up_capture();
          end else begin
            fail("power_up_capture makes the power-up, so it must be the run's first test");
          end
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
