diff -ruN a/rtl/mbist_controller.sv b/rtl/mbist_controller.sv
--- a/rtl/mbist_controller.sv
+++ b/rtl/mbist_controller.sv
@@ -72,6 +72,20 @@
 
   assign start_rise = start_sync && !start_previous;
 
+  // a rise after done, while the held resets finish, waits for IDLE
+  logic start_held;
+  logic start_request;
+
+  assign start_request = start_rise || start_held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_held <= 1'b0;
+    end else begin
+      start_held <= start_request && done && (state != IDLE);
+    end
+  end
+
   // address order and op count of the current element
   assign descending = (element == 3'd3) || (element == 3'd4);
   assign single_op = (element == 3'd0) || (element == LAST_ELEMENT);
@@ -98,7 +112,7 @@
       bist_clear <= 1'b0;
       case (state)
         IDLE: begin
-          if (start_rise) begin
+          if (start_request) begin
             state <= ENTER;
             wait_count <= '0;
             hold <= 1'b1;
