# ============================================================
# ring_eco.tcl : deferred load request on the spare cells
# ============================================================

set reports   [flow_setting FLOW_OUT]
set final_dir [flow_setting FLOW_FINAL]
set plan_only [flow_setting FLOW_ECO_PLAN 0]
set block     [ord::get_db_block]
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fanout_limit 8
set spare_reach  400.0
file mkdir $final_dir

# Only the lower metals may change. Via3 and Metal4 and everything
# above them keep the masks of the start.
set eco_top_layer Metal3

# ------------------------------------------------------------
# Queries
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
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "ECO: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    flow_fail "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  flow_fail "ECO: [$net getName] has no driver"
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

proc eco_master {inst} {
  return [[$inst getMaster] getName]
}

# The cell behind a chain of buffers and delay cells.
proc eco_logic_driver {net} {
  while {1} {
    set driver [eco_driver $net]
    if {![regexp {^sg13g2_(buf|dlygate4sd[123])_[0-9]+$} [eco_master $driver]]} {
      return $driver
    }
    set net [eco_pin_net $driver A]
  }
}

proc eco_expect {inst pattern what} {
  if {![string match $pattern [eco_master $inst]]} {
    flow_fail "ECO: [$inst getName] is [eco_master $inst], expected $pattern as $what"
  }
}

