// Register copy of a control bit, one module per copy

module fab_copy_reg (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // Synthesis merges equal registers inside a module, keep attribute or not, but never across the
  // kept hierarchy, so each copy that must stay apart is an instance of this module
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
