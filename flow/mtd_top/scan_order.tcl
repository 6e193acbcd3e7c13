# ============================================================
# scan_order.tcl : scan order and lockup latches of mtd_top
# ============================================================

# Chain count and synchronizer pattern of the stitch step, which this
# step keeps.
set order_chain_count [flow_setting FLOW_SCAN_CHAINS 8]
set order_avoid_last  {(sync|reset)_stage1(_reg)?(\$\S*)?$}
set order_flops       {^sg13g2_sdfrbp}
set order_buffers     {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate\w+)$}
set order_spares      {^spare_}
set order_report      [file join [flow_setting FLOW_OUT] scan_order.rpt]

# Lockup latches
set lockup_master     sg13g2_dllrq_1
set lockup_tie        sg13g2_tiehi
set lockup_fanout     8

# In shift at the fast corner, on the release 2.1 layout after global
# routing, a scan hop between registers of equal clock arrival kept
# 0.15 ns of hold slack at least (0.19 ns median), against the 0.07 ns
# margin of the shift repair. A hop within a clock group therefore
# takes a latch only when it captures more than hop_tolerance after it
# launches, and a hop between groups of one rank more than
# group_tolerance, since the placement estimate read the gated trees up
# to 0.1 ns apart from the global-route estimate. A latch clocks from a
# leaf of its launch flop's group that arrives at most latch_late after
# the launch flop. A hop into a group behind port delay cells from
# another group takes a latch unless it captures no later than it
# launches, because the estimate of those cells moved a hop from the
# status registers (0.02 ns by the estimate) past the shift repair's
# margin in two trials.
set hop_tolerance     0.03
set group_tolerance   0.02
set latch_late        0.02
set lend_lead         0.10

# The shift SDC times the scan ports from the mean clock arrival, with
# no delay at the fast corner. A chain head that clocks within head_lead
# of the mean, or on the ring, whose tree the shift stage delays, takes
# a latch ahead of it on a core leaf at least head_lead before the
# mean, but no more than head_window further, since in the functional
# mode the latch counts among the port registers and the slow corner
# stretches its lead about 2.3 times (a leaf 0.24 ns early at the fast
# corner put a latch 0.54 ns early, against 0.5 ns allowed). A core
# chain tail within port_reach of its port that clocks
# less than tail_lag after the mean takes a latch behind it, so that
# the port sees its bit half a period later. Further away the wire
# holds the tail, and a tail latch there left its path to the port
# 0.7 ns short of setup in capture.
set head_lead         0.10
set head_reach        100.0
set head_window       0.05
set tail_lag          0.10
set port_reach        400.0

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

