// ============================================================
// mtd_isolation_force.v : partition inputs held low when off
// ============================================================

module mtd_isolation_force (
    input  wire        force_low,

    // from the top
    input  wire        seg_valid,
    input  wire [1:0]  seg_kind,
    input  wire [9:0]  seg_range,
    input  wire        seg_void,
    input  wire [15:0] seg_i,
    input  wire [15:0] seg_q,
    input  wire [2:0]  seg_pulse,
    input  wire [11:0] seg_azimuth,
    input  wire        seg_fresh,
    input  wire [5:0]  cfg_map_on,
    input  wire [5:0]  cfg_map_off,
    input  wire [3:0]  cfg_learn_scans,
    input  wire [7:0]  cfg_cfar_scale,
    input  wire [15:0] cfg_cfar_floor,
    input  wire        rpt_stop,
    input  wire        scan_en,
    input  wire [8:0]  scan_in,

    // to the partition
    output wire        part_seg_valid,
    output wire [1:0]  part_seg_kind,
    output wire [9:0]  part_seg_range,
    output wire        part_seg_void,
    output wire [15:0] part_seg_i,
    output wire [15:0] part_seg_q,
    output wire [2:0]  part_seg_pulse,
    output wire [11:0] part_seg_azimuth,
    output wire        part_seg_fresh,
    output wire [5:0]  part_cfg_map_on,
    output wire [5:0]  part_cfg_map_off,
    output wire [3:0]  part_cfg_learn_scans,
    output wire [7:0]  part_cfg_cfar_scale,
    output wire [15:0] part_cfg_cfar_floor,
    output wire        part_rpt_stop,
    output wire        part_scan_en,
    output wire [8:0]  part_scan_in
);

    wire pass = ~force_low;

    assign part_seg_valid       = seg_valid & pass;
    assign part_seg_kind        = seg_kind & {2{pass}};
    assign part_seg_range       = seg_range & {10{pass}};
    assign part_seg_void        = seg_void & pass;
    assign part_seg_i           = seg_i & {16{pass}};
    assign part_seg_q           = seg_q & {16{pass}};
    assign part_seg_pulse       = seg_pulse & {3{pass}};
    assign part_seg_azimuth     = seg_azimuth & {12{pass}};
    assign part_seg_fresh       = seg_fresh & pass;
    assign part_cfg_map_on      = cfg_map_on & {6{pass}};
    assign part_cfg_map_off     = cfg_map_off & {6{pass}};
    assign part_cfg_learn_scans = cfg_learn_scans & {4{pass}};
    assign part_cfg_cfar_scale  = cfg_cfar_scale & {8{pass}};
    assign part_cfg_cfar_floor  = cfg_cfar_floor & {16{pass}};
    assign part_rpt_stop        = rpt_stop & pass;
    assign part_scan_en         = scan_en & pass;
    assign part_scan_in         = scan_in & {9{pass}};

endmodule
