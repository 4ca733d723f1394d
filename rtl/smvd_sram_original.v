// Original buffer: one 64x256 SRAM, reads ahead of writes
module smvd_sram_original (
  input          clk,
  input          rd_en,
  input  [5:0]   rd_addr,
  output [159:0] rd_data,
  input          wr_valid,
  input  [5:0]   wr_addr,
  input  [159:0] wr_data,
  output         wr_grant
);

  wire [255:0] read_word;

  assign wr_grant = wr_valid & ~rd_en;
  assign rd_data = read_word[159:0];

  // Upper 96 bits unused
  fakeram7_64x256 u_ram (
    .rd_out(read_word),
    .addr_in(rd_en ? rd_addr : wr_addr),
    .we_in(wr_grant),
    .wd_in({96'd0, wr_data}),
    .clk(clk),
    .ce_in(rd_en | wr_grant)
  );

endmodule
