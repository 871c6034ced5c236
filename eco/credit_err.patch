diff --git a/model/tern_cfl_model.py b/model/tern_cfl_model.py
index 032108c..2addec6 100644
--- a/model/tern_cfl_model.py
+++ b/model/tern_cfl_model.py
@@ -102,6 +102,7 @@ class TernCfl:
         self.limit = 0
         self.outstanding = 0
         self.reset_seen = 1
+        self.credit_err = 0
         self.list_depth = 0
         self.counters = {name: 0 for name in COUNTERS.values()}
 
@@ -142,10 +143,13 @@ class TernCfl:
         return index, list(self.store.image[index])
 
     def credit_return(self):
+        """A credit return. Returns True if it was a credit error."""
         if self.outstanding == 0:
             self._count("credit_errors")
-        else:
-            self.outstanding -= 1
+            self.credit_err = 1
+            return True
+        self.outstanding -= 1
+        return False
 
     def list_empty(self):
         return not self.order
@@ -158,8 +162,8 @@ class TernCfl:
             return self.limit
         if addr == ADDR_STATUS:
             # the sweep is not modelled, so INIT_DONE reads 1
-            return (1 | (int(self.list_empty()) << 1) | (self.reset_seen << 2) | (self.outstanding << 8)
-                    | ((self.list_depth & DEPTH_MASK) << 16))
+            return (1 | (int(self.list_empty()) << 1) | (self.reset_seen << 2) | (self.credit_err << 3)
+                    | (self.outstanding << 8) | ((self.list_depth & DEPTH_MASK) << 16))
         if addr in COUNTERS:
             return self.counters[COUNTERS[addr]]
         return 0
@@ -175,9 +179,27 @@ class TernCfl:
         elif addr == ADDR_STATUS:
             if (value >> 2) & 1:
                 self.reset_seen = 0
+            if (value >> 3) & 1:
+                self.credit_err = 0
         elif addr in COUNTERS:
             self.counters[COUNTERS[addr]] = value
 
