# ============================================================
# scan.tcl : scan flop swap and chain stitching of mtd_top
# ============================================================

# The top's chains hold top flops alone: partitions keep chains of
# their own on scan_in[16:8] to scan_in[43:35].
set scan_chain_count  [flow_setting FLOW_SCAN_CHAINS 8]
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

# In shift both clock muxes pass scan_clk, and the ring tree clocks
# earlier than the core tree. Core flops therefore come first and ring
# flops last, so a chain hops only from the later tree to the earlier,
# which costs setup at the scan period and never hold.
set clock_ranks {u_clk_mux 0 u_ring_clk_mux 1}
set scan_ranks  {}
set rank_counts {0 0 1 0}
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  set rank ""
  for {set depth 0} {$depth < 32 && $rank eq "" && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set unit [lindex [split [$driver getName] .] 0]
    if {[dict exists $clock_ranks $unit]} {
      set rank [dict get $clock_ranks $unit]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  if {$rank eq ""} {
    flow_fail "no clock mux found ahead of [$inst getName]"
  }
  dict set scan_ranks [$inst getName] $rank
  dict incr rank_counts $rank
}
puts "FLOW-SCAN: [dict get $rank_counts 0] core flops ahead of [dict get $rank_counts 1] ring flops"

# The top's scan outputs stay 0 outside test mode, as the partitions'
# do through their clamps.
set scan_lengths [scan_stitch $scan_flops $scan_chain_count $scan_band_height $scan_inputs $scan_outputs $scan_avoid_last test_mode $scan_ranks]

set report [open [file join [flow_setting FLOW_OUT] scan_chains.rpt] w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $report [format "chain %-3d %6d" $chain [lindex $scan_lengths $chain]]
}
close $report
