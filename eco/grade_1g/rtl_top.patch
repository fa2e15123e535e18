--- a/rtl/top/cache_refill.sv
+++ b/rtl/top/cache_refill.sv
@@ -135,7 +135,6 @@
   logic [MEM_ID_W-1:0] rid_q;
   logic [1:0]          rresp_q;
   logic                rlast_q;
-  logic                rdata_clk;
 
   assign mem_rready = rst_n;
   assign beat_take = mem_rvalid & rst_n;
@@ -148,14 +147,10 @@
     end
   end
 
-  clock_gate u_rdata_gate (
-    .clk     (clk_core),
-    .enable  (beat_take),
-    .scan_en (scan_en),
-    .gclk    (rdata_clk)
-  );
-
-  always_ff @(posedge rdata_clk) begin
+  // The read port's registers take every cycle's data, which only rvalid_q qualifies. At 1 GHz a clock gate
+  // enabled by mem_rvalid misses its setup: the port leaves 315 ps inside, and the gate's clock arrives ahead
+  // of the registers' by the depth of its subtree.
+  always_ff @(posedge clk_core) begin
     rid_q <= mem_rid;
     rresp_q <= mem_rresp;
     rlast_q <= mem_rlast;
