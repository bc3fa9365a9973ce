diff -ruN a/rtl/link_tx.sv b/rtl/link_tx.sv
--- a/rtl/link_tx.sv
+++ b/rtl/link_tx.sv
@@ -47,8 +47,12 @@
   logic [3:0]   fifo_count;
   logic [15:0]  link_discards;
 
-  // core side
-  assign in_ready = fifo_in_ready && (write_state == WRITE_RUN);
+  // core side; writes stop in the cycle the reset arrives, so a record
+  // offered then stays with its sender
+  logic write_open;
+
+  assign write_open = (write_state == WRITE_RUN) && !soft_reset;
+  assign in_ready = fifo_in_ready && write_open;
   assign write_clear = (write_state == WRITE_CLEAR);
 
   sync_2ff #(
@@ -106,7 +110,7 @@
     .wr_clk           (clk),
     .wr_rst_n         (rst_n),
     .wr_clear         (write_clear),
-    .wr_valid         (in_valid && (write_state == WRITE_RUN)),
+    .wr_valid         (in_valid && write_open),
     .wr_data          (in_data),
     .wr_ready         (fifo_in_ready),
     .rd_clk           (link_clk),
