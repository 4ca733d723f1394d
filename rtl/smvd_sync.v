// Two-flop synchronizer of one signal into the clk domain
module smvd_sync (
  input clk,
  input rst_n,
  input d,
  output q
);

  reg first;
  reg second;

  // The first stage samples the foreign signal alone, so its metastability reaches only the
  // second stage. Its reset is left out for that reason.
  always @(posedge clk) begin
    first <= d;
  end

  always @(posedge clk) begin
    if (!rst_n)
      second <= 1'b0;
    else
      second <= first;
  end

  assign q = second;

endmodule
