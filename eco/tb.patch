--- a/tb/corowa_mtb_tb.sv
+++ b/tb/corowa_mtb_tb.sv
@@ -1391,6 +1391,14 @@
       fail("no context waited for its pending word before the first merger job; the run misses its aim");
   endtask
 
+  // S = 1 with rows of 8 elements sends merger jobs to every core while its leaves hash, so that two compressions
+  // in full rounds meet two ready leaves; the issue select's assertion holds each leaf's wait to 64 cycles
+  task automatic run_leaf_wait();
+    load_constants(0, CONSTANT_COUNT - 1);
+    begin_tree(1, 6, 1, 8);
+    finish_tree("leaf wait");
+  endtask
+
   // main
 
   initial begin
@@ -1495,6 +1503,7 @@
       "limits": run_limits();
       "deep": run_deep();
       "pending_wait": run_pending_wait();
+      "leaf_wait": run_leaf_wait();
       default: fail_now({"unknown test ", test_name});
     endcase
 
