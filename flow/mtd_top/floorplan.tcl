# ============================================================
# floorplan.tcl : die, partitions, gates, straps and pins
# ============================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------

set channel_width      20.0
set side_margin        20.0
set spine_min          257.7
set north_margin       72.0
set core_margin_x      4.80
set core_margin_y      11.34
set block_halo         12.0
set site_width         0.48
set row_height         3.78
set utilization_target 0.55
set repair_allowance   0.06
set bar_width          12.0
set bar_gap            6.0

# Supply bars take a row-free strip at the foot of the spine.
set bar_zone [expr {3.0 * $bar_width + 2.0 * $bar_gap + 10.0}]

set scan_pairs {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ------------------------------------------------------------
# Measured cell area
# ------------------------------------------------------------

set scan_growth 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_pairs $name]} {
    set twin [[ord::get_db] findMaster [dict get $scan_pairs $name]]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [[$inst getMaster] getWidth]) * [$twin getHeight] / ($units * $units)}]
  }
}
set synth_area    [std_cell_area]
set expected_area [expr {$synth_area * (1.0 + $repair_allowance) + $scan_growth}]

# ------------------------------------------------------------
# Die
# ------------------------------------------------------------

set part_master [[ord::get_db] findMaster mtd_part]
if {$part_master eq "NULL"} {
  flow_fail "partition abstract mtd_part not read"
}
set part_width  [expr {double([$part_master getWidth]) / $units}]
set part_height [expr {double([$part_master getHeight]) / $units}]

set part_step  [expr {$part_width + $channel_width}]
set part_x0    [snap_up $side_margin $site_width]
set die_width  [snap_up [expr {$part_x0 + 4.0 * $part_width + 3.0 * $channel_width + $side_margin}] $site_width]

# Top cells sit in the spine alone, so its rows take the measured
# area at the target: spine = margin + bars + rows + halo.
set spine_rows   [expr {$expected_area / $utilization_target / ($die_width - 2.0 * $core_margin_x)}]
set spine_height [expr {max($spine_min, $core_margin_y + $bar_zone + $spine_rows + $block_halo)}]
set part_y       [expr {$core_margin_y + [snap_up [expr {$spine_height - $core_margin_y}] $row_height]}]
set die_height [expr {$core_margin_y + [snap_up [expr {$part_y + $part_height + $north_margin - $core_margin_y}] $row_height]}]

set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------
# Partitions
# ------------------------------------------------------------

# u_part0 to u_part3 stand west to east above the spine. Their step is
# a whole number of the partitions' own stripe pitch, so one regular
# strap pattern at the top covers every partition stripe.
set partitions {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne "mtd_part"} {
    continue
  }
  if {![regexp {^u_part([0-3])$} [$inst getName] -> index]} {
    flow_fail "partition [$inst getName] has no place in the plan"
  }
  set x [expr {$part_x0 + $index * $part_step}]
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set partitions [$inst getName] R0
}
if {[dict size $partitions] != 4} {
  flow_fail "expected 4 partitions, found [dict size $partitions]"
}
check_macros $partitions

# Rows stay in the spine alone, above the strip left free for the
# TopMetal1 supply bars, so every rail crosses the straps of its net.
# The partitions' pins spread along their south edges, and with rows up
# to 4 um below them the global route overflowed by 1 to 4 Metal2 and
# Metal3 tracks in the gcells where the pin wires turn. Rows stop
# block_halo below the partitions, which leaves those gcells to the
# wires.
set row_low  [expr {round(($core_margin_y + $bar_zone) * $units)}]
set row_high [expr {round(($part_y - $block_halo) * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_low || [$box yMax] > $row_high} {
    odb::dbRow_destroy $row
  }
}

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------

# Each partition's clock gate sits in the spine right under the
# partition's clk pin, so the gated net is a short stub.
set gates_placed 0
set partition_gates {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^u_gate([0-3])[./]} [$inst getName] -> index]} {
    continue
  }
  set part [$block findInst u_part$index]
  set clock_net [[$part findITerm clk] getNet]
  if {[lsearch [lmap iterm [$clock_net getITerms] {$iterm getInst}] $inst] < 0} {
    flow_fail "[$inst getName] does not drive the clock of u_part$index"
  }
  set pin_box [[$part findITerm clk] getBBox]
  set core [$block getCoreArea]
  set site_dbu [expr {round($site_width * $units)}]
  set row_dbu  [expr {round($row_height * $units)}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[[$part getBBox] yMin] - round($block_halo * $units) - $row_dbu}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set partition_gates $index $inst
  incr gates_placed
}
if {$gates_placed != 4} {
  flow_fail "expected 4 partition clock gates, placed $gates_placed"
}

