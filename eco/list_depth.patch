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
