--- a/tb/bist_netlist_tb.sv
+++ b/tb/bist_netlist_tb.sv
@@ -7,6 +7,7 @@
     localparam int NODE_CHIP       = 0;
     localparam int NODE_BIST       = 5;
     localparam int REG_ID          = 0;
+    localparam int REG_IRQ_ENABLE  = 3;
     localparam int REG_BIST_START  = 0;
     localparam int REG_BIST_STATUS = 1;
 
@@ -311,8 +312,16 @@
 
         // Ring up and BIST idle
         ring_access(1'b0, NODE_CHIP, REG_ID, 32'h0, ack, value);
-        if (value[31:16] !== 16'hABAF)
-            error($sformatf("ID reads %h", value));
+        if (value !== 32'hABAF0302)
+            error($sformatf("ID reads %h, expected abaf0302 (revision 2)", value));
+
+        // Only the BIST-complete source drives ring_irq
+        ring_access(1'b1, NODE_CHIP, REG_IRQ_ENABLE, 32'h2, ack, value);
+        ring_access(1'b0, NODE_CHIP, REG_IRQ_ENABLE, 32'h0, ack, value);
+        if (value !== 32'h2)
+            error($sformatf("IRQ_ENABLE reads %h, expected 00000002", value));
+        if (ring_irq !== 1'b0)
+            error($sformatf("ring_irq is %b before any BIST run", ring_irq));
         ring_access(1'b0, NODE_BIST, REG_BIST_STATUS, 32'h0, ack, value);
         if (value !== 32'h0)
             error($sformatf("BIST_STATUS reads %h before the start, expected 00000000", value));
@@ -323,6 +332,8 @@
         ring_access(1'b0, NODE_BIST, REG_BIST_STATUS, 32'h0, ack, value);
         if (value[31] !== 1'b1)
             error($sformatf("BIST_STATUS reads %h after the start, expected busy", value));
+        if (ring_irq !== 1'b0)
+            error($sformatf("ring_irq is %b while BIST is busy", ring_irq));
 
         // Poll until busy clears
         polls = 1;
@@ -336,6 +347,11 @@
         if (value[31] !== 1'b0)
             error($sformatf("BIST still busy after %0d polls", polls));
 
+        // The read that saw busy clear came back more than three clk_ring edges after the core took it.
+        $display("BIST IRQ ring_irq %b after the run", ring_irq);
+        if (ring_irq !== 1'b1)
+            error($sformatf("ring_irq is %b after the run with IRQ_ENABLE bit 1 set", ring_irq));
+
         // Engines
         expected_failed = stuck < 0 ? 11'h0 : 11'h1 << stuck;
         -> report_ports;
