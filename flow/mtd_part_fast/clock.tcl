# ============================================================
# clock.tcl : clock tree and repair of the fast partition
# ============================================================

set cluster_size    8
set buffer_distance 400.0
set skew_limit      0.15
set hold_margin     0.08
set setup_margin    0.30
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

# ------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------

# The tree clocks each SRAM at its leaf level, later than the gated
# registers that launch into it, so the SRAM's hold time at A_DIN and
# A_BM had to be padded with delay cells on every bit. Each A_CLK is
# instead driven from the net of its branch at which it arrives most of
# a hold time earlier at the fast corner, unless that net lies more
# than lead_reach away (see the write banks below). The paths into the
# SRAMs have several ns of setup slack, and those out of A_DOUT gain.
# A buffer beside the tap drives the wire to a second buffer beside the
# pin, so the pin keeps the slew of a leaf. Where a lead falls more
# than lead_tolerance short, the tap moves one net up. Buffers and nets
# are dont_touch, so that later repairs keep the skew. The reach is the
# base's. In the fast floorplan the nets that lead enough often lie
# 580 to 1,180 um from the map macros, which then keep their leaf and
# move their write banks, and no net up a store branch may lead
# enough: that macro moves its write banks too.
set sram_clock_lead   0.30
set lead_tolerance    0.02
set lead_buffer       sg13g2_buf_8
set pin_buffer        sg13g2_buf_4
set lead_buffer_delay 0.15
set lead_corner       fast
set lead_reach        550.0
set clock_fanout_max  8

# Late rising-edge clock arrival at a pin, in ns.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    flow_fail "no clock arrival at $pin"
  }
  return $late
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

# Nets up a macro's clock branch, behind buffers alone and with room for
# one more load, nearest the leaf first, each with its source arrival.
proc branch_taps {leaf corner fanout_max} {
  set taps {}
  set net $leaf
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set source [net_driver $net]
    if {$source eq "NULL"} {
      break
    }
    if {[net_loads $net] < $fanout_max} {
      lappend taps [list $net [clock_arrival "[[$source getInst] getName]/[[$source getMTerm] getName]" $corner]]
    }
  }
  return $taps
}

# Places a buffer beside the load or driver of a net that lies nearest a
# pin, so that the tap adds little wire.
proc place_beside {inst net pin} {
  set pin_box [$pin getBBox]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
  $inst setPlacementStatus PLACED
}

