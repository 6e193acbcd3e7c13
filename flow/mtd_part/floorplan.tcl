# ============================================================
# floorplan.tcl : partition outline, macros, rows and pins
# ============================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

set utilization_target 0.52
set repair_allowance   0.06
set macro_halo         10.0
set map_gap_min        41.0
set macro_stack_gap    2.0
set south_band_min     60.0
set north_band_min     60.0
set core_margin_x      4.80
set core_margin_y      7.56
set lane_patterns      {u_doppler.* u_doppler/*}
set map_patterns       {u_clutter_map.* u_clutter_map/*}
set top_channel        20.0
set stripe_target      100.0

# Scan twins, as used by the scan step; their extra width is counted
# into the outline because the swap comes after the floorplan.
set scan_pairs {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ------------------------------------------------------------
# Measured cell area
# ------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width  [expr {double([$site getWidth]) / $units}]
set row_height  [expr {double([$site getHeight]) / $units}]
set macro       [[ord::get_db] findMaster $sram_master]
set macro_width  [expr {double([$macro getWidth]) / $units}]
set macro_height [expr {double([$macro getHeight]) / $units}]

set scan_growth 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_pairs $name]} {
    set twin [[ord::get_db] findMaster [dict get $scan_pairs $name]]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [[$inst getMaster] getWidth]) * [$twin getHeight] / ($units * $units)}]
  }
}

set synth_area    [std_cell_area]
set expected_area [expr {$synth_area * (1.0 + $repair_allowance) + $scan_growth}]
set growth        [expr {$expected_area / $synth_area}]

set lane_area [expr {[std_cell_area $lane_patterns] * $growth}]
set map_area  [expr {[std_cell_area $map_patterns] * $growth}]

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Two macro columns at the west and east core edges, on the site grid.
# The Doppler lane sets the least width of the datapath block beside
# u_store; below that the column gap between the maps sets it. The
# CFAR fills the rest of the block and spills into the south band.
set block_rows_height [expr {$macro_height - $macro_halo}]
set datapath_width [expr {$lane_area / $utilization_target / $block_rows_height}]
set map_gap [expr {max($map_gap_min, $datapath_width + $macro_halo - $macro_width)}]
set east_x  [snap_up [expr {$macro_width + $map_gap}] $site_width]
set map_gap [expr {$east_x - $macro_width}]
set core_width [snap_up [expr {$east_x + $macro_width}] $site_width]
set datapath_width [expr {$core_width - $macro_width - $macro_halo}]

# Rows cover the core less each macro and its halo, so the two bands
# take what the target leaves:
#   rows = width * (south + north + 3 * macro height) - keepout
# The north band holds the clutter-map unit at the target, and the
# south band takes the rest.
set keepout [expr {($macro_width + $macro_halo) * (5.0 * $macro_height + 6.0 * $macro_halo)}]
set rows_needed [expr {$expected_area / $utilization_target}]
set band_sum [expr {($rows_needed + $keepout) / $core_width - 3.0 * $macro_height}]
set north_band [expr {max($north_band_min, $map_area / $utilization_target / $core_width + 2.0 * $macro_halo)}]
set south_band [snap_up [expr {max($south_band_min, $band_sum - $north_band)}] $row_height]

set store_y [expr {$south_band}]
# Stacked macros keep a row apart: abutted, their wells break NW.b1.
set map_low_y  [snap_up [expr {$store_y + $macro_height + $macro_stack_gap}] $row_height]
set map_high_y [snap_up [expr {$map_low_y + $macro_height + $north_band}] $row_height]
set north_band [expr {$map_high_y - $map_low_y - $macro_height}]
set core_height [snap_up [expr {$map_high_y + $macro_height}] $row_height]

# The die width plus the top's channel is a whole number of supply
# stripe pitches, each a whole number of sites, so that the partitions'
# stripes share one pitch at the top; the east margin takes the rest.
set stripe_span  [expr {$core_width + 2.0 * $core_margin_x + $top_channel}]
set stripe_count [expr {round($stripe_span / $stripe_target)}]
set stripe_span  [expr {$stripe_count * [snap_up [expr {$stripe_span / $stripe_count}] $site_width]}]
set die_width    [expr {$stripe_span - $top_channel}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]

initialize_floorplan \
  -site      CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

# Map macros of row 2 are mirrored so that their pins face the north
# band; u_store and row 3 face south.
set macro_plan {
  store {0 store  R0}
  map0  {0 low    MX}
  map1  {1 low    MX}
  map2  {0 high   R0}
  map3  {1 high   R0}
}
set row_y [dict create store $store_y low $map_low_y high $map_high_y]
set expected_orient [dict create]

foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_(store|map[0-3])(\.|/|$)} [$inst getName] -> role]} {
    flow_fail "macro [$inst getName] has no role in the plan"
  }
  lassign [dict get $macro_plan $role] column row orient
  set x [expr {$core_margin_x + ($column ? $east_x : 0.0)}]
  set y [expr {$core_margin_y + [dict get $row_y $row]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set expected_orient [$inst getName] $orient
}
if {[dict size $expected_orient] != 5} {
  flow_fail "expected 5 macros, found [dict size $expected_orient]"
}
check_macros $expected_orient

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gap mouth rows
# Every wire between the west and east map macros crosses the north
# band at the gap mouth, and each band rail under a TopMetal1 stripe
# there carries a via stack that closes Metal2 to Metal5 tracks. The
# band rows are cut from the west column's edge, just short of the
# stripe inside the gap, to a quarter stripe pitch past the east
# column's edge, which takes in the stripe on the east flank. The gap
# of row 3 loses its rows too, because no strap reaches them then.
set mouth_margin [expr {$stripe_span / $stripe_count / 4.0}]
set mouth_x0 [expr {round(($core_margin_x + $macro_width) * $units)}]
set mouth_x1 [expr {round(($core_margin_x + $east_x + $mouth_margin) * $units)}]
set mouth_y0 [expr {round(($core_margin_y + $map_low_y + $macro_height) * $units)}]
set mouth_y1 [expr {round(($core_margin_y + $map_high_y) * $units)}]
set gap_top_y [expr {round(($core_margin_y + $map_low_y + $macro_height + $macro_halo) * $units)}]
set site_step [$site getWidth]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $mouth_x0 && [$box xMax] <= $mouth_x1 && [$box yMin] >= $gap_top_y} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMin] < $mouth_y0 || [$box yMax] > $mouth_y1 || [$box xMin] >= $mouth_x0 || [$box xMax] <= $mouth_x1} {
    continue
  }
  set name      [$row getName]
  set row_site  [$row getSite]
  set orient    [$row getOrient]
  set row_x0    [$box xMin]
  set row_x1    [$box xMax]
  set row_y     [$box yMin]
  odb::dbRow_destroy $row

  set west_sites [expr {($mouth_x0 - $row_x0) / $site_step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_step
  }
  set east_x0    [expr {$row_x0 + (($mouth_x1 - $row_x0 + $site_step - 1) / $site_step) * $site_step}]
  set east_sites [expr {($row_x1 - $east_x0) / $site_step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x0 $row_y $orient HORIZONTAL $east_sites $site_step
  }
}

# Soft blockage in the column gap of row 2, which must stay free for
# the wires between the north band and the datapath block.
set gap_x0 [expr {$core_margin_x + $macro_width}]
set gap_x1 [expr {$core_margin_x + $east_x}]
create_blockage -soft -region [list $gap_x0 [expr {$core_margin_y + $map_low_y}] $gap_x1 [expr {$core_margin_y + $map_low_y + $macro_height}]]

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Every signal pin is on the south edge, grouped by interface from west
# to east in the order of the spine's stages below.
pin_group_region bottom 0.04 0.20 {cfg_*}
pin_group_region bottom 0.22 0.46 {seg_*}
pin_group_region bottom 0.47 0.51 {clk rst_n test_mode}
pin_group_region bottom 0.53 0.80 {rpt_* sts_*}
pin_group_region bottom 0.84 0.96 {scan_*}
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -corner_avoidance 20
check_pins_placed

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set rows [row_area]
set report [open [file join [flow_setting FLOW_OUT] floorplan.rpt] w]
foreach {label value} [list \
    synthesized_cell_area_um2  $synth_area \
    scan_growth_um2            $scan_growth \
    expected_cell_area_um2     $expected_area \
    lane_area_um2              $lane_area \
    map_area_um2               $map_area \
    datapath_width_um          $datapath_width \
    map_gap_um                 $map_gap \
    south_band_um              $south_band \
    north_band_um              $north_band \
    core_width_um              $core_width \
    core_height_um             $core_height \
    die_width_um               $die_width \
    die_height_um              $die_height \
    row_area_um2               $rows \
    expected_utilization       [expr {$expected_area / $rows}]] {
  puts $report [format "%-28s %.3f" $label $value]
  puts [format "FLOW-FLOORPLAN: %-28s %.3f" $label $value]
}
close $report
