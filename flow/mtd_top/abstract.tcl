# ============================================================
# abstract.tcl : LEF abstract and timing view of mtd_top
# ============================================================

# FLOW_VIEWS names the partition's views, which setup reads, so the
# top's own go to a folder of their own.
set abstract_dir [flow_setting FLOW_ABSTRACT_DIR]
file mkdir $abstract_dir

# The view must not count a port driver into its arcs, and the top's
# clock SDC sources its driving cell unconditionally, so the runner
# hands over a copy of the constraints without it. A driving cell that
# still shows up here stops the run.
foreach sdc_file [glob -directory [file dirname [flow_setting FLOW_SDC]] *.sdc] {
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  if {[regexp -line {^\s*set_driving_cell} $text]} {
    flow_fail "$sdc_file sets a driving cell, which the timing view must not count"
  }
}

extract_parasitics -for_timing -ext_model_file $rcx_rules

# One corner is loaded in this run, so the view holds that corner's
# clock-to-output alone.
write_timing_model -library_name mtd_top_$corner -cell_name mtd_top $abstract_dir/mtd_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/mtd_top.lef
}
