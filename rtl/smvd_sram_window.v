// Window bank: one 256x128 SRAM, reads ahead of writes
module smvd_sram_window (
  input          clk,
  input          rd_en,
  input  [7:0]   rd_addr,
  output [127:0] rd_data,
  input          wr_valid,
  input  [7:0]   wr_addr,
  input  [127:0] wr_data,
  output         wr_grant
);

  assign wr_grant = wr_valid & ~rd_en;

  fakeram_256x128 u_ram (
    .rd_out(rd_data),
    .addr_in(rd_en ? rd_addr : wr_addr),
    .we_in(wr_grant),
    .wd_in(wr_data),
    .clk(clk),
    .ce_in(rd_en | wr_grant)
  );

endmodule