# ------------------------------------------------------------
# Partition interface cells
# ------------------------------------------------------------

# Clamps sit right under the partition outputs they isolate, and every
# partition input is driven by a buffer of its own under its pin. Both
# nets are held from repair: a buffer between an output and its clamp
# would be always-on logic with a floating input in standby.
set interface_rows   4
set interface_buffer sg13g2_buf_2
set clamp_masters    {sg13g2_and2_1 sg13g2_or2_1}
set core     [$block getCoreArea]
set site_dbu [expr {round($site_width * $units)}]
set row_dbu  [expr {round($row_height * $units)}]
set buffer_master [[ord::get_db] findMaster $interface_buffer]

set interface_cells 0
for {set index 0} {$index < 4} {incr index} {
  set part [$block findInst u_part$index]
  set top_row [expr {[[$part getBBox] yMin] - round($block_halo * $units) - $row_dbu}]
  set top_row [expr {[$core yMin] + (($top_row - [$core yMin]) / $row_dbu) * $row_dbu}]

  # cells to place, each with the centre of its pin
  set wanted {}
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_name [[$iterm getMTerm] getName]

    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $part} {
          continue
        }
        if {[[$cell getMaster] getName] ni $clamp_masters || ![string match u_clamp${index}* [$cell getName]]} {
          flow_fail "u_part$index/$pin_name drives [$cell getName], not a clamp"
        }
        $cell setDoNotTouch 1
        lappend wanted [list $pin_x $cell]
      }
      if {[llength [$net getBTerms]] > 0} {
        flow_fail "u_part$index/$pin_name reaches a port without a clamp"
      }
      $net setDoNotTouch 1
      continue
    }

    # The gated clock has its gate under the pin already, and a tied
    # input needs no driver.
    set driver_masters {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend driver_masters [[[$other getInst] getMaster] getName]
      }
    }
    if {[lsearch -regexp $driver_masters {lgcp|tiehi|tielo}] >= 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "part${index}_input_buffer_$interface_cells"]
    set pin_net [odb::dbNet_create $block "part${index}_input_$interface_cells"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $buffer setDoNotTouch 1
    $pin_net setDoNotTouch 1
    incr interface_cells
    lappend wanted [list $pin_x $buffer]
  }

  # Each cell takes the spine row nearest the partition that leaves it
  # closest to its pin; the clock gate stays where it is.
  set row_free {}
  for {set row 0} {$row < $interface_rows} {incr row} {
    lappend row_free [$core xMin]
  }
  set gate_box [[dict get $partition_gates $index] getBBox]
  foreach item [lsort -integer -index 0 $wanted] {
    lassign $item pin_x cell
    set width  [[$cell getMaster] getWidth]
    set target [expr {$pin_x - $width / 2}]
    set target [expr {[$core xMin] + (($target - [$core xMin]) / $site_dbu) * $site_dbu}]
    set best_row -1
    for {set row 0} {$row < $interface_rows} {incr row} {
      set x [expr {max($target, [lindex $row_free $row])}]
      if {$row == 0 && $x < [$gate_box xMax] && $x + $width > [$gate_box xMin]} {
        set x [$gate_box xMax]
      }
      if {$best_row < 0 || $x - $target < $best_x - $target} {
        set best_row $row
        set best_x   $x
      }
    }
    set y [expr {$top_row - $best_row * $row_dbu}]
    set orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
      }
    }
    $cell setOrient $orient
    $cell setLocation $best_x $y
    $cell setPlacementStatus FIRM
    lset row_free $best_row [expr {$best_x + $width}]
  }
  puts "FLOW-INTERFACE: u_part$index has [llength $wanted] clamp and input cells under its pins"
}

# ------------------------------------------------------------
# Strap plan
# ------------------------------------------------------------

# The partition's TopMetal1 supply pins give the pitch and phase of the
# straps; VDD_AO straps lie midway between the partition straps.
proc pin_stripes {master pin_name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set stripes {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box dy] > [$box dx]} {
        lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {double([$box dx]) / $units}]]
      }
    }
  }
  return [lsort -unique -real -index 0 $stripes]
}

