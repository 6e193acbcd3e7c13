# ============================================================
# spares.tcl : spare cell groups of mtd_top
# ============================================================

# Mix, reach and area share are derived in the physical design,
# section 13.
set spare_reach      400.0
set spare_area_share 0.02
set spare_fanout     8
set spare_line       45.0
set reports          [flow_setting FLOW_OUT]

set spare_mix {
  flop   sg13g2_sdfrbp_1 4
  delay  sg13g2_dlygate4sd3_1 1
  buf    sg13g2_buf_4    2
  mux2   sg13g2_mux2_1   1
  aoi21  sg13g2_a21oi_1  2
  oai21  sg13g2_o21ai_1  2
  nand2  sg13g2_nand2_1  4
  nor2   sg13g2_nor2_1   4
  inv    sg13g2_inv_1    4
}

# ------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------

# The partition slice bands (placement step) and the interface cells
# take the top rows of the spine, and the clock trunk is laid along its
# middle row (clock step), so groups keep off both, and off the VSS
# strap columns below.
set spine_band_rows 6
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_ys [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_step [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set spine_top [expr {[lindex $row_ys end] + $row_step}]
set trunk_y   [lindex $row_ys [expr {[llength $row_ys] / 2}]]
set keepouts [list \
  [list [$core xMin] [expr {$spine_top - $spine_band_rows * $row_step}] [$core xMax] $spine_top] \
  [list [$core xMin] $trunk_y [$core xMax] [expr {$trunk_y + $row_step}]]]

# The VSS straps' columns, which placement keeps clear of cells too
# (place.tcl), since their via stacks leave those gcells few tracks.
set strap_margin [expr {round(2.5 * $units)}]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDY] < [$box getDX]} {
      continue
    }
    lappend keepouts [list [expr {[$box xMin] - $strap_margin}] [$core yMin] [expr {[$box xMax] + $strap_margin}] [$core yMax]]
  }
}

# ------------------------------------------------------------
# Groups
# ------------------------------------------------------------

set line_width [expr {round($spare_line * $units)}]
set spare_centres [place_spare_groups $spare_mix $spare_reach $spare_fanout $line_width $keepouts]

global_connect
check_supply_pins

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

report_spares $reports $spare_centres $spare_reach $spare_area_share
