# ============================================================
# shift_hold.tcl : hold repair of mtd_top in scan shift
# ============================================================

set hold_margin  0.10
set limit_margin 15
set reports      [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Ring tree delay
# ------------------------------------------------------------

# In shift scan_clk runs through both clock muxes, and the ring tree is
# far shorter than the core tree, which would miss hold on every
# ring-to-core crossing. Delay cells after the ring mux bring the ring
# registers' mean clock arrival up to that of the core registers, at
# the slow corner. Functional timing does not see it: ring_clk has no
# hold relation to clk, and its port budgets follow the tree.
set ring_delay_cell  sg13g2_dlygate4sd1_1
set ring_delay_limit 16

# Register clock pins behind a clock net, through the tree's buffers
# and inverters; clock gates and blocks are left out.
proc register_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "A"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$pin eq "CLK" && ![string match *lgcp* [[$inst getMaster] getName]]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $pins
}

proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_mux [$block findInst u_clk_mux.u_mux]
set ring_mux [$block findInst u_ring_clk_mux.u_mux]
set core_pins [register_clock_pins [[$core_mux findITerm X] getNet]]
set ring_mux_out [[$ring_mux findITerm X] getNet]
set mux_box [$ring_mux getBBox]
set mux_location [list [expr {double([$mux_box xMax]) / $units}] [expr {double([$mux_box yMin]) / $units}]]
set ring_delay_cells {}
for {set step 0} {$step <= $ring_delay_limit} {incr step} {
  estimate_parasitics -placement
  set core_arrival [mean_late_arrival $core_pins]
  set ring_arrival [mean_late_arrival [register_clock_pins $ring_mux_out]]
  puts [format "FLOW-TREE: %d ring delay cell(s), mean arrival ring %.3f ns, core %.3f ns" $step $ring_arrival $core_arrival]
  if {$step == 0} {
    set ring_start $ring_arrival
    set step_delay 0.0
  } else {
    set step_delay [expr {($ring_arrival - $ring_start) / $step}]
  }
  if {$ring_arrival + $step_delay / 2.0 >= $core_arrival || $step == $ring_delay_limit} {
    break
  }
  lappend ring_delay_cells [insert_buffer -buffer_cell $ring_delay_cell -net [$ring_mux_out getName] \
    -location $mux_location -buffer_name ring_delay_$step -net_name ring_delay_net_$step]
}
if {[llength $ring_delay_cells] > 0} {
  set_dont_touch $ring_delay_cells
}
detailed_placement

# ------------------------------------------------------------
# Hold in shift
# ------------------------------------------------------------

# The functional mode keeps clk and ring_clk apart for hold and never
# times a path between the two trees, so this run reads the shift SDC.
estimate_parasitics -placement
report_stage $reports 4_1_shift_before

# Nets that test_mode holds still in the functional mode, such as the
# partitions' scan outputs, meet their limits only in this run.
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
set cells_before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement

# Later stages repair in the functional mode alone and would size these
# cells down, so they are held.
set cells_before [dict create {*}[concat {*}[lmap name $cells_before {list $name 1}]]]
set shift_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr shift_cells
  }
}
puts "FLOW-TREE: $shift_cells hold cell(s) of the shift mode held"
check_placement -verbose

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_stage $reports 4_1_shift
