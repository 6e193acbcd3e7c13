# ============================================================
# ring_extract.tcl : parasitics of mtd_top by corner, as sign-off
# ============================================================

# Sign-off extracts once and scales the capacitance by corner (1.12
# slow, 0.88 fast); the same is done here, and each timing run then
# reads its own corner's copy.
set reports   [flow_setting FLOW_OUT]
set tag       [flow_setting FLOW_RC_TAG]
set cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

extract_parasitics -ext_model_file $rcx_rules
set raw $reports/${tag}_raw.spef
write_spef $raw
set stream [open $raw r]
set text [read $stream]
close $stream
foreach name {slow fast} {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $cap_scale $name] PF"]
  if {$scaled eq $text} {
    flow_fail "no capacitance unit line in $raw"
  }
  set stream [open $reports/${tag}_$name.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
file delete $raw
