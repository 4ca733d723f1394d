// Two abutted copies of smvd as the chip places them
`timescale 1ns/1ps

module smvd_pair_tb;

  // West edge of the first copy
  reg          clk;
  reg          rst_n;
  reg          cfg_clk;
  reg          cfg_rst_n;
  reg          cfg_req;
  reg          cfg_we;
  reg  [7:0]   cfg_addr;
  reg  [31:0]  cfg_wdata;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  reg          win_valid;
  reg          win_inst;
  reg  [1:0]   win_bank;
  reg  [7:0]   win_addr;
  reg  [127:0] win_data;
  wire         win_ready;
  reg          org_valid;
  reg          org_inst;
  reg  [5:0]   org_addr;
  reg  [159:0] org_data;
  wire         org_ready;
  reg          dsc_valid;
  reg          dsc_inst;
  reg          dsc_last;
  reg  [63:0]  dsc_data;
  wire         dsc_ready;

  // North edges
  wire         res0_valid;
  wire [63:0]  res0_data;
  reg          res0_ready;
  wire         res1_valid;
  wire [63:0]  res1_data;
  reg          res1_ready;

  // Abutment
  wire         pair_clk;
  wire         pair_rst_n;
  wire         pair_cfg_clk;
  wire         pair_cfg_rst_n;
  wire         pair_chain_pos;
  wire         pair_cfg_req;
  wire         pair_cfg_we;
  wire [7:0]   pair_cfg_addr;
  wire [31:0]  pair_cfg_wdata;
  wire         pair_cfg_ack;
  wire [31:0]  pair_cfg_rdata;
  wire         pair_win_valid;
  wire         pair_win_inst;
  wire [1:0]   pair_win_bank;
  wire [7:0]   pair_win_addr;
  wire [127:0] pair_win_data;
  wire         pair_win_ready;
  wire         pair_org_valid;
  wire         pair_org_inst;
  wire [5:0]   pair_org_addr;
  wire [159:0] pair_org_data;
  wire         pair_org_ready;
  wire         pair_dsc_valid;
  wire         pair_dsc_inst;
  wire         pair_dsc_last;
  wire [63:0]  pair_dsc_data;
  wire         pair_dsc_ready;

  // East edge of the second copy
  wire         last_cfg_req;
  wire         last_win_valid;
  wire         last_org_valid;
  wire         last_dsc_valid;
  wire [8:0]   scan_out0;
  wire [8:0]   scan_out1;

  smvd copy0 (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .chain_pos(1'b0),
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
    .res_valid(res0_valid),
    .res_data(res0_data),
    .res_ready(res0_ready),
    .east_clk(pair_clk),
    .east_rst_n(pair_rst_n),
    .east_cfg_clk(pair_cfg_clk),
    .east_cfg_rst_n(pair_cfg_rst_n),
    .east_chain_pos(pair_chain_pos),
    .east_cfg_req(pair_cfg_req),
    .east_cfg_we(pair_cfg_we),
    .east_cfg_addr(pair_cfg_addr),
    .east_cfg_wdata(pair_cfg_wdata),
    .east_cfg_ack(pair_cfg_ack),
    .east_cfg_rdata(pair_cfg_rdata),
    .east_win_valid(pair_win_valid),
    .east_win_inst(pair_win_inst),
    .east_win_bank(pair_win_bank),
    .east_win_addr(pair_win_addr),
    .east_win_data(pair_win_data),
    .east_win_ready(pair_win_ready),
    .east_org_valid(pair_org_valid),
    .east_org_inst(pair_org_inst),
    .east_org_addr(pair_org_addr),
    .east_org_data(pair_org_data),
    .east_org_ready(pair_org_ready),
    .east_dsc_valid(pair_dsc_valid),
    .east_dsc_inst(pair_dsc_inst),
    .east_dsc_last(pair_dsc_last),
    .east_dsc_data(pair_dsc_data),
    .east_dsc_ready(pair_dsc_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out0)
  );

  smvd copy1 (
    .clk(pair_clk),
    .rst_n(pair_rst_n),
    .cfg_clk(pair_cfg_clk),
    .cfg_rst_n(pair_cfg_rst_n),
    .chain_pos(pair_chain_pos),
    .cfg_req(pair_cfg_req),
    .cfg_we(pair_cfg_we),
    .cfg_addr(pair_cfg_addr),
    .cfg_wdata(pair_cfg_wdata),
    .cfg_ack(pair_cfg_ack),
    .cfg_rdata(pair_cfg_rdata),
    .win_valid(pair_win_valid),
    .win_inst(pair_win_inst),
    .win_bank(pair_win_bank),
    .win_addr(pair_win_addr),
    .win_data(pair_win_data),
    .win_ready(pair_win_ready),
    .org_valid(pair_org_valid),
    .org_inst(pair_org_inst),
    .org_addr(pair_org_addr),
    .org_data(pair_org_data),
    .org_ready(pair_org_ready),
    .dsc_valid(pair_dsc_valid),
    .dsc_inst(pair_dsc_inst),
    .dsc_last(pair_dsc_last),
    .dsc_data(pair_dsc_data),
    .dsc_ready(pair_dsc_ready),
    .res_valid(res1_valid),
    .res_data(res1_data),
    .res_ready(res1_ready),
    .east_clk(),
    .east_rst_n(),
    .east_cfg_clk(),
    .east_cfg_rst_n(),
    .east_chain_pos(),
    .east_cfg_req(last_cfg_req),
    .east_cfg_we(),
    .east_cfg_addr(),
    .east_cfg_wdata(),
    .east_cfg_ack(1'b0),
    .east_cfg_rdata(32'd0),
    .east_win_valid(last_win_valid),
    .east_win_inst(),
    .east_win_bank(),
    .east_win_addr(),
    .east_win_data(),
    .east_win_ready(1'b1),
    .east_org_valid(last_org_valid),
    .east_org_inst(),
    .east_org_addr(),
    .east_org_data(),
    .east_org_ready(1'b1),
    .east_dsc_valid(last_dsc_valid),
    .east_dsc_inst(),
    .east_dsc_last(),
    .east_dsc_data(),
    .east_dsc_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out1)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1.3;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // Vectors of the sizes set
  reg [31:0]  vec_jobs [0:63];
  reg [63:0]  vec_dsc [0:1023];
  reg [127:0] vec_win [0:16383];
  reg [159:0] vec_org [0:1023];
  reg [63:0]  vec_res [0:63];

  integer errors;
  integer window_beats0;
  integer window_beats1;
  integer east_requests1;
  integer forwarded_requests;

  // Register access on the first copy's west port
  task cfg_access;
    input         we;
    input  [7:0]  address;
    input  [31:0] wdata;
    output [31:0] rdata;
    integer waited;
    begin
      cfg_req <= 1'b1;
      cfg_we <= we;
      cfg_addr <= address;
      cfg_wdata <= wdata;
      waited = 0;
      @(posedge cfg_clk);
      while (!cfg_ack && waited < 40) begin
        waited = waited + 1;
        @(posedge cfg_clk);
      end
      if (!cfg_ack) begin
        $display("PAIR FAIL access to %02h not acknowledged in 40 cycles", address);
        errors = errors + 1;
      end
      rdata = cfg_rdata;
      cfg_req <= 1'b0;
    end
  endtask

  task expect_register;
    input [7:0]  address;
    input [31:0] expected_value;
    input [31:0] mask;
    reg   [31:0] value;
    begin
      cfg_access(1'b0, address, 32'd0, value);
      if ((value & mask) !== (expected_value & mask)) begin
        $display("PAIR FAIL register %02h reads %08h, expected %08h under mask %08h", address, value, expected_value, mask);
        errors = errors + 1;
      end
    end
  endtask

  task write_register;
    input [7:0]  address;
    input [31:0] wdata;
    reg   [31:0] value;
    begin
      cfg_access(1'b1, address, wdata, value);
    end
  endtask

  // Window and original loads of one job into the copy that inst names
  task load_windows;
    input integer job;
    input         inst;
    integer i;
    integer b;
    integer slot;
    begin
      slot = vec_dsc[16 * job][17:16];
      for (i = 0; i < 64; i = i + 1)
        for (b = 0; b < 4; b = b + 1) begin
          win_valid <= 1'b1;
          win_inst <= inst;
          win_bank <= b;
          win_addr <= 64 * slot + i;
          win_data <= vec_win[256 * job + 64 * b + i];
          @(posedge clk);
          while (!win_ready)
            @(posedge clk);
        end
      win_valid <= 1'b0;
    end
  endtask

  task load_original;
    input integer job;
    input         inst;
    integer r;
    integer slot;
    begin
      slot = vec_dsc[16 * job][19:18];
      for (r = 0; r < 16; r = r + 1) begin
        org_valid <= 1'b1;
        org_inst <= inst;
        org_addr <= 16 * slot + r;
        org_data <= vec_org[16 * job + r];
        @(posedge clk);
        while (!org_ready)
          @(posedge clk);
      end
      org_valid <= 1'b0;
    end
  endtask

  task send_descriptor;
    input integer job;
    input         inst;
    integer k;
    integer beats;
    begin
      beats = vec_jobs[job][3:0];
      for (k = 0; k < beats; k = k + 1) begin
        dsc_valid <= 1'b1;
        dsc_inst <= inst;
        dsc_last <= k == beats - 1;
        dsc_data <= vec_dsc[16 * job + k];
        @(posedge clk);
        while (!dsc_ready)
          @(posedge clk);
      end
      dsc_valid <= 1'b0;
    end
  endtask

  // Results of both copies
  reg [1:0] results_seen;

  always @(posedge clk) begin
    if (res0_valid && res0_ready) begin
      if (res0_data !== vec_res[0])
        $display("PAIR FAIL copy 0 result %016h, expected %016h", res0_data, vec_res[0]);
      if (res0_data !== vec_res[0])
        errors = errors + 1;
      results_seen[0] <= 1'b1;
    end
    if (res1_valid && res1_ready) begin
      if (res1_data !== vec_res[1])
        $display("PAIR FAIL copy 1 result %016h, expected %016h", res1_data, vec_res[1]);
      if (res1_data !== vec_res[1])
        errors = errors + 1;
      results_seen[1] <= 1'b1;
    end
  end

  // Requests that must stay inside the pair
  always @(posedge cfg_clk) begin
    if (last_cfg_req === 1'b1)
      east_requests1 = east_requests1 + 1;
    if (pair_cfg_req === 1'b1 && cfg_req && !cfg_addr[7])
      forwarded_requests = forwarded_requests + 1;
  end

  // Window beats of each copy
  always @(posedge clk) begin
    if (pair_win_valid && pair_win_ready)
      window_beats0 = window_beats0 + 1;
    if (last_win_valid)
      window_beats1 = window_beats1 + 1;
  end

  reg [31:0] value;
  integer n;

  initial begin
    errors = 0;
    window_beats0 = 0;
    window_beats1 = 0;
    east_requests1 = 0;
    forwarded_requests = 0;
    results_seen = 2'b00;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    win_valid = 1'b0;
    win_inst = 1'b0;
    win_bank = 2'd0;
    win_addr = 8'd0;
    win_data = 128'd0;
    org_valid = 1'b0;
    org_inst = 1'b0;
    org_addr = 6'd0;
    org_data = 160'd0;
    dsc_valid = 1'b0;
    dsc_inst = 1'b0;
    dsc_last = 1'b0;
    dsc_data = 64'd0;
    res0_ready = 1'b1;
    res1_ready = 1'b1;
    $readmemh("tests/cases/sizes.jobs.hex", vec_jobs);
    $readmemh("tests/cases/sizes.dsc.hex", vec_dsc);
    $readmemh("tests/cases/sizes.win.hex", vec_win);
    $readmemh("tests/cases/sizes.org.hex", vec_org);
    $readmemh("tests/cases/sizes.res.hex", vec_res);

    // Only the first copy's pins are driven
    repeat (8)
      @(posedge cfg_clk);
    #0.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6)
      @(posedge cfg_clk);

    // Registers of both copies
    expect_register(8'h00, 32'h534d_0100, 32'hffff_ff00);
    expect_register(8'h80, 32'h534d_0100, 32'hffff_ff00);
    expect_register(8'h01, 32'h0000_0000, 32'hffff_ffff);
    expect_register(8'h81, 32'h0000_0001, 32'hffff_ffff);
    write_register(8'h04, 32'h1111_2222);
    write_register(8'h84, 32'h3333_4444);
    expect_register(8'h04, 32'h1111_2222, 32'hffff_ffff);
    expect_register(8'h84, 32'h3333_4444, 32'hffff_ffff);

    // A read of the first copy must not leave the second one waiting
    for (n = 0; n < 8; n = n + 1) begin
      expect_register(8'h00, 32'h534d_0100, 32'hffff_ff00);
      expect_register(8'h84, 32'h3333_4444, 32'hffff_ffff);
      expect_register(8'h02, 32'h0000_0000, 32'hffff_ffff);
      expect_register(8'h81, 32'h0000_0001, 32'hffff_ffff);
    end

    // A job on each copy
    fork
      begin
        load_windows(0, 1'b0);
        load_windows(1, 1'b1);
      end
      begin
        load_original(0, 1'b0);
        load_original(1, 1'b1);
      end
    join
    send_descriptor(0, 1'b0);
    send_descriptor(1, 1'b1);
    n = 0;
    while (results_seen !== 2'b11 && n < 4000) begin
      n = n + 1;
      @(posedge clk);
    end
    if (results_seen !== 2'b11) begin
      $display("PAIR FAIL results seen %b after 4000 cycles", results_seen);
      errors = errors + 1;
    end

    // Each copy counted its own result
    repeat (20)
      @(posedge cfg_clk);
    expect_register(8'h02, 32'h0000_0001, 32'hffff_ffff);
    expect_register(8'h82, 32'h0000_0001, 32'hffff_ffff);

    if (east_requests1 != 0) begin
      $display("PAIR FAIL the second copy forwarded %0d request cycles to its tied-off east port", east_requests1);
      errors = errors + 1;
    end
    if (forwarded_requests != 0) begin
      $display("PAIR FAIL %0d request cycles for the first copy reached the second", forwarded_requests);
      errors = errors + 1;
    end
    if (window_beats0 != 512 || window_beats1 != 512) begin
      $display("PAIR FAIL window beats: %0d into the second copy, %0d out of it, expected 512", window_beats0, window_beats1);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PAIR PASS");
    else
      $display("PAIR FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("PAIR FAIL watchdog");
    $finish;
  end

endmodule
