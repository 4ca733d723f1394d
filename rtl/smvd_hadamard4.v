// Two butterfly levels of the 8-point Walsh-Hadamard transform in one carry-save sum
module smvd_hadamard4 #(
  parameter WIDTH = 11,
  parameter FIRST = 1,
  parameter SECOND = 2
) (
  input  [8*WIDTH-1:0]     data_in,
  output [8*(WIDTH+2)-1:0] data_out
);

  localparam MASK = FIRST + SECOND;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : points
      localparam BASE = k - (k & MASK);
      localparam NEGATE_FIRST = (k & FIRST) != 0;
      localparam NEGATE_SECOND = (k & SECOND) != 0;

      wire [WIDTH-1:0] in0 = data_in[BASE*WIDTH +: WIDTH];
      wire [WIDTH-1:0] in1 = data_in[(BASE + FIRST)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] in2 = data_in[(BASE + SECOND)*WIDTH +: WIDTH];
      wire [WIDTH-1:0] in3 = data_in[(BASE + MASK)*WIDTH +: WIDTH];

      wire [WIDTH+1:0] extended0 = {{2{in0[WIDTH-1]}}, in0};
      wire [WIDTH+1:0] extended1 = {{2{in1[WIDTH-1]}}, in1};
      wire [WIDTH+1:0] extended2 = {{2{in2[WIDTH-1]}}, in2};
      wire [WIDTH+1:0] extended3 = {{2{in3[WIDTH-1]}}, in3};

      // Each output subtracts either none or two of its inputs, as inverted operands plus
      // two carry-ins.
      wire negate1 = NEGATE_FIRST;
      wire negate2 = NEGATE_SECOND;
      wire negate3 = NEGATE_FIRST != NEGATE_SECOND;
      wire subtract = NEGATE_FIRST || NEGATE_SECOND;

      smvd_add4 #(.WIDTH(WIDTH + 2)) u_add (
        .a(extended0),
        .b(extended1 ^ {(WIDTH + 2){negate1}}),
        .c(extended2 ^ {(WIDTH + 2){negate2}}),
        .d(extended3 ^ {(WIDTH + 2){negate3}}),
        .carry0(subtract),
        .carry1(subtract),
        .carry2(1'b0),
        .sum(data_out[k*(WIDTH+2) +: WIDTH+2])
      );
    end
  endgenerate

endmodule
