# ============================================================
# lib.tcl : common procedures of the layout flow
# ============================================================

# ------------------------------------------------------------
# Run control
# ------------------------------------------------------------

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc flow_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    flow_fail "setting $name is not given"
  }
  return $default
}

proc flow_require_file {path} {
  if {![file exists $path]} {
    flow_fail "missing file $path"
  }
  return $path
}

proc save_stage {name} {
  set out [flow_setting FLOW_OUT]
  write_db  $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
  puts "FLOW-STAGE: $name saved in $out"
}

proc load_stage {name} {
  set out [flow_setting FLOW_OUT]
  read_db [flow_require_file $out/$name.odb]
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# Unmatched objects in an SDC are only warnings in the timer, so the
# log of read_sdc is searched and any unmatched name stops the run.
proc read_checked_sdc {sdc} {
  flow_require_file $sdc
  set log [file join [flow_setting FLOW_OUT] sdc_read.log]
  tee -file $log [list read_sdc $sdc]
  set stream [open $log r]
  set text [read $stream]
  close $stream
  set misses [regexp -all -line -inline {^.*(?:not found|does nothing|matches nothing).*$} $text]
  if {[llength $misses] > 0} {
    foreach line $misses {
      puts "FLOW-SDC: $line"
    }
    flow_fail "[llength $misses] constraint object(s) match nothing in $sdc"
  }
}

# check_setup counts an endpoint that only a set_max_delay reaches as
# unconstrained, so each listed endpoint is looked up once more and
# passes only if a timed path ends there.
proc check_constraints {} {
  set report [file join [flow_setting FLOW_OUT] check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set failures 0
  set delay_only 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)$} $line -> verb count what]} {
      set section $what
      if {![string match "unconstrained endpoint*" $what]} {
        puts "FLOW-SETUP: $line"
        incr failures $count
      }
      continue
    }
    if {[string match "unconstrained endpoint*" $section] && [regexp {^  (\S+)$} $line -> name]} {
      if {[string first / $name] >= 0} {
        set object [get_pins $name]
      } else {
        set object [get_ports $name]
      }
      if {[llength [find_timing_paths -to $object -path_delay max]] > 0} {
        incr delay_only
      } else {
        puts "FLOW-SETUP: unconstrained endpoint $name"
        incr failures
      }
    }
  }
  if {$failures > 0} {
    flow_fail "check_setup reports $failures constraint gap(s), see $report"
  }
  puts "FLOW-SETUP: constraints complete, $delay_only endpoint(s) timed by path delays alone"
}

# ------------------------------------------------------------
# Database queries
# ------------------------------------------------------------

proc block_instances {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend result $inst
    }
  }
  return $result
}

proc is_physical_only {master} {
  set type [$master getType]
  if {[string match "CORE_SPACER" $type] || [string match "CORE_WELLTAP" $type]} {
    return 1
  }
  return [regexp {_(fill|decap)_[0-9]+$} [$master getName]]
}

proc std_cell_area {{patterns *}} {
  set area 0.0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [is_physical_only $master]} {
      continue
    }
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  }
  return $area
}

proc row_area {} {
  set area 0.0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / ($units * $units)}]
  }
  return $area
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ------------------------------------------------------------
# Macro checks
# ------------------------------------------------------------

# Each macro must be fixed inside the core, on the site and row grid,
# in its planned orientation, and clear of every other macro.
proc check_macros {expected} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set errors 0
  set boxes {}
  foreach inst [block_instances] {
    set name [$inst getName]
    if {![dict exists $expected $name]} {
      puts "FLOW-MACRO: $name has no planned place"
      incr errors
      continue
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "FLOW-MACRO: $name is not fixed ([$inst getPlacementStatus])"
      incr errors
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW-MACRO: $name lies outside the core"
      incr errors
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
      puts "FLOW-MACRO: $name is off the site grid"
      incr errors
    }
    if {[$inst getOrient] ne [dict get $expected $name]} {
      puts "FLOW-MACRO: $name is [$inst getOrient], planned [dict get $expected $name]"
      incr errors
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach name [dict keys $expected] {
    if {[$block findInst $name] eq "NULL"} {
      puts "FLOW-MACRO: planned macro $name is not in the netlist"
      incr errors
    }
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        puts "FLOW-MACRO: $name_a overlaps $name_b"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    flow_fail "$errors illegal macro placement(s)"
  }
  puts "FLOW-MACRO: [llength $boxes] macros placed as planned"
}

# ------------------------------------------------------------
# Supply checks
# ------------------------------------------------------------

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "FLOW-SUPPLY: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pin(s) unconnected"
  }
  puts "FLOW-SUPPLY: every supply pin is connected"
}

