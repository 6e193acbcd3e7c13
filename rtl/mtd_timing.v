// ============================================================
// mtd_timing.v : pulses, CPIs, range extent and void cells
// ============================================================

module mtd_timing #(
    parameter WINDOW_SIDE = 8
) (
    input  wire        clk,
    input  wire        rst_n,

    // input registers
    input  wire        pulse,
    input  wire [11:0] azimuth,
    input  wire        lo_valid,
    input  wire        hi_valid,

    // active settings
    input  wire [9:0]  range_first,
    input  wire [9:0]  range_last,
    input  wire [7:0]  az_first,
    input  wire [7:0]  az_last,
    input  wire [31:0] blank_mask,
    input  wire        extent_changed,
    output wire        cpi_load,

    // end-of-CPI reports
    input  wire        report_taken,
    output reg         skip_flag,

    // beam select
    output wire        cell_load,
    output wire        cell_void,
    output wire [9:0]  cell_range,
    output wire [4:0]  sector,
    input  wire [15:0] select_i,
    input  wire [15:0] select_q,

    // event register
    output reg         event_valid,
    output reg  [1:0]  event_kind,
    output reg  [9:0]  event_range,
    output reg         event_void,
    output reg  [15:0] event_i,
    output reg  [15:0] event_q,
    output reg  [2:0]  event_pulse,
    output reg  [11:0] event_azimuth,
    output reg         event_fresh,

    // sticky status
    input  wire        error_clear,
    input  wire [2:0]  error_restore,
    output reg         rate_error,
    output reg         beam_error,
    output reg         pulse_abort
);

    localparam [1:0] KIND_CELL  = 2'd0;
    localparam [1:0] KIND_START = 2'd1;
    localparam [1:0] KIND_END   = 2'd2;

    localparam [6:0] CELL_PERIOD  = 7'd68;
    localparam [3:0] PULSE_SPACING = 4'd8;
    localparam [9:0] LAST_CELL    = 10'd959;
    localparam [3:0] VOID_COUNT   = WINDOW_SIDE;
    localparam [8:0] REPORTS_MAX  = 9'd255;

    // pulse and CPI state
    reg        pulse_open;
    reg  [2:0] pulse_number;
    reg        cpi_running;
    reg [11:0] cpi_azimuth;
    reg        cpi_previous_ok;
    reg        previous_ok;
    reg  [3:0] pulse_gap;
    reg        cpi_skipped;

    // end-of-CPI reports owed
    reg  [7:0] reports_waiting;
    reg        skipping;

    // cell counting and void cells
    reg  [9:0] cell_count;
    reg        count_over;
    reg  [6:0] cell_gap;
    reg  [3:0] void_left;
    reg  [9:0] void_range;

    // header queue and cell lane
    reg        end_pending;
    reg  [2:0] end_pulse;
    reg        start_pending;
    reg        lane_a;
    reg        lane_b;
    reg        lane_older;

    // cell payload
    reg  [9:0] payload_range;
    reg        payload_void;

    // ------------------------------------------------------------
    // CPI qualifiers
    // ------------------------------------------------------------

    wire [7:0] azimuth_cell = cpi_azimuth[11:4];
    wire       az_wraps     = az_last < az_first;
    wire       az_above     = azimuth_cell >= az_first;
    wire       az_below     = azimuth_cell <= az_last;
    wire       az_inside    = az_wraps ? (az_above | az_below) : (az_above & az_below);
    wire       blanked      = ~az_inside | blank_mask[cpi_azimuth[11:7]] | cpi_skipped;
    wire       cpi_fresh    = ~cpi_previous_ok | extent_changed;
    wire       extent_empty = (range_first > range_last) | (range_last > LAST_CELL);

    // ------------------------------------------------------------
    // Cells and void cells (the older input of the cycle)
    // ------------------------------------------------------------

    wire cell_seen     = lo_valid | hi_valid;
    wire rate_ok       = cell_gap == CELL_PERIOD;
    wire cell_take     = cell_seen & rate_ok;
    wire cell_in_pulse = cell_take & pulse_open & ~count_over;
    wire cell_inside   = cell_in_pulse & ~extent_empty & (cell_count >= range_first) & (cell_count <= range_last);
    wire cell_last     = cell_inside & (cell_count == range_last);
    wire void_send     = pulse_open & (void_left != 4'd0) & rate_ok;
    wire void_last     = void_send & (void_left == 4'd1);
    wire empty_close   = pulse_open & extent_empty & ~start_pending;
    wire cell_close    = void_last | empty_close;
    wire lane_enter    = (cell_inside | void_send) & ~blanked;
    wire close_end     = cell_close & ~blanked;

    wire cpi_ends_normal = cell_close & (pulse_number == 3'd7);
    wire open_after_cell = pulse_open & ~cell_close;
    wire running_after   = cpi_running & ~cpi_ends_normal;
    wire ok_after_cell   = cpi_ends_normal ? ~blanked : previous_ok;

    // ------------------------------------------------------------
    // Pulse starts (the younger input of the cycle)
    // ------------------------------------------------------------

    wire       pulse_take    = pulse & (pulse_gap == PULSE_SPACING);
    wire       pulse_refused = pulse & ~pulse_take;
    wire       abort         = pulse_take & open_after_cell;
    wire       abort_end     = abort & ~blanked;
    wire       continues     = running_after & ~abort;
    wire [2:0] next_pulse    = continues ? pulse_number + 3'd1 : 3'd0;
    wire       cpi_start     = pulse_take & (next_pulse == 3'd0);
    wire       abort_ok      = (pulse_number == 3'd7) ? ~blanked : 1'b0;
    wire       ok_after      = abort ? abort_ok : ok_after_cell;

    assign cpi_load = cpi_start;

    // ------------------------------------------------------------
    // End-of-CPI reports owed
    // ------------------------------------------------------------

    // Each unblanked CPI that ends its pulse 7 owes one end-of-CPI report
    // until the output register takes it. A CPI that would start with 255
    // owed is skipped, and CPIs stay skipped until none is owed. The merge
    // counters then never pass 255.
    //
    // skipping marks the run of skipped CPIs in progress. skip_flag is
    // armed when a run ends and falls with the next report that the output
    // register takes, so that report carries the flag whether or not a
    // later run is in progress by then.
    wire       report_owed  = (close_end | abort_end) & (pulse_number == 3'd7);
    wire [8:0] owed_after   = {1'b0, reports_waiting} + {8'd0, report_owed};
    wire       skip_now     = skipping | (owed_after >= REPORTS_MAX);
    wire [8:0] waiting_next = owed_after - {8'd0, report_taken};
    wire       run_end      = skipping & ~cpi_start & (reports_waiting == 8'd0);

    // ------------------------------------------------------------
    // Event selection
    // ------------------------------------------------------------

    wire header_new  = close_end | abort_end | pulse_take;
    wire header_free = ~lane_b & ~lane_older;
    wire emit_end    = header_free & end_pending;
    wire start_head  = header_free & ~end_pending & start_pending;
    wire emit_start  = start_head & ~blanked;
    wire start_done  = start_head;
    wire emit_any    = lane_b | emit_end | emit_start;

    wire [9:0] lane_range = void_send ? void_range : cell_count;

    // ------------------------------------------------------------
    // State
    // ------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_open      <= 1'b0;
            pulse_number    <= 3'd0;
            cpi_running     <= 1'b0;
            cpi_azimuth     <= 12'd0;
            cpi_skipped     <= 1'b0;
            cpi_previous_ok <= 1'b0;
            previous_ok     <= 1'b0;
            pulse_gap       <= PULSE_SPACING;
        end else begin
            if (pulse_take) begin
                pulse_open   <= 1'b1;
                pulse_number <= next_pulse;
                cpi_running  <= 1'b1;
                pulse_gap    <= 4'd1;
            end else begin
                pulse_open  <= open_after_cell;
                cpi_running <= running_after;
                if (pulse_gap != PULSE_SPACING) begin
                    pulse_gap <= pulse_gap + 4'd1;
                end
            end

            if (cpi_start) begin
                cpi_azimuth     <= azimuth;
                cpi_skipped     <= skip_now;
                cpi_previous_ok <= ok_after;
                previous_ok     <= 1'b0;
            end else begin
                previous_ok <= ok_after;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_count <= 10'd0;
            count_over <= 1'b0;
            cell_gap   <= CELL_PERIOD;
            void_left  <= 4'd0;
            void_range <= 10'd0;
        end else begin
            if (cell_take | void_send) begin
                cell_gap <= 7'd1;
            end else if (cell_gap != CELL_PERIOD) begin
                cell_gap <= cell_gap + 7'd1;
            end

            if (pulse_take) begin
                cell_count <= 10'd0;
                count_over <= 1'b0;
            end else if (cell_in_pulse) begin
                if (cell_count == LAST_CELL) begin
                    count_over <= 1'b1;
                end else begin
                    cell_count <= cell_count + 10'd1;
                end
            end

            if (pulse_take) begin
                void_left <= 4'd0;
            end else if (cell_last) begin
                void_left  <= VOID_COUNT;
                void_range <= range_last + 10'd1;
            end else if (void_send) begin
                void_left  <= void_left - 4'd1;
                void_range <= void_range + 10'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reports_waiting <= 8'd0;
            skipping        <= 1'b0;
            skip_flag       <= 1'b0;
        end else begin
            reports_waiting <= waiting_next[7:0];
            if (cpi_start & skip_now) begin
                skipping <= 1'b1;
            end else if (run_end) begin
                skipping <= 1'b0;
            end
            if (run_end) begin
                skip_flag <= 1'b1;
            end else if (report_taken) begin
                skip_flag <= 1'b0;
            end
        end
    end

    // header queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_pending   <= 1'b0;
            end_pulse     <= 3'd0;
            start_pending <= 1'b0;
        end else begin
            if (close_end | abort_end) begin
                end_pending <= 1'b1;
                end_pulse   <= pulse_number;
            end else if (emit_end) begin
                end_pending <= 1'b0;
            end

            if (pulse_take) begin
                start_pending <= 1'b1;
            end else if (start_done) begin
                start_pending <= 1'b0;
            end
        end
    end

    // A header must not overtake a cell or void cell that was taken before
    // it, so headers wait while such an older entry is still in the lane.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_a        <= 1'b0;
            lane_b        <= 1'b0;
            lane_older    <= 1'b0;
            payload_range <= 10'd0;
            payload_void  <= 1'b0;
        end else begin
            lane_a     <= lane_enter;
            lane_b     <= lane_a;
            lane_older <= (lane_older | header_new) & (lane_enter | lane_a);
            if (lane_enter) begin
                payload_range <= lane_range;
                payload_void  <= void_send;
            end
        end
    end

    // event register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid   <= 1'b0;
            event_kind    <= KIND_CELL;
            event_range   <= 10'd0;
            event_void    <= 1'b0;
            event_i       <= 16'd0;
            event_q       <= 16'd0;
            event_pulse   <= 3'd0;
            event_azimuth <= 12'd0;
            event_fresh   <= 1'b0;
        end else begin
            event_valid <= emit_any;
            if (lane_b) begin
                event_kind  <= KIND_CELL;
                event_range <= payload_range;
                event_void  <= payload_void;
                event_i     <= select_i;
                event_q     <= select_q;
            end else if (emit_end) begin
                event_kind  <= KIND_END;
                event_pulse <= end_pulse;
            end else if (emit_start) begin
                event_kind    <= KIND_START;
                event_pulse   <= pulse_number;
                event_azimuth <= cpi_azimuth;
                event_fresh   <= cpi_fresh;
            end
        end
    end

    // sticky errors
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_error  <= 1'b0;
            beam_error  <= 1'b0;
            pulse_abort <= 1'b0;
        end else begin
            rate_error  <= (rate_error & ~error_clear) | (cell_seen & ~rate_ok) | error_restore[0];
            beam_error  <= (beam_error & ~error_clear) | (lo_valid ^ hi_valid) | error_restore[1];
            pulse_abort <= (pulse_abort & ~error_clear) | abort | pulse_refused | error_restore[2];
        end
    end

    assign cell_load  = lane_enter;
    assign cell_void  = void_send;
    assign cell_range = cell_count;
    assign sector     = cpi_azimuth[11:7];

endmodule
