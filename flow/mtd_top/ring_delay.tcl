# ============================================================
# ring_delay.tcl : ring tree delay of mtd_top in test mode
# ============================================================

# ------------------------------------------------------------
# Ring tree delay
# ------------------------------------------------------------

# In test mode scan_clk runs through both clock muxes, and the ring tree
# is far shorter than the core tree. The 428 holding registers load the
# core's shadow registers with no logic between, and the core's status
# registers load the ring's, so a ring that is early breaks hold on the
# first crossing and a ring that is late on the second. The ring's
# place in time also moves the mean arrival that the port budgets count
# from. Delay cells after the ring mux move the ring tree. Each count of
# cells is judged by the hold cells that the repair would need at every
# data pin and output at both corners, each endpoint one cell per
# repair_step of its deficit under the margin, and the count with the
# fewest stays. The first crossing has 428 bits and the second 50, so
# the ring ends up slightly late. Functional timing does not see it: ring_clk has no
# hold relation to clk, and its port budgets follow the tree.
#
# The balance is struck on global routes, whose estimate reads the core
# trunk within 0.03 ns of sign-off. The placement estimate read it
# 0.23 ns late against the ring, and a balance there left the ring late
# on the final layout.
set ring_delay_cell  sg13g2_dlygate4sd1_1
set ring_delay_limit 16
set repair_margin    0.10
set repair_step      0.15

# Each cell moves the ring's status registers, which are port registers,
# about 0.17 ns later against the mean arrival at the slow corner, where
# sign-off allows 1.5 ns in test mode.
set port_skew_cap    1.40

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
set crossing_pins [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SCD] [all_outputs]]
if {[llength [get_pins u_config.shadow*/D]] == 0 || [llength [get_pins u_ring.ring_status*/D]] == 0} {
  flow_fail "no shadow or ring status registers found"
}
set ring_mux_out [[$ring_mux findITerm X] getNet]
set mux_box [$ring_mux getBBox]
set mux_location [list [expr {double([$mux_box xMax]) / $units}] [expr {double([$mux_box yMin]) / $units}]]
set ring_delay_cells {}
set step_cells {}
global_route -start_incremental
for {set step 0} {$step <= $ring_delay_limit} {incr step} {
  estimate_parasitics -global_routing
  set cells [hold_cells $crossing_pins $repair_margin $repair_step]
  set port_skew [ring_port_skew]
  puts [format "FLOW-TREE: %d ring delay cell(s), about %d hold cells on %d pins, port skew %.3f ns" \
    $step $cells [llength $crossing_pins] $port_skew]
  if {$port_skew > $port_skew_cap} {
    break
  }
  lappend step_cells $cells
  if {$step < $ring_delay_limit} {
    lappend ring_delay_cells [insert_buffer -buffer_cell $ring_delay_cell -net [$ring_mux_out getName] \
      -location $mux_location -buffer_name ring_delay_$step -net_name ring_delay_net_$step]
  }
}

# Cells past the best count, or past the cap, go again.
set best [lsearch -exact $step_cells [tcl::mathfunc::min {*}$step_cells]]
while {[llength $ring_delay_cells] > $best} {
  remove_buffers [lindex $ring_delay_cells end]
  set ring_delay_cells [lrange $ring_delay_cells 0 end-1]
}
estimate_parasitics -global_routing
puts [format "FLOW-TREE: %d ring delay cell(s) kept, about %d hold cells, port skew %.3f ns" \
  [llength $ring_delay_cells] [hold_cells $crossing_pins $repair_margin $repair_step] [ring_port_skew]]
if {[llength $ring_delay_cells] > 0} {
  set_dont_touch $ring_delay_cells
}
detailed_placement
global_route -end_incremental

