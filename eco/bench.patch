--- a/tb/mtd_top_tb.sv
+++ b/tb/mtd_top_tb.sv
@@ -140,8 +140,12 @@
     bit clk_hold  = 1'b0;
     bit ring_hold = 1'b0;
 
+    // clk_delay stretches one half period once, to move clk against ring_clk
+    real clk_delay = 0.0;
+
     always begin
-        #(period_ns / 2.0);
+        #(period_ns / 2.0 + clk_delay);
+        clk_delay = 0.0;
         if (clk || !clk_hold) begin
             clk = ~clk;
         end
@@ -172,6 +176,11 @@
     bit    checks_on = 1'b0;
     bit    ring_checks_on = 1'b0;
 
+    // ring window run: its reports and the pulses taken since the core reset
+    bit    window_run = 1'b0;
+    int    window_ends = 0;
+    int    window_pulses = 0;
+
     function automatic void fail(input string message);
         errors++;
         $display("BENCH ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
@@ -717,7 +726,14 @@
         hold_pending     = checks_on && rst_n && rpt_valid === 1'b1 && !rpt_ready;
         hold_data        = rpt_data;
         reset_since_hold = 1'b0;
-        if (transfer) begin
+        if (transfer && window_run) begin
+            last_transfer = cycle;
+            if (rpt_data[47]) begin
+                window_ends++;
+            end else begin
+                fail($sformatf("detection %h in the ring window run", rpt_data));
+            end
+        end else if (transfer) begin
             last_transfer = cycle;
             if (rpt_data[47]) begin
                 end_of_cpi(rpt_data);
@@ -780,6 +796,7 @@
     // Ring access
     // ------------------------------------------------------------
     logic [RING_BITS-1:0] ring_expect;
+    int                   ring_id = 0;
     bit                   ring_background_done;
 
     // ring image seen from the ports, checked against ring_out
@@ -897,7 +914,7 @@
     endtask
 
     task automatic load_ring(input bit reset_after, input int offset_ns, input int reset_ns, input bit repeat_load,
-                             input bit late_error);
+                             input bit late_error, input bit quick);
         if (late_error) begin
             // one-beam valid 50 ns after the load edge, after the core copy and before the ring completes
             @(negedge ring_clk);
@@ -918,7 +935,7 @@
                 end
             join
         end else if (repeat_load) begin
-            // a second request while the first is in its handshake is refused
+            // a second request while the first is in its handshake
             ring_load_request();
             @(negedge ring_clk);
             ring_load_request();
@@ -945,7 +962,11 @@
                 end
             join
         end
-        repeat (12) @(negedge ring_clk);
+
+        // a quick load lets the next command start while it is in flight
+        if (!quick) begin
+            repeat (12) @(negedge ring_clk);
+        end
     endtask
 
     task automatic ring_read(input logic [63:0] word);
@@ -1541,6 +1562,9 @@
     bit         model_ack_ring2;
     bit         model_taken;
     bit         model_holding_quiet;
+    int         model_holding_id;
+    bit         model_deferred;
+    bit         model_same_config;
     logic [1:0] model_outcome;
     logic [2:0] model_report;
 
@@ -1552,6 +1576,7 @@
     bit         model_taken_core1;
     bit         model_taken_core2;
     bit         model_shadow_quiet;
+    int         model_shadow_id;
     logic [2:0] model_snapshot;
     logic [2:0] model_owed;
 
@@ -1563,6 +1588,7 @@
     int          model_completions = 0;
     int          reset_phases [4];
     int          sticky_trials = 0;
+    longint      watchdog_extra_us = 0;
     int          sticky_reads = 0;
     int          sticky_events [3];
     logic [427:0] quiet_image;
@@ -1571,17 +1597,19 @@
     longint      clk_rise_index = 0;
 
     wire model_request    = ring_load && !ring_en;
-    wire model_busy       = model_req || model_ack_ring2;
-    wire model_accept     = model_request && model_ring_rst2 && model_ring_core2 && !model_busy;
-    wire model_refuse_reset = model_request && !model_ring_core2;
-    wire model_refuse_busy = model_request && model_ring_core2 && model_busy;
+    wire model_capture    = model_request && model_ring_rst2 && model_ring_core2 && (!model_req || model_ack_ring2);
+    wire model_accept     = model_capture && !model_ack_ring2;
+    wire model_issue      = model_deferred && !model_ack_ring2;
+    wire model_refuse_reset = (model_request || model_deferred) && !model_ring_core2;
+    wire model_refuse_busy = model_request && model_ring_core2 && model_req && !model_ack_ring2 && !model_same_config;
     wire model_complete   = model_req && model_ack_ring2 && !ring_en;
     wire model_req_rst_n  = model_ring_rst2 && model_ring_core2;
     wire model_copy       = model_req_core2 && !model_ack;
     wire model_lost       = model_wait && !model_ack && !model_taken_core2;
 
