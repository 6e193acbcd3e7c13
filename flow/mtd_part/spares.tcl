# ============================================================
# spares.tcl : spare cell groups of mtd_part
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

# Every wire between the north band and the datapath block runs
# through the column gap of row 2, so no group stands in the gap or
# within gap_margin of its mouths.
set gap_margin 40.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_boxes [dict create]
foreach inst [block_instances] {
  if {[regexp {u_(map[0-3])(\.|/|$)} [$inst getName] -> role]} {
    dict set macro_boxes $role [$inst getBBox]
  }
}
set margin_dbu [expr {round($gap_margin * $units)}]
set keepouts [list [list \
  [expr {[[dict get $macro_boxes map0] xMax] - $margin_dbu}] \
  [expr {[[dict get $macro_boxes map0] yMin] - $margin_dbu}] \
  [expr {[[dict get $macro_boxes map1] xMin] + $margin_dbu}] \
  [[dict get $macro_boxes map2] yMin]]]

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
