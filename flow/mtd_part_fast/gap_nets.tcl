# ============================================================
# gap_nets.tcl : nets and free tracks of the column gap
# ============================================================

# Across each macro row only the column gap carries north-south wires,
# so every net with pins both south and north of the row's middle needs
# one vertical track there. Placed cells count by their place, unplaced
# ones by the band that the plan gives them.

source [file join [file dirname [info script]] .. lib.tcl]
source [file join [file dirname [info script]] bands.tcl]

set stage       [flow_setting FLOW_FROM]
set report_path [file join [flow_setting FLOW_OUT] gap_nets_$stage.rpt]

# Reserve of the global route on each vertical layer
set vertical {Metal2 0.40 Metal4 0.15}

load_stage $stage
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Macro rows and gap
# ------------------------------------------------------------

set rows [dict create]
foreach inst [block_instances] {
  set box [$inst getBBox]
  set key [$box yMin]
  dict lappend rows $key [list [$box xMin] [$box xMax] [$box yMax]]
}
if {[dict size $rows] == 0} {
  flow_fail "no macros in $stage"
}

# ------------------------------------------------------------
# Pin heights
# ------------------------------------------------------------

# Each band's planned height is its middle between the macro rows.
set row_keys [lsort -integer [dict keys $rows]]
set band_y [list [expr {[lindex $row_keys 0] / 2}]]
for {set index 1} {$index < [llength $row_keys]} {incr index} {
  set below [lindex [dict get $rows [lindex $row_keys [expr {$index - 1}]]] 0 2]
  set above [lindex $row_keys $index]
  if {$above - $below > 40 * $units} {
    lappend band_y [expr {($below + $above) / 2}]
  }
}
set read_bands [read_cone_bands]

proc pin_height {iterm} {
  global read_bands band_y
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    return [[$iterm getBBox] yCenter]
  }
  set name [$inst getName]
  set band [expr {[dict exists $read_bands $name] ? [dict get $read_bands $name] : [band_of_unit $name]}]
  return [lindex $band_y $band]
}

set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    set y [pin_height $iterm]
    set low  [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set y [[$bterm getBBox] yCenter]
    set low  [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  if {$low ne "" && $high > $low} {
    lappend spans [list $low $high [$net getName]]
  }
}

# ------------------------------------------------------------
# Tracks
# ------------------------------------------------------------

# Free tracks of a vertical layer between x0 and x1 at height y: grid
# lines that no supply wire or via on that layer covers.
proc free_tracks {layer_name x0 x1 y} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set lines {}
  foreach x [$grid getGridX] {
    if {$x > $x0 && $x < $x1} {
      lappend lines $x
    }
  }
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set closed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMin] > $y || [$box yMax] < $y || [$box xMax] < $x0 || [$box xMin] > $x1} {
          continue
        }
        set hit 0
        if {[$box isVia]} {
          foreach shape [$box getViaBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              set hit 1
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          set hit 1
        }
        if {!$hit} {
          continue
        }
        foreach x $lines {
          if {$x + $half > [$box xMin] && $x - $half < [$box xMax]} {
            dict set closed $x 1
          }
        }
      }
    }
  }
  return [list [llength $lines] [dict size $closed]]
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set stream [open $report_path w]
puts $stream [format "%-10s %9s %9s %6s %6s %6s %6s %6s %8s %6s" \
  row_y_um gap_x0_um gap_um nets M2 M2_pwr M4 M4_pwr capacity margin]
foreach key $row_keys {
  set members [lsort -integer -index 0 [dict get $rows $key]]
  set gap_x0 [lindex $members 0 1]
  set gap_x1 [lindex $members end 0]
  set y [expr {($key + [lindex $members 0 2]) / 2}]
  set crossing 0
  foreach span $spans {
    if {[lindex $span 0] < $y && [lindex $span 1] > $y} {
      incr crossing
    }
  }
  set capacity 0.0
  set columns {}
  foreach {layer reserve} $vertical {
    lassign [free_tracks $layer $gap_x0 $gap_x1 $y] total closed
    lappend columns $total $closed
    set capacity [expr {$capacity + ($total - $closed) * (1.0 - $reserve)}]
  }
  set line [format "%-10.2f %9.2f %9.2f %6d %6d %6d %6d %6d %8.0f %6.0f" \
    [expr {double($key) / $units}] [expr {double($gap_x0) / $units}] [expr {double($gap_x1 - $gap_x0) / $units}] \
    $crossing {*}$columns $capacity [expr {$capacity - $crossing}]]
  puts $stream $line
  puts "FLOW-GAP: $line"
}
close $stream