proc check_supply_grid {nets} {
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "supply net $net fails the grid check: $message"
    }
  }
}

# The platform's technology LEF lacks the kit's spacing table for
# TopMetal2 (TM2.bR), so the grid's wide lines are held to it here:
# lines that run side by side for over run_length, where either is
# wider than wide, keep spacing apart.
proc check_wide_spacing {layer_name wide spacing run_length} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set wide_dbu    [expr {round($wide * $units)}]
  set spacing_dbu [expr {round($spacing * $units)}]
  set run_dbu     [expr {round($run_length * $units)}]
  set boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      }
    }
  }
  set faults 0
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 net_a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1 net_b
      set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
      set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
      if {max($width_a, $width_b) <= $wide_dbu} {
        continue
      }
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x >= 0 && $gap_y < 0} {
        set gap $gap_x
        set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
      } elseif {$gap_y >= 0 && $gap_x < 0} {
        set gap $gap_y
        set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      } else {
        continue
      }
      if {$gap > 0 && $gap < $spacing_dbu && $run > $run_dbu} {
        if {$faults < 20} {
          puts [format "FLOW-SPACING: %s %s and %s %.2f um apart over %.2f um" $layer_name $net_a $net_b \
                  [expr {double($gap) / $units}] [expr {double($run) / $units}]]
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    flow_fail "$faults pair(s) of wide $layer_name lines closer than $spacing um"
  }
  puts "FLOW-SPACING: $count $layer_name shapes keep $spacing um where wider than $wide um"
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Constrains a group of ports to a stretch of one edge, given as
# fractions of the edge length from its low end.
proc pin_group_region {edge from to patterns} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  if {$edge eq "bottom" || $edge eq "top"} {
    set length [expr {double([$die dx]) / $units}]
  } else {
    set length [expr {double([$die dy]) / $units}]
  }
  set ports {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
  }
  if {[llength $ports] == 0} {
    flow_fail "pin group $patterns matches no port"
  }
  set begin [format %.2f [expr {$from * $length}]]
  set end   [format %.2f [expr {$to * $length}]]
  set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
  return [llength $ports]
}

proc check_pins_placed {} {
  set loose 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      puts "FLOW-PIN: [$bterm getName] is not placed"
      incr loose
    }
  }
  if {$loose > 0} {
    flow_fail "$loose port(s) not placed"
  }
}

# buffer_ports leaves out ports that case analysis holds still in the
# functional mode (scan outputs, some test inputs), which still switch
# in shift: each signal port whose net meets no buffer gets one of its
# own beside the pin.
proc buffer_open_ports {buffer_cell} {
  set block [ord::get_db_block]
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_sources} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[regexp {^sg13g2_buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$buffered || [llength [$net getITerms]] == 0} {
      continue
    }
    incr added
    set pin_box [$bterm getBBox]
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {double([$pin_box xMin]) / $units}] [expr {double([$pin_box yMin]) / $units}]]
    # Later repairs may remove cells put in by hand unless held.
    set_dont_touch [insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location $location \
      -buffer_name port_buffer_$added -net_name port_net_$added]
  }
  puts "FLOW-PORTS: $added port(s) buffered past buffer_ports"
}

# A repair buffer that alone takes an input port's net can be removed
# by a later repair, which would leave the port on logic, so it is held.
proc hold_port_buffers {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "FLOW-PORTS: $held port buffer(s) held"
}

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

