# ============================================================
# place.tcl : placement, scan stitching and repair of mtd_top
# ============================================================

set density_headroom 0.10
set place_until      [flow_setting FLOW_PLACE_UNTIL detailed]
set reports          [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Partition slices
# ------------------------------------------------------------

# The isolation registers and lockup latches of partition k serve that
# partition alone. They stay in a band at the top of the spine under
# it, beside its clamps and clock gate, so that their gated trees stay
# short. A region holds its own cells only, so each band is as tall as
# its cells need at slice_fill, and the rest of the spine stays open to
# the other top logic: with the segment and merge stages in the bands
# too, the configuration registers spread over 5 mm and their gated
# trees came 1.4 ns later than the port registers.
set slice_fill 0.50
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set row_boxes  [lmap row [$block getRows] {$row getBBox}]
set row_step   [expr {[[lindex $row_boxes 0] yMax] - [[lindex $row_boxes 0] yMin]}]
set spine_low  [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]
foreach index {0 1 2 3} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![regexp "^u_(lockup|clamp)$index\[./\]" [$inst getName]]} {
      continue
    }
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  }
  if {[llength $members] == 0} {
    flow_fail "slice$index holds no cells"
  }
  set part_box [[$block findInst u_part$index] getBBox]
  set width  [expr {double([$part_box xMax] - [$part_box xMin]) / $units}]
  set rows   [expr {int(ceil($area / $slice_fill / $width / ($row_step / double($units))))}]
  set bottom [expr {max($spine_low, $spine_high - $rows * $row_step)}]
  set region [odb::dbRegion_create $block slice$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$part_box xMin] $bottom [$part_box xMax] $spine_high
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "FLOW-SLICE: slice%d holds %d cells, %.0f um2, in %d rows" $index [llength $members] $area $rows]
}

# ------------------------------------------------------------
# Strap columns
# ------------------------------------------------------------

# Every VSS strap on TopMetal2 drops a via stack to each rail of the
# spine, which leaves its gcell column few tracks. Cells are kept 2.5 um
# to each side of the strap, softly, so their wires cross the column
# rather than end in it.
set strap_margin 2.5
set strap_blockages 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDY] < [$box getDX]
        || [$box yMin] > $spine_low || [$box yMax] < $spine_high} {
      continue
    }
    set x0 [expr {[$box xMin] / double($units) - $strap_margin}]
    set x1 [expr {[$box xMax] / double($units) + $strap_margin}]
    create_blockage -region [list $x0 [expr {$spine_low / double($units)}] $x1 [expr {$spine_high / double($units)}]] -soft
    incr strap_blockages
  }
}
puts "FLOW-PLACE: $strap_blockages soft blockages beside the VSS straps"

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

set density [expr {min(0.90, [std_cell_area] / [row_area] + $density_headroom)}]
# The seed is a setting, so that the global route's margin can be shown
# at more than one placement (physical design, section 8.1).
global_placement -timing_driven -density $density -random_seed [flow_setting FLOW_PLACE_SEED 1]

# ------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------

# Chains follow the placed flops, so they are stitched only now.
set scan_step stitch
source [file join $flow_block_dir scan.tcl]
detailed_placement
check_constraints

if {$place_until eq "global"} {
  return
}
save_stage 3_1_global

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------

# Every port that switches meets a buffer first, so its load and drive
# do not depend on the logic behind it.
buffer_ports -inputs -outputs
buffer_open_ports sg13g2_buf_2
hold_port_buffers
detailed_placement

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# scan_en fans out to every flop; repair_design builds its buffer
# tree against the library's fanout and slew limits.
estimate_parasitics -placement
repair_design

# Setup repair runs only where repair_design left a miss, and keeps the
# logic and pin order, so the netlist stays easy to prove equal.
if {[worst_slack -max] < 0.0} {
  repair_timing -setup -skip_pin_swap
}

# ------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------

detailed_placement
improve_placement

# The improvement moves cells along their nets and can stretch a few
# nets into macro pins past their slew limit, so repair runs once more
# on the final places.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_placed_design $reports