proc eco_um {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [eco_um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Layers of a net's wire
proc eco_wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend layers [[$shape getTechVia] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc eco_low_wire {net} {
  foreach layer [eco_wire_layers $net] {
    if {[regexp {^(Metal[45]|Via[34]|TopMetal|TopVia)} $layer]} {
      return 0
    }
  }
  return 1
}

# Of the nets that carry the signal of net through buffers, the one
# nearest to point whose wire stays on Metal1 to Metal3 and whose
# driver can take added more loads.
proc eco_low_copy {net point added} {
  while {1} {
    set driver [eco_driver $net]
    if {![regexp {^sg13g2_buf_[0-9]+$} [eco_master $driver]]} {
      break
    }
    set net [eco_pin_net $driver A]
  }
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [eco_loads [lindex $copies $index]] {
      if {[regexp {^sg13g2_buf_[0-9]+$} [eco_master [$iterm getInst]]]} {
        lappend copies [eco_pin_net [$iterm getInst] X]
      }
    }
  }
  set best ""
  set best_distance 0
  foreach copy $copies {
    if {[llength [eco_loads $copy]] + $added > $::fanout_limit || ![eco_low_wire $copy]} {
      continue
    }
    set distance [eco_distance [eco_centre [eco_driver $copy]] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "ECO: no copy of [$net getName] below Metal4 can take $added more load(s)"
  }
  return $best
}

# ------------------------------------------------------------
# Start cells and nets
# ------------------------------------------------------------

set req_reg      [eco_inst {u_ring.req$*}]
set ack_sync     [eco_inst {u_ring.u_ack_sync.sync_stage2$*}]
set holding_gate [eco_inst {u_ring.u_gate_holding.u_gate}]
# Bus bits keep the escaped brackets of the netlist in their names.
set outcome0_reg [eco_inst {u_ring.ring_outcome\\\[0\\\]$*}]
set outcome1_reg [eco_inst {u_ring.ring_outcome\\\[1\\\]$*}]

# accept = ~(~rst_n | ~(idle & core_rst_n) | ~load_request)
set capture_net [eco_pin_net $holding_gate GATE]
set accept_cell [eco_driver $capture_net]
eco_expect $accept_cell sg13g2_nor3_1 "the holding gate's enable"
set not_idle_net    [eco_pin_net $accept_cell B]
set not_request_net [eco_pin_net $accept_cell C]

# req's next state: ~(ack_seen & ~ring_en | ~(req | accept))
set req_next_cell [eco_logic_driver [eco_pin_net $req_reg D]]
eco_expect $req_next_cell sg13g2_a21oi_1 "req's next state"
set ack_seen_net    [eco_pin_net $req_next_cell A1]
set not_ring_en_net [eco_pin_net $req_next_cell A2]
set req_hold_net    [eco_pin_net $req_next_cell B1]
set req_hold_cell   [eco_driver $req_hold_net]
eco_expect $req_hold_cell sg13g2_nor2_1 "req | accept"
set req_net [eco_pin_net $req_reg Q]
if {[eco_pin_net $req_hold_cell A] ne $req_net || [eco_pin_net $req_hold_cell B] ne $capture_net} {
  flow_fail "ECO: [$req_hold_cell getName] is not req | accept"
}
set ring_en_net [eco_pin_net [eco_driver $not_ring_en_net] A]
set core_reset_net [eco_pin_net $ack_sync RESET_B]

# outcome bit 1: ~((shift | complete | ~bit1) & ~(status0 & ring_en | refuse))
set bit1_cell [eco_logic_driver [eco_pin_net $outcome1_reg D]]
eco_expect $bit1_cell sg13g2_o21ai_1 "outcome bit 1"
set bit1_refuse_cell [eco_driver [eco_pin_net $bit1_cell B1]]
eco_expect $bit1_refuse_cell sg13g2_a21oi_1 "outcome bit 1 on a refusal"
set refuse_net [eco_pin_net $bit1_refuse_cell B1]

# outcome bit 0: its value under a refusal is ~((core_rst_n | ~load_request) & ...)
set bit0_cell [eco_logic_driver [eco_pin_net $outcome0_reg D]]
eco_expect $bit0_cell sg13g2_o21ai_1 "outcome bit 0"
set bit0_value_cell [eco_driver [eco_pin_net $bit0_cell A1]]
eco_expect $bit0_value_cell sg13g2_o21ai_1 "outcome bit 0 under a refusal"
if {[eco_pin_net $bit0_value_cell A1] ne $core_reset_net || [eco_pin_net $bit0_value_cell A2] ne $not_request_net} {
  flow_fail "ECO: [$bit0_value_cell getName] is not (core_rst_n | ~load_request)"
}
set refuse_loads [eco_loads $refuse_net]
if {[llength $refuse_loads] != 2} {
  flow_fail "ECO: the refusal net [$refuse_net getName] has [llength $refuse_loads] loads, expected 2"
}

# Clock, reset and scan of the new registers. They take the ring
# clock's own leaf, that of the ring reset synchronizer, and not the
# delayed port leaves of req and the outcome, which would put them about
# 0.5 ns after the registers that feed them (a hold miss of 0.06 ns in
# the plan's first estimate). They join the chain in the hop that
# enters that synchronizer.
set ring_sync      [eco_inst {u_ring_reset.reset_stage1$*}]
set ring_leaf_net  [eco_pin_net $ring_sync CLK]
set ring_reset_net [eco_pin_net $outcome1_reg RESET_B]
set hop_to_reg     $ring_sync
set hop_from_net   [eco_pin_net $hop_to_reg SCD]
if {[llength [eco_loads $ring_leaf_net]] + 2 > $fanout_limit} {
  flow_fail "ECO: the ring clock leaf [$ring_leaf_net getName] cannot take two more sinks"
}

# The scan enable comes from the nearest copy that can take two more loads.
set scan_en_net ""
set scan_en_distance 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$iterm getNet]
  if {[llength [eco_loads $net]] + 2 > $fanout_limit} {
    continue
  }
  set distance [eco_distance [eco_centre $inst] [eco_centre $hop_to_reg]]
  if {$scan_en_net eq "" || $distance < $scan_en_distance} {
    set scan_en_net $net
    set scan_en_distance $distance
  }
}
if {$scan_en_net eq "" || [eco_driver $scan_en_net] eq "NULL"} {
  flow_fail "ECO: no scan enable copy can take two more loads"
}

set ring_point [eco_centre $req_reg]
set core_reset_low [eco_low_copy $core_reset_net $ring_point 2]

# ------------------------------------------------------------
# Spares
# ------------------------------------------------------------

# A spare is free while every input sits on one of its group's ties.
proc eco_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_g*_tied_lo_* [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

# The nearest group to the ring's control that holds the whole mix.
set needs [dict create flop 2 nor2 4 nand2 4 inv 3 oai21 2 aoi21 2 mux2 1]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind] && [eco_spare_free $inst]} {
    dict lappend groups $group [list $kind $inst]
  }
}
set best_group ""
set best_distance 0
foreach group [dict keys $groups] {
  set counts [dict create]
  set anchor ""
  foreach entry [dict get $groups $group] {
    lassign $entry kind inst
    dict incr counts $kind
    if {$kind eq "flop"} {
      set anchor $inst
    }
  }
  set fits 1
  dict for {kind count} $needs {
    if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} {
      set fits 0
    }
  }
  if {!$fits || $anchor eq ""} {
    continue
  }
  set distance [eco_distance [eco_centre $anchor] $ring_point]
  if {$best_group eq "" || $distance < $best_distance} {
    set best_group $group
    set best_distance $distance
  }
}
if {$best_group eq ""} {
  flow_fail "ECO: no spare group holds the change's mix"
}
puts [format "FLOW-ECO: spare group %s, %.1f um from u_ring.req" $best_group $best_distance]

