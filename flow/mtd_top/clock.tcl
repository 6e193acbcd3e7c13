# ============================================================
# clock.tcl : clock trees and repair of mtd_top
# ============================================================

set cluster_size    8
set buffer_distance 400.0
set skew_limit      0.15
set hold_margin     0.10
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

clock_tree_synthesis \
  -clk_nets                 [lmap net [concat $tap_nets [list $ring_net] $gated_nets] {$net getName}] \
  -sink_clustering_size     $cluster_size \
  -distance_between_buffers $buffer_distance \
  -max_skew                 $skew_limit \
  -no_insertion_delay
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival once the
# trees stand, so the SDC is read again.
set ::clock_tree_built 1
read_checked_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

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
