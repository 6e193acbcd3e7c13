# ============================================================
# final.tcl : fill, final database and netlist of mtd_top
# ============================================================

set reports   [flow_setting FLOW_OUT]
set final_dir [flow_setting FLOW_FINAL]
file mkdir $final_dir

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------

# Plain fill cells alone: the kit's decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# ------------------------------------------------------------
# Final views
# ------------------------------------------------------------

# Database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_db      $final_dir/mtd_top.odb
write_def     $final_dir/mtd_top.def
write_verilog -remove_cells $fill_cells $final_dir/mtd_top.v

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

if {[report_route_checks $reports 6_final] > 0} {
  flow_fail "the final layout has router markers, antenna violations or wiring faults"
}
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $final_dir/mtd_top.spef
report_stage $reports 6_final