proc eco_take {kind} {
  global groups best_group
  set entries [dict get $groups $best_group]
  foreach entry $entries {
    lassign $entry entry_kind inst
    if {$entry_kind eq $kind && [lsearch -exact $::eco_used $inst] < 0} {
      lappend ::eco_used $inst
      return $inst
    }
  }
  flow_fail "ECO: group $best_group has no free $kind left"
}

# ------------------------------------------------------------
# Edits
# ------------------------------------------------------------

set eco_used    {}
set eco_touched {}
set eco_renamed {}
set eco_nets    {}
set eco_joins   {}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    flow_fail "ECO: net $name exists"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $net
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
    }
    lappend ::eco_touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched $net
  lappend ::eco_joins [list $net $inst]
}

# A spare keeps its name, since sign-off's frozen check knows a cell by
# its name and would count a renamed spare as one cell removed and one
# added. The report pairs each spare with the signal or register of the
# patched netlist that it makes. Its pins leave the ties for the nets
# given; an input that is not given stays on its tie.
proc eco_use {kind name connections} {
  set inst [eco_take $kind]
  lappend ::eco_renamed [list [$inst getName] $name [eco_master $inst]]
  # A spare is held with dont_touch until it is taken into use.
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    eco_connect $inst $pin $net
  }
  return $inst
}

set deferred_net      [eco_net u_ring.deferred]
set deferred_low_net  [eco_net u_ring.deferred_n]
set same_config_net   [eco_net u_ring.same_config]
set deferred_d_net    [eco_net u_ring.deferred_next]
set same_config_d_net [eco_net u_ring.same_config_next]
set not_req_net       [eco_net u_ring.req_n]
set not_ready_net     [eco_net u_ring.capture_blocked]
set not_ack_net       [eco_net u_ring.ack_seen_n]
set not_issue_net     [eco_net u_ring.issue_n]
set req_or_issue_net  [eco_net u_ring.req_or_issue]
set idle_flag_net     [eco_net u_ring.ack_or_same_n]
set in_flight_net     [eco_net u_ring.request_in_flight]
set not_busy_net      [eco_net u_ring.refuse_busy_n]
set held_net          [eco_net u_ring.request_or_deferred]
set not_held_net      [eco_net u_ring.refuse_reset_n]
set request_net       [eco_net u_ring.load_request]
set refuse_new_net    [eco_net u_ring.refuse]
set kept_net          [eco_net u_ring.same_config_kept_n]
set ring_en_local_net [eco_net u_ring.ring_en_local]

# ring_en itself arrives on a long wire over Metal5, so a spare
# inverter makes it again from the ring's own complement.
eco_use inv u_ring.ring_en_inv [list A $not_ring_en_net Y $ring_en_local_net]

# capture = load_request & rst_n & core_rst_n & (~req | ack_seen),
# made by giving the accept gate's idle input the new condition
eco_use inv u_ring.req_inv [list A $req_net Y $not_req_net]
eco_use oai21 u_ring.capture_oai [list A1 $not_req_net A2 $ack_seen_net B1 $core_reset_low Y $not_ready_net]
eco_connect $accept_cell B $not_ready_net

