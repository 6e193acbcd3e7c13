# ============================================================
# run.tcl : runs the steps of one layout stage
# ============================================================

source [file join [file dirname [info script]] lib.tcl]

set flow_block_dir [file join [file dirname [info script]] [flow_setting FLOW_BLOCK]]
file mkdir [flow_setting FLOW_OUT]

foreach flow_step [flow_setting FLOW_STEPS] {
  puts "FLOW-STEP: $flow_step"
  source [file join $flow_block_dir $flow_step.tcl]
}

if {[flow_setting FLOW_STAGE] ne "none"} {
  save_stage [flow_setting FLOW_STAGE]
}
