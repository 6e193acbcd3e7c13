# ============================================================
# eco.tcl : engineering changes of mtd_top
# ============================================================

# Against sign-off's extraction (physical design, section 6.5)
set hold_margin  0.07
set setup_margin 0.0
set limit_margin 15
set reports      [flow_setting FLOW_OUT]

# ------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports 5_3_before

# ------------------------------------------------------------
# Limits with margin
# ------------------------------------------------------------

repair_limits_routed $limit_margin
extract_parasitics -for_timing -ext_model_file $rcx_rules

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
  -hold_args    {-skip_pin_swap} \
  -design_args  [list -cap_margin $limit_margin -slew_margin $limit_margin]

# The repair's own routing can close a ring of wire on a net again.
finish_route
reroute_wiring_faults $reports/5_3_wiring.rpt

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

report_route_checks $reports 5_3_eco
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports 5_3_eco