# Swaps each plain flop for the scan flop of the same drive and ties
# its scan enable to the given net; scan data is wired at stitching.
proc scan_swap_flops {pairs enable_net exclude} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable [$block findNet $enable_net]
  if {$enable eq "NULL"} {
    flow_fail "scan enable net $enable_net not found"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $pairs $master_name]} {
      continue
    }
    if {[regexp $exclude [$inst getName]]} {
      continue
    }
    set scan_master [$db findMaster [dict get $pairs $master_name]]
    if {$scan_master eq "NULL"} {
      flow_fail "scan twin of $master_name not found"
    }
    set scan_inst [replace_master $inst $scan_master]
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
  }
  puts "FLOW-SCAN: $swapped flops swapped to scan flops"
  return $swapped
}

# Synthesis ties the test enable of the clock gates that it infers to a
# constant, so in shift their flops would miss scan_clk: each SCE that is
# open or constant is moved to the scan enable net, and the constant's
# drivers are removed. Gates that the RTL places keep their own SCE.
proc scan_tie_gate_enables {gate_master test_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $test_port]
  if {$bterm eq "NULL"} {
    flow_fail "test enable port $test_port not found"
  }
  set test_net [$bterm getNet]
  if {$test_net eq "NULL"} {
    set test_net [odb::dbNet_create $block $test_port]
    $bterm connect $test_net
  }
  set old_nets {}
  set gates 0
  set tied 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} {
      continue
    }
    incr gates
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if {$net ne "NULL" && ![net_is_constant $net]} {
      continue
    }
    if {$net ne "NULL"} {
      $sce disconnect
      lappend old_nets [$net getName]
    }
    $sce connect $test_net
    incr tied
  }
  # A net may already be gone with the drivers of another.
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_drivers $net
    }
  }
  puts "FLOW-SCAN: SCE of $tied of $gates clock gates ($gate_master) moved to $test_port"
  return $tied
}

# A net is constant when a tie cell drives it, directly or through
# buffers and inverters.
proc net_is_constant {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
      return 1
    }
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      set input [[$inst findITerm A] getNet]
      return [expr {$input ne "NULL" && [net_is_constant $input]}]
    }
    return 0
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

# The scan twin has more pins, which swapMaster refuses, so the flop is
# made anew under the same name with every connection carried over.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "$name: pin $pin has no twin on [$master getName]"
    }
    $iterm connect $net
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  return $scan_inst
}

# Orders the scan flops by location: flops are sorted along a
# serpentine over horizontal bands, then cut into chains of equal
# length, so every chain covers one stretch of the die. Where ranks are
# given (instance name to a number), lower ranks come first in the
# order, each rank along its own serpentine.
proc scan_stitch {flops chain_count band_height inputs outputs avoid_last {gate_port ""} {ranks {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band  [expr {round($band_height * $units)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    set rank [expr {[dict exists $ranks [$inst getName]] ? [dict get $ranks [$inst getName]] : 0}]
    lappend keyed [list $rank $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -command scan_order_compare $keyed] {
    lappend ordered [lindex $item 3]
  }
  set total [llength $ordered]
  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stop [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $ordered $start [expr {$stop - 1}]]
    set start $stop
    set members [scan_move_from_end $members $avoid_last]
    set source_net [scan_port_net [lindex $inputs $chain]]
    foreach inst $members {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $source_net
      set source_net [scan_output_net $inst]
    }
    scan_drive_output [lindex $outputs $chain] $source_net $gate_port
    lappend lengths [llength $members]
  }
  puts "FLOW-SCAN: $chain_count chains, lengths $lengths"
  return $lengths
}

# A chain must not end on a synchronizer's first stage, so such a flop
# is moved to the head of its chain.
proc scan_move_from_end {members avoid_last} {
  set moved {}
  while {[llength $members] > 1 && [regexp $avoid_last [[lindex $members end] getName]]} {
    lappend moved [lindex $members end]
    set members [lrange $members 0 end-1]
    if {[llength $moved] > 8} {
      flow_fail "chain ends in a run of synchronizer stages"
    }
  }
  return [concat $moved $members]
}

proc scan_order_compare {a b} {
  foreach index {0 1 2} {
    set value_a [lindex $a $index]
    set value_b [lindex $b $index]
    if {$value_a != $value_b} {
      return [expr {$value_a < $value_b ? -1 : 1}]
    }
  }
  return 0
}

proc scan_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    flow_fail "scan port $port not found"
  }
  return [$bterm getNet]
}

# The chain reads Q, which every scan flop of the kit has; a flop whose
# Q is unloaded gets a fresh net.
proc scan_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_q_[scan_net_index]"]
    $q connect $net
  }
  return $net
}

