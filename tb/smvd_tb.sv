// Top-level testbench of smvd
`timescale 1ns/1ps

module smvd_tb;

  localparam int MAX_JOBS = 64;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         chain_pos = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = 8'd0;
  logic [31:0]  cfg_wdata = 32'd0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         win_valid = 1'b0;
  logic         win_inst = 1'b0;
  logic [1:0]   win_bank = 2'd0;
  logic [7:0]   win_addr = 8'd0;
  logic [127:0] win_data = 128'd0;
  wire          win_ready;
  logic         org_valid = 1'b0;
  logic         org_inst = 1'b0;
  logic [5:0]   org_addr = 6'd0;
  logic [159:0] org_data = 160'd0;
  wire          org_ready;
  logic         dsc_valid = 1'b0;
  logic         dsc_inst = 1'b0;
  logic         dsc_last = 1'b0;
  logic [63:0]  dsc_data = 64'd0;
  wire          dsc_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  logic         res_ready = 1'b0;
  wire          east_clk;
  wire          east_rst_n;
  wire          east_cfg_clk;
  wire          east_cfg_rst_n;
  wire          east_chain_pos;
  wire          east_cfg_req;
  wire          east_cfg_we;
  wire  [7:0]   east_cfg_addr;
  wire  [31:0]  east_cfg_wdata;
  logic         east_cfg_ack = 1'b0;
  logic [31:0]  east_cfg_rdata = 32'd0;
  wire          east_win_valid;
  wire          east_win_inst;
  wire  [1:0]   east_win_bank;
  wire  [7:0]   east_win_addr;
  wire  [127:0] east_win_data;
  logic         east_win_ready = 1'b0;
  wire          east_org_valid;
  wire          east_org_inst;
  wire  [5:0]   east_org_addr;
  wire  [159:0] east_org_data;
  logic         east_org_ready = 1'b0;
  wire          east_dsc_valid;
  wire          east_dsc_inst;
  wire          east_dsc_last;
  wire  [63:0]  east_dsc_data;
  logic         east_dsc_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = 9'd0;
  wire  [8:0]   scan_out;

  smvd dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .chain_pos(chain_pos),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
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
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .east_clk(east_clk),
    .east_rst_n(east_rst_n),
    .east_cfg_clk(east_cfg_clk),
    .east_cfg_rst_n(east_cfg_rst_n),
    .east_chain_pos(east_chain_pos),
    .east_cfg_req(east_cfg_req),
    .east_cfg_we(east_cfg_we),
    .east_cfg_addr(east_cfg_addr),
    .east_cfg_wdata(east_cfg_wdata),
    .east_cfg_ack(east_cfg_ack),
    .east_cfg_rdata(east_cfg_rdata),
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
    .east_dsc_ready(east_dsc_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection
  string  test_name = "sizes";
  bit     bench_failed = 1'b0;
  real    period_ns = 1.0;
  longint watchdog_ns = 200000;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts off the core clock's edges and keeps no phase relation to it
  initial begin
    #1.3;
    forever begin
      #2.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // Edge counts, the index of the coming edge
  longint cycle = 0;
  longint cfg_cycle = 0;

  function automatic void fail(input string message);
    if (!bench_failed)
      $display("BENCH FAIL %s: %s (clk edge %0d, cfg_clk edge %0d, %0t)", test_name, message, cycle, cfg_cycle, $time);
    bench_failed = 1'b1;
    $finish;
  endfunction

  `include "tb/smvd_tb_agents.svh"
  `include "tb/smvd_tb_runs.svh"

  // Watchdog
  initial begin
    while ($time < watchdog_ns)
      #1000;
    $display("state: cycle %0d own_outstanding %0d expected %0d window_queue %0d original_queue %0d descriptor_queue %0d",
             cycle, own_outstanding, expected.size(), window_queue.size(), original_queue.size(), descriptor_queue.size());
    $display("state: win_ready %b org_ready %b dsc_ready %b res_valid %b res_ready %b cfg_req %b cfg_ack %b",
             win_ready, org_ready, dsc_ready, res_valid, res_ready, cfg_req, cfg_ack);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
  end

  // Forwarded clocks, resets and chain position, sampled between edges
  initial begin
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (cycle > 4) begin
        if (east_clk !== 1'b1)
          fail("east_clk does not follow clk");
        if (east_rst_n !== rst_n)
          fail("east_rst_n does not follow rst_n");
        if (east_chain_pos !== ~chain_pos)
          fail("east_chain_pos is not the inverse of chain_pos");
        if (east_cfg_rst_n !== cfg_rst_n)
          fail("east_cfg_rst_n does not follow cfg_rst_n");
        if (east_cfg_clk !== cfg_clk)
          fail("east_cfg_clk does not follow cfg_clk");
        if (scan_out !== 9'd0)
          fail("scan_out not low in functional operation");
      end
      #(period_ns / 2.0);
      if (cycle > 4 && east_clk !== 1'b0)
        fail("east_clk does not follow clk");
    end
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sizes";
    chain_pos = (test_name == "chain");
    neighbour_cfg_enabled = !chain_pos;
    east_tied = chain_pos;

    power_up();

    case (test_name)
      "sizes": run_sizes();
      "ties": run_ties();
      "random": run_random();
      "backpressure": run_backpressure();
      "reuse": run_reuse();
      "chain": run_chain();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "regs": run_regs();
      "workload": run_workload();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase

    finish_run();
  end

endmodule
