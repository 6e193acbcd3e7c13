# ============================================================
# bands.tcl : logic bands of the fast partition and gap nets
# ============================================================

# Bands, south to north, and the wrappers whose logic each one holds.
# The south band takes every unit that no other band names.
set band_units {
  south    {}
  map_low  {u_clutter_map u_map0 u_map1}
  map_high {u_map2 u_map3}
}

proc band_of_unit {name} {
  global band_units
  set index 0
  foreach {band units} $band_units {
    foreach unit $units {
      if {[string match $unit.* $name] || [string match $unit/* $name]} {
        return $index
      }
    }
    incr index
  }
  return 0
}

# The read multiplexer and capture registers of a macro stand in its
# band whatever unit they belong to: they are the cells that its data
# outputs reach through logic alone, up to the first register. Returns
# a dict of instance name and band.
proc read_cone_bands {} {
  set bands [dict create]
  foreach inst [block_instances] {
    set band [band_of_unit [$inst getName]]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal] || [[$load getMaster] getType] eq "BLOCK" || [dict exists $bands [$load getName]]} {
            continue
          }
          dict set bands [$load getName] $band
          if {[[$load getMaster] isSequential]} {
            continue
          }
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $bands
}

# Nets that cross each cut between neighbouring bands, by the band plan:
# a net crosses a cut when it has pins in bands on either side. Ports
# are on the south edge.
proc planned_gap_crossings {} {
  global band_units
  set block [ord::get_db_block]
  set read_bands [read_cone_bands]
  set band_count [expr {[llength $band_units] / 2}]
  set crossings  [lrepeat [expr {$band_count - 1}] 0]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set low  [expr {[llength [$net getBTerms]] > 0 ? 0 : $band_count}]
    set high -1
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $read_bands $name]} {
        set band [dict get $read_bands $name]
      } else {
        set band [band_of_unit $name]
      }
      set low  [expr {min($low, $band)}]
      set high [expr {max($high, $band)}]
    }
    for {set cut $low} {$cut < $high} {incr cut} {
      lset crossings $cut [expr {[lindex $crossings $cut] + 1}]
    }
  }
  return $crossings
}

# Puts each standard cell that is in no region into the region of its
# planned band (band_NAME), where that band has one, and returns the
# planned cell area of each band.
proc fill_band_regions {} {
  global band_units
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set regions {}
  foreach {band members} $band_units {
    lappend regions [$block findRegion band_$band]
  }
  set read_bands [read_cone_bands]
  set areas [lrepeat [llength $regions] 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [is_physical_only $master]} {
      continue
    }
    set name [$inst getName]
    set band [expr {[dict exists $read_bands $name] ? [dict get $read_bands $name] : [band_of_unit $name]}]
    set region [lindex $regions $band]
    if {$region ne "NULL" && [$inst getRegion] eq "NULL"} {
      $region addInst $inst
    }
    lset areas $band [expr {[lindex $areas $band] + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  }
  return $areas
}
