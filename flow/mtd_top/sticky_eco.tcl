# ============================================================
# sticky_eco.tcl : sticky-error clear, ECO on the routed top
# ============================================================

set reports   [flow_setting FLOW_OUT]
set final_dir [flow_setting FLOW_FINAL]
set block     [ord::get_db_block]
set eco_net_prefix  eco_sticky_
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fanout_limit    8
file mkdir $final_dir

# ------------------------------------------------------------
# Procedures of this change
# ------------------------------------------------------------

proc eco_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "ECO: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    flow_fail "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_buffer_master {master} {
  return [regexp {^sg13g2_(buf|dlygate4sd[123])_[0-9]+$} [$master getName]]
}

proc is_sequential_master {master} {
  return [regexp {^sg13g2_(s?dfrbpq?|sdfbbp|dl[hl]|dllr|slgcp|lgcp)} [$master getName]]
}

# Nets that carry the same signal as net: its own, and those reached
# forward through buffers and delay cells.
proc eco_copies {net} {
  set result [list $net]
  for {set index 0} {$index < [llength $result]} {incr index} {
    foreach iterm [eco_loads [lindex $result $index]] {
      set inst [$iterm getInst]
      if {[is_buffer_master [$inst getMaster]]} {
        lappend result [eco_pin_net $inst X]
      }
    }
  }
  return $result
}

# The driver net of a buffer tree that holds net.
proc eco_tree_root {net} {
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![is_buffer_master [$driver getMaster]]} {
      return $net
    }
    set net [eco_pin_net $driver A]
  }
}

proc eco_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc eco_distance {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# Of the nets that carry the signal of net, the one nearest to point
# whose driver can take more loads.
proc eco_tap {net point added} {
  set best    ""
  set best_distance 0
  foreach copy [eco_copies [eco_tree_root $net]] {
    if {[llength [eco_loads $copy]] + $added > $::fanout_limit} {
      continue
    }
    set loads {}
    foreach iterm [eco_loads $copy] {
      lappend loads [$iterm getInst]
    }
    if {[llength $loads] == 0} {
      continue
    }
    set distance [eco_distance [lindex $loads 0] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "ECO: no copy of [$net getName] can take $added more load(s)"
  }
  return $best
}

# A net's wire as a list of its shapes, to find nets that the router
# moved although the change did not touch them.
proc eco_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getTechLayer]]
  }
  return $shapes
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $::eco_net_prefix$name]
  lappend ::eco_nets $net
  return $net
}

# A new cell goes at point, and detailed placement takes it to the
# nearest free sites.
proc eco_cell {name master_name point connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::eco_touched $net
  }
  lappend ::eco_added $inst
  return $inst
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched $net
}

# Cells in the combinational fan-in of pin, up to registers and ports.
proc eco_fanin_cone {iterm} {
  set cone {}
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [is_sequential_master [$driver getMaster]] || [lsearch -exact $cone $driver] >= 0} {
      continue
    }
    lappend cone $driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
  return $cone
}

# ------------------------------------------------------------
# Start cells
# ------------------------------------------------------------

# Fill leaves before the incremental route starts, so the new cells
# find free sites. Nothing is extracted before the database is written,
# because extraction drops the router's patches on every net.
remove_fillers
global_route -start_incremental

set eco_added   {}
set eco_nets    {}
set eco_touched {}

set ack_reg       [eco_inst {u_config.ack$*}]
set req_sync_reg  [eco_inst {u_config.u_req_sync.sync_stage2$*}]
set status_gate   [eco_inst {u_config.u_gate_status.u_gate}]
set ring_req_reg  [eco_inst {u_ring.req$*}]
set ack_sync_reg  [eco_inst {u_ring.u_ack_sync.sync_stage2$*}]
set ring_gate     [eco_inst {u_ring.u_gate_ring.u_gate}]

# ring_en reaches the ring's logic through hold delays and two inverters;
# the new logic takes its complement from one of them.
set ring_en_net [eco_tree_root [eco_pin_net $ring_gate GATE]]
set ring_en_low ""
foreach copy [eco_copies [[$block findBTerm ring_en] getNet]] {
  foreach iterm [eco_loads $copy] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && [llength [eco_loads [eco_pin_net $inst Y]]] < $fanout_limit} {
      set ring_en_low [eco_pin_net $inst Y]
    }
  }
}
if {$ring_en_low eq ""} {
  flow_fail "ECO: no complement of ring_en with a free load"
}

