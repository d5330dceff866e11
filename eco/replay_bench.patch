diff --git a/tb/spmm_tile_tb.sv b/tb/spmm_tile_tb.sv
index 0fedba6..664b531 100644
--- a/tb/spmm_tile_tb.sv
+++ b/tb/spmm_tile_tb.sv
@@ -120,6 +120,7 @@ module spmm_tile_tb;
   int cfg_low_edges;
   bit cfg_checked;
   bit req_seen;
+  bit req_open_at_reset;
   bit ack_seen;
   logic [31:0] rdata_seen;
   int acks_in_request;
@@ -393,7 +394,11 @@ module spmm_tile_tb;
         error("cfg_ack unknown");
       end else begin
         if (cfg_in_reset && cfg_ack) error("cfg_ack high while the config reset is asserted");
-        if (cfg_ack && !ack_seen && !req_seen) error("cfg_ack rose with no request");
+        // the port may still complete a request raised before cfg_rst_n fell
+        // in the two cycles after the fall, after the master has lowered it
+        if (cfg_ack && !ack_seen && !req_seen
+            && !(req_open_at_reset && !cfg_rst_n && cfg_low_edges < CFG_RESET_ALLOWANCE))
+          error("cfg_ack rose with no request");
         if (cfg_ack && !ack_seen && acks_in_request != 0) error("second cfg_ack for one request");
         if (!cfg_ack && ack_seen && req_seen && cfg_rst_n) error("cfg_ack fell while cfg_req was high");
         if (cfg_reading && cfg_ack && ack_seen && cfg_rst_n && cfg_rdata !== rdata_seen)
@@ -404,6 +409,7 @@ module spmm_tile_tb;
     if (cfg_req && !req_seen) acks_in_request <= 0;
     else if (cfg_ack && !ack_seen) acks_in_request <= acks_in_request + 1;
     req_seen <= cfg_req;
+    if (cfg_rst_n) req_open_at_reset <= cfg_req && !cfg_ack;
     ack_seen <= cfg_ack;
     rdata_seen <= cfg_rdata;
   end
@@ -1250,6 +1256,65 @@ module spmm_tile_tb;
                       row, thirds, seen));
   endtask
 
+  // A directory write pending across a core reset, whose request a config
+  // reset then withdraws. The config reset falls `halves` half cfg_clk cycles
+  // after the 60th clk cycle from the rise of rst_n, and the core reset lasts
+  // core_edges clk cycles, which moves the core's sequence against the
+  // cfg_clk edges by less than a clk cycle from one length to the next. The
+  // write is performed whole, with the DIR_HIGH from before the core reset,
+  // or not at all: the entry then reads {1, new} or {0, old}.
+  int cut_performed;
+  int cut_withdrawn;
+
+  task automatic dir_write_cut_by_cfg_reset(input int row, input int core_edges, input int halves);
+    logic [17:0] address;
+    logic [31:0] old;
+    logic [31:0] data;
+    logic [31:0] seen;
+    logic [31:0] high;
+    real rise_time;
+    real fall_cycles;
+    address = DIR_BASE + 18'(row);
+    old = random_word(RNG_RUN);
+    data = random_word(RNG_RUN);
+    cfg_late_scramble = 1;
+    cfg_write(REG_DIR_HIGH, 32'h0);
+    cfg_write(address, old);
+    cfg_write(REG_DIR_HIGH, 32'h1);
+    repeat (4) cfg_tick();
+    // raised after an edge and held, so that the idle tile takes it at the next
+    cfg_we = 1;
+    cfg_addr = address;
+    cfg_wdata = data;
+    cfg_req = 1;
+    cfg_reading = 0;
+    @(posedge cfg_clk);
+    #(0.5 + 0.1 * random_below(RNG_RUN, 11));
+    rst_n = 0;
+    ticks(core_edges);
+    rst_n = 1;
+    rise_time = $realtime;
+    set_colors(COLORS_DEFAULT);
+    recolor_open = 0;
+    #(60 * period_ns + halves * CFG_PERIOD_NS / 2.0);
+    cfg_rst_n = 0;
+    cfg_req = 0;
+    fall_cycles = ($realtime - rise_time) / period_ns;
+    repeat (4 + random_below(RNG_RUN, 7)) cfg_tick();
+    cfg_rst_n = 1;
+    cfg_read(address, seen);
+    cfg_read(REG_DIR_HIGH, high);
+    cfg_late_scramble = 0;
+    if (seen === data && high === 32'h1) begin
+      cut_performed++;
+    end else if (seen === old && high === 32'h0) begin
+      cut_withdrawn++;
+    end else begin
+      error($sformatf("DIR[%0d] written across a core reset of %0d clk cycles, cut by a config reset %0.1f clk cycles after rst_n rose: read %h with DIR_HIGH %h, not %h with 1 or %h with 0",
+                      row, core_edges, fall_cycles, seen, high, data, old));
+    end
+  endtask
+
   task automatic wait_acts(input int acts);
     while (acts_accepted < acts) tick();
   endtask
@@ -1345,6 +1410,18 @@ module spmm_tile_tb;
     // directory writes pending across a core reset one to three cfg_clk cycles
     // after their request, in steps of a third of a cycle, each to a row of its own
     for (int thirds = 3; thirds <= 9; thirds++) dir_write_across_reset(4000 + thirds, thirds);
+
+    // the same write with its request withdrawn by a config reset, swept from
+    // 60 to 125 clk cycles after rst_n rose in half cfg_clk cycles, across the
+    // start of the write that the core performs again after the clear
+    cut_performed = 0;
+    cut_withdrawn = 0;
+    for (int core_edges = 6; core_edges <= 16; core_edges++)
+      for (int halves = 0; halves <= 24; halves++)
+        dir_write_cut_by_cfg_reset(1000 + 25 * (core_edges - 6) + halves, core_edges, halves);
+    $display("directory writes cut by a config reset: %0d performed, %0d withdrawn", cut_performed, cut_withdrawn);
+    if (cut_performed == 0 || cut_withdrawn == 0)
+      error("the config reset sweep did not cross the start of the write performed after the core reset");
   endtask
 
   // config reset alone
