// ============================================================
// mtd_part.v : partition of the moving-target detector
// ============================================================

module mtd_part #(
    parameter WINDOW_SIDE = 12,
    parameter SCAN_CHAINS = 9
) (
    input  wire                   clk,
    input  wire                   rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire                   test_mode,
    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [SCAN_CHAINS-1:0] scan_out,

    input  wire                   seg_valid,
    input  wire [1:0]             seg_kind,
    input  wire [9:0]             seg_range,
    input  wire                   seg_void,
    input  wire [15:0]            seg_i,
    input  wire [15:0]            seg_q,
    input  wire [2:0]             seg_pulse,
    input  wire [11:0]            seg_azimuth,
    input  wire                   seg_fresh,

    input  wire [1:0]             cfg_index,
    input  wire [5:0]             cfg_map_on,
    input  wire [5:0]             cfg_map_off,
    input  wire [3:0]             cfg_learn_scans,
    input  wire [7:0]             cfg_cfar_scale,
    input  wire [15:0]            cfg_cfar_floor,

    output wire                   rpt_valid,
    output wire [47:0]            rpt_data,
    input  wire                   rpt_stop,

    output wire                   sts_idle,
    output wire                   sts_ready,
    output wire                   sts_learning,
    output wire [7:0]             sts_dropped
);

    localparam INDEX_WIDTH = (240 + 2 * WINDOW_SIDE > 256) ? 9 : 8;

    // Chains are stitched after placement
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // ------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------
    wire                   participating;
    wire                   pulse_open;
    wire [2:0]             pulse_number;
    wire                   window_clear;
    wire                   header_take;
    wire                   header_end;
    wire [2:0]             header_pulse;
    wire [11:0]            header_azimuth;
    wire                   header_fresh;

    wire                   lane_start;
    wire [31:0]            lane_sample;
    wire [9:0]             lane_range;
    wire [INDEX_WIDTH-1:0] lane_index;
    wire                   lane_void;
    wire                   lane_ready;
    wire                   lane_read;
    wire [10:0]            lane_read_address;

    wire                   pulse_write;
    wire [10:0]            pulse_write_address;
    wire [63:0]            pulse_write_data;
    wire [63:0]            pulse_write_mask;
    wire                   pulse_write_ready;

    wire                   delay_load;
    wire [1:0]             delay_load_word;
    wire                   delay_load_present;
    wire                   delay_write_request;
    wire [10:0]            delay_write_address;
    wire [63:0]            delay_write_data;
    wire                   delay_write_grant;

    wire [63:0]            store_read_data;

    wire                   mag_valid;
    wire [2:0]             mag_filter;
    wire [15:0]            mag_value;
    wire [9:0]             mag_range;
    wire [INDEX_WIDTH-1:0] mag_index;
    wire                   mag_void;

    wire                   test_request;
    wire [7:0]             test_owned_index;
    wire [15:0]            test_magnitude;
    wire [9:0]             center_range;

    wire                   cfar_detect_valid;
    wire [2:0]             cfar_detect_filter;
    wire [15:0]            cfar_detect_magnitude;
    wire                   map_detect_valid;
    wire [15:0]            map_detect_magnitude;

    wire [11:0]            proc_azimuth;
    wire                   proc_fresh;
    wire [5:0]             proc_map_on;
    wire [5:0]             proc_map_off;
    wire                   proc_learning;
    wire [7:0]             proc_cfar_scale;
    wire [15:0]            proc_cfar_floor;

    wire                   marker_push;
    wire [11:0]            marker_azimuth;
    wire                   pipeline_busy;

    wire                   sweep_active;
    wire [10:0]            sweep_count;
    wire                   sweep_store;
    wire [10:0]            sweep_store_address;

    wire                   input_idle;
    wire                   store_idle;
    wire                   map_idle;
    wire                   cfar_idle;
    wire                   report_idle;

    wire                   store_enable;
    wire                   store_write;
    wire [10:0]            store_address;
    wire [63:0]            store_write_data;
    wire [63:0]            store_write_mask;
    wire [63:0]            store_macro_data;

    wire [3:0]             map_enable;
    wire                   map_write;
    wire [10:0]            map_address;
    wire [63:0]            map_write_data;
    wire [63:0]            map_write_mask;
    wire [63:0]            map_read_data0;
    wire [63:0]            map_read_data1;
    wire [63:0]            map_read_data2;
    wire [63:0]            map_read_data3;

    // ------------------------------------------------------------
    // Units
    // ------------------------------------------------------------
    mtd_part_input #(
        .WINDOW_SIDE (WINDOW_SIDE),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .seg_valid      (seg_valid),
        .seg_kind       (seg_kind),
        .seg_range      (seg_range),
        .seg_void       (seg_void),
        .seg_i          (seg_i),
        .seg_q          (seg_q),
        .seg_pulse      (seg_pulse),
        .seg_azimuth    (seg_azimuth),
        .seg_fresh      (seg_fresh),
        .cfg_index      (cfg_index),
        .participating  (participating),
        .pulse_open     (pulse_open),
        .pulse_number   (pulse_number),
        .lane_ready     (lane_ready),
        .store_ready    (pulse_write_ready),
        .header_take    (header_take),
        .header_end     (header_end),
        .header_pulse   (header_pulse),
        .header_azimuth (header_azimuth),
        .header_fresh   (header_fresh),
        .lane_start     (lane_start),
        .lane_sample    (lane_sample),
        .lane_range     (lane_range),
        .lane_index     (lane_index),
        .lane_void      (lane_void),
        .store_write    (pulse_write),
        .store_address  (pulse_write_address),
        .store_data     (pulse_write_data),
        .store_mask     (pulse_write_mask),
        .input_idle     (input_idle)
    );

    mtd_part_ctrl u_ctrl (
        .clk                 (clk),
        .rst_n               (rst_n),
        .cfg_map_on          (cfg_map_on),
        .cfg_map_off         (cfg_map_off),
        .cfg_learn_scans     (cfg_learn_scans),
        .cfg_cfar_scale      (cfg_cfar_scale),
        .cfg_cfar_floor      (cfg_cfar_floor),
        .header_take         (header_take),
        .header_end          (header_end),
        .header_pulse        (header_pulse),
        .header_azimuth      (header_azimuth),
        .header_fresh        (header_fresh),
        .lane_start          (lane_start),
        .input_idle          (input_idle),
        .store_idle          (store_idle),
        .map_idle            (map_idle),
        .cfar_idle           (cfar_idle),
        .report_idle         (report_idle),
        .participating       (participating),
        .pulse_open          (pulse_open),
        .pulse_number        (pulse_number),
        .window_clear        (window_clear),
        .proc_azimuth        (proc_azimuth),
        .proc_fresh          (proc_fresh),
        .proc_map_on         (proc_map_on),
        .proc_map_off        (proc_map_off),
        .proc_learning       (proc_learning),
        .proc_cfar_scale     (proc_cfar_scale),
        .proc_cfar_floor     (proc_cfar_floor),
        .marker_push         (marker_push),
        .marker_azimuth      (marker_azimuth),
        .sweep_active        (sweep_active),
        .sweep_count         (sweep_count),
        .sweep_store         (sweep_store),
        .sweep_store_address (sweep_store_address),
        .pipeline_busy       (pipeline_busy),
        .sts_idle            (sts_idle),
        .sts_ready           (sts_ready),
        .sts_learning        (sts_learning)
    );

    mtd_store u_store_port (
        .clk                 (clk),
        .rst_n               (rst_n),
        .sweep_store         (sweep_store),
        .sweep_store_address (sweep_store_address),
        .lane_read           (lane_read),
        .lane_read_address   (lane_read_address),
        .delay_write_request (delay_write_request),
        .delay_write_address (delay_write_address),
        .delay_write_data    (delay_write_data),
        .delay_write_grant   (delay_write_grant),
        .pulse_write         (pulse_write),
        .pulse_write_address (pulse_write_address),
        .pulse_write_data    (pulse_write_data),
        .pulse_write_mask    (pulse_write_mask),
        .pulse_write_ready   (pulse_write_ready),
        .sram_enable         (store_enable),
        .sram_write          (store_write),
        .sram_address        (store_address),
        .sram_write_data     (store_write_data),
        .sram_write_mask     (store_write_mask),
        .sram_read_data      (store_macro_data),
        .read_data           (store_read_data),
        .store_idle          (store_idle)
    );

    mtd_doppler #(
        .WINDOW_SIDE (WINDOW_SIDE),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_doppler (
        .clk                (clk),
        .rst_n              (rst_n),
        .lane_start         (lane_start),
        .lane_sample        (lane_sample),
        .lane_range         (lane_range),
        .lane_index         (lane_index),
        .lane_void          (lane_void),
        .lane_ready         (lane_ready),
        .lane_read          (lane_read),
        .lane_read_address  (lane_read_address),
        .read_data          (store_read_data),
        .delay_load         (delay_load),
        .delay_load_word    (delay_load_word),
        .delay_load_present (delay_load_present),
        .mag_valid          (mag_valid),
        .mag_filter         (mag_filter),
        .mag_value          (mag_value),
        .mag_range          (mag_range),
        .mag_index          (mag_index),
        .mag_void           (mag_void)
    );

    mtd_cfar #(
        .WINDOW_SIDE (WINDOW_SIDE),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_cfar (
        .clk                 (clk),
        .rst_n               (rst_n),
        .window_clear        (window_clear),
        .proc_fresh          (proc_fresh),
        .proc_cfar_scale     (proc_cfar_scale),
        .proc_cfar_floor     (proc_cfar_floor),
        .mag_valid           (mag_valid),
        .mag_filter          (mag_filter),
        .mag_value           (mag_value),
        .mag_range           (mag_range),
        .mag_index           (mag_index),
        .mag_void            (mag_void),
        .read_data           (store_read_data[62:0]),
        .delay_load          (delay_load),
        .delay_load_word     (delay_load_word),
        .delay_load_present  (delay_load_present),
        .test_request        (test_request),
        .test_owned_index    (test_owned_index),
        .test_magnitude      (test_magnitude),
        .center_range        (center_range),
        .detect_valid        (cfar_detect_valid),
        .detect_filter       (cfar_detect_filter),
        .detect_magnitude    (cfar_detect_magnitude),
        .delay_write_request (delay_write_request),
        .delay_write_address (delay_write_address),
        .delay_write_data    (delay_write_data),
        .delay_write_grant   (delay_write_grant),
        .cfar_idle           (cfar_idle)
    );

    mtd_clutter_map u_clutter_map (
        .clk               (clk),
        .rst_n             (rst_n),
        .sweep_active      (sweep_active),
        .sweep_count       (sweep_count),
        .test_request      (test_request),
        .test_owned_index  (test_owned_index),
        .test_magnitude    (test_magnitude),
        .proc_azimuth_cell (proc_azimuth[11:4]),
        .proc_map_on       (proc_map_on),
        .proc_map_off      (proc_map_off),
        .proc_learning     (proc_learning),
        .map_enable        (map_enable),
        .map_write         (map_write),
        .map_address       (map_address),
        .map_write_data    (map_write_data),
        .map_write_mask    (map_write_mask),
        .map_read_data0    (map_read_data0),
        .map_read_data1    (map_read_data1),
        .map_read_data2    (map_read_data2),
        .map_read_data3    (map_read_data3),
        .detect_valid      (map_detect_valid),
        .detect_magnitude  (map_detect_magnitude),
        .map_idle          (map_idle)
    );

    mtd_report u_report (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .map_detect_valid      (map_detect_valid),
        .map_detect_magnitude  (map_detect_magnitude),
        .cfar_detect_valid     (cfar_detect_valid),
        .cfar_detect_filter    (cfar_detect_filter),
        .cfar_detect_magnitude (cfar_detect_magnitude),
        .center_range          (center_range),
        .proc_azimuth          (proc_azimuth),
        .marker_push           (marker_push),
        .marker_azimuth        (marker_azimuth),
        .pipeline_busy         (pipeline_busy),
        .rpt_stop              (rpt_stop),
        .rpt_valid             (rpt_valid),
        .rpt_data              (rpt_data),
        .sts_dropped           (sts_dropped),
        .report_idle           (report_idle)
    );

    // ------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------
    mtd_sram u_store (
        .clk        (clk),
        .enable     (store_enable),
        .write      (store_write),
        .address    (store_address),
        .write_data (store_write_data),
        .write_mask (store_write_mask),
        .read_data  (store_macro_data)
    );

    mtd_sram u_map0 (
        .clk        (clk),
        .enable     (map_enable[0]),
        .write      (map_write),
        .address    (map_address),
        .write_data (map_write_data),
        .write_mask (map_write_mask),
        .read_data  (map_read_data0)
    );

    mtd_sram u_map1 (
        .clk        (clk),
        .enable     (map_enable[1]),
        .write      (map_write),
        .address    (map_address),
        .write_data (map_write_data),
        .write_mask (map_write_mask),
        .read_data  (map_read_data1)
    );

    mtd_sram u_map2 (
        .clk        (clk),
        .enable     (map_enable[2]),
        .write      (map_write),
        .address    (map_address),
        .write_data (map_write_data),
        .write_mask (map_write_mask),
        .read_data  (map_read_data2)
    );

    mtd_sram u_map3 (
        .clk        (clk),
        .enable     (map_enable[3]),
        .write      (map_write),
        .address    (map_address),
        .write_data (map_write_data),
        .write_mask (map_write_mask),
        .read_data  (map_read_data3)
    );

endmodule