set vdd_stripes [pin_stripes $part_master VDD]
set vss_stripes [pin_stripes $part_master VSS]
if {[llength $vdd_stripes] < 2 || [llength $vss_stripes] < 2} {
  flow_fail "partition abstract has too few TopMetal1 supply stripes"
}
set strap_pitch [expr {[lindex $vdd_stripes 1 0] - [lindex $vdd_stripes 0 0]}]
set part_strap_width [lindex $vdd_stripes 0 1]
set ao_strap_width   5.0
set steps_per_part   [expr {$part_step / $strap_pitch}]
if {abs($steps_per_part - round($steps_per_part)) > 1e-6} {
  flow_fail "partition step $part_step um is no multiple of its stripe pitch $strap_pitch um"
}

set core_x0 [lindex $core_box 0]
set vdd_offset [expr {fmod($part_x0 + [lindex $vdd_stripes 0 0] - $core_x0, $strap_pitch)}]
set vss_offset [expr {fmod($part_x0 + [lindex $vss_stripes 0 0] - $core_x0, $strap_pitch)}]
set ao_offset  [expr {fmod(($vdd_offset + $vss_offset) / 2.0, $strap_pitch / 2.0)}]

# Taps are the widened ends of chosen straps on the north and south
# edges, spread evenly along the die.
set tap_width 20.0
set tap_counts {VDD_AO 2 VDD_MTD 3 VSS 3}
set strap_offsets [dict create VDD_AO $ao_offset VDD_MTD $vdd_offset VSS $vss_offset]
set strap_pitches [dict create VDD_AO [expr {$strap_pitch / 2.0}] VDD_MTD $strap_pitch VSS $strap_pitch]
set strap_widths  [dict create VDD_AO $ao_strap_width VDD_MTD $part_strap_width VSS $part_strap_width]

set tap_plan {}
dict for {net count} $tap_counts {
  set pitch  [dict get $strap_pitches $net]
  set offset [dict get $strap_offsets $net]
  for {set i 0} {$i < $count} {incr i} {
    set target [expr {$die_width * ($i + 0.5) / $count - $core_x0}]
    set index  [expr {round(($target - $offset) / $pitch)}]
    set center [expr {$core_x0 + $offset + $index * $pitch}]
    lappend tap_plan [list $net $center [dict get $strap_widths $net]]
  }
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Samples, clock and reset enter at the west end of the spine, reports
# leave at its east end, and the ring, test and power-good pins sit on
# the south edge, with each partition's scan ports under its own.
set spine_top_fraction [expr {($part_y - $block_halo) / $die_height}]
set low_fraction       [expr {($core_margin_y + 4.0) / $die_height}]
pin_group_region left   $low_fraction $spine_top_fraction {clk rst_n smp_*}
pin_group_region right  $low_fraction $spine_top_fraction {rpt_*}
pin_group_region bottom 0.010 0.060 {ring_* scan_clk scan_en test_mode pwr_mtd_ok}
set top_chain_ports {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend top_chain_ports "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
}
pin_group_region bottom 0.065 0.120 $top_chain_ports
for {set index 0} {$index < 4} {incr index} {
  set ports {}
  for {set bit [expr {8 + 9 * $index}]} {$bit < [expr {17 + 9 * $index}]} {incr bit} {
    lappend ports "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
  }
  set from [expr {($part_x0 + $index * $part_step + 0.80 * $part_width) / $die_width}]
  set to   [expr {($part_x0 + $index * $part_step + 0.98 * $part_width) / $die_width}]
  pin_group_region bottom $from $to $ports
}

set tap_keepout [expr {$tap_width / 2.0 + 5.0}]
set excludes {}
foreach tap $tap_plan {
  set center [lindex $tap 1]
  lappend excludes -exclude bottom:[format %.2f [expr {$center - $tap_keepout}]]-[format %.2f [expr {$center + $tap_keepout}]]
}
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1 -corner_avoidance 10 {*}$excludes
check_pins_placed

# A grade with a committed pin plan moves its pins here, before the
# cells that stand by their pins are placed.
if {[info exists pin_plan_script]} {
  source $pin_plan_script
}

# ------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------

# Each clock mux stands in the row nearest its functional clock pin, so
# the port drives a stub and the clock trunk starts at the die edge.
foreach {mux_name port_name} {u_clk_mux.u_mux clk u_ring_clk_mux.u_mux ring_clk} {
  set inst [$block findInst $mux_name]
  if {$inst eq "NULL"} {
    flow_fail "clock mux $mux_name not found"
  }
  set pin_box [[$block findBTerm $port_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  set box   [$nearest getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$box xMin], min([$box xMax] - $width, $pin_x - $width / 2))}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_dbu) * $site_dbu}]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------
