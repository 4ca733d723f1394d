// Four-operand adder of two carry-save levels and one carry-propagate adder
module smvd_add4 #(
  parameter WIDTH = 16
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input  [WIDTH-1:0] c,
  input  [WIDTH-1:0] d,
  input              carry0,
  input              carry1,
  input              carry2,
  output [WIDTH-1:0] sum
);

  // First carry-save level
  wire [WIDTH-1:0] majority1 = (a & b) | (a & c) | (b & c);
  wire [WIDTH-1:0] partial_sum = a ^ b ^ c;
  wire [WIDTH-1:0] partial_carry = {majority1[WIDTH-2:0], carry0};

  // Second carry-save level
  wire [WIDTH-1:0] majority2 = (partial_sum & partial_carry) | (partial_sum & d) | (partial_carry & d);
  wire [WIDTH-1:0] final_sum = partial_sum ^ partial_carry ^ d;
  wire [WIDTH-1:0] final_carry = {majority2[WIDTH-2:0], carry1};

  // Carry-propagate adder, carry2 enters through an extra low bit
  wire [WIDTH:0] total = {final_sum, 1'b1} + {final_carry, carry2};

  assign sum = total[WIDTH:1];

endmodule