proc order_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Flops of one group along a serpentine over bands of the group's own
# height, with the band count, direction and first band that give the
# shortest path from the previous flop, then shortened by 2-opt moves
# that keep its first flop.
proc order_group_path {members previous} {
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set low  [tcl::mathfunc::min {*}$ys]
  set high [expr {[tcl::mathfunc::max {*}$ys] + 1}]
  set best {}
  for {set bands 1} {$bands <= 10} {incr bands} {
    set height [expr {double($high - $low) / $bands}]
    foreach east {1 0} {
      foreach north {0 1} {
        set keyed {}
        foreach inst $members {
          lassign [$inst getLocation] x y
          set band [expr {min($bands - 1, int(($y - $low) / $height))}]
          set row [expr {$north ? $bands - 1 - $band : $band}]
          set key [expr {($row % 2 == 0) == $east ? $x : -$x}]
          lappend keyed [list $row $key $inst]
        }
        set path [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
        set length [expr {$previous eq "" ? 0 : [order_distance $previous [lindex $path 0]]}]
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
          incr length [order_distance $a $b]
        }
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $path]
        }
      }
    }
  }
  set path [lindex $best 1]

  # 2-opt on the coordinates, first flop fixed, last one free
  set count [llength $path]
  set xs [lmap inst $path {lindex [$inst getLocation] 0}]
  set ys [lmap inst $path {lindex [$inst getLocation] 1}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    for {set i 1} {$i < $count - 1} {incr i} {
      set ax [lindex $xs [expr {$i - 1}]]
      set ay [lindex $ys [expr {$i - 1}]]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        if {$j + 1 < $count} {
          set dx [lindex $xs [expr {$j + 1}]]
          set dy [lindex $ys [expr {$j + 1}]]
          set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        } else {
          set gain [expr {$ab - abs($ax - $cx) - abs($ay - $cy)}]
        }
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return $path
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

# Every chain holds top flops alone, and every scan flop of the top but
# the spares is on a chain.
set flop_count 0
foreach inst [$order_block getInsts] {
  if {[regexp $order_flops [[$inst getMaster] getName]] && ![regexp $order_spares [$inst getName]]} {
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
# The ring runs on ring_clk here and later than the core in shift, so
# the core's mean stands for the shift mean, which is no earlier.
set core_arrivals {}
dict for {inst arrival} $arrival_of {
  if {[dict get $rank_of $inst] == 0} {
    lappend core_arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]

# Leaf nets by group, with their loads, mean arrival and driver place
set leaf_loads  {}
set leaf_group  {}
set leaf_rank   {}
set leaf_sum    {}
set leaf_count  {}
set leaf_place  {}
foreach inst $order_flops_all {
  set leaf [dict get $leaf_of $inst]
  dict incr leaf_count $leaf
  set sum [expr {[dict exists $leaf_sum $leaf] ? [dict get $leaf_sum $leaf] : 0.0}]
  dict set leaf_sum $leaf [expr {$sum + [dict get $arrival_of $inst]}]
  if {![dict exists $leaf_loads $leaf]} {
    set net [$order_block findNet $leaf]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    dict set leaf_loads $leaf $loads
    dict set leaf_group $leaf [dict get $group_of $inst]
    dict set leaf_rank  $leaf [dict get $rank_of $inst]
    set driver [order_driver $net]
    dict set leaf_place $leaf [expr {$driver eq "" ? [$inst getLocation] : [$driver getLocation]}]
  }
}
set leaf_arrival {}
dict for {leaf total} $leaf_sum {
  dict set leaf_arrival $leaf [expr {$total / [dict get $leaf_count $leaf]}]
}

# ------------------------------------------------------------
# Order
# ------------------------------------------------------------

# Core flops come ahead of ring flops, as in the stitch step, and each
# rank walks the spine once, the ring back the way the core came.
# The spine is cut into windows of equal width. Within a window the
# flops are taken from the latest clock arrival to the earliest, in
# slices of slice_width, and each slice runs along its own placement
# from the flop nearest the previous one, whatever its clock group. A
# hop within a slice captures at most slice_width after it launches, a
# hop into the next slice captures earlier, and the hop into the next
# window rises and takes a latch. The ring status registers end the
# ring's part: the shift stage taps them inside the ring delay, ahead
# of the other ring registers, so a hop out of them would capture late
# (design review, R1), while a hop into them captures early.
#
# Each window width of window_widths is tried with the core walked
# either way, and the shortest order stays, because the slices of a
# window depend on where its edges fall.
set slice_width   $group_tolerance
set window_widths {300.0 350.0 400.0 450.0 500.0 550.0 600.0 650.0 700.0 750.0 800.0 850.0 900.0 1000.0}

proc order_windows {members width previous west} {
  global arrival_of order_units slice_width
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set low  [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set count [expr {max(1, int(round(double($high - $low) / ($width * $order_units))))}]
  set step [expr {double($high - $low + 1) / $count}]
  set windows [lrepeat $count {}]
  foreach inst $members x $xs {
    set index [expr {min($count - 1, int(($x - $low) / $step))}]
    lset windows $index [concat [lindex $windows $index] [list $inst]]
  }
  if {!$west} {
    set windows [lreverse $windows]
  }

  set order {}
  foreach window $windows {
    set keyed [lmap inst $window {list [dict get $arrival_of $inst] $inst}]
    set keyed [lsort -real -decreasing -index 0 $keyed]
    while {[llength $keyed] > 0} {
      set top [lindex $keyed 0 0]
      set slice {}
      while {[llength $keyed] > 0 && [lindex $keyed 0 0] >= $top - $slice_width} {
        lappend slice [lindex $keyed 0 1]
        set keyed [lrange $keyed 1 end]
      }
      lappend order {*}[order_group_path $slice $previous]
      set previous [lindex $order end]
    }
  }
  return $order
}

proc order_length {order} {
  set length 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    incr length [order_distance $a $b]
  }
  return $length
}

# A flop whose Q drives the D of a later-clocked flop shares that net
# with the hop into its SCD, so the functional hold repair pads the hop
# as well (shadow into active registers, holding into ring registers).
# Such a pair is walked the other way round.
proc order_feeds {launch capture} {
  global arrival_of
  if {[dict get $arrival_of $capture] <= [dict get $arrival_of $launch]} {
    return 0
  }
  set net [[$launch findITerm Q] getNet]
  expr {$net ne "NULL" && [[$capture findITerm D] getNet] eq $net}
}

proc order_turn_feeds {order} {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set launch  [lindex $order [expr {$index - 1}]]
    set capture [lindex $order $index]
    if {[order_feeds $launch $capture]} {
      set order [lreplace $order [expr {$index - 1}] $index $capture $launch]
      incr index
    }
  }
  return $order
}

# Runs of up to move_run flops then move between two neighbours within
# move_reach wherever that shortens the order and every hop it makes
# is free of a latch, in its own rank and status domain. A flop can
# thus leave its slice for a neighbouring one.
set move_reach     60.0
set move_neighbours 12
set move_passes     6
set move_run        3

proc order_domain {inst} {
  global rank_of group_of
  expr {[string match u_ring.u_gate_ring_status* [dict get $group_of $inst]] ? 2 : [dict get $rank_of $inst]}
}

proc order_hop_limit {launch capture} {
  global group_of hop_tolerance group_tolerance
  set group [dict get $group_of $capture]
  if {[dict get $group_of $launch] eq $group} {
    return $hop_tolerance
  }
  expr {[string match */0 $group] ? $group_tolerance : 0.0}
}

# A hop that the latch plan below passes without a latch.
proc plan_hop_free {launch capture} {
  global arrival_of rank_of
  expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch] <= [order_hop_limit $launch $capture]
        && [dict get $rank_of $launch] == [dict get $rank_of $capture] && ![order_feeds $launch $capture]}
}

proc order_hop_free {launch capture} {
  global arrival_of
  expr {[order_domain $launch] == [order_domain $capture]
        && [dict get $arrival_of $capture] - [dict get $arrival_of $launch] <= [order_hop_limit $launch $capture]
        && ![order_feeds $launch $capture]}
}

proc order_moves {order} {
  global order_units move_reach move_neighbours move_passes move_run
  set cell [expr {$move_reach * $order_units}]
  set grid {}
  foreach inst $order {
    lassign [$inst getLocation] x y
    dict set place $inst [list $x $y]
    dict lappend grid [list [expr {$x / int($cell)}] [expr {$y / int($cell)}]] $inst
  }
  set neighbours {}
  foreach inst $order {
    lassign [dict get $place $inst] x y
    set cx [expr {$x / int($cell)}]
    set cy [expr {$y / int($cell)}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
        if {![dict exists $grid $key]} {
          continue
        }
        foreach other [dict get $grid $key] {
          if {$other ne $inst} {
            lassign [dict get $place $other] ox oy
            lappend near [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
          }
        }
      }
    }
    dict set neighbours $inst [lmap item [lrange [lsort -integer -index 0 $near] 0 [expr {$move_neighbours - 1}]] {lindex $item 1}]
  }

  set next {}
  set prev {}
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    dict set next $a $b
    dict set prev $b $a
  }
  dict set prev [lindex $order 0] ""
  dict set next [lindex $order end] ""
  set head [lindex $order 0]

  set moves 0
  for {set pass 0} {$pass < $move_passes} {incr pass} {
    set moved 0
    foreach first $order {
      for {set size 1} {$size <= $move_run} {incr size} {
        set run [list $first]
        for {set last $first} {[llength $run] < $size} {lappend run $last} {
          set last [dict get $next $last]
          if {$last eq ""} {
            break
          }
        }
        set last [lindex $run end]
        if {[llength $run] < $size || $last eq ""} {
          break
        }
        set a [dict get $prev $first]
        set b [dict get $next $last]
        if {$a eq "" || $b eq "" || ![order_hop_free $a $b]} {
          continue
        }
        set saved [expr {[order_distance $a $first] + [order_distance $last $b] - [order_distance $a $b]}]
        set best ""
        foreach other [concat [dict get $neighbours $first] [dict get $neighbours $last]] {
          foreach {u v} [list $other [dict get $next $other] [dict get $prev $other] $other] {
            if {$u eq "" || $v eq "" || $u in $run || $v in $run} {
              continue
            }
            set added [expr {[order_distance $u $first] + [order_distance $last $v] - [order_distance $u $v]}]
            if {$added < $saved && ($best eq "" || $added < [lindex $best 0])
                && [order_hop_free $u $first] && [order_hop_free $last $v]} {
              set best [list $added $u $v]
            }
          }
        }
        if {$best eq ""} {
          continue
        }
        lassign $best added u v
        dict set next $a $b
        dict set prev $b $a
        dict set next $u $first
        dict set prev $first $u
        dict set next $last $v
        dict set prev $v $last
        if {$first eq $head} {
          set head $b
        }
        incr moved
        break
      }
    }
    incr moves $moved
    if {$moved == 0} {
      break
    }
  }

  set result {}
  for {set inst $head} {$inst ne ""} {set inst [dict get $next $inst]} {
    lappend result $inst
  }
  return [list $moves $result]
}

set core_flops   {}
set ring_flops   {}
set status_flops {}
foreach inst $order_flops_all {
  if {[dict get $rank_of $inst] == 0} {
    lappend core_flops $inst
  } elseif {[string match u_ring.u_gate_ring_status* [dict get $group_of $inst]]} {
    lappend status_flops $inst
  } else {
    lappend ring_flops $inst
  }
}

set best {}
foreach width $window_widths {
  foreach west {1 0} {
    set order [order_windows $core_flops $width "" $west]
    if {[llength $ring_flops] > 0} {
      lappend order {*}[order_windows $ring_flops $width [lindex $order end] [expr {!$west}]]
    }
    if {[llength $status_flops] > 0} {
      lappend order {*}[order_group_path $status_flops [lindex $order end]]
    }
    lassign [order_moves [order_turn_feeds $order]] moves order
    set length [order_length $order]
    set direction [expr {$west ? "east" : "west"}]
    puts [format "FLOW-SCAN: windows of %.0f um, core to the %s, %d flop(s) moved, %.0f um of hops" \
      $width $direction $moves [expr {double($length) / $order_units}]]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $width $direction $order]
    }
  }
}
lassign $best order_wire window_width core_direction order
puts [format "FLOW-SCAN: windows of %.0f um kept, core to the %s" $window_width $core_direction]
# A synchronizer's first stage may feed its second stage and a scan
# input alone, so a first stage whose hop would take a latch moves to
# the shortest place within stage_reach positions where the hop out of
# it is free, and where the hop into it is free too if there is one.
# Where no such place lies within reach, the whole order is searched.
set stage_reach 200
for {set index 0} {$index < [llength $order] - 1} {incr index} {
  set stage [lindex $order $index]
  if {![regexp $order_avoid_last [$stage getName]] || [order_hop_free $stage [lindex $order [expr {$index + 1}]]]} {
    continue
  }
  set rest [lreplace $order $index $index]
  set best ""
  foreach reach [list $stage_reach [llength $order]] {
    for {set place [expr {max(1, $index - $reach)}]} {$place < min([llength $rest], $index + $reach)} {incr place} {
      set a [lindex $rest [expr {$place - 1}]]
      set b [lindex $rest $place]
      if {![order_hop_free $stage $b]} {
        continue
      }
      set added [expr {[order_distance $a $stage] + [order_distance $stage $b] - [order_distance $a $b]}]
      if {![order_hop_free $a $stage]} {
        set added [expr {$added + 1e9}]
      }
      if {$best eq "" || $added < [lindex $best 0]} {
        set best [list $added $place]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best ne ""} {
    set order [linsert $rest [lindex $best 1] $stage]
  } else {
    puts "FLOW-SCAN: no free hop out of the synchronizer stage [$stage getName] in the whole order"
  }
}

# The moves above can bring a flop back in front of the flop whose D it
# drives, so such pairs turn once more, unless one of them is a
# synchronizer's first stage, whose place was set just now.
for {set index 1} {$index < [llength $order]} {incr index} {
  set launch  [lindex $order [expr {$index - 1}]]
  set capture [lindex $order $index]
  if {[order_feeds $launch $capture] && ![regexp $order_avoid_last [$launch getName]]
      && ![regexp $order_avoid_last [$capture getName]]} {
    set order [lreplace $order [expr {$index - 1}] $index $capture $launch]
    incr index
  }
}

set feed_left 0
foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
  incr feed_left [order_feeds $launch $capture]
}
if {$feed_left > 0} {
  puts "FLOW-SCAN: $feed_left hop(s) left on a functional data net into a later clock"
}


# Chains keep their lengths, so the stitch step's chain report stays
# true. A chain that would end on a synchronizer's first stage swaps
# that flop with the nearest earlier flop of its group, or else moves
# it to the head as the stitch step does.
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
      if {[dict get $group_of $inst] ne [dict get $group_of $last]} {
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
# Lockup latches
# ------------------------------------------------------------

# Leaf with a free load, no later than the limit, nearest to the flop
# and within reach of it (latch_reach unless given), among the leaves
# whose group matches the pattern; "" if none. A leaf further away
# clocked its latch late by its own wire (0.22 ns over 1,224 um) and
# broke the clock slew limit. A head latch stands at its leaf instead.
set latch_reach 150.0
proc lockup_leaf {pattern limit near {reach ""} {earliest -1e9}} {
  global leaf_loads leaf_group leaf_arrival leaf_place lockup_fanout latch_reach order_units
  if {$reach eq ""} {
    set reach $latch_reach
  }
  lassign [$near getLocation] x y
  set best ""
  dict for {leaf group} $leaf_group {
    if {![regexp $pattern $group] || [dict get $leaf_loads $leaf] >= $lockup_fanout
        || [dict get $leaf_arrival $leaf] > $limit || [dict get $leaf_arrival $leaf] < $earliest} {
      continue
    }
    lassign [dict get $leaf_place $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance > $reach * $order_units} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  return [lindex $best 1]
}

# A full launch group lends a leaf of another group of its rank that
# moves with it: any core group, or any ring group but the status
# registers', which the shift stage taps ahead of the ring delay. A
# lent leaf that arrives at least lend_lead before the launch flop comes
# first, because another group's tree can move by that much against the
# launch's from the placement estimate to the routes: a lent leaf 0.02
# ns late by the estimate took two hold delay cells onto a hop.
# Failing that, the latch takes the first net up the launch flop's
# branch with a free load and the leaf's polarity, which arrives
# earlier than the leaf, once leaves within twice the reach are found
# taken. The climb passes buffers, inverters and delay cells alone,
# takes no net that a delay cell drives, and stops at a clock gate.
proc lockup_clock {launch} {
  global group_of rank_of arrival_of latch_late lend_lead leaf_loads lockup_fanout latch_reach
  set group [dict get $group_of $launch]
  set limit [expr {[dict get $arrival_of $launch] + $latch_late}]
  set lent_limit [expr {[dict get $arrival_of $launch] - $lend_lead}]
  set leaf ""
  foreach reach [list $latch_reach [expr {2.0 * $latch_reach}]] {
    if {$leaf eq ""} {
      set leaf [lockup_leaf "^[regsub -all {\W} $group {\\&}]\$" $limit $launch $reach]
    }
    foreach lent [list $lent_limit $limit] {
      if {$leaf eq "" && [dict get $rank_of $launch] == 0} {
        set leaf [lockup_leaf {^(?!u_ring)} $lent $launch $reach]
      } elseif {$leaf eq "" && ![string match u_ring.u_gate_ring_status* $group]} {
        set leaf [lockup_leaf {^u_ring(?!\.u_gate_ring_status)} $lent $launch $reach]
      }
    }
  }

  # The climb takes first a net no slower than the launch flop's own
  # clock: a net inside a tree with two large inverters put 214 ps on
  # its latch, against 150 ps allowed.
  foreach strict {1 0} {
    set net [[$launch findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$leaf eq "" && $depth < 8} {incr depth} {
      set driver [order_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        break
      }
      set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
      set net [[$driver findITerm A] getNet]
      if {$inverted} {
        continue
      }

      # A net driven by a delay cell, such as the input of an event
      # leaf's buffer, has a delay cell's slow edge.
      set source [order_driver $net]
      if {$source ne "" && [string match sg13g2_dlygate* [[$source getMaster] getName]]} {
        continue
      }
      set output [lindex [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
      if {$strict && [get_property [get_pins "[$source getName]/[$output getName]"] slew_max]
          > [get_property [get_pins "[$launch getName]/CLK"] slew_max]} {
        continue
      }
      set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
      if {![dict exists $leaf_loads [$net getName]]} {
        dict set leaf_loads [$net getName] $loads
      }
      if {[dict get $leaf_loads [$net getName]] < $lockup_fanout} {
        set leaf [$net getName]
      }
    }
  }
  return $leaf
}

# A latch for each hop of a chain that needs one, as a list of
# positions in the chain (0 ahead of the first flop, n behind the last)
# with the leaf that clocks it.
proc port_distance {port inst} {
  global order_block order_units
  set box [[$order_block findBTerm $port] getBBox]
  lassign [$inst getLocation] x y
  expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $order_units}
}

set latch_plans {}
set latch_misses 0
set planned {}
set chain 0
foreach members $chains {
  set plan {}
  set head [lindex $members 0]
  if {[dict get $rank_of $head] != 0 || [dict get $arrival_of $head] > $mean_arrival - $head_lead} {
    set leaf [lockup_leaf {^(?!u_ring)} [expr {$mean_arrival - $head_lead}] $head 1e6 \
      [expr {$mean_arrival - $head_lead - $head_window}]]
    if {$leaf eq ""} {
      puts "FLOW-SCAN: no early leaf with a free load for the head [$head getName]"
      incr latch_misses
    } else {
      # A latch far from its leaf would slow the leaf's own flops, so it
      # stands at the leaf's driver and its data wire runs instead.
      set place [$head getLocation]
      lassign [dict get $leaf_place $leaf] lx ly
      if {abs($lx - [lindex $place 0]) + abs($ly - [lindex $place 1]) > $head_reach * $order_units} {
        set place [list $lx $ly]
      }
      lappend plan [list 0 $leaf head $place]
      dict incr leaf_loads $leaf
    }
  }
  for {set index 1} {$index < [llength $members]} {incr index} {
    set launch  [lindex $members [expr {$index - 1}]]
    set capture [lindex $members $index]
    set skew [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
    set same [expr {[dict get $group_of $launch] eq [dict get $group_of $capture]}]
    if {$skew <= [order_hop_limit $launch $capture] && [dict get $rank_of $launch] == [dict get $rank_of $capture]} {
      continue
    }

    # A synchronizer's first stage may feed its second stage and a scan
    # input alone, so it moves to the front of its group's run, and the
    # hops from there are judged again.
    if {[regexp $order_avoid_last [$launch getName]]} {
      set first [expr {$index - 1}]
      while {$first > 0 && [dict get $group_of [lindex $members [expr {$first - 1}]]] eq [dict get $group_of $launch]} {
        incr first -1
      }
      if {$first == $index - 1} {
        # The stage already leads its group's run, so it moves to the
        # place in its chain, not the last, where the hop out of it takes
        # no latch, at the least added wire.
        set rest [lreplace $members $first $first]
        set best ""
        for {set place 1} {$place < [llength $rest]} {incr place} {
          set a [lindex $rest [expr {$place - 1}]]
          set b [lindex $rest $place]
          if {![plan_hop_free $launch $b]} {
            continue
          }
          set added [expr {[order_distance $a $launch] + [order_distance $launch $b] - [order_distance $a $b]}]
          if {[regexp $order_avoid_last [$a getName]] || ![plan_hop_free $a $launch]} {
            set added [expr {$added + 1e9}]
          }
          if {$best eq "" || $added < [lindex $best 0]} {
            set best [list $added $place]
          }
        }
        if {$best eq ""} {
          puts "FLOW-SCAN: no lockup latch may follow the synchronizer stage [$launch getName]"
          incr latch_misses
          continue
        }
        set place [lindex $best 1]
        puts [format "FLOW-SCAN: synchronizer stage %s moved in chain %d from %d to %d" [$launch getName] $chain $first $place]
        set members [linsert $rest $place $launch]
        set restart [expr {max(1, min($place, $first))}]
        set kept {}
        foreach item $plan {
          if {[lindex $item 0] >= $restart} {
            dict incr leaf_loads [lindex $item 1] -1
          } else {
            lappend kept $item
          }
        }
        set plan $kept
        set index [expr {$restart - 1}]
        continue
      }
      set members [linsert [lreplace $members [expr {$index - 1}] [expr {$index - 1}]] $first $launch]
      set kept {}
      foreach item $plan {
        if {[lindex $item 0] > $first} {
          dict incr leaf_loads [lindex $item 1] -1
        } else {
          lappend kept $item
        }
      }
      set plan $kept
      set index $first
      continue
    }
    set leaf [lockup_clock $launch]
    if {$leaf eq ""} {
      puts "FLOW-SCAN: no leaf with a free load for the hop [$launch getName] to [$capture getName]"
      incr latch_misses
      continue
    }
    lappend plan [list $index $leaf [expr {$same ? "leaf" : "group"}] [$launch getLocation]]
    dict incr leaf_loads $leaf
  }
  set tail [lindex $members end]
  if {[dict get $rank_of $tail] == 0 && [dict get $arrival_of $tail] < $mean_arrival + $tail_lag
      && [port_distance "scan_out\[$chain\]" $tail] < $port_reach} {
    set leaf [lockup_clock $tail]
    if {$leaf eq ""} {
      puts "FLOW-SCAN: no leaf with a free load for the tail [$tail getName]"
      incr latch_misses
    } else {
      lappend plan [list [llength $members] $leaf tail [$tail getLocation]]
      dict incr leaf_loads $leaf
    }
  }
  lappend latch_plans $plan
  lappend planned $members
  incr chain
}
set chains $planned
if {$latch_misses > 0} {
  flow_fail "$latch_misses hop(s) need a lockup latch and find no leaf for it"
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

# Each latch stands at the flop ahead of it, a head latch at its chain's
# first flop, open while its leaf's clock is low, with RESET_B tied high.
# A tie serves up to lockup_fanout latches within tie_reach of it.
set tie_reach    100.0
set lockup_count 0
set lockup_ties  {}
set db [ord::get_db]
proc lockup_high {x y} {
  global order_block order_units db lockup_tie lockup_ties lockup_fanout tie_reach
  set limit [expr {$tie_reach * $order_units}]
  for {set index 0} {$index < [llength $lockup_ties]} {incr index} {
    lassign [lindex $lockup_ties $index] net tx ty loads
    if {$loads < $lockup_fanout && abs($tx - $x) + abs($ty - $y) <= $limit} {
      lset lockup_ties $index 3 [expr {$loads + 1}]
      return $net
    }
  }
  set count [llength $lockup_ties]
  set tie  [odb::dbInst_create $order_block [$db findMaster $lockup_tie] scan_lockup_tie_$count]
  set high [odb::dbNet_create $order_block scan_lockup_high_$count]
  [$tie findITerm L_HI] connect $high
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend lockup_ties [list $high $x $y 1]
  return $high
}

proc lockup_latch {input_net leaf place} {
  global order_block db lockup_master lockup_count
  lassign $place x y
  set latch [odb::dbInst_create $order_block [$db findMaster $lockup_master] scan_lockup_$lockup_count]
  set output [odb::dbNet_create $order_block scan_lockup_net_$lockup_count]
  [$latch findITerm D] connect $input_net
  [$latch findITerm GATE_N] connect [$order_block findNet $leaf]
  [$latch findITerm RESET_B] connect [lockup_high $x $y]
  [$latch findITerm Q] connect $output
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr lockup_count
  return $output
}

foreach members $chains head $chain_heads end $chain_ends plan $latch_plans {
  set net $head
  set latches [dict create {*}[concat {*}[lmap item $plan {list [lindex $item 0] [lrange $item 1 end]}]]]
  for {set index 0} {$index <= [llength $members]} {incr index} {
    if {[dict exists $latches $index]} {
      lassign [dict get $latches $index] leaf kind place
      set net [lockup_latch $net $leaf $place]
    }
    if {$index == [llength $members]} {
      break
    }
    set inst [lindex $members $index]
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

# Latches are named in chain order, as planned.
estimate_parasitics -placement
set latch_index 0

# chains
set report [open $order_report w]
puts $report [format "Mean clock arrival of the core scan flops %.3f ns (fast corner, placement estimate)" $mean_arrival]
puts $report ""
puts $report [format "%-5s %6s %6s %6s %10s %8s %8s %8s %8s %10s" \
  chain length leaves groups group_hops latches head tail worst_ns hop_wire_um]
set latch_lines {}
set total_group_hops 0
set total_wire       0.0
set kinds {head 0 group 0 leaf 0 tail 0}
foreach members $chains plan $latch_plans chain [lsearch -all [lrepeat $order_chain_count x] x] {
  set group_hops 0
  set worst -1.0
  set wire 0.0
  set latched [lmap item $plan {lindex $item 0}]
  set index 0
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    incr index
    set skew [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
    set wire [expr {$wire + double([order_distance $launch $capture]) / $order_units}]
    if {[dict get $group_of $launch] ne [dict get $group_of $capture]} {
      incr group_hops
    }
    if {[lsearch -exact $latched $index] < 0} {
      set worst [expr {max($worst, $skew)}]
    }
  }
  foreach item $plan {
    lassign $item index leaf kind
    dict incr kinds $kind
    set launch  [expr {$index == 0 ? "scan_in\[$chain\]" : [[lindex $members [expr {$index - 1}]] getName]}]
    set capture [expr {$index == [llength $members] ? "scan_out\[$chain\]" : [[lindex $members $index] getName]}]
    set latch scan_lockup_$latch_index
    incr latch_index
    lappend latch_lines [format "%-5d %-6s %-16s %-44s %-44s %7.3f %7.3f  %s" $chain $kind $latch $launch $capture \
      [expr {$index == 0 ? $mean_arrival : [dict get $arrival_of [lindex $members [expr {$index - 1}]]]}] \
      [get_property [get_pins $latch/GATE_N] arrival_min_rise] $leaf]
  }
  set leaves [llength [lsort -unique [lmap inst $members {dict get $leaf_of $inst}]]]
  set groups [llength [lsort -unique [lmap inst $members {dict get $group_of $inst}]]]
  puts $report [format "%-5d %6d %6d %6d %10d %8d %8s %8s %8.3f %10.0f" \
    $chain [llength $members] $leaves $groups $group_hops [llength $plan] \
    [expr {[lindex $plan 0 2] eq "head" ? "latch" : "flop"}] [expr {[lindex $plan end 2] eq "tail" ? "latch" : "flop"}] \
    $worst $wire]
  incr total_group_hops $group_hops
  set total_wire [expr {$total_wire + $wire}]
}
# latches
puts $report ""
puts $report "Lockup latches (clock arrival of the launch flop, or the mean for a head, and of the latch, fast corner, ns)"
puts $report [format "%-5s %-6s %-16s %-44s %-44s %7s %7s  %s" chain kind latch launch capture launch latch leaf]
foreach line $latch_lines {
  puts $report $line
}
close $report
puts [format "FLOW-SCAN: chains ordered by windows and arrival slices, %d group hops, %d lockup latches (%d head, %d group, %d leaf, %d tail), %.0f um of hops" \
  $total_group_hops $lockup_count [dict get $kinds head] [dict get $kinds group] [dict get $kinds leaf] [dict get $kinds tail] $total_wire]
