// Compute tile

module fab_tile
  import fab_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  input  logic [31:0]  scale,
  input  logic         in_valid,
  input  logic [2:0]   in_phase,
  input  logic [1:0]   in_acc,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_own_next,
  input  logic         in_quad_next,
  input  logic         in_half_next,
  input  logic [1:0]   in_seg_next,
  input  logic         in_row_half_next,
  input  logic [255:0] bcast_data,
  input  logic [255:0] own_data,
  input  logic [31:0]  preload,
  input  logic [31:0]  row_value,
  input  logic [15:0]  sc_data,
  input  logic         sc_col_we,
  input  logic         sc_row_we,
  input  logic         sc_half,
  input  logic [5:0]   sc_index,
  input  logic         kb_we,
  input  logic         kb_half,
  input  logic [1:0]   kb_key,
  output logic         out_valid,
  output logic [2:0]   out_phase,
  output logic [1:0]   out_acc,
  output logic [127:0] out_data,
  output logic [3:0]   scan_out
);

  // The 256-bit words hold exactly 16 lanes
  if (LANES != 16) begin : g_lanes_check
    $error("fab_tile needs LANES = 16");
  end

  // The stages below are numbered for the tile latency
  if (TILE_LATENCY != 13) begin : g_latency_check
    $error("fab_tile is built for TILE_LATENCY = 13");
  end

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // Reset
  logic reset_n_registered;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_registered <= rst_n;
  end

  assign reset = ~reset_n_registered;

  // Input register clocks
  logic broadcast_clk;
  logic own_clk;
  logic scalar_clk;

  fab_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (in_valid | reset),
    .test_enable(test_mode),
    .gated_clk  (broadcast_clk)
  );

  fab_clock_gate u_own_gate (
    .clk        (clk),
    .enable     (in_valid | kb_we | reset),
    .test_enable(test_mode),
    .gated_clk  (own_clk)
  );

  fab_clock_gate u_scalar_gate (
    .clk        (clk),
    .enable     (in_valid | sc_col_we | sc_row_we | kb_we | reset),
    .test_enable(test_mode),
    .gated_clk  (scalar_clk)
  );

  // Input registers: control
  logic [12:0]      valid;
  logic [12:0][2:0] phase;
  logic [12:0][1:0] accumulator;
  logic [12:0]      first;
  logic [12:0]      last;
  logic             column_write_q;
  logic             row_write_q;
  logic             block_write_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid[0] <= 1'b0;
      phase[0] <= PHASE_S;
      accumulator[0] <= 2'd0;
      first[0] <= 1'b0;
      last[0] <= 1'b0;
      column_write_q <= 1'b0;
      row_write_q <= 1'b0;
      block_write_q <= 1'b0;
    end else begin
      valid[0] <= in_valid;
      phase[0] <= in_phase;
      accumulator[0] <= in_acc;
      first[0] <= in_first;
      last[0] <= in_last;
      column_write_q <= sc_col_we;
      row_write_q <= sc_row_we;
      block_write_q <= kb_we;
    end
  end

  // Input registers: operands
  logic [255:0] broadcast_q;
  logic [255:0] own_q;
  logic [31:0]  scale_q;
  logic [31:0]  preload_q;
  logic [31:0]  row_value_q;
  logic [15:0]  scalar_q;
  logic         scalar_half_q;
  logic [5:0]   scalar_index_q;
  logic         block_half_q;
  logic [1:0]   block_key_q;

  always_ff @(posedge broadcast_clk) begin
    broadcast_q <= bcast_data;
  end

  always_ff @(posedge own_clk) begin
    own_q <= own_data;
  end

  always_ff @(posedge scalar_clk) begin
    scale_q <= scale;
    preload_q <= preload;
    row_value_q <= row_value;
    scalar_q <= sc_data;
    scalar_half_q <= sc_half;
    scalar_index_q <= sc_index;
    block_half_q <= kb_half;
    block_key_q <= kb_key;
  end

  // Control pipeline, one entry per issue
  for (genvar k = 1; k <= 12; k++) begin : g_control
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[k] <= 1'b0;
        phase[k] <= PHASE_S;
        accumulator[k] <= 2'd0;
        first[k] <= 1'b0;
        last[k] <= 1'b0;
      end else begin
        valid[k] <= valid[k-1];
        phase[k] <= phase[k-1];
        accumulator[k] <= accumulator[k-1];
        first[k] <= first[k-1];
        last[k] <= last[k-1];
      end
    end
  end

  // Decode the phase at each stage
  logic [12:0] quads;
  logic [12:0] row_phase;
  logic [12:0] score;
  logic [12:0] gradient;
  logic [12:0] column_phase;
  logic [12:0] valid_last;

  for (genvar k = 0; k <= 12; k++) begin : g_decode
    assign quads[k] = phase[k] == PHASE_DQ;
    assign score[k] = phase[k] == PHASE_S;
    assign gradient[k] = phase[k] == PHASE_DP;
    assign row_phase[k] = score[k] | gradient[k];
    assign column_phase[k] = (phase[k] == PHASE_DV) | (phase[k] == PHASE_DK);
    assign valid_last[k] = valid[k] & last[k];
  end

  // Buffers, written from the input registers
  logic [1:0][63:0][15:0] column;
  logic [1:0][3:0][15:0]  row;

  fab_tile_column_buffer u_column_buffer (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset       (reset),
    .scalar_write(column_write_q),
    .scalar_half (scalar_half_q),
    .scalar_index(scalar_index_q),
    .scalar_value(scalar_q),
    .block_write (block_write_q),
    .block_half  (block_half_q),
    .block_key   (block_key_q),
    .block_value (own_q),
    .column      (column)
  );

  fab_tile_row_buffer u_row_buffer (
    .clk      (clk),
    .test_mode(test_mode),
    .reset    (reset),
    .write    (row_write_q),
    .half     (scalar_half_q),
    .key      (scalar_index_q[1:0]),
    .value    (scalar_q),
    .row      (row)
  );

  // Select registers
  // The top sends the operand selects one cycle ahead of their issue. They
  // are registered here, and the decode below has a whole cycle to reach
  // every lane's select registers, which take it with the issue.
  logic       select_own;
  logic       select_quad;
  logic       select_half;
  logic [1:0] select_seg;
  logic       select_row_half;

  always_ff @(posedge clk) begin
    select_own <= in_own_next;
    select_quad <= in_quad_next;
    select_half <= in_half_next;
    select_seg <= in_seg_next;
    select_row_half <= in_row_half_next;
  end

  // Decode each lane's operand sources ahead of the lane select registers,
  // so that these drive the lane multiplexers directly
  logic        column_source;
  logic [2:0]  source_a;
  logic [16:0] source_b;

  assign column_source = ~select_own & ~select_quad;

  // Source a: 0 broadcast, 1 and 2 dS row half 0 and 1
  assign source_a[0] = ~select_quad;
  assign source_a[1] = select_quad & ~select_row_half;
  assign source_a[2] = select_quad & select_row_half;

  // Source b: {quad, half, segment} for a column entry, 16 for the own word
  for (genvar c = 0; c < 16; c++) begin : g_source
    localparam logic [3:0] CODE = 4'(c);

    assign source_b[c] = (CODE[3] ? select_quad : column_source) & (select_half == CODE[2]) & (select_seg == CODE[1:0]);
  end

  assign source_b[16] = select_own;

  // Lane operands
  logic [15:0][15:0] operand_a;
  logic [15:0][15:0] operand_b;

  for (genvar l = 0; l < 16; l++) begin : g_lane
    localparam logic [3:0] LANE = 4'(l);

    logic [15:0][15:0] candidate;

    // Wire entry 16 segment + lane, then entry 16 key + 4 segment + quad
    for (genvar c = 0; c < 16; c++) begin : g_candidate
      localparam logic [3:0] CODE = 4'(c);

      if (CODE[3]) begin : g_quad
        assign candidate[c] = column[CODE[2]][{LANE[1:0], CODE[1:0], LANE[3:2]}];
      end else begin : g_column
        assign candidate[c] = column[CODE[2]][{CODE[1:0], LANE}];
      end
    end

    fab_tile_lane_select u_lane_select (
      .clk      (broadcast_clk),
      .source_a (source_a),
      .source_b (source_b),
      .broadcast(broadcast_q[16*l +: 16]),
      .own      (own_q[16*l +: 16]),
      .row      ({row[1][LANE[1:0]], row[0][LANE[1:0]]}),
      .column   (candidate),
      .operand_a(operand_a[l]),
      .operand_b(operand_b[l])
    );
  end

  // Dot path, stages 1 to 5
  logic [5:1]        dot_enable;
  logic [5:3]        quad_enable;
  logic [3:0][31:0]  group_5;

  for (genvar k = 1; k <= 5; k++) begin : g_dot_enable
    assign dot_enable[k] = valid[k-1] | reset;
  end

  for (genvar k = 3; k <= 5; k++) begin : g_quad_enable
    assign quad_enable[k] = (valid[k-1] & quads[k-1]) | reset;
  end

  fab_tile_dot #(.LANES(LANES)) u_dot (
    .clk         (clk),
    .test_mode   (test_mode),
    .stage_enable(dot_enable),
    .quad_enable (quad_enable),
    .operand_a   (operand_a),
    .operand_b   (operand_b),
    .split_1     (quads[1]),
    .split_2     (quads[2]),
    .group_result(group_5)
  );

  // Row values, preload and P, carried with their issue
  logic [11:1] side_enable;
  logic [31:0] side_value_4;
  logic [31:0] row_value_9;
  logic [15:0] probability_11;

  for (genvar k = 1; k <= 11; k++) begin : g_side_enable
    if (k <= 4) begin : g_start
      assign side_enable[k] = (valid[k-1] & ~quads[k-1] & (first[k-1] | last[k-1])) | reset;
    end else if (k <= 9) begin : g_row
      assign side_enable[k] = (valid_last[k-1] & row_phase[k-1]) | reset;
    end else begin : g_scalar
      assign side_enable[k] = (valid_last[k-1] & gradient[k-1]) | reset;
    end
  end

  fab_tile_side_pipe u_side_pipe (
    .clk         (clk),
    .test_mode   (test_mode),
    .stage_enable(side_enable),
    .value_0     (column_phase[0] ? preload_q : row_value_q),
    .scalar_0    (scalar_q),
    .value_4     (side_value_4),
    .value_9     (row_value_9),
    .scalar_11   (probability_11)
  );

  // Accumulator, stages 6 and 7
  logic [31:0] sum_7;

  fab_tile_accumulator u_accumulator (
    .clk            (clk),
    .test_mode      (test_mode),
    .operand_enable ((valid[4] & ~quads[4]) | reset),
    .adder_enable   ((valid[5] & ~quads[5]) | (valid[6] & ~quads[6]) | reset),
    .feedback_enable((valid[7] & ~quads[7]) | reset),
    .first_4        (first[4]),
    .start_4        (column_phase[4] ? side_value_4 : 32'd0),
    .group_5        (group_5[0]),
    .sum_7          (sum_7)
  );

  // Softmax-gradient unit, stages 8 to 13
  logic [15:0] probability_13;
  logic [15:0] gradient_13;

  fab_tile_softmax u_softmax (
    .clk               (clk),
    .test_mode         (test_mode),
    .factor_enable     ((valid_last[6] & row_phase[6]) | reset),
    .multiply_enable   ((valid_last[7] & row_phase[7]) | (valid_last[8] & row_phase[8]) | reset),
    .add_enable        ((valid_last[9] & row_phase[9]) | (valid_last[10] & row_phase[10]) | reset),
    .probability_enable((valid_last[11] & score[11]) | reset),
    .gradient_enable   ((valid_last[11] & gradient[11]) | reset),
    .score_6           (score[6]),
    .sum_7             (sum_7),
    .scale             (scale_q),
    .row_value_9       (row_value_9),
    .probability_11    (probability_11),
    .probability_13    (probability_13),
    .gradient_13       (gradient_13)
  );

  // dQ groups and dV or dK sums, delayed to stage 12
  logic [12:6]  wide_enable;
  logic [12:8]  narrow_enable;
  logic [127:0] result_12;

  for (genvar k = 6; k <= 12; k++) begin : g_wide_enable
    assign wide_enable[k] = (valid[k-1] & quads[k-1]) | reset;
  end

  for (genvar k = 8; k <= 12; k++) begin : g_narrow_enable
    assign narrow_enable[k] = (valid[k-1] & quads[k-1]) | (valid_last[k-1] & column_phase[k-1]) | reset;
  end

  fab_tile_result_delay u_result_delay (
    .clk          (clk),
    .test_mode    (test_mode),
    .wide_enable  (wide_enable),
    .narrow_enable(narrow_enable),
    .quads_7      (quads[7]),
    .quads_5      (group_5),
    .sum_7        (sum_7),
    .result_12    (result_12)
  );

  // Output data by phase
  logic [127:0] data_13;

  always_comb begin
    case (phase[12])
      PHASE_S: data_13 = {112'd0, probability_13};
      PHASE_DP: data_13 = {112'd0, gradient_13};
      PHASE_DV: data_13 = {96'd0, result_12[31:0]};
      PHASE_DK: data_13 = {96'd0, result_12[31:0]};
      default: data_13 = result_12;
    endcase
  end

  // Output registers
  logic output_clk;

  fab_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (valid_last[12] | reset),
    .test_enable(test_mode),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_last[12];
    end
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      out_phase <= PHASE_S;
      out_acc <= 2'd0;
    end else begin
      out_phase <= phase[12];
      out_acc <= accumulator[12];
    end
  end

  always_ff @(posedge output_clk) begin
    out_data <= data_13;
  end

  // The assertions judge the tile only once a reset has reached it. The flag
  // feeds nothing but the assertions.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Every issue finds the selects of its own phase in the select registers
  a_selects_phase: assert property (@(posedge clk) disable iff (reset || !checks_on) (!in_valid || ((select_own == ((in_phase == PHASE_S) | (in_phase == PHASE_DP))) && (select_quad == (in_phase == PHASE_DQ)))));

endmodule
