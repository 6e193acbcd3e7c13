# ============================================================
# mtd_top.shift.sdc : top, scan shift mode, fast grade
# ============================================================

set sdc_dir [file dirname [info script]]

# scan clock
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.5  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# mode
# Shift mode: both clock muxes pass scan_clk, reset synchronizers are bypassed and the clamps are open.
set_case_analysis 1 [get_ports test_mode]
# Every scan flip-flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released and power good while it shifts,
# so no recovery or removal path is timed, and none is padded, here.
set_case_analysis 1 [get_ports {rst_n ring_rst_n pwr_mtd_ok}]

# variation, drive and load
source $sdc_dir/derate.sdc
source $sdc_dir/drive.sdc
set_load 0.020 [all_outputs]

# port budgets
# In shift every port, resets and power-good included, is timed to the scan clock.
source /opt/signoff/sdc.tcl
set scan_edge   [at_mean_arrival scan_clk]
set port_inputs [all_inputs -no_clocks]

set_input_delay  {*}$scan_edge -max 20.0 $port_inputs
set_input_delay  {*}$scan_edge -min 0.0  $port_inputs
set_output_delay {*}$scan_edge -max 20.0 [all_outputs]
set_output_delay {*}$scan_edge -min 0.0  [all_outputs]