proc scan_net_index {} {
  global scan_net_counter
  if {![info exists scan_net_counter]} {
    set scan_net_counter 0
  }
  return [incr scan_net_counter]
}

# A scan output port is tied low in the RTL: the port is moved to a
# net of its own, driven by the chain through a buffer beside the pin,
# or through an AND with the gate port where the port must stay 0
# outside test mode, and the cells that drove the constant are removed.
proc scan_drive_output {port chain_net gate_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    flow_fail "scan port $port not found"
  }
  set old_net [$bterm getNet]
  if {[$old_net getName] eq $port} {
    $old_net rename "${port}_tied"
  }
  set port_net [odb::dbNet_create $block $port]
  $bterm connect $port_net
  remove_dead_drivers $old_net

  set index [scan_net_index]
  if {$gate_port eq ""} {
    set master [[ord::get_db] findMaster [flow_setting FLOW_SCAN_BUFFER sg13g2_buf_2]]
    set driver [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    [$driver findITerm A] connect $chain_net
  } else {
    set master [[ord::get_db] findMaster [flow_setting FLOW_SCAN_GATE sg13g2_and2_1]]
    set driver [odb::dbInst_create $block $master "scan_out_gate_$index"]
    [$driver findITerm A] connect $chain_net
    [$driver findITerm B] connect [scan_port_net $gate_port]
  }
  [$driver findITerm X] connect $port_net
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# Removes the cells that drove a net which has lost its last load, and
# so on back through buffers and ties, which the RTL's constant left.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(tiehi|tielo|buf_[0-9]+|inv_[0-9]+)$} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

# Utilization counts standard cells without fill and decap over the
# placement rows, which stop short of every macro.
proc report_placed_design {dir} {
  set cells [std_cell_area]
  set rows  [row_area]
  set wns   [worst_slack -max]
  set tns   [total_negative_slack -max]
  set hold  [worst_slack -min]
  set stream [open [file join $dir placed.rpt] w]
  foreach {label value} [list \
      cell_area_um2   $cells \
      row_area_um2    $rows \
      utilization     [expr {$cells / $rows}] \
      setup_wns_ns    [expr {min(0.0, $wns)}] \
      setup_tns_ns    $tns \
      worst_setup_ns  $wns \
      worst_hold_ns   $hold \
      instances       [llength [[ord::get_db_block] getInsts]]] {
    puts $stream [format "%-16s %.4f" $label $value]
    puts [format "FLOW-PLACED: %-16s %.4f" $label $value]
  }
  close $stream
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $dir setup_paths.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $dir limits.rpt]
}

# Slack at each loaded corner, with utilization, into STAGE.rpt; the
# worst paths of each corner go beside it.
proc report_stage {dir stage} {
  global corners
  set cells [std_cell_area]
  set rows  [row_area]
  set stream [open [file join $dir $stage.rpt] w]
  set lines [list \
      cell_area_um2   $cells \
      utilization     [expr {$rows > 0 ? $cells / $rows : 0.0}] \
      instances       [llength [[ord::get_db_block] getInsts]]]
  foreach name $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    lappend lines \
        ${name}_setup_ns     [worst_slack -max {*}$scene] \
        ${name}_setup_tns_ns [total_negative_slack -max {*}$scene] \
        ${name}_hold_ns      [worst_slack -min {*}$scene] \
        ${name}_hold_tns_ns  [total_negative_slack -min {*}$scene]
  }
  foreach {label value} $lines {
    puts $stream [format "%-22s %.4f" $label $value]
    puts [format "FLOW-REPORT: %-22s %.4f" $label $value]
  }
  close $stream
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $dir ${stage}_setup.rpt]
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file join $dir ${stage}_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $dir ${stage}_limits.rpt]
  report_clock_skew > [file join $dir ${stage}_skew.rpt]
}

