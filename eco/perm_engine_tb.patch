--- a/tests/unit/perm_engine_tb.sv
+++ b/tests/unit/perm_engine_tb.sv
@@ -239,6 +239,9 @@
   int           model_written [4];
   logic         model_partial_ready [4];
   int           model_age [4];
+  logic         model_compression [4];
+  logic         model_aged [4];
+  int           model_timer;
   logic         model_lane_busy [2][64];
   logic         model_writeback [64];
   int           model_writeback_ctx [64];
@@ -251,7 +254,9 @@
   task automatic model_reset();
     for (int c = 0; c < 4; c++) begin
       model_phase[c] = M_IDLE;
+      model_aged[c] = 1'b0;
     end
+    model_timer = 0;
     for (int k = 0; k < 64; k++) begin
       model_lane_busy[0][k] = 1'b0;
       model_lane_busy[1][k] = 1'b0;
@@ -267,10 +272,29 @@
     return !model_lane_busy[lane][at % 64];
   endfunction
 
-  task automatic model_step(input int t, input logic started, input int started_ctx);
+  function automatic logic model_ready(input int c);
+    return (model_phase[c] == M_FULL && model_issued[c] < 8) || (model_phase[c] == M_PARTIAL && model_partial_ready[c]);
+  endfunction
+
+  // the oldest ready context of one class: 0 compressions, 1 aged leaves, 2 all leaves
+  function automatic int model_oldest(input int group);
+    int chosen;
+    chosen = -1;
+    for (int c = 0; c < 4; c++) begin
+      if (model_ready(c) && model_compression[c] == (group == 0) && (group != 1 || model_aged[c])
+          && (chosen < 0 || model_age[c] < model_age[chosen])) begin
+        chosen = c;
+      end
+    end
+    return chosen;
+  endfunction
+
+  task automatic model_step(input int t, input logic started, input int started_ctx, input logic started_compression);
     int chosen;
     int lane;
     logic fits;
+    logic blocked;
+    logic waiting [4];
     chosen = -1;
     lane = 0;
 
@@ -287,13 +311,36 @@
     end else begin
       fits = model_free(0, t + 2) && model_free(0, t + 6) && model_free(0, t + 7) && model_free(0, t + 11);
     end
+
+    // revised rule: compressions first unless a leaf has aged, then aged leaves, then the oldest leaf
+    blocked = model_aged[0] || model_aged[1] || model_aged[2] || model_aged[3];
+    if (fits) begin
+      chosen = model_oldest(0);
+      if (chosen < 0 || blocked) begin
+        chosen = model_oldest(1);
+      end
+      if (chosen < 0) begin
+        chosen = model_oldest(2);
+      end
+    end
+
+    // aging: the timer counts cycles with a ready leaf not issued, and at the threshold ages every such leaf
     for (int c = 0; c < 4; c++) begin
-      if (((model_phase[c] == M_FULL && model_issued[c] < 8) || (model_phase[c] == M_PARTIAL && model_partial_ready[c]))
-          && (chosen < 0 || model_age[c] < model_age[chosen])) begin
-        chosen = c;
+      waiting[c] = model_ready(c) && !model_compression[c] && c != chosen;
+      if (c == chosen) begin
+        model_aged[c] = 1'b0;
       end
     end
-    if (fits && chosen >= 0) begin
+    if (model_timer == (LANES == 2 ? 52 : 44)) begin
+      for (int c = 0; c < 4; c++) begin
+        model_aged[c] = model_aged[c] || waiting[c];
+      end
+      model_timer = 0;
+    end else if (waiting[0] || waiting[1] || waiting[2] || waiting[3]) begin
+      model_timer++;
+    end
+
+    if (chosen >= 0) begin
       if (LANES == 2) begin
         model_lane_busy[lane][(t + 2) % 64] = 1'b1;
         model_lane_busy[0][(t + 6) % 64] = 1'b1;
@@ -372,6 +419,7 @@
       model_phase[started_ctx] = M_REQUEST;
       model_round[started_ctx] = -1;
       model_age[started_ctx] = t;
+      model_compression[started_ctx] = started_compression;
     end
 
     model_lane_busy[0][t % 64] = 1'b0;
@@ -384,7 +432,7 @@
     if (rst) begin
       model_reset();
     end else begin
-      model_step(cycle - 1, start_valid, int'(start_ctx));
+      model_step(cycle - 1, start_valid, int'(start_ctx), start_compress);
     end
     rc_write = 1'b0;
     load_valid = 1'b0;
@@ -424,10 +472,13 @@
     end
   endtask
 
+  // kind of the next start: 0 leaf, 1 compression, -1 drawn at random
+  int start_kind = -1;
+
   task automatic drive_start(input int c);
     start_valid = 1'b1;
     start_ctx = 2'(c);
-    start_compress = 1'($urandom_range(1));
+    start_compress = start_kind < 0 ? 1'($urandom_range(1)) : 1'(start_kind);
     expected[c] = permute(shadow[c]);
     busy[c] = 1'b1;
     start_cycle[c] = cycle;
@@ -580,21 +631,34 @@
     end
     wait_idle();
 
-    // equal work started in consecutive cycles completes in start order under the oldest-first rule
-    for (int rotation = 0; rotation < 4; rotation++) begin
+    // equal work started in consecutive cycles completes compressions first, each kind in start order
+    for (int pattern = 0; pattern < 16; pattern++) begin
       int order [$];
+      int expected_order [$];
       int first_done;
+      int rotation;
+      rotation = pattern % 4;
       first_done = done_cycles.size();
       order.delete();
+      expected_order.delete();
       for (int n = 0; n < 4; n++) begin
+        start_kind = (pattern >> n) & 1;
         load_and_start((rotation + n) % 4, random_state());
       end
+      start_kind = -1;
+      for (int kind = 1; kind >= 0; kind--) begin
+        for (int n = 0; n < 4; n++) begin
+          if (((pattern >> n) & 1) == kind) begin
+            expected_order.push_back((rotation + n) % 4);
+          end
+        end
+      end
       wait_idle();
       for (int n = 0; n < 4; n++) begin
         order.push_back(int'(dut_done_order[first_done + n]));
       end
-      check(order[0] == rotation && order[1] == (rotation + 1) % 4 && order[2] == (rotation + 2) % 4
-            && order[3] == (rotation + 3) % 4, $sformatf("completion order %p, started from context %0d", order, rotation));
+      check(order == expected_order, $sformatf("completion order %p, expected %p (kinds %b from context %0d)", order,
+                                               expected_order, 4'(pattern), rotation));
     end
 
     // a start in the cycle of another context's eighth write-back: both ask for the external layer together,
