# ============================================================
# ties.tcl : shared tie cells at the SRAM pin edges
# ============================================================

# ------------------------------------------------------------
# Constants
# ------------------------------------------------------------

# Value that a tie cell gives a net, directly or through buffers and
# inverters; empty for a net that is not constant.
proc tie_value {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
      return 1
    }
    if {$master eq "sg13g2_tielo"} {
      return 0
    }
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      set value [tie_value [[$inst findITerm A] getNet]]
      if {$value eq "" || $kind eq "buf"} {
        return $value
      }
      return [expr {1 - $value}]
    }
    return ""
  }
  return ""
}

# Every macro input that sits on a constant, as a dict of
# "instance/pin" to its value.
proc macro_tied_pins {} {
  set pins [dict create]
  foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set value [tie_value [$iterm getNet]]
      if {$value ne ""} {
        dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" $value
      }
    }
  }
  return $pins
}

# ------------------------------------------------------------
# Grouping
# ------------------------------------------------------------

# Pins of one value on one macro, in order along the pin edge, split
# where the gap exceeds gap_limit and then into runs of at most
# max_loads pins of near equal size. Each pin is {iterm position}.
proc tie_groups {pins max_loads gap_limit} {
  set sorted [lsort -real -index 1 $pins]
  set runs {}
  set run {}
  set last ""
  foreach pin $sorted {
    set position [lindex $pin 1]
    if {$last ne "" && $position - $last > $gap_limit} {
      lappend runs $run
      set run {}
    }
    lappend run $pin
    set last $position
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }

  set groups {}
  foreach run $runs {
    set count [llength $run]
    set parts [expr {($count + $max_loads - 1) / $max_loads}]
    set start 0
    for {set part 1} {$part <= $parts} {incr part} {
      set stop [expr {$part * $count / $parts}]
      lappend groups [lrange $run $start [expr {$stop - 1}]]
      set start $stop
    }
  }
  return $groups
}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

# Legal site nearest to a point, over every row in which the cell fits;
# returns {x y orient} in database units.
proc nearest_site {master x y} {
  set width [$master getWidth]
  set best {}
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box  [$row getBBox]
    set step [$row getSpacing]
    set last [expr {[$box xMax] - $width}]
    if {$last < [$box xMin]} {
      continue
    }
    set column [expr {round(double($x - $width / 2 - [$box xMin]) / $step)}]
    set site_x [expr {[$box xMin] + $column * $step}]
    set site_x [expr {max([$box xMin], min($last - ($last - [$box xMin]) % $step, $site_x))}]
    set row_y  [$box yMin]
    set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y + [$box dy] / 2 - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $site_x $row_y [$row getOrient]]
    }
  }
  if {$best eq ""} {
    flow_fail "no row takes a [$master getName]"
  }
  return $best
}

# ------------------------------------------------------------
# Shared ties
# ------------------------------------------------------------

# The tied inputs of each macro are grouped by value and by place along
# the pin edge, and each group is driven by one tie cell placed at the
# middle of the group. The per-pin ties are removed. Shared nets and
# cells are marked dont_touch, because repair_design splits a tie net
# into one cell per pin again.
proc share_macro_ties {max_loads gap_limit} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set gap   [expr {round($gap_limit * $units)}]
  set before [macro_tied_pins]
  set old_nets {}
  set ties 0

  foreach inst [block_instances] {
    set macro [$inst getName]
    set box   [$inst getBBox]
    set by_value [dict create 0 {} 1 {}]
    set edges {}
    foreach iterm [$inst getITerms] {
      set key "$macro/[[$iterm getMTerm] getName]"
      if {![dict exists $before $key]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [$pin_box xCenter]
      set y [$pin_box yCenter]
      set edge [lindex [lsort -integer -index 1 [list \
          [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]] \
          [list west  [expr {$x - [$box xMin]}]] [list east  [expr {[$box xMax] - $x}]]]] 0 0]
      lappend edges $edge
      set position [expr {$edge in {south north} ? $x : $y}]
      dict lappend by_value [dict get $before $key] [list $iterm $position $x $y]
    }
    if {[llength [lsort -unique $edges]] > 1} {
      flow_fail "$macro has tied pins on more than one edge: [lsort -unique $edges]"
    }

    # Groups by value
    foreach value {0 1} {
      set word   [expr {$value ? "high" : "low"}]
      set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set output [expr {$value ? "L_HI" : "L_LO"}]
      set index 0
      foreach group [tie_groups [dict get $by_value $value] $max_loads $gap] {
        set xs [lmap pin $group {lindex $pin 2}]
        set ys [lmap pin $group {lindex $pin 3}]
        set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

        set name "${macro}_tie_${word}_$index"
        set tie  [odb::dbInst_create $block $master $name]
        set net  [odb::dbNet_create $block "${macro}_tied_${word}_$index"]
        [$tie findITerm $output] connect $net
        foreach pin $group {
          set iterm [lindex $pin 0]
          lappend old_nets [[$iterm getNet] getName]
          $iterm disconnect
          $iterm connect $net
        }

        lassign [nearest_site $master $middle_x $middle_y] site_x site_y orient
        $tie setOrient $orient
        $tie setLocation $site_x $site_y
        $tie setPlacementStatus PLACED
        set_dont_touch [$tie getName]
        set_dont_touch [$net getName]
        incr index
        incr ties
      }
    }
  }

  # Per-pin ties
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_drivers $net
    }
  }

  check_macro_ties $before $max_loads
  puts "FLOW-TIES: [dict size $before] macro pins on $ties shared tie cells"
  return $ties
}

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# Every macro pin keeps the constant that it had, and no shared tie
# drives more than max_loads pins.
proc check_macro_ties {before max_loads} {
  set after [macro_tied_pins]
  set errors 0
  dict for {pin value} $before {
    if {![dict exists $after $pin] || [dict get $after $pin] ne $value} {
      set now [expr {[dict exists $after $pin] ? [dict get $after $pin] : "open"}]
      puts "FLOW-TIES: $pin was $value, is $now"
      incr errors
    }
  }
  if {[dict size $after] != [dict size $before]} {
    puts "FLOW-TIES: [dict size $before] tied macro pins before, [dict size $after] after"
    incr errors
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > $max_loads} {
      puts "FLOW-TIES: [$inst getName] drives $loads pins"
      incr errors
    }
  }
  if {$errors > 0} {
    flow_fail "$errors fault(s) in the shared macro ties"
  }
}
