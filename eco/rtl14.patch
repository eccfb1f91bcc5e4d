--- a/rtl/top/mdu_ahb_regs.sv
+++ b/rtl/top/mdu_ahb_regs.sv
@@ -41,26 +41,23 @@
   logic       error_second;
 
   // ADDRESS PHASE
+  // The address-phase registers have no reset. AMBA 3 AHB-Lite has the manager drive IDLE with
+  // HREADY high while hresetn is low, so from the first hclk edge in reset they hold no transfer.
+  // hresetn rises between two hclk edges. The manager's first address phase can come at the
+  // second edge after the rise, while the synchronized reset, which ends at that edge, still holds
+  // the registers behind; the data phase then ends at the third edge, after it.
   assign transfer = ahb_sel & ahb_ready_in & ahb_trans[1];
   assign access_ok = (ahb_size == 3'd2) && (ahb_addr[1:0] == 2'd0) && (ahb_addr[7:2] <= 6'd6);
 
   always_ff @(posedge hclk) begin
-    if (!rst_n) begin
-      read_phase <= 1'b0;
-      write_phase <= 1'b0;
-      phase_reg <= '0;
-      error_first <= 1'b0;
-      error_second <= 1'b0;
+    error_second <= error_first;
+    if (ahb_ready_in) begin
+      read_phase <= transfer & access_ok & ~ahb_write;
+      write_phase <= transfer & access_ok & ahb_write;
+      phase_reg <= ahb_addr[4:2];
+      error_first <= transfer & ~access_ok;
     end else begin
-      error_second <= error_first;
-      if (ahb_ready_in) begin
-        read_phase <= transfer & access_ok & ~ahb_write;
-        write_phase <= transfer & access_ok & ahb_write;
-        phase_reg <= ahb_addr[4:2];
-        error_first <= transfer & ~access_ok;
-      end else begin
-        error_first <= 1'b0;
-      end
+      error_first <= 1'b0;
     end
   end
 
