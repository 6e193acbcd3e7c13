# ============================================================
# ring_delay.tcl : ring tree delay of mtd_top in test mode
# ============================================================

# ------------------------------------------------------------
# Ring tree delay
# ------------------------------------------------------------

# In test mode scan_clk runs through both clock muxes, and the ring tree
# is far shorter than the core tree. The 428 holding registers load the
# core's shadow registers with no logic between, so in capture (and in
# shift, where the flip-flops' D hold check still applies) every bit
# would miss hold. Delay cells after the ring mux bring the holding
# registers' mean early clock arrival to ring_lead after that of the
# shadow registers. The early arrival is the fast corner's, where hold
# binds, and the delay cells grow more than the core's buffers towards
# the slow corner, so balance there would leave the ring early at fast.
# Functional timing does not see it: ring_clk has no hold relation to
# clk, and its port budgets follow the tree.
#
# The placement estimate puts the core trunk about 0.16 ns later, against
# the ring, than the final extraction does, so balance on the estimate
# leaves holding that much after shadow on the final layout. A lead of
# 0.10 ns on top (one cell more) pushed the ring's status registers past
# the port skew limit of 1.5 ns at the slow corner.
set ring_delay_cell  sg13g2_dlygate4sd1_1
set ring_delay_limit 16
set ring_lead        0.0

# Each cell moves the ring's status registers, which are port registers,
# about 0.2 ns later against the mean arrival at the slow corner, where
# sign-off allows 1.5 ns in test mode. The estimate read 1.27 ns where
# sign-off read 1.38 ns, so the cells stop before the estimate passes
# port_skew_cap.
set port_skew_cap    1.30

proc mean_early_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc ring_port_skew {} {
  set late {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match sg13g2_sdfrbp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / max(1, [llength $late])}]
  set latest [tcl::mathfunc::max {*}[lmap pin [get_pins u_ring.ring_status*/CLK] {get_property $pin arrival_max_rise}]]
  return [expr {$latest - $mean}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ring_mux [$block findInst u_ring_clk_mux.u_mux]
set launch_pins  [get_pins u_ring.holding*/CLK]
set capture_pins [get_pins u_config.shadow*/CLK]
if {[llength $launch_pins] == 0 || [llength $launch_pins] != [llength $capture_pins]} {
  flow_fail "expected as many holding as shadow registers, found [llength $launch_pins] and [llength $capture_pins]"
}
set ring_mux_out [[$ring_mux findITerm X] getNet]
set mux_box [$ring_mux getBBox]
set mux_location [list [expr {double([$mux_box xMax]) / $units}] [expr {double([$mux_box yMin]) / $units}]]
set ring_delay_cells {}
for {set step 0} {$step <= $ring_delay_limit} {incr step} {
  estimate_parasitics -placement
  set shadow_arrival [mean_early_arrival $capture_pins]
  set holding_arrival [mean_early_arrival $launch_pins]
  set port_skew [ring_port_skew]
  puts [format "FLOW-TREE: %d ring delay cell(s), mean early arrival holding %.3f ns, shadow %.3f ns, port skew %.3f ns" \
    $step $holding_arrival $shadow_arrival $port_skew]
  if {$step == 0} {
    set holding_start $holding_arrival
    set skew_start    $port_skew
    set step_delay    0.0
    set step_skew     0.0
  } else {
    set step_delay [expr {($holding_arrival - $holding_start) / $step}]
    set step_skew  [expr {($port_skew - $skew_start) / $step}]
  }
  if {$holding_arrival + $step_delay / 2.0 >= $shadow_arrival + $ring_lead || $step == $ring_delay_limit} {
    break
  }
  if {$port_skew + $step_skew > $port_skew_cap} {
    puts "FLOW-TREE: one more ring delay cell would pass the port skew cap"
    break
  }
  lappend ring_delay_cells [insert_buffer -buffer_cell $ring_delay_cell -net [$ring_mux_out getName] \
    -location $mux_location -buffer_name ring_delay_$step -net_name ring_delay_net_$step]
}
if {[llength $ring_delay_cells] > 0} {
  set_dont_touch $ring_delay_cells
}
detailed_placement

