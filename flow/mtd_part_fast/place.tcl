# ============================================================
# place.tcl : placement, stitching and repair of the fast partition
# ============================================================

set density_headroom 0.10
set place_until      [flow_setting FLOW_PLACE_UNTIL detailed]
set reports          [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------

set density [expr {min(0.90, [std_cell_area] / [row_area] + $density_headroom)}]
global_placement -timing_driven -density $density -random_seed 1

# ------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------

# Chains follow the placed flops, so they are stitched only now.
set scan_step stitch
source [file join $flow_block_dir scan.tcl]
detailed_placement
check_constraints

if {$place_until eq "global"} {
  return
}
save_stage 3_1_global

# ------------------------------------------------------------
# Band regions
# ------------------------------------------------------------

# The map bands' regions hold their cells through global placement.
# Cells that repair adds join no region, and the placer would keep them
# out of every region, so the nets into the map bands could get no
# buffer there: the regions go once the bands are filled.
foreach region [[ord::get_db_block] getRegions] {
  if {[string match band_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------

# Every port that switches meets a buffer first, so its load and drive
# do not depend on the logic behind it.
buffer_ports -inputs -outputs
buffer_open_ports sg13g2_buf_2
detailed_placement

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# scan_en fans out to every flop; repair_design builds its buffer
# tree against the library's fanout and slew limits.
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------
# Macro ties
# ------------------------------------------------------------

# repair_design gives every tied macro pin a tie cell of its own. The
# pins of each macro are tied again from shared cells of at most 8 loads
# (the library's fanout limit), in groups that break where the pin edge
# has a gap wider than 12 um.
source [file join $flow_block_dir ties.tcl]
share_macro_ties 8 12.0

# Setup repair runs only where repair_design left a miss, and keeps the
# logic and pin order, so the netlist stays easy to prove equal.
if {[worst_slack -max] < 0.0} {
  repair_timing -setup -skip_pin_swap
}

# ------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------

detailed_placement
improve_placement

# The improvement moves cells along their nets and can stretch a few
# nets into macro pins past their slew limit, so repair runs once more
# on the final places.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_placed_design $reports
