# ============================================================
# scan.tcl : scan flop swap and chain stitching of mtd_part
# ============================================================

set scan_chain_count  [flow_setting FLOW_SCAN_CHAINS 9]
set scan_enable_port  scan_en
set scan_gate_test    scan_en
set scan_gate_master  sg13g2_slgcp_1
set scan_band_height  [expr {8 * 3.78}]

# First stages of synchronizers, which no chain may end on.
set scan_avoid_last   {(sync|reset)_stage1(_reg)?(\$\S*)?$}

set scan_pairs {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

if {![info exists scan_step]} {
  set scan_step swap
}

# ------------------------------------------------------------
# Swap
# ------------------------------------------------------------

if {$scan_step eq "swap"} {
  scan_tie_gate_enables $scan_gate_master $scan_gate_test
  set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
  scan_swap_flops $scan_pairs [$enable_net getName] {^$}
  return
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------

set scan_flops {}
set scan_masters [dict values $scan_pairs]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}

set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_inputs  "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}

set scan_lengths [scan_stitch $scan_flops $scan_chain_count $scan_band_height $scan_inputs $scan_outputs $scan_avoid_last]

set report [open [file join [flow_setting FLOW_OUT] scan_chains.rpt] w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $report [format "chain %-3d %6d" $chain [lindex $scan_lengths $chain]]
}
close $report
