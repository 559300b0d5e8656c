// Operand port register

module fab_loader_port
  import fab_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_kind,
  input  logic         in_last,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [2:0]   head_kind,
  output logic         head_last,
  output logic         head_key,
  output logic         head_value,
  output logic         head_ld,
  output logic         head_reserved,
  input  logic         head_pop
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [2:0]   skid_kind;
  logic         skid_last;

  logic take;
  logic take_ld;
  logic [1:0] pause;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic skid_valid_next;
  logic head_clk;
  logic skid_clk;
  logic [2:0] next_kind;

  // Hand over
  assign take = in_valid & in_ready;
  assign take_ld = take & (in_kind == KIND_LD);
  assign head_free = ~head_valid | head_pop;
  assign head_load = head_free & (skid_valid | take);
  assign skid_load = take & ~head_free;

  // Skid buffer occupancy
  // Ready leaves the loader straight from a flop. It falls while the skid
  // register is full, and for the three cycles after an L/D beat, which the
  // loader writes as four words.
  assign skid_valid_next = skid_valid ? ~head_free : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pause <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      if (take_ld) begin
        pause <= 2'd2;
      end else if (pause != 2'd0) begin
        pause <= pause - 2'd1;
      end
      in_ready <= ~skid_valid_next & ~take_ld & (pause == 2'd0);
    end
  end

  // Gate beat registers
  fab_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  fab_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  // Load head from skid or port
  // The kind is decoded as it loads, so the loader's write decision starts from flags.
  assign next_kind = skid_valid ? skid_kind : in_kind;

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
    end else begin
      head_data <= in_data;
      head_last <= in_last;
    end
    head_kind <= next_kind;
    head_key <= (next_kind == KIND_K) || (next_kind == KIND_V);
    head_value <= next_kind == KIND_V;
    head_ld <= next_kind == KIND_LD;
    head_reserved <= next_kind == 3'd7;
  end

  // Flags follow the kind
  a_flags: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !head_valid || ((head_key == ((head_kind == KIND_K) || (head_kind == KIND_V))) && (head_value == (head_kind == KIND_V)) && (head_ld == (head_kind == KIND_LD)) && (head_reserved == (head_kind == 3'd7))));

  // Park beat behind a waiting head
  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_kind <= in_kind;
    skid_last <= in_last;
  end

endmodule
