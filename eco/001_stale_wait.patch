diff --git a/rtl/fde_update_ctrl.sv b/rtl/fde_update_ctrl.sv
index 52fcddd..13ce82b 100644
--- a/rtl/fde_update_ctrl.sv
+++ b/rtl/fde_update_ctrl.sv
@@ -173,14 +173,22 @@ module fde_update_ctrl (
   assign gap_met = run_complete | (since_step >= RESTART_GAP);
   assign start_ready = slot_valid & wait_valid & ~admit & ~(run_valid & ~overtake) & ~freeze_now
                        & gap_met & word0_held;
-  assign stale = start_ready & wait_old;
-  assign start = start_ready & ~stale & slot_early;
+  assign start = start_ready & ~wait_old & slot_early;
+
+  // a waiting block is dropped at age 4 even while its word 0 is not held,
+  // since its 4-bit age would otherwise wrap and let it start on newer history
+  assign stale = slot_valid & wait_valid & wait_old & ~admit & ~freeze_now;
 
   // age of the waiting block against the next cycle's slot
-  // a block admitted in the cycle before is compared with the old tag here,
-  // which is harmless because its word 0 cannot be held yet.
+  // a block admitted in this cycle is compared by its own tag
+  logic admit_old;
+  logic wait_old_kept;
+
+  assign admit_old = 4'(slot_block_early - word_block) >= 4'd4;
+  assign wait_old_kept = 4'(slot_block_early - wait_block) >= 4'd4;
+
   always_ff @(posedge clk)
-    wait_old <= 4'(slot_block_early - wait_block) >= 4'd4;
+    wait_old <= admit ? admit_old : wait_old_kept;
 
   // slot: step of the running update
   logic       run_slot;
