// Bi-predictive symmetric motion-vector refinement engine
module smvd #(
  parameter LANES = 4
) (
  input          clk,
  input          rst_n,
  input          cfg_clk,
  input          cfg_rst_n,
  input          chain_pos,
  input          cfg_req,
  input          cfg_we,
  input  [7:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_ack,
  output [31:0]  cfg_rdata,
  input          win_valid,
  input          win_inst,
  input  [1:0]   win_bank,
  input  [7:0]   win_addr,
  input  [127:0] win_data,
  output         win_ready,
  input          org_valid,
  input          org_inst,
  input  [5:0]   org_addr,
  input  [159:0] org_data,
  output         org_ready,
  input          dsc_valid,
  input          dsc_inst,
  input          dsc_last,
  input  [63:0]  dsc_data,
  output         dsc_ready,
  output         res_valid,
  output [63:0]  res_data,
  input          res_ready,
  output         east_clk,
  output         east_rst_n,
  output         east_cfg_clk,
  output         east_cfg_rst_n,
  output         east_chain_pos,
  output         east_cfg_req,
  output         east_cfg_we,
  output [7:0]   east_cfg_addr,
  output [31:0]  east_cfg_wdata,
  input          east_cfg_ack,
  input  [31:0]  east_cfg_rdata,
  output         east_win_valid,
  output         east_win_inst,
  output [1:0]   east_win_bank,
  output [7:0]   east_win_addr,
  output [127:0] east_win_data,
  input          east_win_ready,
  output         east_org_valid,
  output         east_org_inst,
  output [5:0]   east_org_addr,
  output [159:0] east_org_data,
  input          east_org_ready,
  output         east_dsc_valid,
  output         east_dsc_inst,
  output         east_dsc_last,
  output [63:0]  east_dsc_data,
  input          east_dsc_ready,
  input          scan_en,
  input          test_mode,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  // Forwarded clocks, resets and chain position
  assign east_clk = clk;
  assign east_cfg_clk = cfg_clk;
  assign east_rst_n = rst_n;
  assign east_cfg_rst_n = cfg_rst_n;
  assign east_chain_pos = ~chain_pos;

  // The flow stitches the chains
  assign scan_out = 9'd0;

  // Resets
  wire core_port_reset_n;
  wire core_reset_n;
  wire cfg_port_reset_n;
  wire cfg_reset_n;

  smvd_reset_sync u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_port_n(core_port_reset_n),
    .rst_n(core_reset_n)
  );

  smvd_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_pin_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_port_n(cfg_port_reset_n),
    .rst_n(cfg_reset_n)
  );

  // West ports and east copies
  wire         win_room;
  wire         org_room;
  wire         own_win_valid;
  wire [1:0]   own_win_bank;
  wire [7:0]   own_win_addr;
  wire [127:0] own_win_data;
  wire         own_org_valid;
  wire [5:0]   own_org_addr;
  wire [159:0] own_org_data;
  wire         own_dsc_valid;
  wire         own_dsc_last;
  wire [63:0]  own_dsc_data;

  smvd_east_copy u_east_copy (
    .clk(clk),
    .rst_port_n(core_port_reset_n),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .chain_pos(chain_pos),
    .win_valid(win_valid),
    .win_inst(win_inst),
    .win_bank(win_bank),
    .win_addr(win_addr),
    .win_data(win_data),
    .win_ready(win_ready),
    .org_valid(org_valid),
    .org_inst(org_inst),
    .org_addr(org_addr),
    .org_data(org_data),
    .org_ready(org_ready),
    .dsc_valid(dsc_valid),
    .dsc_inst(dsc_inst),
    .dsc_last(dsc_last),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
    .win_room(win_room),
    .org_room(org_room),
    .own_win_valid(own_win_valid),
    .own_win_bank(own_win_bank),
    .own_win_addr(own_win_addr),
    .own_win_data(own_win_data),
    .own_org_valid(own_org_valid),
    .own_org_addr(own_org_addr),
    .own_org_data(own_org_data),
    .own_dsc_valid(own_dsc_valid),
    .own_dsc_last(own_dsc_last),
    .own_dsc_data(own_dsc_data),
    .east_win_valid(east_win_valid),
    .east_win_inst(east_win_inst),
    .east_win_bank(east_win_bank),
    .east_win_addr(east_win_addr),
    .east_win_data(east_win_data),
    .east_win_ready(east_win_ready),
    .east_org_valid(east_org_valid),
    .east_org_inst(east_org_inst),
    .east_org_addr(east_org_addr),
    .east_org_data(east_org_data),
    .east_org_ready(east_org_ready),
    .east_dsc_valid(east_dsc_valid),
    .east_dsc_inst(east_dsc_inst),
    .east_dsc_last(east_dsc_last),
    .east_dsc_data(east_dsc_data),
    .east_dsc_ready(east_dsc_ready)
  );

  // Write queues
  wire [3:0]   win_wr_valid;
  wire [31:0]  win_wr_addr;
  wire [511:0] win_wr_data;
  wire [3:0]   win_wr_grant;
  wire [15:0]  win_entered;
  wire [15:0]  win_written;
  wire         org_wr_valid;
  wire [5:0]   org_wr_addr;
  wire [159:0] org_wr_data;
  wire         org_wr_grant;
  wire [3:0]   org_entered;
  wire [3:0]   org_written;

  smvd_window_write u_window_write (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .own_win_valid(own_win_valid),
    .own_win_bank(own_win_bank),
    .own_win_addr(own_win_addr),
    .own_win_data(own_win_data),
    .win_room(win_room),
    .wr_valid(win_wr_valid),
    .wr_addr(win_wr_addr),
    .wr_data(win_wr_data),
    .wr_grant(win_wr_grant),
    .win_entered(win_entered),
    .win_written(win_written)
  );

  smvd_original_write u_original_write (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .own_org_valid(own_org_valid),
    .own_org_addr(own_org_addr),
    .own_org_data(own_org_data),
    .org_room(org_room),
    .wr_valid(org_wr_valid),
    .wr_addr(org_wr_addr),
    .wr_data(org_wr_data),
    .wr_grant(org_wr_grant),
    .org_entered(org_entered),
    .org_written(org_written)
  );

  // Sequencer
  wire        cmd0_valid;
  wire [1:0]  cmd0_slot;
  wire [4:0]  cmd0_row;
  wire [5:0]  cmd0_col;
  wire [3:0]  cmd0_hrow;
  wire [1:0]  cmd0_group;
  wire [1:0]  cmd0_frac_x;
  wire [1:0]  cmd0_frac_y;
  wire        cmd1_valid;
  wire [1:0]  cmd1_slot;
  wire [4:0]  cmd1_row;
  wire [5:0]  cmd1_col;
  wire [3:0]  cmd1_hrow;
  wire [1:0]  cmd1_group;
  wire [1:0]  cmd1_frac_x;
  wire [1:0]  cmd1_frac_y;
  wire        org_rd_en;
  wire [5:0]  org_rd_addr;
  wire        org_take;
  wire        org_half;
  wire        dp_valid;
  wire [1:0]  dp_group;
  wire [2:0]  dp_row;
  wire        dp_sub_last;
  wire        dp_off_last;
  wire [4:0]  dp_index;
  wire        dp_entry;
  wire        rate_valid;
  wire [14:0] rate_value;
  wire        done_valid;
  wire        done_entry;
  wire [23:0] done_cost;
  wire [4:0]  done_index;
  wire        status_busy;
  wire        status_overflow;
  wire        status_malformed;
  wire [15:0] status_jobs;
  wire        status_clear;

  smvd_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_port_n(core_port_reset_n),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .own_dsc_valid(own_dsc_valid),
    .own_dsc_last(own_dsc_last),
    .own_dsc_data(own_dsc_data),
    .win_entered(win_entered),
    .win_written(win_written),
    .org_entered(org_entered),
    .org_written(org_written),
    .cmd0_valid(cmd0_valid),
    .cmd0_slot(cmd0_slot),
    .cmd0_row(cmd0_row),
    .cmd0_col(cmd0_col),
    .cmd0_hrow(cmd0_hrow),
    .cmd0_group(cmd0_group),
    .cmd0_frac_x(cmd0_frac_x),
    .cmd0_frac_y(cmd0_frac_y),
    .cmd1_valid(cmd1_valid),
    .cmd1_slot(cmd1_slot),
    .cmd1_row(cmd1_row),
    .cmd1_col(cmd1_col),
    .cmd1_hrow(cmd1_hrow),
    .cmd1_group(cmd1_group),
    .cmd1_frac_x(cmd1_frac_x),
    .cmd1_frac_y(cmd1_frac_y),
    .org_rd_en(org_rd_en),
    .org_rd_addr(org_rd_addr),
    .org_take(org_take),
    .org_half(org_half),
    .dp_valid(dp_valid),
    .dp_group(dp_group),
    .dp_row(dp_row),
    .dp_sub_last(dp_sub_last),
    .dp_off_last(dp_off_last),
    .dp_index(dp_index),
    .dp_entry(dp_entry),
    .rate_valid(rate_valid),
    .rate_value(rate_value),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_cost(done_cost),
    .done_index(done_index),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .status_busy(status_busy),
    .status_overflow(status_overflow),
    .status_malformed(status_malformed),
    .status_jobs(status_jobs),
    .status_clear(status_clear)
  );

  // Window banks
  wire         l0_b0_rd_en;
  wire [7:0]   l0_b0_rd_addr;
  wire [127:0] l0_b0_rd_data;
  wire         l0_b1_rd_en;
  wire [7:0]   l0_b1_rd_addr;
  wire [127:0] l0_b1_rd_data;
  wire         l1_b0_rd_en;
  wire [7:0]   l1_b0_rd_addr;
  wire [127:0] l1_b0_rd_data;
  wire         l1_b1_rd_en;
  wire [7:0]   l1_b1_rd_addr;
  wire [127:0] l1_b1_rd_data;

  smvd_sram_window u_win_l0_b0 (
    .clk(clk),
    .rd_en(l0_b0_rd_en),
    .rd_addr(l0_b0_rd_addr),
    .rd_data(l0_b0_rd_data),
    .wr_valid(win_wr_valid[0]),
    .wr_addr(win_wr_addr[7:0]),
    .wr_data(win_wr_data[127:0]),
    .wr_grant(win_wr_grant[0])
  );

  smvd_sram_window u_win_l0_b1 (
    .clk(clk),
    .rd_en(l0_b1_rd_en),
    .rd_addr(l0_b1_rd_addr),
    .rd_data(l0_b1_rd_data),
    .wr_valid(win_wr_valid[1]),
    .wr_addr(win_wr_addr[15:8]),
    .wr_data(win_wr_data[255:128]),
    .wr_grant(win_wr_grant[1])
  );

  smvd_sram_window u_win_l1_b0 (
    .clk(clk),
    .rd_en(l1_b0_rd_en),
    .rd_addr(l1_b0_rd_addr),
    .rd_data(l1_b0_rd_data),
    .wr_valid(win_wr_valid[2]),
    .wr_addr(win_wr_addr[23:16]),
    .wr_data(win_wr_data[383:256]),
    .wr_grant(win_wr_grant[2])
  );

  smvd_sram_window u_win_l1_b1 (
    .clk(clk),
    .rd_en(l1_b1_rd_en),
    .rd_addr(l1_b1_rd_addr),
    .rd_data(l1_b1_rd_data),
    .wr_valid(win_wr_valid[3]),
    .wr_addr(win_wr_addr[31:24]),
    .wr_data(win_wr_data[511:384]),
    .wr_grant(win_wr_grant[3])
  );

  // Original buffer
  wire [159:0] org_rd_data;

  smvd_sram_original u_original (
    .clk(clk),
    .rd_en(org_rd_en),
    .rd_addr(org_rd_addr),
    .rd_data(org_rd_data),
    .wr_valid(org_wr_valid),
    .wr_addr(org_wr_addr),
    .wr_data(org_wr_data),
    .wr_grant(org_wr_grant)
  );

  // List 0 read and interpolation
  wire                       span0_valid;
  wire [(LANES+7)*10-1:0]    span0;
  wire                       pred0_valid;
  wire [18*LANES-1:0]        pred0;

  smvd_window_read #(
    .LANES(LANES)
  ) u_window_read0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .cmd_valid(cmd0_valid),
    .cmd_slot(cmd0_slot),
    .cmd_row(cmd0_row),
    .cmd_col(cmd0_col),
    .bank0_rd_en(l0_b0_rd_en),
    .bank0_rd_addr(l0_b0_rd_addr),
    .bank0_rd_data(l0_b0_rd_data),
    .bank1_rd_en(l0_b1_rd_en),
    .bank1_rd_addr(l0_b1_rd_addr),
    .bank1_rd_data(l0_b1_rd_data),
    .span_valid(span0_valid),
    .span(span0),
    .cmd_first((cmd0_hrow == 4'd0) & (cmd0_group == 2'd0))
  );

  smvd_interp #(
    .LANES(LANES)
  ) u_interp0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd0_valid),
    .cmd_hrow(cmd0_hrow),
    .cmd_group(cmd0_group),
    .cmd_frac_x(cmd0_frac_x),
    .cmd_frac_y(cmd0_frac_y),
    .span_valid(span0_valid),
    .span(span0),
    .pred_valid(pred0_valid),
    .pred(pred0)
  );

  // List 1 read and interpolation
  wire                       span1_valid;
  wire [(LANES+7)*10-1:0]    span1;
  wire                       pred1_valid;
  wire [18*LANES-1:0]        pred1;

  smvd_window_read #(
    .LANES(LANES)
  ) u_window_read1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .cmd_valid(cmd1_valid),
    .cmd_slot(cmd1_slot),
    .cmd_row(cmd1_row),
    .cmd_col(cmd1_col),
    .bank0_rd_en(l1_b0_rd_en),
    .bank0_rd_addr(l1_b0_rd_addr),
    .bank0_rd_data(l1_b0_rd_data),
    .bank1_rd_en(l1_b1_rd_en),
    .bank1_rd_addr(l1_b1_rd_addr),
    .bank1_rd_data(l1_b1_rd_data),
    .span_valid(span1_valid),
    .span(span1),
    .cmd_first((cmd1_hrow == 4'd0) & (cmd1_group == 2'd0))
  );

  smvd_interp #(
    .LANES(LANES)
  ) u_interp1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd1_valid),
    .cmd_hrow(cmd1_hrow),
    .cmd_group(cmd1_group),
    .cmd_frac_x(cmd1_frac_x),
    .cmd_frac_y(cmd1_frac_y),
    .span_valid(span1_valid),
    .span(span1),
    .pred_valid(pred1_valid),
    .pred(pred1)
  );

  // Residual, SATD and cost
  wire                 rs_valid;
  wire [11*LANES-1:0]  rs_data;
  wire [1:0]           rs_group;
  wire [2:0]           rs_row;
  wire                 rs_sub_last;
  wire                 rs_off_last;
  wire [4:0]           rs_index;
  wire                 rs_entry;

  smvd_residual #(
    .LANES(LANES)
  ) u_residual (
    .clk(clk),
    .rst_n(core_reset_n),
    .org_rd_data(org_rd_data),
    .org_take(org_take),
    .org_half(org_half),
    .pred0_valid(pred0_valid),
    .pred0(pred0),
    .pred1_valid(pred1_valid),
    .pred1(pred1),
    .dp_valid(dp_valid),
    .dp_group(dp_group),
    .dp_row(dp_row),
    .dp_sub_last(dp_sub_last),
    .dp_off_last(dp_off_last),
    .dp_index(dp_index),
    .dp_entry(dp_entry),
    .rs_valid(rs_valid),
    .rs_data(rs_data),
    .rs_group(rs_group),
    .rs_row(rs_row),
    .rs_sub_last(rs_sub_last),
    .rs_off_last(rs_off_last),
    .rs_index(rs_index),
    .rs_entry(rs_entry)
  );

  wire        sd_valid;
  wire [19:0] sd_value;
  wire        sd_sub_last;
  wire        sd_off_last;
  wire [4:0]  sd_index;
  wire        sd_entry;

  smvd_satd #(
    .LANES(LANES)
  ) u_satd (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rs_valid(rs_valid),
    .rs_data(rs_data),
    .rs_group(rs_group),
    .rs_row(rs_row),
    .rs_sub_last(rs_sub_last),
    .rs_off_last(rs_off_last),
    .rs_index(rs_index),
    .rs_entry(rs_entry),
    .sd_valid(sd_valid),
    .sd_value(sd_value),
    .sd_sub_last(sd_sub_last),
    .sd_off_last(sd_off_last),
    .sd_index(sd_index),
    .sd_entry(sd_entry)
  );

  smvd_cost u_cost (
    .clk(clk),
    .rst_n(core_reset_n),
    .sd_valid(sd_valid),
    .sd_value(sd_value),
    .sd_sub_last(sd_sub_last),
    .sd_off_last(sd_off_last),
    .sd_index(sd_index),
    .sd_entry(sd_entry),
    .rate_valid(rate_valid),
    .rate_value(rate_value),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_cost(done_cost),
    .done_index(done_index)
  );

  // Register port
  smvd_regs #(
    .LANES(LANES)
  ) u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_port_n(cfg_port_reset_n),
    .cfg_rst_n(cfg_reset_n),
    .chain_pos(chain_pos),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .east_cfg_req(east_cfg_req),
    .east_cfg_we(east_cfg_we),
    .east_cfg_addr(east_cfg_addr),
    .east_cfg_wdata(east_cfg_wdata),
    .east_cfg_ack(east_cfg_ack),
    .east_cfg_rdata(east_cfg_rdata),
    .clk(clk),
    .rst_n(core_reset_n),
    .status_busy(status_busy),
    .status_overflow(status_overflow),
    .status_malformed(status_malformed),
    .status_jobs(status_jobs),
    .status_clear(status_clear)
  );

endmodule
