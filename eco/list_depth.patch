diff --git a/model/tern_cfl_model.py b/model/tern_cfl_model.py
index e98ff41..1ecc685 100644
--- a/model/tern_cfl_model.py
+++ b/model/tern_cfl_model.py
@@ -8,6 +8,7 @@ BANKS = 4
 ROWS = 256
 COUNT_WORD = 3
 WORD_MASK = 0xFFFFFFFF
+DEPTH_MASK = 0x7FF
 
 ADDR_CONTROL = 0x00
 ADDR_CREDIT_LIMIT = 0x04
@@ -101,6 +102,7 @@ class TernCfl:
         self.limit = 0
         self.outstanding = 0
         self.reset_seen = 1
+        self.list_depth = 0
         self.counters = {name: 0 for name in COUNTERS.values()}
 
     def reset_reg(self):
@@ -125,6 +127,7 @@ class TernCfl:
         else:
             self.dirty[index] = True
             self.order.append(index)
+            self.list_depth += 1
         return list(image)
 
     def pop(self):
@@ -134,6 +137,7 @@ class TernCfl:
         index = self.order.popleft()
         self.dirty[index] = False
         self.outstanding += 1
+        self.list_depth -= 1
         self._count("rec_sent")
         return index, list(self.store.image[index])
 
@@ -154,7 +158,8 @@ class TernCfl:
             return self.limit
         if addr == ADDR_STATUS:
             # the sweep is not modelled, so INIT_DONE reads 1
-            return 1 | (int(self.list_empty()) << 1) | (self.reset_seen << 2) | (self.outstanding << 8)
+            return (1 | (int(self.list_empty()) << 1) | (self.reset_seen << 2) | (self.outstanding << 8)
+                    | ((self.list_depth & DEPTH_MASK) << 16))
         if addr in COUNTERS:
             return self.counters[COUNTERS[addr]]
         return 0
@@ -182,6 +187,9 @@ class BankModel:
     at the earliest. Records leave in order, one an edge. For each record,
     latencies holds the acceptance edge of the update that dirtied the slot,
     the edges from there to the edge that raises rec_valid, and the path.
