diff --git a/rtl/spmm_pkg.sv b/rtl/spmm_pkg.sv
index b94d6e6..daea62b 100644
--- a/rtl/spmm_pkg.sv
+++ b/rtl/spmm_pkg.sv
@@ -44,8 +44,9 @@ package spmm_pkg;
   localparam logic [17:0] REG_ACT_COUNT = 18'h00004;
   localparam logic [17:0] REG_DROP_COUNT = 18'h00005;
   localparam logic [17:0] REG_VECTOR_COUNT = 18'h00006;
+  localparam logic [17:0] REG_STALL_COUNT = 18'h00007;
   localparam logic [17:0] DIR_BASE = 18'h01000;
-  localparam logic [31:0] ID_VALUE = 32'h0001_0410;
+  localparam logic [31:0] ID_VALUE = 32'h0002_0410;
 
   // register map, partition space offsets
   localparam logic [13:0] PREG_STATUS = 14'h0000;
diff --git a/rtl/spmm_tile.sv b/rtl/spmm_tile.sv
index 60a1742..fabcaa2 100644
--- a/rtl/spmm_tile.sv
+++ b/rtl/spmm_tile.sv
@@ -337,7 +337,9 @@ module spmm_tile
     .quiet           (quiet),
     .act_accepted    (act_accepted),
     .wavelet_dropped (wavelet_dropped),
-    .drain_done      (drain_done)
+    .drain_done      (drain_done),
+    .fab_in_valid    (fab_in_valid),
+    .fab_in_ready    (fab_in_ready)
   );
 
   // register links
diff --git a/rtl/tile_regs.sv b/rtl/tile_regs.sv
index 1d77411..34ce2da 100644
--- a/rtl/tile_regs.sv
+++ b/rtl/tile_regs.sv
@@ -26,12 +26,17 @@ module tile_regs
   input  logic        quiet,
   input  logic        act_accepted,
   input  logic        wavelet_dropped,
-  input  logic        drain_done
+  input  logic        drain_done,
+  input  logic        fab_in_valid,
+  input  logic        fab_in_ready
 );
 
   logic [31:0] act_count;
   logic [31:0] drop_count;
   logic [31:0] vector_count;
+  logic [31:0] stall_count;
+  logic        stall_seen;
+  logic        clear_seen;
   logic [31:0] read_value;
   logic        write;
 
@@ -47,7 +52,7 @@ module tile_regs
       REG_ACT_COUNT[2:0]: read_value = act_count;
       REG_DROP_COUNT[2:0]: read_value = drop_count;
       REG_VECTOR_COUNT[2:0]: read_value = vector_count;
-      default: read_value = '0;
+      REG_STALL_COUNT[2:0]: read_value = stall_count;
     endcase
   end
 
@@ -62,6 +67,9 @@ module tile_regs
       act_count <= '0;
       drop_count <= '0;
       vector_count <= '0;
+      stall_count <= '0;
+      stall_seen <= 1'b0;
+      clear_seen <= 1'b1;
     end else begin
       access_ack <= access_req;
       if (access_req) begin
@@ -90,6 +98,15 @@ module tile_regs
       if (drain_done) begin
         vector_count <= vector_count + 1'b1;
       end
+
+      // Stalled cycles are registered once before they count, and none is
+      // counted in reset or while the clear holds fab_in_ready low: the clear
+      // reaches the ready register one cycle after it reaches clear_seen.
+      clear_seen <= clearing;
+      stall_seen <= fab_in_valid & !fab_in_ready & !clear_seen;
+      if (stall_seen) begin
+        stall_count <= stall_count + 1'b1;
+      end
     end
   end
 
