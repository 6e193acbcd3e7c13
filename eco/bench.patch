diff -ru a/tb/mtd_top_tb.sv b/tb/mtd_top_tb.sv
--- a/tb/mtd_top_tb.sv
+++ b/tb/mtd_top_tb.sv
@@ -31,6 +31,7 @@
     localparam logic [7:0] OP_LIMIT      = 8'h0D;
     localparam logic [7:0] OP_QUIET      = 8'h0E;
     localparam logic [7:0] OP_STOPPED    = 8'h0F;
+    localparam logic [7:0] OP_STICKY     = 8'h16;
 
     localparam int HOOK_ABORT       = 1;
     localparam int HOOK_CORE_RESET  = 2;
@@ -49,6 +50,17 @@
     localparam int STOPPED_BOTH_RESET = 3;
     localparam int STOPPED_LOAD       = 4;
 
+    localparam int TRIAL_EVENT        = 1;
+    localparam int TRIAL_BUSY         = 2;
+    localparam int TRIAL_RING_RESET   = 3;
+    localparam int TRIAL_CORE_RESET   = 4;
+    localparam int TRIAL_BOTH_RESET   = 5;
+    localparam int TRIAL_CORE_REFUSED = 6;
+    localparam int TRIAL_CORE_FIRST   = 7;
+    localparam int TRIAL_RING_FIRST   = 8;
+    localparam int TRIAL_BOTH_FIRST   = 9;
+    localparam int TRIAL_FLUSH        = 10;
+
     localparam int RECORD_EXACT     = 0;
     localparam int RECORD_DROP      = 1;
     localparam int RECORD_CUT       = 2;
@@ -155,6 +167,7 @@
     // Run bookkeeping
     // ------------------------------------------------------------
     string test_name;
+    string cases_folder;
     int    errors = 0;
     bit    checks_on = 1'b0;
     bit    ring_checks_on = 1'b0;
@@ -1500,6 +1513,635 @@
     endtask
 
     // ------------------------------------------------------------