+    list_depth is LIST_DEPTH as held after the last edge: one up for each
+    write that pushes or takes the fast path, one down on the edge after a
+    record leaves, at which rec_valid is high.
     """
 
     def __init__(self, window=4, limit=255, return_delay=8, starve=4):
@@ -203,6 +211,8 @@ class BankModel:
         self.edge = 0
         self.first_accept = {}
         self.latencies = []
+        self.list_depth = 0
+        self.rec_valid = False
 
     def step(self, offer):
         """One clk edge. offer is an index or None. Returns True if accepted."""
@@ -215,9 +225,12 @@ class BankModel:
         waiting_before = any(entry["read"] is None for entry in self.window)
         credit_before = self.outstanding < self.limit
 
-        # record leaves the window in order
+        # record leaves the window in order, and the one sent on the last edge is counted down
+        self.list_depth -= int(self.rec_valid)
+        self.rec_valid = False
         if self.window and self.window[0]["data"] is not None and self.window[0]["data"] < edge:
             entry = self.window.popleft()
+            self.rec_valid = True
             self.records += 1
             self.returns.append(edge + self.return_delay)
             self.latencies.append((entry["accept"], edge - entry["accept"], entry["path"]))
@@ -274,10 +287,12 @@ class BankModel:
                 self.window.append({"index": write, "read": edge, "data": edge + int(port_busy), "wait": 0,
                                     "accept": accept, "path": "deferred" if port_busy else "fast"})
                 self.outstanding += 1
+                self.list_depth += 1
             else:
                 self.dirty.add(write)
                 self.order.append(write)
                 self.first_accept[write] = accept
+                self.list_depth += 1
 
         # skid and IS
         if granted:
diff --git a/rtl/cfl_regs.sv b/rtl/cfl_regs.sv
index fc577ce..e020c79 100644
--- a/rtl/cfl_regs.sv
+++ b/rtl/cfl_regs.sv
@@ -19,6 +19,7 @@ module cfl_regs (
   input  logic        rec_sent,
   input  logic        credit_error,
   input  logic        index_error,
+  input  logic        clean_write,
 
   output logic        update_enable_next,
   output logic        emit_enable,
@@ -37,6 +38,10 @@ module cfl_regs (
   logic        reset_seen;
   logic [31:0] read_value;
   logic        hold_clk;
+  logic [10:0] depth;
+  logic [10:0] depth_toggle;
+  logic        owed_up;
+  logic        owed_down;
 
   logic [COUNTERS-1:0] count_event;
   logic [COUNTERS-1:0] count_write;
@@ -118,13 +123,32 @@ module cfl_regs (
     assign counter[c] = value;
   end
 
+  // records owed
+  // A bit toggles when every bit below it is 1 on the way up, or 0 on the
+  // way down, which keeps the carry off a ripple of adders.
+  assign owed_up = clean_write & !rec_sent;
+  assign owed_down = rec_sent & !clean_write;
+  assign depth_toggle[0] = owed_up | owed_down;
+
+  for (genvar b = 1; b < 11; b++) begin : g_depth
+    assign depth_toggle[b] = (owed_up & (&depth[b-1:0])) | (owed_down & !(|depth[b-1:0]));
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      depth <= 11'd0;
+    end else begin
+      depth <= depth ^ depth_toggle;
+    end
+  end
+
   // read data
   always_comb begin
     read_value = 32'd0;
     case (access_word)
       14'd0: read_value = {30'd0, emit_enable, update_enable};
       14'd1: read_value = {24'd0, limit};
-      14'd2: read_value = {16'd0, outstanding, 5'd0, reset_seen, list_empty, init_done};
+      14'd2: read_value = {5'd0, depth, outstanding, 5'd0, reset_seen, list_empty, init_done};
       14'd4: read_value = counter[0];
       14'd5: read_value = counter[1];
       14'd6: read_value = counter[2];
diff --git a/rtl/tern_cfl.sv b/rtl/tern_cfl.sv
index 867a450..0f8bc97 100644
--- a/rtl/tern_cfl.sv
+++ b/rtl/tern_cfl.sv
@@ -69,6 +69,7 @@ module tern_cfl #(
 
   logic                 fast_allowed;
   logic                 fast;
+  logic                 clean_write;
   logic                 conflated;
   logic                 pop;
   logic                 list_empty;
@@ -217,6 +218,9 @@ module tern_cfl #(
     .head(head)
   );
 
+  // a write that pushes its slot or takes the fast path
+  assign clean_write = write_valid & !conflated;
+
   cfl_emit #(
     .BANKS(BANKS)
   ) u_emit (
@@ -269,6 +273,7 @@ module tern_cfl #(
     .rec_sent(rec_valid),
     .credit_error(credit_error),
     .index_error(index_error),
+    .clean_write(clean_write),
     .update_enable_next(update_enable_next),
     .emit_enable(emit_enable),
     .limit_next(limit_next)
diff --git a/tb/tern_cfl_tb.sv b/tb/tern_cfl_tb.sv
index d0b001e..3f8c1ae 100644
--- a/tb/tern_cfl_tb.sv
+++ b/tb/tern_cfl_tb.sv
@@ -33,6 +33,11 @@ module tern_cfl_tb;
   // a read behind three same-bank writes, with at most two updates in the skid buffer
   localparam int LATENCY_AHEAD_MAX = 9;
   localparam int EMIT_WAIT_MAX = 7;
+  // slots accepted and not yet written: skid buffer, IS, RD, MG, WR and the edge of acceptance
+  localparam int UNWRITTEN_MAX = 7;
+  // edges without an acceptance before a read in traffic, more than any update takes to its write
+  localparam int DEPTH_QUIET = 32;
+  localparam real REG_HALF_NS = 2.5;
 
   // ports
   logic clk = 1'b0;
@@ -121,12 +126,16 @@ module tern_cfl_tb;
   initial begin
     #(1.3719);
     forever begin
-      #2.5 clk_reg = ~clk_reg;
+      #(REG_HALF_NS) clk_reg = ~clk_reg;
     end
   end
 
-  always @(posedge clk)
+  real last_clk_rise = 0.0;
+
+  always @(posedge clk) begin
     cycle <= cycle + 1;
+    last_clk_rise <= $realtime;
+  end
 
   // wait for the next clk edge, then move away from it
   task automatic tick(int n = 1);
@@ -271,6 +280,22 @@ module tern_cfl_tb;
   int unsigned crd_due [$];
   int unsigned crd_pulse [$];
 
+  // LIST_DEPTH reference
+  // Each record adds the acceptance edge of its clean write and the edge that
+  // counts it down. A read in traffic is judged once the records are in.
+  int unsigned owed_up [$];
+  int unsigned owed_down [$];
+  int unsigned depth_read_edge [$];
+  int depth_read_value [$];
+  int access_offset = -1;
+  int depth_reads_judged = 0;
+  int depth_read_max = 0;
+  bit input_hold = 1'b0;
+  bit offering = 1'b0;
+  int unsigned last_accept_edge = 0;
+  logic ready_seen = 1'b0;
+  int unsigned ready_change_edge = 0;
+
   // measurement window
   bit measuring = 1'b0;
   longint unsigned window_edges = 0;
@@ -322,6 +347,12 @@ module tern_cfl_tb;
     rec_data_last = '0;
     records_since_disable = WINDOW_MAX;
     nothing_popped = 1'b1;
+    if (depth_read_edge.size() > 0)
+      fail($sformatf("%0d reads of LIST_DEPTH in traffic not judged before a reset", depth_read_edge.size()));
+    depth_read_edge.delete();
+    depth_read_value.delete();
+    owed_up.delete();
+    owed_down.delete();
     clk_resets++;
   endfunction
 
@@ -368,6 +399,7 @@ module tern_cfl_tb;
   function automatic void accept(int unsigned e, logic [9:0] index, logic [15:0] mask, logic [511:0] data);
     int id;
     ev_accepted++;
+    last_accept_edge = e;
     if (measuring)
       window_accepts++;
     image[index] = merge(image[index], mask, data);
@@ -414,6 +446,8 @@ module tern_cfl_tb;
     if (rec_data !== hist[id])
       fail($sformatf("record of slot %0d count %0d: data %h, expected %h", s, n, rec_data, hist[id]));
     push = slot_ids[s][p];
+    owed_up.push_back(hist_edge[push]);
+    owed_down.push_back(e);
     if (push <= last_push)
       fail($sformatf("record of slot %0d out of first-dirtied order", s));
     last_push = push;
@@ -569,6 +603,12 @@ module tern_cfl_tb;
       rec_data_last = rec_data;
     end
 
+    // edge of the last change of upd_ready
+    if (upd_ready !== ready_seen) begin
+      ready_change_edge = e - 1;
+      ready_seen = upd_ready;
+    end
+
     // upd_ready while idle and under load
     if (phase == PH_RUN && !ctrl_busy) begin
       if (!upd_en && upd_ready !== 1'b0)
@@ -636,9 +676,11 @@ module tern_cfl_tb;
     if (crd_return)
       give_credit(e);
 
-    // update input
+    // update input, held back between offers while input_hold is set
     accepted = 1'b0;
-    if (stim.size() > 0 && stim[0].gap != 0) begin
+    if (stim.size() > 0 && input_hold && !offering) begin
+      upd_valid = 1'b0;
+    end else if (stim.size() > 0 && stim[0].gap != 0) begin
       stim[0].gap = stim[0].gap - 1;
       upd_valid = 1'b0;
     end else if (stim.size() > 0) begin
@@ -654,6 +696,7 @@ module tern_cfl_tb;
     end else begin
       upd_valid = 1'b0;
     end
+    offering = upd_valid && !accepted;
     if (!upd_valid) begin
       upd_index = 10'($urandom);
       upd_mask = 16'($urandom);
@@ -764,6 +807,8 @@ module tern_cfl_tb;
   logic [31:0] job_wdata;
   logic [31:0] job_rdata;
   bit job_done;
+  bit job_aligned = 1'b0;
+  int unsigned job_sample_edge;
   snap_t job_at_req;
   snap_t job_at_ack;
 
@@ -790,6 +835,35 @@ module tern_cfl_tb;
     post_job(write, 1'b0, addr, wdata, rdata, done, at_req, at_ack);
   endtask
 
+  // a checked access whose request is sampled half a clk period from a clk edge
+  // sample_edge is the first clk edge after the clk_reg edge that samples the request.
+  task automatic aligned_job(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
+                             output int unsigned sample_edge);
+    wait (!reg_busy);
+    reg_busy = 1'b1;
+    job_aligned = 1'b1;
+    job_write = write;
+    job_check = 1'b1;
+    job_addr = addr;
+    job_wdata = wdata;
+    job_posted++;
+    wait (job_served == job_posted);
+    rdata = job_rdata;
+    sample_edge = job_sample_edge;
+    if (!job_done)
+      fail($sformatf("aligned access to %h abandoned", addr));
+    job_aligned = 1'b0;
+    reg_busy = 1'b0;
+  endtask
+
+  // clk_reg samples at least a sixth of a period away from any clk edge
+  function automatic bit sample_in_phase();
+    real phase;
+    phase = $realtime + REG_HALF_NS - last_clk_rise;
+    phase = phase - period_ns * $floor(phase / period_ns);
+    return phase > period_ns * 5.0 / 12.0 && phase < period_ns * 7.0 / 12.0;
+  endfunction
+
   initial begin : reg_server
     int waited;
     forever begin
@@ -799,6 +873,15 @@ module tern_cfl_tb;
       @(negedge clk_reg);
       while (rst_reg_n !== 1'b1)
         @(negedge clk_reg);
+      if (job_aligned) begin
+        waited = 0;
+        while (!sample_in_phase() && waited < 40) begin
+          @(negedge clk_reg);
+          waited++;
+        end
+        if (!sample_in_phase())
+          fail("no clk_reg edge in the phase window of an aligned access");
+      end
       if (job_write && job_check)
         before_write(job_addr, job_wdata);
       reg_write = job_write;
@@ -811,6 +894,10 @@ module tern_cfl_tb;
       span_pending_min = pending_slots;
       span_pending_max = pending_slots;
       not_running = phase != PH_RUN;
+      if (job_aligned) begin
+        @(posedge clk_reg);
+        job_sample_edge = cycle + 1;
+      end
       waited = 0;
       do begin
         @(negedge clk_reg);
@@ -877,6 +964,9 @@ module tern_cfl_tb;
         int outstanding;
         int lo;
         int hi;
+        int depth;
+        int depth_lo;
+        int depth_hi;
         outstanding = value[15:8];
         lo = at_ack.held_lo;
         hi = at_ack.held_hi + (at_ack.pending_max > WINDOW_MAX ? WINDOW_MAX : at_ack.pending_max);
@@ -892,7 +982,14 @@ module tern_cfl_tb;
           fail("STATUS.LIST_EMPTY set with slots in the list");
         if (outstanding < lo || outstanding > hi)
           fail($sformatf("STATUS.OUTSTANDING reads %0d, expected %0d to %0d", outstanding, lo, hi));
-        if (value[31:16] !== '0 || value[7:3] !== '0)
+
+        // a slot owes one record once written, or two when written again after its read
+        depth = value[26:16];
+        depth_lo = at_ack.pending_min - UNWRITTEN_MAX;
+        depth_hi = at_ack.pending_max + WINDOW_MAX;
+        if (depth < depth_lo || depth > depth_hi)
+          fail($sformatf("STATUS.LIST_DEPTH reads %0d, expected %0d to %0d", depth, depth_lo, depth_hi));
+        if (value[31:27] !== '0 || value[7:3] !== '0)
           fail($sformatf("STATUS unused bits set: %h", value));
       end
       default: begin
@@ -1050,6 +1147,8 @@ module tern_cfl_tb;
     end
     if (!quiescent())
       fail($sformatf("%0d merges in %0d slots never emitted", pending_merges, pending_slots));
+    else
+      judge_depth_reads();
     tick(12);
   endtask
 
@@ -1073,6 +1172,8 @@ module tern_cfl_tb;
       fail("STATUS.LIST_EMPTY clear after the drain");
     if (value[15:8] != held - out_debt && out_debt == 0)
       fail($sformatf("STATUS.OUTSTANDING %0d after the drain, bench holds %0d", value[15:8], held));
+    if (value[26:16] != 0)
+      fail($sformatf("STATUS.LIST_DEPTH %0d after the drain", value[26:16]));
   endtask
 
   task automatic return_all_credits();
@@ -1091,6 +1192,75 @@ module tern_cfl_tb;
     end
   endtask
 
+  // LIST_DEPTH when no write is in flight and the window is empty, so each owing slot owes one record
+  task automatic expect_depth(string state);
+    logic [31:0] value;
+    reg_read(A_STATUS, value);
+    if (value[26:16] != pending_slots)
+      fail($sformatf("STATUS.LIST_DEPTH %0d %s, expected %0d", value[26:16], state, pending_slots));
+  endtask
+
+  // access edge against the clk_reg edge that samples the request
+  // A write of UPD_EN shows at upd_ready on the edge at which it is performed,
+  // so two aligned writes give the offset that aligned reads then take.
+  task automatic find_access_offset();
+    logic [31:0] rdata;
+    int unsigned sample_edge;
+    int offsets [2];
+    input_hold = 1'b1;
+    while (idle_run < 12 || upd_ready !== 1'b1)
+      tick();
+    for (int k = 0; k < 2; k++) begin
+      aligned_job(1'b1, A_CONTROL, {30'b0, emit_en, 1'(k)}, rdata, sample_edge);
+      tick(2);
+      offsets[k] = ready_change_edge - sample_edge;
+    end
+    input_hold = 1'b0;
+    if (offsets[0] != offsets[1] || offsets[0] <= 0)
+      fail($sformatf("UPD_EN writes performed %0d and %0d clk edges after their sampling edges", offsets[0], offsets[1]));
+    access_offset = offsets[0];
+    $display("aligned accesses are performed %0d clk edges after the sampling edge", access_offset);
+  endtask
+
+  // LIST_DEPTH read in traffic, at a known access edge
+  // The input pauses first, so that every write ahead of the access edge has
+  // been made and none comes near it, while records keep leaving.
+  task automatic depth_in_traffic();
+    logic [31:0] value;
+    int unsigned sample_edge;
+    if (access_offset < 0)
+      find_access_offset();
+    input_hold = 1'b1;
+    while (cycle + 1 < last_accept_edge + DEPTH_QUIET)
+      tick();
+    aligned_job(1'b0, A_STATUS, 32'h0, value, sample_edge);
+    input_hold = 1'b0;
+    depth_read_edge.push_back(sample_edge + access_offset);
+    depth_read_value.push_back(value[26:16]);
+  endtask
+
+  // each read against the records counted up before its access edge and down on the edges before it
+  function automatic void judge_depth_reads();
+    foreach (depth_read_edge[i]) begin
+      int expected;
+      expected = 0;
+      foreach (owed_up[r])
+        if (owed_up[r] < depth_read_edge[i])
+          expected++;
+      foreach (owed_down[r])
+        if (owed_down[r] < depth_read_edge[i])
+          expected--;
+      if (depth_read_value[i] != expected)
+        fail($sformatf("STATUS.LIST_DEPTH %0d at edge %0d in traffic, expected %0d", depth_read_value[i],
+                       depth_read_edge[i], expected));
+      depth_reads_judged++;
+      if (expected > depth_read_max)
+        depth_read_max = expected;
+    end
+    depth_read_edge.delete();
+    depth_read_value.delete();
+  endfunction
+
   // a slot with nothing pending, in a given bank when bank >= 0
   function automatic int clean_slot(int bank = -1);
     int s;
diff --git a/tb/tern_cfl_tb_runs.svh b/tb/tern_cfl_tb_runs.svh
index 4ed9a6f..6a8684e 100644
--- a/tb/tern_cfl_tb_runs.svh
+++ b/tb/tern_cfl_tb_runs.svh
@@ -242,6 +242,7 @@ task automatic run_backlog();
   real updates_rate;
   real records_rate;
   int pending_least;
+  find_access_offset();
   reg_write_word(A_CONTROL, 32'h1);
   for (int i = 0; i < SLOTS; i++)
     send((i % 4) * 256 + i / 4);
@@ -251,6 +252,10 @@ task automatic run_backlog();
     tick();
   if (pending_slots != SLOTS)
     fail($sformatf("backlog of %0d slots, expected %0d", pending_slots, SLOTS));
+
+  // every write of the stream is conflated, so LIST_DEPTH stays at 1,024
+  tick(12);
+  expect_depth("with every slot dirty");
   setup_emit(255, CRD_SAME);
   tick(BACKLOG_SETTLE);
 
@@ -279,10 +284,19 @@ task automatic run_backlog();
   if (records_rate < BACKLOG_RECORD_RATE_MIN)
     fail($sformatf("%0.3f records per cycle with the list standing", records_rate));
 
+  // LIST_DEPTH in traffic, with records leaving on most edges
+  repeat (4) begin
+    tick(40);
+    depth_in_traffic();
+  end
+  if (depth_read_edge.size() != 4)
+    fail("LIST_DEPTH not read in traffic");
+
   // the head of the stream may be on the port, so it stays
   while (stim.size() > 1)
     void'(stim.pop_back());
   finish_run();
+  $display("%0d reads of LIST_DEPTH in traffic, up to %0d records owed", depth_reads_judged, depth_read_max);
 endtask
 
 // clean slot written while an entry waits
@@ -832,6 +846,8 @@ task automatic run_credit();
   reg_read(A_STATUS, value);
   if (value[15:8] != 4 || value[1] !== 1'b0)
     fail($sformatf("STATUS %h at limit 4 with the list full", value));
+  if (value[26:16] != pending_slots)
+    fail($sformatf("LIST_DEPTH %0d at limit 4, expected %0d", value[26:16], pending_slots));
 
   // limit lowered below the outstanding credits
   reg_write_word(A_CREDIT_LIMIT, 2);
@@ -929,7 +945,7 @@ task automatic run_credit();
   reg_write_word(A_CONTROL, 32'h1);
   wait_stim();
   tick(60);
-  reg_check(A_STATUS);
+  expect_depth("with the emit off");
   reg_write_word(A_CONTROL, 32'h3);
   finish_run();
 endtask
@@ -1202,6 +1218,10 @@ task automatic run_reset_clk();
   if (value[2:0] !== 3'b101 || value[15:8] != 0)
     fail($sformatf("STATUS %h after the reset with updates pending", value));
 
+  // the reset cleared the slots owed before it, and the emit is off
+  if (value[26:16] != pending_slots)
+    fail($sformatf("LIST_DEPTH %0d after the reset, expected %0d", value[26:16], pending_slots));
+
   // the engine returns its old credits: each one is an error
   for (int i = 0; i < 3; i++) begin
     crd_pulse.push_back(cycle + 2);
@@ -1249,6 +1269,7 @@ task automatic run_reset_clk();
     wait (phase == PH_RUN);
     tick(2);
   end
+  expect_depth("at idle after the resets");
 
   // first cycle after the reset: an access, an update and a credit return
   for (int i = 0; i < 40; i++)
@@ -1258,6 +1279,8 @@ task automatic run_reset_clk();
   return_at_ready = 1'b1;
   rst_n = 1'b1;
   reg_read(A_STATUS, value);
+  if (value[26:16] != 0)
+    fail($sformatf("LIST_DEPTH %0d in the first access after the reset", value[26:16]));
   wait_stim();
   tick(10);
   reg_expect(A_CREDIT_ERRORS, 32'h1);
@@ -1313,11 +1336,23 @@ task automatic run_reset_reg();
       fail("traffic ended before the register resets");
   end
 
-  // rst_reg_n alone while idle, then every register unchanged
+  // rst_reg_n alone with slots owed and the emit off, then every register unchanged
+  reg_write_word(A_CONTROL, 32'h1);
+  wait_stim();
+  tick(60);
+  expect_depth("with the emit off");
   rst_reg_n = 1'b0;
   tick(30);
   rst_reg_n = 1'b1;
   check_all_registers();
+  expect_depth("after rst_reg_n");
+
+  // writes to the other fields and to every counter leave LIST_DEPTH alone
+  reg_write_word(A_STATUS, 32'hFFFF_FFFF);
+  reg_write_word(A_CREDIT_LIMIT, 32'h0);
+  for (int c = 0; c < 5; c++)
+    reg_write_word(COUNTER_ADDR[c], 32'hFFFF_FFFF);
+  expect_depth("after register writes");
   finish_run();
 endtask
 
@@ -1370,12 +1405,16 @@ task automatic run_random();
         4: reg_write_word(COUNTER_ADDR[rnd(4)], $urandom);
         default: begin
           check_all_registers();
+          depth_in_traffic();
           tick(rnd(100));
         end
       endcase
     end
   join
   finish_run();
+  $display("%0d reads of LIST_DEPTH in traffic, up to %0d records owed", depth_reads_judged, depth_read_max);
+  if (depth_reads_judged == 0)
+    fail("no read of LIST_DEPTH in traffic");
   if (seed == 1)
     compare_with_file("tests/cases/mix_images.hex");
 endtask
diff --git a/tests/test_model.py b/tests/test_model.py
index 5233d16..0c58f18 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -140,6 +140,70 @@ def test_clk_reset_disables_emit_and_clears():
     assert model.counters["credit_errors"] == 1
 
 
+def depth(model):
+    return (model.reg_read(ADDR_STATUS) >> 16) & 0x7FF
+
+
+def test_list_depth_counts_records_owed():
+    model = enabled(limit=1)
+    for index in (5, 700, 5, 300):
+        model.update(index, 0, [0] * 16)
+    assert depth(model) == 3
+    assert model.pop()[0] == 5
+    assert depth(model) == 2
+    assert model.reg_read(ADDR_STATUS) >> 27 == 0
+
+
+def test_list_depth_kept_by_register_writes_and_register_reset():
+    model = enabled(limit=0)
+    for index in range(40):
+        model.update(index * 25, 0, [0] * 16)
+    for addr in (ADDR_CONTROL, ADDR_CREDIT_LIMIT, ADDR_STATUS, ADDR_UPD_ACCEPTED, ADDR_UPD_CONFLATED,
+                 ADDR_REC_SENT, ADDR_CREDIT_ERRORS, ADDR_INDEX_ERRORS):
+        model.reg_write(addr, 0)
+        assert depth(model) == 40
+    model.reset_reg()
+    assert depth(model) == 40
+    model.reset_clk()
+    assert depth(model) == 0
+
+
+def test_list_depth_follows_the_counters_until_one_is_written():
+    rng = random.Random(7)
+    model = enabled(limit=3)
+    for _ in range(3000):
+        if rng.randrange(3):
+            model.update(rng.randrange(SLOTS) if rng.randrange(2) else rng.randrange(8), 0, [0] * 16)
+        elif model.pop():
+            model.credit_return()
+        counters = model.counters
+        assert depth(model) == (counters["upd_accepted"] - counters["upd_conflated"] - counters["index_errors"]
+                                - counters["rec_sent"])
+    while model.pop():
+        model.credit_return()
+    assert depth(model) == 0 and model.list_empty()
+
+
+def test_list_depth_full_list():
+    model = enabled(limit=0)
+    for index in range(SLOTS):
+        model.update(index, 0, [0] * 16)
+    assert depth(model) == SLOTS
+
+
+def test_bank_model_list_depth_counts_list_window_and_record():
+    # every slot in the list or the window owes one record, and so does the
+    # record on rec_valid until the edge that counts it down
+    rng = random.Random(11)
+    model = BankModel(limit=6, return_delay=3)
+    for _ in range(20000):
+        model.step(rng.randrange(64) if rng.randrange(5) else None)
+        assert model.list_depth == len(model.order) + len(model.window) + int(model.rec_valid)
+    for _ in range(200):
+        model.step(None)
+    assert model.list_depth == 0
+
+
 def test_bank_model_without_emit_meets_stall_rate():
     # with no emit reads the rate solves r = 1 - r/4
     rng = random.Random(3)
