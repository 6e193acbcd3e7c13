# ============================================================
# shift_hold.tcl : hold repair of mtd_top in scan shift
# ============================================================

set hold_margin 0.10
set reports     [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Hold in shift
# ------------------------------------------------------------

# In shift both clock muxes pass scan_clk, so a chain hop between a
# ring register and a core register sees the two trees' latencies
# apart. The functional mode keeps those clocks apart for hold and
# never times such a hop, so this run reads the shift SDC.
estimate_parasitics -placement
report_stage $reports 4_1_shift_before
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -placement
report_stage $reports 4_1_shift
