# ============================================================
# scan_order.tcl : scan chain order by clock tree of mtd_top
# ============================================================

# Chain count and synchronizer pattern of the stitch step, which this
# step keeps.
set order_chain_count [flow_setting FLOW_SCAN_CHAINS 8]
set order_avoid_last  {(sync|reset)_stage1(_reg)?(\$\S*)?$}
set order_flops       {^sg13g2_sdfrbp}
set order_buffers     {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate\w+)$}

# On the release 1.1 layout before hold repair, a scan hop between
# registers of equal clock arrival kept about 0.14 ns of hold slack at
# the fast corner, so it takes some 0.02 ns of later capture before the
# functional repair (margin 0.10 ns) pads it. The figure only sorts the
# hops in the report.
set order_absorb 0.02
set order_report [file join [flow_setting FLOW_OUT] scan_order.rpt]

# ------------------------------------------------------------
# Procedures
# ------------------------------------------------------------

proc order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf net, clock group and rank of a scan flop. The group is the
# nearest bank gate, tap or clock mux above the flop, with the count of
# port delay cells on the way, since those put a leaf of a tap tree
# 0.1 ns or more after the rest of it. The rank is 0 under u_clk_mux
# and 1 under u_ring_clk_mux, as in the stitch step.
proc order_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  set root ""
  set delays 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [order_driver $net]
    if {$driver eq ""} {
      break
    }
    set name   [$driver getName]
    set master [[$driver getMaster] getName]
    set unit   [lindex [split $name .] 0]
    if {$unit in {u_clk_mux u_ring_clk_mux}} {
      if {$root eq ""} {
        set root $name
      }
      return [list $leaf "$root/$delays" [expr {$unit eq "u_clk_mux" ? 0 : 1}]]
    }
    if {$root eq ""} {
      if {$master eq "sg13g2_slgcp_1" || [string match clock_trunk_* $name]} {
        set root $name
      } elseif {[string match sg13g2_dlygate* $master]} {
        incr delays
      }
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  flow_fail "no clock mux found ahead of [$inst getName]"
}

