diff -ruN a/tb/run_internal.sh b/tb/run_internal.sh
--- a/tb/run_internal.sh
+++ b/tb/run_internal.sh
@@ -0,0 +1,24 @@
+#!/bin/sh
+# Conflict runs with the sequencer's status bit in view, outside the sign-off bench; run from the project's root
+src="$(dirname "$0")/.."
+out="${INTERNAL_OUT:-build/tb/internal}"
+cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
+mkdir -p "$out"
+
+if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" --top-module smvd_tb -o bench \
+    "$src/tb/smvd_tb.sv" "$src/tb/smvd_tb_internal.sv" "$src"/rtl/*.v "$src"/sim/*.v "$cells" > "$out/build.log" 2>&1; then
+  echo "internal: does not build, see $out/build.log"
+  exit 1
+fi
+
+status=0
+for test in conflict conflict_reset; do
+  "$out/obj/bench" +test=$test +period_ns=1 > "$out/$test.log" 2>&1
+  grep -E "^internal:|BENCH (PASS|FAIL)" "$out/$test.log"
+  if grep -q "BENCH FAIL" "$out/$test.log" || ! grep -q "BENCH PASS" "$out/$test.log"; then
+    echo "$test: failed, see $out/$test.log"
+    status=1
+  fi
+done
+
+exit $status
diff -ruN a/tb/smvd_pair_tb.v b/tb/smvd_pair_tb.v
--- a/tb/smvd_pair_tb.v
+++ b/tb/smvd_pair_tb.v
@@ -426,8 +426,8 @@
       @(posedge cfg_clk);
 
     // Registers of both copies