# Distance in um from a pin to the nearest cell on a net.
proc net_reach {net pin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_box [$pin getBBox]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / double($units)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Moves a macro's clock pin onto two buffers fed from the first net up
# its branch at which, with the buffers and their wire, the pin leads by
# the time asked for. Returns the macro, its taps, the chosen one and
# the arrival before.
proc lead_sram_clock {macro lead corner fanout_max} {
  global lead_buffer pin_buffer lead_buffer_delay lead_reach
  set block [ord::get_db_block]
  set name  [$macro getName]
  set pin   [$macro findITerm A_CLK]
  set leaf  [$pin getNet]
  set before [clock_arrival $name/A_CLK $corner]
  set taps  [branch_taps $leaf $corner $fanout_max]
  set chosen -1
  foreach tap $taps {
    incr chosen
    if {[lindex $tap 1] + $lead_buffer_delay <= $before - $lead} {
      break
    }
  }
  if {$chosen < 0 || [lindex $taps $chosen 1] + $lead_buffer_delay > $before - $lead} {
    puts "FLOW-CLOCK: $name/A_CLK: no net up the tree leads by $lead ns and takes another load, its write banks move instead"
    return ""
  }
  set reach [net_reach [lindex $taps $chosen 0] $pin]
  if {$reach > $lead_reach} {
    puts [format "FLOW-CLOCK: %s/A_CLK would take its clock %.0f um away, its write banks move instead" $name $reach]
    return ""
  }

  set db [ord::get_db]
  set lead_inst [odb::dbInst_create $block [$db findMaster $lead_buffer] ${name}_clock_lead]
  set lead_net  [odb::dbNet_create $block ${name}_lead_clock]
  set pin_inst  [odb::dbInst_create $block [$db findMaster $pin_buffer] ${name}_clock_pin]
  set pin_net   [odb::dbNet_create $block ${name}_pin_clock]
  $lead_net setSigType CLOCK
  $pin_net setSigType CLOCK
  [$lead_inst findITerm A] connect [lindex $taps $chosen 0]
  [$lead_inst findITerm X] connect $lead_net
  [$pin_inst findITerm A] connect $lead_net
  [$pin_inst findITerm X] connect $pin_net
  $pin disconnect
  $pin connect $pin_net
  place_beside $lead_inst [lindex $taps $chosen 0] $pin
  set pin_box [$pin getBBox]
  $pin_inst setLocation [$pin_box xMin] [$pin_box yMin]
  $pin_inst setPlacementStatus PLACED
  remove_dead_drivers $leaf
  return [list $macro $taps $chosen $before]
}

estimate_parasitics -placement
set leads {}
set write_macros {}
foreach macro [block_instances] {
  set lead [lead_sram_clock $macro $sram_clock_lead $lead_corner $clock_fanout_max]
  if {$lead eq ""} {
    lappend write_macros $macro
  } else {
    lappend leads $lead
  }
}
detailed_placement

# Leads that fall short move one net up, but never to a net beyond
# lead_reach: a map SRAM two macro rows from the clock pin then keeps a
# short lead, and hold repair pads what is missing, rather than take a
# clock wire from the root across the die.
set short 1
for {set round 0} {$short && $round < 4} {incr round} {
  estimate_parasitics -placement
  set short 0
  set next {}
  foreach lead $leads {
    lassign $lead macro taps chosen before
    set name [$macro getName]
    set after [clock_arrival $name/A_CLK $lead_corner]
    puts [format "FLOW-CLOCK: %s/A_CLK from %s, %.3f ns to %.3f ns at the %s corner" \
      $name [[lindex $taps $chosen 0] getName] $before $after $lead_corner]
    if {$before - $after < $sram_clock_lead - $lead_tolerance} {
      if {$chosen + 1 >= [llength $taps] \
          || [net_reach [lindex $taps [expr {$chosen + 1}] 0] [$macro findITerm A_CLK]] > $lead_reach} {
        puts [format "FLOW-CLOCK: %s/A_CLK leads by %.3f ns, short of %.3f ns, and no net within reach lies further up" \
          $name [expr {$before - $after}] $sram_clock_lead]
        lappend next $lead
        continue
      }
      incr chosen
      set lead_inst [[ord::get_db_block] findInst ${name}_clock_lead]
      set input [$lead_inst findITerm A]
      $input disconnect
      $input connect [lindex $taps $chosen 0]
      place_beside $lead_inst [lindex $taps $chosen 0] [$macro findITerm A_CLK]
      set short 1
    }
    lappend next [list $macro $taps $chosen $before]
  }
  set leads $next
  if {$short} {
    detailed_placement
  }
}
if {$short} {
  flow_fail "SRAM clock leads still short after $round rounds"
}
foreach lead $leads {
  set name [[lindex $lead 0] getName]
  set_dont_touch [list ${name}_clock_lead ${name}_clock_pin]
  set_dont_touch [list ${name}_lead_clock ${name}_pin_clock]
}

# ------------------------------------------------------------
# SRAM write banks
# ------------------------------------------------------------

# An SRAM whose clock lead would need a tap more than lead_reach away
# keeps its leaf, and delay cells behind the clock gate of each bank
# that writes it move the bank later instead: 900 um of free-running
# clock wire to each map SRAM cost 0.13 mW, 1.4% of the partition's
# power. Each cell stays only if it lowers the hold cells that the
# repair would need at every data pin and SRAM input, which counts the
# paths into the bank too. The paths into the SRAMs have several ns of
# setup slack, and the gates' enables keep their timing, since the
# cells follow the gate.
set write_cell  sg13g2_dlygate4sd1_1
set write_limit 6
set write_step  0.15

# Sign-off holds every register of the partition within 0.5 ns of the
# mean clock arrival at the slow corner, so a bank stops before its
# latest register passes write_skew_cap.
set write_skew_cap 0.40
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Registers that reach an SRAM data, mask, address or enable pin through
# logic alone, and the clock gates above them.
set sram_pins {}
set write_gates {}
foreach macro $write_macros {
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^A_(DIN|BM|ADDR|WEN|MEN|REN)} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend sram_pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    set nets [list [$iterm getNet]]
    set seen {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} {
          set clock [[$inst findITerm CLK] getNet]
          for {set depth 0} {$depth < 20 && $clock ne "NULL"} {incr depth} {
            set source ""
            foreach candidate [$clock getITerms] {
              if {[$candidate isOutputSignal]} {
                set source [$candidate getInst]
              }
            }
            if {$source eq ""} {
              break
            }
            if {[[$source getMaster] getName] eq "sg13g2_slgcp_1"} {
              dict set write_gates [$source getName] 1
              break
            }
            set clock [[$source findITerm A] getNet]
          }
        } elseif {[is_logic $inst]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend nets [$input getNet]
            }
          }
        }
      }
    }
  }
}
set write_pins [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SCD] $sram_pins]
puts "FLOW-CLOCK: [dict size $write_gates] clock gates above the registers that write the SRAMs"

# Clock pins below a gate, through the buffers of its tree
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}

estimate_parasitics -placement
set all_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend all_clock_pins [get_pins "[$inst getName]/CLK"]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}[lmap pin $all_clock_pins {get_property $pin arrival_max_rise}]] \
  / [llength $all_clock_pins]}]
set write_delays 0
foreach gate_name [lsort [dict keys $write_gates]] {
  set gate_inst [$block findInst $gate_name]
  set gate_box  [$gate_inst getBBox]
  set location  [list [expr {double([$gate_box xMax]) / $units}] [expr {double([$gate_box yMin]) / $units}]]
  set net       [[$gate_inst findITerm GCLK] getNet]
  set added     {}
  set best [hold_cells $write_pins $hold_margin $write_step]
  for {set step 0} {$step < $write_limit} {incr step} {
    set cell [insert_buffer -buffer_cell $write_cell -net [$net getName] -location $location \
      -buffer_name write_delay_$write_delays -net_name write_delay_net_$write_delays]
    incr write_delays
    estimate_parasitics -placement
    set cells [hold_cells $write_pins $hold_margin $write_step]
    set skew [expr {[latest_arrival [gated_clock_pins $gate_inst]] - $mean_arrival}]
    if {$cells >= $best || $skew > $write_skew_cap} {
      remove_buffers $cell
      estimate_parasitics -placement
      break
    }
    set best $cells
    lappend added $cell
  }
  if {[llength $added] > 0} {
    set_dont_touch $added
  }
  puts [format "FLOW-CLOCK: %s, %d write delay cell(s), about %d hold cells" $gate_name [llength $added] $best]
}
detailed_placement

# Port budgets count from the registers' mean clock arrival once the
# tree stands, so the SDC is read again.
set ::clock_tree_built 1
read_checked_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# The hold margin covers what the placement estimate promises beyond
# extraction at the fast corner (physical design, section 6.5). Setup
# repair keeps a margin as well: without it, the repair changed nothing
# and the reset recovery path across the die signed off at +0.402 ns,
# with it at +1.325 ns.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_stage $reports 4_cts
