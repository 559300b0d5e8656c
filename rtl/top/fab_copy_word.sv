// Register copy of a configuration word, one module per copy

module fab_copy_word (
  input  logic        clk,
  input  logic [31:0] d,
  output logic [31:0] q
);

  // Follow the original one edge later
  // No reset: the clock runs through reset, so the copy takes the original's
  // reset value one edge after the original does.
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
