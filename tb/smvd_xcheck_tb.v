// Control outputs of smvd known after reset, in four-state simulation
`timescale 1ns/1ps

module smvd_xcheck_tb;

  reg clk;
  reg rst_n;
  reg cfg_clk;
  reg cfg_rst_n;

  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire         win_ready;
  wire         org_ready;
  wire         dsc_ready;
  wire         res_valid;
  wire [63:0]  res_data;
  wire         east_clk;
  wire         east_rst_n;
  wire         east_cfg_clk;
  wire         east_cfg_rst_n;
  wire         east_chain_pos;
  wire         east_cfg_req;
  wire         east_cfg_we;
  wire [7:0]   east_cfg_addr;
  wire [31:0]  east_cfg_wdata;
  wire         east_win_valid;
  wire         east_win_inst;
  wire [1:0]   east_win_bank;
  wire [7:0]   east_win_addr;
  wire [127:0] east_win_data;
  wire         east_org_valid;
  wire         east_org_inst;
  wire [5:0]   east_org_addr;
  wire [159:0] east_org_data;
  wire         east_dsc_valid;
  wire         east_dsc_inst;
  wire         east_dsc_last;
  wire [63:0]  east_dsc_data;
  wire [8:0]   scan_out;

  smvd dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .chain_pos(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .win_valid(1'b0),
    .win_inst(1'b0),
    .win_bank(2'd0),
    .win_addr(8'd0),
    .win_data(128'd0),
    .win_ready(win_ready),
    .org_valid(1'b0),
    .org_inst(1'b0),
    .org_addr(6'd0),
    .org_data(160'd0),
    .org_ready(org_ready),
    .dsc_valid(1'b0),
    .dsc_inst(1'b0),
    .dsc_last(1'b0),
    .dsc_data(64'd0),
    .dsc_ready(dsc_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b1),
    .east_clk(east_clk),
    .east_rst_n(east_rst_n),
    .east_cfg_clk(east_cfg_clk),
    .east_cfg_rst_n(east_cfg_rst_n),
    .east_chain_pos(east_chain_pos),
    .east_cfg_req(east_cfg_req),
    .east_cfg_we(east_cfg_we),
    .east_cfg_addr(east_cfg_addr),
    .east_cfg_wdata(east_cfg_wdata),
    .east_cfg_ack(1'b0),
    .east_cfg_rdata(32'd0),
    .east_win_valid(east_win_valid),
    .east_win_inst(east_win_inst),
    .east_win_bank(east_win_bank),
    .east_win_addr(east_win_addr),
    .east_win_data(east_win_data),
    .east_win_ready(1'b1),
    .east_org_valid(east_org_valid),
    .east_org_inst(east_org_inst),
    .east_org_addr(east_org_addr),
    .east_org_data(east_org_data),
    .east_org_ready(1'b1),
    .east_dsc_valid(east_dsc_valid),
    .east_dsc_inst(east_dsc_inst),
    .east_dsc_last(east_dsc_last),
    .east_dsc_data(east_dsc_data),
    .east_dsc_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1.3;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // Control outputs, one bit each
  wire [14:0] control = {win_ready, org_ready, dsc_ready, res_valid, cfg_ack, east_win_valid, east_org_valid,
                         east_dsc_valid, east_cfg_req, east_rst_n, east_cfg_rst_n, east_chain_pos, east_clk,
                         east_cfg_clk, |scan_out};

  integer errors;
  integer checks;
  reg checking;

  always @(posedge clk) begin
    if (checking) begin
      checks = checks + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XCHECK FAIL at %0t: control outputs %b (win_ready org_ready dsc_ready res_valid cfg_ack east valids east_cfg_req east resets chain_pos clocks scan)",
                   $time, control);
      end
    end
  end

  initial begin
    errors = 0;
    checks = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // Outputs settle within four edges of each domain while its reset is held
    repeat (4)
      @(posedge cfg_clk);
    #0.1;
    checking = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
    #0.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (40)
      @(posedge cfg_clk);

    if (errors == 0)
      $display("XCHECK PASS: %0d clk edges checked", checks);
    else
      $display("XCHECK FAIL: %0d of %0d clk edges with an unknown control output", errors, checks);
    $finish;
  end

endmodule
