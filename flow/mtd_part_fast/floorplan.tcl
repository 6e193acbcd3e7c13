# ============================================================
# floorplan.tcl : fast partition outline, macros, rows and pins
# ============================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

set utilization_target 0.52
set repair_allowance   0.06
set macro_halo         10.0
set macro_stack_gap    2.0
set south_band_min     60.0
set core_margin_x      4.80
set core_margin_y      7.56
set top_channel        20.0
set stripe_target      100.0
set map_patterns       {u_clutter_map.* u_clutter_map/* u_map0.* u_map0/* u_map1.* u_map1/*}

# Map bands
# The low map band holds the clutter-map unit, the write bus to four
# macros and the turn of every gap net at its mouth. Its floor is set by
# horizontal routing, not by area: at 75.6 and 94.5 um the global route
# overflowed there by 2,519 and 342 tracks, and from 117.1 to 139.8 um
# by 3 tracks at most, beside the mouth.
set map_high_band_min 70.0
set map_low_band_min  125.0

# Column gap
# Every net between bands runs north-south in the column gap on Metal2
# and Metal4, which keep 0.60 and 0.85 of their tracks after the global
# route's reserve. The nets that must cross the busiest macro row are
# counted from the netlist, and gap_net_margin covers the clock, reset,
# scan and repair nets that join them later.
set gap_min          41.0
set gap_track_pitch  0.48
set gap_layer_share  [expr {0.60 + 0.85}]
set gap_net_margin   1.15
set gap_edge         2.0

set scan_pairs {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Macros by column, row (south to north) and orientation.
# Each map's two banks face each other across its band, and the store's
# two banks stand side by side over the south band.
set macro_plan {
  u_store.u_bank0 {west 1 R0}
  u_store.u_bank1 {east 1 R0}
  u_map0.u_bank0  {west 2 MX}
  u_map1.u_bank0  {east 2 MX}
  u_map0.u_bank1  {west 3 R0}
  u_map1.u_bank1  {east 3 R0}
  u_map2.u_bank0  {west 4 MX}
  u_map3.u_bank0  {east 4 MX}
  u_map2.u_bank1  {west 5 R0}
  u_map3.u_bank1  {east 5 R0}
}

# ------------------------------------------------------------
# Measured cell area
# ------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width   [expr {double([$site getWidth]) / $units}]
set row_height   [expr {double([$site getHeight]) / $units}]
set macro        [[ord::get_db] findMaster $sram_master]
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
set map_area      [expr {[std_cell_area $map_patterns] * $growth}]

# ------------------------------------------------------------
# Gap nets
# ------------------------------------------------------------

source [file join [file dirname [info script]] bands.tcl]
set crossings [planned_gap_crossings]
set gap_nets  [tcl::mathfunc::max {*}$crossings]
set gap_need  [expr {$gap_nets * $gap_net_margin * $gap_track_pitch / $gap_layer_share + 2.0 * $gap_edge}]

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

# Two macro columns flush with the west and east core edges, on the
# site grid, with the counted gap between them.
set map_gap    [expr {max($gap_min, $gap_need)}]
set east_x     [snap_up [expr {$macro_width + $map_gap}] $site_width]
set map_gap    [expr {$east_x - $macro_width}]
set core_width [snap_up [expr {$east_x + $macro_width}] $site_width]

# The die width plus the top's channel is a whole number of supply
# stripe pitches, each a whole number of sites, so that the partitions'
# stripes share one pitch at the top; the east margin takes the rest.
set stripe_span  [expr {$core_width + 2.0 * $core_margin_x + $top_channel}]
set stripe_count [expr {round($stripe_span / $stripe_target)}]
set stripe_span  [expr {$stripe_count * [snap_up [expr {$stripe_span / $stripe_count}] $site_width]}]
set die_width    [expr {$stripe_span - $top_channel}]

# Each band rail under a TopMetal1 stripe carries a via stack that
# closes Metal2 to Metal5 tracks, and in the map bands the nets of the
# gap turn east and west right at its mouth, and into the pins at the
# inner ends of the macros. The map bands therefore have no rows across
# the gap, a quarter stripe pitch to either side of it, and under every
# stripe that reaches into that span. The stripes are those of the grid
# step: 10 um wide from 20 um, VDD and VSS alternating at half the pitch.
set stripe_width  10.0
set stripe_offset 20.0
set stripe_pitch  [expr {$stripe_span / $stripe_count}]
set mouth_x0 [expr {$core_margin_x + $macro_width - $stripe_pitch / 4.0}]
set mouth_x1 [expr {$core_margin_x + $east_x + $stripe_pitch / 4.0}]
for {set x $stripe_offset} {$x < $die_width} {set x [expr {$x + $stripe_pitch / 2.0}]} {
  if {$x < $mouth_x1 && $x + $stripe_width > $mouth_x0} {
    set mouth_x0 [expr {min($mouth_x0, $x - $site_width)}]
    set mouth_x1 [expr {max($mouth_x1, $x + $stripe_width + $site_width)}]
  }
}
set mouth_width [expr {$mouth_x1 - $mouth_x0}]

# Rows cover the bands across the whole core width, less a halo strip
# along each macro edge that faces a band and the mouth cut of the map
# bands, and none stand in the gap beside the macro rows:
#   rows = width * (south + low + high) - edges * (macro width + halo) * halo
#          - mouth * (low + high)
# The south band faces two macro edges and each map band four. The map
# bands take their floors, which routing sets (the low band's also
# holds the clutter-map unit and the low maps' read logic at the
# target), and the south band the rest.
set halo_edges 10
set rows_needed [expr {$expected_area / $utilization_target}]
set map_low_band  [snap_up [expr {max($map_low_band_min, $map_area / $utilization_target / ($core_width - $mouth_width) + 2.0 * $macro_halo)}] $row_height]
set map_high_band [snap_up $map_high_band_min $row_height]
set south_band [snap_up [expr {max($south_band_min, \
  ($rows_needed + $halo_edges * ($macro_width + $macro_halo) * $macro_halo + $mouth_width * ($map_low_band + $map_high_band)) / $core_width \
  - $map_low_band - $map_high_band)}] $row_height]

# Back-to-back macro rows keep a row apart: abutted, their wells break
# NW.b1.
set row_y [dict create]
dict set row_y 1 $south_band
dict set row_y 2 [snap_up [expr {[dict get $row_y 1] + $macro_height + $macro_stack_gap}] $row_height]
dict set row_y 3 [snap_up [expr {[dict get $row_y 2] + $macro_height + $map_low_band}] $row_height]
dict set row_y 4 [snap_up [expr {[dict get $row_y 3] + $macro_height + $macro_stack_gap}] $row_height]
dict set row_y 5 [snap_up [expr {[dict get $row_y 4] + $macro_height + $map_high_band}] $row_height]
set core_height [snap_up [expr {[dict get $row_y 5] + $macro_height}] $row_height]
set map_low_band  [expr {[dict get $row_y 3] - [dict get $row_y 2] - $macro_height}]
set map_high_band [expr {[dict get $row_y 5] - [dict get $row_y 4] - $macro_height}]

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

set expected_orient [dict create]
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [string map {/ .} [$inst getName]]
  if {![dict exists $macro_plan $name]} {
    flow_fail "macro [$inst getName] has no place in the plan"
  }
  lassign [dict get $macro_plan $name] column row orient
  set x [expr {$core_margin_x + ($column eq "east" ? $east_x : 0.0)}]
  set y [expr {$core_margin_y + [dict get $row_y $row]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set expected_orient [$inst getName] $orient
}
if {[dict size $expected_orient] != [dict size $macro_plan]} {
  flow_fail "expected [dict size $macro_plan] macros, found [dict size $expected_orient]"
}
check_macros $expected_orient

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gap rows
# The gap beside the macro rows is left to routing alone: cells there
# would bring rails, and the via stack of each rail under a TopMetal1
# stripe would close Metal2 to Metal5 tracks that the crossing nets need.
set gap_x0 [expr {round(($core_margin_x + $macro_width) * $units)}]
set gap_x1 [expr {round(($core_margin_x + $east_x) * $units)}]
set macro_spans {}
foreach {low high} {1 2 3 4 5 5} {
  lappend macro_spans [list \
    [expr {round(($core_margin_y + [dict get $row_y $low] - $macro_halo) * $units)}] \
    [expr {round(($core_margin_y + [dict get $row_y $high] + $macro_height + $macro_halo) * $units)}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $gap_x0 || [$box xMax] > $gap_x1} {
    continue
  }
  foreach span $macro_spans {
    if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Gap mouths
# Rows of the map bands are cut across the mouth span of the outline.
set mouth_x0 [expr {round($mouth_x0 * $units)}]
set mouth_x1 [expr {round($mouth_x1 * $units)}]
set site_step [$site getWidth]
set map_bands [list \
  [list [expr {round(($core_margin_y + [dict get $row_y 2] + $macro_height) * $units)}] [expr {round(($core_margin_y + [dict get $row_y 3]) * $units)}]] \
  [list [expr {round(($core_margin_y + [dict get $row_y 4] + $macro_height) * $units)}] [expr {round(($core_margin_y + [dict get $row_y 5]) * $units)}]]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_band 0
  foreach band $map_bands {
    if {[$box yMin] >= [lindex $band 0] && [$box yMax] <= [lindex $band 1]} {
      set in_band 1
    }
  }
  if {!$in_band || [$box xMax] <= $mouth_x0 || [$box xMin] >= $mouth_x1} {
    continue
  }
  set name     [$row getName]
  set row_site [$row getSite]
  set orient   [$row getOrient]
  set row_x0   [$box xMin]
  set row_x1   [$box xMax]
  set row_y0   [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($mouth_x0 - $row_x0) / $site_step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x0 $row_y0 $orient HORIZONTAL $west_sites $site_step
  }
  set east_x0    [expr {$row_x0 + (($mouth_x1 - $row_x0 + $site_step - 1) / $site_step) * $site_step}]
  set east_sites [expr {($row_x1 - $east_x0) / $site_step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x0 $row_y0 $orient HORIZONTAL $east_sites $site_step
  }
}

# Band regions
# Left free, global placement spread the CFAR and the clutter-map unit
# over all three bands, so that their nets and clock branches ran
# through the gap besides the counted ones. Each map band is an
# inclusive region that holds the cells the plan gives it. The placer
# keeps every other cell out of a region, so the south band needs none,
# and it must not have one: the cells that later steps add join no
# region and need rows outside them. The scan swap makes new flops,
# which the scan step puts back into their regions.
set band_boxes [list \
  [list 0.0 [dict get $row_y 1]] \
  [list [expr {[dict get $row_y 2] + $macro_height}] [dict get $row_y 3]] \
  [list [expr {[dict get $row_y 4] + $macro_height}] [dict get $row_y 5]]]
set band_index 0
foreach {band members} $band_units {
  if {[incr band_index] == 1} {
    continue
  }
  lassign [lindex $band_boxes [expr {$band_index - 1}]] y0 y1
  set region [odb::dbRegion_create $block band_$band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($core_margin_x * $units)}] [expr {round(($core_margin_y + $y0) * $units)}] \
    [expr {round(($core_margin_x + $core_width) * $units)}] [expr {round(($core_margin_y + $y1) * $units)}]
}
set band_area [fill_band_regions]

# Die margins
# The margins beside the macro columns hold ten tracks a layer, which
# the global route filled with nets from the west ends of the map bands.
# Metal2 and Metal4 are closed there, so that every north-south net
# takes the gap, whose tracks are counted for it.
set margin_y0 [expr {round(($core_margin_y + [dict get $row_y 1]) * $units)}]
set margin_y1 [expr {round(($core_margin_y + $core_height) * $units)}]
set margin_x  [expr {round($core_margin_x * $units)}]
set die_x1    [expr {round($die_width * $units)}]
set core_x1   [expr {round(($core_margin_x + $core_width) * $units)}]
foreach layer_name {Metal2 Metal4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer 0 $margin_y0 $margin_x $margin_y1
  odb::dbObstruction_create $block $layer $core_x1 $margin_y0 $die_x1 $margin_y1
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Every signal pin has a fixed place in the grade's pin plan, which the
# top's spine and every later layout keep. FLOW_PIN_PLAN=write derives
# the plan again from the die width and writes it before it is read.
set pin_plan [file join [file dirname [info script]] pins.tcl]
if {[flow_setting FLOW_PIN_PLAN read] eq "write"} {
  source [file join [file dirname [info script]] pin_plan.tcl]
  write_pin_plan $pin_plan
}
source [flow_require_file $pin_plan]
if {abs($pin_plan_die_width - $die_width) > 1e-3} {
  flow_fail [format "pin plan drawn for a die %.2f um wide, die is %.2f um" $pin_plan_die_width $die_width]
}
check_pins_placed

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set rows [row_area]
set report [open [file join [flow_setting FLOW_OUT] floorplan.rpt] w]
set lines [list \
    synthesized_cell_area_um2  $synth_area \
    scan_growth_um2            $scan_growth \
    expected_cell_area_um2     $expected_area \
    map_area_um2               $map_area]
set index 0
foreach crossing $crossings {
  lappend lines gap_nets_cut_$index $crossing
  incr index
}
set index 0
foreach area $band_area {
  lappend lines band_${index}_cell_area_um2 $area
  incr index
}
lappend lines \
    gap_needed_um              $gap_need \
    map_gap_um                 $map_gap \
    mouth_cut_x0_um            [expr {double($mouth_x0) / $units}] \
    mouth_cut_x1_um            [expr {double($mouth_x1) / $units}] \
    gap_tracks_m2_m4           [expr {2.0 * floor(($map_gap - 2.0 * $gap_edge) / $gap_track_pitch)}] \
    south_band_um              $south_band \
    map_low_band_um            $map_low_band \
    map_high_band_um           $map_high_band \
    core_width_um              $core_width \
    core_height_um             $core_height \
    die_width_um               $die_width \
    die_height_um              $die_height \
    aspect                     [expr {$die_height / $die_width}] \
    row_area_um2               $rows \
    expected_utilization       [expr {$expected_area / $rows}]
foreach {label value} $lines {
  puts $report [format "%-28s %.3f" $label $value]
  puts [format "FLOW-FLOORPLAN: %-28s %.3f" $label $value]
}
close $report
