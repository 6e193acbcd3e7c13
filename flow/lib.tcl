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
  set spare_pins 0
  set unclocked 0
  set listed 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)$} $line -> verb count what]} {
      set section $what
      if {[string match "unclocked register*" $what]} {
        incr unclocked $count
      } elseif {![string match "unconstrained endpoint*" $what]} {
        puts "FLOW-SETUP: $line"
        incr failures $count
      }
      continue
    }
    # Spare registers have their clock pins tied until a change uses them,
    # so neither they nor their data pins are timed.
    if {[regexp {^(unclocked register|unconstrained endpoint)} $section] && [regexp {^  (spare_\S+)$} $line -> name]} {
      incr listed [string match "unclocked register*" $section]
      incr spare_pins
      continue
    }
    if {[string match "unclocked register*" $section] && [regexp {^  (\S+)$} $line -> name]} {
      incr listed
      puts "FLOW-SETUP: unclocked register pin $name"
      incr failures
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
  if {$listed != $unclocked} {
    puts "FLOW-SETUP: $unclocked unclocked register pin(s) counted, $listed listed"
    incr failures [expr {max(1, $unclocked - $listed)}]
  }
  if {$failures > 0} {
    flow_fail "check_setup reports $failures constraint gap(s), see $report"
  }
  puts "FLOW-SETUP: constraints complete, $delay_only endpoint(s) timed by path delays alone, $spare_pins spare pin(s) untimed"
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
# Spare cells
# ------------------------------------------------------------

# Points on the placement rows in database units: rows at least step
# apart across, and along each chosen row every step and at both ends.
proc row_samples {step} {
  set block [ord::get_db_block]
  set step_dbu [expr {round($step * [$block getDbUnitsPerMicron])}]
  set by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend by_y [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
  set ys [lsort -integer [dict keys $by_y]]
  set chosen {}
  set last ""
  foreach y $ys {
    if {$last eq "" || $y - $last >= $step_dbu || $y == [lindex $ys end]} {
      lappend chosen $y
      set last $y
    }
  }
  set points {}
  foreach y $chosen {
    foreach span [dict get $by_y $y] {
      lassign $span x0 x1
      for {set x $x0} {$x < $x1} {incr x $step_dbu} {
        lappend points [list $x $y]
      }
      lappend points [list $x1 $y]
    }
  }
  return $points
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Rectangles of rows that share one span and follow each other, in
# database units.
proc row_blocks {} {
  set by_span [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend by_span [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set blocks {}
  dict for {span rows} $by_span {
    lassign $span x0 x1
    set rows [lsort -integer -index 0 $rows]
    lassign [lindex $rows 0] y0 y1
    foreach row [lrange $rows 1 end] {
      lassign $row row_y0 row_y1
      if {$row_y0 == $y1} {
        set y1 $row_y1
      } else {
        lappend blocks [list $x0 $y0 $x1 $y1]
        lassign $row y0 y1
      }
    }
    lappend blocks [list $x0 $y0 $x1 $y1]
  }
  return $blocks
}

# The fewest grid cells of a block whose centres bring every point of
# their cell within reach (Manhattan); returns {centre cell} pairs.
proc block_grid {box reach} {
  lassign $box x0 y0 x1 y1
  set width  [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set best {}
  for {set rows 1} {$rows <= 64} {incr rows} {
    set room [expr {$reach - $height / (2.0 * $rows)}]
    if {$room <= 0} {
      continue
    }
    set columns [expr {max(1, int(ceil($width / (2.0 * $room) - 1e-9)))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  lassign $best columns rows
  set cells {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set cx0 [expr {round($x0 + $column * $width / $columns)}]
      set cx1 [expr {round($x0 + ($column + 1) * $width / $columns)}]
      set cy0 [expr {round($y0 + $row * $height / $rows)}]
      set cy1 [expr {round($y0 + ($row + 1) * $height / $rows)}]
      lappend cells [list [list [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]] [list $cx0 $cy0 $cx1 $cy1]]
    }
  }
  return $cells
}

proc box_overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Points that bring every sample within reach (dbu). Each block of rows
# wide enough for a group and mostly clear of keep-outs takes the grid
# of block_grid, largest block first, leaving out grid cells that
# earlier points already cover. Samples still open, such as those of
# narrow or blocked rows, take the candidate that covers most of them,
# until none is left; points that the others make redundant are dropped.
proc spare_cover {samples candidates blocks keepouts reach min_width} {
  set open [dict create]
  set index 0
  foreach sample $samples {
    dict set open $index $sample
    incr index
  }
  set chosen {}
  set blocks [lsort -real -decreasing -index 4 [lmap box $blocks {
    list {*}$box [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]}]]
  foreach box $blocks {
    set box [lrange $box 0 3]
    set kept_out 0.0
    foreach keepout $keepouts {
      set kept_out [expr {$kept_out + [box_overlap_area $box $keepout]}]
    }
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < $min_width || $kept_out > 0.5 * [box_overlap_area $box $box]} {
      continue
    }
    foreach cell [block_grid $box $reach] {
      lassign $cell point area
      lassign $area cx0 cy0 cx1 cy1
      set needed 0
      dict for {key sample} $open {
        lassign $sample sx sy
        if {$sx >= $cx0 && $sx <= $cx1 && $sy >= $cy0 && $sy <= $cy1} {
          set needed 1
          break
        }
      }
      if {!$needed} {
        continue
      }
      lappend chosen $point
      lassign $point px py
      dict for {key sample} $open {
        lassign $sample sx sy
        if {abs($sx - $px) + abs($sy - $py) <= $reach} {
          dict unset open $key
        }
      }
    }
  }

  # Samples left open
  while {[dict size $open] > 0} {
    set best ""
    set best_count 0
    foreach candidate $candidates {
      lassign $candidate cx cy
      set count 0
      dict for {key sample} $open {
        lassign $sample sx sy
        incr count [expr {abs($sx - $cx) + abs($sy - $cy) <= $reach}]
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best eq ""} {
      flow_fail "[dict size $open] row point(s) lie out of reach of every place a spare group may take"
    }
    lappend chosen $best
    lassign $best px py
    dict for {key sample} $open {
      lassign $sample sx sy
      if {abs($sx - $px) + abs($sy - $py) <= $reach} {
        dict unset open $key
      }
    }
  }

  # Redundant points
  set counts [dict create]
  set reaches {}
  foreach point $chosen {
    lassign $point px py
    set covered {}
    set index 0
    foreach sample $samples {
      lassign $sample sx sy
      if {abs($sx - $px) + abs($sy - $py) <= $reach} {
        lappend covered $index
        dict incr counts $index
      }
      incr index
    }
    lappend reaches $covered
  }
  set kept {}
  foreach point $chosen covered $reaches {
    set needed 0
    foreach index $covered {
      if {[dict get $counts $index] == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $point
    } else {
      foreach index $covered {
        dict incr counts $index -1
      }
    }
  }
  return $kept
}

# Greatest distance (dbu) from a sample to its nearest group centre,
# and the sample where it is.
proc spare_reach {samples centres} {
  set worst -1
  set where {}
  foreach sample $samples {
    lassign $sample sx sy
    set nearest ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $sample
    }
  }
  return [list $worst $where]
}

# Cells of one group as {kind master} in placing order. A tie cell
# stands before the cell that takes its first load, and each takes at
# most fanout inputs.
proc spare_members {mix fanout tie_master} {
  set db [ord::get_db]
  set members {}
  set loads $fanout
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      flow_fail "spare master $master_name not found"
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      if {$loads + $inputs > $fanout} {
        lappend members [list tie_lo $tie_master]
        set loads 0
      }
      lappend members [list $kind $master_name]
      incr loads $inputs
    }
  }
  return $members
}

# Offsets of each member from the group's origin, filled into lines of
# at most line_width (dbu), one row each: {kind master dx line}.
proc spare_layout {members line_width} {
  set db [ord::get_db]
  set layout {}
  set x 0
  set line 0
  foreach member $members {
    lassign $member kind master_name
    set width [[$db findMaster $master_name] getWidth]
    if {$x > 0 && $x + $width > $line_width} {
      incr line
      set x 0
    }
    lappend layout [list $kind $master_name $x $line]
    incr x $width
  }
  return $layout
}

# Boxes of the placed cells that a group must keep clear of.
proc placed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc boxes_overlap {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Origin {x y} of the legal place for a group of width and lines rows
# nearest to a point: every line on a row that spans it, on the site
# grid, clear of placed cells and keep-outs.
proc spare_site {point width lines keepouts} {
  set block [ord::get_db_block]
  lassign $point px py
  set spans [dict create]
  set row_height 0
  set site_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
  }
  set height [expr {$lines * $row_height}]
  set blocked [concat [placed_boxes] $keepouts]
  set best ""
  foreach y [dict keys $spans] {
    if {abs($y + $height / 2 - $py) > 40 * $row_height} {
      continue
    }
    set common [dict get $spans $y]
    for {set line 1} {$line < $lines && [llength $common] > 0} {incr line} {
      set above [expr {$y + $line * $row_height}]
      set next {}
      if {[dict exists $spans $above]} {
        foreach span $common {
          foreach other [dict get $spans $above] {
            set x0 [expr {max([lindex $span 0], [lindex $other 0])}]
            set x1 [expr {min([lindex $span 1], [lindex $other 1])}]
            if {$x1 - $x0 >= $width} {
              lappend next [list $x0 $x1]
            }
          }
        }
      }
      set common $next
    }
    foreach span $common {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set want [expr {$px - $width / 2}]
      foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8} {
        set x [expr {$want + $shift * $width}]
        set x [expr {max($x0, min($x1 - $width, $x))}]
        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        if {[boxes_overlap $box $blocked]} {
          continue
        }
        set distance [expr {abs($x + $width / 2 - $px) + abs($y + $height / 2 - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    flow_fail "no free place for a spare group near ([expr {$px / 1000.0}], [expr {$py / 1000.0}]) um"
  }
  return [lrange $best 1 2]
}

proc row_orient_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  flow_fail "no row at y = $y"
}

# Makes group index at the legal place nearest to point. Every input
# is tied low, every output is left open, and cells and tie nets are
# fixed and held with dont_touch. Returns the group's centre.
proc spare_group {index point mix fanout line_width keepouts} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set members [spare_members $mix $fanout sg13g2_tielo]
  set layout  [spare_layout $members $line_width]
  set width 0
  set lines 0
  foreach item $layout {
    lassign $item kind master_name dx line
    set width [expr {max($width, $dx + [[$db findMaster $master_name] getWidth])}]
    set lines [expr {max($lines, $line + 1)}]
  }
  lassign [spare_site $point $width $lines $keepouts] origin_x origin_y
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]

  set prefix [format "spare_g%02d" $index]
  set counts [dict create]
  set tie_net ""
  set held {}
  foreach item $layout {
    lassign $item kind master_name dx line
    set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$number]
    set y [expr {$origin_y + $line * $row_height}]
    $inst setOrient [row_orient_at $y]
    $inst setLocation [expr {$origin_x + $dx}] $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    if {$kind eq "tie_lo"} {
      set tie_net [odb::dbNet_create $block ${prefix}_tied_lo_$number]
      [$inst findITerm L_LO] connect $tie_net
      lappend held $tie_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  return [list [expr {$origin_x + $width / 2}] [expr {$origin_y + $lines * $row_height / 2}]]
}

# Spare groups that bring every point of the rows within reach (um) of
# a group centre, placed from a greedy cover of row samples. A group
# goes nowhere inside the keep-outs (dbu boxes) or a placement
# blockage. Returns the centres.
proc place_spare_groups {mix reach fanout line_width keepouts} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # The plan is made on coarse samples, then held to the full reach on
  # fine ones, where any point still too far gets a group of its own.
  set step        20.0
  set plan_margin 5.0
  set samples    [row_samples $step]
  set candidates {}
  foreach sample $samples {
    if {![inside_any {*}$sample $keepouts]} {
      lappend candidates $sample
    }
  }
  set points [spare_cover $samples $candidates [row_blocks] $keepouts \
    [expr {round(($reach - $plan_margin) * $units)}] $line_width]

  set centres {}
  set index 0
  foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lappend centres [spare_group $index $point $mix $fanout $line_width $keepouts]
    incr index
  }
  set fine [row_samples 5.0]
  set limit [expr {round($reach * $units)}]
  for {set extra 0} {$extra < 4} {incr extra} {
    lassign [spare_reach $fine $centres] worst where
    if {$worst <= $limit} {
      break
    }
    lappend centres [spare_group $index $where $mix $fanout $line_width $keepouts]
    incr index
  }
  lassign [spare_reach $fine $centres] worst where
  if {$worst > $limit} {
    flow_fail [format "a row point lies %.1f um from its nearest spare group, more than %.0f um" \
      [expr {double($worst) / $units}] $reach]
  }
  return $centres
}

# Groups, cells, area and reach of the spares into spares.rpt, with
# each group's centre; stops when their area passes share of the other
# standard cells.
proc report_spares {dir centres reach share} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spare_area [std_cell_area spare_*]
  set other_area [expr {[std_cell_area] - $spare_area}]
  set cells 0
  foreach inst [$block getInsts] {
    incr cells [string match spare_* [$inst getName]]
  }
  lassign [spare_reach [row_samples 5.0] $centres] worst where
  set stream [open [file join $dir spares.rpt] w]
  foreach {label value} [list \
      groups             [llength $centres] \
      cells              $cells \
      spare_area_um2     $spare_area \
      other_area_um2     $other_area \
      spare_share        [expr {$spare_area / $other_area}] \
      reach_um           $reach \
      farthest_row_um    [expr {double($worst) / $units}]] {
    puts $stream [format "%-20s %.4f" $label $value]
    puts [format "FLOW-SPARES: %-20s %.4f" $label $value]
  }
  set index 0
  foreach centre $centres {
    lassign $centre x y
    puts $stream [format "spare_g%02d %10.2f %10.2f" $index [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr index
  }
  close $stream
  if {$spare_area > $share * $other_area} {
    flow_fail [format "spare cells take %.0f um2, more than %.1f%% of the other cells' %.0f um2" \
      $spare_area [expr {100.0 * $share}] $other_area]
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
  # The router reports no overflow line for an iteration that leaves
  # none, so a count printed before the last iteration is stale.
  set short 0
  set last_pass [string last {GRT-0102] Start extra iteration} $text]
  set last_count [string last {GRT-9038] Overflow:} $text]
  if {$last_count > $last_pass} {
    regexp {GRT-9038\] Overflow: [^\n]* ([0-9]+) edges short of tracks} [string range $text $last_count end] -> short
  }
  puts [format "FLOW-CHECK: %-20s %d" overflow $overflow]
  puts [format "FLOW-CHECK: %-20s %d" edges_short $short]

  # The fullest gcell area, the margin left to detailed routing
  if {![regexp {Tightest area (\([^)]*\) \([^)]*\)) um: ([0-9]+)%} $text -> area percent]} {
    flow_fail "no tightest area in $log"
  }
  puts [format "FLOW-CHECK: %-20s %d%% at %s um" tightest_area $percent $area]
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