# A register is at a port when its D comes from a timed input, or its Q
# goes to a timed output, through logic alone; untimed_ports matches the
# ports that carry no budget.
proc is_logic {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_* $name] && ![regexp {dfrbp|dllrq|slgcp} $name]}
}

proc reaches_port {net direction untimed_ports} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq $direction && ![regexp $untimed_ports [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_logic $inst]} {
        continue
      }
      if {$direction eq "INPUT" && [$iterm isOutputSignal]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# Hold cells that a repair to margin would need at the given endpoints,
# counted as one cell per step of each endpoint's deficit, at the worst
# loaded corner.
proc hold_cells {pins margin step} {
  set total 0
  foreach pin $pins {
    set slack [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
    if {$slack < $margin} {
      incr total [expr {int(ceil(($margin - $slack) / $step))}]
    }
  }
  return $total
}

# Router markers, antenna violations and wiring faults of a routed
# stage into STAGE_checks.rpt.
proc report_route_checks {dir stage} {
  set drc_file [file join $dir ${stage}_drc.rpt]
  detailed_route -check_only -output_drc $drc_file
  set markers 0
  if {[file exists $drc_file]} {
    set stream [open $drc_file r]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  set antennas [check_antennas -report_file [file join $dir ${stage}_antennas.rpt]]

  # A ring of wire on one net joins nothing that should stay apart, so
  # it is counted apart from opens and dead ends and fails nothing.
  set wiring_file [file join $dir ${stage}_wiring.rpt]
  tee -file $wiring_file [list check_wiring -verbose]
  set stream [open $wiring_file r]
  set text [read $stream]
  close $stream
  set rings  [llength [regexp -all -line -inline {^Loop \S+} $text]]
  set wiring [expr {[llength [regexp -all -line -inline {^[A-Z][a-z ]+ \S+ (?:Metal|Top|Via)} $text]] - $rings}]
  set stream [open [file join $dir ${stage}_checks.rpt] w]
  foreach {label value} [list router_markers $markers antenna_violations $antennas wiring_faults $wiring wiring_rings $rings] {
    puts $stream [format "%-20s %d" $label $value]
    puts [format "FLOW-CHECK: %-20s %d" $label $value]
  }
  close $stream
  return [expr {$markers + $antennas + $wiring}]
}

# Global route whose log is kept; returns the overflow against the
# adjusted capacity (the total of the router's last congestion table)
# and the count of gcell edges short of real tracks.
proc global_route_logged {log args} {
  tee -file $log [list global_route -verbose {*}$args]
  set stream [open $log r]
  set text [read $stream]
  close $stream
  set totals [regexp -all -line -inline {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ / +\d+ / +(\d+)} $text]
  if {[llength $totals] == 0} {
    flow_fail "no congestion table in $log"
  }
  set overflow [lindex $totals end]
  set short 0
  set counts [regexp -all -line -inline {GRT-9038\] Overflow: .* ([0-9]+) edges short of tracks} $text]
  if {[llength $counts] > 0} {
    set short [lindex $counts end]
  }
  puts [format "FLOW-CHECK: %-20s %d" overflow $overflow]
  puts [format "FLOW-CHECK: %-20s %d" edges_short $short]
  return [list $overflow $short]
}

# The routed repair calls repair_design only where a limit is already
# broken, but sign-off extracts the slow corner 12% above the nominal
# rules. Nets inside the margin are therefore repaired here on the
# extracted wires and routed again. Cells that the repair left alone
# are locked while the new ones are legalized.
proc repair_limits_routed {margin} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -cap_margin $margin -slew_margin $margin
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64
}

# Nets whose wiring has an open or a dead end lose their wires and are
# routed again from fresh guides; rings are left, as they join nothing.
proc reroute_wiring_faults {log} {
  tee -file $log [list check_wiring -verbose]
  set stream [open $log r]
  set text [read $stream]
  close $stream
  set names {}
  foreach {line kind name} [regexp -all -line -inline {^([A-Z][a-z ]+) (\S+) (?:Metal|Top|Via)} $text] {
    if {$kind ne "Loop"} {
      lappend names $name
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      flow_fail "wiring fault on unknown net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64
  puts [format "FLOW-ECO: %d net(s) routed again for wiring faults" [llength $names]]
  return [llength $names]
}
