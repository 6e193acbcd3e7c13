# ============================================================
# abstract.tcl : LEF abstract and timing view of mtd_part
# ============================================================

set views_dir [flow_setting FLOW_VIEWS]
file mkdir $views_dir

extract_parasitics -for_timing -ext_model_file $rcx_rules

# One corner is loaded in this run, so the view holds that corner's
# clock-to-output alone.
write_timing_model -library_name mtd_part_$corner -cell_name mtd_part $views_dir/mtd_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/mtd_part.lef
}
