// 4:2 compressor on words, totals kept modulo 2^WIDTH
module smvd_compress #(
  parameter WIDTH = 18
) (
  input  [WIDTH-1:0] in0,
  input  [WIDTH-1:0] in1,
  input  [WIDTH-1:0] in2,
  input  [WIDTH-1:0] in3,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  // The fourth input meets the first carry while the first sum settles, so the compressor costs
  // three XOR delays and not four.
  wire [WIDTH-1:0] first_sum = in0 ^ in1 ^ in2;
  wire [WIDTH-1:0] first_carry = ((in0 & in1) | (in0 & in2) | (in1 & in2)) << 1;
  wire [WIDTH-1:0] late_pair = in3 ^ first_carry;

  assign sum = first_sum ^ late_pair;
  assign carry = ((first_sum & in3) | (first_sum & first_carry) | (in3 & first_carry)) << 1;

endmodule