+    // an empty extent, and sector 16 (the pulse-abort azimuth 800h) blanked
     function automatic bit quiet_settings(input logic [427:0] image);
-        return image[9:0] > image[19:10] && image[67:36] == '1;
+        return image[9:0] > image[19:10] && image[36 + 16];
     endfunction
 
     always @(posedge clk) begin
@@ -1624,7 +1652,7 @@
     always @(posedge ring_clk or negedge model_req_rst_n) begin
         if (!model_req_rst_n) begin
             model_req <= 1'b0;
-        end else if (model_accept) begin
+        end else if (model_accept || model_issue) begin
             model_req <= 1'b1;
         end else if (model_complete) begin
             model_req <= 1'b0;
@@ -1638,6 +1666,7 @@
             model_ack_ring2     <= 1'b0;
             model_taken         <= 1'b0;
             model_holding_quiet <= 1'b0;
+            model_holding_id    <= 0;
         end else begin
             model_ack_ring1 <= model_ack;
             model_ack_ring2 <= model_ack_ring1;
@@ -1647,12 +1676,24 @@
             end else if (!model_ack_ring2) begin
                 model_taken <= 1'b0;
             end
-            if (model_accept) begin
+            if (model_capture) begin
                 model_holding_quiet <= quiet_settings(ring_expect[427:0]);
+                model_holding_id    <= ring_id;
             end
         end
     end
 
+    // deferred request, ring unchanged since the holding register took it
+    always @(posedge ring_clk or negedge model_ring_rst2) begin
+        if (!model_ring_rst2) begin
+            model_deferred    <= 1'b0;
+            model_same_config <= 1'b0;
+        end else begin
+            model_deferred    <= model_ack_ring2 && (model_request || model_deferred);
+            model_same_config <= (model_capture || model_same_config) && !ring_en;
+        end
+    end
+
     // Outcome and reported errors in the ring. A shift is taken as a whole
     // echo, which leaves both as they were; the trials read nothing between
     // a rewrite of the ring and the next completed load.
@@ -1685,6 +1726,7 @@
             model_taken_core1  <= 1'b0;
             model_taken_core2  <= 1'b0;
             model_shadow_quiet <= 1'b0;
+            model_shadow_id    <= -1;
             model_snapshot     <= 3'd0;
             model_owed         <= 3'd0;
         end else begin
@@ -1706,6 +1748,7 @@
                 model_wait         <= 1'b1;
                 model_snapshot     <= model_owed;
                 model_shadow_quiet <= model_holding_quiet;
+                model_shadow_id    <= model_holding_id;
                 model_copy_edge    <= cycle + 1;
                 model_owed         <= made;
             end else begin
@@ -1789,6 +1832,7 @@
                 smp_pulse    = 1'b1;
                 smp_azimuth  = 12'h800;
                 model_last_pulse = at - 6;
+                window_pulses++;
                 @(negedge clk);
                 idle_inputs();
                 wait_cycle(at - 2);
@@ -1820,8 +1864,9 @@
     endtask
 
     function automatic bit handshake_idle();
-        return !model_req && !model_ack_ring1 && !model_ack_ring2 && !model_taken && !model_req_core1 && !model_req_core2 && !model_ack
-               && !model_wait && !model_taken_core1 && !model_taken_core2 && model_ring_rst2 && model_ring_core2 && model_core2;
+        return !model_req && !model_deferred && !model_ack_ring1 && !model_ack_ring2 && !model_taken && !model_req_core1
+               && !model_req_core2 && !model_ack && !model_wait && !model_taken_core1 && !model_taken_core2 && model_ring_rst2
+               && model_ring_core2 && model_core2;
     endfunction
 
     task automatic wait_handshake();
@@ -1908,6 +1953,7 @@
         reset_since_hold = 1'b1;
         model_last_take     = -1000;
         model_last_pulse    = -1000;
+        window_pulses       = 0;
     endtask
 
     // resets at their minimum lengths: rst_n 200 ns, ring_rst_n 120 ns
@@ -1918,6 +1964,7 @@
         if (ring) begin
             ring_rst_n  = 1'b0;
             ring_expect = '0;
+            ring_id     = 0;
         end
         #120.0;
         if (ring) begin
@@ -2142,10 +2189,631 @@
     endtask
 
     // ------------------------------------------------------------