# Scan input reached from a net through buffers: the SCD of the next
# flop or the chain's end pin.
proc order_next {net end} {
  global order_flops order_buffers
  set start [$net getName]
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set pin    [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$iterm eq $end || ($pin eq "SCD" && [regexp $order_flops $master])} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp $order_buffers $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    flow_fail "scan path from $start reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Input of the AND that drives scan_out[i] (scan_drive_output), found
# back from the port through its buffers.
proc order_chain_end {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [order_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match sg13g2_and2_* [[$driver getMaster] getName]]} {
      return [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  flow_fail "no scan output gate found behind $port"
}

# Rank first, then the later mean arrival first.
proc order_group_compare {a b} {
  lassign $a rank_a arrival_a key_a
  lassign $b rank_b arrival_b key_b
  if {$rank_a != $rank_b} {
    return [expr {$rank_a < $rank_b ? -1 : 1}]
  }
  if {$arrival_a != $arrival_b} {
    return [expr {$arrival_a > $arrival_b ? -1 : 1}]
  }
  return [string compare $key_a $key_b]
}

proc order_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# ------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------

set order_block [ord::get_db_block]
set order_units [$order_block getDbUnitsPerMicron]
set chain_heads   {}
set chain_ends    {}
set chain_lengths {}
set order_flops_all {}
for {set chain 0} {$chain < $order_chain_count} {incr chain} {
  set end [order_chain_end "scan_out\[$chain\]"]
  set iterm [order_next [[$order_block findBTerm "scan_in\[$chain\]"] getNet] $end]
  if {$iterm eq $end} {
    flow_fail "scan chain $chain holds no flop"
  }
  lappend chain_heads [$iterm getNet]
  lappend chain_ends $end
  set length 0
  while {$iterm ne $end} {
    set inst [$iterm getInst]
    lappend order_flops_all $inst
    incr length
    set iterm [order_next [[$inst findITerm Q] getNet] $end]
  }
  lappend chain_lengths $length
}

# Every chain holds top flops alone, and every scan flop of the top is
# on a chain.
set flop_count 0
foreach inst [$order_block getInsts] {
  if {[regexp $order_flops [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {$flop_count != [llength $order_flops_all] || [llength [lsort -unique $order_flops_all]] != $flop_count} {
  flow_fail "chains hold [llength $order_flops_all] flops, the top has $flop_count scan flops"
}

# ------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------

estimate_parasitics -placement
set group_members {}
set leaf_of    {}
set group_of   {}
set rank_of    {}
set arrival_of {}
foreach inst $order_flops_all {
  lassign [order_clock $inst] leaf group rank
  dict set leaf_of  $inst $leaf
  dict set group_of $inst $group
  dict set rank_of  $inst $rank
  dict set arrival_of $inst [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
  dict lappend group_members [list $rank $group] $inst
}

# mean arrival of each group
set group_keys {}
dict for {key members} $group_members {
  set total 0.0
  foreach inst $members {
    set total [expr {$total + [dict get $arrival_of $inst]}]
  }
  lappend group_keys [list [lindex $key 0] [expr {$total / [llength $members]}] $key]
}

# ------------------------------------------------------------
# Order
# ------------------------------------------------------------

# Core flops come ahead of ring flops, as in the stitch step. Within a
# rank the groups go from the latest early arrival at the fast corner
# to the earliest, so no hop between groups captures later than it
# launches, and none needs a lockup latch or hold cells. Both test
# modes run the same trees, so the order holds there too. The one hop
# from core to ring is timed in shift alone, where the ring delay puts
# the ring after the core, and the shift repair pads it.
#
# The leaves of a group run west to east or back, whichever starts
# nearer the previous flop, and each leaf is taken whole, nearest flop
# first.
set order {}
foreach item [lsort -command order_group_compare $group_keys] {
  # leaves by their mean x
  set leaves {}
  foreach inst [dict get $group_members [lindex $item 2]] {
    dict lappend leaves [dict get $leaf_of $inst] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [lindex [$inst getLocation] 0]}]
    }
    lappend centres [list [expr {$total / [llength $members]}] $leaf]
  }
  set centres [lsort -real -index 0 $centres]
  set previous [lindex $order end]
  if {$previous ne ""} {
    set x [lindex [$previous getLocation] 0]
    if {abs($x - [lindex $centres end 0]) < abs($x - [lindex $centres 0 0])} {
      set centres [lreverse $centres]
    }
  }
  # flops of each leaf, nearest first
  foreach centre $centres {
    set rest [dict get $leaves [lindex $centre 1]]
    while {[llength $rest] > 0} {
      set best 0
      if {$previous ne ""} {
        for {set index 1} {$index < [llength $rest]} {incr index} {
          if {[order_distance $previous [lindex $rest $index]] < [order_distance $previous [lindex $rest $best]]} {
            set best $index
          }
        }
      }
      set previous [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend order $previous
    }
  }
}

# Chains keep their lengths, so the stitch step's chain report stays
# true. A chain that would end on a synchronizer's first stage swaps
# that flop with the nearest earlier flop of its leaf, or else moves it
# to the head as the stitch step does.
set chains {}
set start 0
foreach length $chain_lengths {
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  set last [lindex $members end]
  if {[regexp $order_avoid_last [$last getName]]} {
    set swap ""
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      set inst [lindex $members $index]
      if {[dict get $leaf_of $inst] ne [dict get $leaf_of $last]} {
        break
      }
      if {![regexp $order_avoid_last [$inst getName]]} {
        set swap $index
        break
      }
    }
    if {$swap ne ""} {
      set other [lindex $members $swap]
      set members [lreplace $members $swap $swap $last]
      set members [lreplace $members end end $other]
    } else {
      set members [scan_move_from_end $members $order_avoid_last]
    }
  }
  lappend chains $members
}

# ------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------

# Every SCD and chain end leaves its net first. Repair buffers left
# with no load are then removed, and repair_design buffers the new
# hops in the repair that follows.
set old_nets {}
foreach members $chains end $chain_ends {
  foreach iterm [concat [lmap inst $members {$inst findITerm SCD}] [list $end]] {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
# new hops
foreach members $chains head $chain_heads end $chain_ends {
  set net $head
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  $end connect $net
}
# dead scan buffers
foreach name [lsort -unique $old_nets] {
  set net [$order_block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_drivers $net
  }
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

# chains
set report [open $order_report w]
puts $report [format "%-5s %6s %6s %6s %10s %10s %10s %10s %8s %10s" \
  chain length leaves groups group_hops late_early early_late worst_ns lockups hop_wire_um]
set group_lines {}
set total_group_hops 0
set total_late_early 0
set total_early_late 0
set total_wire       0.0
for {set chain 0} {$chain < $order_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set group_hops 0
  set late_early 0
  set early_late 0
  set worst -1.0
  set wire 0.0
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    set skew [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
    set wire [expr {$wire + double([order_distance $launch $capture]) / $order_units}]
    if {[dict get $group_of $launch] eq [dict get $group_of $capture]} {
      set kind ""
    } elseif {[dict get $rank_of $launch] == [dict get $rank_of $capture]} {
      set kind group
      incr group_hops
    } else {
      set kind rank
    }
    if {$kind ne "rank"} {
      set worst [expr {max($worst, $skew)}]
      if {$skew > $order_absorb} {
        incr early_late
      } elseif {$kind eq "group"} {
        incr late_early
      }
    }
    if {$kind ne ""} {
      lappend group_lines [format "%-5d %-44s %-44s %7.3f %7.3f %7.3f  %s" $chain \
        [dict get $group_of $launch] [dict get $group_of $capture] \
        [dict get $arrival_of $launch] [dict get $arrival_of $capture] $skew \
        [expr {$kind eq "rank" ? "core to ring" : ""}]]
    }
  }
  set leaves [llength [lsort -unique [lmap inst $members {dict get $leaf_of $inst}]]]
  set groups [llength [lsort -unique [lmap inst $members {dict get $group_of $inst}]]]
  puts $report [format "%-5d %6d %6d %6d %10d %10d %10d %10.3f %8d %10.0f" \
    $chain [llength $members] $leaves $groups $group_hops $late_early $early_late $worst 0 $wire]
  incr total_group_hops $group_hops
  incr total_late_early $late_early
  incr total_early_late $early_late
  set total_wire [expr {$total_wire + $wire}]
}
# hops between groups
puts $report ""
puts $report "Hops between clock groups (fast corner early arrival, ns)"
puts $report [format "%-5s %-44s %-44s %7s %7s %7s" chain launch capture launch capture skew]
foreach line $group_lines {
  puts $report $line
}
close $report
puts [format "FLOW-SCAN: chains ordered by clock group, %d group hops, %d late to early, %d hops over %.2f ns of skew, 0 lockups, %.0f um of hops" \
  $total_group_hops $total_late_early $total_early_late $order_absorb $total_wire]
