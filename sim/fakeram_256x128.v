// Simulation model of the kit's 256x128 SRAM with a plain write
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];

  integer word;

  initial begin
    rd_out = 128'd0;
    for (word = 0; word < 256; word = word + 1)
      memory[word] = 128'd0;
  end

  // A write cycle also reads the old word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
