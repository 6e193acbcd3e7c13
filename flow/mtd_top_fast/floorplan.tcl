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

source [file join $flow_block_dir floorplan.tcl]
