# ============================================================
# global_route.tcl : global routing and antennas of mtd_top
# ============================================================

# Hold margins of every stage are derived in the physical design,
# section 6.5.
set hold_margin    0.10
set limit_margin   15
set reports        [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so it keeps the most
# capacity in reserve. The gcells on the partitions' pin edge lie
# mostly over the blocks, and at 0.65 and 0.5 on Metal2 and Metal3
# they overflowed by 34 tracks; at 0.35 and 0.25 one track was left
# before the shift hold cells and 11 after, all on edges that still
# have real tracks. Release 3.0's top overflowed by one vertical Metal2
# track at one or two of placement seeds 1 to 3, on gcells beside the
# VSS strap via stacks, and 0.25 on Metal2 cleared all three (physical
# design, section 15.4).
set_global_routing_layer_adjustment Metal2           0.25
set_global_routing_layer_adjustment Metal3           0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# The clock trunk keeps to its own layer (clock.tcl).
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    set_net_routing -layers Metal5-TopMetal1 [get_nets [$net getName]]
  }
}

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

lassign [global_route_logged $reports/5_1_global_route.log \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -allow_congestion] overflow edges_short

# ------------------------------------------------------------
# Repair on routes
# ------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------
# Antennas
# ------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -global_routing
report_stage $reports 5_1_grt
set stream [open $reports/5_1_grt.rpt a]
puts $stream [format "%-22s %d" overflow $overflow]
puts $stream [format "%-22s %d" edges_short $edges_short]
close $stream

# Detailed routing starts only from a global route without overflow.
if {$edges_short > 0 || $overflow > 0} {
  flow_fail "global route overflows by $overflow track(s), $edges_short edge(s) short of tracks"
}
