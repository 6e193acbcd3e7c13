--- a/rtl/mtd_ring.v
+++ b/rtl/mtd_ring.v
@@ -43,12 +43,22 @@
         .data_out (ack_seen)
     );
 
-    wire load_request = ring_load & ~ring_en;
-    wire busy         = req | ack_seen;
-    wire accept       = load_request & rst_n & core_rst_n & ~busy;
-    wire refuse_reset = load_request & ~core_rst_n;
-    wire refuse_busy  = load_request & core_rst_n & busy;
-    wire complete     = req & ack_seen & ~ring_en;
+    reg          deferred;
+    reg          same_config;
+
+    // A request from the completion until the acknowledge is seen to fall
+    // is deferred: the holding register takes the ring at once, since the
+    // core copied it before it raised ack, and req rises when ack_seen
+    // falls. A request while a load is in flight is refused only if the
+    // ring was shifted since the holding register took it; otherwise it
+    // asks for the configuration already on its way and changes nothing.
+    wire load_request  = ring_load & ~ring_en;
+    wire capture       = load_request & rst_n & core_rst_n & (~req | ack_seen);
+    wire accept        = capture & ~ack_seen;
+    wire issue         = deferred & ~ack_seen;
+    wire refuse_busy   = load_request & core_rst_n & req & ~ack_seen & ~same_config;
+    wire refuse_reset  = (load_request | deferred) & ~core_rst_n;
+    wire complete      = req & ack_seen & ~ring_en;
     wire request_rst_n = rst_n & core_rst_n;
 
     // ------------------------------------------------------------
@@ -76,7 +86,7 @@
 
     mtd_clock_gate u_gate_holding (
         .clk         (clk),
-        .enable      (accept),
+        .enable      (capture),
         .test_enable (test_enable),
         .clk_gated   (holding_clk)
     );
@@ -124,13 +134,33 @@
     always @(posedge clk or negedge request_rst_n) begin
         if (!request_rst_n) begin
             req <= 1'b0;
-        end else if (accept) begin
+        end else if (accept | issue) begin
             req <= 1'b1;
         end else if (complete) begin
             req <= 1'b0;
         end
     end
 
+    // deferred request
+    // A core reset turns it into a refusal (outcome 2), so it is cleared
+    // by the ring reset alone and falls with ack_seen.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            deferred <= 1'b0;
+        end else begin
+            deferred <= ack_seen & (load_request | deferred);
+        end
+    end
+
+    // ring configuration unchanged since the holding register took it
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            same_config <= 1'b0;
+        end else begin
+            same_config <= (capture | same_config) & ~ring_en;
+        end
+    end
+
     // The record of a taken snapshot lasts until the acknowledge falls, so
     // the core reads it after its own acknowledge has gone. Only the core
     // reset clears it, because a ring reset after completion must not
