// Window write queues, one per bank
module smvd_window_write (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          own_win_valid,
  input  [1:0]   own_win_bank,
  input  [7:0]   own_win_addr,
  input  [127:0] own_win_data,
  output         win_room,
  output [3:0]   wr_valid,
  output [31:0]  wr_addr,
  output [511:0] wr_data,
  input  [3:0]   wr_grant,
  output [15:0]  win_entered,
  output [15:0]  win_written
);

  wire [3:0] room;

  assign win_room = &room;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : queue
      smvd_write_queue #(
        .ADDRESS_BITS(8),
        .DATA_BITS(128)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(own_win_valid & (own_win_bank == bank)),
        .push_addr(own_win_addr),
        .push_data(own_win_data),
        .room(room[bank]),
        .wr_valid(wr_valid[bank]),
        .wr_addr(wr_addr[8*bank+7:8*bank]),
        .wr_data(wr_data[128*bank+127:128*bank]),
        .wr_grant(wr_grant[bank]),
        .entered(win_entered[4*bank+3:4*bank]),
        .written(win_written[4*bank+3:4*bank])
      );
    end
  endgenerate

endmodule
