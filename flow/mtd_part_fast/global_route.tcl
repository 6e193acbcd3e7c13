# ============================================================
# global_route.tcl : global routing of the fast mtd_part
# ============================================================

# Limit margins
# Sign-off times the slow corner at 1.12 times the extraction rules'
# capacitance, and the 1024-word macro holds A_DOUT to 64 fF. In the
# first full pass one bank output reached 64.92 fF there, so the repair
# on global routes keeps 12% of each limit in hand.
set design_margins {-cap_margin 12 -slew_margin 12}

source [file join $flow_block_dir global_route.tcl]
