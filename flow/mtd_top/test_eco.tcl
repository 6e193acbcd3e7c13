# ============================================================
# test_eco.tcl : test mode repair of the routed mtd_top
# ============================================================

# Against sign-off's extraction (physical design, section 6.5)
set hold_margin  0.07
set setup_margin 0.0
set limit_margin 15
set reports      [flow_setting FLOW_OUT]
set stage        [flow_setting FLOW_STAGE]

# ------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------

# This run reads a test mode's SDC. The functional repairs before it
# never time the paths between the two trees, and leave the nets that
# test_mode holds still in the functional mode (the scan outputs of the
# partitions) to these runs.
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports ${stage}_before

# ------------------------------------------------------------
# Limits with margin
# ------------------------------------------------------------

repair_limits_routed $limit_margin
extract_parasitics -for_timing -ext_model_file $rcx_rules

# ------------------------------------------------------------
# Hold in test mode
# ------------------------------------------------------------

repair_routed_timing \
  -rounds       3 \
  -setup_margin $setup_margin \
  -hold_margin  $hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -repair_args  {-skip_pin_swap} \
  -hold_args    {-skip_pin_swap} \
  -design_args  [list -cap_margin $limit_margin -slew_margin $limit_margin]

finish_route
reroute_wiring_faults $reports/${stage}_wiring.rpt

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

report_route_checks $reports $stage
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage $reports $stage
