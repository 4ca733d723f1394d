// Kogge-Stone adder, total modulo 2^WIDTH
module smvd_adder #(
  parameter WIDTH = 24
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  output [WIDTH-1:0] total
);

  function integer stage_count;
    input integer width;
    integer span;
    begin
      stage_count = 0;
      span = 1;
      while (span < width) begin
        span = span * 2;
        stage_count = stage_count + 1;
      end
    end
  endfunction

  localparam STAGES = stage_count(WIDTH);

  // Generate and propagate of each prefix stage
  wire [WIDTH-1:0] carry_generate [0:STAGES];
  wire [WIDTH-1:0] carry_propagate [0:STAGES];

  assign carry_generate[0] = a & b;
  assign carry_propagate[0] = a ^ b;

  genvar s;
  genvar i;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : stage
      for (i = 0; i < WIDTH; i = i + 1) begin : bit_cell
        if (i >= (1 << s)) begin : merge
          assign carry_generate[s+1][i] = carry_generate[s][i] | (carry_propagate[s][i] & carry_generate[s][i-(1<<s)]);
          assign carry_propagate[s+1][i] = carry_propagate[s][i] & carry_propagate[s][i-(1<<s)];
        end else begin : pass
          assign carry_generate[s+1][i] = carry_generate[s][i];
          assign carry_propagate[s+1][i] = carry_propagate[s][i];
        end
      end
    end
  endgenerate

  assign total = carry_propagate[0] ^ {carry_generate[STAGES][WIDTH-2:0], 1'b0};

endmodule
