// AHB-Lite registers

module fab_ahb_regs (
  input  logic hclk,
  // The raw fabric reset, for the address-phase capture and the ERROR response alone
  input  logic hresetn,
  input  logic logic_rst_n,
  input  logic port_enable,
  input  logic test_mode,

  // AHB-Lite slave
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,

  // Toward the compute side
  output logic start_request,
  output logic [5:0] reg_query_blocks,
  output logic [7:0] reg_key_blocks,
  output logic [7:0] reg_key_base,
  output logic [31:0] reg_scale,

  // Compute side, asynchronous
  input  logic start_ack,
  input  logic pass_active,
  input  logic compute_port_enable,
  input  logic fabric_enable_echo,
  input  logic step_toggle,
  input  logic grant_error_toggle,
  input  logic return_error_toggle,
  input  logic operand_error_toggle
);

  // Word offsets
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_ERROR = 10'd3;
  localparam logic [9:0] WORD_QUERY_BLOCKS = 10'd4;
  localparam logic [9:0] WORD_KEY_BLOCKS = 10'd5;
  localparam logic [9:0] WORD_KEY_BASE = 10'd6;
  localparam logic [9:0] WORD_SCALE = 10'd7;
  localparam logic [9:0] WORD_STEPS = 10'd8;

  localparam logic [31:0] ID_VALUE = {24'h464142, 8'(fab_pkg::LANES)};

  // Transfer types
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // Link states
  localparam logic [1:0] LINK_WAIT_LOW = 2'd0;
  localparam logic [1:0] LINK_WAIT_HIGH = 2'd1;
  localparam logic [1:0] LINK_DONE = 2'd2;

  // Pass states
  localparam logic [1:0] PASS_IDLE = 2'd0;
  localparam logic [1:0] PASS_REQUEST = 2'd1;
  localparam logic [1:0] PASS_RUN = 2'd2;

  logic ack_sync;
  logic active_sync;
  logic compute_enable_sync;
  logic echo_sync;
  logic [3:0] event_sync;
  logic [3:0] event_previous;
  logic [3:0] event_seen;

  logic compute_reset;
  logic running;
  logic busy;
  logic refused;
  logic [1:0] link_state;
  logic block_active;
  logic config_clear;
  logic [1:0] pass_state;
  logic orphan_seen;
  logic done;
  logic aborted;
  logic [3:0] error_bits;
  logic [15:0] steps;

  logic phase_valid;
  logic phase_write;
  logic [11:0] phase_address;
  logic [2:0] phase_size;
  logic error_second;

  logic [9:0] word;
  logic target_ctrl;
  logic target_config;
  logic error_condition;
  logic access;
  logic error_first;
  logic access_ok;
  logic write_ok;
  logic read_ok;
  logic start_accept;
  logic [31:0] read_data;

  logic write_query_blocks;
  logic write_key_blocks;
  logic write_key_base;
  logic write_scale;
  logic query_blocks_clk;
  logic key_blocks_clk;
  logic key_base_clk;
  logic scale_clk;

  // Synchronizers
  fab_sync u_sync_ack (
    .clk(hclk),
    .async_in(start_ack),
    .sync_out(ack_sync)
  );

  fab_sync u_sync_active (
    .clk(hclk),
    .async_in(pass_active),
    .sync_out(active_sync)
  );

  fab_sync u_sync_compute_enable (
    .clk(hclk),
    .async_in(compute_port_enable),
    .sync_out(compute_enable_sync)
  );

  fab_sync u_sync_echo (
    .clk(hclk),
    .async_in(fabric_enable_echo),
    .sync_out(echo_sync)
  );

  fab_sync #(
    .WIDTH(4)
  ) u_sync_events (
    .clk(hclk),
    .async_in({operand_error_toggle, return_error_toggle, grant_error_toggle, step_toggle}),
    .sync_out(event_sync)
  );

  // Compute side state
  assign compute_reset = !compute_enable_sync;
  assign running = ack_sync | active_sync;
  assign busy = ((pass_state != PASS_IDLE) | running) & !compute_reset;
  assign refused = busy | compute_reset;

  // Wait for the compute side to see this side's reset
  // A request that the compute side took just before this side's reset may
  // still be on its way back. The echo falls only after any such capture,
  // so once it has been low and high again the running state is current.
  always_ff @(posedge hclk) begin
    if (!port_enable) begin
      if (echo_sync) begin
        link_state <= LINK_WAIT_LOW;
      end else begin
        link_state <= LINK_WAIT_HIGH;
      end
    end else if (compute_reset) begin
      link_state <= LINK_DONE;
    end else if (link_state == LINK_WAIT_LOW && !echo_sync) begin
      link_state <= LINK_WAIT_HIGH;
    end else if (link_state == LINK_WAIT_HIGH && echo_sync) begin
      link_state <= LINK_DONE;
    end
  end

  assign block_active = port_enable & (link_state == LINK_DONE);

  // Clear the configuration once the compute side has seen the reset
  // Until then the compute side may still take a request that was raised
  // before the reset, and it reads these registers when it does.
  assign config_clear = (link_state != LINK_DONE) & (!echo_sync | compute_reset);

  // Capture the address phase
  // The valid flag clears at every edge at which the raw hresetn is low,
  // when no master can have an address phase in progress. It does not wait
  // for the block's own reset, which ends several edges after hresetn rises,
  // so an address phase that completes after hresetn rises is kept and
  // served once the block leaves reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else if (hready) begin
      phase_valid <= hsel && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
    end
  end

  // Keep the rest of the phase, which matters only while the flag is set
  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_write <= hwrite;
      phase_address <= haddr;
      phase_size <= hsize;
    end
  end

  // Decode the data phase
  assign word = phase_address[11:2];
  assign target_ctrl = word == WORD_CTRL;
  assign target_config = word == WORD_QUERY_BLOCKS || word == WORD_KEY_BLOCKS || word == WORD_KEY_BASE || word == WORD_SCALE;

  // Check size, alignment, address and state
  // A write to CTRL is refused whatever its data, because the response
  // must not wait for hwdata.
  always_comb begin
    error_condition = 1'b0;
    if (phase_size != 3'd2) begin
      error_condition = 1'b1;
    end
    if (phase_address[1:0] != 2'd0) begin
      error_condition = 1'b1;
    end
    if (word > WORD_STEPS) begin
      error_condition = 1'b1;
    end
    if (phase_write && (target_ctrl || target_config) && refused) begin
      error_condition = 1'b1;
    end
  end

  assign access = phase_valid & block_active & !error_second;
  assign error_first = access & error_condition;
  assign access_ok = access & !error_condition;
  assign write_ok = access_ok & phase_write;
  assign read_ok = access_ok & !phase_write;
  assign start_accept = write_ok & target_ctrl & hwdata[0];

  // Respond
  // Hold a captured access while the block is in reset, and finish an
  // ERROR response that has begun.
  assign hreadyout = error_second | !(phase_valid & (!block_active | error_condition));
  assign hresp = error_second | error_first;
  assign hrdata = read_ok ? read_data : '0;

  // Clear the second ERROR cycle on the raw reset as well, so that hresp is
  // OKAY from the second edge at which hresetn is low.
  always_ff @(posedge hclk) begin
    if (!hresetn || !logic_rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // Read
  always_comb begin
    read_data = '0;
    case (word)
      WORD_ID: read_data = ID_VALUE;
      WORD_STATUS: read_data = {28'd0, compute_reset, aborted, done, busy};
      WORD_ERROR: read_data = {28'd0, error_bits};
      WORD_QUERY_BLOCKS: read_data = {26'd0, reg_query_blocks};
      WORD_KEY_BLOCKS: read_data = {24'd0, reg_key_blocks};
      WORD_KEY_BASE: read_data = {24'd0, reg_key_base};
      WORD_SCALE: read_data = reg_scale;
      WORD_STEPS: read_data = {16'd0, steps};
      default: read_data = '0;
    endcase
  end

  // Pass handshake
  always_ff @(posedge hclk) begin
    if (!logic_rst_n) begin
      pass_state <= PASS_IDLE;
      start_request <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      orphan_seen <= 1'b0;
    end else begin
      case (pass_state)
        PASS_IDLE: begin
          if (start_accept) begin
            pass_state <= PASS_REQUEST;
            start_request <= 1'b1;
            done <= 1'b0;
            aborted <= 1'b0;
          end
        end
        PASS_REQUEST: begin
          if (compute_reset) begin
            pass_state <= PASS_IDLE;
            start_request <= 1'b0;
            aborted <= 1'b1;
          end else if (ack_sync) begin
            pass_state <= PASS_RUN;
            start_request <= 1'b0;
          end
        end
        PASS_RUN: begin
          if (compute_reset) begin
            pass_state <= PASS_IDLE;
            aborted <= 1'b1;
          end else if (!running) begin
            pass_state <= PASS_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          pass_state <= PASS_IDLE;
          start_request <= 1'b0;
        end
      endcase

      // Abort a pass whose START was lost with this side's reset
      // Such a pass never sets DONE, but a compute reset still aborts it.
      orphan_seen <= pass_state == PASS_IDLE && running;
      if (orphan_seen && compute_reset) begin
        aborted <= 1'b1;
      end
    end
  end

  // Detect compute events
  // The toggles return to zero in a compute reset, which is not an event.
  always_ff @(posedge hclk) begin
    event_previous <= event_sync;
  end

  assign event_seen = (event_sync ^ event_previous) & {4{!compute_reset}};

  // Count steps
  always_ff @(posedge hclk) begin
    if (!logic_rst_n) begin
      steps <= '0;
    end else if (start_accept) begin
      steps <= '0;
    end else if (event_seen[0]) begin
      steps <= steps + 16'd1;
    end
  end

  // Set and clear error bits
  always_ff @(posedge hclk) begin
    if (!logic_rst_n) begin
      error_bits <= '0;
    end else begin
      if (write_ok && word == WORD_ERROR) begin
        error_bits <= (error_bits & ~hwdata[3:0]) | {event_seen[3:1], error_first};
      end else begin
        error_bits <= error_bits | {event_seen[3:1], error_first};
      end
    end
  end

  // Configuration registers
  assign write_query_blocks = write_ok & (word == WORD_QUERY_BLOCKS);
  assign write_key_blocks = write_ok & (word == WORD_KEY_BLOCKS);
  assign write_key_base = write_ok & (word == WORD_KEY_BASE);
  assign write_scale = write_ok & (word == WORD_SCALE);

  fab_clock_gate u_gate_query_blocks (
    .clk(hclk),
    .enable(write_query_blocks | config_clear),
    .test_enable(test_mode),
    .gated_clk(query_blocks_clk)
  );

  fab_clock_gate u_gate_key_blocks (
    .clk(hclk),
    .enable(write_key_blocks | config_clear),
    .test_enable(test_mode),
    .gated_clk(key_blocks_clk)
  );

  fab_clock_gate u_gate_key_base (
    .clk(hclk),
    .enable(write_key_base | config_clear),
    .test_enable(test_mode),
    .gated_clk(key_base_clk)
  );

  fab_clock_gate u_gate_scale (
    .clk(hclk),
    .enable(write_scale | config_clear),
    .test_enable(test_mode),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge query_blocks_clk) begin
    if (config_clear) begin
      reg_query_blocks <= '0;
    end else begin
      reg_query_blocks <= hwdata[5:0];
    end
  end

  always_ff @(posedge key_blocks_clk) begin
    if (config_clear) begin
      reg_key_blocks <= '0;
    end else begin
      reg_key_blocks <= hwdata[7:0];
    end
  end

  always_ff @(posedge key_base_clk) begin
    if (config_clear) begin
      reg_key_base <= '0;
    end else begin
      reg_key_base <= hwdata[7:0];
    end
  end

  always_ff @(posedge scale_clk) begin
    if (config_clear) begin
      reg_scale <= '0;
    end else begin
      reg_scale <= hwdata;
    end
  end

endmodule