+    def edge(self, credit_return=False, write=None, read=None):
+        """A credit return and one register access on one clk edge.
+
+        write is (addr, value) and read an address. A read returns the
+        registers as they stood before the edge. A counter write keeps its
+        value over the edge's count, and a credit error wins over a clearing
+        write of CREDIT_ERR.
+        """
+        value = None if read is None else self.reg_read(read)
+        error = self.credit_return() if credit_return else False
+        if write is not None:
+            self.reg_write(*write)
+        if error:
+            self.credit_err = 1
+        return value
+
 
 class BankModel:
     """Cycle model of the update pipeline, the bank arbitration and the emit window.
diff --git a/rtl/cfl_regs.sv b/rtl/cfl_regs.sv
index e020c79..34015fa 100644
--- a/rtl/cfl_regs.sv
+++ b/rtl/cfl_regs.sv
@@ -36,6 +36,7 @@ module cfl_regs (
   logic        update_enable;
   logic [7:0]  limit;
   logic        reset_seen;
+  logic        credit_err;
   logic [31:0] read_value;
   logic        hold_clk;
   logic [10:0] depth;
@@ -92,6 +93,19 @@ module cfl_regs (
     end
   end
 
+  // credit error flag
+  // Set at the edge at which CREDIT_ERRORS counts a credit error, and
+  // cleared by a write of 1 to STATUS bit 3. An error on the edge of a
+  // clearing write leaves it set, so that no error is lost. Only a clk reset
+  // clears it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      credit_err <= 1'b0;
+    end else begin
+      credit_err <= credit_error | (credit_err & !(write_status & access_wdata[3]));
+    end
+  end
+
   // counters
   assign count_event = {index_error, credit_error, rec_sent, conflated, accepted};
 
@@ -148,7 +162,7 @@ module cfl_regs (
     case (access_word)
       14'd0: read_value = {30'd0, emit_enable, update_enable};
       14'd1: read_value = {24'd0, limit};
-      14'd2: read_value = {5'd0, depth, outstanding, 5'd0, reset_seen, list_empty, init_done};
+      14'd2: read_value = {5'd0, depth, outstanding, 4'd0, credit_err, reset_seen, list_empty, init_done};
       14'd4: read_value = counter[0];
       14'd5: read_value = counter[1];
       14'd6: read_value = counter[2];
diff --git a/tb/tern_cfl_tb.sv b/tb/tern_cfl_tb.sv
index 3f8c1ae..b21ad96 100644
--- a/tb/tern_cfl_tb.sv
+++ b/tb/tern_cfl_tb.sv
@@ -213,6 +213,8 @@ module tern_cfl_tb;
   int span_pending_max = 0;
   bit nothing_popped = 1'b1;
   bit return_at_ready = 1'b0;
+  // set once the emit is off and its window has drained, so OUTSTANDING equals held
+  bit emit_drained = 1'b0;
 
   // register shadows
   bit upd_en = 1'b1;
@@ -296,6 +298,23 @@ module tern_cfl_tb;
   logic ready_seen = 1'b0;
   int unsigned ready_change_edge = 0;
 
+  // CREDIT_ERR reference
+  // Credit errors by edge, sure or possible, and the access edges that a
+  // clearing write may have had. The flag before an access edge is judged
+  // only where every choice gives the same value.
+  int cerr_edge [$];
+  bit cerr_sure [$];
+  int clear_lo [$];
+  int clear_hi [$];
+  bit clear_sure [$];
+  int run_start_edge = 0;
+  int access_lo = 0;
+  int access_hi = 0;
+  int cerr_reads = 0;
+  int cerr_judged = 0;
+  int cerr_judged_set = 0;
+  int cerr_actions = 0;
+
   // measurement window
   bit measuring = 1'b0;
   longint unsigned window_edges = 0;
@@ -347,12 +366,18 @@ module tern_cfl_tb;
     rec_data_last = '0;
     records_since_disable = WINDOW_MAX;
     nothing_popped = 1'b1;
+    emit_drained = 1'b0;
     if (depth_read_edge.size() > 0)
       fail($sformatf("%0d reads of LIST_DEPTH in traffic not judged before a reset", depth_read_edge.size()));
     depth_read_edge.delete();
     depth_read_value.delete();
     owed_up.delete();
     owed_down.delete();
+    cerr_edge.delete();
+    cerr_sure.delete();
+    clear_lo.delete();
+    clear_hi.delete();
+    clear_sure.delete();
     clk_resets++;
   endfunction
 
@@ -438,6 +463,8 @@ module tern_cfl_tb;
       if (records_since_disable > WINDOW_MAX)
         fail($sformatf("record of slot %0d after EMIT_EN was cleared", s));
     end
+    if (emit_drained)
+      fail($sformatf("record of slot %0d after the window drained with EMIT_EN clear", s));
     if (n <= p || n > m) begin
       fail($sformatf("record of slot %0d has count %0d, expected %0d to %0d", s, n, p + 1, m));
       return;
@@ -494,22 +521,98 @@ module tern_cfl_tb;
     last_record[s] = rec_data;
   endfunction
 
+  function automatic void note_credit_error(int unsigned e, bit sure);
+    cerr_edge.push_back(e);
+    cerr_sure.push_back(sure);
+  endfunction
+
   // a credit return at edge e
+  // A return that was judged a possible error leaves the next ones in doubt
+  // as well, in the flag and in the CREDIT_ERRORS range, since the credit
+  // that it took may have been the last.
   function automatic void give_credit(int unsigned e);
     if (phase == PH_RESET || phase == PH_SWEEP)
       return;
     if (phase == PH_ENTER) begin
       ev_cer_hi++;
+      note_credit_error(e, 1'b0);
       return;
     end
     if (held > 0) begin
+      if (out_debt > 0) begin
+        ev_cer_hi++;
+        note_credit_error(e, 1'b0);
+      end
       held--;
-    end else if (quiescent() || nothing_popped) begin
+    end else if (quiescent() || nothing_popped || emit_drained) begin
       ev_cer_lo++;
       ev_cer_hi++;
+      note_credit_error(e, 1'b1);
     end else begin
       ev_cer_hi++;
       out_debt++;
+      note_credit_error(e, 1'b0);
+    end
+  endfunction
+
+  // CREDIT_ERR as read at access edge a: can_set and must_set
+  // The flag before edge a is 1 when an error came at an edge below a and no
+  // clearing write was performed after that edge and below a. A write on the
+  // error's own edge leaves it set.
+  function automatic void credit_err_at(int a, output bit can_set, output bit must_set);
+    int sure_last;
+    int any_last;
+    sure_last = -1;
+    any_last = -1;
+    foreach (cerr_edge[i]) begin
+      if (cerr_edge[i] < a) begin
+        any_last = cerr_edge[i];
+        if (cerr_sure[i])
+          sure_last = cerr_edge[i];
+      end
+    end
+    can_set = any_last >= 0;
+    must_set = sure_last >= 0;
+    foreach (clear_lo[i]) begin
+      if (clear_sure[i] && clear_lo[i] > any_last && clear_hi[i] < a)
+        can_set = 1'b0;
+      if ((clear_lo[i] > sure_last ? clear_lo[i] : sure_last + 1) <= (clear_hi[i] < a ? clear_hi[i] : a - 1))
+        must_set = 1'b0;
+    end
+  endfunction
+
+  // over every access edge that a read may have had
+  function automatic void credit_err_range(int lo, int hi, output bit can_set, output bit must_set);
+    can_set = 1'b0;
+    must_set = 1'b1;
+    for (int a = lo; a <= hi; a++) begin
+      bit can_a;
+      bit must_a;
+      credit_err_at(a, can_a, must_a);
+      can_set |= can_a;
+      must_set &= must_a;
+    end
+  endfunction
+
+  // a write of 1 to CREDIT_ERR, performed at one edge of lo to hi, or perhaps not at all
+  function automatic void note_clear(int lo, int hi, bit sure);
+    clear_lo.push_back(lo);
+    clear_hi.push_back(hi);
+    clear_sure.push_back(sure);
+    if (!sure)
+      return;
+
+    // errors before the write no longer count, nor do writes before the first error left
+    while (cerr_edge.size() > 0 && cerr_edge[0] < lo) begin
+      void'(cerr_edge.pop_front());
+      void'(cerr_sure.pop_front());
+    end
+    for (int i = clear_lo.size() - 1; i >= 0; i--) begin
+      if (cerr_edge.size() == 0 || clear_hi[i] < cerr_edge[0]) begin
+        clear_lo.delete(i);
+        clear_hi.delete(i);
+        clear_sure.delete(i);
+      end
     end
   endfunction
 
@@ -577,6 +680,7 @@ module tern_cfl_tb;
       ready_delay = e - phase_edge;
       phase = PH_RUN;
       phase_edge = e;
+      run_start_edge = e;
       idle_run = 0;
       ready_low_run = 0;
       if (return_at_ready) begin
@@ -727,6 +831,7 @@ module tern_cfl_tb;
     int pending_min;
     int pending_max;
     int unsigned resets;
+    int next_edge;
   } snap_t;
 
   function automatic snap_t snapshot();
@@ -742,6 +847,7 @@ module tern_cfl_tb;
     s.pending_min = span_pending_min;
     s.pending_max = span_pending_max;
     s.resets = clk_resets;
+    s.next_edge = cycle + 1;
     return s;
   endfunction
 
@@ -927,6 +1033,17 @@ module tern_cfl_tb;
         reg_write = 1'($urandom);
         job_done = rst_reg_n === 1'b1;
       end
+
+      // access edge: after the request, before the acknowledge, and not
+      // before the edge that follows INIT_DONE, one ahead of upd_ready
+      access_lo = job_at_req.next_edge;
+      access_hi = job_at_ack.next_edge - 1;
+      if (access_lo < run_start_edge - 1)
+        access_lo = run_start_edge - 1;
+      if (job_aligned && access_offset >= 0) begin
+        access_lo = job_sample_edge + access_offset;
+        access_hi = access_lo;
+      end
       if (job_check && job_write)
         after_write(job_addr, job_wdata, job_done, job_at_req, job_at_ack);
       else if (job_check && job_done)
@@ -989,8 +1106,25 @@ module tern_cfl_tb;
         depth_hi = at_ack.pending_max + WINDOW_MAX;
         if (depth < depth_lo || depth > depth_hi)
           fail($sformatf("STATUS.LIST_DEPTH reads %0d, expected %0d to %0d", depth, depth_lo, depth_hi));
-        if (value[31:27] !== '0 || value[7:3] !== '0)
+        if (value[31:27] !== '0 || value[7:4] !== '0)
           fail($sformatf("STATUS unused bits set: %h", value));
+
+        // CREDIT_ERR before the access edge
+        begin
+          bit can_set;
+          bit must_set;
+          credit_err_range(access_lo, access_hi, can_set, must_set);
+          cerr_reads++;
+          if (value[3] === 1'b1 && !can_set)
+            fail($sformatf("STATUS.CREDIT_ERR set, with no credit error since its last clear (access edge %0d to %0d)",
+                           access_lo, access_hi));
+          if (value[3] !== 1'b1 && must_set)
+            fail($sformatf("STATUS.CREDIT_ERR clear after a credit error (access edge %0d to %0d)", access_lo, access_hi));
+          if (can_set == must_set) begin
+            cerr_judged++;
+            cerr_judged_set += must_set;
+          end
+        end
       end
       default: begin
         if (value !== '0)
@@ -1042,6 +1176,7 @@ module tern_cfl_tb;
     if (word == A_CONTROL && value[1]) begin
       emit_en = 1'b1;
       nothing_popped = 1'b0;
+      emit_drained = 1'b0;
     end
   endfunction
 
@@ -1050,6 +1185,8 @@ module tern_cfl_tb;
     int c;
     word = {addr[15:2], 2'b00};
     c = counter_of(addr);
+    if (word == A_STATUS && value[3])
+      note_clear(access_lo, access_hi, done);
     if (!done) begin
       shadow_unsure = 1'b1;
       ctrl_busy = 1'b0;
@@ -1307,6 +1444,7 @@ module tern_cfl_tb;
 
     $display("%s: %0d cycles, %0d updates, %0d records, %0d register accesses, upd_ready exact in %0d cycles",
              test_name, cycle, ev_accepted, ev_records, job_served, exact_cycles);
+    $display("CREDIT_ERR judged in %0d of %0d STATUS reads, set in %0d", cerr_judged, cerr_reads, cerr_judged_set);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tb/tern_cfl_tb_runs.svh b/tb/tern_cfl_tb_runs.svh
index 100f4f4..7829372 100644
--- a/tb/tern_cfl_tb_runs.svh
+++ b/tb/tern_cfl_tb_runs.svh
@@ -829,6 +829,132 @@ task automatic settle_credit_errors();
   reg_write_word(A_CREDIT_ERRORS, 0);
 endtask
 
+task automatic expect_credit_err(bit expected, string state);
+  logic [31:0] value;
+  reg_read(A_STATUS, value);
+  if (value[3] !== expected)
+    fail($sformatf("STATUS.CREDIT_ERR %b %s, expected %b", value[3], state, expected));
+endtask
+
+// a credit error with nothing outstanding and nothing in flight
+task automatic make_credit_error();
+  if (held != 0 || !quiescent())
+    fail($sformatf("credit error made with %0d credits held and %0d merges pending", held, pending_merges));
+  crd_pulse.push_back(cycle + 2);
+  tick(4);
+endtask
+
+// a credit error near the access edge of an aligned STATUS access
+// An error sets the flag at its own edge. A clearing write on that edge
+// loses to it, and a read on that edge still returns the flag clear.
+task automatic credit_err_edges();
+  logic [31:0] value;
+  int unsigned sample_edge;
+  if (access_offset < 0)
+    find_access_offset();
+  crd_mode = CRD_HOLD;
+  while (crd_due.size() > 0)
+    tick();
+  for (int offset = -2; offset <= 2; offset++) begin
+    for (int write = 0; write < 2; write++) begin
+      reg_write_word(A_STATUS, 32'h8);
+      job_sample_edge = 0;
+      fork
+        aligned_job(1'(write), A_STATUS, 32'h8, value, sample_edge);
+        begin
+          wait (job_sample_edge != 0);
+          crd_pulse.push_back(job_sample_edge + access_offset + offset);
+        end
+      join
+      tick(4);
+      if (write == 0) begin
+        if (value[3] !== (offset < 0))
+          fail($sformatf("STATUS.CREDIT_ERR reads %b with a credit error %0d edges from the access edge", value[3],
+                         offset));
+      end else begin
+        reg_read(A_STATUS, value);
+        if (value[3] !== (offset >= 0))
+          fail($sformatf("STATUS.CREDIT_ERR %b after a clearing write %0d edges from a credit error", value[3],
+                         -offset));
+      end
+    end
+  end
+  crd_mode = CRD_PROMPT;
+endtask
+
+// one aligned STATUS access with a credit error at its access edge plus offset
+// Nothing may be outstanding, so that the return is an error. The read, or
+// the read that follows a write, is judged against the bench's model.
+task automatic credit_error_at_access(bit write, logic [31:0] wdata, int offset);
+  logic [31:0] value;
+  int unsigned sample_edge;
+  job_sample_edge = 0;
+  fork
+    aligned_job(write, A_STATUS, wdata, value, sample_edge);
+    begin
+      wait (job_sample_edge != 0);
+      crd_pulse.push_back(job_sample_edge + access_offset + offset);
+    end
+  join
+  tick(4);
+  if (write)
+    reg_check(A_STATUS);
+endtask
+
+// credit errors in traffic
+// With the emit off and its window drained, OUTSTANDING is the number of
+// credits that the bench holds. They come back on close edges and errors
+// follow. With close set, one error comes on the edge after the last credit.
+// Then an error meets a clearing write and a read near their access edges,
+// and a write of 0 to the flag follows.
+task automatic credit_errors_in_traffic(bit close, int write_offset, int read_offset);
+  int count;
+  int unsigned next;
+  if (access_offset < 0)
+    find_access_offset();
+
+  // flag clear, credits held, emit off
+  reg_write_word(A_STATUS, {28'($urandom), 1'b1, 3'($urandom)});
+  if (limit == 0)
+    reg_write_word(A_CREDIT_LIMIT, 1 + rnd(24));
+  crd_mode = CRD_HOLD;
+  pause(rnd(60));
+  reg_write_word(A_CONTROL, 32'h1);
+  while (quiet_records < 32)
+    tick();
+  emit_drained = 1'b1;
+  crd_due.delete();
+
+  // held credits back, then errors
+  count = held;
+  next = cycle + 3;
+  for (int i = 0; i < count; i++) begin
+    crd_pulse.push_back(next);
+    next += (close || i + 1 == count || rnd(4) != 0) ? 1 : 2;
+  end
+  if (!close && rnd(3) == 0)
+    next += 1 + rnd(3);
+  repeat (close ? 1 : 1 + rnd(3)) begin
+    crd_pulse.push_back(next);
+    next += 1 + rnd(3);
+  end
+  until_past(next);
+  reg_check(A_STATUS);
+
+  // an error near a clearing write, and near a read of the clear flag
+  credit_error_at_access(1'b1, {28'($urandom), 1'b1, 3'($urandom)}, write_offset);
+  reg_write_word(A_STATUS, 32'h8);
+  credit_error_at_access(1'b0, 32'h0, read_offset);
+  reg_check(A_STATUS);
+
+  // a write of 0 leaves the flag set
+  reg_write_word(A_STATUS, {28'($urandom), 1'b0, 3'($urandom)});
+  reg_check(A_STATUS);
+  crd_mode = CRD_PROMPT;
+  reg_write_word(A_CONTROL, 32'h3);
+  cerr_actions++;
+endtask
+
 // credit limit changes, returns with nothing outstanding, returns on record edges
 task automatic run_credit();
   logic [31:0] value;
@@ -896,6 +1022,7 @@ task automatic run_credit();
   if (held != 0)
     fail($sformatf("bench holds %0d credits", held));
   reg_read(A_CREDIT_ERRORS, errors_before);
+  expect_credit_err(1'b0, "before any credit error");
   for (int i = 0; i < 3; i++) begin
     crd_pulse.push_back(cycle + 2);
     tick(5);
@@ -907,6 +1034,8 @@ task automatic run_credit();
   reg_read(A_STATUS, value);
   if (value[15:8] != 0)
     fail($sformatf("OUTSTANDING %0d after returns with nothing outstanding", value[15:8]));
+  if (value[3] !== 1'b1)
+    fail("STATUS.CREDIT_ERR clear after returns with nothing outstanding");
 
   // a return on the edge at which the empty-list path reserves the credit
   reg_write_word(A_CREDIT_LIMIT, 1);
@@ -915,6 +1044,7 @@ task automatic run_credit();
     logic [31:0] status;
     bit counted;
     settle_credit_errors();
+    reg_write_word(A_STATUS, 32'h8);
     t = cycle + 6;
     probe_id = hist.size();
     until_edge(t);
@@ -927,14 +1057,16 @@ task automatic run_credit();
 
     // the fast path reserves on its write edge, one before rec_valid rises, and a return is judged before its edge
     counted = k < last_latency;
-    if (value !== 32'(counted) || status[15:8] != 8'(counted))
-      fail($sformatf("return %0d cycles after an update with a %0d-cycle record: CREDIT_ERRORS %0d, OUTSTANDING %0d",
-                     k, last_latency, value, status[15:8]));
+    if (value !== 32'(counted) || status[15:8] != 8'(counted) || status[3] !== counted)
+      fail($sformatf("return %0d cycles after an update with a %0d-cycle record: CREDIT_ERRORS %0d, OUTSTANDING %0d, CREDIT_ERR %b",
+                     k, last_latency, value, status[15:8], status[3]));
     held = status[15:8];
     out_debt = 0;
     if (held > 0)
       release_held();
   end
+  make_credit_error();
+  expect_credit_err(1'b1, "after a return with nothing outstanding");
   settle_credit_errors();
 
   // emit disabled with slots pending: credits still come back, no new pops
@@ -946,6 +1078,7 @@ task automatic run_credit();
   wait_stim();
   tick(60);
   expect_depth("with the emit off");
+  expect_credit_err(1'b1, "after traffic with no credit error");
   reg_write_word(A_CONTROL, 32'h3);
   finish_run();
 endtask
@@ -1089,6 +1222,20 @@ task automatic run_regport();
   reg_expect(A_CREDIT_ERRORS, 32'h0100_0000);
   reg_expect(A_INDEX_ERRORS, 32'h0);
 
+  // CREDIT_ERR is write-one-to-clear, and a counter write leaves it
+  expect_credit_err(1'b1, "after a return with nothing outstanding");
+  reg_write_word(A_STATUS, 32'hFFFF_FFF7);
+  expect_credit_err(1'b1, "after writing zero to it");
+  reg_write_word(A_CREDIT_ERRORS, 32'h0);
+  expect_credit_err(1'b1, "after a write of CREDIT_ERRORS");
+  reg_write_word(A_STATUS, 32'h8);
+  expect_credit_err(1'b0, "after writing one to it");
+  reg_write_word(A_STATUS, 32'h8);
+  expect_credit_err(1'b0, "after writing one to it while clear");
+  make_credit_error();
+  expect_credit_err(1'b1, "after a second return with nothing outstanding");
+  credit_err_edges();
+
   // a counter written in the cycle it counts
   crd_mode = CRD_HOLD;
   counter_write_race(A_CREDIT_ERRORS, 1'b0);
@@ -1180,6 +1327,7 @@ task automatic run_reset_clk();
   bit ready_pulse;
 
   // list and credits loaded when the reset comes, updates still arriving
+  make_credit_error();
   setup_emit(8, CRD_HOLD);
   for (int i = 0; i < 300; i++)
     send(rnd(SLOTS), rnd(4) == 0 ? 1 : 0);
@@ -1190,6 +1338,7 @@ task automatic run_reset_clk();
   reg_write_word(A_STATUS, 32'h4);
   for (int i = 0; i < 400; i++)
     send(i < 200 ? (i * 5) % SLOTS : rnd(SLOTS));
+  expect_credit_err(1'b1, "in traffic before rst_n");
   tick(60);
   rst_n = 1'b0;
   crd_pulse.push_back(cycle + 6);
@@ -1217,6 +1366,8 @@ task automatic run_reset_clk();
   reg_read(A_STATUS, value);
   if (value[2:0] !== 3'b101 || value[15:8] != 0)
     fail($sformatf("STATUS %h after the reset with updates pending", value));
+  if (value[3] !== 1'b0)
+    fail("STATUS.CREDIT_ERR set after rst_n in mid-traffic");
 
   // the reset cleared the slots owed before it, and the emit is off
   if (value[26:16] != pending_slots)
@@ -1232,6 +1383,8 @@ task automatic run_reset_clk();
   reg_read(A_STATUS, value);
   if (value[2:0] !== 3'b001)
     fail($sformatf("STATUS %h after clearing RESET_SEEN", value));
+  if (value[3] !== 1'b1)
+    fail("STATUS.CREDIT_ERR clear after old credits came back");
 
   // slots dirty before the reset are pushed again by new updates
   setup_emit(255, CRD_PROMPT, 4);
@@ -1253,7 +1406,15 @@ task automatic run_reset_clk();
       reg_access(1'b0, A_UPD_ACCEPTED, 32'h0, value, done, at_req, at_ack);
       begin
         wait (reg_req === 1'b1);
-        tick(k);
+        if (k > 0) begin
+          tick(k);
+        end else begin
+          // a quarter period on, past the fall if clk is high, because a
+          // wait for a rising edge begun on a falling edge can lose that fall
+          if (clk === 1'b1)
+            @(negedge clk);
+          #(quarter_ns);
+        end
         rst_n = 1'b0;
         tick(5);
         rst_n = 1'b1;
@@ -1272,6 +1433,10 @@ task automatic run_reset_clk();
   expect_depth("at idle after the resets");
 
   // first cycle after the reset: an access, an update and a credit return
+  // The access is performed on the edge after INIT_DONE rises, one ahead of
+  // upd_ready, so the return at ready comes too late for it.
+  make_credit_error();
+  expect_credit_err(1'b1, "before rst_n");
   for (int i = 0; i < 40; i++)
     send(rnd(SLOTS));
   rst_n = 1'b0;
@@ -1281,10 +1446,13 @@ task automatic run_reset_clk();
   reg_read(A_STATUS, value);
   if (value[26:16] != 0)
     fail($sformatf("LIST_DEPTH %0d in the first access after the reset", value[26:16]));
+  if (value[3] !== 1'b0)
+    fail("STATUS.CREDIT_ERR set in the first access after the reset");
   wait_stim();
   tick(10);
   reg_expect(A_CREDIT_ERRORS, 32'h1);
   reg_check(A_UPD_ACCEPTED);
+  expect_credit_err(1'b1, "after a return on the first edge after the reset");
 
   test_mode_resets();
   setup_emit(255, CRD_PROMPT, 4);
@@ -1294,6 +1462,7 @@ endtask
 // rst_reg_n alone
 task automatic run_reset_reg();
   logic [31:0] value;
+  make_credit_error();
   setup_emit(32, CRD_PROMPT, 5);
   for (int i = 0; i < 4000; i++)
     send(rnd(SLOTS), rnd(3) == 0 ? rnd(3) : 0);
@@ -1344,6 +1513,7 @@ task automatic run_reset_reg();
   rst_reg_n = 1'b0;
   tick(30);
   rst_reg_n = 1'b1;
+  expect_credit_err(1'b1, "in the first access after rst_reg_n");
   check_all_registers();
   expect_depth("after rst_reg_n");
 
@@ -1364,9 +1534,13 @@ task automatic pause(int n);
   tick(n > 0 ? n : 1);
 endtask
 
-// random traffic, limits, enables and register reads
+// random traffic, limits, enables, credit errors and register accesses
+// Two of the credit error actions are placed at a third and two thirds of
+// the stream, with the errors on the access edges.
 task automatic run_random();
   bit stream_done;
+  int stream_length;
+  int edge_actions;
   if (seed == 1) begin
     load_stream("tests/cases/mix_updates.hex", MIX_UPDATES);
     for (int i = 0; i < stim.size(); i++)
@@ -1384,6 +1558,8 @@ task automatic run_random();
     end
   end
   setup_emit(1 + rnd(32), CRD_PROMPT, 1 + rnd(12));
+  stream_length = stim.size();
+  edge_actions = 0;
   stream_done = 1'b0;
   fork
     begin
@@ -1391,7 +1567,12 @@ task automatic run_random();
       stream_done = 1'b1;
     end
     while (!stream_done) begin
-      case (rnd(8))
+      if (edge_actions < 2 && stim.size() * 3 < stream_length * (2 - edge_actions)) begin
+        credit_errors_in_traffic(1'b1, 0, 0);
+        edge_actions++;
+        continue;
+      end
+      case (rnd(10))
         0: reg_write_word(A_CREDIT_LIMIT, rnd(3) == 0 ? 255 : rnd(24));
         1: begin
           reg_write_word(A_CONTROL, 32'h1);
@@ -1411,6 +1592,11 @@ task automatic run_random();
           crd_mode = CRD_PROMPT;
         end
         4: reg_write_word(COUNTER_ADDR[rnd(4)], $urandom);
+        5: credit_errors_in_traffic(1'b0, int'(rnd(5)) - 2, int'(rnd(5)) - 2);
+        6: begin
+          reg_write_word(A_STATUS, $urandom);
+          reg_check(A_STATUS);
+        end
         default: begin
           check_all_registers();
           depth_in_traffic();
@@ -1423,6 +1609,11 @@ task automatic run_random();
   $display("%0d reads of LIST_DEPTH in traffic, up to %0d records owed", depth_reads_judged, depth_read_max);
   if (depth_reads_judged == 0)
     fail("no read of LIST_DEPTH in traffic");
+  $display("%0d credit error actions in traffic", cerr_actions);
+  if (edge_actions < 2)
+    fail($sformatf("%0d of 2 credit error actions with errors on the access edges", edge_actions));
+  if (cerr_judged != cerr_reads)
+    fail($sformatf("CREDIT_ERR judged in %0d of %0d STATUS reads", cerr_judged, cerr_reads));
   if (seed == 1)
     compare_with_file("tests/cases/mix_images.hex");
 endtask
diff --git a/tests/test_model.py b/tests/test_model.py
index a521c50..b71f330 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -140,6 +140,104 @@ def test_clk_reset_disables_emit_and_clears():
     assert model.counters["credit_errors"] == 1
 
 
+def credit_err(model):
+    return (model.reg_read(ADDR_STATUS) >> 3) & 1
+
+
+def test_credit_err_set_by_a_return_with_nothing_outstanding():
+    model = enabled(limit=2)
+    model.update(4, 0, [0] * 16)
+    model.pop()
+    model.credit_return()
+    assert credit_err(model) == 0
+    model.credit_return()
+    assert credit_err(model) == 1
+    assert model.counters["credit_errors"] == 1
+    assert model.reg_read(ADDR_STATUS) & 0xF0 == 0
+
+
+def test_credit_err_sticky_through_traffic():
+    rng = random.Random(9)
+    model = enabled(limit=4)
+    model.credit_return()
+    for _ in range(2000):
+        if rng.randrange(2):
+            model.update(rng.randrange(SLOTS), rng.randrange(1 << 16), [0] * 16)
+        elif model.pop():
+            model.credit_return()
+        assert credit_err(model) == 1
+
+
+def test_credit_err_cleared_by_one_only():
+    model = enabled()
+    model.credit_return()
+    model.reg_write(ADDR_STATUS, 0xFFFF_FFF7)
+    assert credit_err(model) == 1
+    assert not model.reg_read(ADDR_STATUS) & 4
+    for addr in (ADDR_CONTROL, ADDR_CREDIT_LIMIT, ADDR_CREDIT_ERRORS, 0x0C):
+        model.reg_write(addr, 0xFFFF_FFFF)
+        assert credit_err(model) == 1
+    model.reg_write(ADDR_CONTROL, 3)
+    model.reg_write(ADDR_STATUS, 8)
+    assert credit_err(model) == 0
+    model.reg_write(ADDR_STATUS, 8)
+    assert credit_err(model) == 0
+
+
+def test_credit_err_set_wins_over_a_clear_on_one_edge():
+    model = enabled()
+    model.credit_return()
+    model.edge(credit_return=True, write=(ADDR_STATUS, 8))
+    assert credit_err(model) == 1
+    model.edge(write=(ADDR_STATUS, 8))
+    assert credit_err(model) == 0
+    model.edge(credit_return=True, write=(ADDR_STATUS, 8))
+    assert credit_err(model) == 1
+
+
+def test_credit_err_and_counter_write_on_one_edge():
+    model = enabled()
+    model.edge(credit_return=True, write=(ADDR_CREDIT_ERRORS, 100))
+    assert model.reg_read(ADDR_CREDIT_ERRORS) == 100
+    assert credit_err(model) == 1
+
+
+def test_credit_err_read_returns_the_value_before_its_edge():
+    model = enabled()
+    assert (model.edge(credit_return=True, read=ADDR_STATUS) >> 3) & 1 == 0
+    assert (model.edge(read=ADDR_STATUS) >> 3) & 1 == 1
+    model.reg_write(ADDR_STATUS, 8)
+    assert (model.edge(read=ADDR_STATUS) >> 3) & 1 == 0
+
+
+def test_credit_err_across_resets():
+    model = enabled(limit=4)
+    for index in range(6):
+        model.update(index * 100, 0, [0] * 16)
+    outstanding = [model.pop() for _ in range(4)]
+    assert all(outstanding)
+    model.credit_return()
+    model.credit_return()
+    assert credit_err(model) == 0
+    model.edge(credit_return=True, write=(ADDR_STATUS, 8))
+    model.edge(credit_return=True)
+    model.credit_return()
+    assert credit_err(model) == 1
+    model.reset_reg()
+    assert credit_err(model) == 1
+    model.reset_clk()
+    assert credit_err(model) == 0
+    assert model.reg_read(ADDR_STATUS) == 0b111
+
+    # old credits after a clk reset are errors, and software clears the bit as it enables the emit
+    model.credit_return()
+    assert credit_err(model) == 1
+    assert model.counters["credit_errors"] == 1
+    model.reg_write(ADDR_STATUS, 0xC)
+    model.reg_write(ADDR_CONTROL, 3)
+    assert model.reg_read(ADDR_STATUS) == 0b011
+
+
 def depth(model):
     return (model.reg_read(ADDR_STATUS) >> 16) & 0x7FF
 
