// Runs of the smvd testbench

  bit stall_bursts = 1'b0;

  // Vector sets
  task automatic load_set(input string name);
    string base;
    base = {"tests/cases/", name};
    vec_count[0] = 32'd0;
    for (int j = 0; j < job_limit; j++) begin
      vec_jobs[j] = 32'd0;
      vec_res[j] = '1;
    end
    $readmemh({base, ".count.hex"}, vec_count);
    job_count = int'(vec_count[0]);
    if (job_count < 1 || job_count > MAX_JOBS)
      fail($sformatf("set %s: job count %0d unreadable or over %0d", name, job_count, MAX_JOBS));
    $readmemh({base, ".jobs.hex"}, vec_jobs);
    $readmemh({base, ".dsc.hex"}, vec_dsc);
    $readmemh({base, ".win.hex"}, vec_win);
    $readmemh({base, ".org.hex"}, vec_org);
    $readmemh({base, ".res.hex"}, vec_res);
    $readmemh({base, ".cost.hex"}, vec_cost);
    for (int j = 0; j < job_count; j++) begin
      if (job_beats(j) == 0 || vec_res[j][63:41] != 23'd0)
        fail($sformatf("set %s: job %0d has no beats or no result in the vectors", name, j));
    end
    set_name = name;
    set_number++;
  endtask

  function automatic void all_jobs(ref int order[$]);
    order.delete();
    for (int j = 0; j < job_count; j++)
      order.push_back(j);
  endfunction

  // Waits
  task automatic cfg_settle();
    while (cfg_queue.size() > 0 || cfg_pending)
      @(posedge cfg_clk);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] rdata);
    longint id;
    id = cfg_push(1'b0, address, 32'd0, 1'b0, 32'd0, 32'd0, "read", 0);
    while (!cfg_done[id])
      @(posedge cfg_clk);
    rdata = cfg_result[id];
  endtask

  task automatic wait_runner();
    while (runner_state != RUNNER_IDLE || job_requests.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_jobs();
    wait_runner();
    while (own_outstanding > 0)
      @(posedge clk);
  endtask

  task automatic wait_west_idle();
    while (!loads_taken() || descriptor_queue.size() > 0 || descriptor_pending)
      @(posedge clk);
  endtask

  task automatic wait_east_drained();
    while (east_window_expect.size() > 0 || east_original_expect.size() > 0 || east_descriptor_expect.size() > 0)
      @(posedge clk);
  endtask

  // Power-up reset of both domains, then the lane count from ID
  task automatic power_up();
    logic [31:0] value;
    repeat (6)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_rise = cycle;
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;
    cfg_rise = cfg_cycle;
    repeat (6)
      @(posedge cfg_clk);

    cfg_read(own_register(0), value);
    if (value[31:16] !== 16'h534d || value[15:8] !== 8'd1 || !(value[7:0] == 8'd2 || value[7:0] == 8'd4))
      fail($sformatf("ID reads %08h, expected 534d01 followed by L of 2 or 4", value));
    lanes = int'(value[7:0]);
    slot_cycles = 128 / lanes;
  endtask

  function automatic void report_jobs(input string what);
    $display("%s: %0d results bit-exact, %0d unspecified, %0d latencies checked, worst %0d cycles, least slack %0d cycles",
             what, results_exact, results_unspecified, latency_checked, latency_worst,
             latency_least_slack == NEVER ? 0 : latency_least_slack);
  endfunction

  // End of every run: drain, check the counters at rest, pass
  task automatic finish_run();
    background_registers = 1'b0;
    stall_bursts = 1'b0;
    res_hold = 1'b0;
    east_hold = 1'b0;
    east_ready_percent = 100;
    wait_jobs();
    wait_west_idle();
    wait_east_drained();
    cfg_settle();
    repeat (60)
      @(posedge clk);
    if (expected.size() != 0)
      fail("results still outstanding at the end");
    status_expect(1'b0, 1'b0, 1'b0, results_since_clear, "at the end");
    cfg_settle();
    report_jobs(test_name);
    $display("registers: %0d accesses, %0d forwarded; east: %0d window, %0d original, %0d descriptor beats",
             cfg_accesses, cfg_forwarded, east_window_done, east_original_done, east_descriptor_done);
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Stalls in bursts on the result and east ports
  task automatic stall_pattern();
    while (stall_bursts) begin
      repeat ($urandom_range(20, 200))
        @(posedge clk);
      res_hold = $urandom_range(2) != 0;
      east_hold = $urandom_range(2) != 1;
      repeat ($urandom_range(10, 150))
        @(posedge clk);
      res_hold = 1'b0;
      east_hold = 1'b0;
    end
  endtask

  // Runs
  task automatic run_sizes();
    int order[$];
    load_set("sizes");
    all_jobs(order);
    request_jobs(order, 1'b1, 1'b1);
  endtask

  task automatic run_ties();
    int order[$];
    load_set("ties");
    all_jobs(order);
    request_jobs(order, 1'b0, 1'b1);
  endtask

  task automatic run_random();
    int order[$];
    load_set("random");
    all_jobs(order);
    east_ready_percent = 80;
    background_registers = 1'b1;
    request_jobs(order, 1'b1, 1'b1);
    wait_jobs();

    // Every offset index wins in both store entries
    load_set("winners");
    all_jobs(order);
    request_jobs(order, 1'b1, 1'b1);
    wait_jobs();

    // Every Hadamard coefficient at its largest magnitude, in both signs
    load_set("basis");
    all_jobs(order);
    request_jobs(order, 1'b1, 1'b1);
    wait_jobs();
  endtask

  task automatic run_backpressure();
    int order[$];
    load_set("random");
    all_jobs(order);
    window_gap_percent = 30;
    original_gap_percent = 40;
    descriptor_gap_percent = 40;
    res_ready_percent = 50;
    east_ready_percent = 50;
    cfg_gap_percent = 30;
    latency_enable = 1'b0;
    stall_bursts = 1'b1;
    background_registers = 1'b1;
    fork
      stall_pattern();
    join_none
    request_jobs(order, 1'b1, 1'b0);
    wait_jobs();
    stall_bursts = 1'b0;
    window_gap_percent = 0;
    original_gap_percent = 0;
    descriptor_gap_percent = 0;
    res_ready_percent = 100;
  endtask

  // Window words that a job's first command reads, as lines of its window vector
  function automatic void first_read_lines(input int job, ref int lines[$]);
    logic [63:0] header;
    logic [63:0] offsets;
    int dx;
    int dy;
    int qx;
    int qy;
    int row;
    int column;
    header = vec_dsc[16 * job];
    offsets = vec_dsc[16 * job + 2];
    dx = int'($signed(offsets[5:0]));
    dy = int'($signed(offsets[13:8]));
    lines.delete();
    for (int list = 0; list < 2; list++) begin
      qx = list == 0 ? int'(header[21:20]) + dx : int'(header[25:24]) - dx;
      qy = list == 0 ? int'(header[23:22]) + dy : int'(header[27:26]) - dy;
      row = 4 + (qy >>> 2);
      column = 4 + (qx >>> 2);
      for (int w = column / 12; w <= column / 12 + 1; w++)
        lines.push_back(64 * (2 * list + (w + row) % 2) + 2 * row + w / 2);
    end
  endfunction

  function automatic bit contains(input int values[$], input int value);
    foreach (values[k])
      if (values[k] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Job b's load except its tail, with the first-read words and original row 0 poisoned first
  function automatic void push_fence_body(input int b, input int tail[$], input int lines[$]);
    int window_base;
    int original_base;
    window_base = 64 * job_window_slot(b);
    original_base = 16 * job_original_slot(b);
    foreach (lines[k])
      push_window(chain_pos, lines[k] / 64, window_base + lines[k] % 64, {8'd0, {12{10'h3ff}}});
    push_original(chain_pos, original_base, {16{10'h3ff}});
    for (int i = 0; i < slot_words; i++)
      for (int bank = 0; bank < bank_count; bank++)
        if (!contains(tail, 64 * bank + i))
          push_window(chain_pos, bank, window_base + i, vec_win[256 * b + 64 * bank + i]);
    for (int r = 1; r < original_rows; r++)
      push_original(chain_pos, original_base + r, vec_org[16 * b + r]);
  endfunction

  // The tail and b's descriptor, whose last beat is presented with the last tail beat
  function automatic void push_fence_tail(input int b, input int tail[$]);
    longint window_mark;
    longint original_mark;
    foreach (tail[k])
      push_window(chain_pos, tail[k] / 64, 64 * job_window_slot(b) + tail[k] % 64, vec_win[256 * b + tail[k]]);
    push_original(chain_pos, 16 * job_original_slot(b), vec_org[16 * b]);
    window_mark = window_presented + window_queue.size();
    original_mark = original_presented + original_queue.size();
    take_credit(b);
    push_descriptor(b, 1'b1, 1'b0, window_mark, original_mark);
  endfunction

  // Job b's first-read words and its descriptor arrive together, lead cycles before job a's candidates end,
  // behind six more words for the bank of b's first word
  task automatic fence_pair(input int a, input int b, input int lead);
    int lines[$];
    int tail[$];
    longint target;

    first_read_lines(b, lines);
    for (int i = 0; i < slot_words && tail.size() < 6; i++)
      if (!contains(lines, 64 * (lines[0] / 64) + i))
        tail.push_back(64 * (lines[0] / 64) + i);
    foreach (lines[k])
      tail.push_back(lines[k]);

    request_job(a, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
    wait_runner();
    while (descriptor_queue.size() > 0 || descriptor_pending)
      @(posedge clk);
    target = last_own_descriptor_edge + longint'(slot_cycles) * job_candidates(a) - lead;
    while (!slot_free(b))
      @(posedge clk);
    push_fence_body(b, tail, lines);
    while (!loads_taken())
      @(posedge clk);
    while (cycle < target)
      @(posedge clk);
    push_fence_tail(b, tail);
    wait_west_idle();
    $display("fence: job %0d behind job %0d, lead %0d: last window beat at edge %0d, descriptor at edge %0d",
             b, a, lead, last_window_edge, last_own_descriptor_edge);
  endtask

  task automatic run_reuse();
    int order[$];
    int unspecified_before;
    int leads[$] = '{64, 56, 48, 40, 32, 24, 16, 8};

    // Slot 0 loaded a fifth and a sixth time
    load_set("sizes");
    for (int j = 0; j < 5; j++)
      order.push_back(j % job_count);
    order.push_back(0);
    order.push_back(1);
    order.push_back(4 % job_count);
    request_jobs(order, 1'b0, 1'b1);
    wait_jobs();
    report_jobs("reuse");

    // Write fence at the worst alignment
    load_set("fence");
    unspecified_before = int'(results_unspecified);
    for (int k = 0; k < leads.size(); k++)
      fence_pair((2 * k) % job_count, (2 * k + 1) % job_count, leads[k]);
    wait_jobs();
    if (int'(results_unspecified) - unspecified_before == leads.size())
      fail("no fence case had its last window beat accepted with the descriptor");
  endtask

  // Second copy of the pair: keeps inst 1, forwards everything, answers every address
  task automatic run_chain();
    int order[$];
    int low_addresses = 8;
    load_set("sizes");
    for (int j = 0; j < job_count && j < 8; j++)
      order.push_back(j);
    request_jobs(order, 1'b1, 1'b1);
    wait_jobs();

    reg_expect(8'h81, 32'd1, 32'hffff_fff1, "STATUS of chain_pos 1");
    for (int a = 0; a < low_addresses; a++)
      reg_expect(8'(a), 32'd0, 32'hffff_ffff, "address bit 7 low at chain_pos 1");
    reg_write(8'h84, 32'h5a5a_0f0f);
    reg_write(8'h04, 32'h1234_5678);
    reg_write(8'h00, 32'hffff_ffff);
    reg_expect(8'h84, 32'h5a5a_0f0f, 32'hffff_ffff, "SCRATCH after a write with bit 7 low");
    reg_expect(8'h80, {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "ID");
    reg_expect(8'h04, 32'd0, 32'hffff_ffff, "SCRATCH with bit 7 low at chain_pos 1");
    cfg_settle();
  endtask

  // Reads taken before the core can answer the status handshake again return the sample that was
  // held through the reset
  function automatic void check_status_held(input longint reads[$], input logic [31:0] held_status,
                                            input logic [31:0] held_jobs);
    int checked;
    logic [31:0] held;
    checked = 0;
    foreach (reads[k]) begin
      if (!cfg_done[reads[k]] || cfg_lost[reads[k]])
        fail("status read across the core release not completed");
      if (cfg_when[reads[k]] - 1 <= status_fresh_edge) begin
        held = k % 2 == 0 ? held_status : held_jobs;
        if (cfg_result[reads[k]] !== held)
          fail($sformatf("%s reads %08h, acknowledged at cfg_clk edge %0d, before the core could answer after its reset (edge %0d); expected the held %08h",
                         k % 2 == 0 ? "STATUS" : "JOBS", cfg_result[reads[k]], cfg_when[reads[k]], status_fresh_edge + 1, held));
        checked++;
      end
    end
    if (checked == 0)
      fail("no status read taken before the core could answer after its reset");
    $display("core_reset: %0d status reads held across the release, STATUS %08h JOBS %08h", checked, held_status, held_jobs);
  endfunction

  // Core reset in mid-traffic, with valid high on every port
  task automatic core_reset_episode(input int episode, input int first);
    longint fall_edge;
    int neighbour_rows = 16;
    int neighbour_descriptors = 4;
    logic [31:0] held_status;
    logic [31:0] held_jobs;
    longint status_reads[$];

    // Two jobs stored, the next load and neighbour descriptors under way
    east_ready_percent = episode == 1 ? 100 : 60;
    request_job(first, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    request_job(first + 1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    wait_runner();
    wait_west_idle();
    east_hold = episode == 0;
    res_hold = episode != 2;
    push_load(first + 2, 1'b1);
    for (int k = 0; k < neighbour_rows; k++)
      push_original(~chain_pos, $urandom_range(63), {$urandom, $urandom, $urandom, $urandom, $urandom});
    for (int k = 0; k < neighbour_descriptors; k++)
      push_neighbour_descriptor();
    repeat (10 + 13 * episode)
      @(posedge clk);
    while (!(win_valid && org_valid && dsc_valid))
      @(posedge clk);

    #(period_ns * (0.2 + 0.25 * episode));
    rst_n = 1'b0;
    core_fall = cycle;
    core_rise = NEVER;
    core_flush_pending = 1'b1;
    fall_edge = cycle;
    while (cycle <= fall_edge + 3)
      @(posedge clk);

    // The register port keeps working
    reg_expect(own_register(0), {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "ID during core reset");
    reg_write(own_register(4), 32'hc0de_0000 + episode);
    reg_expect(own_register(4), 32'hc0de_0000 + episode, 32'hffff_ffff, "SCRATCH during core reset");
    cfg_settle();
    cfg_read(own_register(1), held_status);
    cfg_read(own_register(2), held_jobs);

    // Fresh traffic waits at the ports through the release
    window_queue.delete();
    original_queue.delete();
    descriptor_queue.delete();
    west_abort = 1'b1;
    res_hold = 1'b0;
    east_hold = 1'b0;
    @(posedge clk);
    push_neighbour_descriptor();
    for (int k = 0; k < 3; k++)
      request_job((first + 3 + k) % job_count, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
    @(posedge clk);

    // Status reads back to back across the release
    status_answer_ns = -1.0;
    status_edges_after = 0;
    status_fresh_edge = NEVER;
    for (int k = 0; k < 8; k++)
      status_reads.push_back(cfg_push(1'b0, own_register(1 + k % 2), 32'd0, 1'b0, 32'd0, 32'd0, "status across the core release", 0));
    #(period_ns * 0.4);
    rst_n = 1'b1;
    core_rise = cycle;

    // Counters cleared; the fresh jobs have not reached their descriptors yet
    status_expect(1'b0, 1'b0, 1'b0, 0, "after core reset");
    cfg_settle();
    check_status_held(status_reads, held_status, held_jobs);
    wait_jobs();
    wait_east_drained();
  endtask

  // Core reset while a job runs and the write queues hold beats of the next load. The slots
  // written before the reset are used again without a reload, and the interrupted load is repeated.
  task automatic core_reset_kept(input int kept, input int running, input int loading);
    longint fall_edge;
    longint load_start;

    // Kept slots written and drained
    east_ready_percent = 100;
    request_job(kept, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
    request_job(running, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    wait_jobs();
    repeat (8)
      @(posedge clk);

    // Next load under way behind the running job
    request_job(running, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    wait_runner();
    wait_west_idle();
    repeat (2 * slot_cycles)
      @(posedge clk);
    push_load(loading, 1'b0);
    load_start = window_accepted;
    while (window_accepted < load_start + 80)
      @(posedge clk);

    // Original rows sent again, so that both queues are busy at the reset
    for (int r = 0; r < original_rows; r++)
      push_original(chain_pos, 16 * job_original_slot(loading) + r, vec_org[16 * loading + r]);
    while (window_accepted < load_start + 96 || !(win_valid && org_valid))
      @(posedge clk);

    #(period_ns * 0.35);
    rst_n = 1'b0;
    core_fall = cycle;
    core_rise = NEVER;
    core_flush_pending = 1'b1;
    fall_edge = cycle;
    while (cycle <= fall_edge + 5)
      @(posedge clk);

    // Both kept slots without a reload, then the interrupted load again
    window_queue.delete();
    original_queue.delete();
    descriptor_queue.delete();
    west_abort = 1'b1;
    @(posedge clk);
    request_job(kept, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    request_job(running, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    request_job(loading, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    core_rise = cycle;

    // Queues and east buffers start empty, so every west ready is up at the first edge allowed
    while (cycle != core_rise + 4) begin
      @(posedge clk);
      #(period_ns * 0.25);
    end
    if (!(win_ready && org_ready && dsc_ready))
      fail($sformatf("west readies win %b org %b dsc %b at the first edge after core reset", win_ready, org_ready, dsc_ready));
    wait_jobs();
    wait_east_drained();
  endtask

  // Vertical phase of a job's first offset on one list
  function automatic int first_phase_y(input int job, input int list);
    logic [63:0] header;
    int dy;
    header = vec_dsc[16 * job];
    dy = int'($signed(vec_dsc[16 * job + 2][13:8]));
    return list == 0 ? (int'(header[23:22]) + dy) & 3 : (int'(header[27:26]) - dy) & 3;
  endfunction

  // A job whose first horizontal row reaches the result on both lists: one sub-block, offset 0 the
  // model's winner, and vertical phases of 1 or 2, whose top tap is not zero
  function automatic int first_rows_job();
    for (int j = 0; j < job_count; j++)
      if (!job_malformed(j) && job_subblocks(j) == 1 && vec_res[j][28:24] == 5'd0
          && first_phase_y(j, 0) % 3 != 0 && first_phase_y(j, 1) % 3 != 0)
        return j;
    return -1;
  endfunction

  // Core reset within the first rows of a candidate, swept over the edges after the descriptor. The
  // job starts on other samples in its first-read words, which are written back after the reset,
  // and the same job sent again must read them from the banks.
  task automatic core_reset_first_rows();
    int job;
    int lines[$];
    int window_base;
    longint fall_edge;
    int delays = 12;

    load_set("winners");
    job = first_rows_job();
    if (job < 0)
      fail("set winners has no job for the first-row reset");
    first_read_lines(job, lines);
    window_base = 64 * job_window_slot(job);
    request_job(job, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    wait_runner();

    for (int delay = 0; delay < delays; delay++) begin
      foreach (lines[k])
        push_window(chain_pos, lines[k] / 64, window_base + lines[k] % 64, {8'd0, {12{10'h3ff}}});
      while (!loads_taken())
        @(posedge clk);
      request_job(job, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
      wait_runner();
      while (descriptor_queue.size() > 0 || descriptor_pending)
        @(posedge clk);

      // Pin low delay edges after the last descriptor beat
      #(period_ns * 0.35);
      while (cycle <= last_own_descriptor_edge + delay) begin
        @(posedge clk);
        #(period_ns * 0.35);
      end
      rst_n = 1'b0;
      core_fall = cycle;
      core_rise = NEVER;
      core_flush_pending = 1'b1;
      fall_edge = cycle;
      while (cycle <= fall_edge + 5)
        @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      core_rise = cycle;

      // First-read words written back, then the same job
      foreach (lines[k])
        push_window(chain_pos, lines[k] / 64, window_base + lines[k] % 64, vec_win[256 * job + lines[k]]);
      while (!loads_taken())
        @(posedge clk);
      request_job(job, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
      wait_jobs();
    end
    $display("core_reset: job %0d of set %s restarted after a core reset at %0d edges after its descriptor", job, set_name, delays);
  endtask

  task automatic run_core_reset();
    int episodes = 3;
    load_set("sizes");
    request_job(0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
    request_job(1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
    wait_jobs();
    status_expect(1'b0, 1'b0, 1'b0, 2, "before core reset");
    cfg_settle();
    for (int episode = 0; episode < episodes; episode++)
      core_reset_episode(episode, (4 * episode + 2) % job_count);
    core_reset_kept(12, 13, 14);
    core_reset_first_rows();
  endtask

  // Register-port reset in mid-handshake while jobs run
  task automatic run_cfg_reset();
    int order[$];
    longint id;
    longint fall_edge;
    logic [31:0] value;
    int episodes = 12;

    load_set("sizes");
    all_jobs(order);
    request_jobs(order, 1'b1, 1'b1);

    for (int episode = 0; episode < episodes; episode++) begin
      reg_write(own_register(4), 32'h5eed_0000 + episode);
      reg_write(8'h84, 32'h0bad_0000 + episode);
      cfg_settle();

      // A forwarded or local access under way
      value = episode % 2 == 0 ? 32'h0bad_0000 + episode : 32'h5eed_0000 + episode;
      id = cfg_push(1'b0, episode % 2 == 0 ? 8'h84 : own_register(4), 32'd0, 1'b1, value, 32'hffff_ffff,
                    "access completed across the register-port reset", 0);
      while (!cfg_pending)
        @(posedge cfg_clk);
      repeat (episode % 4)
        @(posedge cfg_clk);
      #(0.3 + 0.29 * episode);
      cfg_rst_n = 1'b0;
      scratch_model = 32'd0;
      neighbour_scratch_model = 32'd0;
      cfg_fall = cfg_cycle;
      cfg_rise = NEVER;
      fall_edge = cfg_cycle;
      while (cfg_cycle <= fall_edge + 3)
        @(posedge cfg_clk);
      if (cfg_done[id] && cfg_when[id] > fall_edge + 2)
        fail("access completed after the register-port outputs cleared");
      cfg_abort = 1'b1;
      repeat (1 + episode % 3)
        @(posedge cfg_clk);

      // First access in the first cycle after release
      #(0.5 + 0.1 * episode);
      cfg_rst_n = 1'b1;
      cfg_rise = cfg_cycle;
      id = cfg_push(1'b0, own_register(4), 32'd0, 1'b1, 32'd0, 32'hffff_ffff, "SCRATCH first after register-port reset", 0);
      cfg_queue[0].relaxed = 1'b1;
      reg_expect(8'h84, 32'd0, 32'hffff_ffff, "neighbour SCRATCH after the pair's register reset");
      reg_expect(own_register(0), {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "ID after register-port reset");
      void'(cfg_push(1'b0, own_register(2), 32'd0, 1'b0, 32'd0, 32'd0, "after register-port reset", 20));
      cfg_queue[cfg_queue.size() - 1].check_jobs = 1'b1;
      cfg_settle();
      if (cfg_lost[id])
        fail("first access after release abandoned");
      if (cfg_when[id] > cfg_rise + 8)
        fail($sformatf("first access after release completed %0d edges after release", cfg_when[id] - cfg_rise));
    end
    wait_jobs();
  endtask

  // Register map, malformed descriptors, credit overflow
  task automatic run_regs();
    int order[$];
    logic [31:0] value;
    int polls;
    logic [31:0] patterns[$] = '{32'ha5a5_5a5a, 32'hffff_ffff, 32'h0000_0000, 32'h1234_5678};
    int unused[$] = '{5, 6, 7, 8, 16, 64, 126, 127};

    // Map at rest
    status_expect(1'b0, 1'b0, 1'b0, 0, "after reset");
    reg_expect(own_register(3), 32'd0, 32'h0000_0001, "CONTROL after reset");
    reg_expect(own_register(4), 32'd0, 32'hffff_ffff, "SCRATCH after reset");
    reg_write(own_register(0), 32'hffff_ffff);
    reg_write(own_register(1), 32'hffff_ffff);
    reg_write(own_register(2), 32'hffff_ffff);
    reg_expect(own_register(0), {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "ID after a write");
    status_expect(1'b0, 1'b0, 1'b0, 0, "after writes to read-only registers");
    for (int k = 0; k < patterns.size(); k++) begin
      reg_write(own_register(4), patterns[k]);
      reg_expect(own_register(4), patterns[k], 32'hffff_ffff, "SCRATCH");
    end
    for (int k = 0; k < unused.size(); k++) begin
      reg_write(own_register(unused[k]), 32'hdead_beef);
      reg_expect(own_register(unused[k]), 32'd0, 32'hffff_ffff, "unused address");
    end
    reg_expect(own_register(4), 32'h1234_5678, 32'hffff_ffff, "SCRATCH after writes to unused addresses");

    // Neighbour's registers through the east port
    reg_expect(8'h80, {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "neighbour ID");
    reg_expect(8'h81, 32'd1, 32'hffff_ffff, "neighbour STATUS");
    reg_write(8'h84, 32'h0f0f_f0f0);
    reg_expect(8'h84, 32'h0f0f_f0f0, 32'hffff_ffff, "neighbour SCRATCH");
    reg_expect(own_register(4), 32'h1234_5678, 32'hffff_ffff, "SCRATCH after the neighbour's write");
    cfg_settle();

    // Busy while a result waits
    load_set("sizes");
    res_hold = 1'b1;
    request_job(0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    while (!res_valid)
      @(posedge clk);
    status_expect(1'b1, 1'b0, 1'b0, 0, "with a result waiting");
    cfg_settle();
    res_hold = 1'b0;
    wait_jobs();
    status_expect(1'b0, 1'b0, 1'b0, 1, "after one result");

    // Malformed descriptors
    load_set("malformed");
    all_jobs(order);
    request_jobs(order, 1'b0, 1'b1);
    wait_jobs();
    status_expect(1'b0, 1'b0, 1'b1, results_since_clear, "after malformed descriptors");
    cfg_settle();

    // Clear
    reg_write(own_register(3), 32'd1);
    polls = 0;
    do begin
      cfg_read(own_register(3), value);
      polls++;
      if (polls > 40)
        fail("CONTROL bit 0 still reads 1 after 40 reads");
    end while (value[0]);
    $display("regs: CONTROL bit 0 read 1 on %0d reads after the clear", polls - 1);
    results_since_clear = 0;
    status_expect(1'b0, 1'b0, 1'b0, 0, "after clear");
    cfg_settle();

    // A descriptor beyond the credit while the store holds two jobs
    load_set("sizes");
    res_hold = 1'b1;
    request_job(3, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    request_job(1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    request_job(2, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    wait_runner();
    while (!res_valid)
      @(posedge clk);
    request_job(3, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    wait_runner();
    for (int k = 0; k < 50 && !(descriptor_queue.size() == 0 && !descriptor_pending); k++)
      @(posedge clk);
    if (descriptor_queue.size() > 0 || descriptor_pending)
      fail("dsc_ready stayed low while this copy's own jobs were stored");
    repeat (40)
      @(posedge clk);
    res_hold = 1'b0;
    wait_jobs();
    repeat (slot_cycles * (job_candidates(3) + 1) + 200)
      @(posedge clk);
    status_expect(1'b0, 1'b1, 1'b0, 2, "after a descriptor beyond the credit");
    reg_write(own_register(3), 32'd1);
    cfg_settle();
    do begin
      cfg_read(own_register(3), value);
    end while (value[0]);
    results_since_clear = 0;
    status_expect(1'b0, 1'b0, 1'b0, 0, "after clearing overflow");
    cfg_settle();

    // The dropped job runs when sent within the credit
    request_job(3, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
    wait_jobs();
  endtask

  // Sustained jobs with the next windows loading beside them
  task automatic run_workload();
    int order[$];
    longint candidates;
    longint span;
    int last;
    load_set("workload");
    idle_noise = 1'b0;
    for (int pass = 0; pass < 2; pass++)
      for (int j = 0; j < job_count; j++)
        order.push_back(j);
    for (int j = 0; j < job_count; j++)
      if (job_candidates(j) < 16)
        fail($sformatf("workload job %0d has S N of %0d, under 16", j, job_candidates(j)));
    result_edges.delete();
    result_candidates.delete();
    request_jobs(order, 1'b0, 1'b1);
    wait_jobs();

    // Steady state from the third result on
    last = result_edges.size() - 1;
    candidates = 0;
    for (int k = 3; k <= last; k++)
      candidates += result_candidates[k];
    if (last < 4 || candidates == 0)
      fail("workload produced too few results to measure");
    span = result_edges[last] - result_edges[2];
    $display("workload: %0d results, %0d candidates in %0d cycles of steady state", last + 1, candidates, span);
    $display("FIGURE candidate_cycles %0.3f", real'(span) / real'(candidates));
    $display("FIGURE lanes %0d", lanes);
  endtask