# req rises on accept or issue: req | capture & ~ack_seen | deferred & ~ack_seen;
# ack_seen with ~ring_en already clears it in req's own gate
eco_use inv u_ring.ack_seen_inv [list A $ack_seen_net Y $not_ack_net]
eco_use nand2 u_ring.issue_nand [list A $deferred_net B $not_ack_net Y $not_issue_net]
eco_use nand2 u_ring.req_issue_nand [list A $not_req_net B $not_issue_net Y $req_or_issue_net]
eco_connect $req_hold_cell A $req_or_issue_net

# refusal = load_request & req & ~ack_seen & ~same_config
#         | (load_request | deferred & ~ring_en) & ~core_rst_n
eco_use nor2 u_ring.ack_same_nor [list A $ack_seen_net B $same_config_net Y $idle_flag_net]
eco_use nor2 u_ring.in_flight_nor [list A $not_req_net B $not_request_net Y $in_flight_net]
eco_use nand2 u_ring.refuse_busy_nand [list A $idle_flag_net B $in_flight_net Y $not_busy_net]
eco_use nand2 u_ring.held_nand [list A $not_request_net B $deferred_low_net Y $held_net]

# A shift outranks a refusal, so the deferred request counts towards the
# refusal only without ring_en: ~(load_request | deferred & ~ring_en).
# The first a21oi, its other inputs on the tie, inverts ~load_request.
eco_use aoi21 u_ring.request_aoi [list B1 $not_request_net Y $request_net]
eco_use aoi21 u_ring.held_aoi [list A1 $deferred_net A2 $not_ring_en_net B1 $request_net Y $not_held_net]
eco_use oai21 u_ring.refuse_oai [list A1 $not_held_net A2 $core_reset_low B1 $not_busy_net Y $refuse_new_net]
foreach iterm $refuse_loads {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $refuse_new_net
}

# Bit 0 is 1 under a busy refusal or a completion and 0 under a
# refusal in core reset: (core_rst_n | ~(load_request | deferred &
# ~ring_en)) replaces (core_rst_n | ~load_request), and a shift still
# passes, since the term is 1 under ring_en.
eco_connect $bit0_value_cell A2 $not_held_net

# deferred = ack_seen & (load_request | deferred); the mux's A0 stays on its tie
eco_use mux2 u_ring.deferred_mux [list S $ack_seen_net A1 $held_net X $deferred_d_net]

# same_config = (capture | same_config) & ~ring_en
eco_use nor2 u_ring.same_config_nor [list A $capture_net B $same_config_net Y $kept_net]
eco_use nor2 u_ring.same_config_d_nor [list A $kept_net B $ring_en_local_net Y $same_config_d_net]

# The chain runs through deferred and same_config into the ring reset
# synchronizer.
eco_use flop {u_ring.deferred$_DFF_PP0_} [list D $deferred_d_net CLK $ring_leaf_net RESET_B $ring_reset_net \
  SCE $scan_en_net SCD $hop_from_net Q $deferred_net Q_N $deferred_low_net]
eco_use flop {u_ring.same_config$_DFF_PP0_} [list D $same_config_d_net CLK $ring_leaf_net RESET_B $ring_reset_net \
  SCE $scan_en_net SCD $deferred_net Q $same_config_net]
eco_connect $hop_to_reg SCD $same_config_net

# ------------------------------------------------------------
# Checks of the edit
# ------------------------------------------------------------

set eco_touched [lsort -unique $eco_touched]
set stream [open $reports/7_ring_spares.rpt w]
foreach entry $eco_renamed {
  lassign $entry old new master
  set inst [$block findInst $old]
  set point [eco_centre $inst]
  set line [format "%-22s %-34s %-20s %9.2f %9.2f" $old $new $master [eco_um [lindex $point 0]] [eco_um [lindex $point 1]]]
  puts $stream $line
  puts "FLOW-ECO: $line"
}
close $stream

