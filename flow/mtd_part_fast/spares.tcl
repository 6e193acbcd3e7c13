# ============================================================
# spares.tcl : spare cell groups of the fast partition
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

# The nets between bands run in the column gap and turn into the bands
# at its mouths, so no group stands in the gap or within gap_margin of
# it, from the store row up.
set gap_margin 40.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set west_x1 ""
set east_x0 ""
set gap_y0  ""
set core [$block getCoreArea]
foreach inst [block_instances] {
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    set west_x1 [expr {$west_x1 eq "" ? [$box xMax] : max($west_x1, [$box xMax])}]
  } else {
    set east_x0 [expr {$east_x0 eq "" ? [$box xMin] : min($east_x0, [$box xMin])}]
  }
  set gap_y0 [expr {$gap_y0 eq "" ? [$box yMin] : min($gap_y0, [$box yMin])}]
}
set margin_dbu [expr {round($gap_margin * $units)}]
set keepouts [list [list \
  [expr {$west_x1 - $margin_dbu}] [expr {$gap_y0 - $margin_dbu}] \
  [expr {$east_x0 + $margin_dbu}] [$core yMax]]]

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
