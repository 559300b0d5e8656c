// Pass control

module fab_pass_ctrl (
  input  logic clk,
  input  logic logic_rst_n,
  input  logic test_mode,

  // Fabric side, asynchronous
  input  logic start_request,
  input  logic fabric_port_enable,
  input  logic [5:0] reg_query_blocks,
  input  logic [7:0] reg_key_blocks,
  input  logic [7:0] reg_key_base,
  input  logic [31:0] reg_scale,

  // Pass
  output logic pass_start,
  output logic [5:0] cfg_query_blocks,
  output logic [7:0] cfg_key_blocks,
  output logic [7:0] cfg_key_base,
  output logic [31:0] cfg_scale,
  input  logic seq_done,
  input  logic merge_idle,
  input  logic acc_last_held,

  // Events
  input  logic step_done,
  input  logic grant_error,
  input  logic return_error,
  input  logic operand_error,

  // Toward the fabric side
  output logic start_ack,
  output logic pass_active,
  output logic fabric_enable_echo,
  output logic step_toggle,
  output logic grant_error_toggle,
  output logic return_error_toggle,
  output logic operand_error_toggle
);

  logic request_sync;
  logic fabric_enable_sync;
  logic armed;
  logic capture;
  logic config_clk;

  // Error pacing
  localparam int PACE_CYCLES = 4;
  localparam int WAIT_WIDTH = $clog2(PACE_CYCLES);

  logic [2:0] error_event;
  logic [2:0] error_toggle;
  logic [2:0] error_pending;
  logic [2:0][WAIT_WIDTH-1:0] error_wait;

  // Synchronizers
  fab_sync u_sync_request (
    .clk(clk),
    .async_in(start_request),
    .sync_out(request_sync)
  );

  fab_sync u_sync_fabric_enable (
    .clk(clk),
    .async_in(fabric_port_enable),
    .sync_out(fabric_enable_sync)
  );

  // Capture a new request
  // A request counts only once it has been seen low while the fabric side
  // was out of reset, so a reset of either side never starts a pass. A
  // request that arrives during a pass waits for that pass to end.
  assign capture = request_sync & armed & fabric_enable_sync & !pass_active;

  // Handshake and pass state
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      armed <= 1'b0;
      start_ack <= 1'b0;
      pass_start <= 1'b0;
      pass_active <= 1'b0;
      fabric_enable_echo <= 1'b0;
    end else begin
      // Arm on a low request
      if (capture || !fabric_enable_sync) begin
        armed <= 1'b0;
      end else if (!request_sync) begin
        armed <= 1'b1;
      end

      // Hold the acknowledge until the request falls
      if (capture) begin
        start_ack <= 1'b1;
      end else if (!request_sync) begin
        start_ack <= 1'b0;
      end

      pass_start <= capture;

      // End the pass once its last result beat has left on result-out
      // The done level of the previous pass is still up in the cycle of
      // pass_start, so it is ignored there.
      if (capture) begin
        pass_active <= 1'b1;
      end else if (!pass_start && seq_done && merge_idle && !acc_last_held) begin
        pass_active <= 1'b0;
      end

      // Return the fabric state one cycle after any capture it allowed
      fabric_enable_echo <= fabric_enable_sync;
    end
  end

  // Configuration capture
  fab_clock_gate u_gate_config (
    .clk(clk),
    .enable(capture | !logic_rst_n),
    .test_enable(test_mode),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!logic_rst_n) begin
      cfg_query_blocks <= '0;
      cfg_key_blocks <= '0;
      cfg_key_base <= '0;
      cfg_scale <= '0;
    end else begin
      cfg_query_blocks <= reg_query_blocks;
      cfg_key_blocks <= reg_key_blocks;
      cfg_key_base <= reg_key_base;
      cfg_scale <= reg_scale;
    end
  end

  // Turn step pulses into a toggle
  // Steps are 5,120 cycles apart, so the fabric side sees every flip.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      step_toggle <= 1'b0;
    end else begin
      step_toggle <= step_toggle ^ step_done;
    end
  end

  // Pace the error toggles
  // Two flips closer than an hclk period can cancel before the fabric side
  // samples them. A flip therefore waits until the previous one is
  // PACE_CYCLES old (3.6 ns), and the events of that wait make one flip.
  // The wait stays below two hclk periods, which is the least time a flip
  // takes to reach ERROR, so an event after a clear is never held back.
  assign error_event = {operand_error, return_error, grant_error};

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      error_toggle <= '0;
      error_pending <= '0;
      error_wait <= '0;
    end else begin
      for (int kind = 0; kind < 3; kind++) begin
        if (error_wait[kind] != '0) begin
          error_wait[kind] <= error_wait[kind] - 1'b1;
          error_pending[kind] <= error_pending[kind] | error_event[kind];
        end else if (error_pending[kind] || error_event[kind]) begin
          error_toggle[kind] <= !error_toggle[kind];
          error_wait[kind] <= WAIT_WIDTH'(PACE_CYCLES - 1);
          error_pending[kind] <= 1'b0;
        end
      end
    end
  end

  assign grant_error_toggle = error_toggle[0];
  assign return_error_toggle = error_toggle[1];
  assign operand_error_toggle = error_toggle[2];

endmodule
