diff -ruN a/rtl/smvd.v b/rtl/smvd.v
--- a/rtl/smvd.v
+++ b/rtl/smvd.v
@@ -247,6 +247,7 @@
   wire        status_busy;
   wire        status_overflow;
   wire        status_malformed;
+  wire        status_conflict;
   wire [15:0] status_jobs;
   wire        status_clear;
 
@@ -257,6 +258,10 @@
     .rst_port_n(core_port_reset_n),
     .rst_n(core_reset_n),
     .scan_en(scan_en),
+    .own_win_valid(own_win_valid),
+    .own_win_slot(own_win_addr[7:6]),
+    .own_org_valid(own_org_valid),
+    .own_org_slot(own_org_addr[5:4]),
     .own_dsc_valid(own_dsc_valid),
     .own_dsc_last(own_dsc_last),
     .own_dsc_data(own_dsc_data),
@@ -303,6 +308,7 @@
     .status_busy(status_busy),
     .status_overflow(status_overflow),
     .status_malformed(status_malformed),
+    .status_conflict(status_conflict),
     .status_jobs(status_jobs),
     .status_clear(status_clear)
   );
@@ -575,6 +581,7 @@
     .status_busy(status_busy),
     .status_overflow(status_overflow),
     .status_malformed(status_malformed),
+    .status_conflict(status_conflict),
     .status_jobs(status_jobs),
     .status_clear(status_clear)
   );
diff -ruN a/rtl/smvd_regs.v b/rtl/smvd_regs.v
--- a/rtl/smvd_regs.v
+++ b/rtl/smvd_regs.v
@@ -26,6 +26,7 @@
   input status_busy,
   input status_overflow,
   input status_malformed,
+  input status_conflict,
   input [15:0] status_jobs,
   output reg status_clear
 );
@@ -42,12 +43,12 @@
   reg clear_wanted;
   reg clear_request;
   reg snapshot_request;
-  reg [18:0] shadow;
+  reg [19:0] shadow;
 
   reg [3:0] settle;
   reg clear_ack;
   reg snapshot_ack;
-  reg [18:0] hold;
+  reg [19:0] hold;
 
   wire clear_ack_seen;
   wire snapshot_ack_seen;
@@ -65,6 +66,7 @@
   wire write_done = cfg_req & cfg_ack & cfg_we & own;
 
   // Read data
+  wire seen_conflict = shadow[19];
   wire seen_busy = shadow[18];
   wire seen_overflow = shadow[17];
   wire seen_malformed = shadow[16];
@@ -74,8 +76,8 @@
 
   always @(*) begin
     case (cfg_addr[6:0])
-      ADDR_ID: read_value = {16'h534D, 8'd1, LANE_COUNT};
-      ADDR_STATUS: read_value = {28'd0, seen_malformed, seen_overflow, seen_busy, chain_pos};
+      ADDR_ID: read_value = {16'h534D, 8'd2, LANE_COUNT};
+      ADDR_STATUS: read_value = {27'd0, seen_conflict, seen_malformed, seen_overflow, seen_busy, chain_pos};
       ADDR_JOBS: read_value = {16'd0, seen_jobs};
       ADDR_CONTROL: read_value = {31'd0, clear_wanted | clear_request};
       ADDR_SCRATCH: read_value = scratch;
@@ -169,7 +171,7 @@
 
   always @(posedge cfg_clk) begin
     if (!cfg_rst_n)
-      shadow <= 19'd0;
+      shadow <= 20'd0;
     else if (snapshot_ack_seen)
       shadow <= hold;
   end
@@ -228,7 +230,7 @@
 
   always @(posedge clk) begin
     if (snapshot_capture)
-      hold <= {status_busy, status_overflow, status_malformed, status_jobs};
+      hold <= {status_conflict, status_busy, status_overflow, status_malformed, status_jobs};
   end
 
 endmodule
diff -ruN a/rtl/smvd_sequencer.v b/rtl/smvd_sequencer.v
--- a/rtl/smvd_sequencer.v
+++ b/rtl/smvd_sequencer.v
@@ -13,6 +13,10 @@
   input             rst_port_n,
   input             rst_n,
   input             scan_en,
+  input             own_win_valid,
+  input      [1:0]  own_win_slot,
+  input             own_org_valid,
+  input      [1:0]  own_org_slot,
   input             own_dsc_valid,
   input             own_dsc_last,
   input      [63:0] own_dsc_data,
@@ -59,6 +63,7 @@
   output reg        status_busy,
   output reg        status_overflow,
   output reg        status_malformed,
+  output reg        status_conflict,
   output reg [15:0] status_jobs,
   input             status_clear
 );
@@ -763,17 +768,37 @@
     end
   end
 
+  // Slot conflict. A stored job uses its slots from the edge after its last beat, which the write
+  // fence already covers, until its result leaves. A malformed job reads nothing.
+  reg [1:0] slot_in_use;
+  reg [1:0] slot_hit;
+  integer slot_entry;
+
+  always @(*) begin
+    for (slot_entry = 0; slot_entry < 2; slot_entry = slot_entry + 1) begin
+      slot_in_use[slot_entry] = entry_used[slot_entry] & entry_complete[slot_entry]
+                                & ~entry_malformed[slot_entry]
+                                & ~(result_transfer & (head_pointer == slot_entry));
+      slot_hit[slot_entry] = (own_win_valid & (own_win_slot == store_header[HEADER_BITS*slot_entry+16 -: 2]))
+                             | (own_org_valid & (own_org_slot == store_header[HEADER_BITS*slot_entry+18 -: 2]));
+    end
+  end
+
+  wire conflict_now = |(slot_in_use & slot_hit);
+
   // Status
   always @(posedge clk) begin
     if (!rst_n) begin
       status_busy <= 1'b0;
       status_overflow <= 1'b0;
       status_malformed <= 1'b0;
+      status_conflict <= 1'b0;
       status_jobs <= 16'd0;
     end else begin
       status_busy <= |entry_used;
       status_overflow <= (status_overflow & ~status_clear) | drop_first;
       status_malformed <= (status_malformed & ~status_clear) | (complete_now & malformed_now);
+      status_conflict <= (status_conflict & ~status_clear) | conflict_now;
       if (status_clear)
         status_jobs <= {15'd0, result_transfer};
       else if (result_transfer)
