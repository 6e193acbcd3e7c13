# ============================================================
# test_hold.tcl : hold repair of mtd_top in a test mode
# ============================================================

# Derived in the physical design, section 6.5
set hold_margin  0.07
set limit_margin 15
set reports      [flow_setting FLOW_OUT]
set stage        [flow_setting FLOW_STAGE]
set block        [ord::get_db_block]

# ------------------------------------------------------------
# Hold in test mode
# ------------------------------------------------------------

# The functional mode keeps clk and ring_clk apart for hold and never
# times a path between the two trees, so each test mode gets a run of
# its own on its SDC: shift for the chains, capture for the clock gates'
# enables, which follow their own logic only there.
#
# The runs follow global routing, because the placement estimate read
# the core trunk 0.23 ns late against the ring and padded the
# ring-to-core crossing with cells that the final layout did not need.
estimate_parasitics -global_routing
report_stage $reports ${stage}_before
global_route -start_incremental

# Nets that test_mode holds still in the functional mode, such as the
# partitions' scan outputs, meet their limits only in these runs.
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
set cells_before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Later stages repair in the functional mode alone and would size these
# cells down, so they are held.
set cells_before [dict create {*}[concat {*}[lmap name $cells_before {list $name 1}]]]
set test_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr test_cells
  }
}
puts "FLOW-TREE: $test_cells hold cell(s) of $stage held"
check_placement -verbose

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

estimate_parasitics -global_routing
report_stage $reports $stage
