diff --git a/rtl/cfg_bridge_core.sv b/rtl/cfg_bridge_core.sv
index 94de5d5..f8c1cf1 100644
--- a/rtl/cfg_bridge_core.sv
+++ b/rtl/cfg_bridge_core.sv
@@ -128,11 +128,13 @@ module cfg_bridge_core
   end
 
   // a request still held when a core reset ends was taken before or during the
-  // reset, and its access keeps the settings from before it until it falls
+  // reset, and its access keeps the settings from before it until the sequence
+  // is back in IDLE with the request low, since a started access goes on
+  // whatever the request does
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       replay <= request_sync;
-    end else if (!request_sync) begin
+    end else if ((state == IDLE) & !request_sync) begin
       replay <= 1'b0;
     end
   end
