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
# The buffers of the placer's own repair passes are not kept. They
# served about five loads each on the scan_en and reset nets, and left
# some 600 more instances at the global route than repair_design builds
# on the placed cells.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density \
  -random_seed [flow_setting FLOW_PLACE_SEED 1]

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
# Wide nets
# ------------------------------------------------------------

# scan_en and the resets reach thousands of pins along the 6.6 mm spine.
# repair_design buffered them as chains of repeaters with taps, four to
# six loads a buffer and up to 17 deep, so they get trees of their own.
# The loads are split by place into groups of eight, the library's
# fanout limit, with a buffer at each group's centre, and the buffers
# are grouped again until eight or fewer remain. Nets into clock pins
# and partitions keep their own trees.
set wide_loads  64
set tree_fanout 8
set leaf_cell   sg13g2_buf_2
set trunk_cell  sg13g2_buf_4

# Items are {x y pin}; each group of the result holds at most fanout
# items, and all but a few hold exactly fanout.
proc split_by_place {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set split  [expr {(($count + $fanout - 1) / $fanout / 2) * $fanout}]
  concat [split_by_place [lrange $sorted 0 [expr {$split - 1}]] $fanout] \
    [split_by_place [lrange $sorted $split end] $fanout]
}

proc wide_net_tree {net tag} {
  global tree_fanout leaf_cell trunk_cell units
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
      [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
  set level 0
  set added 0
  while {[llength $items] > $tree_fanout} {
    set cell [expr {$level == 0 ? $leaf_cell : $trunk_cell}]
    set next {}
    foreach group [split_by_place $items $tree_fanout] {
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr {$x + [lindex $item 0] / [llength $group]}]
        set y [expr {$y + [lindex $item 1] / [llength $group]}]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 2}] \
        -location [list $x $y] -buffer_name ${tag}_tree -net_name ${tag}_tree]
      lappend next [list $x $y [get_pins "[get_full_name $buffer]/A"]]
      incr added
    }
    set items $next
    incr level
  }
  puts [format "FLOW-TREE: %s, %d buffers on %d levels" [$net getName] $added $level]
}

set wide_nets {}
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $wide_loads || [$net isSpecial]} {
    continue
  }
  set clocked 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(CLK|GATE|GATE_N)$} [[$iterm getMTerm] getName]]} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    lappend wide_nets $net
  }
}
set index 0
foreach net $wide_nets {
  wide_net_tree $net wide$index
  incr index
}
detailed_placement

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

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
