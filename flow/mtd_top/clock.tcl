# ============================================================
# clock.tcl : clock trees and repair of mtd_top
# ============================================================

set cluster_size    8
set buffer_distance 400.0
set skew_limit      0.15
set hold_margin     0.05
set limit_margin    15
set reports         [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Trunk of clk
# ------------------------------------------------------------

# clk enters at the west end of the spine and must reach registers along
# the whole spine and the four partition gates under the partitions' clk
# pins. A chain of strong buffers on the upper metals runs from the mux
# to the middle of the spine and splits there twice, with equal lengths,
# to one tap at each gate. Each tap takes the gate and the registers of
# its quarter, and the tree builder does the rest from the taps. The
# global router takes no net onto TopMetal1 alone, so the trunk gets
# Metal5 and up.
set trunk_cell    sg13g2_buf_16
set trunk_spacing 2000.0
set trunk_layers  Metal5-TopMetal1

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_nets {}

# The trunk row is the spine row nearest its middle.
set row_boxes [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
set trunk_y [lindex $row_boxes [expr {[llength $row_boxes] / 2}]]

proc trunk_buffer {input_net x y} {
  global block units trunk_master trunk_nets
  set index [llength $trunk_nets]
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  set net  [odb::dbNet_create $block clock_trunk_net_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_x [[$block getCoreArea] xMin]
  set x [expr {$core_x + ((round($x * $units) - [$trunk_master getWidth] / 2 - $core_x) / $site) * $site}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend trunk_nets $net
  return $net
}

# Buffers at most trunk_spacing apart from one place to the next; the
# last one stands at the end.
proc trunk_run {input_net from_x to_x y} {
  global trunk_spacing
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / $trunk_spacing)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_buffer $net [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}] $y]
  }
  return $net
}

set clock_mux  [$block findInst u_clk_mux.u_mux]
set root_net   [[$clock_mux findITerm X] getNet]
set mux_x      [expr {double([[$clock_mux getBBox] xMax]) / $units}]
set gate_x     {}
for {set index 0} {$index < 4} {incr index} {
  foreach iterm [[[[$block findInst u_part$index] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
  }
}
if {[llength $gate_x] != 4} {
  flow_fail "expected 4 partition clock gates, found [llength $gate_x]"
}
set middle_x [expr {([lindex $gate_x 1] + [lindex $gate_x 2]) / 2.0}]
set west_x   [expr {([lindex $gate_x 0] + [lindex $gate_x 1]) / 2.0}]
set east_x   [expr {([lindex $gate_x 2] + [lindex $gate_x 3]) / 2.0}]

# Sinks leave the mux net before the trunk hangs on it.
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set middle_net [trunk_run [trunk_buffer $root_net $mux_x $trunk_y] $mux_x $middle_x $trunk_y]

# Bank gates take the clock from bank buffers beside each tap, on the
# tap's own input, with no tree between. A bank's tree starts at its
# gate, and as a sink of the tap's tree the gate put the banks'
# registers 0.8 ns after the others, which pulled the mean arrival away
# from the port registers (0.62 ns of port skew at sign-off against
# 0.5 ns). Each bank buffer takes at most cluster_size gates, the
# library's fanout limit.
set tap_nets   {}
set tap_inputs {}
foreach {branch_x side} [list $west_x 0 $east_x 2] {
  set branch_net [trunk_run $middle_net $middle_x $branch_x $trunk_y]
  foreach index [list $side [expr {$side + 1}]] {
    set tap_net [trunk_run $branch_net $branch_x [lindex $gate_x $index] $trunk_y]
    lappend tap_nets $tap_net
    lappend tap_inputs [[[[$tap_net getFirstOutput] getInst] findITerm A] getNet]
  }
}

# Each sink goes to the tap of the nearest gate; bank gates are kept
# apart for their buffers.
set tap_sinks {0 0 1 0 2 0 3 0}
set bank_gates {0 {} 1 {} 2 {} 3 {}}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set nearest 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $gate_x $index]) < abs($x - [lindex $gate_x $nearest])} {
      set nearest $index
    }
  }
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![regexp {^u_gate[0-3]\.} [$inst getName]]} {
    dict lappend bank_gates $nearest [list $x $iterm]
    continue
  }
  $iterm connect [lindex $tap_nets $nearest]
  dict incr tap_sinks $nearest
}

