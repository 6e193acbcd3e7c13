# ============================================================
# floorplan.tcl : die, partitions and pins of the fast mtd_top
# ============================================================

# Partition halo
# The fast partition's pins spread along its whole south edge, and with
# rows up to 4 um below it the global route overflowed by up to 4 Metal3
# tracks at placement seed 1, in the gcells where the pin wires turn.
# Rows stop further below the partitions, which leaves those gcells to
# the wires.
set block_halo 12.0

# The pin plan is applied right after place_pins, ahead of the clock
# muxes and the test mode feed, which stand by their pins.
set plan_dir        [file dirname [info script]]
set pin_plan_script [file join $plan_dir pin_plan_apply.tcl]
source [file join $flow_block_dir floorplan.tcl]
