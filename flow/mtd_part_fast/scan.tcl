# ============================================================
# scan.tcl : scan swap and stitching of the fast partition
# ============================================================

source [file join [file dirname [info script]] bands.tcl]
source [file join $flow_block_dir scan.tcl]

# Band regions
# The swap replaces each flop by a new instance outside any region, so
# every swapped flop goes back into the region of its band.
if {$scan_step eq "swap"} {
  fill_band_regions
}