# Every touched net keeps to the fanout limit, and each new join lies
# within the spares' reach of its net's driver.
set stream [open $reports/7_ring_nets.rpt w]
foreach net $eco_touched {
  if {[string match spare_g*_tied_lo_* [$net getName]]} {
    continue
  }
  set loads [eco_loads $net]
  if {[llength $loads] > $fanout_limit} {
    flow_fail "ECO: [$net getName] drives [llength $loads] loads"
  }
}
# A new wire leaves its net at the nearest pin that was on it before.
set longest 0.0
foreach join $eco_joins {
  lassign $join net inst
  if {[string match spare_g*_tied_lo_* [$net getName]]} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq $inst} {
    continue
  }
  set joined {}
  foreach other $eco_joins {
    if {[lindex $other 0] eq $net} {
      lappend joined [lindex $other 1]
    }
  }
  set distance [eco_distance [eco_centre $driver] [eco_centre $inst]]
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[lsearch -exact $joined $other] < 0} {
      set distance [expr {min($distance, [eco_distance [eco_centre $other] [eco_centre $inst]])}]
    }
  }
  if {$distance > $longest} {
    set longest $distance
  }
  puts $stream [format "%-36s %-34s -> %-34s %2d loads %7.1f um" [$net getName] [$driver getName] \
    [$inst getName] [llength [eco_loads $net]] $distance]
}
close $stream
puts [format "FLOW-ECO: %d spares used, %d nets touched, farthest new load %.1f um from its net" \
  [llength $eco_used] [llength $eco_touched] $longest]
if {$longest > $spare_reach} {
  flow_fail "ECO: a load lies beyond the spares' reach of $spare_reach um"
}

# The plan's run stops here and writes the edited netlist for its
# timing estimate; nothing is routed.
if {$plan_only} {
  write_verilog -remove_cells $fill_cells $reports/7_ring_plan.v
  write_db $reports/7_ring_plan.odb
  puts "FLOW-ECO: plan written"
  exit 0
}

# ------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------

# The shapes of every net before the route, to find any net that the
# router moves although the change did not touch it.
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
    if {[$shape isVia]} {
      lappend shapes [list via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [eco_wire_shapes $net]
}

# Fill stays where it is: the new wires run over it on the lower metals.
# Every touched net is routed again on Metal1 to Metal3, and every
# other net is held with dont_touch, so that the router neither moves
# it nor routes over it. The flags are given back after the route.
foreach net $eco_touched {
  if {![eco_low_wire $net]} {
    flow_fail "ECO: touched net [$net getName] has a wire above Metal3"
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $eco_touched $net] < 0 && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# The router may still move a held net to reach a spare's pin, so every
# net whose wire stays below Metal4 is kept there too.
set low_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set high 0
  foreach shape [dict get $start_wires [$net getName]] {
    if {[regexp {^(Metal[45]|Via[34]|TopMetal|TopVia)} [lindex $shape [expr {[lindex $shape 0] eq "via" ? 1 : 0}]]]} {
      set high 1
      break
    }
  }
  if {!$high} {
    lappend low_nets [$net getName]
  }
}
source [flow_require_file [flow_setting FLOW_LAYOUT_HOOKS]]
keep_net_layers Metal1 $eco_top_layer $low_nets

# The nets with upper-metal wire near the change give way last.
set region_x1 1e12
set region_y1 1e12
set region_x2 -1e12
set region_y2 -1e12
foreach join $eco_joins {
  lassign [eco_centre [lindex $join 1]] x y
  set region_x1 [expr {min($region_x1, $x)}]
  set region_y1 [expr {min($region_y1, $y)}]
  set region_x2 [expr {max($region_x2, $x)}]
  set region_y2 [expr {max($region_y2, $y)}]
}
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
set high_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $low_nets [$net getName]] >= 0 || [$net getWire] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box xMax] >= $region_x1 - $margin && [$box xMin] <= $region_x2 + $margin
      && [$box yMax] >= $region_y1 - $margin && [$box yMin] <= $region_y2 + $margin} {
    lappend high_nets [$net getName]
  }
}
puts "FLOW-ECO: [llength $high_nets] nets with upper-metal wire near the change give way last"
global_route -start_incremental
foreach net $eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/7_ring_route_drc.rpt -verbose 1 -droute_end_iter 8 -first_nets $high_nets
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Nets whose wires changed, and the layers of their old and new shapes
set moved {}
set layers_changed [dict create]
set net_changes [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
  set after  [eco_wire_shapes $net]
  if {$before eq $after} {
    continue
  }
  if {[lsearch -exact $eco_touched $net] < 0} {
    lappend moved $net
  }
  set net_layers {}
  foreach shape [concat $before $after] {
    if {[lsearch -exact $before $shape] < 0 || [lsearch -exact $after $shape] < 0} {
      set layer [lindex $shape [expr {[lindex $shape 0] eq "via" ? 1 : 0}]]
      dict incr layers_changed $layer
      lappend net_layers $layer
    }
  }
  dict set net_changes $name [lsort -unique $net_layers]
}
set stream [open $reports/7_ring_route.rpt w]
foreach net $eco_touched {
  set layers [expr {[dict exists $net_changes [$net getName]] ? [dict get $net_changes [$net getName]] : ""}]
  puts $stream [format "changed %-40s %s" [$net getName] $layers]
}
foreach net $moved {
  puts $stream [format "moved   %-40s %-8s %s" [$net getName] [$net getSigType] [dict get $net_changes [$net getName]]]
}
dict for {layer count} $layers_changed {
  puts $stream [format "layer   %-20s %d shapes" $layer $count]
  puts [format "FLOW-ECO: %-20s %d shapes changed" $layer $count]
}
close $stream
puts "FLOW-ECO: [llength $eco_touched] nets changed, [llength $moved] more moved by the router"