# Test mode feed
# ------------------------------------------------------------

# Case analysis holds test_mode in every mode, so repair never splits
# its net, and one synthesis buffer drove the test_mode input buffers
# of all four partitions along the spine (3.1 ns of slew at sign-off
# against 2.507 ns). A chain of its own runs from a buffer beside the
# port along the row under the interface cells, with at most
# feed_spacing between buffers, and each partition's input buffer
# hangs on the chain buffer right under it.
set feed_cell    sg13g2_buf_4
set feed_spacing 800.0
set feed_port    test_mode
set feed_master  [[ord::get_db] findMaster $feed_cell]

# First free site at or east of x in the row at y, clear of the cells
# fixed so far.
proc free_site {x y width} {
  set block [ord::get_db_block]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set x [$box xMax]
        set moved 1
      }
    }
  }
  return $x
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  flow_fail "no row at y = $y"
}

set feed_cells {}
proc feed_buffer {input_net x y} {
  global block feed_master feed_cells site_dbu core
  set index [llength $feed_cells]
  set inst [odb::dbInst_create $block $feed_master test_mode_feed_$index]
  set net  [odb::dbNet_create $block test_mode_feed_net_$index]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
  set x [free_site $x $y [$feed_master getWidth]]
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  lappend feed_cells $inst
  return $net
}

# partition input buffers on the test mode pins, west to east
set feed_taps {}
for {set index 0} {$index < 4} {incr index} {
  set pin_net [[[$block findInst u_part$index] findITerm $feed_port] getNet]
  set tap ""
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  if {$tap eq "" || [[$tap getMaster] getName] ne $interface_buffer} {
    flow_fail "u_part$index/$feed_port has no input buffer"
  }
  set box [$tap getBBox]
  lappend feed_taps [list [expr {([$box xMin] + [$box xMax]) / 2}] $tap]
}
set feed_taps [lsort -integer -index 0 $feed_taps]

set feed_bterm [$block findBTerm $feed_port]
set port_box   [$feed_bterm getBBox]
set low_row    [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
set feed_row   [expr {$top_row - $interface_rows * $row_dbu}]
set feed_dbu   [expr {round($feed_spacing * $units)}]

set feed_net [feed_buffer [$feed_bterm getNet] [$port_box xMin] $low_row]
set feed_x   [$port_box xMin]
foreach item $feed_taps {
  lassign $item tap_x tap
  set steps [expr {max(1, int(ceil(double(abs($tap_x - $feed_x) + $feed_row - $low_row) / $feed_dbu)))}]
  set from_x $feed_x
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($tap_x - $from_x) * $step / $steps}]
    set feed_net [feed_buffer $feed_net $x $feed_row]
  }
  set feed_x $tap_x
  # the input buffer is held, so it is let go for the change
  set tap_input [$tap findITerm A]
  $tap setDoNotTouch 0
  $tap_input disconnect
  $tap_input connect $feed_net
  $tap setDoNotTouch 1
}
foreach inst $feed_cells {
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
puts "FLOW-INTERFACE: [llength $feed_cells] buffers feed $feed_port to [llength $feed_taps] partitions"

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

set report [open [file join [flow_setting FLOW_OUT] floorplan.rpt] w]
foreach {label value} [list \
    partition_width_um   $part_width \
    partition_height_um  $part_height \
    channel_um           $channel_width \
    spine_um             $part_y \
    north_margin_um      [expr {$die_height - $part_y - $part_height}] \
    die_width_um         $die_width \
    die_height_um        $die_height \
    strap_pitch_um       $strap_pitch \
    synth_cell_area_um2  $synth_area \
    expected_area_um2    $expected_area \
    row_area_um2         [row_area] \
    expected_utilization [expr {$expected_area / [row_area]}]] {
  puts $report [format "%-24s %.3f" $label $value]
  puts [format "FLOW-FLOORPLAN: %-24s %.3f" $label $value]
}
close $report