# A tap's input net, which two taps may share, also drives trunk
# buffers and holds at most cluster_size loads in all, so the taps on
# one net take only as many gates as its free loads can buffer. Gates
# beyond that go to the next tap east or west with room, nearest first.
proc net_groups {net} {
  global bank_gates tap_inputs cluster_size
  set groups 0
  for {set index 0} {$index < 4} {incr index} {
    if {[lindex $tap_inputs $index] eq $net} {
      incr groups [expr {([llength [dict get $bank_gates $index]] + $cluster_size - 1) / $cluster_size}]
    }
  }
  return $groups
}
set net_room {}
foreach net [lsort -unique $tap_inputs] {
  set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  dict set net_room $net [expr {$cluster_size - $loads}]
}
for {set index 0} {$index < 4} {incr index} {
  set net [lindex $tap_inputs $index]
  while {[net_groups $net] > [dict get $net_room $net]} {
    set best {}
    foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$other < 0 || $other > 3} {
        continue
      }
      set other_net [lindex $tap_inputs $other]
      dict lappend bank_gates $other {0 probe}
      set fits [expr {$other_net eq $net ? 0 : [net_groups $other_net] <= [dict get $net_room $other_net]}]
      dict set bank_gates $other [lrange [dict get $bank_gates $other] 0 end-1]
      if {!$fits} {
        continue
      }
      foreach gate [dict get $bank_gates $index] {
        set distance [expr {abs([lindex $gate 0] - [lindex $gate_x $other])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other $gate]
        }
      }
    }
    if {$best eq ""} {
      flow_fail "the taps on [$net getName] have more bank gates than its loads can buffer"
    }
    lassign $best distance other gate
    set remaining [dict get $bank_gates $index]
    set at [lsearch -exact $remaining $gate]
    dict set bank_gates $index [lreplace $remaining $at $at]
    dict lappend bank_gates $other $gate
  }
}

# Bank buffers, each at the middle of its run of gates. Their nets
# take the default rule and layers, as the trees do: on the trunk's
# rule and layers sign-off put their gates 0.36 ns later than the flow
# did, and hold into the banks failed.
set bank_nets {}
dict for {index gates} $bank_gates {
  set gates [lsort -real -index 0 $gates]
  set count [llength $gates]
  set groups [expr {($count + $cluster_size - 1) / $cluster_size}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $gates [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set x [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2.0}]
    set bank_net [trunk_buffer [lindex $tap_inputs $index] $x $trunk_y]
    foreach member $members {
      [lindex $member 1] connect $bank_net
    }
    lappend bank_nets $bank_net
  }
}
puts "FLOW-TRUNK: [llength $trunk_nets] trunk buffers, tap sinks $tap_sinks, [llength $bank_nets] bank buffers"

create_ndr -name clock_trunk -width {Metal4:TopMetal1 *2} -spacing {Metal4:TopMetal1 *2}
foreach net [concat [list $root_net] $trunk_nets] {
  if {[lsearch $tap_nets $net] >= 0 || [lsearch $bank_nets $net] >= 0} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
detailed_placement

# ------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------

# The tree builder works from the taps and from the ring mux, and leaves
# the trunk as it stands. ring_clk passes u_ring_clk_mux to the ring
# registers. In shift both muxes pass scan_clk into the same trees.
# The trees are not balanced against the partitions' own insertion
# delay: that balance held the top registers 1.6 ns back, at 3.4 ns,
# for 2,700 um2 less of hold cells into the partitions.
set ring_net [[[$block findInst u_ring_clk_mux.u_mux] findITerm X] getNet]

# A net behind a register bank's clock gate gets a tree only if it is
# listed; left out, the gate drives its whole bank (428 flops) alone.
# The partitions' root gates drive one pin each and need none.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {[regexp {^u_gate[0-3]\.} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets $net
  }
}
puts "FLOW-TREE: [llength $gated_nets] gated bank clocks"

