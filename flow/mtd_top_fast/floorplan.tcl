# ============================================================
# floorplan.tcl : die, partitions and pins of the fast mtd_top
# ============================================================

# The pin plan is applied right after place_pins, ahead of the clock
# muxes and the test mode feed, which stand by their pins.
set plan_dir        [file dirname [info script]]
set pin_plan_script [file join $plan_dir pin_plan_apply.tcl]
source [file join $flow_block_dir floorplan.tcl]
