# ============================================================
# rc_timing.tcl : timing of mtd_top as sign-off extracts it
# ============================================================

# Sign-off extracts once and scales the capacitance by corner (1.12
# slow, 0.88 fast), so the same is done here and each corner reads its
# own copy. A stage that edits the routed database is judged by this
# run before and after, never by its own extraction alone.
set reports   [flow_setting FLOW_OUT]
set tag       [flow_setting FLOW_RC_TAG]
set cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# ------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
set raw $reports/${tag}_raw.spef
write_spef $raw
set stream [open $raw r]
set text [read $stream]
close $stream
foreach name $corners {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $cap_scale $name] PF"]
  if {$scaled eq $text && [dict get $cap_scale $name] != 1.0} {
    flow_fail "no capacitance unit line in $raw"
  }
  set stream [open $reports/${tag}_$name.spef w]
  puts -nonewline $stream $scaled
  close $stream
  read_spef -corner $name $reports/${tag}_$name.spef
}
file delete $raw

# ------------------------------------------------------------
# Worst slack by corner
# ------------------------------------------------------------

set stream [open $reports/${tag}_signoff_rc.rpt w]
foreach name $corners {
  foreach {label delay} {setup max hold min} {
    set line [format "%-6s %-6s %9.4f" $name $label [worst_slack -$delay -corner $name]]
    puts $stream $line
    puts "FLOW-REPORT: $tag $line"
  }
}
close $stream
foreach name $corners {
  file delete $reports/${tag}_$name.spef
}