# The trunk keeps its own rule, and the tree builder's rule of double
# spacing stays on the roots alone. On every tree net it took about two
# tracks a net in the spine's crowded rows, most of the global route's
# overflow there.
clock_tree_synthesis \
  -clk_nets                 [lmap net [concat $tap_nets [list $ring_net] $gated_nets] {$net getName}] \
  -sink_clustering_size     $cluster_size \
  -distance_between_buffers $buffer_distance \
  -max_skew                 $skew_limit \
  -apply_ndr                root_only \
  -no_insertion_delay
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival once the
# trees stand, so the SDC is read again.
set ::clock_tree_built 1
read_checked_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Port registers
# ------------------------------------------------------------

# The gated banks' trees are deeper than the taps', which puts each
# clock's mean arrival 0.6 ns (clk) to 1.9 ns (ring_clk) after the
# registers at the ports, and sign-off wants those within 0.5 ns and
# 1.2 ns of it. Each port register that is more than port_lead ahead of
# its clock's mean takes delay cells on its own leaf until it is not.
set port_lead        0.25
set port_delay_cell  sg13g2_dlygate4sd1_1
set port_delay_limit 8
set port_final_cell  sg13g2_buf_4

# Test, reset and power-good pins carry no port budget.
set untimed_ports {^(scan_|test_mode|rst_n|ring_rst_n|pwr_mtd_ok|clk|ring_clk)}

proc clock_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

set registers {clk {} ring_clk {}}
set port_registers {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [expr {[regexp {^u_ring} [$inst getName]] ? "ring_clk" : "clk"}]
  dict lappend registers $clock $inst
  if {[reaches_port [[$inst findITerm D] getNet] INPUT $untimed_ports] || [reaches_port [[$inst findITerm Q] getNet] OUTPUT $untimed_ports]} {
    dict lappend port_registers $clock $inst
  }
}

