# ============================================================
# clock.tcl : clock tree and repair of mtd_part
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
# instead driven by a buffer of its own from the net of its branch at
# which it arrives about one hold time earlier at the fast corner. The
# paths into the SRAMs have several ns of setup slack, and those out of
# A_DOUT gain. Buffer and net are dont_touch, so that later repairs
# keep the skew. The buffer delay covers the buffer and its wire to the
# pin, which runs a few hundred um.
set sram_clock_lead   0.35
set lead_buffer       sg13g2_buf_8
set lead_buffer_delay 0.12
set lead_corner       fast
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

# Moves a macro's clock pin onto a buffer fed from the first net up its
# branch at which, with the buffer and its wire, the pin leads by the
# time asked for. Only nets behind buffers alone, with room for one more
# load, are taken.
proc lead_sram_clock {macro lead buffer buffer_delay corner fanout_max} {
  set block [ord::get_db_block]
  set name  [$macro getName]
  set pin   [$macro findITerm A_CLK]
  set leaf  [$pin getNet]
  set before [clock_arrival $name/A_CLK $corner]
  set target [expr {$before - $lead}]

  set tap ""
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
    if {[net_loads $net] >= $fanout_max} {
      continue
    }
    set source_name "[[$source getInst] getName]/[[$source getMTerm] getName]"
    if {[clock_arrival $source_name $corner] + $buffer_delay <= $target} {
      set tap $net
      break
    }
  }
  if {$tap eq ""} {
    flow_fail "$name/A_CLK: no net up the tree leads by $lead ns and takes another load"
  }

  # The buffer goes beside the load or driver of the tapped net that
  # lies nearest the clock pin, so the tap adds little wire.
  set pin_box [$pin getBBox]
  set nearest ""
  foreach iterm [$tap getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }

  set master [[ord::get_db] findMaster $buffer]
  set lead_inst [odb::dbInst_create $block $master ${name}_clock_lead]
  set lead_net  [odb::dbNet_create $block ${name}_lead_clock]
  $lead_net setSigType CLOCK
  [$lead_inst findITerm A] connect $tap
  [$lead_inst findITerm X] connect $lead_net
  $pin disconnect
  $pin connect $lead_net
  $lead_inst setLocation [lindex $nearest 1] [lindex $nearest 2]
  $lead_inst setPlacementStatus PLACED
  remove_dead_drivers $leaf
  set_dont_touch [$lead_inst getName]
  set_dont_touch [$lead_net getName]
  return [list $name [$tap getName] $before]
}

estimate_parasitics -placement
set leads {}
foreach macro [block_instances] {
  lappend leads [lead_sram_clock $macro $sram_clock_lead $lead_buffer $lead_buffer_delay $lead_corner $clock_fanout_max]
}
estimate_parasitics -placement
foreach lead $leads {
  lassign $lead name tap before
  puts [format "FLOW-CLOCK: %s/A_CLK from %s, %.3f ns to %.3f ns at the %s corner" \
      $name $tap $before [clock_arrival $name/A_CLK $lead_corner] $lead_corner]
}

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
# repair keeps a margin as well, because the reset recovery paths,
# which cross the die, lose about that much from global route to
# sign-off extraction at the slow corner.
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
