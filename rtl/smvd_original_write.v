// Original write queue
module smvd_original_write (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          own_org_valid,
  input  [5:0]   own_org_addr,
  input  [159:0] own_org_data,
  output         org_room,
  output         wr_valid,
  output [5:0]   wr_addr,
  output [159:0] wr_data,
  input          wr_grant,
  output [3:0]   org_entered,
  output [3:0]   org_written
);

  smvd_write_queue #(
    .ADDRESS_BITS(6),
    .DATA_BITS(160)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(own_org_valid),
    .push_addr(own_org_addr),
    .push_data(own_org_data),
    .room(org_room),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_grant(wr_grant),
    .entered(org_entered),
    .written(org_written)
  );

endmodule
