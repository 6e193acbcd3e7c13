# ============================================================
# clock.tcl : clock tree and repair of mtd_part
# ============================================================

set cluster_size    8
set buffer_distance 400.0
set skew_limit      0.15
set hold_margin     0.10
set reports         [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so no leaf cluster
# takes more than 8 sinks. At 160 um between buffers the trunk across
# the die took 21 levels and 1.6 ns; 400 um gives 10 levels and 1.1 ns.
clock_tree_synthesis \
  -sink_clustering_size     $cluster_size \
  -distance_between_buffers $buffer_distance \
  -max_skew                 $skew_limit
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival once the
# tree stands, so the SDC is read again.
set ::clock_tree_built 1
read_checked_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# Hold into the SRAMs gets a margin of 0.1 ns, which covers the gap
# between estimated and extracted wires at the fast corner.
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
