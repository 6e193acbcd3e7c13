# ============================================================
# pdn.tcl : power grid of mtd_top
# ============================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------

# Top cells are on VDD_AO, the partitions on VDD_MTD, and all share VSS.
add_global_connection -net VDD_AO  -inst_pattern {^(?!u_part[0-3]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_MTD -inst_pattern {^u_part[0-3]$}       -pin_pattern {^VDD$} -power
add_global_connection -net VSS     -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_MTD

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------

# TopMetal2 straps run the whole core height at the partitions' stripe
# pitch: VDD_MTD and VSS over the partition stripes, VDD_AO midway.
# TopMetal1 bars in the spine and the north margin join each net's
# straps. Lines wider than 5 um keep 5 um to their neighbours (TM2.bR).
set rail_width 0.44
set core       [$block getCoreArea]
set core_y0    [expr {double([$core yMin]) / $units}]
set core_top   [expr {double([$core dy]) / $units}]
set part_y0    [expr {double([[[$block findInst u_part0] getBBox] yMin]) / $units - $core_y0}]
set part_y1    [expr {double([[[$block findInst u_part0] getBBox] yMax]) / $units - $core_y0}]

define_pdn_grid -name top_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top_grid -layer Metal1 -width $rail_width -followpins

dict for {net offset} $strap_offsets {
  add_pdn_stripe -grid top_grid -layer TopMetal2 -nets $net -width [dict get $strap_widths $net] \
    -pitch [dict get $strap_pitches $net] -offset $offset
}

# Bars lie in the row-free strip at the foot of the spine and in the
# north margin, one of each net.
set spine_bar  5.0
set north_bar  [expr {$part_y1 + (($core_top - $part_y1) - 3.0 * $bar_width - 2.0 * $bar_gap) / 2.0}]
set bar_index 0
foreach net {VDD_AO VDD_MTD VSS} {
  foreach base [list $spine_bar $north_bar] {
    set offset [expr {$base + $bar_index * ($bar_width + $bar_gap) + $bar_width / 2.0}]
    add_pdn_stripe -grid top_grid -layer TopMetal1 -nets $net -width $bar_width -pitch $core_top -offset $offset -number_of_straps 1
  }
  incr bar_index
}

add_pdn_connect -grid top_grid -layers {Metal1 TopMetal2}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------
# Partition grid
# ------------------------------------------------------------

# Vias join each partition stripe to the strap above it along their
# whole overlap.
define_pdn_grid -name part_grid -macro -cells mtd_part -grid_over_boundary
add_pdn_connect -grid part_grid -layers {TopMetal1 TopMetal2}

# Straps keep their full length, since the taps join their ends later.
pdngen -skip_trim

# ------------------------------------------------------------
# Taps
# ------------------------------------------------------------

# Each tap widens the end of its strap out to the die edge and is a
# pin of the strap's net.
set die [$block getDieArea]
set tap_half [expr {round($tap_width / 2.0 * $units)}]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach tap $tap_plan {
  lassign $tap net center width
  set net_object [$block findNet $net]
  set wire [lindex [$net_object getSWires] 0]
  set x [expr {round($center * $units)}]
  foreach edge {south north} {
    if {$edge eq "south"} {
      set y0 [$die yMin]
      set y1 [expr {[$core yMin] + $tap_half}]
    } else {
      set y0 [expr {[$core yMax] - $tap_half}]
      set y1 [$die yMax]
    }
    odb::dbSBox_create $wire $layer [expr {$x - $tap_half}] $y0 [expr {$x + $tap_half}] $y1 STRIPE
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net_object $net]
      $bterm setIoType INOUT
      $bterm setSigType [$net_object getSigType]
      $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $tap_half}] $y0 [expr {$x + $tap_half}] $y1
    $pin setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

check_supply_pins
check_supply_grid {VDD_AO VDD_MTD VSS}
check_wide_spacing TopMetal2 5.0 5.0 50.0
