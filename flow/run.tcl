# ============================================================
# run.tcl : runs the steps of one layout stage
# ============================================================

source [file join [file dirname [info script]] lib.tcl]

set flow_block_dir [file join [file dirname [info script]] [flow_setting FLOW_BLOCK]]
file mkdir [flow_setting FLOW_OUT]

# A grade's folder holds the steps that differ from the base's.
set flow_grade_dir $flow_block_dir
if {[info exists ::env(FLOW_GRADE)]} {
  append flow_grade_dir $::env(FLOW_GRADE)
}

foreach flow_step [flow_setting FLOW_STEPS] {
  puts "FLOW-STEP: $flow_step"
  if {[file exists [file join $flow_grade_dir $flow_step.tcl]]} {
    source [file join $flow_grade_dir $flow_step.tcl]
  } else {
    source [file join $flow_block_dir $flow_step.tcl]
  }
}

if {[flow_setting FLOW_STAGE] ne "none"} {
  save_stage [flow_setting FLOW_STAGE]
}