set port_delays 0
for {set step 0} {$step <= $port_delay_limit} {incr step} {
  estimate_parasitics -placement
  set early {}
  dict for {clock members} $registers {
    set mean [expr {[tcl::mathop::+ {*}[lmap inst $members {clock_arrival $inst}]] / [llength $members]}]
    foreach inst [dict get $port_registers $clock] {
      if {[clock_arrival $inst] < $mean - $port_lead} {
        dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    puts [format "FLOW-TREE: step %d, %s mean arrival %.3f ns, %d of %d port registers early" \
      $step $clock $mean [llength [concat {*}[dict values [dict filter $early script {net insts} {expr {[lsearch [dict get $port_registers $clock] [lindex $insts 0]] >= 0}}]]]] \
      [llength [dict get $port_registers $clock]]]
  }
  if {[dict size $early] == 0 || $step == $port_delay_limit} {
    break
  }
  dict for {net members} $early {
    insert_buffer -buffer_cell $port_delay_cell -load_pins [lmap inst $members {get_pins "[$inst getName]/CLK"}] \
      -buffer_name port_delay_$port_delays -net_name port_delay_net_$port_delays
    incr port_delays
  }
}
# A delay cell's own output is slow, so the registers behind it take a
# buffer after the last one, which keeps their clock slew in the limit.
set port_finals 0
dict for {clock members} $port_registers {
  set delayed {}
  foreach inst $members {
    set net [[$inst findITerm CLK] getNet]
    if {[string match port_delay_net_* [$net getName]]} {
      dict lappend delayed [$net getName] $inst
    }
  }
  dict for {net insts} $delayed {
    insert_buffer -buffer_cell $port_final_cell -load_pins [lmap inst $insts {get_pins "[$inst getName]/CLK"}] \
      -buffer_name port_final_$port_finals -net_name port_final_net_$port_finals
    incr port_finals
  }
}
puts "FLOW-TREE: $port_delays port delay cell(s), $port_finals final buffer(s)"
detailed_placement

# ------------------------------------------------------------
# Launch banks
# ------------------------------------------------------------

# Each partition clocks its input registers well after its clk pin, so
# its view asks 0.5 to 0.6 ns of hold at the fast corner there, while
# the segment banks that launch the settings and the event bus into it
# clock at about the time of that pin. Two banks copy 428 bits each to
# a bank on another gated tree with no logic between, the ring's
# configuration into its holding registers and the core's shadow into
# its active registers, and a capture tree that comes late pads every
# bit. Delay cells at the root of each of these banks' gated trees,
# behind its gate, move the bank later. Each cell stays only if it
# lowers the hold cells that the repair would need at every data pin
# and partition input, which counts the paths into the bank too. The
# gates' enables keep their timing.
set launch_gates [get_cells {u_segment*.u_gate_bus.u_gate u_segment*.u_gate_settings.u_gate
  u_ring.u_gate_ring.u_gate u_config.u_gate_shadow.u_gate}]
if {[llength $launch_gates] != 10} {
  flow_fail "expected 10 launch bank gates, found [llength $launch_gates]"
}
set launch_nets {}
foreach gate $launch_gates {
  set gate_inst [$block findInst [get_full_name $gate]]
  lappend launch_nets [list [get_full_name $gate] $gate_inst [list -net [[[$gate_inst findITerm GCLK] getNet] getName]]]
}

# The timing unit's event registers run on the free clock, about 0.25 ns
# ahead of the segment bus bank that they load bit for bit, so their
# leaves are tried the same way. The cells go ahead of each leaf's
# buffer, which keeps the leaf's slew: on the leaf net itself a delay
# cell drove the registers and their lockup latches at 196 ps at the
# typical corner, against the limit of 150 ps.
set event_leaves {}
foreach cell [get_cells -hierarchical u_timing.event_* -filter "ref_name =~ sg13g2_sdfrbp*"] {
  set net [[[$block findInst [get_full_name $cell]] findITerm CLK] getNet]
  if {[lsearch -exact $event_leaves $net] < 0} {
    lappend event_leaves $net
  }
}
foreach net $event_leaves {
  set driver [[$net getFirstOutput] getInst]
  set input  [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lappend launch_nets [list [$net getName] $driver [list -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"]]]
}

# The cells are judged at the margin of the repair after global routing,
# which adds the cells that a lower margin here leaves unseen.
set launch_cell      sg13g2_dlygate4sd1_1
set launch_limit     10
set launch_margin    0.10
set launch_step      0.15
set launch_pins [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SCD] \
  [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]]
set launch_delays 0

# A cell ahead of an event leaf also delays the port registers on that
# leaf, which the step above balanced without it. Three such cells put
# two input registers of the fast grade 0.75 ns after clk's mean at
# sign-off, against 0.5 ns allowed, so a cell that takes a port register
# more than port_late after the mean comes out again.
set port_late 0.40
estimate_parasitics -placement
set clk_registers [dict get $registers clk]
set clk_mean [expr {[tcl::mathop::+ {*}[lmap inst $clk_registers {clock_arrival $inst}]] / [llength $clk_registers]}]
proc port_lateness {} {
  global port_registers clk_mean
  set worst -1e9
  foreach inst [dict get $port_registers clk] {
    set worst [expr {max($worst, [clock_arrival $inst] - $clk_mean)}]
  }
  return $worst
}

foreach launch $launch_nets {
  lassign $launch name driver target
  set box       [$driver getBBox]
  set location  [list [expr {double([$box xMax]) / $units}] [expr {double([$box yMin]) / $units}]]
  set added     {}
  estimate_parasitics -placement
  set best [hold_cells $launch_pins $launch_margin $launch_step]
  for {set step 0} {$step < $launch_limit} {incr step} {
    set cell [insert_buffer -buffer_cell $launch_cell {*}$target -location $location \
      -buffer_name launch_delay_$launch_delays -net_name launch_delay_net_$launch_delays]
    incr launch_delays
    estimate_parasitics -placement
    set cells [hold_cells $launch_pins $launch_margin $launch_step]
    if {$cells >= $best || [port_lateness] > $port_late} {
      remove_buffers $cell
      break
    }
    set best $cells
    lappend added $cell
  }
  if {[llength $added] > 0} {
    set_dont_touch $added
  }
  puts [format "FLOW-TREE: %s, %d launch delay cell(s), about %d hold cells" $name [llength $added] $best]
}

# The nets between the cells inherit the tree root's rule of double
# spacing, and those short links took two vertical Metal2 tracks each in
# the spine's fullest gcells, where the global route overflowed by one
# track, so they take the default rule.
foreach net [$block getNets] {
  if {[string match launch_delay_net_* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}
detailed_placement

source [file join $flow_block_dir scan_order.tcl]

# ------------------------------------------------------------
# Repair
# ------------------------------------------------------------

# Sign-off extracts the slow corner 12% above the nominal rules, so
# capacitance and slew keep a margin.
estimate_parasitics -placement
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_stage $reports 4_cts