-    expect_register(8'h00, 32'h534d_0100, 32'hffff_ff00);
-    expect_register(8'h80, 32'h534d_0100, 32'hffff_ff00);
+    expect_register(8'h00, 32'h534d_0200, 32'hffff_ff00);
+    expect_register(8'h80, 32'h534d_0200, 32'hffff_ff00);
     expect_register(8'h01, 32'h0000_0000, 32'hffff_ffff);
     expect_register(8'h81, 32'h0000_0001, 32'hffff_ffff);
     write_register(8'h04, 32'h1111_2222);
@@ -437,7 +437,7 @@
 
     // A read of the first copy must not leave the second one waiting
     for (n = 0; n < 8; n = n + 1) begin
-      expect_register(8'h00, 32'h534d_0100, 32'hffff_ff00);
+      expect_register(8'h00, 32'h534d_0200, 32'hffff_ff00);
       expect_register(8'h84, 32'h3333_4444, 32'hffff_ffff);
       expect_register(8'h02, 32'h0000_0000, 32'hffff_ffff);
       expect_register(8'h81, 32'h0000_0001, 32'hffff_ffff);
diff -ruN a/tb/smvd_tb.sv b/tb/smvd_tb.sv
--- a/tb/smvd_tb.sv
+++ b/tb/smvd_tb.sv
@@ -212,7 +212,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "sizes";
-    chain_pos = (test_name == "chain");
+    chain_pos = test_name == "chain" || test_name == "conflict";
     neighbour_cfg_enabled = !chain_pos;
     east_tied = chain_pos;
 
@@ -228,6 +228,8 @@
       "core_reset": run_core_reset();
       "cfg_reset": run_cfg_reset();
       "regs": run_regs();
+      "conflict": run_conflict();
+      "conflict_reset": run_conflict_reset();
       "workload": run_workload();
       default: fail($sformatf("unknown run +test=%s", test_name));
     endcase
diff -ruN a/tb/smvd_tb_agents.svh b/tb/smvd_tb_agents.svh
--- a/tb/smvd_tb_agents.svh
+++ b/tb/smvd_tb_agents.svh
@@ -20,6 +20,7 @@
   int job_limit = MAX_JOBS;
 
   // Identity
+  localparam logic [7:0] VERSION = 8'd2;
   int lanes = 4;
   int slot_cycles = 32;
 
@@ -122,6 +123,16 @@
   longint last_window_edge = -1;
   longint last_own_descriptor_edge = -1;
 
+  // Edges of the latest kept beats, for cases that place a beat on one exact edge
+  longint window_kept_edge = -1;
+  longint original_kept_edge = -1;
+  longint own_descriptor_edges[$];
+  bit     own_descriptor_closed = 1'b1;
+  longint result_transfer_edge = -1;
+
+  // Edges at which a kept beat hit a slot in use, so that conflict must be set there
+  longint conflict_set_edges[$];
+
   // East scoreboards
   east_window_t     east_window_expect[$];
   east_original_t   east_original_expect[$];
@@ -170,6 +181,7 @@
   real    status_answer_ns = -1.0;
   int     status_edges_after = 0;
   longint status_fresh_edge = NEVER;
+  longint core_leave_cfg_edge = NEVER;
 
   function automatic bit core_quiet_edge(input longint at_edge);
     return at_edge >= core_fall + 3 && at_edge <= core_rise + 3;
@@ -281,6 +293,7 @@
     result_waiting = 1'b0;
     result_seen = 1'b0;
     results_since_clear++;
+    result_transfer_edge = cycle;
     own_outstanding--;
     slot_window_users[entry.window_slot]--;
     slot_original_users[entry.original_slot]--;
@@ -416,6 +429,8 @@
       east_window_expect.push_back(beat);
       window_accepted++;
       last_window_edge = cycle;
+      if (win_inst == chain_pos)
+        window_kept_edge = cycle;
     end
 
     if (org_valid && org_ready) begin
@@ -426,6 +441,8 @@
       beat.data = org_data;
       east_original_expect.push_back(beat);
       original_accepted++;
+      if (org_inst == chain_pos)
+        original_kept_edge = cycle;
     end
 
     if (dsc_valid && dsc_ready) begin
@@ -440,6 +457,12 @@
 
       if (dsc_data !== descriptor_current.data || dsc_last !== descriptor_current.last)
         fail("bench descriptor bookkeeping lost a beat");
+      if (dsc_inst == chain_pos) begin
+        if (own_descriptor_closed)
+          own_descriptor_edges.delete();
+        own_descriptor_edges.push_back(cycle);
+        own_descriptor_closed = dsc_last;
+      end
       if (dsc_last && dsc_inst == chain_pos) begin
         last_own_descriptor_edge = cycle;
         if (descriptor_current.expect_result) begin
@@ -726,6 +749,8 @@
   always @(posedge clk) begin
     if (cycle == core_rise + status_idle_edges)
       status_answer_ns = $realtime;
+    if (cycle == core_rise + 2)
+      core_leave_cfg_edge = cfg_cycle;
     if (cycle >= 3) begin
       monitor_core_reset();
       monitor_result();
@@ -765,6 +790,7 @@
   longint      cfg_next_id = 0;
   logic [31:0] cfg_result [longint];
   longint      cfg_when [longint];
+  longint      cfg_when_clk [longint];
   bit          cfg_done [longint];
   bit          cfg_lost [longint];
   string       cfg_message [longint];
@@ -802,7 +828,7 @@
     if (!address[7])
       return 32'd0;
     case (address[6:0])
-      7'h00: return {16'h534d, 8'd1, 8'(lanes)};
+      7'h00: return {16'h534d, VERSION, 8'(lanes)};
       7'h01: return 32'd1;
       7'h04: return neighbour_scratch;
       default: return 32'd0;
@@ -907,11 +933,22 @@
   endfunction
 
   // Status at rest, read after the 16-cycle sampling age
+  function automatic void status_expect_conflict(input bit busy, input bit overflow, input bit malformed, input bit conflict,
+                                                 input longint jobs, input string when);
+    void'(cfg_push(1'b0, own_register(1), 32'd0, 1'b1, {27'd0, conflict, malformed, overflow, busy, chain_pos}, 32'hffff_ffff,
+                   {"STATUS ", when}, 20));
+    void'(cfg_push(1'b0, own_register(2), 32'd0, 1'b1, {16'd0, 16'(jobs)}, 32'hffff_ffff, {"JOBS ", when}, 0));
+  endfunction
+
   function automatic void status_expect(input bit busy, input bit overflow, input bit malformed, input longint jobs,
                                         input string when);
-    void'(cfg_push(1'b0, own_register(1), 32'd0, 1'b1, {28'd0, malformed, overflow, busy, chain_pos}, 32'hffff_ffff,
+    status_expect_conflict(busy, overflow, malformed, 1'b0, jobs, when);
+  endfunction
+
+  // Conflict bit alone, for reads while other status bits move with traffic, after the same sampling age
+  function automatic void conflict_expect(input bit conflict, input string when);
+    void'(cfg_push(1'b0, own_register(1), 32'd0, 1'b1, {27'd0, conflict, 3'd0, chain_pos}, 32'hffff_fff1,
                    {"STATUS ", when}, 20));
-    void'(cfg_push(1'b0, own_register(2), 32'd0, 1'b1, {16'd0, 16'(jobs)}, 32'hffff_ffff, {"JOBS ", when}, 0));
   endfunction
 
   // Concurrent register traffic: scratch patterns on both copies and a JOBS age check
@@ -948,6 +985,7 @@
           fail($sformatf("JOBS reads %08h, not a count of the last 16 cfg_clk cycles (%s)", cfg_rdata, cfg_message[cfg_current.id]));
         cfg_result[cfg_current.id] = cfg_rdata;
         cfg_when[cfg_current.id] = cfg_cycle;
+        cfg_when_clk[cfg_current.id] = cycle;
         cfg_done[cfg_current.id] = 1'b1;
         cfg_pending = 1'b0;
         cfg_accesses++;
diff -ruN a/tb/smvd_tb_internal.sv b/tb/smvd_tb_internal.sv
--- a/tb/smvd_tb_internal.sv
+++ b/tb/smvd_tb_internal.sv
@@ -0,0 +1,74 @@
+// Internal view of the conflict bit, bound into smvd_tb by tb/run_internal.sh
+module smvd_tb_internal (
+  input clk,
+  input logic_reset_n,
+  input status_clear,
+  input status_conflict
+);
+
+  // Sampled between edges, where the bench's cycle names the coming edge
+  bit conflict_after [longint];
+  bit clear_at [longint];
+  bit reset_at [longint];
+  int checked = 0;
+  int on_clear = 0;
+  int on_reset = 0;
+
+  function automatic void check_edge(input longint at_edge);
+    bit readies_clear;
+    string event_text;
+
+    // Readies clear at this edge when the logic resets at the next one
+    readies_clear = reset_at[at_edge + 1] && !reset_at[at_edge];
+    event_text = "";
+    if (clear_at[at_edge])
+      event_text = " with the internal clear";
+    if (readies_clear)
+      event_text = " where a core reset clears the readies";
+
+    if (clear_at[at_edge]) begin
+      on_clear++;
+      $display("internal: reload kept at clk edge %0d with the internal clear; status_conflict %b before it, %b after",
+               at_edge, conflict_after[at_edge - 1], conflict_after[at_edge]);
+    end
+    if (readies_clear) begin
+      on_reset++;
+      $display("internal: reload kept at clk edge %0d where the readies clear; status_conflict %b before it, %b after, %b after the logic reset",
+               at_edge, conflict_after[at_edge - 1], conflict_after[at_edge], conflict_after[at_edge + 1]);
+    end
+
+    if (!conflict_after[at_edge])
+      smvd_tb.fail($sformatf("status_conflict is 0 after clk edge %0d, at which a reload of a slot in use was kept%s",
+                             at_edge, event_text));
+    if (readies_clear && conflict_after[at_edge + 1])
+      smvd_tb.fail($sformatf("status_conflict is still 1 after clk edge %0d, at which the core logic resets", at_edge + 1));
+  endfunction
+
+  always @(negedge clk) begin
+    longint now;
+    now = smvd_tb.cycle;
+    conflict_after[now - 1] = status_conflict;
+    clear_at[now] = status_clear;
+    reset_at[now] = !logic_reset_n;
+    while (checked < smvd_tb.conflict_set_edges.size() && smvd_tb.conflict_set_edges[checked] + 2 <= now) begin
+      check_edge(smvd_tb.conflict_set_edges[checked]);
+      checked++;
+    end
+  end
+
+  // Each run must have reached its edge
+  final begin
+    if (smvd_tb.test_name == "conflict" && on_clear == 0)
+      $display("BENCH FAIL conflict: no reload was kept at the edge of the internal clear");
+    if (smvd_tb.test_name == "conflict_reset" && on_reset == 0)
+      $display("BENCH FAIL conflict_reset: no reload was kept at the edge where a core reset clears the readies");
+  end
+
+endmodule
+
+bind smvd_tb smvd_tb_internal internal_view (
+  .clk(clk),
+  .logic_reset_n(dut.u_sequencer.rst_n),
+  .status_clear(dut.u_sequencer.status_clear),
+  .status_conflict(dut.u_sequencer.status_conflict)
+);
diff -ruN a/tb/smvd_tb_runs.svh b/tb/smvd_tb_runs.svh
--- a/tb/smvd_tb_runs.svh
+++ b/tb/smvd_tb_runs.svh
@@ -86,8 +86,8 @@
       @(posedge cfg_clk);
 
     cfg_read(own_register(0), value);
-    if (value[31:16] !== 16'h534d || value[15:8] !== 8'd1 || !(value[7:0] == 8'd2 || value[7:0] == 8'd4))
-      fail($sformatf("ID reads %08h, expected 534d01 followed by L of 2 or 4", value));
+    if (value[31:16] !== 16'h534d || value[15:8] !== VERSION || !(value[7:0] == 8'd2 || value[7:0] == 8'd4))
+      fail($sformatf("ID reads %08h, expected 534d%02h followed by L of 2 or 4", value, VERSION));
     lanes = int'(value[7:0]);
     slot_cycles = 128 / lanes;
   endtask
@@ -330,7 +330,7 @@
     reg_write(8'h04, 32'h1234_5678);
     reg_write(8'h00, 32'hffff_ffff);
     reg_expect(8'h84, 32'h5a5a_0f0f, 32'hffff_ffff, "SCRATCH after a write with bit 7 low");
-    reg_expect(8'h80, {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "ID");
+    reg_expect(8'h80, {16'h534d, VERSION, 8'(lanes)}, 32'hffff_ffff, "ID");
     reg_expect(8'h04, 32'd0, 32'hffff_ffff, "SCRATCH with bit 7 low at chain_pos 1");
     cfg_settle();
   endtask
@@ -395,7 +395,7 @@
       @(posedge clk);
 
     // The register port keeps working
-    reg_expect(own_register(0), {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "ID during core reset");
+    reg_expect(own_register(0), {16'h534d, VERSION, 8'(lanes)}, 32'hffff_ffff, "ID during core reset");
     reg_write(own_register(4), 32'hc0de_0000 + episode);
     reg_expect(own_register(4), 32'hc0de_0000 + episode, 32'hffff_ffff, "SCRATCH during core reset");
     cfg_settle();
@@ -635,7 +635,7 @@
       id = cfg_push(1'b0, own_register(4), 32'd0, 1'b1, 32'd0, 32'hffff_ffff, "SCRATCH first after register-port reset", 0);
       cfg_queue[0].relaxed = 1'b1;
       reg_expect(8'h84, 32'd0, 32'hffff_ffff, "neighbour SCRATCH after the pair's register reset");
-      reg_expect(own_register(0), {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "ID after register-port reset");
+      reg_expect(own_register(0), {16'h534d, VERSION, 8'(lanes)}, 32'hffff_ffff, "ID after register-port reset");
       void'(cfg_push(1'b0, own_register(2), 32'd0, 1'b0, 32'd0, 32'd0, "after register-port reset", 20));
       cfg_queue[cfg_queue.size() - 1].check_jobs = 1'b1;
       cfg_settle();
@@ -662,7 +662,7 @@
     reg_write(own_register(0), 32'hffff_ffff);
     reg_write(own_register(1), 32'hffff_ffff);
     reg_write(own_register(2), 32'hffff_ffff);
-    reg_expect(own_register(0), {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "ID after a write");
+    reg_expect(own_register(0), {16'h534d, VERSION, 8'(lanes)}, 32'hffff_ffff, "ID after a write");
     status_expect(1'b0, 1'b0, 1'b0, 0, "after writes to read-only registers");
     for (int k = 0; k < patterns.size(); k++) begin
       reg_write(own_register(4), patterns[k]);
@@ -675,7 +675,7 @@
     reg_expect(own_register(4), 32'h1234_5678, 32'hffff_ffff, "SCRATCH after writes to unused addresses");
 
     // Neighbour's registers through the east port
-    reg_expect(8'h80, {16'h534d, 8'd1, 8'(lanes)}, 32'hffff_ffff, "neighbour ID");
+    reg_expect(8'h80, {16'h534d, VERSION, 8'(lanes)}, 32'hffff_ffff, "neighbour ID");
     reg_expect(8'h81, 32'd1, 32'hffff_ffff, "neighbour STATUS");
     reg_write(8'h84, 32'h0f0f_f0f0);
     reg_expect(8'h84, 32'h0f0f_f0f0, 32'hffff_ffff, "neighbour SCRATCH");
@@ -752,6 +752,810 @@
     wait_jobs();
   endtask
 
+  // Slot conflicts
+
+  // Waits for the half cycle in which a beat pushed is taken at the given clk edge, ready permitting
+  task automatic before_edge(input longint target);
+    if (clk)
+      @(negedge clk);
+    while (cycle < target - 1)
+      @(negedge clk);
+    if (cycle != target - 1)
+      fail($sformatf("bench reached clk edge %0d before placing a beat on edge %0d", cycle, target));
+  endtask
+
+  // Beats that write a job's own words again, so that its result stays exact
+  function automatic void reload_window(input bit inst, input int job, input int bank, input int word);
+    push_window(inst, bank, 64 * job_window_slot(job) + word, vec_win[256 * job + 64 * bank + word]);
+  endfunction
+
+  function automatic void reload_original(input bit inst, input int job, input int row);
+    push_original(inst, 16 * job_original_slot(job) + row, vec_org[16 * job + row]);
+  endfunction
+
+  function automatic logic [127:0] random_words();
+    return {$urandom, $urandom, $urandom, $urandom};
+  endfunction
+
+  function automatic logic [159:0] random_row();
+    return {$urandom, $urandom, $urandom, $urandom, $urandom};
+  endfunction
+
+  // Load only, for jobs sent later without their loads
+  task automatic preload(input int job);
+    request_job(job, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
+    wait_runner();
+  endtask
+
+  // Sends a job whose result is held, and returns once its last descriptor beat is taken
+  task automatic hold_job(input int job);
+    res_hold = 1'b1;
+    request_job(job, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
+    wait_runner();
+    wait_west_idle();
+  endtask
+
+  task automatic release_jobs();
+    res_hold = 1'b0;
+    wait_jobs();
+  endtask
+
+  // CONTROL polled back to back; each poll returns at the falling cfg_clk edge after its acknowledge.
+  // The first clk edge after the read that returns bit 0 as 0 is kept in control_clear_edge.
+  longint control_clear_edge = -1;
+
+  task automatic wait_control_clear(input string when);
+    logic [31:0] value;
+    longint id;
+    int polls;
+    polls = 0;
+    do begin
+      id = cfg_push(1'b0, own_register(3), 32'd0, 1'b0, 32'd0, 32'd0, {"CONTROL ", when}, 0);
+      while (!cfg_done[id])
+        @(negedge cfg_clk);
+      value = cfg_result[id];
+      polls++;
+      if (value[31:1] !== 31'd0)
+        fail($sformatf("CONTROL reads %08h %s, bits 31:1 must read 0", value, when));
+      if (polls > 40)
+        fail($sformatf("CONTROL bit 0 still reads 1 after 40 reads %s", when));
+    end while (value[0]);
+    control_clear_edge = cfg_when_clk[id];
+  endtask
+
+  // Clear of the sticky bits and JOBS, done once CONTROL bit 0 reads 0
+  task automatic clear_sticky();
+    reg_write(own_register(3), 32'd1);
+    wait_control_clear("after a clear");
+    results_since_clear = 0;
+  endtask
+
+  task automatic expect_conflict_then_clear(input bit busy, input string when);
+    status_expect_conflict(busy, 1'b0, 1'b0, 1'b1, results_since_clear, when);
+    cfg_settle();
+    release_jobs();
+    clear_sticky();
+    status_expect(1'b0, 1'b0, 1'b0, 0, {"cleared after ", when});
+    cfg_settle();
+  endtask
+
+  function automatic void check_beat_edge(input string what, input longint seen, input longint target);
+    if (seen != target)
+      fail($sformatf("bench took the %s at clk edge %0d instead of %0d", what, seen, target));
+  endfunction
+
+  // A beat of the job's own window or original slot taken with descriptor beat number beat, or one edge
+  // after the last one (beat equal to the beat count)
+  task automatic descriptor_edge_case(input int job, input int beat, input int bank, input bit expected, input string what);
+    longint target;
+    int last;
+    last = job_beats(job) - 1;
+    target = cycle + 8;
+    before_edge(target - (beat > last ? last + 1 : beat));
+    take_credit(job);
+    push_descriptor(job, 1'b1, 1'b0, 0, 0);
+    before_edge(target);
+    if (bank < 0)
+      reload_original(chain_pos, job, 7 + beat);
+    else
+      reload_window(chain_pos, job, bank, 9 * beat + bank);
+    if (beat == last && bank >= 0)
+      reload_original(chain_pos, job, 15);
+    wait_west_idle();
+    if (own_descriptor_edges.size() != last + 1)
+      fail("bench descriptor edges lost");
+    check_beat_edge("descriptor beat", own_descriptor_edges[beat > last ? last : beat], beat > last ? target - 1 : target);
+    check_beat_edge(bank < 0 ? "original beat" : "window beat", bank < 0 ? original_kept_edge : window_kept_edge, target);
+    if (beat == last && bank >= 0)
+      check_beat_edge("original beat", original_kept_edge, target);
+    wait_jobs();
+    status_expect_conflict(1'b0, 1'b0, 1'b0, expected, results_since_clear, what);
+    cfg_settle();
+    if (expected) begin
+      clear_sticky();
+      status_expect(1'b0, 1'b0, 1'b0, 0, {"cleared after ", what});
+      cfg_settle();
+    end
+  endtask
+
+  // A beat of the job's slots at the edge at which its result is transferred, or lead edges before it
+  task automatic transfer_edge_case(input int job, input int lead, input bit original, input bit expected, input string what);
+    longint target;
+    hold_job(job);
+    while (!res_valid)
+      @(posedge clk);
+    target = cycle + 6;
+    before_edge(target - lead);
+    if (original)
+      reload_original(chain_pos, job, 2);
+    else
+      reload_window(chain_pos, job, 1, 30);
+    if (lead == 0)
+      reload_original(chain_pos, job, 14);
+    before_edge(target);
+    res_hold = 1'b0;
+    wait_jobs();
+    wait_west_idle();
+    check_beat_edge("result transfer", result_transfer_edge, target);
+    check_beat_edge(original ? "original beat" : "window beat", original ? original_kept_edge : window_kept_edge, target - lead);
+    if (lead == 0)
+      check_beat_edge("original beat", original_kept_edge, target);
+    status_expect_conflict(1'b0, 1'b0, 1'b0, expected, results_since_clear, what);
+    cfg_settle();
+    if (expected) begin
+      clear_sticky();
+      status_expect(1'b0, 1'b0, 1'b0, 0, {"cleared after ", what});
+      cfg_settle();
+    end
+  endtask
+
+  // Clear against a reload kept at the same edge. The clear edge cannot be seen at the ports, so each
+  // pass also keeps the first beat of a descriptor dropped on overflow at that edge, and the two bits
+  // must come through the clear alike. The beats move one edge later at each pass, from before the
+  // write until the first pass in which they survive, which is the pass that lands on the clear edge.
+  task automatic clear_edge_sweep(input int plain, input int crossed);
+    longint anchor;
+    longint target;
+    longint write;
+    longint id;
+    logic [31:0] value;
+    bit kept;
+
+    hold_job(plain);
+    hold_job(crossed);
+    kept = 1'b0;
+    for (int lead = 1; lead <= 40 && !kept; lead++) begin
+      cfg_settle();
+      @(negedge cfg_clk);
+      anchor = cycle;
+      write = cfg_push(1'b1, own_register(3), 32'd1, 1'b0, 32'd0, 32'd0, "clear against a reload", 0);
+      target = anchor + lead;
+      before_edge(target);
+      reload_window(chain_pos, plain, lead % 4, 20 + lead);
+      push_descriptor(2, 1'b0, 1'b0, 0, 0);
+      wait_west_idle();
+      check_beat_edge("window beat", window_kept_edge, target);
+      check_beat_edge("first beat of the dropped descriptor", own_descriptor_edges[0], target);
+      conflict_set_edges.push_back(target);
+
+      wait_control_clear("after a clear against a reload");
+      results_since_clear = 0;
+      id = cfg_push(1'b0, own_register(1), 32'd0, 1'b0, 32'd0, 32'd0, "STATUS after a clear against a reload", 20);
+      while (!cfg_done[id])
+        @(negedge cfg_clk);
+      value = cfg_result[id];
+      if (value[31:5] !== 27'd0 || value[3] !== 1'b0 || value[1:0] !== {1'b1, chain_pos})
+        fail($sformatf("STATUS reads %08h after a clear against a reload, expected busy and no malformed job", value));
+      if (value[4] !== value[2])
+        fail($sformatf("STATUS reads %08h after a reload and a dropped descriptor kept at clk edge %0d, between a CONTROL write completed before edge %0d and its first read of bit 0 as 0 before edge %0d; conflict and overflow must come through the clear alike",
+                       value, target, cfg_when_clk[write], control_clear_edge));
+      kept = value[4];
+
+      // The clear is done after the write completes and before the first read of bit 0 as 0
+      if (kept && (target < cfg_when_clk[write] || target >= control_clear_edge))
+        fail($sformatf("beats kept at clk edge %0d survive a clear whose CONTROL write completed before edge %0d and whose first read of bit 0 as 0 completed before edge %0d",
+                       target, cfg_when_clk[write], control_clear_edge));
+      if (kept)
+        $display("conflict: reload and dropped descriptor kept at clk edge %0d set both bits through the clear; the CONTROL write completed before edge %0d",
+                 target, cfg_when_clk[write]);
+    end
+    if (!kept)
+      fail("no pass of the clear sweep kept its beats; the clear edge was not reached");
+    release_jobs();
+    clear_sticky();
+    status_expect(1'b0, 1'b0, 1'b0, 0, "after the clear sweep");
+    cfg_settle();
+  endtask
+
+  // Second copy of the pair, so that both chain positions meet the conflict logic across the two runs
+  task automatic run_conflict();
+    int crossed = 1;
+    int plain = 0;
+    int queued = 3;
+    int banks[$] = '{0, 1, 2, 3};
+    int words[$] = '{0, 63, 31, 32};
+    longint read_edge;
+    int last;
+    int malformed;
+
+    // Job 1 with its original rows in slot 2, so that its two slot numbers differ
+    load_set("sizes");
+    vec_dsc[16 * crossed][19:18] = 2'd2;
+    preload(plain);
+    preload(crossed);
+    preload(queued);
+    status_expect(1'b0, 1'b0, 1'b0, 0, "before the conflict cases");
+    cfg_settle();
+
+    // Beats that miss the job's slots, or that the neighbour keeps
+    hold_job(crossed);
+    push_window(chain_pos, 0, 64 * 2 + 7, random_words());
+    push_window(chain_pos, 3, 64 * 2 + 63, random_words());
+    push_original(chain_pos, 16 * 1 + 5, random_row());
+    reload_window(~chain_pos, crossed, 2, 12);
+    reload_original(~chain_pos, crossed, 3);
+    push_window(~chain_pos, 1, 64 * job_window_slot(crossed), random_words());
+    push_original(~chain_pos, 16 * job_original_slot(crossed) + 15, random_row());
+    wait_west_idle();
+    status_expect_conflict(1'b1, 1'b0, 1'b0, 1'b0, results_since_clear, "after beats of other slots and beats for the neighbour");
+    cfg_settle();
+
+    // Original row of the job's own slot
+    reload_original(chain_pos, crossed, 9);
+    wait_west_idle();
+    expect_conflict_then_clear(1'b1, "after an original reload of a job in use");
+
+    // Window word of each list and bank
+    for (int k = 0; k < banks.size(); k++) begin
+      hold_job(crossed);
+      reload_window(chain_pos, crossed, banks[k], words[k]);
+      wait_west_idle();
+      expect_conflict_then_clear(1'b1, $sformatf("after a window reload in bank %0d of a job in use", banks[k]));
+    end
+
+    // Reload of a job that waits behind another and has not read its slot yet
+    hold_job(plain);
+    hold_job(queued);
+    reload_window(chain_pos, queued, 2, 17);
+    wait_west_idle();
+    expect_conflict_then_clear(1'b1, "after a window reload of a queued job");
+
+    hold_job(plain);
+    hold_job(queued);
+    reload_original(chain_pos, queued, 0);
+    wait_west_idle();
+    expect_conflict_then_clear(1'b1, "after an original reload of a queued job");
+
+    // Beats taken with the header, a middle beat and the last beat of the job's own descriptor
+    last = job_beats(crossed) - 1;
+    descriptor_edge_case(crossed, 0, 0, 1'b0, "after a window beat with the header");
+    descriptor_edge_case(crossed, 1, -1, 1'b0, "after an original beat with the second descriptor beat");
+    descriptor_edge_case(crossed, 2, 2, 1'b0, "after a window beat with a middle descriptor beat");
+    descriptor_edge_case(crossed, last, 3, 1'b0, "after window and original beats with the last descriptor beat");
+    descriptor_edge_case(crossed, last + 1, 1, 1'b1, "after a window beat one edge past the last descriptor beat");
+    descriptor_edge_case(crossed, last + 1, -1, 1'b1, "after an original beat one edge past the last descriptor beat");
+
+    // Beats at the edge of the result transfer and one edge before it
+    transfer_edge_case(plain, 0, 1'b0, 1'b0, "after window and original beats at the result transfer");
+    transfer_edge_case(plain, 1, 1'b0, 1'b1, "after a window beat one edge before the result transfer");
+    transfer_edge_case(plain, 1, 1'b1, 1'b1, "after an original beat one edge before the result transfer");
+
+    // A malformed job uses no slot, from its last beat until its error result is taken
+    load_set("malformed");
+    malformed = -1;
+    for (int j = job_count - 1; j >= 0; j--)
+      if (job_malformed(j) && job_beats(j) >= 3)
+        malformed = j;
+    if (malformed < 0)
+      fail("set malformed has no malformed job of three beats or more");
+    res_hold = 1'b1;
+    last = job_beats(malformed) - 1;
+    read_edge = cycle + 8;
+    before_edge(read_edge - last);
+    take_credit(malformed);
+    push_descriptor(malformed, 1'b1, 1'b0, 0, 0);
+    before_edge(read_edge + 1);
+    reload_window(chain_pos, malformed, 2, 5);
+    reload_original(chain_pos, malformed, 6);
+    wait_west_idle();
+    check_beat_edge("descriptor beat", own_descriptor_edges[last], read_edge);
+    check_beat_edge("window beat", window_kept_edge, read_edge + 1);
+    check_beat_edge("original beat", original_kept_edge, read_edge + 1);
+    while (!res_valid)
+      @(posedge clk);
+    reload_window(chain_pos, malformed, 0, 44);
+    reload_original(chain_pos, malformed, 12);
+    wait_west_idle();
+    status_expect_conflict(1'b1, 1'b0, 1'b1, 1'b0, results_since_clear, "after beats of a malformed job's slots");
+    cfg_settle();
+    release_jobs();
+
+    // A descriptor dropped on overflow is never a job
+    load_set("sizes");
+    preload(plain);
+    preload(crossed);
+    hold_job(plain);
+    hold_job(crossed);
+    last = job_beats(2) - 1;
+    read_edge = cycle + 8;
+    before_edge(read_edge - last);
+    push_descriptor(2, 1'b0, 1'b0, 0, 0);
+    before_edge(read_edge + 1);
+    reload_window(chain_pos, 2, 3, 8);
+    reload_original(chain_pos, 2, 8);
+    wait_west_idle();
+    check_beat_edge("descriptor beat", own_descriptor_edges[last], read_edge);
+    check_beat_edge("window beat", window_kept_edge, read_edge + 1);
+    check_beat_edge("original beat", original_kept_edge, read_edge + 1);
+    status_expect_conflict(1'b1, 1'b1, 1'b1, 1'b0, results_since_clear, "after beats of a dropped descriptor's slot");
+    cfg_settle();
+
+    // One clear for all three sticky bits
+    reload_window(chain_pos, plain, 1, 3);
+    wait_west_idle();
+    status_expect_conflict(1'b1, 1'b1, 1'b1, 1'b1, results_since_clear, "with every sticky bit set");
+    cfg_settle();
+    release_jobs();
+    status_expect_conflict(1'b0, 1'b1, 1'b1, 1'b1, results_since_clear, "at rest with every sticky bit set");
+    cfg_settle();
+    clear_sticky();
+    status_expect(1'b0, 1'b0, 1'b0, 0, "after clearing every sticky bit");
+    cfg_settle();
+
+    // A reload right after the first read of CONTROL bit 0 as 0 must survive the clear
+    hold_job(plain);
+    clear_sticky();
+    read_edge = cycle;
+    reload_window(chain_pos, plain, 2, 50);
+    wait_west_idle();
+    if (window_kept_edge <= read_edge || window_kept_edge > read_edge + 2)
+      fail($sformatf("bench took the reload at clk edge %0d, not within two edges after the CONTROL read", window_kept_edge));
+    expect_conflict_then_clear(1'b1, "after a reload that follows the first read of CONTROL bit 0 as 0");
+
+    // Clears back to back, the second written as soon as the first reads 0. A reload between them is
+    // taken before the second write completes, so the second clear removes it.
+    hold_job(plain);
+    clear_sticky();
+    read_edge = cycle;
+    reload_window(chain_pos, plain, 0, 51);
+    clear_sticky();
+    if (window_kept_edge <= read_edge || window_kept_edge > read_edge + 2)
+      fail($sformatf("bench took the reload at clk edge %0d, not within two edges after the CONTROL read", window_kept_edge));
+    status_expect_conflict(1'b1, 1'b0, 1'b0, 1'b0, 0, "after a reload between two clears");
+    cfg_settle();
+
+    // A second clear written while the first is under way, at a range of delays. The reload that follows
+    // the first read of CONTROL bit 0 as 0 after both writes must survive them.
+    for (int gap = 2; gap < 12; gap++) begin
+      void'(cfg_push(1'b1, own_register(3), 32'd1, 1'b0, 32'd0, 32'd0, "first of two clears", 0));
+      void'(cfg_push(1'b1, own_register(3), 32'd1, 1'b0, 32'd0, 32'd0, "second of two clears", gap));
+      wait_control_clear("after two clears");
+      results_since_clear = 0;
+      read_edge = cycle;
+      reload_window(chain_pos, plain, 3, 50 + gap);
+      wait_west_idle();
+      if (window_kept_edge <= read_edge || window_kept_edge > read_edge + 2)
+        fail($sformatf("bench took the reload at clk edge %0d, not within two edges after the CONTROL read", window_kept_edge));
+      status_expect_conflict(1'b1, 1'b0, 1'b0, 1'b1, 0, $sformatf("after a reload that follows two clears pushed %0d cfg_clk cycles apart", gap));
+      cfg_settle();
+    end
+    release_jobs();
+    clear_sticky();
+    status_expect(1'b0, 1'b0, 1'b0, 0, "after the clears written back to back");
+    cfg_settle();
+
+    clear_edge_sweep(plain, crossed);
+  endtask
+
+  // Core reset pin, between clk edges
+  task automatic core_pin_low();
+    rst_n = 1'b0;
+    core_fall = cycle;
+    core_rise = NEVER;
+    core_flush_pending = 1'b1;
+  endtask
+
+  task automatic core_pin_high();
+    status_answer_ns = -1.0;
+    status_edges_after = 0;
+    status_fresh_edge = NEVER;
+    core_leave_cfg_edge = NEVER;
+    rst_n = 1'b1;
+    core_rise = cycle;
+  endtask
+
+  // STATUS reads across a core release show the conflict sampled before the reset until the core can
+  // answer, fall at most once, and read 0 once 16 cfg_clk cycles have passed since the core left reset
+  function automatic void check_conflict_core_release(input longint reads[$]);
+    int held;
+    int fresh;
+    bit fallen;
+    logic [31:0] value;
+    held = 0;
+    fresh = 0;
+    fallen = 1'b0;
+    foreach (reads[k]) begin
+      if (!cfg_done[reads[k]] || cfg_lost[reads[k]])
+        fail("STATUS read across the core release not completed");
+      value = cfg_result[reads[k]];
+      if (value[31:5] !== 27'd0 || value[0] !== chain_pos)
+        fail($sformatf("STATUS reads %08h across the core release", value));
+      if (cfg_when[reads[k]] - 1 <= status_fresh_edge) begin
+        if (value[4] !== 1'b1)
+          fail($sformatf("STATUS reads %08h at cfg_clk edge %0d, before the core could answer after its reset (edge %0d); expected the conflict sampled before the reset",
+                         value, cfg_when[reads[k]], status_fresh_edge + 1));
+        held++;
+      end
+      if (cfg_when[reads[k]] >= core_leave_cfg_edge + 16) begin
+        if (value[4] !== 1'b0)
+          fail($sformatf("STATUS reads %08h at cfg_clk edge %0d, more than 16 cycles after the core left reset (before edge %0d); the core reset clears conflict",
+                         value, cfg_when[reads[k]], core_leave_cfg_edge));
+        fresh++;
+      end
+      if (fallen && value[4] !== 1'b0)
+        fail($sformatf("conflict reads 1 at cfg_clk edge %0d after a read of 0 that followed the core reset", cfg_when[reads[k]]));
+      fallen |= value[4] === 1'b0;
+    end
+    if (held == 0 || fresh == 0)
+      fail($sformatf("STATUS reads across the core release: %0d before the core could answer, %0d past the bound; both are needed", held, fresh));
+    $display("conflict_reset: %0d STATUS reads across the core release, %0d with the held conflict, %0d cleared past the bound",
+             reads.size(), held, fresh);
+  endfunction
+
+  // Core reset with loads, descriptors and a held result on the ports, and the conflict set
+  task automatic conflict_core_reset();
+    longint fall_edge;
+    longint reads[$];
+    logic [31:0] value;
+
+    hold_job(0);
+    reload_window(chain_pos, 0, 0, 21);
+    wait_west_idle();
+    conflict_expect(1'b1, "before the core reset");
+    cfg_settle();
+    res_hold = 1'b0;
+    east_ready_percent = 70;
+    request_job(1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
+    request_job(2, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
+    wait_runner();
+    wait_west_idle();
+    res_hold = 1'b1;
+    push_load(3, 1'b1);
+    for (int k = 0; k < 4; k++)
+      push_neighbour_descriptor();
+    repeat (12)
+      @(posedge clk);
+    while (!(win_valid && org_valid && dsc_valid))
+      @(posedge clk);
+
+    #(period_ns * 0.3);
+    core_pin_low();
+    fall_edge = cycle;
+    while (cycle <= fall_edge + 3)
+      @(posedge clk);
+
+    // The sample held through the reset still has the conflict
+    cfg_read(own_register(1), value);
+    if (value[4] !== 1'b1)
+      fail($sformatf("STATUS reads %08h during the core reset, expected the conflict sampled before it", value));
+
+    // Job 0 from its kept words waits at the descriptor port through the release, job 3 loads again
+    window_queue.delete();
+    original_queue.delete();
+    descriptor_queue.delete();
+    west_abort = 1'b1;
+    res_hold = 1'b0;
+    east_ready_percent = 100;
+    @(posedge clk);
+    request_job(0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+    request_job(3, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
+    @(posedge clk);
+
+    // STATUS back to back across the release
+    for (int k = 0; k < 14; k++)
+      reads.push_back(cfg_push(1'b0, own_register(1), 32'd0, 1'b0, 32'd0, 32'd0, "STATUS across the core release", 0));
+    #(period_ns * 0.4);
+    core_pin_high();
+    cfg_settle();
+    check_conflict_core_release(reads);
+    wait_jobs();
+    wait_east_drained();
+    status_expect(1'b0, 1'b0, 1'b0, results_since_clear, "after the core reset");
+    cfg_settle();
+  endtask
+
+  // Reads after a register-port release alternate STATUS and JOBS. Until the first sample arrives, bits
+  // 4:1 and JOBS read 0, and a STATUS read with the conflict shows that it has arrived. The logic leaves
+  // reset two edges after the pin rises and the sample comes within 16 cycles of that, so a read
+  // completing 19 edges after the pin rose must show the core's conflict.
+  function automatic void check_conflict_register_release(input longint reads[$]);
+    int last_empty;
+    int early;
+    int late;
+    bit sampled;
+    logic [31:0] value;
+    longint bound;
+    bound = cfg_rise + 19;
+    last_empty = -1;
+    for (int k = 0; k < reads.size(); k += 2)
+      if (cfg_done[reads[k]] && cfg_result[reads[k]][4] === 1'b0)
+        last_empty = k;
+    early = 0;
+    late = 0;
+    sampled = 1'b0;
+    foreach (reads[k]) begin
+      if (!cfg_done[reads[k]] || cfg_lost[reads[k]])
+        fail($sformatf("read %0d after the register-port release not completed", k));
+      value = cfg_result[reads[k]];
+      if (k % 2 == 0) begin
+        if (value[31:5] !== 27'd0 || value[0] !== chain_pos)
+          fail($sformatf("STATUS reads %08h after the register-port release", value));
+        if (value[4] === 1'b0 && value[4:1] !== 4'd0)
+          fail($sformatf("STATUS reads %08h at cfg_clk edge %0d: conflict 0 means no sample since the register-port release, so bits 4:1 must read 0",
+                         value, cfg_when[reads[k]]));
+        if (value[4] === 1'b0 && sampled)
+          fail($sformatf("conflict reads 0 at cfg_clk edge %0d after a read of 1 that followed the register-port release", cfg_when[reads[k]]));
+        sampled |= value[4] === 1'b1;
+        if (cfg_when[reads[k]] >= bound && value[4] !== 1'b1)
+          fail($sformatf("STATUS reads %08h at cfg_clk edge %0d, %0d edges after the register-port release; the core's conflict is sampled again within 16 cycles",
+                         value, cfg_when[reads[k]], cfg_when[reads[k]] - cfg_rise));
+      end else begin
+        if (k < last_empty && value !== 32'd0)
+          fail($sformatf("JOBS reads %08h at cfg_clk edge %0d, before the first sample after the register-port release", value, cfg_when[reads[k]]));
+        if ((sampled || cfg_when[reads[k]] >= bound) && (value[31:16] !== 16'd0 || !jobs_recent(value[15:0], cfg_when[reads[k]])))
+          fail($sformatf("JOBS reads %08h at cfg_clk edge %0d, after a sample arrived, not a count of the last 16 cfg_clk cycles", value, cfg_when[reads[k]]));
+      end
+      if (cfg_when[reads[k]] >= bound)
+        late++;
+      else
+        early++;
+    end
+    if (cfg_when[reads[0]] > cfg_rise + 8)
+      fail($sformatf("STATUS read held across the release completed %0d edges after it", cfg_when[reads[0]] - cfg_rise));
+    if (early == 0 || late == 0)
+      fail($sformatf("reads after the register-port release: %0d before edge %0d and %0d after; both are needed", early, bound, late));
+    $display("conflict_reset: first STATUS read %08h, %0d edges after the register-port release; %0d reads before the bound, %0d after",
+             cfg_result[reads[0]], cfg_when[reads[0]] - cfg_rise, early, late);
+  endfunction
+
+  // Register-port reset while jobs run. The conflict is set in the core before the reset, or during it
+  // with a result held, so that a sample from before the reset (busy, no conflict) would stand out.
+  task automatic conflict_register_reset(input bit set_in_reset);
+    longint reads[$];
+    longint id;
+    longint fall_edge;
+
+    if (set_in_reset) begin
+      clear_sticky();
+      status_expect(1'b0, 1'b0, 1'b0, 0, "before the register-port reset");
+      cfg_settle();
+      request_job(1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1);
+      wait_jobs();
+      hold_job(0);
+      status_expect(1'b1, 1'b0, 1'b0, 1, "before the register-port reset");
+      cfg_settle();
+    end else begin
+      hold_job(0);
+      reload_original(chain_pos, 0, 13);
+      wait_west_idle();
+      res_hold = 1'b0;
+      request_job(1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
+      request_job(2, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
+      request_job(3, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
+      conflict_expect(1'b1, "before the register-port reset");
+      cfg_settle();
+      while (!(win_valid && own_outstanding > 0))
+        @(posedge clk);
+    end
+
+    // Reset with a STATUS read under way
+    id = cfg_push(1'b0, own_register(1), 32'd0, 1'b0, 32'd0, 32'd0, "STATUS across the register-port reset", 0);
+    while (!cfg_pending)
+      @(posedge cfg_clk);
+    #0.9;
+    cfg_rst_n = 1'b0;
+    scratch_model = 32'd0;
+    neighbour_scratch_model = 32'd0;
+    cfg_fall = cfg_cycle;
+    cfg_rise = NEVER;
+    fall_edge = cfg_cycle;
+    while (cfg_cycle <= fall_edge + 3)
+      @(posedge cfg_clk);
+    if (cfg_done[id] && cfg_when[id] > fall_edge + 2)
+      fail("access completed after the register-port outputs cleared");
+    cfg_abort = 1'b1;
+    if (set_in_reset) begin
+      reload_window(chain_pos, 0, 1, 42);
+      wait_west_idle();
+      repeat (16)
+        @(posedge cfg_clk);
+    end
+
+    // A STATUS read held across the release, then STATUS and JOBS back to back
+    for (int k = 0; k < 16; k++)
+      reads.push_back(cfg_push(1'b0, own_register(1 + k % 2), 32'd0, 1'b0, 32'd0, 32'd0, "after the register-port release", 0));
+    cfg_queue[0].relaxed = 1'b1;
+    repeat (2)
+      @(posedge cfg_clk);
+    #0.7;
+    cfg_rst_n = 1'b1;
+    cfg_rise = cfg_cycle;
+    cfg_settle();
+    check_conflict_register_release(reads);
+
+    // The core kept its bit and its count
+    res_hold = 1'b0;
+    wait_jobs();
+    status_expect_conflict(1'b0, 1'b0, 1'b0, 1'b1, results_since_clear, "at rest after the register-port reset");
+    cfg_settle();
+  endtask
+
+  // A clear written as the core enters reset, so that it is still requested at the reset. The host
+  // either waits for CONTROL bit 0 to read 0 before it sends traffic, or sends a job at once and reloads
+  // its slot two edges after the last one at which the clear may be done again.
+  task automatic clear_across_core_reset(input bit wait_for_clear);
+    int job = 0;
+    longint fall_edge;
+    longint target;
+    longint reads[$];
+    logic [31:0] value;
+    int first_zero;
+
+    preload(job);
+    reg_write(own_register(3), 32'd1);
+    @(negedge cfg_clk);
+    while (!cfg_pending)
+      @(negedge cfg_clk);
+    core_pin_low();
+    fall_edge = cycle;
+    while (cycle <= fall_edge + 3)
+      @(posedge clk);
+    cfg_settle();
+    cfg_read(own_register(3), value);
+    if (value !== 32'd1)
+      fail($sformatf("CONTROL reads %08h during the core reset; the bench needs the clear still requested", value));
+    repeat (12)
+      @(posedge clk);
+    if (!wait_for_clear) begin
+      take_credit(job);
+      push_descriptor(job, 1'b1, 1'b1, 0, 0);
+      for (int k = 0; k < 16; k++)
+        reads.push_back(cfg_push(1'b0, own_register(3), 32'd0, 1'b0, 32'd0, 32'd0, "CONTROL after the core release", 0));
+    end
+    #(period_ns * 0.4);
+    core_pin_high();
+
+    if (wait_for_clear) begin
+      wait_control_clear("after a clear requested across a core reset");
+      status_expect(1'b0, 1'b0, 1'b0, 0, "after a clear requested across a core reset");
+      cfg_settle();
+      hold_job(job);
+      reload_window(chain_pos, job, 3, 60);
+      wait_west_idle();
+      release_jobs();
+      status_expect_conflict(1'b0, 1'b0, 1'b0, 1'b1, 1, "after traffic that waited for the clear across a core reset");
+      cfg_settle();
+    end else begin
+      target = core_rise + 24;
+      before_edge(target);
+      reload_window(chain_pos, job, 2, 61);
+      wait_west_idle();
+      check_beat_edge("window beat", window_kept_edge, target);
+      if (last_own_descriptor_edge >= target)
+        fail("bench took the descriptor after the reload");
+      cfg_settle();
+      first_zero = -1;
+      foreach (reads[k]) begin
+        if (cfg_result[reads[k]][31:1] !== 31'd0)
+          fail($sformatf("CONTROL reads %08h, bits 31:1 must read 0", cfg_result[reads[k]]));
+        if (first_zero < 0 && !cfg_result[reads[k]][0])
+          first_zero = k;
+      end
+      if (first_zero < 0)
+        wait_control_clear("after a clear requested across a core reset");
+      else
+        $display("conflict_reset: CONTROL bit 0 first read 0 at cfg_clk edge %0d, the core left reset before edge %0d, reload at clk edge %0d",
+                 cfg_when[reads[first_zero]], core_leave_cfg_edge, target);
+      wait_jobs();
+      status_expect_conflict(1'b0, 1'b0, 1'b0, 1'b1, 1, "after a reload 22 clk edges after the core left reset, with a clear requested across the reset");
+      cfg_settle();
+    end
+  endtask
+
+  // A clear written while the core is in reset and completed just after it leaves, behind a reload of a
+  // job that waited at the descriptor port through the release. The reload comes first, so the clear
+  // removes it even though the core may still be pausing after its reset.
+  task automatic clear_after_core_reset();
+    int job = 0;
+    int last;
+    longint fall_edge;
+    longint id;
+
+    preload(job);
+    res_hold = 1'b1;
+    @(negedge clk);
+    core_pin_low();
+    fall_edge = cycle;
+    while (cycle <= fall_edge + 5)
+      @(posedge clk);
+    take_credit(job);
+    push_descriptor(job, 1'b1, 1'b0, 0, 0);
+    last = job_beats(job) - 1;
+
+    // Write presented at a cfg_clk edge, and the core released just after that edge
+    @(negedge cfg_clk);
+    id = cfg_push(1'b1, own_register(3), 32'd1, 1'b0, 32'd0, 32'd0, "clear as the core leaves reset", 0);
+    @(posedge cfg_clk);
+    #0.1;
+    core_pin_high();
+    before_edge(core_rise + 7);
+    reload_window(chain_pos, job, 1, 7);
+    wait_west_idle();
+    cfg_settle();
+    if (own_descriptor_edges.size() != last + 1 || own_descriptor_edges[last] >= window_kept_edge || window_kept_edge >= cfg_when_clk[id])
+      fail($sformatf("bench order lost: last descriptor beat at clk edge %0d, reload at %0d, CONTROL write completed before edge %0d",
+                     own_descriptor_edges[last], window_kept_edge, cfg_when_clk[id]));
+    $display("conflict_reset: reload at clk edge %0d, %0d edges after the core release; CONTROL write completed before edge %0d",
+             window_kept_edge, window_kept_edge - core_rise, cfg_when_clk[id]);
+    wait_control_clear("after a clear written as the core left reset");
+    results_since_clear = 0;
+    status_expect_conflict(1'b1, 1'b0, 1'b0, 1'b0, 0, "after a reload taken before a clear that completed as the core left reset");
+    cfg_settle();
+    release_jobs();
+  endtask
+
+  // Reload kept at the edge where a core reset clears the readies. The bit set there is cleared at the
+  // next edge with the rest of the core, so the ports show only that nothing is left after the release.
+  task automatic reset_edge_reload();
+    longint target;
+
+    hold_job(0);
+    status_expect_conflict(1'b1, 1'b0, 1'b0, 1'b0, results_since_clear, "before a reload on the edge where a core reset clears the readies");
+    cfg_settle();
+    target = cycle + 8;
+    before_edge(target - 1);
+    core_pin_low();
+    before_edge(target);
+    reload_window(chain_pos, 0, 2, 33);
+    wait_west_idle();
+    check_beat_edge("window beat", window_kept_edge, target);
+    if (target != core_fall + 2)
+      fail($sformatf("bench took the reload at clk edge %0d, the readies clear at edge %0d", target, core_fall + 2));
+    conflict_set_edges.push_back(target);
+
+    while (cycle <= core_fall + 5)
+      @(posedge clk);
+    res_hold = 1'b0;
+    #(period_ns * 0.4);
+    core_pin_high();
+    status_expect(1'b0, 1'b0, 1'b0, 0, "after a core reset with a reload on the edge where the readies clear");
+    cfg_settle();
+  endtask
+
+  task automatic run_conflict_reset();
+    load_set("sizes");
+    for (int j = 0; j < 4; j++)
+      preload(j);
+
+    // Beats that the neighbour keeps, for slots of a job in use
+    hold_job(0);
+    reload_window(~chain_pos, 0, 1, 20);
+    reload_original(~chain_pos, 0, 3);
+    wait_west_idle();
+    status_expect_conflict(1'b1, 1'b0, 1'b0, 1'b0, results_since_clear, "after beats for the neighbour");
+    cfg_settle();
+    release_jobs();
+
+    reset_edge_reload();
+    conflict_core_reset();
+    conflict_register_reset(1'b0);
+    conflict_register_reset(1'b1);
+    clear_across_core_reset(1'b1);
+    clear_across_core_reset(1'b0);
+    clear_after_core_reset();
+    clear_sticky();
+  endtask
+
   // Sustained jobs with the next windows loading beside them
   task automatic run_workload();
     int order[$];
