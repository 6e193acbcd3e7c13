# ============================================================
# pin_plan_apply.tcl : committed pin plan of the fast mtd_top
# ============================================================

# Every signal pin takes its place from the grade's pin plan instead of
# from place_pins, so a change of the floorplan above moves no pin.
# FLOW_PIN_PLAN=write takes the places that place_pins gave as the new
# plan and writes it before it is read.
set pin_plan [file join $plan_dir pins.tcl]
if {[flow_setting FLOW_PIN_PLAN read] eq "write"} {
  source [file join $plan_dir pin_plan.tcl]
  write_pin_plan $pin_plan [expr {$part_y - $block_halo}]
}

# places before the plan, each pin marked as placed
set signal_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
  set box [$bterm getBBox]
  dict set signal_pins [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# names of the plan
set stream [open [flow_require_file $pin_plan]]
set plan_text [read $stream]
close $stream
set plan_names [dict create]
foreach {-> name} [regexp -all -inline -line {^\s*place_pin\s+-pin_name\s+\{?([^\s\}]+)\}?} $plan_text] {
  if {![dict exists $signal_pins $name]} {
    flow_fail "pin plan places $name, which is no signal port of the netlist"
  }
  if {[dict exists $plan_names $name]} {
    flow_fail "pin plan places $name twice"
  }
  dict set plan_names $name 1
}

# A plan drawn for another die can fail in place_pin before the size is
# compared, so the die is checked first in either case. The spine top
# bounds the west and east pin groups, and a change of the halo moves it
# without changing the die.
set plan_error [catch {source $pin_plan} plan_message]
foreach name {pin_plan_die_width pin_plan_die_height pin_plan_spine_top} {
  if {![info exists $name]} {
    flow_fail "pin plan $pin_plan does not set $name"
  }
}
if {abs($pin_plan_die_width - $die_width) > 1e-3 || abs($pin_plan_die_height - $die_height) > 1e-3} {
  flow_fail [format "pin plan drawn for a die of %.3f x %.3f um, die is %.3f x %.3f um" \
    $pin_plan_die_width $pin_plan_die_height $die_width $die_height]
}
set spine_end [expr {$part_y - $block_halo}]
if {abs($pin_plan_spine_top - $spine_end) > 1e-3} {
  flow_fail [format "pin plan drawn for a spine ending at %.3f um, spine ends at %.3f um" $pin_plan_spine_top $spine_end]
}
if {$plan_error} {
  flow_fail "pin plan $pin_plan: $plan_message"
}

set missing {}
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $signal_pins $name]} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "PLACED"} {
    lappend missing $name
    continue
  }
  set box [$bterm getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [dict get $signal_pins $name]} {
    lappend moved $name
  }
}
if {[llength $missing] > 0} {
  flow_fail "pin plan lacks [llength $missing] signal port(s): [lrange [lsort -dictionary $missing] 0 9]"
}
check_pins_placed
puts "FLOW-PIN: [dict size $plan_names] pins placed by the plan, [llength $moved] away from place_pins' places"
