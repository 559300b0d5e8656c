// K/V feeders

module fab_kv_feeder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              north_rst_n,
  input  logic              test_mode,

  // Slot one cycle ahead of the fetch
  input  logic              slot_valid,
  input  logic [2:0]        slot_phase,
  input  logic [9:2]        slot_index,

  // Slot
  input  logic              fetch_valid,
  input  logic [2:0]        fetch_phase,
  input  logic [9:0]        fetch_index,
  input  logic              fetch_khalf,

  // K/V read, one address for all eight macros
  output logic              kv_read,
  output logic              kv_read_ahead,
  output logic [5:0]        kv_read_address,
  input  logic [7:0][255:0] kv_read_data,

  // Tile operands
  output logic [7:0][255:0] tile_own_data
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  import fab_pkg::*;

  // Tell whether a slot reads the K/V macros
  // Index bits 1:0 pick the key within a group and play no part.
  function automatic logic read_wanted(input logic [2:0] phase, input logic [9:2] index);
    case (phase)
      PHASE_S: read_wanted = 1'b1;
      PHASE_DP: read_wanted = 1'b1;
      PHASE_DK: read_wanted = (index[9:2] == 8'd192);
      PHASE_DQ: read_wanted = (index[7:2] == 6'd0) & (index[9:8] != 2'd3);
      default: read_wanted = 1'b0;
    endcase
  endfunction

  logic       read_next;
  logic       value_next;
  logic [1:0] key_next;
  logic [1:0] word_next;

  // Pick the word of each slot
  always_comb begin
    read_next = read_wanted(fetch_phase, fetch_index[9:2]);
    value_next = 1'b0;
    key_next = fetch_index[1:0];
    word_next = fetch_index[3:2];
    case (fetch_phase)
      PHASE_DP: begin
        value_next = 1'b1;
      end
      PHASE_DK: begin
        // K sub-block 0 for the dQ phase
        word_next = 2'd0;
      end
      PHASE_DQ: begin
        // Next K sub-block while the current one is in use
        word_next = fetch_index[9:8] + 2'd1;
      end
      default: begin
      end
    endcase
  end

  // Read request
  // The announcement is high exactly one cycle before the read reaches the
  // macros, so the loader can register its write decision against it.
  logic own_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_read_ahead <= 1'b0;
      kv_read <= 1'b0;
      kv_read_address <= 6'd0;
      own_load <= 1'b0;
    end else begin
      kv_read_ahead <= slot_valid & read_wanted(slot_phase, slot_index[9:2]);
      kv_read <= fetch_valid & read_next;
      kv_read_address <= {fetch_khalf, value_next, key_next, word_next};
      own_load <= kv_read;
    end
  end

  // One feeder register per tile
  // Odd tiles stand in the north row and take the north band's reset.
  for (genvar t = 0; t < 8; t++) begin : g_feeder
    logic         own_clk;
    logic [255:0] own;
    logic         band_rst_n;

    assign band_rst_n = (t % 2 == 1) ? north_rst_n : rst_n;

    fab_clock_gate u_own_gate (
      .clk        (clk),
      .enable     (own_load | ~band_rst_n),
      .test_enable(test_mode),
      .gated_clk  (own_clk)
    );

    always_ff @(posedge own_clk) begin
      own <= kv_read_data[t];
    end

    assign tile_own_data[t] = own;
  end

  // Announcement matches the read
  a_read_ahead: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (kv_read == $past(kv_read_ahead)));

endmodule