set copy_net      [eco_pin_net $status_gate GATE]
set ack_net       [eco_pin_net $ack_reg Q]
set req_net       [eco_pin_net $ring_req_reg Q]
set ack_seen_net  [eco_pin_net $ack_sync_reg Q]
set core_leaf     [eco_pin_net $req_sync_reg CLK]
set ring_leaf     [eco_pin_net $ack_sync_reg CLK]
set core_reset    [eco_pin_net $req_sync_reg RESET_B]
set ring_reset    [eco_pin_net $ack_sync_reg RESET_B]

set core_point [eco_centre [list $ack_reg $req_sync_reg]]
set ring_point [eco_centre [list $ring_req_reg $ack_sync_reg]]

# ------------------------------------------------------------
# Snapshot record in the ring
# ------------------------------------------------------------

# snapshot_taken = ack_seen & (snapshot_taken | req & ~ring_en)
set taken_net     [eco_net snapshot_taken]
set taken_low_net [eco_net snapshot_taken_hold_n]
set taken_d_net   [eco_net snapshot_taken_d]

eco_cell u_ring.snapshot_taken sg13g2_dfrbpq_1 $ring_point [list \
  D $taken_d_net CLK $ring_leaf RESET_B [eco_tap $ring_reset $ring_point 1] Q $taken_net]
eco_cell eco_sticky_taken_hold sg13g2_a21oi_1 $ring_point [list \
  A1 $req_net A2 $ring_en_low B1 $taken_net Y $taken_low_net]
eco_cell eco_sticky_taken_d sg13g2_nor2b_1 $ring_point [list \
  A $taken_low_net B_N $ack_seen_net Y $taken_d_net]

# ------------------------------------------------------------
# Report wait and restore in the core
# ------------------------------------------------------------

set taken_stage1_net [eco_net taken_sync_stage1]
set taken_seen_net   [eco_net taken_seen]
set wait_net         [eco_net report_wait]
set wait_low_net     [eco_net report_wait_n]
set wait_d_net       [eco_net report_wait_d]
set lost_net         [eco_net report_lost]

# In the test modes both domains run on scan_clk and the record's path
# into the synchronizer is timed; without a delay it missed hold by
# 0.08 ns at the fast corner, so one delay cell stands before it.
set taken_late_net [eco_net snapshot_taken_late]
eco_cell eco_sticky_taken_delay sg13g2_dlygate4sd3_1 $core_point [list A $taken_net X $taken_late_net]

eco_cell u_config.u_taken_sync.sync_stage1 sg13g2_dfrbpq_1 $core_point [list \
  D $taken_late_net CLK $core_leaf RESET_B [eco_tap $core_reset $core_point 1] Q $taken_stage1_net]
eco_cell u_config.u_taken_sync.sync_stage2 sg13g2_dfrbpq_1 $core_point [list \
  D $taken_stage1_net CLK $core_leaf RESET_B [eco_tap $core_reset $core_point 1] Q $taken_seen_net]
eco_cell u_config.report_wait sg13g2_dfrbp_1 $core_point [list \
  D $wait_d_net CLK $core_leaf RESET_B [eco_tap $core_reset $core_point 1] Q $wait_net Q_N $wait_low_net]
eco_cell eco_sticky_wait_d sg13g2_a21o_1 $core_point [list \
  A1 $wait_net A2 $ack_net B1 $copy_net X $wait_d_net]
set lost_local_net [eco_net report_lost_local]
set clear_net      [eco_net clear]
eco_cell eco_sticky_lost sg13g2_nor3_1 $core_point [list \
  A $ack_net B $taken_seen_net C $wait_low_net Y $lost_local_net]

# The clear and the restore run about 1.6 mm east to the sticky
# registers, so each leaves the core's control through a strong buffer.
eco_cell eco_sticky_lost_drive sg13g2_buf_4 $core_point [list A $lost_local_net X $lost_net]
eco_cell eco_sticky_clear_drive sg13g2_buf_4 $core_point [list A $copy_net X $clear_net]

# ------------------------------------------------------------
# Clear and restore at each sticky bit
# ------------------------------------------------------------

