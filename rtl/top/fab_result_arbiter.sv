// Result-out arbiter

module fab_result_arbiter
  import fab_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // dQ blocks from the merge
  input  logic         dq_request,
  output logic         dq_ready,
  input  logic         dq_valid,
  input  logic [255:0] dq_data,
  input  logic         dq_last,
  output logic         dq_sent,

  // dV and dK blocks from the sequencer
  input  logic         acc_out_valid,
  output logic         acc_out_ready,
  input  logic [255:0] acc_out_data,
  input  logic [1:0]   acc_out_kind,
  input  logic         acc_out_last,
  output logic         acc_last_held,

  // Result-out
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic [1:0]   res_kind,
  output logic         res_last
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  typedef enum logic [1:0] {
    OWNER_NONE = 2'd0,
    OWNER_DQ   = 2'd1,
    OWNER_ACC  = 2'd2
  } owner_t;

  owner_t       owner;
  owner_t       owner_next;
  logic         in_fire;
  logic [255:0] in_data;
  logic [1:0]   in_kind;
  logic         in_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [1:0]   skid_kind;
  logic         skid_last;
  logic         waiting;
  logic         fill;
  logic [255:0] load_data;
  logic [1:0]   load_kind;
  logic         load_last;
  logic [255:0] held_data;
  logic [1:0]   held_kind;
  logic         held_last;
  logic [255:0] fill_data;
  logic [1:0]   fill_kind;
  logic         fill_last;
  logic [255:0] res_data_next;
  logic [1:0]   res_kind_next;
  logic         res_last_next;
  logic [255:0] skid_data_next;
  logic [1:0]   skid_kind_next;
  logic         skid_last_next;

  // Select the source of the block in progress
  always_comb begin
    if (owner == OWNER_ACC) begin
      in_fire = acc_out_valid & acc_out_ready;
      in_data = acc_out_data;
      in_kind = acc_out_kind;
      in_last = acc_out_last;
    end else begin
      in_fire = dq_valid & dq_ready;
      in_data = dq_data;
      in_kind = RES_DQ;
      in_last = dq_last;
    end
  end

  // Switch owners at block boundaries, a ready dV or dK block first
  always_comb begin
    owner_next = owner;
    case (owner)
      OWNER_NONE: begin
        if (acc_out_valid) begin
          owner_next = OWNER_ACC;
        end else if (dq_request) begin
          owner_next = OWNER_DQ;
        end
      end
      default: begin
        if (in_fire && in_last) begin
          owner_next = OWNER_NONE;
        end
      end
    endcase
  end

  // Hold beats in the output register and one skid entry
  // res_ready arrives late in the cycle, so each next value below is computed for both of its states
  // ahead of it, and res_ready only chooses between the two.
  assign waiting = skid_valid | in_fire;
  assign fill = waiting & res_valid;

  // Load from the skid entry first
  always_comb begin
    if (skid_valid) begin
      load_data = skid_data;
      load_kind = skid_kind;
      load_last = skid_last;
    end else begin
      load_data = in_data;
      load_kind = in_kind;
      load_last = in_last;
    end
  end

  // Keep a stalled beat, or load an empty output register
  always_comb begin
    if (res_valid) begin
      held_data = res_data;
      held_kind = res_kind;
      held_last = res_last;
    end else begin
      held_data = load_data;
      held_kind = load_kind;
      held_last = load_last;
    end
  end

  // Catch an arriving beat in the skid entry behind a stalled one
  always_comb begin
    if (in_fire && res_valid) begin
      fill_data = in_data;
      fill_kind = in_kind;
      fill_last = in_last;
    end else begin
      fill_data = skid_data;
      fill_kind = skid_kind;
      fill_last = skid_last;
    end
  end

  // Choose the beats by res_ready
  // Each select is a module of its own, because inside this one synthesis folds the choice into
  // register enables and puts gates of the hold logic behind res_ready again.
  fab_late_select #(
    .WIDTH(259)
  ) u_res_select (
    .select(res_ready),
    .data1 ({load_data, load_kind, load_last}),
    .data0 ({held_data, held_kind, held_last}),
    .result({res_data_next, res_kind_next, res_last_next})
  );

  fab_late_select #(
    .WIDTH(259)
  ) u_skid_select (
    .select(res_ready),
    .data1 ({skid_data, skid_kind, skid_last}),
    .data0 ({fill_data, fill_kind, fill_last}),
    .result({skid_data_next, skid_kind_next, skid_last_next})
  );

  // Register the handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= OWNER_NONE;
      skid_valid <= 1'b0;
      res_valid <= 1'b0;
      res_kind <= RES_DQ;
      res_last <= 1'b0;
      dq_ready <= 1'b0;
      acc_out_ready <= 1'b0;
    end else begin
      owner <= owner_next;
      res_kind <= res_kind_next;
      res_last <= res_last_next;
      if (res_ready) begin
        skid_valid <= 1'b0;
        res_valid <= waiting;
        dq_ready <= (owner_next == OWNER_DQ);
        acc_out_ready <= (owner_next == OWNER_ACC);
      end else begin
        skid_valid <= fill;
        res_valid <= res_valid | waiting;
        dq_ready <= (owner_next == OWNER_DQ) & !fill;
        acc_out_ready <= (owner_next == OWNER_ACC) & !fill;
      end
    end
  end

  // Register the beats
  always_ff @(posedge clk) begin
    res_data <= res_data_next;
    skid_data <= skid_data_next;
    skid_kind <= skid_kind_next;
    skid_last <= skid_last_next;
  end

  // Report the last beat of a dQ block one cycle after it leaves on result-out
  // The register keeps the result-out handshake beside its port, away from the dQ stage's counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_sent <= 1'b0;
    end else begin
      dq_sent <= res_valid & res_ready & res_last & (res_kind == RES_DQ);
    end
  end

  // Flag a dV or dK block's last beat from its arrival until result-out takes it
  // The accumulator clears its owed flags when that beat arrives here, so the pass end waits on this
  // flag too. Only one such beat is here at a time, because blocks are 256 beats long and this unit
  // holds two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_last_held <= 1'b0;
    end else if (acc_out_valid && acc_out_ready && acc_out_last) begin
      acc_last_held <= 1'b1;
    end else if (res_valid && res_ready && res_last && (res_kind != RES_DQ)) begin
      acc_last_held <= 1'b0;
    end
  end

  // A dV or dK block's last beat never arrives while another one is held
  a_one_last_held: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(acc_out_valid && acc_out_ready && acc_out_last && acc_last_held));

endmodule
