--- a/tb/corowa_mtb_tb.sv
+++ b/tb/corowa_mtb_tb.sv
@@ -107,6 +107,8 @@
   // reference tree
   digest_t expected [];
   bit seen [];
+  longint node_cycle [];
+  longint row_cycle [];
   int tree_id;
   int tree_n;
   int tree_s;
@@ -317,6 +319,8 @@
   function automatic void build_expected();
     expected = new[2 * tree_leaves];
     seen = new[2 * tree_leaves];
+    node_cycle = new[2 * tree_leaves];
+    row_cycle = new[tree_leaves];
     for (int r = 0; r < tree_leaves; r++)
       expected[r] = leaf_digest(tree_id, r, tree_length);
     for (int level = 1; level <= tree_n; level++)
@@ -547,6 +551,8 @@
       beats_taken = beats_taken + 1;
       drive_beat = drive_beat + 1;
       if (drive_beat == beats) begin
+        if (drive_row < row_cycle.size())
+          row_cycle[drive_row] = core_cycle;
         drive_beat = 0;
         drive_row = drive_row + 1;
         rows_taken = rows_taken + 1;
@@ -569,6 +575,7 @@
           fail($sformatf("node (%0d, %0d) sent twice", level, index));
         end else begin
           seen[id] = 1'b1;
+          node_cycle[id] = core_cycle;
           nodes_received = nodes_received + 1;
           perm_weight = perm_weight + ((level == 0) ? tree_length / 4 : 1);
           track_pending_word(level, index);
@@ -1406,6 +1413,71 @@
       fail("no context waited for its pending word; the run misses its aim");
   endtask
 
+  // S = 1 with rows of 8 elements sends merger jobs to every core while its leaves hash, so that two compressions
+  // in full rounds meet two ready leaves; the issue select's assertion holds each leaf's wait to 64 cycles
+  task automatic run_leaf_wait();
+    load_constants(0, CONSTANT_COUNT - 1);
+    begin_tree(1, 6, 1, 8);
+    finish_tree("leaf wait");
+  endtask
+
+  // n = 6, S = 2, L = 4 gives every core a first chunk of four leaves, whose first pair starts a compression
+  // beside three older leaves. The revised rule lets it yield only to aged leaves. Equal work in the six cores
+  // must also take equal time, since the rule acts on each core's own contexts. The leaves take the lowest free
+  // context, so the first chunk's compressions run on contexts 1 and 3, and the second chunk's first one on
+  // context 2; cores 0 to 3 take three chunks each and are compared on that one too.
+  localparam int PRIORITY_BOUND = 760;
+  localparam int SPREAD_BOUND = 12;
+
+  function automatic longint later_child(int level, int index);
+    longint left;
+    longint right;
+    left = node_cycle[node_offset(level - 1) + 2 * index];
+    right = node_cycle[node_offset(level - 1) + 2 * index + 1];
+    return (left > right) ? left : right;
+  endfunction
+
+  function automatic longint compression_latency(int level, int index);
+    return node_cycle[node_offset(level) + index] - later_child(level, index);
+  endfunction
+
+  task automatic run_issue_order();
+    longint latency [6][8];
+    longint low;
+    longint high;
+    load_constants(0, CONSTANT_COUNT - 1);
+    begin_tree(1, 6, 2, 4);
+    finish_tree("issue order");
+
+    // core k holds chunk k: leaves 4k to 4k + 3, pairs (1, 2k) and (1, 2k + 1), and (2, k); its rows and nodes
+    // pass k more stages each way than core 0's
+    for (int core = 0; core < 6; core++) begin
+      for (int leaf = 0; leaf < 4; leaf++)
+        latency[core][leaf] = node_cycle[4 * core + leaf] - row_cycle[4 * core + leaf] - 2 * core;
+      latency[core][4] = compression_latency(1, 2 * core);
+      latency[core][5] = compression_latency(1, 2 * core + 1);
+      latency[core][6] = compression_latency(2, core);
+      latency[core][7] = compression_latency(1, 2 * core + 12);
+      $display("core %0d: leaves %0d %0d %0d %0d, compressions %0d %0d %0d, second chunk %0d cycles", core,
+               latency[core][0], latency[core][1], latency[core][2], latency[core][3], latency[core][4],
+               latency[core][5], latency[core][6], latency[core][7]);
+      if (latency[core][4] > PRIORITY_BOUND)
+        fail($sformatf("core %0d: compression (1, %0d) took %0d cycles beside older leaves, above %0d", core,
+                       2 * core, latency[core][4], PRIORITY_BOUND));
+    end
+    for (int event_index = 0; event_index < 8; event_index++) begin
+      low = latency[0][event_index];
+      high = low;
+      for (int core = 1; core < (event_index < 7 ? 6 : 4); core++) begin
+        low = (latency[core][event_index] < low) ? latency[core][event_index] : low;
+        high = (latency[core][event_index] > high) ? latency[core][event_index] : high;
+      end
+      if (high - low > SPREAD_BOUND)
+        fail($sformatf("latency %0d of the first chunks spreads over %0d cycles across the cores, above %0d",
+                       event_index, high - low, SPREAD_BOUND));
+    end
+  endtask
+
   // main
 
   initial begin
@@ -1513,6 +1585,8 @@
       "limits": run_limits();
       "deep": run_deep();
       "pending_wait": run_pending_wait();
+      "leaf_wait": run_leaf_wait();
+      "issue_order": run_issue_order();
       default: fail_now({"unknown test ", test_name});
     endcase
 
