// dQ staging and running-dQ merge

module fab_dq_stage
  import fab_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Pass control
  input  logic         pass_start,
  output logic         merge_idle,
  output logic         grant_error,
  output logic         return_error,

  // Sequencer
  output logic         dq_stage_free,
  input  logic         dq_phase_start,
  input  logic [5:0]   dq_query_block,
  input  logic [7:0]   dq_key_index,
  input  logic [7:0]   dq_key_number,

  // Merge tree, and its final adders for the running-dQ merge
  input  logic         tree_valid,
  input  logic [127:0] tree_data,
  output logic         merge_select,
  output logic         merge_enable,
  output logic         merge_busy,
  output logic [127:0] merge_running,
  output logic [127:0] merge_partial,
  input  logic         merge_mode,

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

  // Result-out arbiter
  output logic         merge_request,
  input  logic         merge_ready,
  output logic         merge_valid,
  output logic [255:0] merge_data,
  output logic         merge_last,
  input  logic         merge_sent,

  // Staged dQ memories
  output logic         dq0_ce,
  output logic         dq0_we,
  output logic [7:0]   dq0_addr,
  output logic [255:0] dq0_wdata,
  input  logic [255:0] dq0_rdata,
  output logic         dq1_ce,
  output logic         dq1_we,
  output logic [7:0]   dq1_addr,
  output logic [255:0] dq1_wdata,
  input  logic [255:0] dq1_rdata
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  localparam int BEATS = 512;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;

  typedef enum logic [2:0] {
    STAGE_IDLE    = 3'd0,
    STAGE_FILL    = 3'd1,
    STAGE_REQUEST = 3'd2,
    STAGE_PENDING = 3'd3,
    STAGE_GRANTED = 3'd4,
    STAGE_MERGE   = 3'd5
  } stage_t;

  stage_t       stage;
  logic         stage_idle;
  logic [5:0]   query;
  logic [7:0]   key_index;
  logic [7:0]   key_number;
  logic [15:0]  number;
  logic         first_key;
  logic         pending;
  logic         merge_end;

  // Fill
  logic [9:0]   fill_count;
  logic [127:0] word_low;
  logic [127:0] word_high;
  logic         write_valid;
  logic         write_macro;
  logic [7:0]   write_address;
  logic         write_last;

  // Counters
  logic [7:0]   counter [64];
  logic         counter_ready;

  // Grant register
  logic         grant_valid;
  logic         grant_pending;
  logic [15:0]  grant_number;
  logic         grant_match;

  // Return register
  logic         return_full;
  logic [255:0] return_data;
  logic [9:0]   accepted;
  logic         expecting;
  logic         return_take;
  logic         return_keep;
  logic         return_drop;
  logic         return_ok;
  logic         return_full_next;
  logic [127:0] return_upper;

  // Staged read
  logic [9:0]   read_next;
  logic         read_live;
  logic [8:0]   read_beat;
  logic         read_capture;
  logic         read_again;
  logic         read_new;
  logic [1:0]   read_enable;
  logic [7:0]   read_address;
  logic [255:0] staged_data;
  logic         staged_full;

  // Add
  logic         advance;
  logic         feed_lower;
  logic         feed_upper;
  logic         upper_half;
  logic [8:0]   feed_beat;
  logic         operand_enable;
  logic         operand_clk;
  logic [127:0] running_next;
  logic [127:0] partial_next;
  // Tag 0 follows a half beat in the operand registers, tags 1 to FINAL_STAGES through the stages
  // of the merge tree's final adders
  localparam int FINAL_STAGES = 4;
  logic [FINAL_STAGES:0] tag_valid;
  logic [FINAL_STAGES:0] tag_upper;
  logic [FINAL_STAGES:0] tag_last;
  logic [127:0] lower_sum;
  logic         delivered;

  assign number = {2'b00, query, key_number};
  assign first_key = (key_number == 8'd0);
  assign pending = (stage == STAGE_REQUEST) | (stage == STAGE_PENDING)
                 | (stage == STAGE_GRANTED) | (stage == STAGE_MERGE);
  assign merge_end = (stage == STAGE_MERGE) & merge_sent;
  assign advance = merge_ready;

  // Pair tree outputs into staged words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      write_valid <= 1'b0;
      write_macro <= 1'b0;
      write_address <= '0;
      write_last <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      if (dq_phase_start) begin
        fill_count <= '0;
      end else if (tree_valid && stage == STAGE_FILL) begin
        fill_count <= fill_count + 10'd1;
        if (fill_count[0]) begin
          write_valid <= 1'b1;
          write_macro <= fill_count[1];
          write_address <= {fill_count[7:2], fill_count[9:8]};
          write_last <= (fill_count == 10'd1023);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid && !fill_count[0]) begin
      word_low <= tree_data;
    end
    if (tree_valid && fill_count[0]) begin
      word_high <= tree_data;
    end
  end

  // Step through the stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= STAGE_IDLE;
      query <= '0;
      key_index <= '0;
      key_number <= '0;
      sem_req_valid <= 1'b0;
      grant_error <= 1'b0;
    end else begin
      grant_error <= 1'b0;
      case (stage)
        STAGE_IDLE: begin
          if (dq_phase_start) begin
            stage <= STAGE_FILL;
            query <= dq_query_block;
            key_index <= dq_key_index;
            key_number <= dq_key_number;
          end
        end
        STAGE_FILL: begin
          if (write_valid && write_last) begin
            stage <= STAGE_REQUEST;
            sem_req_valid <= 1'b1;
          end
        end
        STAGE_REQUEST: begin
          if (sem_req_ready) begin
            stage <= STAGE_PENDING;
            sem_req_valid <= 1'b0;
          end
        end
        STAGE_PENDING: begin
          if (grant_match) begin
            stage <= STAGE_GRANTED;
          end
        end
        STAGE_GRANTED: begin
          if (counter_ready) begin
            stage <= STAGE_MERGE;
          end
        end
        default: begin
          if (merge_end) begin
            stage <= STAGE_IDLE;
          end
        end
      endcase

      // Drop grants of another number or with no request taken
      if (grant_valid && !grant_match) begin
        grant_error <= 1'b1;
      end
    end
  end

  assign sem_req_seq = number;

  // Free the stage after the merge end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_idle <= 1'b1;
    end else begin
      stage_idle <= (stage == STAGE_IDLE) ? !dq_phase_start : merge_end;
    end
  end

  assign dq_stage_free = stage_idle;
  assign merge_idle = stage_idle;

  // Count merged key blocks per query block
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      for (int index = 0; index < 64; index++) begin
        counter[index] <= '0;
      end
    end else if (merge_end) begin
      counter[query] <= key_index + 8'd1;
    end
  end

  assign counter_ready = (counter[query] == key_index);

  // Take every grant
  // The engine's port gating holds sem_gnt_ready low in reset.
  assign sem_gnt_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_pending <= 1'b0;
    end else begin
      grant_valid <= sem_gnt_valid;
      grant_pending <= (stage == STAGE_PENDING);
    end
  end

  always_ff @(posedge clk) begin
    grant_number <= sem_gnt_seq;
  end

  // Count a grant only if the request was taken before it arrived
  assign grant_match = grant_valid & grant_pending & (stage == STAGE_PENDING) & (grant_number == number);

  // Compare each return beat as it is taken
  // A dropped beat leaves dqr_ready high, and a kept one holds it low until the adders take it.
  assign expecting = pending & !first_key & (accepted != BEATS[9:0]);
  assign return_take = dqr_valid & dqr_ready;
  assign return_keep = return_take & expecting & (dqr_seq == number);
  assign return_drop = return_take & !return_keep;
  assign return_ok = first_key | return_full;
  assign return_full_next = return_keep | (return_full & !(feed_lower & !first_key));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_full <= 1'b0;
      dqr_ready <= 1'b1;
      accepted <= '0;
      return_error <= 1'b0;
    end else begin
      return_full <= return_full_next;
      dqr_ready <= !return_full_next;
      return_error <= return_drop | (return_keep & (dqr_last != (accepted == 10'd511)));
      if (merge_end) begin
        accepted <= '0;
      end else if (return_keep) begin
        accepted <= accepted + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dqr_ready) begin
      return_data <= dqr_data;
    end
  end

  // Read staged words one beat ahead
  // A word that the staged register cannot take yet is read again in every cycle, because
  // the memory does not promise to hold its read data through a cycle without access.
  assign feed_lower = advance & (stage == STAGE_MERGE) & merge_mode & !upper_half & staged_full & return_ok;
  assign feed_upper = advance & upper_half;
  assign read_capture = read_live & (!staged_full | feed_upper);
  assign read_again = read_live & !read_capture;
  assign read_new = (stage == STAGE_MERGE) & (read_next != BEATS[9:0]) & !read_live
                  & (!staged_full | feed_lower);
  assign read_address = read_new ? read_next[8:1] : read_beat[8:1];
  assign read_enable[0] = (read_new & !read_next[0]) | (read_again & !read_beat[0]);
  assign read_enable[1] = (read_new & read_next[0]) | (read_again & read_beat[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_next <= '0;
      read_live <= 1'b0;
      read_beat <= '0;
      staged_full <= 1'b0;
    end else begin
      read_live <= read_new | read_again;
      if (read_new) begin
        read_beat <= read_next[8:0];
        read_next <= read_next + 10'd1;
      end
      if (read_capture) begin
        staged_full <= 1'b1;
      end else if (feed_upper) begin
        staged_full <= 1'b0;
      end
      if (merge_end) begin
        read_next <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      staged_data <= read_beat[0] ? dq1_rdata : dq0_rdata;
    end
  end

  // Memory ports
  assign dq0_ce = (write_valid & !write_macro) | read_enable[0];
  assign dq0_we = write_valid & !write_macro;
  assign dq0_addr = write_valid ? write_address : read_address;
  assign dq0_wdata = {word_high, word_low};
  assign dq1_ce = (write_valid & write_macro) | read_enable[1];
  assign dq1_we = write_valid & write_macro;
  assign dq1_addr = write_valid ? write_address : read_address;
  assign dq1_wdata = {word_high, word_low};

  // Feed the lower half, then the upper half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_half <= 1'b0;
      feed_beat <= '0;
    end else begin
      if (feed_lower) begin
        upper_half <= 1'b1;
      end else if (feed_upper) begin
        upper_half <= 1'b0;
        feed_beat <= feed_beat + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_lower) begin
      return_upper <= return_data[255:128];
    end
  end

  // Add -0 for key block 0, which leaves every tree sum unchanged
  assign running_next = first_key ? {4{NEGATIVE_ZERO}} : (upper_half ? return_upper : return_data[127:0]);
  assign partial_next = upper_half ? staged_data[255:128] : staged_data[127:0];

  // Register the operands in front of the final adders
  // They step with the adders, so a stalled result-out holds the whole merge pipeline.
  assign operand_enable = advance | !rst_n;

  fab_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    merge_running <= running_next;
    merge_partial <= partial_next;
  end

  // Borrow the final adders of the tree for the merge
  assign merge_select = (stage == STAGE_MERGE);
  assign merge_enable = advance;
  assign merge_busy = |tag_valid;

  // Track beats through the final adders, which take four stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_upper <= '0;
      tag_last <= '0;
      delivered <= 1'b0;
    end else begin
      if (advance) begin
        tag_valid <= {tag_valid[FINAL_STAGES-1:0], feed_lower | feed_upper};
        tag_upper <= {tag_upper[FINAL_STAGES-1:0], feed_upper};
        tag_last <= {tag_last[FINAL_STAGES-1:0], feed_upper & (feed_beat == 9'd511)};
      end
      if (advance && merge_valid && merge_last) begin
        delivered <= 1'b1;
      end
      if (merge_end) begin
        delivered <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && tag_valid[FINAL_STAGES] && !tag_upper[FINAL_STAGES]) begin
      lower_sum <= tree_data;
    end
  end

  // Offer sum beats to result-out
  assign merge_request = (stage == STAGE_MERGE) & !delivered;
  assign merge_valid = tag_valid[FINAL_STAGES] & tag_upper[FINAL_STAGES];
  assign merge_data = {tree_data, lower_sum};
  assign merge_last = tag_last[FINAL_STAGES];

  // Check one access per macro and cycle
  a_dq0_single: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(write_valid && !write_macro && read_enable[0]));
  a_dq1_single: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(write_valid && write_macro && read_enable[1]));

  // Check that the sequencer waits for the stage
  a_phase_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(dq_phase_start && !stage_idle));
  a_tree_fill: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(tree_valid && stage != STAGE_FILL));

  // Check that merge beats reach the final adders only in merge mode
  a_merge_mode: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(tag_valid[0] && !merge_mode));

endmodule
