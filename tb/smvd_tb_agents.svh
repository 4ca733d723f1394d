// Port drivers, monitors and the east neighbour of the smvd testbench

  // Job vectors
  logic [31:0]  vec_count [0:0];
  logic [31:0]  vec_jobs [0:MAX_JOBS-1];
  logic [63:0]  vec_dsc [0:MAX_JOBS*16-1];
  logic [127:0] vec_win [0:MAX_JOBS*256-1];
  logic [159:0] vec_org [0:MAX_JOBS*16-1];
  logic [63:0]  vec_res [0:MAX_JOBS-1];
  logic [31:0]  vec_cost [0:MAX_JOBS*32-1];
  int           job_count = 0;
  string        set_name = "";
  int           set_number = 0;

  // Sizes kept in variables, so that loops over them stay loops in the compiled bench
  int slot_count = 4;
  int bank_count = 4;
  int slot_words = 64;
  int original_rows = 16;
  int job_limit = MAX_JOBS;

  // Identity
  int lanes = 4;
  int slot_cycles = 32;

  typedef struct packed {
    logic         inst;
    logic [1:0]   bank;
    logic [7:0]   addr;
    logic [127:0] data;
  } window_beat_t;

  typedef struct packed {
    logic         inst;
    logic [5:0]   addr;
    logic [159:0] data;
  } original_beat_t;

  typedef struct packed {
    longint      window_mark;
    longint      original_mark;
    logic        inst;
    logic        last;
    logic [63:0] data;
    int          job;
    logic        expect_result;
    logic        check_latency;
  } descriptor_beat_t;

  typedef struct packed {
    longint       due;
    logic         inst;
    logic [1:0]   bank;
    logic [7:0]   addr;
    logic [127:0] data;
  } east_window_t;

  typedef struct packed {
    longint       due;
    logic         inst;
    logic [5:0]   addr;
    logic [159:0] data;
  } east_original_t;

  typedef struct packed {
    longint      accepted;
    longint      window_needed;
    longint      original_needed;
    logic        inst;
    logic        last;
    logic [63:0] data;
  } east_descriptor_t;

  typedef struct packed {
    longint      accepted;
    longint      reference_edge;
    longint      stalls;
    logic [63:0] result;
    int          job;
    int          set;
    int          candidates;
    logic [1:0]  window_slot;
    logic [1:0]  original_slot;
    logic        check_latency;
    logic        exact;
  } expect_t;

  // West drivers
  window_beat_t     window_queue[$];
  original_beat_t   original_queue[$];
  descriptor_beat_t descriptor_queue[$];
  window_beat_t     window_current = '0;
  original_beat_t   original_current = '0;
  descriptor_beat_t descriptor_current = '0;
  bit     window_pending = 1'b0;
  bit     original_pending = 1'b0;
  bit     descriptor_pending = 1'b0;
  longint window_presented = 0;
  longint original_presented = 0;
  longint window_dropped = 0;
  longint original_dropped = 0;
  int     window_gap_percent = 0;
  int     original_gap_percent = 0;
  int     descriptor_gap_percent = 0;
  bit     west_abort = 1'b0;
  bit     idle_noise = 1'b1;

  // Result and east receivers
  int     res_ready_percent = 100;
  bit     res_hold = 1'b0;
  longint res_stall_edges = 0;
  int     east_ready_percent = 100;
  bit     east_hold = 1'b0;
  bit     east_tied = 1'b0;
  logic   neighbour_stage1 = 1'b0;
  logic   neighbour_stage2 = 1'b0;
  logic   neighbour_stage3 = 1'b0;

  // West acceptance
  longint window_accepted = 0;
  longint original_accepted = 0;
  longint last_window_edge = -1;
  longint last_own_descriptor_edge = -1;

  // East scoreboards
  east_window_t     east_window_expect[$];
  east_original_t   east_original_expect[$];
  east_descriptor_t east_descriptor_expect[$];
  longint east_window_done = 0;
  longint east_original_done = 0;
  longint east_descriptor_done = 0;
  longint east_window_previous = 0;
  longint east_original_previous = 0;
  longint east_window_settled = 0;
  longint east_original_settled = 0;
  bit     east_window_waiting = 1'b0;
  bit     east_original_waiting = 1'b0;
  bit     east_descriptor_waiting = 1'b0;

  // Results
  expect_t expected[$];
  bit      result_seen = 1'b0;
  longint  result_rise = 0;
  bit      result_waiting = 1'b0;
  logic [63:0] result_held = 64'd0;
  longint  results_since_clear = 0;
  longint  results_exact = 0;
  longint  results_unspecified = 0;
  longint  result_edges[$];
  int      result_candidates[$];
  int      own_outstanding = 0;
  int      slot_window_users [0:3] = '{0, 0, 0, 0};
  int      slot_original_users [0:3] = '{0, 0, 0, 0};
  bit      chain_valid = 1'b0;
  longint  chain_next = 0;
  bit      latency_enable = 1'b1;
  int      latency_checked = 0;
  longint  latency_least_slack = NEVER;
  longint  latency_worst = 0;

  // Core reset episodes; the pin is low from time zero
  longint core_fall = 0;
  longint core_rise = NEVER;
  bit     core_flush_pending = 1'b0;

  // The core may first answer the status handshake at edge core_rise + 18, once the logic has left
  // reset at core_rise + 2 and idled for 15 cycles. We take one edge less. A read taken up to the
  // second cfg_clk edge after that one still returns the sample from before the reset.
  int     status_idle_edges = 17;
  real    status_answer_ns = -1.0;
  int     status_edges_after = 0;
  longint status_fresh_edge = NEVER;

  function automatic bit core_quiet_edge(input longint at_edge);
    return at_edge >= core_fall + 3 && at_edge <= core_rise + 3;
  endfunction

  function automatic bit core_disturbed(input longint at_edge);
    return at_edge >= core_fall + 3 && at_edge <= core_rise + 4;
  endfunction

  // Vector fields
  function automatic int job_beats(input int job);
    return int'(vec_jobs[job][3:0]);
  endfunction

  function automatic int job_offsets(input int job);
    return int'(vec_jobs[job][8:4]) + 1;
  endfunction

  function automatic int job_subblocks(input int job);
    return int'(vec_jobs[job][10:9]) + 1;
  endfunction

  function automatic bit job_malformed(input int job);
    return vec_jobs[job][11];
  endfunction

  function automatic int job_candidates(input int job);
    return job_malformed(job) ? 0 : job_subblocks(job) * job_offsets(job);
  endfunction

  function automatic int job_window_slot(input int job);
    return int'(vec_dsc[16 * job][17:16]);
  endfunction

  function automatic int job_original_slot(input int job);
    return int'(vec_dsc[16 * job][19:18]);
  endfunction

  function automatic string result_text(input logic [63:0] value);
    return $sformatf("%016h (cost %0d index %0d tag %02h error %0d)", value, value[23:0], value[28:24], value[39:32], value[40]);
  endfunction

  // Core flush at the edge where the port outputs clear
  function automatic void flush_core_state();
    east_window_expect.delete();
    east_original_expect.delete();
    east_descriptor_expect.delete();
    east_window_waiting = 1'b0;
    east_original_waiting = 1'b0;
    east_descriptor_waiting = 1'b0;
    east_window_done = window_accepted;
    east_original_done = original_accepted;
    east_window_previous = window_accepted;
    east_original_previous = original_accepted;
    east_window_settled = window_accepted;
    east_original_settled = original_accepted;
    expected.delete();
    result_seen = 1'b0;
    result_waiting = 1'b0;
    own_outstanding = 0;
    for (int s = 0; s < slot_count; s++) begin
      slot_window_users[s] = 0;
      slot_original_users[s] = 0;
    end
    chain_valid = 1'b0;
    results_since_clear = 0;
  endfunction

  function automatic void monitor_core_reset();
    if (core_quiet_edge(cycle)) begin
      if (win_ready || org_ready || dsc_ready)
        fail($sformatf("west ready high during core reset (win %b org %b dsc %b)", win_ready, org_ready, dsc_ready));
      if (res_valid)
        fail("res_valid high during core reset");
      if (east_win_valid || east_org_valid || east_dsc_valid)
        fail($sformatf("east valid high during core reset (win %b org %b dsc %b)", east_win_valid, east_org_valid, east_dsc_valid));
    end
  endfunction

  // Results against the model
  function automatic void monitor_result();
    expect_t entry;
    longint latency;
    longint bound;

    if (!res_valid) begin
      if (result_waiting && !core_disturbed(cycle))
        fail("res_valid fell before its transfer");
      result_waiting = 1'b0;
      result_seen = 1'b0;
      return;
    end

    if (result_waiting && res_data !== result_held)
      fail($sformatf("res_data changed while waiting for res_ready: %016h then %016h", result_held, res_data));
    if (!result_seen) begin
      result_rise = cycle - 1;
      result_seen = 1'b1;
    end
    if (expected.size() == 0)
      fail($sformatf("result %s with no job outstanding", result_text(res_data)));
    if (!res_ready) begin
      result_waiting = 1'b1;
      result_held = res_data;
      return;
    end

    entry = expected.pop_front();
    result_waiting = 1'b0;
    result_seen = 1'b0;
    results_since_clear++;
    own_outstanding--;
    slot_window_users[entry.window_slot]--;
    slot_original_users[entry.original_slot]--;
    result_edges.push_back(result_rise);
    result_candidates.push_back(entry.candidates);

    if (entry.exact) begin
      if (res_data !== entry.result) begin
        string detail;
        detail = "";
        if (entry.set == set_number && res_data[40] == 1'b0 && entry.result[40] == 1'b0)
          detail = $sformatf("; the model's cost of offset %0d is %0d", res_data[28:24], vec_cost[32 * entry.job + res_data[28:24]]);
        fail($sformatf("job %0d of set %s: result %s, expected %s, descriptor accepted at edge %0d%s",
                       entry.job, set_name, result_text(res_data), result_text(entry.result), entry.accepted, detail));
      end
      results_exact++;
    end else begin
      if (res_data[63:29] !== entry.result[63:29])
        fail($sformatf("job %0d of set %s: result %s, expected tag and flags of %s",
                       entry.job, set_name, result_text(res_data), result_text(entry.result)));
      results_unspecified++;
    end

    if (entry.check_latency && latency_enable && entry.stalls == res_stall_edges && entry.candidates > 0) begin
      latency = result_rise - entry.reference_edge;
      bound = longint'(slot_cycles) * (entry.candidates + 1) + 16;
      if (latency > bound)
        fail($sformatf("job %0d of set %s: res_valid rose %0d cycles after its reference edge %0d, bound T (S N + 1) + 16 = %0d (S N = %0d)",
                       entry.job, set_name, latency, entry.reference_edge, bound, entry.candidates));
      latency_checked++;
      if (bound - latency < latency_least_slack)
        latency_least_slack = bound - latency;
      if (latency > latency_worst)
        latency_worst = latency;
    end
  endfunction

  // East port against the accepted west beats. A descriptor beat counts the window and original
  // beats ahead of it one edge late, so it is checked against those that left before the
  // previous edge.
  function automatic void monitor_east();
    bit disturbed;
    disturbed = core_disturbed(cycle);
    east_window_settled = east_window_previous;
    east_original_settled = east_original_previous;
    east_window_previous = east_window_done;
    east_original_previous = east_original_done;

    if (east_dsc_valid) begin
      if (east_descriptor_expect.size() == 0)
        fail($sformatf("east descriptor beat %016h that was never accepted", east_dsc_data));
      if (east_dsc_inst !== east_descriptor_expect[0].inst || east_dsc_last !== east_descriptor_expect[0].last
          || east_dsc_data !== east_descriptor_expect[0].data)
        fail($sformatf("east descriptor beat inst %b last %b data %016h, expected inst %b last %b data %016h",
                       east_dsc_inst, east_dsc_last, east_dsc_data, east_descriptor_expect[0].inst,
                       east_descriptor_expect[0].last, east_descriptor_expect[0].data));
      if (east_window_settled < east_descriptor_expect[0].window_needed || east_original_settled < east_descriptor_expect[0].original_needed)
        fail($sformatf("east descriptor beat presented within an edge of window or original beats accepted before it (window %0d of %0d, original %0d of %0d left)",
                       east_window_settled, east_descriptor_expect[0].window_needed, east_original_settled, east_descriptor_expect[0].original_needed));
      if (east_dsc_ready) begin
        void'(east_descriptor_expect.pop_front());
        east_descriptor_done++;
        east_descriptor_waiting = 1'b0;
      end else begin
        east_descriptor_waiting = 1'b1;
      end
    end else begin
      if (east_descriptor_waiting && !disturbed)
        fail("east_dsc_valid fell before its transfer");
      east_descriptor_waiting = 1'b0;
      if (east_descriptor_expect.size() > 0 && east_descriptor_expect[0].accepted < cycle && !disturbed
          && east_window_settled >= east_descriptor_expect[0].window_needed
          && east_original_settled >= east_descriptor_expect[0].original_needed)
        fail("east descriptor beat not presented once accepted, at the head and an edge past the beats ahead of it");
    end

    if (east_win_valid) begin
      if (east_window_expect.size() == 0)
        fail($sformatf("east window beat bank %0d addr %0d that was never accepted", east_win_bank, east_win_addr));
      if (east_win_inst !== east_window_expect[0].inst || east_win_bank !== east_window_expect[0].bank
          || east_win_addr !== east_window_expect[0].addr || east_win_data !== east_window_expect[0].data)
        fail($sformatf("east window beat inst %b bank %0d addr %0d data %032h, expected inst %b bank %0d addr %0d data %032h",
                       east_win_inst, east_win_bank, east_win_addr, east_win_data, east_window_expect[0].inst,
                       east_window_expect[0].bank, east_window_expect[0].addr, east_window_expect[0].data));
      if (east_win_ready) begin
        void'(east_window_expect.pop_front());
        east_window_done++;
        east_window_waiting = 1'b0;
      end else begin
        east_window_waiting = 1'b1;
      end
    end else begin
      if (east_window_waiting && !disturbed)
        fail("east_win_valid fell before its transfer");
      east_window_waiting = 1'b0;
      if (east_window_expect.size() > 0 && east_window_expect[0].due == cycle && !disturbed)
        fail("east window beat not presented one cycle after acceptance with the east buffer empty");
    end

    if (east_org_valid) begin
      if (east_original_expect.size() == 0)
        fail($sformatf("east original beat addr %0d that was never accepted", east_org_addr));
      if (east_org_inst !== east_original_expect[0].inst || east_org_addr !== east_original_expect[0].addr
          || east_org_data !== east_original_expect[0].data)
        fail($sformatf("east original beat inst %b addr %0d data %040h, expected inst %b addr %0d data %040h",
                       east_org_inst, east_org_addr, east_org_data, east_original_expect[0].inst,
                       east_original_expect[0].addr, east_original_expect[0].data));
      if (east_org_ready) begin
        void'(east_original_expect.pop_front());
        east_original_done++;
        east_original_waiting = 1'b0;
      end else begin
        east_original_waiting = 1'b1;
      end
    end else begin
      if (east_original_waiting && !disturbed)
        fail("east_org_valid fell before its transfer");
      east_original_waiting = 1'b0;
      if (east_original_expect.size() > 0 && east_original_expect[0].due == cycle && !disturbed)
        fail("east original beat not presented one cycle after acceptance with the east buffer empty");
    end
  endfunction

  // West transfers, in the order window, original, descriptor
  function automatic void monitor_west();
    if (win_valid && win_ready) begin
      east_window_t beat;
      beat.due = east_window_expect.size() == 0 ? cycle + 1 : NEVER;
      beat.inst = win_inst;
      beat.bank = win_bank;
      beat.addr = win_addr;
      beat.data = win_data;
      east_window_expect.push_back(beat);
      window_accepted++;
      last_window_edge = cycle;
    end

    if (org_valid && org_ready) begin
      east_original_t beat;
      beat.due = east_original_expect.size() == 0 ? cycle + 1 : NEVER;
      beat.inst = org_inst;
      beat.addr = org_addr;
      beat.data = org_data;
      east_original_expect.push_back(beat);
      original_accepted++;
    end

    if (dsc_valid && dsc_ready) begin
      east_descriptor_t beat;
      beat.accepted = cycle;
      beat.window_needed = window_accepted;
      beat.original_needed = original_accepted;
      beat.inst = dsc_inst;
      beat.last = dsc_last;
      beat.data = dsc_data;
      east_descriptor_expect.push_back(beat);

      if (dsc_data !== descriptor_current.data || dsc_last !== descriptor_current.last)
        fail("bench descriptor bookkeeping lost a beat");
      if (dsc_last && dsc_inst == chain_pos) begin
        last_own_descriptor_edge = cycle;
        if (descriptor_current.expect_result) begin
          expect_t entry;
          int job;
          job = descriptor_current.job;
          entry.accepted = cycle;
          entry.reference_edge = cycle;
          if (chain_valid && chain_next > cycle)
            entry.reference_edge = chain_next;
          entry.candidates = job_candidates(job);
          chain_next = entry.reference_edge + longint'(slot_cycles) * entry.candidates;
          chain_valid = 1'b1;
          entry.stalls = res_stall_edges;
          entry.result = vec_res[job];
          entry.job = job;
          entry.set = set_number;
          entry.window_slot = 2'(job_window_slot(job));
          entry.original_slot = 2'(job_original_slot(job));
          entry.check_latency = descriptor_current.check_latency;
          entry.exact = window_accepted + window_dropped >= descriptor_current.window_mark
                        && original_accepted + original_dropped >= descriptor_current.original_mark;
          expected.push_back(entry);
        end
      end
    end
  endfunction

  // West drivers
  function automatic void drive_west();
    if (win_valid && win_ready)
      window_pending = 1'b0;
    if (west_abort && window_pending) begin
      window_pending = 1'b0;
      window_dropped++;
    end
    if (!window_pending) begin
      if (window_queue.size() > 0 && $urandom_range(99) >= window_gap_percent) begin
        window_current = window_queue.pop_front();
        window_presented++;
        window_pending = 1'b1;
        win_valid <= 1'b1;
        win_inst <= window_current.inst;
        win_bank <= window_current.bank;
        win_addr <= window_current.addr;
        win_data <= window_current.data;
      end else begin
        win_valid <= 1'b0;
        if (idle_noise) begin
          win_inst <= 1'($urandom);
          win_bank <= 2'($urandom);
          win_addr <= 8'($urandom);
          win_data <= {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end

    if (org_valid && org_ready)
      original_pending = 1'b0;
    if (west_abort && original_pending) begin
      original_pending = 1'b0;
      original_dropped++;
    end
    if (!original_pending) begin
      if (original_queue.size() > 0 && $urandom_range(99) >= original_gap_percent) begin
        original_current = original_queue.pop_front();
        original_presented++;
        original_pending = 1'b1;
        org_valid <= 1'b1;
        org_inst <= original_current.inst;
        org_addr <= original_current.addr;
        org_data <= original_current.data;
      end else begin
        org_valid <= 1'b0;
        if (idle_noise) begin
          org_inst <= 1'($urandom);
          org_addr <= 6'($urandom);
          org_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
    end

    // A descriptor beat with marks waits until those window and original beats are presented
    if (dsc_valid && dsc_ready)
      descriptor_pending = 1'b0;
    if (west_abort)
      descriptor_pending = 1'b0;
    if (!descriptor_pending) begin
      if (descriptor_queue.size() > 0
          && descriptor_queue[0].window_mark <= window_presented && descriptor_queue[0].original_mark <= original_presented
          && $urandom_range(99) >= descriptor_gap_percent) begin
        descriptor_current = descriptor_queue.pop_front();
        descriptor_pending = 1'b1;
        dsc_valid <= 1'b1;
        dsc_inst <= descriptor_current.inst;
        dsc_last <= descriptor_current.last;
        dsc_data <= descriptor_current.data;
      end else begin
        dsc_valid <= 1'b0;
        if (idle_noise) begin
          dsc_inst <= 1'($urandom);
          dsc_last <= 1'($urandom);
          dsc_data <= {$urandom, $urandom};
        end
      end
    end

    west_abort = 1'b0;
  endfunction

  // The neighbour's west readies, registered, with its own reset synchronizer
  function automatic void drive_receivers();
    if (!res_ready)
      res_stall_edges++;
    res_ready <= !res_hold && $urandom_range(99) < res_ready_percent;

    neighbour_stage1 <= east_rst_n;
    neighbour_stage2 <= neighbour_stage1;
    neighbour_stage3 <= neighbour_stage2;
    if (east_tied) begin
      east_win_ready <= 1'b1;
      east_org_ready <= 1'b1;
      east_dsc_ready <= 1'b1;
    end else if (!neighbour_stage2) begin
      east_win_ready <= 1'b0;
      east_org_ready <= 1'b0;
      east_dsc_ready <= 1'b0;
    end else begin
      east_win_ready <= neighbour_stage3 && !east_hold && $urandom_range(99) < east_ready_percent;
      east_org_ready <= neighbour_stage3 && !east_hold && $urandom_range(99) < east_ready_percent;
      east_dsc_ready <= neighbour_stage3 && !east_hold && $urandom_range(99) < east_ready_percent;
    end
  endfunction

  // Beats of the host
  function automatic void push_window(input bit inst, input int bank, input int address, input logic [127:0] data);
    window_beat_t beat;
    beat.inst = inst;
    beat.bank = 2'(bank);
    beat.addr = 8'(address);
    beat.data = data;
    window_queue.push_back(beat);
  endfunction

  function automatic void push_original(input bit inst, input int address, input logic [159:0] data);
    original_beat_t beat;
    beat.inst = inst;
    beat.addr = 6'(address);
    beat.data = data;
    original_queue.push_back(beat);
  endfunction

  function automatic void push_neighbour_beats(input int count);
    for (int k = 0; k < count; k++) begin
      push_window(~chain_pos, $urandom_range(3), $urandom_range(255), {$urandom, $urandom, $urandom, $urandom});
      if (k % 4 == 0)
        push_original(~chain_pos, $urandom_range(63), {$urandom, $urandom, $urandom, $urandom, $urandom});
    end
  endfunction

  // A whole job load, banks interleaved word by word, with the neighbour's beats mixed in
  function automatic void push_load(input int job, input bit neighbour_traffic);
    int window_base;
    int original_base;
    window_base = 64 * job_window_slot(job);
    original_base = 16 * job_original_slot(job);
    for (int i = 0; i < slot_words; i++) begin
      for (int b = 0; b < bank_count; b++)
        push_window(chain_pos, b, window_base + i, vec_win[256 * job + 64 * b + i]);
      if (neighbour_traffic && i % 16 == 7)
        push_neighbour_beats(3);
    end
    for (int r = 0; r < original_rows; r++)
      push_original(chain_pos, original_base + r, vec_org[16 * job + r]);
  endfunction

  function automatic void push_descriptor(input int job, input bit expect_result, input bit check_latency,
                                          input longint window_mark, input longint original_mark);
    int beats;
    beats = job_beats(job);
    for (int k = 0; k < beats; k++) begin
      descriptor_beat_t beat;
      beat.window_mark = k == beats - 1 ? window_mark : 0;
      beat.original_mark = k == beats - 1 ? original_mark : 0;
      beat.inst = chain_pos;
      beat.last = k == beats - 1;
      beat.data = vec_dsc[16 * job + k];
      beat.job = job;
      beat.expect_result = expect_result;
      beat.check_latency = check_latency;
      descriptor_queue.push_back(beat);
    end
  endfunction

  function automatic void push_neighbour_descriptor();
    int beats;
    beats = $urandom_range(3, 10);
    for (int k = 0; k < beats; k++) begin
      descriptor_beat_t beat;
      beat = '0;
      beat.inst = ~chain_pos;
      beat.last = k == beats - 1;
      beat.data = {$urandom, $urandom};
      descriptor_queue.push_back(beat);
    end
  endfunction

  function automatic bit loads_taken();
    return window_queue.size() == 0 && original_queue.size() == 0 && !window_pending && !original_pending;
  endfunction

  function automatic bit slot_free(input int job);
    return slot_window_users[job_window_slot(job)] == 0 && slot_original_users[job_original_slot(job)] == 0;
  endfunction

  // Credit and slot bookkeeping of an own job
  function automatic void take_credit(input int job);
    own_outstanding++;
    slot_window_users[job_window_slot(job)]++;
    slot_original_users[job_original_slot(job)]++;
  endfunction

  // Job runner: each job loads while the ones before it run, then sends its descriptor within the credit
  typedef struct packed {
    int   job;
    logic load;
    logic send;
    logic credit;
    logic expect_result;
    logic neighbour_traffic;
    logic check_latency;
  } job_request_t;

  localparam int RUNNER_IDLE = 0;
  localparam int RUNNER_SLOT = 1;
  localparam int RUNNER_LOAD = 2;
  localparam int RUNNER_CREDIT = 3;

  job_request_t job_requests[$];
  job_request_t job_current = '0;
  int runner_state = RUNNER_IDLE;
  int runner_sent = 0;

  function automatic void request_job(input int job, input bit load, input bit send, input bit credit,
                                      input bit neighbour_traffic, input bit check_latency);
    job_request_t request;
    request.job = job;
    request.load = load;
    request.send = send;
    request.credit = credit;
    request.expect_result = credit;
    request.neighbour_traffic = neighbour_traffic;
    request.check_latency = check_latency;
    job_requests.push_back(request);
  endfunction

  function automatic void request_jobs(input int order[$], input bit neighbour_traffic, input bit check_latency);
    foreach (order[n])
      request_job(order[n], 1'b1, 1'b1, 1'b1, neighbour_traffic, check_latency);
  endfunction

  function automatic void run_host();
    if (runner_state == RUNNER_IDLE && job_requests.size() > 0) begin
      job_current = job_requests.pop_front();
      runner_state = job_current.load ? RUNNER_SLOT : RUNNER_CREDIT;
    end
    if (runner_state == RUNNER_SLOT && slot_free(job_current.job)) begin
      push_load(job_current.job, job_current.neighbour_traffic);
      runner_state = RUNNER_LOAD;
    end
    if (runner_state == RUNNER_LOAD && loads_taken())
      runner_state = job_current.send ? RUNNER_CREDIT : RUNNER_IDLE;
    if (runner_state == RUNNER_CREDIT && (!job_current.credit || own_outstanding < 2)) begin
      if (job_current.expect_result)
        take_credit(job_current.job);
      push_descriptor(job_current.job, job_current.expect_result, job_current.check_latency, 0, 0);
      if (job_current.neighbour_traffic && runner_sent % 3 == 1)
        push_neighbour_descriptor();
      runner_sent++;
      runner_state = RUNNER_IDLE;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle == core_rise + status_idle_edges)
      status_answer_ns = $realtime;
    if (cycle >= 3) begin
      monitor_core_reset();
      monitor_result();
      monitor_east();
      monitor_west();
      if (core_flush_pending && cycle == core_fall + 2) begin
        flush_core_state();
        core_flush_pending = 1'b0;
      end
    end
    run_host();
    drive_west();
    drive_receivers();
    cycle++;
  end

  // Register host
  typedef struct packed {
    longint      not_before;
    longint      id;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic        relaxed;
    logic        check;
    logic        check_jobs;
    logic [31:0] expected;
    logic [31:0] mask;
  } cfg_command_t;

  cfg_command_t cfg_queue[$];
  cfg_command_t cfg_current = '0;
  bit          cfg_pending = 1'b0;
  int          cfg_seen = 0;
  bit          cfg_abort = 1'b0;
  int          cfg_gap_percent = 0;
  longint      cfg_next_id = 0;
  logic [31:0] cfg_result [longint];
  longint      cfg_when [longint];
  bit          cfg_done [longint];
  bit          cfg_lost [longint];
  string       cfg_message [longint];
  int          cfg_neighbour_accepts [longint];
  bit          cfg_ack_before = 1'b0;
  bit          east_cfg_ack_before = 1'b0;
  logic [31:0] east_cfg_rdata_before = 32'd0;
  longint      cfg_accesses = 0;
  longint      cfg_forwarded = 0;

  // Register reset episodes; the pin is low from time zero
  longint cfg_fall = 0;
  longint cfg_rise = NEVER;

  function automatic bit cfg_quiet_edge(input longint at_edge);
    return at_edge >= cfg_fall + 3 && at_edge <= cfg_rise + 3;
  endfunction

  function automatic bit cfg_disturbed(input longint at_edge);
    return at_edge >= cfg_fall && at_edge <= cfg_rise + 4;
  endfunction

  function automatic bit cfg_is_local(input logic [7:0] address);
    return chain_pos == 1'b1 || address[7] == 1'b0;
  endfunction

  // Neighbour register port, a copy with chain_pos 1
  bit          neighbour_cfg_enabled = 1'b1;
  logic        neighbour_cfg_stage1 = 1'b0;
  logic        neighbour_cfg_stage2 = 1'b0;
  logic        neighbour_cfg_stage3 = 1'b0;
  logic [31:0] neighbour_scratch = 32'd0;

  function automatic logic [31:0] neighbour_read(input logic [7:0] address);
    if (!address[7])
      return 32'd0;
    case (address[6:0])
      7'h00: return {16'h534d, 8'd1, 8'(lanes)};
      7'h01: return 32'd1;
      7'h04: return neighbour_scratch;
      default: return 32'd0;
    endcase
  endfunction

  // Sampled status history for reads that may be up to 16 cfg_clk cycles old
  longint jobs_history [0:63];

  function automatic bit jobs_recent(input logic [15:0] value, input longint at_edge);
    for (longint k = 0; k <= 18; k++)
      if (at_edge - k >= 0 && jobs_history[(at_edge - k) % 64][15:0] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void monitor_cfg(input bit owner_pending, input cfg_command_t owner);
    if (cfg_quiet_edge(cfg_cycle)) begin
      if (cfg_ack)
        fail("cfg_ack high during register-port reset");
      if (east_cfg_req)
        fail("east_cfg_req high during register-port reset");
    end
    if (!cfg_ack && cfg_rdata !== 32'd0)
      fail($sformatf("cfg_rdata %08h outside an acknowledge cycle", cfg_rdata));
    if (cfg_ack && cfg_ack_before)
      fail("cfg_ack high for two cycles");
    if (cfg_ack && !owner_pending)
      fail("cfg_ack with no request");
    if (east_cfg_req) begin
      if (chain_pos)
        fail($sformatf("copy with chain_pos 1 forwarded a request to address %02h", east_cfg_addr));
      if (!east_cfg_addr[7])
        fail($sformatf("request to address %02h forwarded east", east_cfg_addr));
      if (!owner_pending || !owner.addr[7])
        fail("east_cfg_req with no forwarded access in progress");
      if (east_cfg_we !== owner.we || east_cfg_addr !== owner.addr || (owner.we && east_cfg_wdata !== owner.wdata))
        fail($sformatf("forwarded request we %b addr %02h wdata %08h differs from the host's we %b addr %02h wdata %08h",
                       east_cfg_we, east_cfg_addr, east_cfg_wdata, owner.we, owner.addr, owner.wdata));
    end
    if (east_cfg_ack_before && !cfg_disturbed(cfg_cycle)) begin
      if (!cfg_ack)
        fail("neighbour acknowledge not returned on the west port one cycle after it arrived");
      else if (cfg_rdata !== east_cfg_rdata_before)
        fail($sformatf("neighbour read data %08h returned as %08h", east_cfg_rdata_before, cfg_rdata));
    end
    cfg_ack_before = cfg_ack;
    east_cfg_ack_before = east_cfg_ack;
    east_cfg_rdata_before = east_cfg_rdata;
  endfunction

  function automatic longint cfg_push(input logic we, input logic [7:0] address, input logic [31:0] wdata,
                                      input bit check, input logic [31:0] expected_value, input logic [31:0] mask,
                                      input string what, input int gap);
    cfg_command_t command;
    command = '0;
    command.id = cfg_next_id++;
    command.not_before = cfg_cycle + gap;
    command.we = we;
    command.addr = address;
    command.wdata = wdata;
    command.check = check;
    command.expected = expected_value;
    command.mask = mask;
    cfg_done[command.id] = 1'b0;
    cfg_lost[command.id] = 1'b0;
    cfg_message[command.id] = what;
    cfg_queue.push_back(command);
    return command.id;
  endfunction

  // A write acknowledges with the register's old value, which the bench knows for SCRATCH and empty addresses
  logic [31:0] scratch_model = 32'd0;
  logic [31:0] neighbour_scratch_model = 32'd0;

  function automatic void reg_write(input logic [7:0] address, input logic [31:0] wdata);
    bit known;
    logic [31:0] old;
    known = 1'b1;
    old = 32'd0;
    if (address == own_register(4)) begin
      old = scratch_model;
      scratch_model = wdata;
    end else if (!chain_pos && address == 8'h84) begin
      old = neighbour_scratch_model;
      neighbour_scratch_model = wdata;
    end else if (address[7] == chain_pos && address[6:0] < 7'd5) begin
      known = 1'b0;
    end else if (!chain_pos && address[6:0] < 7'd5) begin
      known = 1'b0;
    end
    void'(cfg_push(1'b1, address, wdata, known, old, 32'hffff_ffff, "old value returned by a write", 0));
  endfunction

  function automatic void reg_expect(input logic [7:0] address, input logic [31:0] expected_value, input logic [31:0] mask,
                                     input string what);
    void'(cfg_push(1'b0, address, 32'd0, 1'b1, expected_value, mask, what, 0));
  endfunction

  function automatic logic [7:0] own_register(input int number);
    return {chain_pos, 7'(number)};
  endfunction

  // Status at rest, read after the 16-cycle sampling age
  function automatic void status_expect(input bit busy, input bit overflow, input bit malformed, input longint jobs,
                                        input string when);
    void'(cfg_push(1'b0, own_register(1), 32'd0, 1'b1, {28'd0, malformed, overflow, busy, chain_pos}, 32'hffff_ffff,
                   {"STATUS ", when}, 20));
    void'(cfg_push(1'b0, own_register(2), 32'd0, 1'b1, {16'd0, 16'(jobs)}, 32'hffff_ffff, {"JOBS ", when}, 0));
  endfunction

  // Concurrent register traffic: scratch patterns on both copies and a JOBS age check
  bit background_registers = 1'b0;

  function automatic void push_register_traffic();
    logic [31:0] pattern;
    longint id;
    pattern = $urandom;
    reg_write(own_register(4), pattern);
    reg_expect(own_register(4), pattern, 32'hffff_ffff, "SCRATCH");
    if (!chain_pos) begin
      reg_write(8'h84, ~pattern);
      reg_expect(8'h84, ~pattern, 32'hffff_ffff, "neighbour SCRATCH");
    end
    id = cfg_push(1'b0, own_register(2), 32'd0, 1'b0, 32'd0, 32'd0, "during traffic", $urandom_range(0, 6));
    cfg_queue[cfg_queue.size() - 1].check_jobs = 1'b1;
  endfunction

  function automatic void drive_cfg();
    if (cfg_pending) begin
      cfg_seen++;
      if (cfg_ack) begin
        if (!cfg_current.relaxed && !cfg_disturbed(cfg_cycle)) begin
          if (cfg_is_local(cfg_current.addr) && cfg_seen != 2)
            fail($sformatf("local access to %02h completed at edge %0d of its request, expected the second", cfg_current.addr, cfg_seen));
          if (!cfg_is_local(cfg_current.addr) && cfg_neighbour_accepts[cfg_current.id] != 1)
            fail($sformatf("forwarded access to %02h reached the neighbour %0d times", cfg_current.addr, cfg_neighbour_accepts[cfg_current.id]));
        end
        if (cfg_current.check && (cfg_rdata & cfg_current.mask) !== (cfg_current.expected & cfg_current.mask))
          fail($sformatf("register %02h (%s) reads %08h, expected %08h under mask %08h",
                         cfg_current.addr, cfg_message[cfg_current.id], cfg_rdata, cfg_current.expected, cfg_current.mask));
        if (cfg_current.check_jobs && (cfg_rdata[31:16] !== 16'd0 || !jobs_recent(cfg_rdata[15:0], cfg_cycle)))
          fail($sformatf("JOBS reads %08h, not a count of the last 16 cfg_clk cycles (%s)", cfg_rdata, cfg_message[cfg_current.id]));
        cfg_result[cfg_current.id] = cfg_rdata;
        cfg_when[cfg_current.id] = cfg_cycle;
        cfg_done[cfg_current.id] = 1'b1;
        cfg_pending = 1'b0;
        cfg_accesses++;
        if (!cfg_is_local(cfg_current.addr))
          cfg_forwarded++;
      end else begin
        if (cfg_is_local(cfg_current.addr) && !cfg_current.relaxed && !cfg_disturbed(cfg_cycle) && cfg_seen >= 2)
          fail($sformatf("local access to %02h not acknowledged at the second edge of its request", cfg_current.addr));
        if (cfg_seen > 64 && !cfg_disturbed(cfg_cycle))
          fail($sformatf("access to %02h not acknowledged within 64 cycles", cfg_current.addr));
      end
    end

    if (cfg_abort) begin
      if (cfg_pending) begin
        cfg_lost[cfg_current.id] = 1'b1;
        cfg_done[cfg_current.id] = 1'b1;
        cfg_pending = 1'b0;
      end
      cfg_abort = 1'b0;
    end

    if (!cfg_pending && cfg_queue.size() == 0 && background_registers)
      push_register_traffic();
    if (!cfg_pending) begin
      if (cfg_queue.size() > 0 && cfg_queue[0].not_before <= cfg_cycle && $urandom_range(99) >= cfg_gap_percent) begin
        cfg_current = cfg_queue.pop_front();
        cfg_pending = 1'b1;
        cfg_seen = 0;
        cfg_neighbour_accepts[cfg_current.id] = 0;
        cfg_req <= 1'b1;
        cfg_we <= cfg_current.we;
        cfg_addr <= cfg_current.addr;
        cfg_wdata <= cfg_current.wdata;
      end else begin
        cfg_req <= 1'b0;
        if (idle_noise) begin
          cfg_we <= 1'($urandom);
          cfg_addr <= 8'($urandom);
          cfg_wdata <= $urandom;
        end
      end
    end
  endfunction

  function automatic void drive_neighbour_cfg(input bit owner_pending, input cfg_command_t owner);
    neighbour_cfg_stage1 <= east_cfg_rst_n;
    neighbour_cfg_stage2 <= neighbour_cfg_stage1;
    neighbour_cfg_stage3 <= neighbour_cfg_stage2;
    if (!neighbour_cfg_stage3)
      neighbour_scratch <= 32'd0;

    if (!neighbour_cfg_enabled || !neighbour_cfg_stage2 || east_cfg_ack) begin
      east_cfg_ack <= 1'b0;
      east_cfg_rdata <= 32'd0;
    end else if (east_cfg_req && neighbour_cfg_stage3) begin
      if (!owner_pending || cfg_done[owner.id])
        fail($sformatf("neighbour received a request to %02h with no forwarded access waiting", east_cfg_addr));
      cfg_neighbour_accepts[owner.id]++;
      east_cfg_ack <= 1'b1;
      east_cfg_rdata <= neighbour_read(east_cfg_addr);
      if (east_cfg_we && east_cfg_addr == 8'h84)
        neighbour_scratch <= east_cfg_wdata;
    end
  endfunction

  always @(posedge cfg_clk) begin
    bit owner_pending;
    cfg_command_t owner;
    owner_pending = cfg_pending;
    owner = cfg_current;
    if (cfg_cycle >= 3)
      monitor_cfg(owner_pending, owner);
    drive_cfg();
    drive_neighbour_cfg(owner_pending, owner);
    jobs_history[cfg_cycle % 64] = results_since_clear;
    if (status_answer_ns >= 0.0 && $realtime > status_answer_ns && status_fresh_edge == NEVER) begin
      status_edges_after++;
      if (status_edges_after == 2)
        status_fresh_edge = cfg_cycle;
    end
    cfg_cycle++;
  end
