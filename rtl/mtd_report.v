// ============================================================
// mtd_report.v : report format, report buffer and end markers
// ============================================================

module mtd_report (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        map_detect_valid,
    input  wire [15:0] map_detect_magnitude,
    input  wire        cfar_detect_valid,
    input  wire [2:0]  cfar_detect_filter,
    input  wire [15:0] cfar_detect_magnitude,
    input  wire [9:0]  center_range,
    input  wire [11:0] proc_azimuth,

    input  wire        marker_push,
    input  wire [11:0] marker_azimuth,
    input  wire        pipeline_busy,

    input  wire        rpt_stop,
    output reg         rpt_valid,
    output reg  [47:0] rpt_data,
    output reg  [7:0]  sts_dropped,

    output wire        report_idle
);

    localparam ENTRY_BITS = 42;

    // ------------------------------------------------------------
    // Stop register
    // ------------------------------------------------------------
    reg stop_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_q <= 1'b0;
        end else begin
            stop_q <= rpt_stop;
        end
    end

    // ------------------------------------------------------------
    // Marker queue
    // ------------------------------------------------------------
    // Azimuths of the four oldest waiting markers are kept. Markers beyond
    // them are counted and leave with azimuth 0 and the lost flag, after
    // the kept ones.
    reg  [11:0] marker_slot [0:3];
    reg  [1:0]  marker_write;
    reg  [1:0]  marker_read;
    reg  [2:0]  marker_kept;
    reg  [7:0]  marker_extra;
    reg  [8:0]  marker_released;
    wire        marker_enter;
    wire        marker_push_kept;
    wire        marker_push_extra;
    wire        marker_pop_kept;
    wire        marker_pop_extra;
    wire [2:0]  marker_kept_next;
    wire [7:0]  marker_extra_next;
    wire [11:0] marker_head;
    integer     slot;

    assign marker_push_kept  = marker_push && (marker_extra == 8'd0) && (marker_kept != 3'd4);
    assign marker_push_extra = marker_push && !marker_push_kept && (marker_extra != 8'hFF);
    assign marker_pop_kept   = marker_enter && (marker_kept != 3'd0);
    assign marker_pop_extra  = marker_enter && (marker_kept == 3'd0);
    assign marker_kept_next  = marker_kept + {2'd0, marker_push_kept} - {2'd0, marker_pop_kept};
    assign marker_extra_next = marker_extra + {7'd0, marker_push_extra} - {7'd0, marker_pop_extra};
    assign marker_head       = (marker_kept != 3'd0) ? marker_slot[marker_read] : 12'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                marker_slot[slot] <= 12'd0;
            end
            marker_write    <= 2'd0;
            marker_read     <= 2'd0;
            marker_kept     <= 3'd0;
            marker_extra    <= 8'd0;
            marker_released <= 9'd0;
        end else begin
            if (marker_push_kept) begin
                marker_slot[marker_write] <= marker_azimuth;
                marker_write              <= marker_write + 2'd1;
            end
            if (marker_pop_kept) begin
                marker_read <= marker_read + 2'd1;
            end
            marker_kept  <= marker_kept_next;
            marker_extra <= marker_extra_next;
            if (!pipeline_busy) begin
                marker_released <= {6'd0, marker_kept_next} + {1'd0, marker_extra_next};
            end else if (marker_enter) begin
                marker_released <= marker_released - 9'd1;
            end
        end
    end

    // ------------------------------------------------------------
    // Report buffer
    // ------------------------------------------------------------
    reg  [ENTRY_BITS-1:0] buffer_entry [0:7];
    reg  [2:0]            buffer_write;
    reg  [2:0]            buffer_read;
    reg  [3:0]            buffer_count;
    wire                  detect_valid;
    wire                  detect_enter;
    wire                  detect_lost;
    wire                  buffer_push;
    wire                  buffer_pop;
    wire [ENTRY_BITS-1:0] detect_entry;
    wire [ENTRY_BITS-1:0] marker_entry;
    wire [ENTRY_BITS-1:0] head;

    assign detect_valid = map_detect_valid || cfar_detect_valid;
    assign detect_entry = map_detect_valid ? {1'b0, 3'd0, center_range, proc_azimuth, map_detect_magnitude} : {1'b0, cfar_detect_filter, center_range, proc_azimuth, cfar_detect_magnitude};
    // a marker from the count beyond the kept azimuths says so in bit 46
    assign marker_entry = {1'b1, marker_kept == 3'd0, 2'd0, 10'd0, marker_head, 16'd0};

    // Detections keep two entries free for markers
    assign marker_enter = (marker_released != 9'd0) && (buffer_count != 4'd8);
    assign detect_enter = detect_valid && (marker_released == 9'd0) && (buffer_count <= 4'd5);
    assign detect_lost  = detect_valid && !detect_enter;
    assign buffer_push  = marker_enter || detect_enter;
    assign buffer_pop   = (buffer_count != 4'd0) && !stop_q;
    assign head         = buffer_entry[buffer_read];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 8; slot = slot + 1) begin
                buffer_entry[slot] <= {ENTRY_BITS{1'b0}};
            end
            buffer_write <= 3'd0;
            buffer_read  <= 3'd0;
            buffer_count <= 4'd0;
        end else begin
            if (buffer_push) begin
                buffer_entry[buffer_write] <= marker_enter ? marker_entry : detect_entry;
                buffer_write               <= buffer_write + 3'd1;
            end
            if (buffer_pop) begin
                buffer_read <= buffer_read + 3'd1;
            end
            buffer_count <= buffer_count + {3'd0, buffer_push} - {3'd0, buffer_pop};
        end
    end

    // ------------------------------------------------------------
    // Output register and lost count
    // ------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid   <= 1'b0;
            rpt_data    <= 48'd0;
            sts_dropped <= 8'd0;
        end else begin
            rpt_valid <= buffer_pop;
            if (buffer_pop) begin
                rpt_data <= {head[41:16], 6'd0, head[15:0]};
            end
            if (detect_lost && (sts_dropped != 8'hFF)) begin
                sts_dropped <= sts_dropped + 8'd1;
            end
        end
    end

    assign report_idle = (buffer_count == 4'd0) && (marker_kept == 3'd0) && (marker_extra == 8'd0) && !rpt_valid;

endmodule