+    // Sticky errors across the load handshake
+    // ------------------------------------------------------------
+    // The bench's own model of the load handshake runs on the port clocks
+    // and resets. It places each snapshot and completion, and keeps the
+    // account of the sticky errors that the bench makes: an error is owed
+    // until a snapshot takes it, then reported by that load's completion,
+    // or owed again when the handshake ends without one. Every read of the
+    // ring in a trial must show what the model's ring holds.
+    localparam int STICKY_RATE  = 0;
+    localparam int STICKY_BEAM  = 1;
+    localparam int STICKY_PULSE = 2;
+    localparam int TAKE_SPACING = 70;
+    localparam int PULSE_REST   = 20;
+
+    // reset synchronizers
+    bit model_ring_rst1;
+    bit model_ring_rst2;
+    bit model_ring_core1;
+    bit model_ring_core2;
+    bit model_core1;
+    bit model_core2;
+
+    // ring side
+    bit         model_req;
+    bit         model_ack_ring1;
+    bit         model_ack_ring2;
+    bit         model_taken;
+    bit         model_holding_quiet;
+    logic [1:0] model_outcome;
+    logic [2:0] model_report;
+
+    // core side
+    bit         model_req_core1;
+    bit         model_req_core2;
+    bit         model_ack;
+    bit         model_wait;
+    bit         model_taken_core1;
+    bit         model_taken_core2;
+    bit         model_shadow_quiet;
+    logic [2:0] model_snapshot;
+    logic [2:0] model_owed;
+
+    // bookkeeping
+    longint      model_due [3][$];
+    longint      model_copy_edge;
+    longint      model_last_take;
+    longint      model_last_pulse;
+    int          model_completions = 0;
+    int          reset_phases [4];
+    int          sticky_trials = 0;
+    int          sticky_reads = 0;
+    int          sticky_events [3];
+    logic [427:0] quiet_image;
+    realtime     clk_rise_time = 0.0;
+    realtime     clk_rise_prev = 0.0;
+    longint      clk_rise_index = 0;
+
+    wire model_request    = ring_load && !ring_en;
+    wire model_busy       = model_req || model_ack_ring2;
+    wire model_accept     = model_request && model_ring_rst2 && model_ring_core2 && !model_busy;
+    wire model_refuse_reset = model_request && !model_ring_core2;
+    wire model_refuse_busy = model_request && model_ring_core2 && model_busy;
+    wire model_complete   = model_req && model_ack_ring2 && !ring_en;
+    wire model_req_rst_n  = model_ring_rst2 && model_ring_core2;
+    wire model_copy       = model_req_core2 && !model_ack;
+    wire model_lost       = model_wait && !model_ack && !model_taken_core2;
+
+    function automatic bit quiet_settings(input logic [427:0] image);
+        return image[9:0] > image[19:10] && image[67:36] == '1;
+    endfunction
+
+    always @(posedge clk) begin
+        clk_rise_prev  = clk_rise_time;
+        clk_rise_time  = $realtime;
+        clk_rise_index = cycle + 1;
+    end
+
+    always @(posedge ring_clk or negedge ring_rst_n) begin
+        if (!ring_rst_n) begin
+            model_ring_rst1 <= 1'b0;
+            model_ring_rst2 <= 1'b0;
+        end else begin
+            model_ring_rst1 <= 1'b1;
+            model_ring_rst2 <= model_ring_rst1;
+        end
+    end
+
+    always @(posedge ring_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            model_ring_core1 <= 1'b0;
+            model_ring_core2 <= 1'b0;
+        end else begin
+            model_ring_core1 <= 1'b1;
+            model_ring_core2 <= model_ring_core1;
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            model_core1 <= 1'b0;
+            model_core2 <= 1'b0;
+        end else begin
+            model_core1 <= 1'b1;
+            model_core2 <= model_core1;
+        end
+    end
+
+    // request
+    always @(posedge ring_clk or negedge model_req_rst_n) begin
+        if (!model_req_rst_n) begin
+            model_req <= 1'b0;
+        end else if (model_accept) begin
+            model_req <= 1'b1;
+        end else if (model_complete) begin
+            model_req <= 1'b0;
+        end
+    end
+
+    // acknowledge seen by the ring, record of the taken snapshot, holding register
+    always @(posedge ring_clk or negedge model_ring_core2) begin
+        if (!model_ring_core2) begin
+            model_ack_ring1     <= 1'b0;
+            model_ack_ring2     <= 1'b0;
+            model_taken         <= 1'b0;
+            model_holding_quiet <= 1'b0;
+        end else begin
+            model_ack_ring1 <= model_ack;
+            model_ack_ring2 <= model_ack_ring1;
+            if (model_complete) begin
+                model_taken       <= 1'b1;
+                model_completions <= model_completions + 1;
+            end else if (!model_ack_ring2) begin
+                model_taken <= 1'b0;
+            end
+            if (model_accept) begin
+                model_holding_quiet <= quiet_settings(ring_expect[427:0]);
+            end
+        end
+    end
+
+    // Outcome and reported errors in the ring. A shift is taken as a whole
+    // echo, which leaves both as they were; the trials read nothing between
+    // a rewrite of the ring and the next completed load.
+    always @(posedge ring_clk or negedge model_ring_rst2) begin
+        if (!model_ring_rst2) begin
+            model_outcome <= 2'd0;
+            model_report  <= 3'd0;
+        end else if (!ring_en) begin
+            if (model_refuse_busy) begin
+                model_outcome <= 2'd3;
+            end else if (model_refuse_reset) begin
+                model_outcome <= 2'd2;
+            end else if (model_complete) begin
+                model_outcome <= 2'd1;
+            end
+            if (model_complete) begin
+                model_report <= model_snapshot;
+            end
+        end
+    end
+
+    // core side and the account of errors
+    always @(posedge clk or negedge model_core2) begin
+        logic [2:0] made;
+        if (!model_core2) begin
+            model_req_core1    <= 1'b0;
+            model_req_core2    <= 1'b0;
+            model_ack          <= 1'b0;
+            model_wait         <= 1'b0;
+            model_taken_core1  <= 1'b0;
+            model_taken_core2  <= 1'b0;
+            model_shadow_quiet <= 1'b0;
+            model_snapshot     <= 3'd0;
+            model_owed         <= 3'd0;
+        end else begin
+            made = 3'd0;
+            for (int kind = 0; kind < 3; kind++) begin
+                while (model_due[kind].size() > 0 && model_due[kind][0] <= cycle + 1) begin
+                    if (model_due[kind][0] == cycle + 1) begin
+                        made[kind] = 1'b1;
+                    end
+                    void'(model_due[kind].pop_front());
+                end
+            end
+            model_req_core1   <= model_req;
+            model_req_core2   <= model_req_core1;
+            model_taken_core1 <= model_taken;
+            model_taken_core2 <= model_taken_core1;
+            if (model_copy) begin
+                model_ack          <= 1'b1;
+                model_wait         <= 1'b1;
+                model_snapshot     <= model_owed;
+                model_shadow_quiet <= model_holding_quiet;
+                model_copy_edge    <= cycle + 1;
+                model_owed         <= made;
+            end else begin
+                if (!model_req_core2) begin
+                    model_ack <= 1'b0;
+                end
+                if (!model_ack) begin
+                    model_wait <= 1'b0;
+                end
+                model_owed <= model_owed | made | (model_lost ? model_snapshot : 3'd0);
+            end
+        end
+    end
+
+    function automatic string error_name(input int kind);
+        case (kind)
+            STICKY_RATE: return "rate_error";
+            STICKY_BEAM: return "beam_error";
+            default:     return "pulse_abort";
+        endcase
+    endfunction
+
+    // at the falling edge of clk with the given cycle count
+    task automatic wait_cycle(input longint count);
+        @(negedge clk);
+        while (cycle < count) begin
+            @(negedge clk);
+        end
+        if (cycle != count) begin
+            fail($sformatf("sticky trial: drive cycle %0d already passed", count));
+        end
+    endtask
+
+    // An error whose sticky bit is set by core edge `at`. Valids take the
+    // two input stages and the pulse strobe one, so they are driven three
+    // and two cycles ahead.
+    task automatic make_error(input int kind, input longint at);
+        model_due[kind].push_back(at);
+        sticky_events[kind]++;
+        case (kind)
+            STICKY_RATE: begin
+                // a cell 20 cycles after a taken one
+                if (at - 23 - model_last_take < TAKE_SPACING) begin
+                    fail($sformatf("sticky trial: rate error at %0d too close to the cell taken at %0d", at,
+                                   model_last_take));
+                end
+                wait_cycle(at - 23);
+                smp_lo_valid = 1'b1;
+                smp_hi_valid = 1'b1;
+                model_last_take = at - 23;
+                @(negedge clk);
+                idle_inputs();
+                wait_cycle(at - 3);
+                smp_lo_valid = 1'b1;
+                smp_hi_valid = 1'b1;
+                @(negedge clk);
+                idle_inputs();
+            end
+            STICKY_BEAM: begin
+                if (at - 3 - model_last_take < TAKE_SPACING) begin
+                    fail($sformatf("sticky trial: beam error at %0d too close to the cell taken at %0d", at,
+                                   model_last_take));
+                end
+                wait_cycle(at - 3);
+                smp_lo_valid = 1'b1;
+                smp_hi_valid = 1'b0;
+                model_last_take = at - 3;
+                @(negedge clk);
+                idle_inputs();
+            end
+            default: begin
+                // a taken pulse start, then one refused four cycles later
+                if (at - 6 - model_last_pulse < PULSE_REST) begin
+                    fail($sformatf("sticky trial: pulse abort at %0d too close to the pulse at %0d", at,
+                                   model_last_pulse));
+                end
+                wait_cycle(at - 6);
+                if (!model_shadow_quiet) begin
+                    fail("sticky trial: a pulse start before blanked settings reached the shadow");
+                end
+                smp_pulse    = 1'b1;
+                smp_azimuth  = 12'h800;
+                model_last_pulse = at - 6;
+                @(negedge clk);
+                idle_inputs();
+                wait_cycle(at - 2);
+                smp_pulse = 1'b1;
+                @(negedge clk);
+                idle_inputs();
+            end
+        endcase
+    endtask
+
+    // errors made one after another, each far enough from the last cell and pulse
+    task automatic make_errors(input logic [2:0] kinds, input bit pulse_allowed);
+        longint at;
+        if (kinds[STICKY_RATE]) begin
+            at = cycle + 26;
+            if (at < model_last_take + TAKE_SPACING + 23) at = model_last_take + TAKE_SPACING + 23;
+            make_error(STICKY_RATE, at);
+        end
+        if (kinds[STICKY_PULSE] && pulse_allowed) begin
+            at = cycle + 8;
+            if (at < model_last_pulse + PULSE_REST + 6) at = model_last_pulse + PULSE_REST + 6;
+            make_error(STICKY_PULSE, at);
+        end
+        if (kinds[STICKY_BEAM]) begin
+            at = cycle + 5;
+            if (at < model_last_take + TAKE_SPACING + 3) at = model_last_take + TAKE_SPACING + 3;
+            make_error(STICKY_BEAM, at);
+        end
+    endtask
+
+    function automatic bit handshake_idle();
+        return !model_req && !model_ack_ring1 && !model_ack_ring2 && !model_taken && !model_req_core1 && !model_req_core2 && !model_ack
+               && !model_wait && !model_taken_core1 && !model_taken_core2 && model_ring_rst2 && model_ring_core2 && model_core2;
+    endfunction
+
+    task automatic wait_handshake();
+        int waited;
+        waited = 0;
+        @(negedge ring_clk);
+        while (!handshake_idle() && waited < 100) begin
+            @(negedge ring_clk);
+            waited++;
+        end
+        if (waited >= 100) begin
+            fail("sticky trial: the model's handshake did not end");
+        end
+        repeat (2) @(negedge ring_clk);
+    endtask
+
+    // The request goes out at a ring edge eight cycles ahead, nudged off
+    // any core edge, and the snapshot follows at the third core edge after it.
+    task automatic plan_load(output realtime request_time, output longint snapshot_edge);
+        real position;
+        real fraction;
+        @(negedge ring_clk);
+        request_time = $realtime + 20.0 + 40.0 * 8;
+        forever begin
+            position = (request_time - clk_rise_time) / (clk_rise_time - clk_rise_prev);
+            fraction = position - $floor(position);
+            if (fraction > 0.05 && fraction < 0.95) begin
+                break;
+            end
+            request_time += 40.0;
+        end
+        snapshot_edge = clk_rise_index + longint'($floor(position)) + 3;
+    endtask
+
+    // counted in falling ring edges, since a delay that ends on one races with it
+    task automatic request_at(input realtime request_time);
+        while ($realtime < request_time - 21.0) begin
+            @(negedge ring_clk);
+        end
+        ring_load = 1'b1;
+        ring_en   = 1'b0;
+        @(negedge ring_clk);
+        ring_load = 1'b0;
+    endtask
+
+    task automatic sticky_load();
+        ring_load_request();
+        wait_handshake();
+    endtask
+
+    task automatic sticky_read(input string when);
+        logic [RING_BITS-1:0] seen;
+        ring_shift('0, 1'b1, RING_BITS, seen);
+        sticky_reads++;
+        $display("%s: load_status %0d, pulse_abort beam_error rate_error %b", when, seen[429:428], seen[474:472]);
+        if (seen[427:0] !== ring_expect[427:0]) begin
+            fail($sformatf("%s: ring configuration read back %h, expected %h", when, seen[427:0], ring_expect[427:0]));
+        end
+        if (seen[429:428] !== model_outcome) begin
+            fail($sformatf("%s: load_status %0d, expected %0d", when, seen[429:428], model_outcome));
+        end
+        for (int kind = 0; kind < 3; kind++) begin
+            if (seen[472 + kind] !== model_report[kind]) begin
+                fail($sformatf("%s: %s %b, expected %b", when, error_name(kind), seen[472 + kind], model_report[kind]));
+            end
+        end
+        if (seen[479:475] !== 5'd0) begin
+            fail($sformatf("%s: reserved status bits %b", when, seen[479:475]));
+        end
+    endtask
+
+    // The ring reset clears the settings, which the trials keep blanked.
+    task automatic rewrite_quiet();
+        logic [RING_BITS-1:0] image;
+        image = '0;
+        image[427:0] = quiet_image;
+        ring_write(image, 1'b0, 0, 0);
+    endtask
+
+    task automatic assert_core_reset();
+        checker_reset();
+        idle_inputs();
+        rst_n            = 1'b0;
+        reset_since_hold = 1'b1;
+        model_last_take     = -1000;
+        model_last_pulse    = -1000;
+    endtask
+
+    // resets at their minimum lengths: rst_n 200 ns, ring_rst_n 120 ns
+    task automatic reset_pulse(input bit core, input bit ring);
+        if (core) begin
+            assert_core_reset();
+        end
+        if (ring) begin
+            ring_rst_n  = 1'b0;
+            ring_expect = '0;
+        end
+        #120.0;
+        if (ring) begin
+            ring_rst_n = 1'b1;
+        end
+        if (core) begin
+            #80.0;
+            rst_n = 1'b1;
+        end
+    endtask
+
+    // the first time from `at` on that is off every rising edge of both clocks by 0.5 ns or more
+    function automatic realtime clear_of_edges(input realtime at);
+        real period;
+        real core_phase;
+        real ring_phase;
+        period = clk_rise_time - clk_rise_prev;
+        for (int tries = 0; tries < 8; tries++) begin
+            core_phase = (at - clk_rise_time) - $floor((at - clk_rise_time) / period) * period;
+            ring_phase = (at - 20.0) - $floor((at - 20.0) / 40.0) * 40.0;
+            if (core_phase > 0.5 && core_phase < period - 0.5 && ring_phase > 0.5 && ring_phase < 39.5) begin
+                break;
+            end
+            at += 1.0;
+        end
+        return at;
+    endfunction
+
+    // after the handshake, the core and the ring both out of reset
+    task automatic wait_released(input bit core, input bit ring);
+        @(negedge ring_clk);
+        while ((core && !model_ring_core2) || (ring && !model_ring_rst2)) begin
+            @(negedge ring_clk);
+        end
+    endtask
+
+    task automatic sticky_trial(input logic [63:0] word);
+        int          kind;
+        int          bit_kind;
+        int          step;
+        logic [2:0]  start;
+        realtime     request_time;
+        realtime     reset_time;
+        longint      snapshot_edge;
+        string       when;
+        bit          core;
+        bit          ring;
+        int          completions;
+        kind     = int'(word[55:52]);
+        bit_kind = int'(word[51:48]);
+        step     = int'($signed(word[47:40]));
+        start    = word[2:0];
+
+        if (sticky_trials == 0) begin
+            quiet_image   = ring_expect[427:0];
+            model_last_take  = -1000;
+            model_last_pulse = -1000;
+            for (int k = 0; k < 3; k++) begin
+                sticky_events[k] = 0;
+            end
+            for (int k = 0; k < 4; k++) begin
+                reset_phases[k] = 0;
+            end
+            if (!quiet_settings(quiet_image)) begin
+                fail("sticky trials need blanked settings with an empty extent in the ring");
+            end
+            wait_handshake();
+            sticky_read("before the first trial");
+        end
+        sticky_trials++;
+
+        case (kind)
+            TRIAL_EVENT: begin
+                when = $sformatf("trial %0d, %s in cycle S%s%0d", sticky_trials, error_name(bit_kind), step < 0 ? "-" : "+",
+                                 step < 0 ? -step : step);
+                make_errors(start, 1'b1);
+                go_to(model_last_take + TAKE_SPACING + 5);
+                plan_load(request_time, snapshot_edge);
+                fork
+                    request_at(request_time);
+                    make_error(bit_kind, snapshot_edge + step);
+                join
+                wait_handshake();
+                if (model_copy_edge != snapshot_edge) begin
+                    fail($sformatf("%s: the model took its snapshot at edge %0d, planned %0d", when, model_copy_edge,
+                                   snapshot_edge));
+                end
+                sticky_read(when);
+            end
+            TRIAL_BUSY: begin
+                when = $sformatf("trial %0d, second request %0d ring cycles after the first", sticky_trials, step);
+                make_errors(start, 1'b1);
+                plan_load(request_time, snapshot_edge);
+                request_at(request_time);
+                repeat (step - 1) @(negedge ring_clk);
+                ring_load = 1'b1;
+                @(negedge ring_clk);
+                ring_load = 1'b0;
+                wait_handshake();
+                sticky_read(when);
+            end
+            TRIAL_RING_RESET, TRIAL_CORE_RESET, TRIAL_BOTH_RESET: begin
+                core = kind != TRIAL_RING_RESET;
+                ring = kind != TRIAL_CORE_RESET;
+                when = $sformatf("trial %0d, %s reset %0d core cycles after the request", sticky_trials,
+                                 core && ring ? "both" : core ? "core" : "ring", step);
+
+                // Errors that a load before the trial has reported, so that a
+                // report of all errors since the core reset differs from this load's.
+                make_errors(~start, 1'b1);
+                sticky_load();
+                make_errors(start, 1'b1);
+                plan_load(request_time, snapshot_edge);
+                reset_time  = clear_of_edges(request_time + 3.0 + step * (clk_rise_time - clk_rise_prev));
+                completions = model_completions;
+                fork
+                    request_at(request_time);
+                    begin
+                        #(reset_time - $realtime);
+                        if (model_completions != completions) begin
+                            reset_phases[handshake_idle() ? 3 : 2]++;
+                        end else begin
+                            reset_phases[model_copy_edge == snapshot_edge ? 1 : 0]++;
+                        end
+                        reset_pulse(core, ring);
+                    end
+                join
+                wait_released(core, ring);
+                wait_handshake();
+                sticky_read({when, ", first read"});
+                if (ring) begin
+                    rewrite_quiet();
+                end
+                sticky_load();
+                sticky_read({when, ", next load"});
+            end
+            TRIAL_CORE_REFUSED, TRIAL_CORE_FIRST, TRIAL_BOTH_FIRST: begin
+                ring = kind == TRIAL_BOTH_FIRST;
+                when = $sformatf("trial %0d, %s", sticky_trials,
+                                 kind == TRIAL_CORE_REFUSED ? "load refused in core reset"
+                                 : ring ? "load in the first cycle after both resets"
+                                 : "load in the first cycle after core reset");
+                make_errors(start, 1'b1);
+                wait_handshake();
+                @(negedge ring_clk);
+                #5.0;
+                fork
+                    reset_pulse(1'b1, ring);
+                    begin
+                        // errors soon after the core leaves reset, pulses aside
+                        wait (rst_n === 1'b0);
+                        wait (rst_n === 1'b1);
+                        @(negedge clk);
+                        while (!model_core2) begin
+                            @(negedge clk);
+                        end
+                        make_errors(start & 3'b011, 1'b0);
+                    end
+                    begin
+                        wait (rst_n === 1'b0);
+                        wait (rst_n === 1'b1);
+                        @(negedge ring_clk);
+                        if (kind == TRIAL_CORE_REFUSED) begin
+                            while (!model_ring_core1 || model_ring_core2) begin
+                                @(negedge ring_clk);
+                            end
+                        end else begin
+                            while (!model_ring_core2 || !model_ring_rst2) begin
+                                @(negedge ring_clk);
+                            end
+                        end
+                        ring_load = 1'b1;
+                        ring_en   = 1'b0;
+                        @(negedge ring_clk);
+                        ring_load = 1'b0;
+                    end
+                join
+                wait_handshake();
+                sticky_read(when);
+                if (ring) begin
+                    rewrite_quiet();
+                end
+                sticky_load();
+                sticky_read({when, ", next load"});
+            end
+            TRIAL_RING_FIRST: begin
+                when = $sformatf("trial %0d, load in the first cycle after ring reset", sticky_trials);
+                make_errors(start, 1'b1);
+                wait_handshake();
+                @(negedge ring_clk);
+                #5.0;
+                reset_pulse(1'b0, 1'b1);
+                wait_released(1'b0, 1'b1);
+                ring_load = 1'b1;
+                ring_en   = 1'b0;
+                @(negedge ring_clk);
+                ring_load = 1'b0;
+                wait_handshake();
+                sticky_read(when);
+                rewrite_quiet();
+                sticky_load();
+                sticky_read({when, ", next load"});
+            end
+            TRIAL_FLUSH: begin
+                when = $sformatf("trial %0d, last load", sticky_trials);
+                wait_handshake();
+                sticky_load();
+                sticky_read(when);
+                if (model_owed != 3'd0) begin
+                    fail($sformatf("%s: the model still owes errors %b", when, model_owed));
+                end
+                sticky_load();
+                sticky_read({when, ", again"});
+                if (model_report != 3'd0) begin
+                    fail($sformatf("%s: the model reports errors %b twice", when, model_report));
+                end
+            end
+            default: begin
+                fail($sformatf("unknown sticky trial %0d", kind));
+            end
+        endcase
+    endtask
+
+    // ------------------------------------------------------------
     // Program
     // ------------------------------------------------------------
     task automatic watchdog(input longint limit_us);
@@ -1611,6 +2253,9 @@
                 OP_DRAIN: begin
                     drain();
                 end
+                OP_STICKY: begin
+                    sticky_trial(word);
+                end
                 default: begin
                     fail($sformatf("unknown command %h at %0d", word, pc - 1));
                     running = 1'b0;
@@ -1646,6 +2291,8 @@
         idle_to              = 0.0;
         ring_expect          = '0;
         ring_background_done = 1'b1;
+        sticky_trials        = 0;
+        sticky_reads         = 0;
         scene_seed           = 0;
         clutter_amp          = 0;
         clutter_density      = 0;
@@ -1680,8 +2327,14 @@
             $display("BENCH FAIL: no +test=NAME");
             $finish;
         end
-        $readmemh({"tests/cases/top_", test_name, ".cmd.hex"}, program_words);
-        $readmemh({"tests/cases/top_", test_name, ".exp.hex"}, expected_words);
+
+        // The cases of the sticky-error change are made in the patched copy's own folder.
+        if (!$value$plusargs("cases=%s", cases_folder)) begin
+            cases_folder = "build/eco/src/tests/cases";
+        end
+        $display("cases from %s", cases_folder);
+        $readmemh({cases_folder, "/top_", test_name, ".cmd.hex"}, program_words);
+        $readmemh({cases_folder, "/top_", test_name, ".exp.hex"}, expected_words);
         if (program_words[0][63:56] != OP_LIMIT) begin
             $display("BENCH FAIL: no program for %s", test_name);
             $finish;
@@ -1737,6 +2390,16 @@
         if (ring_compared == 0) begin
             fail("ring_out was never compared");
         end
+        if (sticky_trials > 0) begin
+            $display("sticky trials %0d: %0d ring reads checked, %0d loads completed, errors made: rate %0d beam %0d pulse %0d",
+                     sticky_trials, sticky_reads, model_completions, sticky_events[0], sticky_events[1], sticky_events[2]);
+            $display("resets before the snapshot %0d, before completion %0d, before the handshake ends %0d, after it %0d",
+                     reset_phases[0], reset_phases[1], reset_phases[2], reset_phases[3]);
+            if (reset_phases[0] + reset_phases[1] + reset_phases[2] + reset_phases[3] > 0
+                && (reset_phases[0] == 0 || reset_phases[1] == 0 || reset_phases[2] == 0 || reset_phases[3] == 0)) begin
+                fail("the reset sweep missed a phase of the load handshake");
+            end
+        end
         $display("run %s: %0d end-of-CPI reports checked in %0d cycles", test_name, ends_total, cycle);
         if (errors == 0) begin
             $display("BENCH PASS");
diff -ru a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -11,11 +11,13 @@
 shift $(( $# > 2 ? 2 : $# ))
 only="$*"
 
-root=$(cd "$(dirname "$0")/.." && pwd)
+root=${BENCH_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
 cd "$root"
 
 work=${BENCH_WORK:-build/bench/$mode}
 rtl_dir=${BENCH_RTL:-rtl}
+tb_dir=${BENCH_TB:-tb}
+plusargs=${BENCH_PLUSARGS:-}
 period=11.347
 threads=4
 mkdir -p "$work"
@@ -33,7 +35,7 @@
 # sources
 : "${PDK_ROOT:?PDK_ROOT must name the PDK folder}"
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/mtd_cells.v"
+models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $tb_dir/mtd_cells.v"
 rtl=$(ls "$rtl_dir"/*.v "$rtl_dir"/*.sv 2>/dev/null)
 if [ -z "$rtl" ]; then
     echo "no RTL in $rtl_dir/"
@@ -58,9 +60,9 @@
         verilator --binary --timing --assert --timescale 1ns/1ps -j $threads -DFUNCTIONAL \
             -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
             --top-module "$bench" -Mdir "$work/$bench" \
-            $defines $models $rtl "tb/$bench.sv" > "$work/$bench.build.log" 2>&1
+            $defines $models $rtl "$tb_dir/$bench.sv" > "$work/$bench.build.log" 2>&1
     else
-        tools/simulate.sh build "$bench" "$work/cache" $threads $defines $models $rtl "tb/$bench.sv" \
+        tools/simulate.sh build "$bench" "$work/cache" $threads $defines $models $rtl "$tb_dir/$bench.sv" \
             > "$work/$bench.build.log" 2>&1
     fi
 }
@@ -77,10 +79,10 @@
     local verdict
     start=$(date +%s.%N)
     if [ "$mode" = verilator ]; then
-        "$work/$bench/V$bench" "+test=$name" "+period_ns=$period" > "$log" 2>&1
+        "$work/$bench/V$bench" "+test=$name" $plusargs "+period_ns=$period" > "$log" 2>&1
     else
-        tools/simulate.sh run "$bench" "$work/cache" $threads $defines $models $rtl "tb/$bench.sv" \
-            "+test=$name" "+period_ns=$period" > "$log" 2>&1
+        tools/simulate.sh run "$bench" "$work/cache" $threads $defines $models $rtl "$tb_dir/$bench.sv" \
+            "+test=$name" $plusargs "+period_ns=$period" > "$log" 2>&1
     fi
     local status=$?
     seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
