# ============================================================
# route.tcl : detailed routing of mtd_top
# ============================================================

set reports [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------

detailed_route \
  -output_drc     $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose        1

# The router can leave a wire that closes a ring on its net.
finish_route

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

report_route_checks $reports 5_2_route
