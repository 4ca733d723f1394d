// One butterfly level of the 8-point Walsh-Hadamard transform
module smvd_butterfly #(
  parameter WIDTH = 11,
  parameter STRIDE = 1
) (
  input  [8*WIDTH-1:0]     data_in,
  output [8*(WIDTH+1)-1:0] data_out
);

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : points
      wire signed [WIDTH-1:0] lower = data_in[(k - (k & STRIDE))*WIDTH +: WIDTH];
      wire signed [WIDTH-1:0] upper = data_in[(k - (k & STRIDE) + STRIDE)*WIDTH +: WIDTH];

      if ((k & STRIDE) == 0) begin : sum
        assign data_out[k*(WIDTH+1) +: WIDTH+1] = lower + upper;
      end else begin : difference
        assign data_out[k*(WIDTH+1) +: WIDTH+1] = lower - upper;
      end
    end
  endgenerate

endmodule
