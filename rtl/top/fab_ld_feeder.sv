// L/D feeder

module fab_ld_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Slot one cycle ahead of the fetch
  input  logic        slot_valid,
  input  logic [2:0]  slot_phase,
  input  logic [3:0]  slot_position,

  // Slot
  input  logic        fetch_valid,
  input  logic [2:0]  fetch_phase,
  input  logic [9:0]  fetch_index,
  input  logic        fetch_qbuf,

  // L/D read
  output logic        ld_read,
  output logic        ld_read_ahead,
  output logic [6:0]  ld_read_address,
  input  logic [63:0] ld_read_data,

  // Row value for all tiles
  output logic [31:0] tile_row_value
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  import fab_pkg::*;

  logic read_next;
  logic read_soon;

  // Read L2 or D at the first issue of each row
  assign read_next = fetch_valid & ((fetch_phase == PHASE_S) | (fetch_phase == PHASE_DP)) & (fetch_index[3:0] == 4'd0);
  assign read_soon = slot_valid & ((slot_phase == PHASE_S) | (slot_phase == PHASE_DP)) & (slot_position == 4'd0);

  logic       value_load;
  logic       read_d;
  logic [1:0] select_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_read_ahead <= 1'b0;
      ld_read <= 1'b0;
      ld_read_address <= 7'd0;
      read_d <= 1'b0;
      value_load <= 1'b0;
    end else begin
      ld_read_ahead <= read_soon;
      ld_read <= read_next;
      ld_read_address <= {fetch_qbuf, fetch_index[9:4]};
      read_d <= (fetch_phase == PHASE_DP);
      value_load <= ld_read;
    end
  end

  // Select copies, one per half word, each a module of its own so that synthesis keeps them apart
  for (genvar h = 0; h < 2; h++) begin : g_select_copy
    fab_copy_reg u_copy (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (read_d),
      .q    (select_copy[h])
    );
  end

  // Row value register
  logic value_clk;

  fab_clock_gate u_value_gate (
    .clk        (clk),
    .enable     (value_load | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (value_clk)
  );

  always_ff @(posedge value_clk) begin
    tile_row_value[15:0] <= select_copy[0] ? ld_read_data[47:32] : ld_read_data[15:0];
    tile_row_value[31:16] <= select_copy[1] ? ld_read_data[63:48] : ld_read_data[31:16];
  end

  // Announcement matches the read
  a_read_ahead: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (ld_read == $past(ld_read_ahead)));

endmodule
