# ============================================================
# hold_estimate.tcl : hold slack on estimated and extracted wires
# ============================================================

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir lib.tcl]

# A grade's folder holds the steps that differ from the base's.
set flow_setup [file join $flow_dir [flow_setting FLOW_BLOCK] setup.tcl]
if {[info exists ::env(FLOW_GRADE)]} {
  set grade_setup [file join $flow_dir [flow_setting FLOW_BLOCK]$::env(FLOW_GRADE) setup.tcl]
  if {[file exists $grade_setup]} {
    set flow_setup $grade_setup
  }
}
source $flow_setup

set out          [flow_setting FLOW_OUT]
set path_limit   [flow_setting HOLD_PATH_LIMIT 1000000]
set signoff_spef [flow_setting HOLD_SIGNOFF_SPEF none]
set summary      [open [file join $out summary.tsv] w]

# ------------------------------------------------------------
# Records
# ------------------------------------------------------------

# Every timed hold endpoint with its worst path, and the early and late
# clock arrival at every register clock pin, under one set of wires.
# The worst slack goes beside them, so a cut list shows.
proc record_parasitics {label} {
  global out path_limit summary
  report_checks -path_delay min -group_path_count $path_limit -endpoint_path_count 1 \
    -format full -digits 6 > [file join $out paths_$label.rpt]

  set stream [open [file join $out clock_$label.tsv] w]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    puts $stream [join [list [get_full_name $pin] [get_property $cell ref_name] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
  close $stream

  puts $summary [join [list $label timed [worst_slack -min] [total_negative_slack -min] $path_limit] \t]
  flush $summary
  puts "HOLD-ESTIMATE: $label recorded, worst hold [format %.4f [worst_slack -min]] ns"
}

proc record_skipped {label reason} {
  global summary
  puts $summary [join [list $label skipped $reason] \t]
  flush $summary
  puts "HOLD-ESTIMATE: $label not run, $reason"
}

# ------------------------------------------------------------
# Placement estimate
# ------------------------------------------------------------

estimate_parasitics -placement
record_parasitics placement

# ------------------------------------------------------------
# Global route estimate
# ------------------------------------------------------------

# The estimate reads the route guides that the database keeps from the
# last global route; without them it has nothing to go on.
set nets   [[ord::get_db_block] getNets]
set guided 0
foreach net $nets {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "HOLD-ESTIMATE: route guides on $guided of [llength $nets] nets"
if {$guided == 0} {
  record_skipped global_routing "the database holds no route guides"
} else {
  estimate_parasitics -global_routing
  record_parasitics global_routing
}

# ------------------------------------------------------------
# Extraction
# ------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_parasitic_annotation > [file join $out annotation_extraction.rpt]
record_parasitics extraction

# ------------------------------------------------------------
# Sign-off extraction
# ------------------------------------------------------------

# Sign-off extracts the same database with its own via resistance and
# scales capacitance by corner. A net that its SPEF lacks would keep the
# flow's extraction, so the SPEF must come from this layout.
if {$signoff_spef eq "none"} {
  record_skipped signoff "no sign-off SPEF given"
} else {
  read_spef [flow_require_file $signoff_spef]
  report_parasitic_annotation > [file join $out annotation_signoff.rpt]
  record_parasitics signoff
}

close $summary
puts "HOLD-ESTIMATE: done"
