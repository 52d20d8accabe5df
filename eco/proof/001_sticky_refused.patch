diff --git a/rtl/fde_packet.sv b/rtl/fde_packet.sv
--- a/rtl/fde_packet.sv
+++ b/rtl/fde_packet.sv
@@ -70,6 +70,7 @@
   logic [4:0]  kp_reg;
   logic [4:0]  ki_reg;
   logic        framing;
+  logic        refused;
   logic [15:0] counter     [4];
   logic [7:0]  count_step  [4];
   logic        count_clear [4];
@@ -111,6 +112,7 @@
       ki_reg    <= 5'd7;
       tap_stage <= '0;
       framing   <= 1'b0;
+      refused   <= 1'b0;
     end else begin
       if (write_now & (address == 8'h00)) begin
         frozen <= data[0];
@@ -124,6 +126,12 @@
         tap_stage <= data;
       if (bin_framing | ebin_framing)
         framing <= 1'b1;
+
+      // sticky refusal, set and cleared with the refused count
+      if (refused_inc)
+        refused <= 1'b1;
+      else if (count_clear[3])
+        refused <= 1'b0;
     end
 
   // loop gains
@@ -286,8 +294,14 @@
         stage_head <= head[stage-1];
 
       if (stage == 4) begin : g_count
+        logic status_read;
+
+        // The refusal flag joins a read of STATUS one stage after the read
+        // mux, so that its logic starts at registers and not at the command word.
+        assign status_read = (head[3][31:28] == OP_READ) & (head[3][23:16] == 8'h03);
+
         always_ff @(posedge stage_clk[4])
-          stage_result <= get_count[3] ? {16'd0, counter[count_sel[3]]} : result[3];
+          stage_result <= get_count[3] ? {16'd0, counter[count_sel[3]]} : result[3] | {28'd0, status_read & refused, 3'd0};
       end else if (stage == 7) begin : g_tap
         always_ff @(posedge stage_clk[7])
           if (get_tap[6])
