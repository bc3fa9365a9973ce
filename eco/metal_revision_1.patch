Trial metal-only change: the metal revision set from 0 to 1 on bit 0 of the REVISION register, a strap moved on Via1 and Metal2

--- a/model/atrium_model.py
+++ b/model/atrium_model.py
@@ -12,7 +12,7 @@
 CREDIT_LIMIT = 128
 CHIP_ID = 0xA7D1
 BASE_REVISION = 0x02
-METAL_REVISION = 0x0
+METAL_REVISION = 0x1
 REVISION = BASE_REVISION << 8 | METAL_REVISION
 
 FLAG_DROPPED = 1 << 11
--- a/rtl/atrium_core.sv
+++ b/rtl/atrium_core.sv
@@ -1,6 +1,6 @@
 module atrium_core #(
   parameter int TEMPLATE_LENGTH = 16,
-  parameter logic [3:0] METAL_REVISION = 4'd0
+  parameter logic [3:0] METAL_REVISION = 4'd1
 ) (
   input  logic        core_clk,
   input  logic        adc_clk,
