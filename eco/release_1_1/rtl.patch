--- a/rtl/abaya_core.v
+++ b/rtl/abaya_core.v
@@ -856,7 +856,8 @@
         .capture_enabled (capture_enabled),
         .array_enabled   (array_enabled),
         .array_busy      (array_busy),
-        .bist_busy       (bist_busy)
+        .bist_busy       (bist_busy),
+        .bist_clear      (bist_clear)
     );
 
 endmodule
--- a/rtl/chip_registers.v
+++ b/rtl/chip_registers.v
@@ -1,4 +1,4 @@
-// Chip node registers: identification, scratch, status and interrupt enable.
+// Chip node registers: identification, scratch, status, interrupt enable and BIST completion.
 module chip_registers #(
     parameter LANES = 4
 ) (
@@ -19,6 +19,7 @@
     input  wire        array_enabled,
     input  wire        array_busy,
     input  wire        bist_busy,
+    input  wire        bist_clear,
     output reg         irq_level
 );
 
@@ -28,7 +29,7 @@
     localparam [5:0] STATUS = 6'd2;
     localparam [5:0] IRQ_ENABLE = 6'd3;
 
-    localparam [31:0] ID_VALUE = 32'hABAF0001 | (LANES << 8);
+    localparam [31:0] ID_VALUE = 32'hABAF0002 | (LANES << 8);
 
     wire readable = (reg_addr[5:2] == 4'd0);
     wire writable = (reg_addr == SCRATCH) | (reg_addr == IRQ_ENABLE);
@@ -55,19 +56,34 @@
         end
     end
 
+    // BIST COMPLETE
+    // Set by the clear pulse at the end of a BIST run and cleared once an accepted start raises busy.
+    reg bist_complete;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            bist_complete <= 1'b0;
+        end else begin
+            bist_complete <= bist_clear | (bist_complete & ~bist_busy);
+        end
+    end
+
     // IRQ ENABLE AND LEVEL
     // The level is registered here so that the ring clock synchronizes a glitch-free signal.
     reg irq_enable;
+    reg irq_enable_bist;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             irq_enable <= 1'b1;
+            irq_enable_bist <= 1'b0;
             irq_level <= 1'b0;
         end else begin
             if (irq_enable_write) begin
                 irq_enable <= reg_wdata[0];
+                irq_enable_bist <= reg_wdata[1];
             end
-            irq_level <= irq_enable & (result_ready | result_aborted);
+            irq_level <= (irq_enable & (result_ready | result_aborted)) | (irq_enable_bist & bist_complete);
         end
     end
 
@@ -81,7 +97,7 @@
             ID[1:0]:      read_value = ID_VALUE;
             SCRATCH[1:0]: read_value = scratch;
             STATUS[1:0]:  read_value = status;
-            default:      read_value = {31'd0, irq_enable};
+            default:      read_value = {30'd0, irq_enable_bist, irq_enable};
         endcase
     end
 
--- a/rtl/register_ring.v
+++ b/rtl/register_ring.v
@@ -55,7 +55,8 @@
     input  wire        capture_enabled,
     input  wire        array_enabled,
     input  wire        array_busy,
-    input  wire        bist_busy
+    input  wire        bist_busy,
+    input  wire        bist_clear
 );
 
     localparam NODES = 6;
@@ -118,6 +119,7 @@
         .array_enabled   (array_enabled),
         .array_busy      (array_busy),
         .bist_busy       (bist_busy),
+        .bist_clear      (bist_clear),
         .irq_level       (irq_level)
     );
 
