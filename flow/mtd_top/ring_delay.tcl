# ============================================================
# ring_delay.tcl : ring tree delay of mtd_top in test mode
# ============================================================

# ------------------------------------------------------------
# Ring tree delay
# ------------------------------------------------------------

# In test mode scan_clk runs through both clock muxes, and the ring tree
# is far shorter than the core tree. The 428 holding registers load the
# core's shadow registers with no logic between, so a ring that is early
# breaks hold on every bit. Delay cells after the ring mux move the ring
# tree later. The 50 status registers, which are most of the ring's
# port registers, take their gate's clock from within the chain of
# delay cells: behind all of it they broke the port skew limit of the
# test modes before the crossing was balanced, and ahead of all of it
# the functional one (1.46 ns early against 1.2 ns with 11 cells). They
# tap the chain at the first cell that keeps them within
# ring_skew_cap of the ring's mean arrival, through a buffer beside the
# mux. Each chain cell then drives only the next one and that buffer,
# and the buffer drives the wire to the status gate. With the buffer at
# the gate, the tapped cell drove that wire itself, the status registers
# moved about 1 ns at the slow corner with the first tap, and the
# port skew cap held the chain at 6 cells.
#
# Each count of cells is judged by the hold cells that the repair would
# need at every data pin and output at both corners, each endpoint one
# cell per repair_step of its deficit under count_margin, and the count
# with the fewest stays. The global-route estimate reads the ring tree
# about 0.09 ns later than the extraction does (mean over the crossing),
# so count_margin is the repair's margin and that much more.
# Functional timing does not see the delay: ring_clk has no hold
# relation to clk, and its port budgets follow the tree.
set ring_delay_cell  sg13g2_dlygate4sd1_1
set ring_delay_limit 20
set count_margin     0.16
set repair_step      0.15
set status_gate      u_ring.u_gate_ring_status.u_gate
set status_buffer    sg13g2_buf_4

# Sign-off allows 1.5 ns of port skew in the test modes. A count is
# taken only if the estimate keeps under port_skew_cap at the slow
# corner, counted both ways from the mean for the port registers of the
# test modes. The global-route estimate read it 0.27 ns above sign-off
# in two trials (1.306 against 1.032 ns, 1.436 against 1.168 ns).
set port_skew_cap    1.55

# The ring's functional port skew is held to ring_skew_cap on the
# estimate, against 1.2 ns at sign-off. The estimate has read both
# above and below sign-off: 0.935 against 0.874 ns, 0.989 against
# 1.256 ns, and 1.092 against 1.300 ns with the status registers behind
# no delay cell.
set ring_skew_cap    0.90
set untimed_ports    {^(test_mode|rst_n|ring_rst_n|pwr_mtd_ok|clk|ring_clk|scan_clk)$}
set func_untimed     {^(scan_|test_mode|rst_n|ring_rst_n|pwr_mtd_ok|clk|ring_clk|scan_clk)}

# ------------------------------------------------------------
# Port registers
# ------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_clock_pins {}
set all_clock_pins  {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  lappend all_clock_pins $pin
  if {[reaches_port [[$inst findITerm D] getNet] INPUT $untimed_ports]
      || [reaches_port [[$inst findITerm SCD] getNet] INPUT $untimed_ports]
      || [reaches_port [[$inst findITerm Q] getNet] OUTPUT $untimed_ports]} {
    lappend port_clock_pins $pin
  }
}
puts "FLOW-TREE: [llength $port_clock_pins] port registers of [llength $all_clock_pins] in test mode"

