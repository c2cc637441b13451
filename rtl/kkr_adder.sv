// Two-operand adder of the running mean, kept as a unit of its own in synthesis.
module kkr_adder #(parameter int WIDTH = 30) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);
  assign sum = a + b;
endmodule