# ------------------------------------------------------------
# Final views
# ------------------------------------------------------------

global_connect
check_placement -verbose
check_supply_pins

save_stage 7_ring
# Only shapes on Metal1 to Metal3 and the vias between them may change.
dict for {layer count} $layers_changed {
  if {![regexp {^(Metal[123]|Via[12]|via[12]_\S*|Via[12]_\S*|Cont\S*)$} $layer]} {
    flow_fail "ECO: $count shape(s) changed on $layer, which the change must keep"
  }
}

write_db      $final_dir/mtd_top.odb
write_def     $final_dir/mtd_top.def
write_verilog -remove_cells $fill_cells $final_dir/mtd_top.v

if {[report_route_checks $reports 7_ring] > 0} {
  flow_fail "the changed layout has router markers, antenna violations or wiring faults"
}

# The changed chain is two registers longer.
set chain_of_hop ""
set net $hop_from_net
for {set step 0} {$step < 2000} {incr step} {
  set driver [eco_driver $net]
  set scan_input "NULL"
  foreach pin {SCD D A} {
    if {[$driver findITerm $pin] ne "NULL"} {
      set scan_input [$driver findITerm $pin]
      break
    }
  }
  if {$scan_input eq "NULL"} {
    break
  }
  set net [$scan_input getNet]
  if {[$net getBTerms] ne ""} {
    set chain_of_hop [[lindex [$net getBTerms] 0] getName]
    break
  }
}
puts "FLOW-ECO: the two registers join the chain from $chain_of_hop"
if {![regexp {^scan_in\[([0-9]+)\]$} $chain_of_hop -> chain_index]} {
  flow_fail "ECO: the changed hop is on no chain from a scan input ($chain_of_hop)"
}
set stream [open [flow_require_file [flow_setting FLOW_SCAN_REPORT]] r]
set lines [split [string trim [read $stream]] \n]
close $stream
set stream [open $reports/scan_chains.rpt w]
set found 0
foreach line $lines {
  if {[regexp {^chain ([0-9]+) +([0-9]+)$} $line -> chain length]} {
    if {$chain == $chain_index} {
      incr length 2
      set found 1
    }
    puts $stream [format "chain %-6d %d" $chain $length]
  } else {
    flow_fail "ECO: unread line in the start's chain report: $line"
  }
}
close $stream
if {!$found} {
  flow_fail "ECO: chain $chain_index is not in the start's chain report"
}
