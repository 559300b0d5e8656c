// dQ merge tree

module fab_merge_tree (
  input  logic          clk,
  input  logic          rst_n,
  // rst_n one cycle ahead: the reset copy's own stage ahead of it
  input  logic          rst_ahead_n,
  input  logic          test_mode,
  input  logic          in_valid,
  input  logic          in_valid_next,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  output logic [127:0]  out_data,

  // Running-dQ merge on the final adders
  input  logic          merge_select,
  input  logic          merge_enable,
  input  logic          merge_busy,
  input  logic [127:0]  merge_running,
  input  logic [127:0]  merge_partial,
  output logic          merge_mode
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // Every adder takes four stages, with a register after the operand order: the pair adders' inputs
  // leave the tiles late in the cycle, and the quad and final adders' come from the pair adders, a
  // carry register or the merge's operand registers some way off. The quad sums pass one carry
  // register on their way to the final adders, which lie a tile column or more away.
  localparam int PAIR_LATENCY = 4;
  localparam int ADD_LATENCY = 4;
  localparam int DEPTH = PAIR_LATENCY + 2 * ADD_LATENCY + 1;
  localparam int FINAL_INPUT = DEPTH - ADD_LATENCY;

  // Clock gates: one for each pair adder column, one for each quad adder and its carry register, one
  // for the final adders
  localparam int GATE_QUAD = 4;
  localparam int GATE_FINAL = 6;
  localparam int GATES = 7;

  logic [DEPTH:0]     valid_pipe;
  logic               tree_busy;
  logic               tree_enable_q;
  logic               tree_enable;
  logic [GATES-1:0]   gate_enable;
  logic [3:0]         pair_clk;
  logic [1:0]         quad_clk;
  logic               mode_next;
  logic               final_enable;
  logic               final_clk;

  // Track results through the tree
  // Entry 0 is high with a result on in_data. It is loaded from the sequencer's announcement a cycle
  // ahead, and the adders' enable is registered from the same terms, so that no tile output pin
  // drives the gates, which the clock tree clones along the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      tree_enable_q <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-1:0], in_valid_next};
      tree_enable_q <= in_valid_next | (|valid_pipe[DEPTH-2:0]);
    end
  end

  assign out_valid = valid_pipe[DEPTH];
  assign tree_busy = |valid_pipe;

  // Clock the adders only while a result is inside, or in reset
  assign tree_enable = tree_enable_q | !rst_n;

  // Each gate takes the enable from a register copy of its own, which equals tree_enable in every
  // cycle: rst_n one cycle ahead stands for the reset term. With one enable for all gates, the copies
  // of a gate that the clock tree splits along the spine took it from the reset copy and tree_enable_q
  // at the west end, 600 um away (-153.3 ps into a gate copy on run engine-25's global-route
  // parasitics).
  logic pipe_busy;

  assign pipe_busy = |valid_pipe[DEPTH-2:0];

  for (genvar g = 0; g < GATES; g++) begin : g_enable
    fab_merge_enable u_copy (
      .clk           (clk),
      .rst_n         (rst_n),
      .rst_ahead_n   (rst_ahead_n),
      .in_valid_next (in_valid_next),
      .pipe_busy     (pipe_busy),
      .enable        (gate_enable[g])
    );
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_gate
    fab_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[pair]),
      .test_enable (test_mode),
      .gated_clk   (pair_clk[pair])
    );
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad_gate
    fab_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[GATE_QUAD + quad]),
      .test_enable (test_mode),
      .gated_clk   (quad_clk[quad])
    );
  end

  // Switch the final adders only while the tree is empty
  assign mode_next = rst_n & (tree_busy ? merge_mode : merge_select);

  (* keep = "true" *)
  always_ff @(posedge clk) begin
    merge_mode <= mode_next;
  end

  // Step the final adders with the merge while it owns them
  assign final_enable = gate_enable[GATE_FINAL] | (merge_mode & merge_enable);

  fab_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_enable),
    .test_enable (test_mode),
    .gated_clk   (final_clk)
  );

  // Sum ((t0 + t1) + (t2 + t3)) + ((t4 + t5) + (t6 + t7)) per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] tile_value [8];
    logic [31:0] pair_sum [4];
    logic [31:0] quad_sum [2];
    logic [1:0][31:0] quad_carry;
    logic [3:0]  select_running;
    logic [3:0]  select_partial;
    logic [31:0] final_a;
    logic [31:0] final_b;

    for (genvar tile = 0; tile < 8; tile++) begin : g_tile
      assign tile_value[tile] = in_data[128*tile+32*lane +: 32];
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      fab_fp32_add #(.STAGES(PAIR_LATENCY)) u_add (
        .clk (pair_clk[pair]),
        .a   (tile_value[2*pair]),
        .b   (tile_value[2*pair+1]),
        .sum (pair_sum[pair])
      );
    end

    for (genvar quad = 0; quad < 2; quad++) begin : g_quad
      fab_fp32_add #(.STAGES(ADD_LATENCY)) u_add (
        .clk (quad_clk[quad]),
        .a   (pair_sum[2*quad]),
        .b   (pair_sum[2*quad+1]),
        .sum (quad_sum[quad])
      );
    end

    // Carry the quad sums to the final adder
    for (genvar quad = 0; quad < 2; quad++) begin : g_quad_carry
      always_ff @(posedge quad_clk[quad]) begin
        quad_carry[quad] <= quad_sum[quad];
      end
    end

    // Copy the mode per lane, operand and byte, kept apart through synthesis
    // The select sits in front of the adder's first stage, so each copy drives 8 bits only.
    for (genvar part = 0; part < 4; part++) begin : g_part
      (* keep = "true" *)
      always_ff @(posedge clk) begin
        select_running[part] <= mode_next;
      end

      (* keep = "true" *)
      always_ff @(posedge clk) begin
        select_partial[part] <= mode_next;
      end

      // Select running + partial or the two quad sums
      assign final_a[8*part +: 8] = select_running[part] ? merge_running[32*lane+8*part +: 8] : quad_carry[0][8*part +: 8];
      assign final_b[8*part +: 8] = select_partial[part] ? merge_partial[32*lane+8*part +: 8] : quad_carry[1][8*part +: 8];
    end

    fab_fp32_add #(.STAGES(ADD_LATENCY)) u_add_final (
      .clk (final_clk),
      .a   (final_a),
      .b   (final_b),
      .sum (out_data[32*lane +: 32])
    );

    // Check that every copy follows the mode
    a_select_copy: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) select_running == {4{merge_mode}} && select_partial == {4{merge_mode}});
  end

  // Check the announcement against tile 0's output and the enable against the results inside
  a_valid_next: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) valid_pipe[0] == in_valid);
  a_gate_enable: assert property (@(posedge clk) disable iff (!checks_on) gate_enable == {GATES{tree_enable}});
  a_tree_enable: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) tree_enable_q == (in_valid | (|valid_pipe[DEPTH-1:1])));

  // Check that a tree result and a merge beat never share the final adders
  a_final_shared: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !((|valid_pipe[DEPTH:FINAL_INPUT]) && merge_busy));
  a_tree_mode: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(valid_pipe[FINAL_INPUT] && merge_mode));

endmodule
