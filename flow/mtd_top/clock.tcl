# ============================================================
# clock.tcl : clock trees and repair of mtd_top
# ============================================================

set cluster_size    8
set buffer_distance 400.0
set skew_limit      0.15
set hold_margin     0.10
set reports         [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------

# clk passes u_clk_mux to the top registers and to the four partition
# gates, whose places are fixed under the partitions' clk pins; the
# partitions' own insertion delay comes from their timing views.
# ring_clk passes u_ring_clk_mux to the ring registers. In shift both
# muxes pass scan_clk into the same trees.
clock_tree_synthesis \
  -sink_clustering_size     $cluster_size \
  -distance_between_buffers $buffer_distance \
  -max_skew                 $skew_limit
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival once the
# trees stand, so the SDC is read again.
set ::clock_tree_built 1
read_checked_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_stage $reports 4_cts
