diff -ruN a/scripts/four_state_tb.sv b/scripts/four_state_tb.sv
--- a/scripts/four_state_tb.sv	2026-12-21 07:50:05.834441385 +0000
+++ b/scripts/four_state_tb.sv	2026-12-21 07:50:06.031698041 +0000
@@ -7,7 +7,7 @@
   localparam int SRAM_QUIET_CYCLES = 16;
 
   logic clk = 1'b0;
-  logic rst_n = 1'b0;
+  logic rst_n;
   logic ctl_rst_n = 1'b0;
   logic axil_clk;
 
@@ -148,6 +148,13 @@
     end
   end
 
+  // POWER-UP
+  // The core reset input goes low 1 ns into power-up, before the first clock edge. A variable that starts low
+  // gives the SRAM hold chain no falling edge, so its asynchronous set would not act until the first clock edge.
+  initial begin
+    if (!$test$plusargs("no_reset")) #1 rst_n = 1'b0;
+  end
+
   // The reset is held for 8 cycles unless +no_reset asks for the bad case.
   initial begin
     if (!$test$plusargs("no_reset")) begin
