// Merge-tree clock-gate enable copy

module fab_merge_enable (
  input  logic clk,
  // The tree's reset copy and that copy one cycle ahead
  input  logic rst_n,
  input  logic rst_ahead_n,
  // The sequencer's result announcement, a cycle ahead of the tree's input
  input  logic in_valid_next,
  // A result in the tree's pipeline short of its last two stages
  input  logic pipe_busy,
  output logic enable
);

  // The gate is open in reset and while a result is inside. Each copy is a module of its own, so that
  // synthesis keeps its gates apart from the other copies' and the placer puts them beside the copy's
  // register: with one shared cone, the announcement from the sequencer at the east end ran to the
  // tree's control at the west end and back to the east copies (-292.9 ps into the pair-3 copy in the
  // place stage of run engine-26).
  always_ff @(posedge clk) begin
    enable <= !rst_ahead_n | (rst_n & (in_valid_next | pipe_busy));
  end

endmodule
