// ============================================================
// mtd_top.v : always-on top with four detector partitions
// ============================================================

module mtd_top #(
    parameter WINDOW_SIDE = 12
) (
    // core clock and reset
    input  wire        clk,
    input  wire        rst_n,

    // samples
    input  wire        smp_lo_valid,
    input  wire [15:0] smp_lo_i,
    input  wire [15:0] smp_lo_q,
    input  wire        smp_hi_valid,
    input  wire [15:0] smp_hi_i,
    input  wire [15:0] smp_hi_q,
    input  wire        smp_pulse,
    input  wire [11:0] smp_azimuth,

    // reports
    output wire        rpt_valid,
    output wire [47:0] rpt_data,
    input  wire        rpt_ready,

    // configuration ring
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in,
    input  wire        ring_en,
    input  wire        ring_load,
    output wire        ring_out,

    // test
    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [43:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [43:0] scan_out,

    // domain control
    input  wire        pwr_mtd_ok
);

    // ------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------

    wire core_clk;
    wire ring_clock;
    wire core_rst_n;
    wire ring_rst_sync_n;
    wire ring_core_rst_n;

    mtd_clock_mux u_clk_mux (
        .clk_func  (clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    mtd_clock_mux u_ring_clk_mux (
        .clk_func  (ring_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (ring_clock)
    );

    mtd_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    mtd_reset_sync u_ring_reset (
        .clk       (ring_clock),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_sync_n)
    );

    // core reset as seen by the ring domain
    mtd_reset_sync u_ring_core_reset (
        .clk       (ring_clock),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_core_rst_n)
    );

    // ------------------------------------------------------------
    // Sample path
    // ------------------------------------------------------------

    wire        in_pulse;
    wire [11:0] in_azimuth;
    wire        in_lo_valid;
    wire [15:0] in_lo_i;
    wire [15:0] in_lo_q;
    wire        in_hi_valid;
    wire [15:0] in_hi_i;
    wire [15:0] in_hi_q;

    mtd_input u_input (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .smp_lo_valid (smp_lo_valid),
        .smp_lo_i     (smp_lo_i),
        .smp_lo_q     (smp_lo_q),
        .smp_hi_valid (smp_hi_valid),
        .smp_hi_i     (smp_hi_i),
        .smp_hi_q     (smp_hi_q),
        .smp_pulse    (smp_pulse),
        .smp_azimuth  (smp_azimuth),
        .pulse        (in_pulse),
        .azimuth      (in_azimuth),
        .lo_valid     (in_lo_valid),
        .lo_i         (in_lo_i),
        .lo_q         (in_lo_q),
        .hi_valid     (in_hi_valid),
        .hi_i         (in_hi_i),
        .hi_q         (in_hi_q)
    );

    // active settings
    wire [9:0]   set_range_first;
    wire [9:0]   set_range_last;
    wire [7:0]   set_az_first;
    wire [7:0]   set_az_last;
    wire [31:0]  set_blank_mask;
    wire [5:0]   set_map_on;
    wire [5:0]   set_map_off;
    wire [3:0]   set_learn_scans;
    wire [7:0]   set_cfar_scale;
    wire [15:0]  set_cfar_floor;
    wire [319:0] set_switch_range;
    wire         extent_changed;
    wire         cpi_load;

    wire        cell_load;
    wire        cell_void;
    wire [9:0]  cell_range;
    wire [4:0]  cell_sector;
    wire [15:0] select_i;
    wire [15:0] select_q;

    // segment events, one set per stage
    wire        ev_valid [0:4];
    wire [1:0]  ev_kind [0:4];
    wire [9:0]  ev_range [0:4];
    wire        ev_void [0:4];
    wire [15:0] ev_i [0:4];
    wire [15:0] ev_q [0:4];
    wire [2:0]  ev_pulse [0:4];
    wire [11:0] ev_azimuth [0:4];
    wire        ev_fresh [0:4];

    wire rate_error;
    wire beam_error;
    wire pulse_abort;
    wire error_clear;
    wire [2:0] error_restore;

    wire       report_taken;
    wire       skip_flag;

    mtd_timing #(
        .WINDOW_SIDE (WINDOW_SIDE)
    ) u_timing (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .pulse          (in_pulse),
        .azimuth        (in_azimuth),
        .lo_valid       (in_lo_valid),
        .hi_valid       (in_hi_valid),
        .range_first    (set_range_first),
        .range_last     (set_range_last),
        .az_first       (set_az_first),
        .az_last        (set_az_last),
        .blank_mask     (set_blank_mask),
        .extent_changed (extent_changed),
        .cpi_load       (cpi_load),
        .report_taken   (report_taken),
        .skip_flag      (skip_flag),
        .cell_load      (cell_load),
        .cell_void      (cell_void),
        .cell_range     (cell_range),
        .sector         (cell_sector),
        .select_i       (select_i),
        .select_q       (select_q),
        .event_valid    (ev_valid[0]),
        .event_kind     (ev_kind[0]),
        .event_range    (ev_range[0]),
        .event_void     (ev_void[0]),
        .event_i        (ev_i[0]),
        .event_q        (ev_q[0]),
        .event_pulse    (ev_pulse[0]),
        .event_azimuth  (ev_azimuth[0]),
        .event_fresh    (ev_fresh[0]),
        .error_clear    (error_clear),
        .error_restore  (error_restore),
        .rate_error     (rate_error),
        .beam_error     (beam_error),
        .pulse_abort    (pulse_abort)
    );

    mtd_beam_select u_beam_select (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .cell_load    (cell_load),
        .cell_void    (cell_void),
        .cell_range   (cell_range),
        .sector       (cell_sector),
        .switch_range (set_switch_range),
        .lo_valid     (in_lo_valid),
        .lo_i         (in_lo_i),
        .lo_q         (in_lo_q),
        .hi_valid     (in_hi_valid),
        .hi_i         (in_hi_i),
        .hi_q         (in_hi_q),
        .select_i     (select_i),
        .select_q     (select_q)
    );

    // ------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------

    wire         load_req;
    wire         load_ack;
    wire [427:0] holding;
    wire [44:0]  status_live;
    wire [44:0]  status;
    wire         snapshot_taken;

    mtd_ring u_ring (
        .clk         (ring_clock),
        .rst_n       (ring_rst_sync_n),
        .core_rst_n  (ring_core_rst_n),
        .test_enable (scan_en),
        .ring_in     (ring_in),
        .ring_en     (ring_en),
        .ring_load   (ring_load),
        .ring_out    (ring_out),
        .req         (load_req),
        .ack         (load_ack),
        .holding     (holding),
        .status      ({5'd0, status}),
        .snapshot_taken (snapshot_taken)
    );

    mtd_config u_config (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .req            (load_req),
        .ack            (load_ack),
        .holding        (holding),
        .status_live    (status_live),
        .status         (status),
        .snapshot_taken (snapshot_taken),
        .error_clear    (error_clear),
        .error_restore  (error_restore),
        .cpi_load       (cpi_load),
        .extent_changed (extent_changed),
        .range_first    (set_range_first),
        .range_last     (set_range_last),
        .az_first       (set_az_first),
        .az_last        (set_az_last),
        .blank_mask     (set_blank_mask),
        .map_on         (set_map_on),
        .map_off        (set_map_off),
        .learn_scans    (set_learn_scans),
        .cfar_scale     (set_cfar_scale),
        .cfar_floor     (set_cfar_floor),
        .switch_range   (set_switch_range)
    );

    // ------------------------------------------------------------
    // Power control
    // ------------------------------------------------------------

    wire       power_good;
    wire       clamp_close;
    wire       isolated;
    wire       force_low;
    wire       part_rst_n;
    wire       part_live;
    wire [3:0] part_idle;
    wire [3:0] part_event;
    wire [3:0] clock_enable;
    wire [3:0] isolation_enable;
    wire [3:0] part_clk;

    mtd_power_ctrl u_power (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .pwr_mtd_ok       (pwr_mtd_ok),
        .idle             (part_idle),
        .event_presented  (part_event),
        .power_good       (power_good),
        .clamp_close      (clamp_close),
        .isolated         (isolated),
        .force_low        (force_low),
        .part_rst_n       (part_rst_n),
        .live             (part_live),
        .clock_enable     (clock_enable),
        .isolation_enable (isolation_enable)
    );

    wire [3:0]  part_ready;
    wire [3:0]  part_learning;
    wire [7:0]  part_dropped [0:3];

    // While isolated, the partition fields read as clamped at once, also
    // from isolation registers whose gate has not yet taken the clamps.
    wire [7:0] status_open = {8{~isolated}};

    assign status_live = {
        pulse_abort,
        beam_error,
        rate_error,
        part_dropped[3] & status_open,
        part_dropped[2] & status_open,
        part_dropped[1] & status_open,
        part_dropped[0] & status_open,
        part_learning & status_open[3:0],
        power_good,
        isolated,
        part_ready & status_open[3:0]
    };

    // merge chain, one link per stage and the output register
    wire        link_valid [0:4];
    wire [47:0] link_data [0:4];
    wire        link_ready [0:4];

    assign link_valid[0] = 1'b0;
    assign link_data[0]  = 48'd0;

    assign scan_out[7:0] = 8'd0;

    // ------------------------------------------------------------
    // Partition 0
    // ------------------------------------------------------------

    wire [5:0]  cfg0_map_on;
    wire [5:0]  cfg0_map_off;
    wire [3:0]  cfg0_learn_scans;
    wire [7:0]  cfg0_cfar_scale;
    wire [15:0] cfg0_cfar_floor;
    wire        cpi_end0;
    wire        cpi_lost0;
    wire        stop0;

    mtd_segment #(
        .INDEX       (0),
        .WINDOW_SIDE (WINDOW_SIDE)
    ) u_segment0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .live            (part_live),
        .in_valid        (ev_valid[0]),
        .in_kind         (ev_kind[0]),
        .in_range        (ev_range[0]),
        .in_void         (ev_void[0]),
        .in_i            (ev_i[0]),
        .in_q            (ev_q[0]),
        .in_pulse        (ev_pulse[0]),
        .in_azimuth      (ev_azimuth[0]),
        .in_fresh        (ev_fresh[0]),
        .map_on          (set_map_on),
        .map_off         (set_map_off),
        .learn_scans     (set_learn_scans),
        .cfar_scale      (set_cfar_scale),
        .cfar_floor      (set_cfar_floor),
        .out_valid       (ev_valid[1]),
        .out_kind        (ev_kind[1]),
        .out_range       (ev_range[1]),
        .out_void        (ev_void[1]),
        .out_i           (ev_i[1]),
        .out_q           (ev_q[1]),
        .out_pulse       (ev_pulse[1]),
        .out_azimuth     (ev_azimuth[1]),
        .out_fresh       (ev_fresh[1]),
        .seg_valid       (part_event[0]),
        .cfg_map_on      (cfg0_map_on),
        .cfg_map_off     (cfg0_map_off),
        .cfg_learn_scans (cfg0_learn_scans),
        .cfg_cfar_scale  (cfg0_cfar_scale),
        .cfg_cfar_floor  (cfg0_cfar_floor),
        .cpi_end         (cpi_end0),
        .cpi_lost        (cpi_lost0)
    );

    wire        part0_seg_valid;
    wire [1:0]  part0_seg_kind;
    wire [9:0]  part0_seg_range;
    wire        part0_seg_void;
    wire [15:0] part0_seg_i;
    wire [15:0] part0_seg_q;
    wire [2:0]  part0_seg_pulse;
    wire [11:0] part0_seg_azimuth;
    wire        part0_seg_fresh;
    wire [5:0]  part0_cfg_map_on;
    wire [5:0]  part0_cfg_map_off;
    wire [3:0]  part0_cfg_learn_scans;
    wire [7:0]  part0_cfg_cfar_scale;
    wire [15:0] part0_cfg_cfar_floor;
    wire        part0_rpt_stop;
    wire        part0_scan_en;
    wire [8:0]  part0_scan_in;

    // lockup latches ahead of the partition's chain heads
    wire [8:0]  part0_scan_held;

    mtd_scan_lockup #(
        .WIDTH (9)
    ) u_lockup0 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .test_enable (scan_en),
        .scan_in     (scan_in[16:8]),
        .scan_out    (part0_scan_held)
    );

    mtd_isolation_force u_force0 (
        .force_low            (force_low),
        .seg_valid            (part_event[0]),
        .seg_kind             (ev_kind[1]),
        .seg_range            (ev_range[1]),
        .seg_void             (ev_void[1]),
        .seg_i                (ev_i[1]),
        .seg_q                (ev_q[1]),
        .seg_pulse            (ev_pulse[1]),
        .seg_azimuth          (ev_azimuth[1]),
        .seg_fresh            (ev_fresh[1]),
        .cfg_map_on           (cfg0_map_on),
        .cfg_map_off          (cfg0_map_off),
        .cfg_learn_scans      (cfg0_learn_scans),
        .cfg_cfar_scale       (cfg0_cfar_scale),
        .cfg_cfar_floor       (cfg0_cfar_floor),
        .rpt_stop             (stop0),
        .scan_en              (scan_en),
        .scan_in              (part0_scan_held),
        .part_seg_valid       (part0_seg_valid),
        .part_seg_kind        (part0_seg_kind),
        .part_seg_range       (part0_seg_range),
        .part_seg_void        (part0_seg_void),
        .part_seg_i           (part0_seg_i),
        .part_seg_q           (part0_seg_q),
        .part_seg_pulse       (part0_seg_pulse),
        .part_seg_azimuth     (part0_seg_azimuth),
        .part_seg_fresh       (part0_seg_fresh),
        .part_cfg_map_on      (part0_cfg_map_on),
        .part_cfg_map_off     (part0_cfg_map_off),
        .part_cfg_learn_scans (part0_cfg_learn_scans),
        .part_cfg_cfar_scale  (part0_cfg_cfar_scale),
        .part_cfg_cfar_floor  (part0_cfg_cfar_floor),
        .part_rpt_stop        (part0_rpt_stop),
        .part_scan_en         (part0_scan_en),
        .part_scan_in         (part0_scan_in)
    );

    mtd_clock_gate u_gate0 (
        .clk         (core_clk),
        .enable      (clock_enable[0]),
        .test_enable (scan_en),
        .clk_gated   (part_clk[0])
    );

    wire        part0_rpt_valid;
    wire [47:0] part0_rpt_data;
    wire        part0_sts_idle;
    wire        part0_sts_ready;
    wire        part0_sts_learning;
    wire [7:0]  part0_sts_dropped;
    wire [8:0]  part0_scan_out;

    mtd_part u_part0 (
        .clk             (part_clk[0]),
        .rst_n           (part_rst_n),
        .test_mode       (test_mode),
        .scan_en         (part0_scan_en),
        .scan_in         (part0_scan_in),
        .scan_out        (part0_scan_out),
        .seg_valid       (part0_seg_valid),
        .seg_kind        (part0_seg_kind),
        .seg_range       (part0_seg_range),
        .seg_void        (part0_seg_void),
        .seg_i           (part0_seg_i),
        .seg_q           (part0_seg_q),
        .seg_pulse       (part0_seg_pulse),
        .seg_azimuth     (part0_seg_azimuth),
        .seg_fresh       (part0_seg_fresh),
        .cfg_index       (2'd0),
        .cfg_map_on      (part0_cfg_map_on),
        .cfg_map_off     (part0_cfg_map_off),
        .cfg_learn_scans (part0_cfg_learn_scans),
        .cfg_cfar_scale  (part0_cfg_cfar_scale),
        .cfg_cfar_floor  (part0_cfg_cfar_floor),
        .rpt_valid       (part0_rpt_valid),
        .rpt_data        (part0_rpt_data),
        .rpt_stop        (part0_rpt_stop),
        .sts_idle        (part0_sts_idle),
        .sts_ready       (part0_sts_ready),
        .sts_learning    (part0_sts_learning),
        .sts_dropped     (part0_sts_dropped)
    );

    wire        report0_valid;
    wire [47:0] report0_data;

    mtd_clamp u_clamp0 (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .clamp_close      (clamp_close),
        .flush            (~power_good),
        .test_mode        (test_mode),
        .test_enable      (scan_en),
        .isolation_enable (isolation_enable[0]),
        .rpt_valid        (part0_rpt_valid),
        .rpt_data         (part0_rpt_data),
        .sts_idle         (part0_sts_idle),
        .sts_ready        (part0_sts_ready),
        .sts_learning     (part0_sts_learning),
        .sts_dropped      (part0_sts_dropped),
        .scan_out         (part0_scan_out),
        .report_valid     (report0_valid),
        .report_data      (report0_data),
        .idle             (part_idle[0]),
        .ready            (part_ready[0]),
        .learning         (part_learning[0]),
        .dropped          (part_dropped[0]),
        .scan_out_gated   (scan_out[16:8])
    );

    mtd_merge #(
        .INDEX (0)
    ) u_merge0 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .flush       (~power_good),
        .live        (part_live),
        .cpi_end     (cpi_end0),
        .cpi_lost    (cpi_lost0),
        .local_valid (report0_valid),
        .local_data  (report0_data),
        .rpt_stop    (stop0),
        .west_valid  (link_valid[0]),
        .west_data   (link_data[0]),
        .west_ready  (link_ready[0]),
        .east_valid  (link_valid[1]),
        .east_data   (link_data[1]),
        .east_ready  (link_ready[1])
    );

    // ------------------------------------------------------------
    // Partition 1
    // ------------------------------------------------------------

    wire [5:0]  cfg1_map_on;
    wire [5:0]  cfg1_map_off;
    wire [3:0]  cfg1_learn_scans;
    wire [7:0]  cfg1_cfar_scale;
    wire [15:0] cfg1_cfar_floor;
    wire        cpi_end1;
    wire        cpi_lost1;
    wire        stop1;

    mtd_segment #(
        .INDEX       (1),
        .WINDOW_SIDE (WINDOW_SIDE)
    ) u_segment1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .live            (part_live),
        .in_valid        (ev_valid[1]),
        .in_kind         (ev_kind[1]),
        .in_range        (ev_range[1]),
        .in_void         (ev_void[1]),
        .in_i            (ev_i[1]),
        .in_q            (ev_q[1]),
        .in_pulse        (ev_pulse[1]),
        .in_azimuth      (ev_azimuth[1]),
        .in_fresh        (ev_fresh[1]),
        .map_on          (set_map_on),
        .map_off         (set_map_off),
        .learn_scans     (set_learn_scans),
        .cfar_scale      (set_cfar_scale),
        .cfar_floor      (set_cfar_floor),
        .out_valid       (ev_valid[2]),
        .out_kind        (ev_kind[2]),
        .out_range       (ev_range[2]),
        .out_void        (ev_void[2]),
        .out_i           (ev_i[2]),
        .out_q           (ev_q[2]),
        .out_pulse       (ev_pulse[2]),
        .out_azimuth     (ev_azimuth[2]),
        .out_fresh       (ev_fresh[2]),
        .seg_valid       (part_event[1]),
        .cfg_map_on      (cfg1_map_on),
        .cfg_map_off     (cfg1_map_off),
        .cfg_learn_scans (cfg1_learn_scans),
        .cfg_cfar_scale  (cfg1_cfar_scale),
        .cfg_cfar_floor  (cfg1_cfar_floor),
        .cpi_end         (cpi_end1),
        .cpi_lost        (cpi_lost1)
    );

    wire        part1_seg_valid;
    wire [1:0]  part1_seg_kind;
    wire [9:0]  part1_seg_range;
    wire        part1_seg_void;
    wire [15:0] part1_seg_i;
    wire [15:0] part1_seg_q;
    wire [2:0]  part1_seg_pulse;
    wire [11:0] part1_seg_azimuth;
    wire        part1_seg_fresh;
    wire [5:0]  part1_cfg_map_on;
    wire [5:0]  part1_cfg_map_off;
    wire [3:0]  part1_cfg_learn_scans;
    wire [7:0]  part1_cfg_cfar_scale;
    wire [15:0] part1_cfg_cfar_floor;
    wire        part1_rpt_stop;
    wire        part1_scan_en;
    wire [8:0]  part1_scan_in;

    // lockup latches ahead of the partition's chain heads
    wire [8:0]  part1_scan_held;

    mtd_scan_lockup #(
        .WIDTH (9)
    ) u_lockup1 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .test_enable (scan_en),
        .scan_in     (scan_in[25:17]),
        .scan_out    (part1_scan_held)
    );

    mtd_isolation_force u_force1 (
        .force_low            (force_low),
        .seg_valid            (part_event[1]),
        .seg_kind             (ev_kind[2]),
        .seg_range            (ev_range[2]),
        .seg_void             (ev_void[2]),
        .seg_i                (ev_i[2]),
        .seg_q                (ev_q[2]),
        .seg_pulse            (ev_pulse[2]),
        .seg_azimuth          (ev_azimuth[2]),
        .seg_fresh            (ev_fresh[2]),
        .cfg_map_on           (cfg1_map_on),
        .cfg_map_off          (cfg1_map_off),
        .cfg_learn_scans      (cfg1_learn_scans),
        .cfg_cfar_scale       (cfg1_cfar_scale),
        .cfg_cfar_floor       (cfg1_cfar_floor),
        .rpt_stop             (stop1),
        .scan_en              (scan_en),
        .scan_in              (part1_scan_held),
        .part_seg_valid       (part1_seg_valid),
        .part_seg_kind        (part1_seg_kind),
        .part_seg_range       (part1_seg_range),
        .part_seg_void        (part1_seg_void),
        .part_seg_i           (part1_seg_i),
        .part_seg_q           (part1_seg_q),
        .part_seg_pulse       (part1_seg_pulse),
        .part_seg_azimuth     (part1_seg_azimuth),
        .part_seg_fresh       (part1_seg_fresh),
        .part_cfg_map_on      (part1_cfg_map_on),
        .part_cfg_map_off     (part1_cfg_map_off),
        .part_cfg_learn_scans (part1_cfg_learn_scans),
        .part_cfg_cfar_scale  (part1_cfg_cfar_scale),
        .part_cfg_cfar_floor  (part1_cfg_cfar_floor),
        .part_rpt_stop        (part1_rpt_stop),
        .part_scan_en         (part1_scan_en),
        .part_scan_in         (part1_scan_in)
    );

    mtd_clock_gate u_gate1 (
        .clk         (core_clk),
        .enable      (clock_enable[1]),
        .test_enable (scan_en),
        .clk_gated   (part_clk[1])
    );

    wire        part1_rpt_valid;
    wire [47:0] part1_rpt_data;
    wire        part1_sts_idle;
    wire        part1_sts_ready;
    wire        part1_sts_learning;
    wire [7:0]  part1_sts_dropped;
    wire [8:0]  part1_scan_out;

    mtd_part u_part1 (
        .clk             (part_clk[1]),
        .rst_n           (part_rst_n),
        .test_mode       (test_mode),
        .scan_en         (part1_scan_en),
        .scan_in         (part1_scan_in),
        .scan_out        (part1_scan_out),
        .seg_valid       (part1_seg_valid),
        .seg_kind        (part1_seg_kind),
        .seg_range       (part1_seg_range),
        .seg_void        (part1_seg_void),
        .seg_i           (part1_seg_i),
        .seg_q           (part1_seg_q),
        .seg_pulse       (part1_seg_pulse),
        .seg_azimuth     (part1_seg_azimuth),
        .seg_fresh       (part1_seg_fresh),
        .cfg_index       (2'd1),
        .cfg_map_on      (part1_cfg_map_on),
        .cfg_map_off     (part1_cfg_map_off),
        .cfg_learn_scans (part1_cfg_learn_scans),
        .cfg_cfar_scale  (part1_cfg_cfar_scale),
        .cfg_cfar_floor  (part1_cfg_cfar_floor),
        .rpt_valid       (part1_rpt_valid),
        .rpt_data        (part1_rpt_data),
        .rpt_stop        (part1_rpt_stop),
        .sts_idle        (part1_sts_idle),
        .sts_ready       (part1_sts_ready),
        .sts_learning    (part1_sts_learning),
        .sts_dropped     (part1_sts_dropped)
    );

    wire        report1_valid;
    wire [47:0] report1_data;

    mtd_clamp u_clamp1 (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .clamp_close      (clamp_close),
        .flush            (~power_good),
        .test_mode        (test_mode),
        .test_enable      (scan_en),
        .isolation_enable (isolation_enable[1]),
        .rpt_valid        (part1_rpt_valid),
        .rpt_data         (part1_rpt_data),
        .sts_idle         (part1_sts_idle),
        .sts_ready        (part1_sts_ready),
        .sts_learning     (part1_sts_learning),
        .sts_dropped      (part1_sts_dropped),
        .scan_out         (part1_scan_out),
        .report_valid     (report1_valid),
        .report_data      (report1_data),
        .idle             (part_idle[1]),
        .ready            (part_ready[1]),
        .learning         (part_learning[1]),
        .dropped          (part_dropped[1]),
        .scan_out_gated   (scan_out[25:17])
    );

    mtd_merge #(
        .INDEX (1)
    ) u_merge1 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .flush       (~power_good),
        .live        (part_live),
        .cpi_end     (cpi_end1),
        .cpi_lost    (cpi_lost1),
        .local_valid (report1_valid),
        .local_data  (report1_data),
        .rpt_stop    (stop1),
        .west_valid  (link_valid[1]),
        .west_data   (link_data[1]),
        .west_ready  (link_ready[1]),
        .east_valid  (link_valid[2]),
        .east_data   (link_data[2]),
        .east_ready  (link_ready[2])
    );

    // ------------------------------------------------------------
    // Partition 2
    // ------------------------------------------------------------

    wire [5:0]  cfg2_map_on;
    wire [5:0]  cfg2_map_off;
    wire [3:0]  cfg2_learn_scans;
    wire [7:0]  cfg2_cfar_scale;
    wire [15:0] cfg2_cfar_floor;
    wire        cpi_end2;
    wire        cpi_lost2;
    wire        stop2;

    mtd_segment #(
        .INDEX       (2),
        .WINDOW_SIDE (WINDOW_SIDE)
    ) u_segment2 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .live            (part_live),
        .in_valid        (ev_valid[2]),
        .in_kind         (ev_kind[2]),
        .in_range        (ev_range[2]),
        .in_void         (ev_void[2]),
        .in_i            (ev_i[2]),
        .in_q            (ev_q[2]),
        .in_pulse        (ev_pulse[2]),
        .in_azimuth      (ev_azimuth[2]),
        .in_fresh        (ev_fresh[2]),
        .map_on          (set_map_on),
        .map_off         (set_map_off),
        .learn_scans     (set_learn_scans),
        .cfar_scale      (set_cfar_scale),
        .cfar_floor      (set_cfar_floor),
        .out_valid       (ev_valid[3]),
        .out_kind        (ev_kind[3]),
        .out_range       (ev_range[3]),
        .out_void        (ev_void[3]),
        .out_i           (ev_i[3]),
        .out_q           (ev_q[3]),
        .out_pulse       (ev_pulse[3]),
        .out_azimuth     (ev_azimuth[3]),
        .out_fresh       (ev_fresh[3]),
        .seg_valid       (part_event[2]),
        .cfg_map_on      (cfg2_map_on),
        .cfg_map_off     (cfg2_map_off),
        .cfg_learn_scans (cfg2_learn_scans),
        .cfg_cfar_scale  (cfg2_cfar_scale),
        .cfg_cfar_floor  (cfg2_cfar_floor),
        .cpi_end         (cpi_end2),
        .cpi_lost        (cpi_lost2)
    );

    wire        part2_seg_valid;
    wire [1:0]  part2_seg_kind;
    wire [9:0]  part2_seg_range;
    wire        part2_seg_void;
    wire [15:0] part2_seg_i;
    wire [15:0] part2_seg_q;
    wire [2:0]  part2_seg_pulse;
    wire [11:0] part2_seg_azimuth;
    wire        part2_seg_fresh;
    wire [5:0]  part2_cfg_map_on;
    wire [5:0]  part2_cfg_map_off;
    wire [3:0]  part2_cfg_learn_scans;
    wire [7:0]  part2_cfg_cfar_scale;
    wire [15:0] part2_cfg_cfar_floor;
    wire        part2_rpt_stop;
    wire        part2_scan_en;
    wire [8:0]  part2_scan_in;

    // lockup latches ahead of the partition's chain heads
    wire [8:0]  part2_scan_held;

    mtd_scan_lockup #(
        .WIDTH (9)
    ) u_lockup2 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .test_enable (scan_en),
        .scan_in     (scan_in[34:26]),
        .scan_out    (part2_scan_held)
    );

    mtd_isolation_force u_force2 (
        .force_low            (force_low),
        .seg_valid            (part_event[2]),
        .seg_kind             (ev_kind[3]),
        .seg_range            (ev_range[3]),
        .seg_void             (ev_void[3]),
        .seg_i                (ev_i[3]),
        .seg_q                (ev_q[3]),
        .seg_pulse            (ev_pulse[3]),
        .seg_azimuth          (ev_azimuth[3]),
        .seg_fresh            (ev_fresh[3]),
        .cfg_map_on           (cfg2_map_on),
        .cfg_map_off          (cfg2_map_off),
        .cfg_learn_scans      (cfg2_learn_scans),
        .cfg_cfar_scale       (cfg2_cfar_scale),
        .cfg_cfar_floor       (cfg2_cfar_floor),
        .rpt_stop             (stop2),
        .scan_en              (scan_en),
        .scan_in              (part2_scan_held),
        .part_seg_valid       (part2_seg_valid),
        .part_seg_kind        (part2_seg_kind),
        .part_seg_range       (part2_seg_range),
        .part_seg_void        (part2_seg_void),
        .part_seg_i           (part2_seg_i),
        .part_seg_q           (part2_seg_q),
        .part_seg_pulse       (part2_seg_pulse),
        .part_seg_azimuth     (part2_seg_azimuth),
        .part_seg_fresh       (part2_seg_fresh),
        .part_cfg_map_on      (part2_cfg_map_on),
        .part_cfg_map_off     (part2_cfg_map_off),
        .part_cfg_learn_scans (part2_cfg_learn_scans),
        .part_cfg_cfar_scale  (part2_cfg_cfar_scale),
        .part_cfg_cfar_floor  (part2_cfg_cfar_floor),
        .part_rpt_stop        (part2_rpt_stop),
        .part_scan_en         (part2_scan_en),
        .part_scan_in         (part2_scan_in)
    );

    mtd_clock_gate u_gate2 (
        .clk         (core_clk),
        .enable      (clock_enable[2]),
        .test_enable (scan_en),
        .clk_gated   (part_clk[2])
    );

    wire        part2_rpt_valid;
    wire [47:0] part2_rpt_data;
    wire        part2_sts_idle;
    wire        part2_sts_ready;
    wire        part2_sts_learning;
    wire [7:0]  part2_sts_dropped;
    wire [8:0]  part2_scan_out;

    mtd_part u_part2 (
        .clk             (part_clk[2]),
        .rst_n           (part_rst_n),
        .test_mode       (test_mode),
        .scan_en         (part2_scan_en),
        .scan_in         (part2_scan_in),
        .scan_out        (part2_scan_out),
        .seg_valid       (part2_seg_valid),
        .seg_kind        (part2_seg_kind),
        .seg_range       (part2_seg_range),
        .seg_void        (part2_seg_void),
        .seg_i           (part2_seg_i),
        .seg_q           (part2_seg_q),
        .seg_pulse       (part2_seg_pulse),
        .seg_azimuth     (part2_seg_azimuth),
        .seg_fresh       (part2_seg_fresh),
        .cfg_index       (2'd2),
        .cfg_map_on      (part2_cfg_map_on),
        .cfg_map_off     (part2_cfg_map_off),
        .cfg_learn_scans (part2_cfg_learn_scans),
        .cfg_cfar_scale  (part2_cfg_cfar_scale),
        .cfg_cfar_floor  (part2_cfg_cfar_floor),
        .rpt_valid       (part2_rpt_valid),
        .rpt_data        (part2_rpt_data),
        .rpt_stop        (part2_rpt_stop),
        .sts_idle        (part2_sts_idle),
        .sts_ready       (part2_sts_ready),
        .sts_learning    (part2_sts_learning),
        .sts_dropped     (part2_sts_dropped)
    );

    wire        report2_valid;
    wire [47:0] report2_data;

    mtd_clamp u_clamp2 (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .clamp_close      (clamp_close),
        .flush            (~power_good),
        .test_mode        (test_mode),
        .test_enable      (scan_en),
        .isolation_enable (isolation_enable[2]),
        .rpt_valid        (part2_rpt_valid),
        .rpt_data         (part2_rpt_data),
        .sts_idle         (part2_sts_idle),
        .sts_ready        (part2_sts_ready),
        .sts_learning     (part2_sts_learning),
        .sts_dropped      (part2_sts_dropped),
        .scan_out         (part2_scan_out),
        .report_valid     (report2_valid),
        .report_data      (report2_data),
        .idle             (part_idle[2]),
        .ready            (part_ready[2]),
        .learning         (part_learning[2]),
        .dropped          (part_dropped[2]),
        .scan_out_gated   (scan_out[34:26])
    );

    mtd_merge #(
        .INDEX (2)
    ) u_merge2 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .flush       (~power_good),
        .live        (part_live),
        .cpi_end     (cpi_end2),
        .cpi_lost    (cpi_lost2),
        .local_valid (report2_valid),
        .local_data  (report2_data),
        .rpt_stop    (stop2),
        .west_valid  (link_valid[2]),
        .west_data   (link_data[2]),
        .west_ready  (link_ready[2]),
        .east_valid  (link_valid[3]),
        .east_data   (link_data[3]),
        .east_ready  (link_ready[3])
    );

    // ------------------------------------------------------------
    // Partition 3
    // ------------------------------------------------------------

    wire [5:0]  cfg3_map_on;
    wire [5:0]  cfg3_map_off;
    wire [3:0]  cfg3_learn_scans;
    wire [7:0]  cfg3_cfar_scale;
    wire [15:0] cfg3_cfar_floor;
    wire        cpi_end3;
    wire        cpi_lost3;
    wire        stop3;

    mtd_segment #(
        .INDEX       (3),
        .WINDOW_SIDE (WINDOW_SIDE)
    ) u_segment3 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .live            (part_live),
        .in_valid        (ev_valid[3]),
        .in_kind         (ev_kind[3]),
        .in_range        (ev_range[3]),
        .in_void         (ev_void[3]),
        .in_i            (ev_i[3]),
        .in_q            (ev_q[3]),
        .in_pulse        (ev_pulse[3]),
        .in_azimuth      (ev_azimuth[3]),
        .in_fresh        (ev_fresh[3]),
        .map_on          (set_map_on),
        .map_off         (set_map_off),
        .learn_scans     (set_learn_scans),
        .cfar_scale      (set_cfar_scale),
        .cfar_floor      (set_cfar_floor),
        .out_valid       (ev_valid[4]),
        .out_kind        (ev_kind[4]),
        .out_range       (ev_range[4]),
        .out_void        (ev_void[4]),
        .out_i           (ev_i[4]),
        .out_q           (ev_q[4]),
        .out_pulse       (ev_pulse[4]),
        .out_azimuth     (ev_azimuth[4]),
        .out_fresh       (ev_fresh[4]),
        .seg_valid       (part_event[3]),
        .cfg_map_on      (cfg3_map_on),
        .cfg_map_off     (cfg3_map_off),
        .cfg_learn_scans (cfg3_learn_scans),
        .cfg_cfar_scale  (cfg3_cfar_scale),
        .cfg_cfar_floor  (cfg3_cfar_floor),
        .cpi_end         (cpi_end3),
        .cpi_lost        (cpi_lost3)
    );

    wire        part3_seg_valid;
    wire [1:0]  part3_seg_kind;
    wire [9:0]  part3_seg_range;
    wire        part3_seg_void;
    wire [15:0] part3_seg_i;
    wire [15:0] part3_seg_q;
    wire [2:0]  part3_seg_pulse;
    wire [11:0] part3_seg_azimuth;
    wire        part3_seg_fresh;
    wire [5:0]  part3_cfg_map_on;
    wire [5:0]  part3_cfg_map_off;
    wire [3:0]  part3_cfg_learn_scans;
    wire [7:0]  part3_cfg_cfar_scale;
    wire [15:0] part3_cfg_cfar_floor;
    wire        part3_rpt_stop;
    wire        part3_scan_en;
    wire [8:0]  part3_scan_in;

    // lockup latches ahead of the partition's chain heads
    wire [8:0]  part3_scan_held;

    mtd_scan_lockup #(
        .WIDTH (9)
    ) u_lockup3 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .test_enable (scan_en),
        .scan_in     (scan_in[43:35]),
        .scan_out    (part3_scan_held)
    );

    mtd_isolation_force u_force3 (
        .force_low            (force_low),
        .seg_valid            (part_event[3]),
        .seg_kind             (ev_kind[4]),
        .seg_range            (ev_range[4]),
        .seg_void             (ev_void[4]),
        .seg_i                (ev_i[4]),
        .seg_q                (ev_q[4]),
        .seg_pulse            (ev_pulse[4]),
        .seg_azimuth          (ev_azimuth[4]),
        .seg_fresh            (ev_fresh[4]),
        .cfg_map_on           (cfg3_map_on),
        .cfg_map_off          (cfg3_map_off),
        .cfg_learn_scans      (cfg3_learn_scans),
        .cfg_cfar_scale       (cfg3_cfar_scale),
        .cfg_cfar_floor       (cfg3_cfar_floor),
        .rpt_stop             (stop3),
        .scan_en              (scan_en),
        .scan_in              (part3_scan_held),
        .part_seg_valid       (part3_seg_valid),
        .part_seg_kind        (part3_seg_kind),
        .part_seg_range       (part3_seg_range),
        .part_seg_void        (part3_seg_void),
        .part_seg_i           (part3_seg_i),
        .part_seg_q           (part3_seg_q),
        .part_seg_pulse       (part3_seg_pulse),
        .part_seg_azimuth     (part3_seg_azimuth),
        .part_seg_fresh       (part3_seg_fresh),
        .part_cfg_map_on      (part3_cfg_map_on),
        .part_cfg_map_off     (part3_cfg_map_off),
        .part_cfg_learn_scans (part3_cfg_learn_scans),
        .part_cfg_cfar_scale  (part3_cfg_cfar_scale),
        .part_cfg_cfar_floor  (part3_cfg_cfar_floor),
        .part_rpt_stop        (part3_rpt_stop),
        .part_scan_en         (part3_scan_en),
        .part_scan_in         (part3_scan_in)
    );

    mtd_clock_gate u_gate3 (
        .clk         (core_clk),
        .enable      (clock_enable[3]),
        .test_enable (scan_en),
        .clk_gated   (part_clk[3])
    );

    wire        part3_rpt_valid;
    wire [47:0] part3_rpt_data;
    wire        part3_sts_idle;
    wire        part3_sts_ready;
    wire        part3_sts_learning;
    wire [7:0]  part3_sts_dropped;
    wire [8:0]  part3_scan_out;

    mtd_part u_part3 (
        .clk             (part_clk[3]),
        .rst_n           (part_rst_n),
        .test_mode       (test_mode),
        .scan_en         (part3_scan_en),
        .scan_in         (part3_scan_in),
        .scan_out        (part3_scan_out),
        .seg_valid       (part3_seg_valid),
        .seg_kind        (part3_seg_kind),
        .seg_range       (part3_seg_range),
        .seg_void        (part3_seg_void),
        .seg_i           (part3_seg_i),
        .seg_q           (part3_seg_q),
        .seg_pulse       (part3_seg_pulse),
        .seg_azimuth     (part3_seg_azimuth),
        .seg_fresh       (part3_seg_fresh),
        .cfg_index       (2'd3),
        .cfg_map_on      (part3_cfg_map_on),
        .cfg_map_off     (part3_cfg_map_off),
        .cfg_learn_scans (part3_cfg_learn_scans),
        .cfg_cfar_scale  (part3_cfg_cfar_scale),
        .cfg_cfar_floor  (part3_cfg_cfar_floor),
        .rpt_valid       (part3_rpt_valid),
        .rpt_data        (part3_rpt_data),
        .rpt_stop        (part3_rpt_stop),
        .sts_idle        (part3_sts_idle),
        .sts_ready       (part3_sts_ready),
        .sts_learning    (part3_sts_learning),
        .sts_dropped     (part3_sts_dropped)
    );

    wire        report3_valid;
    wire [47:0] report3_data;

    mtd_clamp u_clamp3 (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .clamp_close      (clamp_close),
        .flush            (~power_good),
        .test_mode        (test_mode),
        .test_enable      (scan_en),
        .isolation_enable (isolation_enable[3]),
        .rpt_valid        (part3_rpt_valid),
        .rpt_data         (part3_rpt_data),
        .sts_idle         (part3_sts_idle),
        .sts_ready        (part3_sts_ready),
        .sts_learning     (part3_sts_learning),
        .sts_dropped      (part3_sts_dropped),
        .scan_out         (part3_scan_out),
        .report_valid     (report3_valid),
        .report_data      (report3_data),
        .idle             (part_idle[3]),
        .ready            (part_ready[3]),
        .learning         (part_learning[3]),
        .dropped          (part_dropped[3]),
        .scan_out_gated   (scan_out[43:35])
    );

    mtd_merge #(
        .INDEX (3)
    ) u_merge3 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .flush       (~power_good),
        .live        (part_live),
        .cpi_end     (cpi_end3),
        .cpi_lost    (cpi_lost3),
        .local_valid (report3_valid),
        .local_data  (report3_data),
        .rpt_stop    (stop3),
        .west_valid  (link_valid[3]),
        .west_data   (link_data[3]),
        .west_ready  (link_ready[3]),
        .east_valid  (link_valid[4]),
        .east_data   (link_data[4]),
        .east_ready  (link_ready[4])
    );

    // ------------------------------------------------------------
    // Report port
    // ------------------------------------------------------------

    mtd_merge_output u_merge_output (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_enable  (scan_en),
        .in_valid     (link_valid[4]),
        .in_data      (link_data[4]),
        .in_ready     (link_ready[4]),
        .skip_flag    (skip_flag),
        .report_taken (report_taken),
        .rpt_valid    (rpt_valid),
        .rpt_data     (rpt_data),
        .rpt_ready    (rpt_ready)
    );

endmodule
