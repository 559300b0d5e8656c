// Four-state reset simulation
`timescale 1ns/1ps

module fab_four_state_tb;

  // Clock-gate counts, listed by run.sh from the elaborated engine
  `include "fab_four_state_gate_count.svh"

  // Edges counted from the first edge after a reset changes
  localparam int PORTS_CLOSED_FROM = 5;
  localparam int KNOWN_FROM = 6;
  localparam int PORTS_CLOSED_UNTIL = 8;
  localparam int PORTS_OPEN_FROM = 10;
  localparam int GATES_OPEN_FROM = 8;
  localparam int GATES_OPEN_UNTIL = 8;
  localparam int GATES_RELEASE_EDGE = 4;

  // Run lengths in cycles of each clock
  localparam int POWER_UP_RESET_CYCLES = 40;
  localparam int POWER_UP_FABRIC_RESET_CYCLES = 20;
  localparam int AFTER_RELEASE_CYCLES = 400;
  localparam int READY_RAISE_CYCLE = 200;
  localparam int COMPUTE_PULSE_CYCLES = 3;
  localparam int FABRIC_PULSE_CYCLES = 8;
  localparam int CAPTURE_WATCH_CYCLES = 2000;
  localparam int CAPTURE_EXIT_LIMIT = 40;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;

  // Clocks, resets and scan
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  // Operand-in
  logic         opin_valid = 1'b0;
  logic         opin_ready;
  logic [255:0] opin_data = '0;
  logic [2:0]   opin_kind = '0;
  logic         opin_last = 1'b0;

  // Result-out
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic [1:0]   res_kind;
  logic         res_last;

  // Running-dQ return
  logic         dqr_valid = 1'b0;
  logic         dqr_ready;
  logic [255:0] dqr_data = '0;
  logic         dqr_last = 1'b0;
  logic [15:0]  dqr_seq = '0;

  // Semaphore
  logic         sem_req_valid;
  logic         sem_req_ready = 1'b0;
  logic [15:0]  sem_req_seq;
  logic         sem_gnt_valid = 1'b0;
  logic         sem_gnt_ready;
  logic [15:0]  sem_gnt_seq = '0;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready_bus = 1'b1;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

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

  // Take hready from hreadyout in the capture runs
  // The engine is then the only slave on the bus.
  bit follow_hreadyout = 1'b0;
  assign hready = follow_hreadyout ? hreadyout : hready_bus;

  // Clocks
  // The hclk phase is offset so that no edge of one clock meets an edge of
  // the other in the first cycles.
  initial begin
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  initial begin
    #0.731;
    forever begin
      hclk = 1'b1;
      #1.0 hclk = 1'b0;
      #1.0;
    end
  end

  // Run state
  int    phase = 1;
  int    failures = 0;
  int    clk_edge = 0;
  int    hclk_edge = 0;
  int    compute_fall = 1;
  int    compute_rise = 0;
  int    fabric_fall = 1;
  int    fabric_rise = 0;
  bit    stale_beat = 1'b0;
  bit    clk_gates_held = 1'b1;
  bit    hclk_gates_held = 1'b1;

  // Capture run state
  string capture = "";
  bit    capture_on = 1'b0;
  int    capture_exit_edge = 0;
  int    capture_reset_samples = 0;
  int    capture_after_samples = 0;
  int    capture_request_samples = 0;
  int    capture_reads = 0;
  int    capture_bus_faults = 0;
  int    capture_rule_faults [3];
  int    capture_request_faults = 0;

  // Samples taken per phase
  int known_samples [1:5];
  int closed_samples [1:5];
  int open_samples [1:5];
  int gate_samples [1:5];
  int fabric_gate_samples [1:5];
  int fabric_samples [1:5];
  int result_samples [1:5];
  int phase_failures [1:5];

  // Clock gates
  // Each gate latch starts closed and is held so until its domain's
  // synchronized reset has asserted. From then on only the gate's own
  // enable opens it, which in reset must be the reset itself.
  logic [CLK_GATES-1:0]  clk_gate_latch;
  logic [HCLK_GATES-1:0] hclk_gate_latch;
  string clk_gate_name [CLK_GATES];
  string hclk_gate_name [HCLK_GATES];

  `define FAB_CLK_GATE(index, path, name) \
    assign clk_gate_latch[index] = dut.path.enable_latch; \
    initial begin \
      clk_gate_name[index] = name; \
      force dut.path.enable_latch = 1'b0; \
      wait (!clk_gates_held); \
      release dut.path.enable_latch; \
    end

  `define FAB_HCLK_GATE(index, path, name) \
    assign hclk_gate_latch[index] = dut.path.enable_latch; \
    initial begin \
      hclk_gate_name[index] = name; \
      force dut.path.enable_latch = 1'b0; \
      wait (!hclk_gates_held); \
      release dut.path.enable_latch; \
    end

  `include "fab_four_state_gates.svh"

  // Report a failure
  // Only the first failures are printed, so a broken reset does not flood
  // the log.
  task automatic fail(input string message);
    failures++;
    phase_failures[phase]++;
    if (failures <= 40) begin
      $display("FAIL %t phase %0d: %s", $realtime, phase, message);
    end
  endtask

  // Judge a control output
  task automatic check_known(input string name, input logic [40:0] value, input string moment);
    if ($isunknown(value)) begin
      fail($sformatf("%s unknown (%b) at %s", name, value, moment));
    end
  endtask

  task automatic check_value(input string name, input logic value, input logic expected, input string moment);
    if (value !== expected) begin
      fail($sformatf("%s is %b, %b expected at %s", name, value, expected, moment));
    end
  endtask

  task automatic check_compute_known(input string moment);
    check_known("opin_ready", opin_ready, moment);
    check_known("res_valid", res_valid, moment);
    check_known("res_kind", res_kind, moment);
    check_known("res_last", res_last, moment);
    check_known("dqr_ready", dqr_ready, moment);
    check_known("sem_req_valid", sem_req_valid, moment);
    check_known("sem_gnt_ready", sem_gnt_ready, moment);
    check_known("scan_out[39:0]", scan_out[39:0], moment);
    known_samples[phase]++;
  endtask

  task automatic check_fabric_known(input string moment);
    check_known("hreadyout", hreadyout, moment);
    check_known("hresp", hresp, moment);
    check_known("scan_out[40]", scan_out[40], moment);
  endtask

  // Check the clock gates of one domain
  task automatic check_clk_gates(input bit must_open, input string moment);
    if ($isunknown(clk_gate_latch) || (must_open && !(&clk_gate_latch))) begin
      for (int i = 0; i < CLK_GATES; i++) begin
        if ($isunknown(clk_gate_latch[i])) begin
          fail($sformatf("gate %s unknown at %s", clk_gate_name[i], moment));
        end else if (must_open && !clk_gate_latch[i]) begin
          fail($sformatf("gate %s closed in reset at %s", clk_gate_name[i], moment));
        end
      end
    end
  endtask

  task automatic check_hclk_gates(input bit must_open, input string moment);
    if ($isunknown(hclk_gate_latch) || (must_open && !(&hclk_gate_latch))) begin
      for (int i = 0; i < HCLK_GATES; i++) begin
        if ($isunknown(hclk_gate_latch[i])) begin
          fail($sformatf("gate %s unknown at %s", hclk_gate_name[i], moment));
        end else if (must_open && !hclk_gate_latch[i]) begin
          fail($sformatf("gate %s closed in reset at %s", hclk_gate_name[i], moment));
        end
      end
    end
  endtask

  // Judge the clk ports at each rising edge
  // Values read here are the ones a receiver takes at this edge.
  always @(posedge clk) begin
    int since_fall;
    int since_rise;
    string moment;
    bit closed;
    bit gates_open;

    clk_edge++;
    since_fall = clk_edge - compute_fall + 1;
    since_rise = (compute_rise == 0) ? 0 : clk_edge - compute_rise + 1;
    moment = $sformatf("clk edge %0d (reset edge %0d, release edge %0d)", clk_edge, since_fall, since_rise);

    // Release the gates once the synchronized reset has asserted
    if (clk_edge == GATES_RELEASE_EDGE) begin
      clk_gates_held = 1'b0;
    end

    // Judge every output once the logic has taken the reset
    // The synchronized reset asserts at edge 4 and the logic takes it at
    // edge 5, so a receiver sees reset values from edge 6.
    if (clk_edge >= KNOWN_FROM) begin
      check_compute_known(moment);
    end

    // Check the closed ports in reset
    closed = since_fall >= PORTS_CLOSED_FROM && (compute_rise == 0 || since_rise <= PORTS_CLOSED_UNTIL);
    if (closed) begin
      check_value("opin_ready", opin_ready, 1'b0, moment);
      check_value("res_valid", res_valid, 1'b0, moment);
      check_value("dqr_ready", dqr_ready, 1'b0, moment);
      check_value("sem_req_valid", sem_req_valid, 1'b0, moment);
      check_value("sem_gnt_ready", sem_gnt_ready, 1'b0, moment);
      closed_samples[phase]++;
    end

    // Check the readies that are high out of reset
    if (compute_rise != 0 && since_rise >= PORTS_OPEN_FROM) begin
      check_value("sem_gnt_ready", sem_gnt_ready, 1'b1, moment);
      check_value("dqr_ready", dqr_ready, 1'b1, moment);
      open_samples[phase]++;
    end

    // Check that no result beat leaves but the deposited one
    if (clk_edge >= KNOWN_FROM && !stale_beat) begin
      check_value("res_valid", res_valid, 1'b0, moment);
      result_samples[phase]++;
    end

    // Check every clk gate open in reset and known after it
    gates_open = since_fall >= GATES_OPEN_FROM && (compute_rise == 0 || since_rise <= GATES_OPEN_UNTIL);
    if (clk_edge >= GATES_OPEN_FROM) begin
      check_clk_gates(gates_open, moment);
      if (gates_open) begin
        gate_samples[phase]++;
      end
    end
  end

  always @(negedge clk) begin
    if (clk_edge >= KNOWN_FROM - 1) begin
      check_compute_known($sformatf("clk falling edge after edge %0d", clk_edge));
    end
  end

  // Judge the AHB-Lite outputs at each rising edge of hclk
  // No access is held in reset here, so hreadyout is high and hresp OKAY
  // throughout, and the one read completes with no wait state.
  always @(posedge hclk) begin
    int since_fall;
    int since_rise;
    string moment;
    bit gates_open;

    hclk_edge++;
    since_fall = hclk_edge - fabric_fall + 1;
    since_rise = (fabric_rise == 0) ? 0 : hclk_edge - fabric_rise + 1;
    moment = $sformatf("hclk edge %0d (reset edge %0d, release edge %0d)", hclk_edge, since_fall, since_rise);

    if (hclk_edge == GATES_RELEASE_EDGE) begin
      hclk_gates_held = 1'b0;
    end

    if (hclk_edge >= KNOWN_FROM) begin
      check_fabric_known(moment);
      check_value("hreadyout", hreadyout, 1'b1, moment);
      check_value("hresp", hresp, 1'b0, moment);
      fabric_samples[phase]++;
    end

    // Check every hclk gate open in reset and known after it
    gates_open = since_fall >= GATES_OPEN_FROM && (fabric_rise == 0 || since_rise <= GATES_OPEN_UNTIL);
    if (hclk_edge >= GATES_OPEN_FROM) begin
      check_hclk_gates(gates_open, moment);
      if (gates_open) begin
        fabric_gate_samples[phase]++;
      end
    end
  end

  always @(negedge hclk) begin
    if (hclk_edge >= KNOWN_FROM - 1) begin
      check_fabric_known($sformatf("hclk falling edge after edge %0d", hclk_edge));
    end
  end

  // Judge the bus at each rising edge of hclk in the capture runs
  // No master addresses the engine but the bench's own reads, which must
  // have no wait state, so from the second edge of the power-up reset
  // hreadyout is high and hresp OKAY at every edge. The rule that an edge
  // breaks depends on hresetn and on whether the block has left reset, and
  // the first edge that breaks each rule is reported.
  int capture_edge = 0;

  always @(posedge hclk) begin
    string rule;
    int rule_index;

    capture_edge++;
    if (capture_on && capture_exit_edge == 0 && hresetn && dut.u_ahb_regs.block_active === 1'b1) begin
      capture_exit_edge = capture_edge;
    end

    if (capture_on && capture_edge >= 2) begin
      if (!hresetn) begin
        rule_index = 0;
        rule = "with hresetn low; a slave in reset keeps hreadyout high and hresp OKAY (AHB-Lite, Reset)";
      end else if (capture_exit_edge == 0) begin
        rule_index = 1;
        rule = "while the register block is in reset with no access held; hreadyout must be high and hresp OKAY (Engine interface, Resets)";
      end else begin
        rule_index = 2;
        rule = "after the register block left reset, with no transfer but reads without wait states; a wait state or ERROR response serves a transfer that no master made";
      end
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        capture_bus_faults++;
        capture_rule_faults[rule_index]++;
        if (capture_rule_faults[rule_index] == 1) begin
          fail($sformatf("hreadyout %b hresp %b at hclk edge %0d %s", hreadyout, hresp, capture_edge, rule));
        end
      end
      if (capture_exit_edge == 0) begin
        capture_reset_samples++;
      end else begin
        capture_after_samples++;
      end
    end
  end

  // Check that no pass begins in the capture runs
  int capture_clk_edge = 0;

  always @(posedge clk) begin
    capture_clk_edge++;
    if (capture_on && capture_clk_edge >= KNOWN_FROM) begin
      if (sem_req_valid !== 1'b0) begin
        capture_request_faults++;
        if (capture_request_faults == 1) begin
          fail($sformatf("sem_req_valid is %b at clk edge %0d although no START was written; no pass starts because of a reset (Engine interface, Resets)",
                         sem_req_valid, capture_clk_edge));
        end
      end
      capture_request_samples++;
    end
  end

  // Drive the resets between clock edges
  task automatic drop_compute_reset();
    rst_n = 1'b0;
    compute_fall = clk_edge + 1;
    compute_rise = 0;
  endtask

  task automatic raise_compute_reset();
    rst_n = 1'b1;
    compute_rise = clk_edge + 1;
  endtask

  task automatic drop_fabric_reset();
    hresetn = 1'b0;
    fabric_fall = hclk_edge + 1;
    fabric_rise = 0;
  endtask

  task automatic raise_fabric_reset();
    hresetn = 1'b1;
    fabric_rise = hclk_edge + 1;
  endtask

  // Count closed gates of one domain
  function automatic int closed_clk_gates();
    int count = 0;
    for (int i = 0; i < CLK_GATES; i++) begin
      if (clk_gate_latch[i] === 1'b0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int closed_hclk_gates();
    int count = 0;
    for (int i = 0; i < HCLK_GATES; i++) begin
      if (hclk_gate_latch[i] === 1'b0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Count unknown bits
  function automatic int unknown_bits(input logic [255:0] value);
    int count = 0;
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Drive one read's address phase
  task automatic read_address(input logic [11:0] address);
    @(posedge hclk);
    #0.3;
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.3;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
  endtask

  // Read one register
  task automatic read_register(input logic [11:0] address);
    read_address(address);
    @(posedge hclk);
    $display("  read 0x%03h: %h, hresp %b", address, hrdata, hresp);
  endtask

  // Read one register in a capture run
  // The value is sampled in the data phase, which must have no wait state.
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string rule);
    read_address(address);
    #1.4;
    $display("  read 0x%03h: %h, hreadyout %b, hresp %b", address, hrdata, hreadyout, hresp);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== expected) begin
      fail($sformatf("read of 0x%03h gives %h with hreadyout %b hresp %b, %h with no wait state and OKAY expected; %s",
                     address, hrdata, hreadyout, hresp, expected, rule));
    end
    capture_reads++;
    @(posedge hclk);
  endtask

  // Require samples in every window
  task automatic require(input string name, input int count);
    if (count == 0) begin
      fail($sformatf("no samples taken for %s", name));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("four-state: %0d clk-domain and %0d hclk-domain clock gates, all closed at start", CLK_GATES, HCLK_GATES);
    $display("four-state: judged outputs opin_ready res_valid res_kind res_last dqr_ready sem_req_valid sem_gnt_ready scan_out hreadyout hresp");
    $display("four-state: data outputs res_data sem_req_seq hrdata are not judged");

    // Run a capture phase alone if one is named
    if ($value$plusargs("capture=%s", capture)) begin
      run_capture();
      $finish;
    end

    // Phase 1: power-up with both resets low
    phase = 1;
    $display("phase 1: power-up, rst_n and hresetn low, inputs idle, readies low");
    #(POWER_UP_RESET_CYCLES * 0.909 + 0.213);
    $display("  release rst_n at %t (clk edge %0d); %0d of %0d clk gates closed", $realtime, clk_edge, closed_clk_gates(), CLK_GATES);
    raise_compute_reset();
    #(POWER_UP_FABRIC_RESET_CYCLES * 2.0 + 0.517 - $realtime);
    $display("  release hresetn at %t (hclk edge %0d)", $realtime, hclk_edge);
    raise_fabric_reset();
    repeat (READY_RAISE_CYCLE) @(posedge clk);
    $display("  raise res_ready and sem_req_ready at clk edge %0d", clk_edge);
    #0.2;
    res_ready = 1'b1;
    sem_req_ready = 1'b1;
    read_register(REG_STATUS);
    repeat (AFTER_RELEASE_CYCLES - READY_RAISE_CYCLE) @(posedge clk);

    // Phase 2: compute reset alone with a result beat held off
    // The beat is deposited in the result register, because a real one
    // needs a whole step. With res_ready low it must not survive the reset.
    phase = 2;
    $display("phase 2: rst_n alone, res_ready low, traffic idle");
    #0.2;
    res_ready = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    stale_beat = 1'b1;
    force dut.u_dq_path.u_result_arbiter.res_valid = 1'b1;
    @(negedge clk);
    release dut.u_dq_path.u_result_arbiter.res_valid;
    repeat (10) @(posedge clk);
    check_value("res_valid", res_valid, 1'b1, "the held-off beat before the reset");
    $display("  held-off beat presented, res_valid %b; %0d of %0d clk gates closed", res_valid, closed_clk_gates(), CLK_GATES);
    if (closed_clk_gates() != CLK_GATES) begin
      fail("not every clk gate is closed before the compute reset");
    end
    #0.377;
    drop_compute_reset();
    $display("  drop rst_n at %t for %0d cycles", $realtime, COMPUTE_PULSE_CYCLES);
    #(COMPUTE_PULSE_CYCLES * 0.909);
    raise_compute_reset();
    wait (clk_edge == compute_fall + PORTS_CLOSED_FROM - 1);
    stale_beat = 1'b0;
    repeat (150) @(posedge clk);
    $display("  raise res_ready at clk edge %0d", clk_edge);
    #0.2;
    res_ready = 1'b1;
    repeat (30) @(posedge clk);

    // Phase 3: fabric reset alone
    phase = 3;
    $display("phase 3: hresetn alone; %0d of %0d hclk gates closed", closed_hclk_gates(), HCLK_GATES);
    @(posedge hclk);
    #0.613;
    drop_fabric_reset();
    $display("  drop hresetn at %t for %0d cycles", $realtime, FABRIC_PULSE_CYCLES);
    #(FABRIC_PULSE_CYCLES * 2.0);
    raise_fabric_reset();
    repeat (60) @(posedge hclk);
    read_register(REG_STATUS);
    repeat (10) @(posedge hclk);

    // Require every window to have been sampled
    for (int p = 1; p <= 3; p++) begin
      require($sformatf("known clk outputs in phase %0d", p), known_samples[p]);
      require($sformatf("hclk outputs in phase %0d", p), fabric_samples[p]);
      require($sformatf("idle result-out in phase %0d", p), result_samples[p]);
    end
    require("closed ports in phase 1", closed_samples[1]);
    require("closed ports in phase 2", closed_samples[2]);
    require("open readies in phase 1", open_samples[1]);
    require("open readies in phase 2", open_samples[2]);
    require("open clk gates in phase 1", gate_samples[1]);
    require("open clk gates in phase 2", gate_samples[2]);
    require("open hclk gates in phase 1", fabric_gate_samples[1]);
    require("open hclk gates in phase 3", fabric_gate_samples[3]);

    for (int p = 1; p <= 3; p++) begin
      $display("phase %0d samples: known %0d, closed ports %0d, open readies %0d, idle result %0d, clk gates open %0d, hclk %0d, hclk gates open %0d; failures %0d",
               p, known_samples[p], closed_samples[p], open_samples[p], result_samples[p], gate_samples[p], fabric_samples[p], fabric_gate_samples[p], phase_failures[p]);
    end

    // Show the unjudged data outputs
    $display("four-state: unknown bits at the end (not judged): res_data %0d, sem_req_seq %0d, hrdata %0d",
             unknown_bits(res_data), unknown_bits(sem_req_seq), unknown_bits(hrdata));

    if (failures == 0) begin
      $display("PASS four-state reset simulation");
    end else begin
      $display("FAIL four-state reset simulation: %0d failures", failures);
    end
    $finish;
  end

  // Power up with the address-phase capture of u_ahb_regs at 1
  // The flops are deposited at time 0, before the first hclk edge, and
  // hready follows hreadyout, so only the capture's own reset can clear
  // them. Phase 4 deposits phase_valid alone, with the rest of the phase
  // unknown. Phase 5 deposits a word write to CTRL with bit 0 of hwdata
  // high, which would start a pass if it were served.
  task automatic run_capture();
    int reset_cycles;
    int fabric_delay_cycles;
    string deposit;

    if (capture == "valid") begin
      phase = 4;
      reset_cycles = 12;
      fabric_delay_cycles = 3;
      deposit = "phase_valid alone";
    end else if (capture == "ctrl_write") begin
      phase = 5;
      reset_cycles = 16;
      fabric_delay_cycles = 4;
      deposit = "word write to CTRL";
    end else begin
      fail($sformatf("unknown capture run %s, valid or ctrl_write expected", capture));
      $display("FAIL four-state power-up capture: %0d failures", failures);
      return;
    end

    // Deposit the capture
    follow_hreadyout = 1'b1;
    capture_on = 1'b1;
    force dut.u_ahb_regs.phase_valid = 1'b1;
    if (phase == 5) begin
      hwdata = 32'h1;
      force dut.u_ahb_regs.phase_write = 1'b1;
      force dut.u_ahb_regs.phase_address = REG_CTRL;
      force dut.u_ahb_regs.phase_size = 3'd2;
    end
    $display("phase %0d: power-up, hready from hreadyout, hsel low, htrans IDLE, hwdata %h; capture deposited at 1 (%s)",
             phase, hwdata, deposit);
    #0.1;
    release dut.u_ahb_regs.phase_valid;
    if (phase == 5) begin
      release dut.u_ahb_regs.phase_write;
      release dut.u_ahb_regs.phase_address;
      release dut.u_ahb_regs.phase_size;
    end
    #0.1;
    $display("  capture at %t: phase_valid %b phase_write %b phase_address %h phase_size %h, hreadyout %b",
             $realtime, dut.u_ahb_regs.phase_valid, dut.u_ahb_regs.phase_write, dut.u_ahb_regs.phase_address,
             dut.u_ahb_regs.phase_size, hreadyout);
    if (dut.u_ahb_regs.phase_valid !== 1'b1) begin
      fail("the deposit of phase_valid did not take, so the run misses its case");
    end
    if (phase == 5 && {dut.u_ahb_regs.phase_write, dut.u_ahb_regs.phase_address, dut.u_ahb_regs.phase_size} !== {1'b1, REG_CTRL, 3'd2}) begin
      fail("the deposit of the CTRL write did not take, so the run misses its case");
    end

    // Release rst_n and then hresetn between edges
    #(reset_cycles * 0.909 + 0.213 - $realtime);
    $display("  release rst_n at %t (clk edge %0d)", $realtime, clk_edge);
    raise_compute_reset();
    #(fabric_delay_cycles * 0.909);
    $display("  release hresetn at %t (hclk edge %0d)", $realtime, hclk_edge);
    raise_fabric_reset();

    // Wait for the register block to leave reset
    for (int edge_count = 0; edge_count < CAPTURE_EXIT_LIMIT && capture_exit_edge == 0; edge_count++) begin
      @(posedge hclk);
    end
    if (capture_exit_edge == 0) begin
      fail($sformatf("the register block did not leave reset within %0d hclk edges after hresetn rose", CAPTURE_EXIT_LIMIT));
    end else begin
      $display("  register block left reset at hclk edge %0d (edge %0d after hresetn rose)", capture_exit_edge,
               capture_exit_edge - fabric_rise + 1);
    end

    // Read ERROR and STATUS, then again after a wait longer than a pass needs to show
    repeat (4) @(posedge hclk);
    read_expect(REG_ERROR, 32'h0, "no transfer was made that could set AHB_ERROR");
    read_expect(REG_STATUS, 32'h0, "no pass starts because of a reset");
    repeat (CAPTURE_WATCH_CYCLES) @(posedge clk);
    read_expect(REG_STATUS, 32'h0, "no pass starts because of a reset");
    read_expect(REG_ERROR, 32'h0, "no transfer was made that could set AHB_ERROR");
    repeat (10) @(posedge hclk);

    // Require every window to have been sampled
    require("known clk outputs", known_samples[phase]);
    require("hclk outputs", fabric_samples[phase]);
    require("idle result-out", result_samples[phase]);
    require("closed ports", closed_samples[phase]);
    require("open readies", open_samples[phase]);
    require("open clk gates", gate_samples[phase]);
    require("open hclk gates", fabric_gate_samples[phase]);
    require("the bus while the register block is in reset", capture_reset_samples);
    require("the bus after the register block left reset", capture_after_samples);
    require("sem_req_valid", capture_request_samples);
    if (capture_reads != 4) begin
      fail($sformatf("%0d of 4 reads made", capture_reads));
    end
    if (capture_bus_faults > 1) begin
      fail($sformatf("%0d hclk edges in all broke the bus rules above (%0d with hresetn low, %0d with the block in reset, %0d after it)",
                     capture_bus_faults, capture_rule_faults[0], capture_rule_faults[1], capture_rule_faults[2]));
    end

    $display("phase %0d samples: known %0d, closed ports %0d, open readies %0d, idle result %0d, clk gates open %0d, hclk %0d, hclk gates open %0d; failures %0d",
             phase, known_samples[phase], closed_samples[phase], open_samples[phase], result_samples[phase], gate_samples[phase],
             fabric_samples[phase], fabric_gate_samples[phase], phase_failures[phase]);
    $display("phase %0d capture: bus judged at %0d edges in reset and %0d after, %0d with a fault; sem_req_valid judged at %0d clk edges, %0d high",
             phase, capture_reset_samples, capture_after_samples, capture_bus_faults, capture_request_samples, capture_request_faults);

    if (failures == 0) begin
      $display("PASS four-state power-up capture, phase %0d", phase);
    end else begin
      $display("FAIL four-state power-up capture, phase %0d: %0d failures", phase, failures);
    end
  endtask

endmodule
