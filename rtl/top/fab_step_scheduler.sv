// Step scheduler

module fab_step_scheduler (
  input  logic       clk,
  input  logic       rst_n,

  // Pass control
  input  logic       pass_start,
  input  logic [5:0] cfg_query_blocks,
  input  logic [7:0] cfg_key_blocks,
  input  logic [7:0] cfg_key_base,
  output logic       seq_done,
  output logic       step_done,

  // Buffers
  input  logic [1:0] qbuf_full,
  input  logic [1:0] kbuf_full,
  output logic       qbuf_release,
  output logic       qbuf_release_index,
  output logic       kbuf_release,
  output logic       kbuf_release_index,

  // Phase holds
  input  logic       dq_stage_free,
  input  logic       dv_owed,
  input  logic       dk_owed,

  // dQ phase
  output logic       dq_phase_start,
  output logic [5:0] dq_query_block,
  output logic [7:0] dq_key_index,
  output logic [7:0] dq_key_number,

  // Slot, four cycles before its issue
  output logic       slot_valid,
  output logic [2:0] slot_phase,
  output logic [9:0] slot_index,
  output logic       slot_qbuf,

  // Slot, three cycles before its issue
  output logic       fetch_valid,
  output logic [2:0] fetch_phase,
  output logic [9:0] fetch_index,
  output logic       fetch_qbuf,
  output logic       fetch_khalf,
  output logic       fetch_first,

  // Tile operand selects, one cycle before their issue
  output logic       tile_in_own_next,
  output logic       tile_in_quad_next,
  output logic       tile_in_half_next,
  output logic [1:0] tile_in_seg_next,
  output logic       tile_in_row_half_next,

  // Tile control
  output logic       tile_in_valid,
  output logic [2:0] tile_in_phase,
  output logic [1:0] tile_in_acc,
  output logic       tile_in_first,
  output logic       tile_in_last,
  output logic       tile_sc_col_we,
  output logic       tile_sc_row_we,
  output logic       tile_sc_half,
  output logic [5:0] tile_sc_index,
  output logic       tile_kb_we,
  output logic       tile_kb_half,
  output logic [1:0] tile_kb_key,

  // Last dK issue of a key block
  output logic       issue_block_end
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  import fab_pkg::*;

  // Pass state
  logic       running;
  logic       all_issued;
  logic [2:0] phase;
  logic [9:0] index;
  logic [5:0] query_block;
  logic [7:0] key_block;
  logic       qbuf;
  logic       khalf;

  logic       boundary_ready;
  logic       phase_end;
  logic       step_end;
  logic       last_step;
  logic       last_key_block;
  logic       start;

  // Decide whether the next phase may begin
  always_comb begin
    case (phase)
      PHASE_S: boundary_ready = qbuf_full[qbuf] & kbuf_full[khalf];
      PHASE_DV: boundary_ready = ~dv_owed;
      PHASE_DK: boundary_ready = ~dk_owed;
      PHASE_DQ: boundary_ready = dq_stage_free;
      default: boundary_ready = 1'b1;
    endcase
  end

  assign start = pass_start & ~running;
  assign slot_valid = running & ((index != 10'd0) | boundary_ready);
  assign phase_end = (index == 10'd1023);
  assign step_end = phase_end & (phase == PHASE_DQ);
  assign last_step = (query_block == cfg_query_blocks);
  assign last_key_block = (key_block == cfg_key_blocks);

  assign slot_phase = phase;
  assign slot_index = index;
  assign slot_qbuf = qbuf;

  // Advance the slot counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= PHASE_S;
      index <= 10'd0;
      query_block <= 6'd0;
      key_block <= 8'd0;
      qbuf <= 1'b0;
      khalf <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      phase <= PHASE_S;
      index <= 10'd0;
      query_block <= 6'd0;
      key_block <= 8'd0;
    end else if (slot_valid) begin
      index <= index + 10'd1;
      if (step_end) begin
        phase <= PHASE_S;
        qbuf <= ~qbuf;
        if (last_step) begin
          query_block <= 6'd0;
          khalf <= ~khalf;
          if (last_key_block) begin
            running <= 1'b0;
          end else begin
            key_block <= key_block + 8'd1;
          end
        end else begin
          query_block <= query_block + 6'd1;
        end
      end else if (phase_end) begin
        phase <= phase + 3'd1;
      end
    end
  end

  // Slot pipeline
  logic       stage2_valid;
  logic [2:0] stage2_phase;
  logic [9:0] stage2_index;
  logic       stage2_qbuf;
  logic       stage2_khalf;
  logic       stage2_last_step;
  logic       stage2_last_key;
  logic       stage3_valid;
  logic [2:0] stage3_phase;
  logic [9:0] stage3_index;
  logic       stage3_qbuf;
  logic       stage3_khalf;
  logic       stage3_last_step;
  logic       stage3_last_key;
  logic       fetch_last_step;
  logic       fetch_last_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_phase <= PHASE_S;
      fetch_index <= 10'd0;
      fetch_qbuf <= 1'b0;
      fetch_khalf <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last_step <= 1'b0;
      fetch_last_key <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_phase <= PHASE_S;
      stage2_index <= 10'd0;
      stage2_qbuf <= 1'b0;
      stage2_khalf <= 1'b0;
      stage2_last_step <= 1'b0;
      stage2_last_key <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_phase <= PHASE_S;
      stage3_index <= 10'd0;
      stage3_qbuf <= 1'b0;
      stage3_khalf <= 1'b0;
      stage3_last_step <= 1'b0;
      stage3_last_key <= 1'b0;
    end else begin
      fetch_valid <= slot_valid;
      fetch_phase <= phase;
      fetch_index <= index;
      fetch_qbuf <= qbuf;
      fetch_khalf <= khalf;
      fetch_first <= (query_block == 6'd0);
      fetch_last_step <= last_step;
      fetch_last_key <= last_key_block;
      stage2_valid <= fetch_valid;
      stage2_phase <= fetch_phase;
      stage2_index <= fetch_index;
      stage2_qbuf <= fetch_qbuf;
      stage2_khalf <= fetch_khalf;
      stage2_last_step <= fetch_last_step;
      stage2_last_key <= fetch_last_key;
      stage3_valid <= stage2_valid;
      stage3_phase <= stage2_phase;
      stage3_index <= stage2_index;
      stage3_qbuf <= stage2_qbuf;
      stage3_khalf <= stage2_khalf;
      stage3_last_step <= stage2_last_step;
      stage3_last_key <= stage2_last_key;
    end
  end

  // Operand selects of a slot
  typedef struct packed {
    logic       own;
    logic       quad;
    logic       half;
    logic [1:0] seg;
    logic       row_half;
  } selects_t;

  function automatic selects_t decode_selects(logic [2:0] issue_phase, logic [9:0] issue_index);
    selects_t selects;

    selects.own = (issue_phase == PHASE_S) | (issue_phase == PHASE_DP);
    selects.quad = issue_phase == PHASE_DQ;
    selects.half = 1'b0;
    selects.seg = 2'd0;
    selects.row_half = 1'b0;
    case (issue_phase)
      PHASE_DV, PHASE_DK: begin
        selects.half = issue_index[8];
        selects.seg = issue_index[3:2];
      end
      PHASE_DQ: begin
        selects.half = issue_index[8];
        selects.seg = issue_index[1:0];
        selects.row_half = issue_index[2];
      end
      default: begin
      end
    endcase
    return selects;
  endfunction

  // Register the selects from stage 2
  // Each tile registers them once more and decodes them into its lane
  // selects, which take them at the edge of the issue. This needs stage 3 to
  // follow stage 2 at every edge. Reset gives the selects of the S slot that
  // stage 3 holds in reset.
  selects_t early_selects;

  assign early_selects = decode_selects(stage2_phase, stage2_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_in_own_next <= 1'b1;
      tile_in_quad_next <= 1'b0;
      tile_in_half_next <= 1'b0;
      tile_in_seg_next <= 2'd0;
      tile_in_row_half_next <= 1'b0;
    end else begin
      tile_in_own_next <= early_selects.own;
      tile_in_quad_next <= early_selects.quad;
      tile_in_half_next <= early_selects.half;
      tile_in_seg_next <= early_selects.seg;
      tile_in_row_half_next <= early_selects.row_half;
    end
  end

  // Issue decode
  logic       next_acc_first;
  logic       next_acc_last;
  logic       next_first;
  logic       next_last;
  logic       next_col_we;
  logic       next_row_we;
  logic       next_sc_half;
  logic [5:0] next_sc_index;
  logic       next_kb_we;
  logic       next_kb_half;
  logic [1:0] next_kb_key;
  logic       stage3_phase_end;

  assign stage3_phase_end = stage3_valid & (stage3_index == 10'd1023);
  assign next_acc_first = (stage3_index[3:2] == 2'd0);
  assign next_acc_last = (stage3_index[3:2] == 2'd3);

  // Derive the operand selects of each phase
  always_comb begin
    next_first = next_acc_first;
    next_last = next_acc_last;
    next_col_we = 1'b0;
    next_row_we = 1'b0;
    next_sc_half = 1'b0;
    next_sc_index = 6'd0;
    next_kb_we = 1'b0;
    next_kb_half = 1'b0;
    next_kb_key = 2'd0;
    case (stage3_phase)
      PHASE_DP: begin
        // P column of key 0 rides on the dP scalar of its row
        next_col_we = (stage3_index[3:0] == 4'd12);
        next_sc_index = stage3_index[9:4];
      end
      PHASE_DV: begin
        next_col_we = (stage3_index[1:0] == 2'd0);
        next_sc_half = ~stage3_index[8];
        next_sc_index = stage3_index[7:2];
      end
      PHASE_DK: begin
        next_col_we = (stage3_index[1:0] == 2'd0) & (stage3_index[9:8] != 2'd3);
        next_sc_half = ~stage3_index[8];
        next_sc_index = stage3_index[7:2];
        // Load K sub-block 0 and dS row 0 for the dQ phase
        if (stage3_index[9:2] == 8'd192) begin
          next_kb_we = 1'b1;
          next_kb_key = stage3_index[1:0];
        end
        if (stage3_index[9:2] == 8'd193) begin
          next_row_we = 1'b1;
          next_sc_index = {4'd0, stage3_index[1:0]};
          next_sc_half = 1'b0;
        end
      end
      PHASE_DQ: begin
        next_first = 1'b1;
        next_last = 1'b1;
        // Fill the next dS row into the other row half
        next_row_we = (stage3_index[9:2] != 8'd255);
        next_sc_half = ~stage3_index[2];
        next_sc_index = {4'd0, stage3_index[1:0]};
        // Fill the next K sub-block into the other column half
        next_kb_we = (stage3_index[7:2] == 6'd0) & (stage3_index[9:8] != 2'd3);
        next_kb_half = ~stage3_index[8];
        next_kb_key = stage3_index[1:0];
      end
      default: begin
      end
    endcase
  end

  // Tile control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_in_valid <= 1'b0;
      tile_in_phase <= PHASE_S;
      tile_in_acc <= 2'd0;
      tile_in_first <= 1'b0;
      tile_in_last <= 1'b0;
      tile_sc_col_we <= 1'b0;
      tile_sc_row_we <= 1'b0;
      tile_sc_half <= 1'b0;
      tile_sc_index <= 6'd0;
      tile_kb_we <= 1'b0;
      tile_kb_half <= 1'b0;
      tile_kb_key <= 2'd0;
    end else begin
      tile_in_valid <= stage3_valid;
      tile_in_phase <= stage3_phase;
      tile_in_acc <= stage3_index[1:0];
      tile_in_first <= next_first;
      tile_in_last <= next_last;
      tile_sc_col_we <= stage3_valid & next_col_we;
      tile_sc_row_we <= stage3_valid & next_row_we;
      tile_sc_half <= next_sc_half;
      tile_sc_index <= next_sc_index;
      tile_kb_we <= stage3_valid & next_kb_we;
      tile_kb_half <= next_kb_half;
      tile_kb_key <= next_kb_key;
    end
  end

  // Phase events
  logic stage3_dq_first;
  logic stage3_dq_last;
  logic stage3_dk_last;

  assign stage3_dq_first = stage3_valid & (stage3_phase == PHASE_DQ) & (stage3_index == 10'd0);
  assign stage3_dq_last = stage3_phase_end & (stage3_phase == PHASE_DQ);
  assign stage3_dk_last = stage3_phase_end & (stage3_phase == PHASE_DK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_phase_start <= 1'b0;
      step_done <= 1'b0;
      qbuf_release <= 1'b0;
      qbuf_release_index <= 1'b0;
      kbuf_release <= 1'b0;
      kbuf_release_index <= 1'b0;
      issue_block_end <= 1'b0;
    end else begin
      dq_phase_start <= stage3_dq_first;
      step_done <= stage3_dq_last;
      // Release the query buffer after the last Q column read
      qbuf_release <= stage3_dk_last;
      qbuf_release_index <= stage3_qbuf;
      // Release the key half after the last K sub-block read
      kbuf_release <= stage3_dq_last & stage3_last_step;
      kbuf_release_index <= stage3_khalf;
      issue_block_end <= stage3_dk_last & stage3_last_step;
    end
  end

  // Capture the step numbers of a dQ phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_query_block <= 6'd0;
      dq_key_index <= 8'd0;
      dq_key_number <= 8'd0;
    end else if (stage3_dq_first) begin
      dq_query_block <= query_block;
      dq_key_index <= key_block;
      dq_key_number <= cfg_key_base + key_block;
    end
  end

  // Pass completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_issued <= 1'b0;
      seq_done <= 1'b0;
    end else if (start) begin
      all_issued <= 1'b0;
      seq_done <= 1'b0;
    end else begin
      if (stage3_dq_last & stage3_last_step & stage3_last_key) begin
        all_issued <= 1'b1;
      end
      seq_done <= all_issued & ~dv_owed & ~dk_owed;
    end
  end

  // A new pass only starts from rest
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pass_start && running));

  // The early selects are those of the slot that stage 3 issues at the next edge
  a_selects_lead: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) {tile_in_own_next, tile_in_quad_next, tile_in_half_next, tile_in_seg_next, tile_in_row_half_next} == decode_selects(stage3_phase, stage3_index));

  // Counters stay in range
  a_query_range: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (!running || (query_block <= cfg_query_blocks)));
  a_key_range: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (!running || (key_block <= cfg_key_blocks)));

endmodule
