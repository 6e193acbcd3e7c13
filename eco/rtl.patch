diff -ru a/rtl/mtd_config.v b/rtl/mtd_config.v
--- a/rtl/mtd_config.v
+++ b/rtl/mtd_config.v
@@ -13,6 +13,11 @@
     input  wire [427:0] holding,
     input  wire [44:0]  status_live,
     output reg  [44:0]  status,
+    input  wire         snapshot_taken,
+
+    // sticky error control
+    output wire         error_clear,
+    output wire [2:0]   error_restore,
 
     // CPI boundary
     input  wire         cpi_load,
@@ -70,6 +75,15 @@
         .data_out (req_seen)
     );
 
+    wire taken_seen;
+
+    mtd_sync u_taken_sync (
+        .clk      (clk),
+        .rst_n    (rst_n),
+        .data_in  (snapshot_taken),
+        .data_out (taken_seen)
+    );
+
     // The holding register and the status snapshot stay still while the
     // request is high, so both cross as qualified data.
     wire copy = req_seen & ~ack;
@@ -117,6 +131,30 @@
         end
     end
 
+    // A snapshot waits for its report until the cycle after the
+    // acknowledge falls. The ring's record has crossed by then, because it
+    // rose with the request's fall and stays up until the ring sees the
+    // acknowledge fall.
+    reg report_wait;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            report_wait <= 1'b0;
+        end else if (copy) begin
+            report_wait <= 1'b1;
+        end else if (!ack) begin
+            report_wait <= 1'b0;
+        end
+    end
+
+    // sticky errors
+    // The snapshot clears them, and a snapshot that the ring never took
+    // sets them again from its own bits.
+    wire report_lost = report_wait & ~ack & ~taken_seen;
+
+    assign error_clear   = copy;
+    assign error_restore = status[44:42] & {3{report_lost}};
+
     // shadow settings
     always @(posedge shadow_clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ru a/rtl/mtd_ring.v b/rtl/mtd_ring.v
--- a/rtl/mtd_ring.v
+++ b/rtl/mtd_ring.v
@@ -18,7 +18,8 @@
     output reg          req,
     input  wire         ack,
     output reg  [427:0] holding,
-    input  wire [49:0]  status
+    input  wire [49:0]  status,
+    output reg          snapshot_taken
 );
 
     localparam [1:0] OUTCOME_APPLIED = 2'd1;
@@ -130,6 +131,20 @@
         end
     end
 
+    // The record of a taken snapshot lasts until the acknowledge falls, so
+    // the core reads it after its own acknowledge has gone. Only the core
+    // reset clears it, because a ring reset after completion must not
+    // make the core report the same errors again.
+    always @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            snapshot_taken <= 1'b0;
+        end else if (complete) begin
+            snapshot_taken <= 1'b1;
+        end else if (!ack_seen) begin
+            snapshot_taken <= 1'b0;
+        end
+    end
+
     // holding register, steady until the handshake is over
     always @(posedge holding_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
diff -ru a/rtl/mtd_timing.v b/rtl/mtd_timing.v
--- a/rtl/mtd_timing.v
+++ b/rtl/mtd_timing.v
@@ -43,6 +43,8 @@
     output reg         event_fresh,
 
     // sticky status
+    input  wire        error_clear,
+    input  wire [2:0]  error_restore,
     output reg         rate_error,
     output reg         beam_error,
     output reg         pulse_abort
@@ -305,15 +307,9 @@
             beam_error  <= 1'b0;
             pulse_abort <= 1'b0;
         end else begin
-            if (cell_seen & ~rate_ok) begin
-                rate_error <= 1'b1;
-            end
-            if (lo_valid ^ hi_valid) begin
-                beam_error <= 1'b1;
-            end
-            if (abort | pulse_refused) begin
-                pulse_abort <= 1'b1;
-            end
+            rate_error  <= (rate_error & ~error_clear) | (cell_seen & ~rate_ok) | error_restore[0];
+            beam_error  <= (beam_error & ~error_clear) | (lo_valid ^ hi_valid) | error_restore[1];
+            pulse_abort <= (pulse_abort & ~error_clear) | abort | pulse_refused | error_restore[2];
         end
     end
 
diff -ru a/rtl/mtd_top.v b/rtl/mtd_top.v
--- a/rtl/mtd_top.v
+++ b/rtl/mtd_top.v
@@ -161,6 +161,8 @@
     wire rate_error;
     wire beam_error;
     wire pulse_abort;
+    wire error_clear;
+    wire [2:0] error_restore;
 
     mtd_timing #(
         .WINDOW_SIDE (WINDOW_SIDE)
@@ -193,6 +195,8 @@
         .event_pulse    (ev_pulse[0]),
         .event_azimuth  (ev_azimuth[0]),
         .event_fresh    (ev_fresh[0]),
+        .error_clear    (error_clear),
+        .error_restore  (error_restore),
         .rate_error     (rate_error),
         .beam_error     (beam_error),
         .pulse_abort    (pulse_abort)
@@ -226,6 +230,7 @@
     wire [427:0] holding;
     wire [44:0]  status_live;
     wire [44:0]  status;
+    wire         snapshot_taken;
 
     mtd_ring u_ring (
         .clk         (ring_clock),
@@ -239,7 +244,8 @@
         .req         (load_req),
         .ack         (load_ack),
         .holding     (holding),
-        .status      ({5'd0, status})
+        .status      ({5'd0, status}),
+        .snapshot_taken (snapshot_taken)
     );
 
     mtd_config u_config (
@@ -251,6 +257,9 @@
         .holding        (holding),
         .status_live    (status_live),
         .status         (status),
+        .snapshot_taken (snapshot_taken),
+        .error_clear    (error_clear),
+        .error_restore  (error_restore),
         .cpi_load       (cpi_load),
         .extent_changed (extent_changed),
         .range_first    (set_range_first),
