--- a/rtl/issue_select.sv
+++ b/rtl/issue_select.sv
@@ -11,6 +11,7 @@
   input  logic [3:0]            full,
   input  logic                  start_valid,
   input  logic [1:0]            start_ctx,
+  input  logic                  start_compress,
 
   // s-box in its cycle 0
   output logic [3:0]            issue_grant,
@@ -166,16 +167,69 @@
     lane_next = !fits[0];
   end
 
-  // priority: the oldest context with an s-box ready; a context started in this cycle is not ready in the
-  // next, so the current age order gives the same choice as the updated one
+  // kind of each context's permutation, set at its start
+  logic [3:0] compression_q;
+  logic [3:0] compression_next;
+
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      compression_next[c] = compression_q[c];
+      if (start_valid && start_ctx == 2'(c)) begin
+        compression_next[c] = start_compress;
+      end
+    end
+  end
+
+  // priority: compressions first, the oldest of them, unless a leaf has aged; then aged leaves, then the oldest
+  // leaf. A context started in this cycle is not ready in the next, so the current age order and kind give the
+  // same choice as the updated ones.
+  logic [3:0] aged_q;
+  logic [3:0] fit_ready;
+  logic [3:0] compression_ready;
+  logic [3:0] leaf_ready;
+  logic [3:0] aged_ready;
+  logic       blocked;
   logic [3:0] sbox_grant_next;
   logic [3:0] external_grant_next;
 
   always_comb begin
-    sbox_grant_next = oldest(ready_next & {4{fit_next}}, older);
+    fit_ready = ready_next & {4{fit_next}};
+    compression_ready = fit_ready & compression_q;
+    leaf_ready = fit_ready & ~compression_q;
+    aged_ready = leaf_ready & aged_q;
+    blocked = |aged_q;
+    if (|compression_ready && !blocked) begin
+      sbox_grant_next = oldest(compression_ready, older);
+    end else if (|aged_ready) begin
+      sbox_grant_next = oldest(aged_ready, older);
+    end else begin
+      sbox_grant_next = oldest(leaf_ready, older);
+    end
     external_grant_next = oldest(external_next, older_next);
   end
 
+  // aging: the timer counts cycles in which a leaf is ready and not issued. At the threshold it ages every
+  // waiting leaf and starts again. The threshold is 64 less the cycles that the aged leaves may take to issue
+  // behind the slots already booked: 12 with two lanes, and 20 with one, where each s-box holds four slots.
+  localparam logic [5:0] AGING_THRESHOLD = LANES == 2 ? 6'd52 : 6'd44;
+
+  logic [5:0] timer_q;
+  logic [5:0] timer_next;
+  logic [3:0] leaf_waiting;
+  logic [3:0] aged_next;
+
+  always_comb begin
+    leaf_waiting = ready_next & ~compression_q & ~sbox_grant_next;
+    aged_next = aged_q & ~sbox_grant_next;
+    timer_next = timer_q;
+    if (timer_q == AGING_THRESHOLD) begin
+      aged_next = aged_next | leaf_waiting;
+      timer_next = '0;
+    end else if (|leaf_waiting) begin
+      timer_next = timer_q + 6'd1;
+    end
+  end
+
   logic [3:0] external_q;
 
   always_ff @(posedge clk) begin
@@ -184,15 +238,23 @@
       grant_q <= '0;
       busy_q <= '0;
       external_q <= '0;
+      aged_q <= '0;
+      timer_q <= '0;
     end else begin
       order_q <= order_next;
       grant_q <= sbox_grant_next;
       busy_q <= busy_next;
       external_q <= external_grant_next;
+      aged_q <= aged_next;
+      timer_q <= timer_next;
     end
   end
 
   always_ff @(posedge clk) begin
+    compression_q <= compression_next;
+  end
+
+  always_ff @(posedge clk) begin
     lane_q <= lane_next;
   end
 
@@ -375,6 +437,22 @@
     assert property (@(posedge clk) disable iff (rst || !reset_seen) lane_uses[l] <= 3'd1);
   end
 
+  // no leaf waits more than 64 cycles for its s-box; the count starts from reset, like the checks
+  logic [3:0][6:0] leaf_wait_q;
+
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      leaf_wait_q[c] <= '0;
+      if (!rst && ready_next[c] && !compression_q[c] && !sbox_grant_next[c]) begin
+        leaf_wait_q[c] <= leaf_wait_q[c] + 7'd1;
+      end
+    end
+  end
+
+  for (genvar c = 0; c < 4; c++) begin : g_wait_check
+    assert property (@(posedge clk) disable iff (rst || !reset_seen) leaf_wait_q[c] <= 7'd64);
+  end
+
   assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(grant_q));
   assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(external_q));
 
--- a/rtl/perm_engine.sv
+++ b/rtl/perm_engine.sv
@@ -33,8 +33,6 @@
     $error("perm_engine: LANES must be 1 or 2");
   end
 
-  // start_compress is left for the revised issue rule, which ranks compressions ahead of leaves
-
   // contexts
   logic [3:0]      ready_next;
   logic [3:0]      external_next;
@@ -90,6 +88,7 @@
     .full               (full),
     .start_valid        (start_valid),
     .start_ctx          (start_ctx),
+    .start_compress     (start_compress),
     .issue_grant        (issue_grant),
     .external_grant     (external_grant),
     .external_write     (external_write),
