# ============================================================
# congestion_map.tcl : top global route for the congestion map
# ============================================================

source [file join [file dirname [info script]] lib.tcl]

set out [flow_setting FLOW_OUT]
file mkdir $out

# ------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------

# The router ranks nets by slack, so the stage is loaded by the setup
# script of the flow that built it, with its timing. From a DEF without
# timing the route differed from the gate's by a few edges.
set flow_block_dir [file dirname [flow_setting FLOW_SETUP]]
source [flow_require_file [flow_setting FLOW_SETUP]]

# ------------------------------------------------------------
# Layers as in stage 5_1
# ------------------------------------------------------------

set_global_routing_layer_adjustment Metal2           0.35
set_global_routing_layer_adjustment Metal3           0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    set_net_routing -layers Metal5-TopMetal1 [get_nets [$net getName]]
  }
}

# ------------------------------------------------------------
# Route and write
# ------------------------------------------------------------

# The router leaves the report alone when no edge overflows, so an
# empty one is written first.
close [open $out/congestion.rpt w]
global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
write_global_route_segments $out/segments.txt