# Bus bits keep the escaped brackets of the netlist in their names.
# The register's own output enters its next-state logic through cells
# that feed nothing else; there it is masked by the clear, and the
# restore joins at the D pin.
foreach {bit name} {42 rate_error 43 beam_error 44 pulse_abort} {
  set sticky   [eco_inst "u_timing.$name\$*"]
  set snapshot [eco_inst [string map [list @ $bit] {u_config.status\\\[@\\\]$*}]]
  set d_iterm  [$sticky findITerm D]
  set q_net    [eco_pin_net $sticky Q]
  set cone     [eco_fanin_cone $d_iterm]
  set point    [eco_centre [list $sticky]]

  set feedback {}
  foreach iterm [eco_loads $q_net] {
    if {[lsearch -exact $cone [$iterm getInst]] >= 0} {
      lappend feedback $iterm
    }
  }
  if {[llength $feedback] == 0} {
    flow_fail "ECO: [$sticky getName] has no feedback into its own D"
  }
  foreach iterm $feedback {
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      foreach load [eco_loads [$output getNet]] {
        if {[lsearch -exact $cone [$load getInst]] < 0 && [$load getInst] ne $sticky} {
          flow_fail "ECO: feedback cell [[$iterm getInst] getName] of $name also feeds [[$load getInst] getName]"
        }
      }
    }
  }

  set held_net    [eco_net ${name}_held]
  set next_net    [eco_net ${name}_next]
  set old_d_net   [$d_iterm getNet]
  eco_cell eco_sticky_${name}_mask sg13g2_nor2b_1 $point [list A $clear_net B_N $q_net Y $held_net]
  foreach iterm $feedback {
    eco_connect $iterm $held_net
  }
  eco_connect $d_iterm $next_net
  eco_cell eco_sticky_${name}_restore sg13g2_a21o_1 $point [list \
    A1 $lost_net A2 [eco_pin_net $snapshot Q] B1 $old_d_net X $next_net]
  puts "FLOW-ECO: $name masked at [llength $feedback] feedback pin(s), cone of [llength $cone] cells"
}

# ------------------------------------------------------------
# Fanout of the tapped nets
# ------------------------------------------------------------

foreach net [lsort -unique $eco_touched] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" && [$net getSigType] ne "RESET"} {
    continue
  }
  set loads [llength [eco_loads $net]]
  if {$loads > $fanout_limit} {
    flow_fail "ECO: [$net getName] drives $loads loads"
  }
}

# ------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------

# Every start cell is locked, so legalization moves only the new ones.
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_added $inst] >= 0} {
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_connect
check_placement -verbose

set stream [open $reports/7_eco_cells.rpt w]
foreach inst $eco_added {
  lassign [$inst getLocation] x y
  set line [format "%-40s %-18s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  puts $stream $line
  puts "FLOW-ECO: $line"
}
close $stream

# ------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------

set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [eco_wire_shapes $net]
}

# Each net whose pins changed loses its wire and is routed again.
set rerouted [lsort -unique $eco_touched]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router stops after its first repair pass: each later pass moves
# more nets that the change never touched (25 against 14 in a trial on
# release 1.2's database), and a marker left here fails the stage.
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 0 -droute_end_iter 1

set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[lsearch -exact $rerouted $net] < 0 && [dict exists $start_wires $name]
      && [dict get $start_wires $name] ne [eco_wire_shapes $net]} {
    lappend moved $net
  }
}
set stream [open $reports/7_eco_nets.rpt w]
foreach net $rerouted {
  puts $stream "changed [$net getName]"
}
foreach net $moved {
  puts $stream [format "moved   %-40s %s" [$net getName] [$net getSigType]]
}
close $stream
puts "FLOW-ECO: [llength $eco_added] cells added, [llength $rerouted] nets changed, [llength $moved] more moved by the router"

# ------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

save_stage 7_sticky
write_db      $final_dir/mtd_top.odb
write_def     $final_dir/mtd_top.def
write_verilog -remove_cells $fill_cells $final_dir/mtd_top.v

if {[report_route_checks $reports 7_sticky] > 0} {
  flow_fail "the changed layout has router markers, antenna violations or wiring faults"
}

# ------------------------------------------------------------
# Paths through the change
# ------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $final_dir/mtd_top.spef
report_checks -path_delay max -through [get_nets ${eco_net_prefix}*] -format full_clock_expanded \
  > $reports/7_eco_setup.rpt
report_checks -path_delay min -through [get_nets ${eco_net_prefix}*] -format full_clock_expanded \
  > $reports/7_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_limits.rpt

# The core reads the record in the cycle after its acknowledge falls,
# which holds only while the record reaches its synchronizer within
# half a core period of the request's fall reaching its own. The
# crossing's own limit allows a whole period, so the skew is checked.
proc eco_arrival {from to} {
  set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max -corner slow]
  if {[llength $paths] != 1} {
    flow_fail "ECO: no timed path from $from to $to"
  }
  return [get_property [lindex $paths 0] arrival]
}
set record_arrival  [eco_arrival u_ring.snapshot_taken/CLK u_config.u_taken_sync.sync_stage1/D]
set request_arrival [eco_arrival [$ring_req_reg getName]/CLK [[eco_inst {u_config.u_req_sync.sync_stage1$*}] getName]/D]
set record_skew     [expr {$record_arrival - $request_arrival}]
puts [format "FLOW-ECO: record arrives %.3f ns after the request at their synchronizers" $record_skew]
if {$record_skew > [expr {0.5 * 11.347}]} {
  flow_fail "ECO: the record reaches its synchronizer more than half a core period after the request"
}
