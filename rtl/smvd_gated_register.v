// Register loaded through its own clock gate
module smvd_gated_register #(
  parameter WIDTH = 8
) (
  input                  clk,
  input                  scan_en,
  input                  load,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  wire gated_clk;

  smvd_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk)
    q <= d;

endmodule
