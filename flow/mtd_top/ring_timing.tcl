# ============================================================
# ring_timing.tcl : slack of one mode and corner, as sign-off extracts
# ============================================================

# One corner is loaded in each run, as sign-off loads it, with the
# parasitics that ring_extract.tcl wrote for it, or, for the plan, the
# start's as sign-off extracted them.
set reports   [flow_setting FLOW_OUT]
set tag       [flow_setting FLOW_RC_TAG]
set mode      [flow_setting FLOW_MODE]
set spef      [flow_require_file [flow_setting FLOW_SPEF]]
set label     ${tag}_${mode}_$corner

read_spef $spef

# The plan's new nets have no extracted wire. Each gets the capacitance
# of its estimated length at 0.2 fF/um, the lower metals' value with
# margin.
set estimated 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match u_ring.* [$net getName]] && [$net getWire] eq "NULL" && [flow_setting FLOW_ECO_PLAN 0]} {
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / 1000.0}]
    set_load -wire_load [expr {0.2e-3 * $length}] [get_nets [$net getName]]
    incr estimated
  }
}

# ------------------------------------------------------------
# Slack
# ------------------------------------------------------------

set eco_nets [get_nets -quiet {u_ring.deferred u_ring.same_config u_ring.refuse u_ring.req_or_issue
  u_ring.capture_blocked u_ring.deferred_next u_ring.same_config_next}]
set worst_slacks {}
set stream [open $reports/${label}.rpt w]
foreach {kind delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set paths [find_timing_paths -path_delay $delay -through $eco_nets -group_path_count 1]
  set through [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set line [format "%-8s %-5s %-6s worst %8.3f  through the change %8s" $mode $corner $kind $worst $through]
  puts $stream $line
  puts "FLOW-TIMING: $line"
  lappend worst_slacks $worst
}
close $stream
report_checks -path_delay min -through $eco_nets -format full_clock_expanded -group_path_count 3 >> $reports/${label}.rpt
report_checks -path_delay max -through $eco_nets -format full_clock_expanded -group_path_count 1 >> $reports/${label}.rpt
if {$estimated} {
  puts "FLOW-TIMING: $estimated new nets with estimated wire"
}

# A latch that borrows leaves a slack of 0.000, as sign-off reads it.
foreach slack $worst_slacks {
  if {$slack < -0.0005} {
    flow_fail "negative slack in $mode at the $corner corner"
  }
}
