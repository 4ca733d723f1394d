// Reset synchronizer with a port reset one edge ahead of the logic reset
module smvd_reset_sync (
  input clk,
  input rst_pin_n,
  input test_mode,
  output rst_port_n,
  output rst_n
);

  reg first;
  reg second;
  reg third;

  // Assertion and release both pass two flops
  always @(posedge clk) begin
    first <= rst_pin_n;
    second <= first;
    third <= second;
  end

  // Scan takes both resets straight from the pin
  assign rst_port_n = test_mode ? rst_pin_n : second;
  assign rst_n = test_mode ? rst_pin_n : third;

endmodule
