// Two-way select for a late select input

module fab_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] data1,
  input  logic [WIDTH-1:0] data0,
  output logic [WIDTH-1:0] result
);

  assign result = select ? data1 : data0;

endmodule