+    // Load requests around the completion
+    // ------------------------------------------------------------
+    // Each trial loads a fresh configuration and makes a second request,
+    // a ring reset or a core reset in a ring cycle around the completion.
+    // The host reads in whole turns and tags the reserved status bits it
+    // shifts in, so a read tells a refreshed report (tag cleared by the
+    // completion) from one it has seen or written itself. Each
+    // configuration leaves one sector open, and a CPI of pulse starts
+    // with no cells in that sector gives one end-of-CPI report exactly
+    // when the core runs that configuration.
+    localparam int PROBE_SPACING = 20;
+    localparam int PROBE_WAIT    = 3000;
+    localparam int RESET_NONE    = 0;
+    localparam int RESET_RING    = 1;
+    localparam int RESET_CORE    = 2;
+    localparam int RESET_BOTH    = 3;
+    localparam int BINS          = 12;
+
+    logic [427:0] window_images  [$];
+    int           window_sectors [$];
+
+    // host view
+    logic [4:0]           host_tag = 5'd1;
+    logic [RING_BITS-1:0] host_left;
+    bit                   host_cleared;
+    int                   host_requests [$];
+    int                   host_rule2_id;
+    int                   host_refused_id;
+
+    // per trial
+    bit      trial_core_reset;
+    bit      trial_ring_reset;
+    bit      trial_read_late;
+    int      trial_made  [3];
+    int      trial_shown [3];
+    bit      window_watch = 1'b0;
+    longint  ring_edges = 0;
+    longint  window_complete_edge;
+    longint  window_fall_edge;
+    longint  window_request_edges [$];
+    bit      window_reset_armed = 1'b0;
+    longint  window_reset_edge;
+
+    // coverage and counts
+    int      request_bins [4][BINS];
+    int      reset_bins   [4][BINS];
+    int      outcome_reads [4];
+    int      rule_checks  [3];
+    int      probes_run = 0;
+    int      probes_skipped = 0;
+    int      window_trials = 0;
+
+    always @(posedge ring_clk) begin
+        ring_edges++;
+        if (window_watch) begin
+            if (model_complete && window_complete_edge < 0) begin
+                window_complete_edge = ring_edges;
+            end else if (window_complete_edge >= 0 && window_fall_edge < 0 && !model_ack_ring2) begin
+                window_fall_edge = ring_edges;
+            end
+            if (model_request) begin
+                window_request_edges.push_back(ring_edges);
+            end
+            if (window_reset_armed) begin
+                window_reset_edge  = ring_edges;
+                window_reset_armed = 1'b0;
+            end
+        end
+    end
+
+    // A reset is binned by the ring cycle it is asserted in, counted from
+    // the completion edge, since a reset before that edge stops the completion.
+    function automatic int reset_bin(input longint edge_index);
+        longint offset;
+        if (window_complete_edge < 0) begin
+            return 11;
+        end
+        offset = edge_index - 1 - window_complete_edge;
+        return offset >= 0 && offset < 11 ? int'(offset) : -1;
+    endfunction
+
+    // bins C-3 to C-1, W0 to W3 (ack_seen still 1), F to F+3 (ack_seen fallen), 11 no completion
+    function automatic int window_bin(input longint edge_index);
+        longint offset;
+        longint length;
+        if (window_complete_edge < 0 || window_fall_edge < 0) begin
+            return 11;
+        end
+        offset = edge_index - window_complete_edge;
+        length = window_fall_edge - window_complete_edge;
+        if (offset < -3) return -1;
+        if (offset < length) return offset > 3 ? -1 : int'(offset) + 3;
+        if (offset - length > 3) return -1;
+        return int'(offset - length) + 7;
+    endfunction
+
+    function automatic string bin_name(input int index);
+        case (index)
+            0, 1, 2:    return $sformatf("C-%0d", 3 - index);
+            3, 4, 5, 6: return $sformatf("W%0d", index - 3);
+            7:          return "F";
+            8, 9, 10:   return $sformatf("F+%0d", index - 7);
+            default:    return "none";
+        endcase
+    endfunction
+
+    // a configuration with an empty extent and one open sector, not 16
+    function automatic int new_config(input int avoid);
+        logic [427:0] image;
+        int           sector;
+        int           last;
+        do begin
+            sector = $urandom_range(0, 31);
+        end while (sector == 16 || sector == avoid);
+        last = $urandom_range(0, 958);
+        image = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
+                 $urandom, $urandom, $urandom, $urandom, $urandom};
+        image[19:10] = 10'(last);
+        image[9:0]   = 10'($urandom_range(last + 1, 1023));
+        image[27:20] = 8'd0;
+        image[35:28] = 8'd255;
+        image[67:36] = ~(32'd1 << sector);
+        window_images.push_back(image);
+        window_sectors.push_back(sector);
+        return window_images.size() - 1;
+    endfunction
+
+    // One whole turn: the configuration bits are written or echoed, the
+    // outcome and status bits echoed, and the reserved bits take the tag.
+    task automatic host_turn(input bit write, input int id, input string when);
+        logic [RING_BITS-1:0] seen;
+        logic [RING_BITS-1:0] left;
+        logic [427:0]         image;
+        image = write ? window_images[id] : '0;
+        for (int i = 0; i < RING_BITS; i++) begin
+            @(negedge ring_clk);
+            seen[i] = ring_out;
+            if (i >= 475) begin
+                ring_in = host_tag[i - 475];
+            end else if (write && i < 428) begin
+                ring_in = image[i];
+            end else begin
+                ring_in = ring_out;
+            end
+            left[i] = ring_in;
+            ring_en = 1'b1;
+        end
+        @(negedge ring_clk);
+        ring_en = 1'b0;
+        ring_in = 1'b0;
+        check_turn(seen, when);
+        host_left    = left;
+        host_cleared = 1'b0;
+        host_tag     = host_tag == 5'd31 ? 5'd1 : host_tag + 5'd1;
+        if (write) begin
+            ring_expect[427:0] = image;
+            ring_id            = id;
+        end
+    endtask
+
+    // model and the three rules at every read
+    function automatic void check_turn(input logic [RING_BITS-1:0] seen, input string when);
+        logic [1:0] outcome;
+        bit         fresh;
+        string      where;
+        outcome = seen[429:428];
+        fresh   = seen[479:475] == 5'd0;
+        where   = $sformatf("trial %0d, %s", window_trials, when);
+        outcome_reads[outcome]++;
+        sticky_reads++;
+
+        if (seen[427:0] !== ring_expect[427:0]) begin
+            fail($sformatf("%s: ring configuration read back %h, expected %h", where, seen[427:0], ring_expect[427:0]));
+        end
+        if (outcome !== model_outcome) begin
+            fail($sformatf("%s: load_status %0d, expected %0d", where, outcome, model_outcome));
+        end
+        for (int kind = 0; kind < 3; kind++) begin
+            if (seen[472 + kind] !== model_report[kind]) begin
+                fail($sformatf("%s: %s %b, expected %b", where, error_name(kind), seen[472 + kind], model_report[kind]));
+            end
+        end
+
+        // a ring reset since the last turn leaves a cleared ring and no request
+        if (host_cleared) begin
+            if (seen[479:428] !== '0) begin
+                fail($sformatf("%s: status %h after a ring reset, expected 0", where, seen[479:428]));
+            end
+            host_requests.delete();
+            return;
+        end
+        if (!fresh && seen[479:430] !== host_left[479:430]) begin
+            fail($sformatf("%s: status bits changed without a completion", where));
+        end
+
+        // Rules 1 and 3: a new report stands only under outcome 1, or under
+        // the outcome 2 of a core reset, which clears its errors anyway.
+        if (fresh && outcome == 2'd2 && trial_core_reset) begin
+            host_requests.delete();
+        end else if (fresh) begin
+            if (outcome != 2'd1) begin
+                fail($sformatf("%s: new report %b under load_status %0d", where, seen[474:472], outcome));
+            end
+            rule_checks[2]++;
+            for (int kind = 0; kind < 3; kind++) begin
+                if (seen[472 + kind]) begin
+                    trial_shown[kind]++;
+                end
+            end
+            // rule 2: the last configuration asked for is applied or next
+            if (host_requests.size() > 0) begin
+                host_rule2_id = host_requests[$];
+                host_requests.delete();
+                rule_checks[1]++;
+            end
+        end else if (outcome != host_left[429:428]) begin
+            case (outcome)
+                2'd3: begin
+                    // rule 1: the report under a refusal is the one the host left
+                    rule_checks[0]++;
+                    // a refused copy of the configuration in flight tells nothing
+                    if (host_requests.size() == 0) begin
+                        fail($sformatf("%s: load_status 3 with no request", where));
+                    end else begin
+                        host_refused_id = host_requests.pop_back();
+                        if (host_requests.size() > 0
+                            && window_images[host_requests[$]] == window_images[host_refused_id]) begin
+                            host_refused_id = -1;
+                        end
+                    end
+                end
+                2'd2: begin
+                    host_requests.delete();
+                end
+                default: begin
+                    fail($sformatf("%s: load_status %0d written without a completion", where, outcome));
+                end
+            endcase
+        end
+    endfunction
+
+    task automatic host_request_at(input int after_first);
+        @(negedge ring_clk);
+        ring_load = 1'b1;
+        ring_en   = 1'b0;
+        host_requests.push_back(ring_id);
+        for (int c = 1; c <= after_first; c++) begin
+            @(negedge ring_clk);
+            ring_load = c == after_first;
+            if (c == after_first) begin
+                host_requests.push_back(ring_id);
+            end
+        end
+        @(negedge ring_clk);
+        ring_load = 1'b0;
+    endtask
+
+    // The port checks run at the falling edge of clk, so an assertion there
+    // would race with the reset it checks.
+    function automatic bit off_clk_fall(input realtime at);
+        real period;
+        real phase;
+        period = clk_rise_time - clk_rise_prev;
+        phase  = (at - clk_rise_time) - $floor((at - clk_rise_time) / period) * period;
+        return phase < period / 2.0 - 0.5 || phase > period / 2.0 + 0.5;
+    endfunction
+
+    // a reset at its minimum length, asserted `at` and off every rising edge of both clocks
+    task automatic window_reset(input int kind, input realtime at);
+        bit core;
+        bit ring;
+        core = kind == RESET_CORE || kind == RESET_BOTH;
+        ring = kind == RESET_RING || kind == RESET_BOTH;
+        for (int tries = 0; tries < 40; tries++) begin
+            if (clear_of_edges(at) == at && clear_of_edges(at + 120.0) == at + 120.0
+                && clear_of_edges(at + 200.0) == at + 200.0 && off_clk_fall(at)) begin
+                break;
+            end
+            at += 0.7;
+        end
+        #(at - $realtime);
+        window_reset_armed = 1'b1;
+        trial_core_reset |= core;
+        trial_ring_reset |= ring;
+        host_cleared     |= ring;
+        reset_pulse(core, ring);
+        wait_released(core, ring);
+        repeat (2) @(negedge ring_clk);
+    endtask
+
+    task automatic probe_pulse(input logic [11:0] azimuth);
+        smp_pulse   = 1'b1;
+        smp_azimuth = azimuth;
+        model_last_pulse = cycle;
+        window_pulses++;
+        @(negedge clk);
+        idle_inputs();
+        repeat (PROBE_SPACING - 1) @(negedge clk);
+    endtask
+
+    // the configuration the core runs, against the model and the rules
+    task automatic probe(input string when);
+        int    id;
+        int    ends_before;
+        int    waited;
+        string where;
+        id    = model_shadow_id;
+        where = $sformatf("trial %0d, %s", window_trials, when);
+        if (host_rule2_id >= 0 && host_rule2_id != id && !trial_core_reset) begin
+            fail($sformatf("%s: rule 2, configuration %0d shown as applied, the core takes %0d", where, host_rule2_id, id));
+        end
+        if (host_refused_id >= 0 && host_refused_id == id) begin
+            fail($sformatf("%s: rule 1, refused configuration %0d applied", where, id));
+        end
+        host_rule2_id   = -1;
+        host_refused_id = -1;
+        if (id <= 0 || !model_shadow_quiet) begin
+            probes_skipped++;
+            return;
+        end
+        ends_before = window_ends;
+        @(negedge clk);
+        go_to(model_last_pulse + PULSE_REST);
+        while (window_pulses % 8 != 0) begin
+            probe_pulse(12'h800);
+        end
+        for (int p = 0; p < 8; p++) begin
+            probe_pulse(12'((window_sectors[id] << 7) | 8'h40));
+        end
+        waited = 0;
+        while (window_ends == ends_before && waited < PROBE_WAIT) begin
+            @(negedge clk);
+            waited++;
+        end
+        repeat (200) @(negedge clk);
+        if (window_ends != ends_before + 1) begin
+            fail($sformatf("%s: CPI in sector %0d of configuration %0d gave %0d end-of-CPI reports, expected 1", where,
+                           window_sectors[id], id, window_ends - ends_before));
+        end
+        probes_run++;
+    endtask
+
+    task automatic window_flush(input int id);
+        if (trial_ring_reset) begin
+            host_turn(1'b1, id, "rewrite after the ring reset");
+        end
+        host_request_at(0);
+        wait_handshake();
+        host_turn(1'b0, 0, "flush read");
+        if (model_owed != 3'd0) begin
+            host_request_at(0);
+            wait_handshake();
+            host_turn(1'b0, 0, "second flush read");
+        end
+        if (model_owed != 3'd0) begin
+            fail($sformatf("trial %0d: the model still owes errors %b", window_trials, model_owed));
+        end
+        probe("after the flush");
+    endtask
+
+    // variant 0: second request `request_after` cycles after the first (0 none), reset `reset_after`
+    // variant 1: a whole turn with a second configuration, then a request `request_after` cycles after it
+    // variant 2: core clock held over the first request, a second request with or without a turn before it
+    task automatic window_trial(input int variant, input int request_after, input int reset_kind,
+                                input int reset_after, input bit shift_between);
+        logic [2:0] start;
+        logic [2:0] later;
+        int         first;
+        int         second;
+        realtime    first_edge;
+        int         bin;
+        window_trials++;
+        trial_core_reset = 1'b0;
+        trial_ring_reset = 1'b0;
+        trial_read_late  = 1'b0;
+        for (int k = 0; k < 3; k++) begin
+            trial_made[k]  = 0;
+            trial_shown[k] = 0;
+        end
+        host_rule2_id   = -1;
+        host_refused_id = -1;
+
+        // random phase of clk against ring_clk
+        @(negedge clk);
+        clk_delay = period_ns * $urandom_range(0, 999) / 1000.0;
+        repeat (4) @(negedge clk);
+
+        // random sticky errors, then a new configuration
+        start = 3'($urandom_range(0, 7));
+        make_errors(start, 1'b1);
+        for (int k = 0; k < 3; k++) begin
+            trial_made[k] = start[k];
+        end
+        first = new_config(ring_id > 0 ? window_sectors[ring_id] : -1);
+        host_turn(1'b1, first, "write");
+
+        window_complete_edge = -1;
+        window_fall_edge     = -1;
+        window_reset_edge    = -1;
+        window_request_edges.delete();
+        window_watch = 1'b1;
+        case (variant)
+            0: begin
+                @(negedge ring_clk);
+                first_edge = $realtime + 20.0;
+                fork
+                    host_request_at(request_after);
+                    begin
+                        if (reset_kind != RESET_NONE) begin
+                            window_reset(reset_kind, first_edge + 40.0 * reset_after + $urandom_range(5, 395) / 10.0);
+                        end
+                    end
+                join
+            end
+            1: begin
+                second = new_config(window_sectors[first]);
+                @(negedge ring_clk);
+                ring_load = 1'b1;
+                host_requests.push_back(ring_id);
+                @(negedge ring_clk);
+                ring_load = 1'b0;
+
+                // errors after the first snapshot, for the deferred load to report
+                later = 3'($urandom_range(1, 7));
+                for (int k = 0; k < 3; k++) begin
+                    trial_made[k] += later[k];
+                end
+                fork
+                    host_turn(1'b1, second, "second configuration while the first loads");
+                    make_errors(later, 1'b1);
+                join
+                for (int c = 0; c <= request_after; c++) begin
+                    if (c > 0) @(negedge ring_clk);
+                    ring_load = c == request_after;
+                end
+                host_requests.push_back(ring_id);
+                @(negedge ring_clk);
+                ring_load = 1'b0;
+            end
+            default: begin
+                @(negedge clk);
+                clk_hold = 1'b1;
+                #(period_ns);
+                @(negedge ring_clk);
+                ring_load = 1'b1;
+                host_requests.push_back(ring_id);
+                @(negedge ring_clk);
+                ring_load = 1'b0;
+                if (shift_between) begin
+                    second = new_config(window_sectors[first]);
+                    host_turn(1'b1, second, "second configuration with the core clock held");
+                end
+                @(negedge ring_clk);
+                ring_load = 1'b1;
+                host_requests.push_back(ring_id);
+                @(negedge ring_clk);
+                ring_load = 1'b0;
+                host_turn(1'b0, 0, "read with the core clock held");
+                clk_hold = 1'b0;
+                repeat (2) @(posedge clk);
+            end
+        endcase
+
+        // Reads straight after the requests, or in one trial in four a few
+        // cycles later, when a later load may have written over the first report.
+        if (variant != 2 && $urandom_range(0, 3) == 0) begin
+            trial_read_late = 1'b1;
+            repeat ($urandom_range(4, 12)) @(negedge ring_clk);
+        end
+        host_turn(1'b0, 0, "first read");
+        wait_handshake();
+        host_turn(1'b0, 0, "read after the handshake");
+        window_watch = 1'b0;
+        probe("after the requests");
+
+        if (variant == 0) begin
+            if (request_after > 0 && window_request_edges.size() > 1) begin
+                bin = window_bin(window_request_edges[1]);
+                if (bin >= 0) request_bins[reset_kind][bin]++;
+            end
+            if (reset_kind != RESET_NONE && window_reset_edge >= 0) begin
+                bin = reset_bin(window_reset_edge);
+                if (bin >= 0) reset_bins[reset_kind][bin]++;
+            end
+        end
+
+        // the settings in the ring again, and the errors still owed
+        window_flush(ring_id > 0 ? ring_id : first);
+
+        // rule 3: every error of the trial shown under outcome 1 once, unless a reset cleared it
+        // or a later completion wrote over it before the read
+        for (int k = 0; k < 3; k++) begin
+            if (trial_shown[k] > trial_made[k]) begin
+                fail($sformatf("trial %0d: rule 3, %s shown %0d times for %0d events", window_trials, error_name(k),
+                               trial_shown[k], trial_made[k]));
+            end else if (trial_shown[k] < trial_made[k] && !trial_core_reset && !trial_ring_reset
+                         && !trial_read_late) begin
+                fail($sformatf("trial %0d: rule 3, %s event never shown under load_status 1", window_trials,
+                               error_name(k)));
+            end
+        end
+    endtask
+
+    task automatic ring_window();
+        int           rounds;
+        int           seed;
+        int           order [$];
+        int           first;
+        int           missing;
+        rounds = 3;
+        seed   = 1;
+        void'($value$plusargs("window_rounds=%d", rounds));
+        void'($value$plusargs("window_seed=%d", seed));
+        void'($urandom(seed));
+        window_run = 1'b1;
+        expected_words[0] = {8'hEE, 56'd0};
+        for (int k = 0; k < 3; k++) begin
+            sticky_events[k] = 0;
+        end
+        model_last_take  = -1000;
+        model_last_pulse = -1000;
+        window_images.push_back('0);
+        window_sectors.push_back(-1);
+
+        // first configuration, then the trials in random order
+        first = new_config(-1);
+        host_left    = '0;
+        host_cleared = 1'b1;
+        host_turn(1'b1, first, "first write");
+        host_request_at(0);
+        wait_handshake();
+        host_turn(1'b0, 0, "first read");
+        host_requests.delete();
+        probe("first load");
+
+        for (int round = 0; round < rounds; round++) begin
+            order.delete();
+            for (int reset_kind = 0; reset_kind < 4; reset_kind++) begin
+                for (int after = 0; after < 10; after++) begin
+                    order.push_back(reset_kind * 16 + after);
+                end
+            end
+            for (int after = 0; after < 6; after++) begin
+                order.push_back(64 + after);
+            end
+            order.push_back(80);
+            order.push_back(81);
+            order.shuffle();
+            foreach (order[n]) begin
+                int code;
+                int reset_kind;
+                int after;
+                int reset_after;
+                code = order[n];
+                if (code < 64) begin
+                    reset_kind  = code / 16;
+                    after       = code % 16;
+
+                    // The reset cycle steps through the window from round to round.
+                    // A ring reset lands no earlier than two cycles before the second
+                    // request, which then meets the reset and never a cleared ring.
+                    reset_after = (after + 3 * round + reset_kind) % 10;
+                    if (reset_kind != RESET_CORE && reset_after < after - 2) begin
+                        reset_after = after - 2;
+                    end
+                    window_trial(0, after, reset_kind, reset_after, 1'b0);
+                end else if (code < 80) begin
+                    window_trial(1, code - 64, RESET_NONE, 0, 1'b0);
+                end else begin
+                    window_trial(2, 0, RESET_NONE, 0, code == 81);
+                end
+            end
+        end
+
+        // coverage of the ring cycles around the completion
+        missing = 0;
+        for (int reset_kind = 0; reset_kind < 4; reset_kind++) begin
+            string line;
+            line = $sformatf("requests, reset %0d:", reset_kind);
+            for (int b = 0; b < BINS; b++) begin
+                line = {line, $sformatf(" %s %0d", bin_name(b), request_bins[reset_kind][b])};
+            end
+            $display("%s", line);
+            if (reset_kind != RESET_NONE) begin
+                line = $sformatf("resets %0d, cycles after the completion:", reset_kind);
+                for (int b = 0; b < BINS; b++) begin
+                    line = {line, $sformatf(" %s %0d", b == 11 ? "none" : $sformatf("C+%0d", b), reset_bins[reset_kind][b])};
+                end
+                $display("%s", line);
+                for (int b = 0; b < BINS; b++) begin
+                    if ((b <= 5 || b == 11) && reset_bins[reset_kind][b] == 0) begin
+                        missing++;
+                        $display("no reset %0d in %s", reset_kind, b == 11 ? "a load before its completion" : $sformatf("C+%0d", b));
+                    end
+                end
+            end
+        end
+        // the second request, from the cycle before the completion to two after ack_seen falls
+        for (int b = 2; b <= 9; b++) begin
+            if (b != 6 && request_bins[RESET_NONE][b] == 0) begin
+                missing++;
+                $display("no second request in %s", bin_name(b));
+            end
+        end
+        if (missing > 0) begin
+            fail($sformatf("ring window: %0d cycles around the completion not reached", missing));
+        end
+        $display("ring window: %0d trials, reads by load_status %0d %0d %0d %0d, rule checks %0d %0d %0d, probes %0d, skipped %0d",
+                 window_trials, outcome_reads[0], outcome_reads[1], outcome_reads[2], outcome_reads[3],
+                 rule_checks[0], rule_checks[1], rule_checks[2], probes_run, probes_skipped);
+        $display("errors made: rate %0d beam %0d pulse %0d", sticky_events[0], sticky_events[1], sticky_events[2]);
+        window_run = 1'b0;
+    endtask
+
+    // ------------------------------------------------------------
     // Program
     // ------------------------------------------------------------
     task automatic watchdog(input longint limit_us);
+        longint extra;
         #(limit_us * 1000.0);
+        while (watchdog_extra_us > 0) begin
+            extra = watchdog_extra_us;
+            watchdog_extra_us = 0;
+            #(extra * 1000.0);
+        end
         fail($sformatf("watchdog: run longer than %0d us", limit_us));
         $display("BENCH FAIL: watchdog in %s", test_name);
         $finish;
@@ -2213,7 +2881,7 @@
                     wait (ring_background_done);
                 end
                 OP_RING_LOAD: begin
-                    load_ring(word[16], int'(word[47:36]), int'(word[31:20]), word[17], word[18]);
+                    load_ring(word[16], int'(word[47:36]), int'(word[31:20]), word[17], word[18], word[19]);
                 end
                 OP_RING_READ: begin
                     ring_read(word);
@@ -2328,13 +2996,17 @@
             $finish;
         end
 
-        // case folder, tests/cases unless +cases= names another
+        // case folder, the patched copy's unless +cases= names another
         if (!$value$plusargs("cases=%s", cases_folder)) begin
-            cases_folder = "tests/cases";
+            cases_folder = "build/eco/src/tests/cases";
         end
         $display("cases from %s", cases_folder);
-        $readmemh({cases_folder, "/top_", test_name, ".cmd.hex"}, program_words);
-        $readmemh({cases_folder, "/top_", test_name, ".exp.hex"}, expected_words);
+        if (test_name == "ring_window") begin
+            program_words[0] = {OP_LIMIT, 8'd0, 8'(WINDOW_SIDE), 40'd0};
+        end else begin
+            $readmemh({cases_folder, "/top_", test_name, ".cmd.hex"}, program_words);
+            $readmemh({cases_folder, "/top_", test_name, ".exp.hex"}, expected_words);
+        end
         if (program_words[0][63:56] != OP_LIMIT) begin
             $display("BENCH FAIL: no program for %s", test_name);
             $finish;
@@ -2356,7 +3028,30 @@
         ring_rst_n = 1'b1;
         repeat (4) @(posedge ring_clk);
 
-        run_program();
+        if (test_name == "ring_window") begin
+            fork
+                watchdog(200000);
+            join_none
+            ring_window();
+        end else begin
+            run_program();
+        end
+
+        // The window trials also follow the ring reset case, since
+        // sign-off's bench runs only the twelve runs of the design
+        // description.
+        // They start from a cleared ring, so a ring reset of the minimum
+        // length comes first.
+        if (test_name == "reset_ring") begin
+            @(negedge ring_clk);
+            ring_rst_n  = 1'b0;
+            ring_expect = '0;
+            #120.0;
+            ring_rst_n = 1'b1;
+            repeat (4) @(posedge ring_clk);
+            watchdog_extra_us = 200000;
+            ring_window();
+        end
 
         if (expected_words[record_index][63:56] != 8'hEE) begin
             fail($sformatf("expected records left at index %0d: %h", record_index, expected_words[record_index]));
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -25,7 +25,7 @@
 # runs; the sign-off bench takes the first twelve top runs, an extra bench the rest
 top_runs="workload backpressure reset_core reset_ring reset_both ring_reset_sweep extents map_learning
           config_mid_cpi pulse_abort power_cycle stall_order markers_lost power_glitch header_order
-          reset_stopped window_bound long_stall"
+          reset_stopped window_bound long_stall ring_window ring_deferred"
 part_runs="workload stop sweep_ends participation clock_gate hysteresis markers_lost"
 
 # bad inputs, run only when named, which must fail
