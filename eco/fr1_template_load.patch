diff -ruN a/rtl/channel.sv b/rtl/channel.sv
--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -316,6 +316,7 @@
     .clk              (clk),
     .rst_n            (channel_rst_n),
     .config_rst_n     (rst_n),
+    .channel_reset    (!core_reset_in),
     .test_mode        (test_mode),
     .a_read           (a_read),
     .a_addr           (a_addr),
diff -ruN a/rtl/subtraction_engine.sv b/rtl/subtraction_engine.sv
--- a/rtl/subtraction_engine.sv
+++ b/rtl/subtraction_engine.sv
@@ -4,6 +4,7 @@
   input  logic                            clk,
   input  logic                            rst_n,
   input  logic                            config_rst_n,
+  input  logic                            channel_reset,
   input  logic                            test_mode,
 
   // buffer ports, registered by channel_buffers
@@ -337,8 +338,11 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // the flag sits on the chip reset, and a channel reset completes a load in
+  // its first cycle, so that the set switched at the window start never
+  // stays half loaded
+  always_ff @(posedge clk or negedge config_rst_n) begin
+    if (!config_rst_n) begin
       template_switch <= 1'b0;
     end else if (start_window && switch_now) begin
       template_switch <= 1'b1;
@@ -347,7 +351,7 @@
     end
   end
 
-  assign template_load = template_switch && first_pass && (step == ring_done);
+  assign template_load = template_switch && ((first_pass && (step == ring_done)) || channel_reset);
   assign switched = template_load;
 
   // phase of a new peak
