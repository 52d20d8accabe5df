diff --git a/tb/fde_reset_x_tb.sv b/tb/fde_reset_x_tb.sv
--- a/tb/fde_reset_x_tb.sv
+++ b/tb/fde_reset_x_tb.sv
@@ -8,7 +8,10 @@
   localparam int SECOND_RESET = 160;
   localparam int SECOND_LENGTH = 6;
   localparam int FIRST_TRANSFER = 132;
-  localparam int LAST_CYCLE = SECOND_RESET + SECOND_LENGTH + FIRST_TRANSFER + 16;
+  // a read of STATUS once the readies are up, whose data must be known
+  localparam int READ_CYCLE = SECOND_RESET + SECOND_LENGTH + FIRST_TRANSFER + 4;
+  localparam logic [63:0] READ_STATUS = {4'h2, 4'h0, 8'h03, 48'h0};
+  localparam int LAST_CYCLE = READ_CYCLE + 48;
   localparam int MAX_ERRORS = 20;
 
   logic clk = 1'b0;
@@ -107,6 +110,13 @@
     cycle <= cycle + 1;
     rst_n <= !in_reset(cycle + 1);
     drive_inputs(in_reset(cycle + 1) ? 1'bx : 1'b0);
+    if (cycle + 1 == READ_CYCLE) begin
+      bin_valid <= 1'b1;
+      bin_cfg <= 1'b1;
+      {bin_y_q, bin_y_i, bin_x_q, bin_x_i} <= READ_STATUS;
+    end
+    if (cycle + 1 >= READ_CYCLE)
+      eq_ready <= 1'b1;
   end
 
   // expected outputs
@@ -143,12 +153,22 @@
   endtask
 
   // checks in the middle of each cycle, from the second cycle of reset on
+  int responses = 0;
+
   always @(negedge clk)
     if (cycle > FIRST_RESET) begin
       check_ready("bin_ready", bin_ready);
       check_ready("td_ready", td_ready);
       check_ready("ebin_ready", ebin_ready);
-      check_idle("eq_valid", eq_valid);
+      if (cycle <= READ_CYCLE)
+        check_idle("eq_valid", eq_valid);
+      else if (eq_valid === 1'b1) begin
+        responses++;
+        check_known("status read, eq_x_i", eq_x_i, 16);
+        check_known("status read, eq_x_q", eq_x_q, 16);
+      end
+      else
+        check_idle("eq_valid", eq_valid);
       check_idle("err_valid", err_valid);
       check_idle("sym_valid", sym_valid);
       check_known("eq_cfg", eq_cfg);
@@ -158,6 +178,8 @@
 
   always @(negedge clk)
     if (cycle == LAST_CYCLE) begin
+      if (responses != 1)
+        fail($sformatf("%0d responses to the status read, expected 1", responses));
       if (errors == 0)
         $display("reset-x: pass, cycles 1 to %0d, resets in cycles %0d and %0d",
                  LAST_CYCLE, FIRST_RESET, SECOND_RESET);
