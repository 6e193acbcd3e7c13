# ============================================================
# global_route.tcl : global routing and antennas of mtd_part
# ============================================================

# Hold margins of every stage are derived in the physical design,
# section 6.5.
set hold_margin    0.05
set reports        [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so it keeps the most
# capacity in reserve. At 0.65 and 0.5 on Metal2 and Metal3 the north
# band overflowed by 418 tracks where it meets the column gap; at 0.4
# and 0.25 between 0 and 5 tracks are left over, by placement, on
# edges that still have real tracks.
set_global_routing_layer_adjustment Metal2        0.40
set_global_routing_layer_adjustment Metal3        0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

lassign [global_route_logged $reports/5_1_global_route.log \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -allow_congestion] overflow edges_short

# ------------------------------------------------------------
# Repair on routes
# ------------------------------------------------------------

# A grade's own step may ask the repair for margins on the limits.
if {![info exists design_margins]} {
  set design_margins {}
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$design_margins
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
