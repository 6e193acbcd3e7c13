# ============================================================
# eco.tcl : engineering changes of mtd_part
# ============================================================

# Against sign-off's extraction (physical design, section 6.5)
set hold_margin  0.04
set setup_margin 0.0
set reports      [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports 5_3_before

# ------------------------------------------------------------
# Repair on the routed database
# ------------------------------------------------------------

# Each round repairs on extracted wires, routes the changed nets and
# extracts again; a round that loses is undone.
repair_routed_timing \
  -rounds       3 \
  -setup_margin $setup_margin \
  -hold_margin  $hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -repair_args  {-skip_pin_swap} \
  -hold_args    {-skip_pin_swap}

# The repair's own routing can close a ring of wire on a net again.
finish_route
reroute_wiring_faults $reports/5_3_wiring.rpt

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

report_route_checks $reports 5_3_eco
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports 5_3_eco