# Registers behind the ring mux, and those of them at functional ports,
# from the clock network below the mux.
set ring_clock_pins {}
set ring_port_pins  {}
set nets [list [[[$block findInst u_ring_clk_mux.u_mux] findITerm X] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      set pin [get_pins "[$inst getName]/CLK"]
      lappend ring_clock_pins $pin
      if {[reaches_port [[$inst findITerm D] getNet] INPUT $func_untimed]
          || [reaches_port [[$inst findITerm Q] getNet] OUTPUT $func_untimed]} {
        lappend ring_port_pins $pin
      }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "FLOW-TREE: [llength $ring_port_pins] functional port registers of [llength $ring_clock_pins] behind the ring mux"

proc ring_skew {} {
  global ring_clock_pins ring_port_pins
  set total 0.0
  foreach pin $ring_clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $ring_clock_pins]}]
  set skew 0.0
  foreach pin $ring_port_pins {
    set skew [expr {max($skew, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
  return $skew
}

proc test_port_skew {} {
  global port_clock_pins all_clock_pins
  set total 0.0
  foreach pin $all_clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $all_clock_pins]}]
  set skew 0.0
  foreach pin $port_clock_pins {
    set skew [expr {max($skew, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
  return $skew
}

# ------------------------------------------------------------
# Status registers ahead of the delay
# ------------------------------------------------------------

set ring_mux     [$block findInst u_ring_clk_mux.u_mux]
set ring_mux_out [[$ring_mux findITerm X] getNet]
set tree_pins    {}
foreach iterm [$ring_mux_out getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set gate [$block findInst $status_gate]
if {$gate eq "NULL" || [llength $tree_pins] == 0} {
  flow_fail "ring status gate or ring tree root not found"
}

global_route -start_incremental
set gate_clock [$gate findITerm CLK]
set old_net    [$gate_clock getNet]
set buffer     [odb::dbInst_create $block [[ord::get_db] findMaster $status_buffer] ring_status_clock]
set buffer_net [odb::dbNet_create $block ring_status_clock_net]
$buffer_net setSigType CLOCK
[$buffer findITerm A] connect $ring_mux_out
[$buffer findITerm X] connect $buffer_net
$gate_clock disconnect
$gate_clock connect $buffer_net
$buffer setLocation [[$ring_mux getBBox] xMax] [[$ring_mux getBBox] yMin]
$buffer setPlacementStatus PLACED
remove_dead_drivers $old_net

# ------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------

set crossing_pins [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SCD] [all_outputs]]
set mux_box [$ring_mux getBBox]
set mux_location [list [expr {double([$mux_box xMax]) / $units}] [expr {double([$mux_box yMin]) / $units}]]
set status_input [$buffer findITerm A]
set ring_delay_cells {}
set tap 0
set best {}

# Output net of the chain after its first count cells
proc chain_net {count} {
  global block ring_mux_out ring_delay_cells
  if {$count == 0} {
    return $ring_mux_out
  }
  return [[[$block findInst [get_full_name [lindex $ring_delay_cells [expr {$count - 1}]]]] findITerm X] getNet]
}

proc tap_status {count} {
  global status_input
  $status_input disconnect
  $status_input connect [chain_net $count]
}

# At each count the status registers move down the chain until they are
# within ring_skew_cap of the ring's mean, and the count is judged with
# them there.
for {set step 0} {$step <= $ring_delay_limit} {incr step} {
  estimate_parasitics -global_routing
  while {[ring_skew] > $ring_skew_cap && $tap < $step} {
    tap_status [incr tap]
    estimate_parasitics -global_routing
  }
  set cells [hold_cells $crossing_pins $count_margin $repair_step]
  set port_skew [test_port_skew]
  puts [format "FLOW-TREE: %d ring delay cell(s), status registers behind %d, about %d hold cells, port skew %.3f ns, ring port skew %.3f ns" \
    $step $tap $cells $port_skew [ring_skew]]

  # Counts under the caps go by hold cells; if none is under them, the
  # count with the least skew stays.
  set score [expr {$port_skew <= $port_skew_cap ? $cells : 1e6 + 1e3 * $port_skew}]
  if {$best eq "" || $score < [lindex $best 1]} {
    set best [list $step $score $tap]
  }
  if {$step < $ring_delay_limit} {
    lappend ring_delay_cells [insert_buffer -buffer_cell $ring_delay_cell -load_pins $tree_pins \
      -location $mux_location -buffer_name ring_delay_$step -net_name ring_delay_net_$step]
  }
}
lassign $best count score tap
tap_status $tap
while {[llength $ring_delay_cells] > $count} {
  remove_buffers [lindex $ring_delay_cells end]
  set ring_delay_cells [lrange $ring_delay_cells 0 end-1]
}
set_dont_touch [list ring_status_clock]

# The chain's links take the default rule, as the launch delay's do.
foreach net [$block getNets] {
  if {[string match ring_delay_net_* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}
estimate_parasitics -global_routing
puts [format "FLOW-TREE: %d ring delay cell(s) kept, about %d hold cells, port skew %.3f ns" \
  [llength $ring_delay_cells] [hold_cells $crossing_pins $count_margin $repair_step] [test_port_skew]]
if {[llength $ring_delay_cells] > 0} {
  set_dont_touch $ring_delay_cells
}
detailed_placement
global_route -end_incremental
