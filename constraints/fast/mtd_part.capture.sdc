# ============================================================
# mtd_part.capture.sdc : partition, scan capture mode, fast grade
# ============================================================

set sdc_dir [file dirname [info script]]

# clock
# In capture the top's clock muxes put the scan clock on the partition's clock pin.
create_clock -name scan_clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# mode
# Capture mode: test mode on, every scan flip-flop loads its functional
# input and every clock gate follows its own enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The top holds the partition reset released in test mode.
set_case_analysis 1 [get_ports rst_n]

# variation, drive and load
# The driving cell stays in its own file because the partition's timing views are written without it.
source $sdc_dir/derate.sdc
if {![info exists no_port_drivers]} {
    source $sdc_dir/drive.sdc
}
set_load 0.020 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival scan_clk]
set port_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay  {*}$outside -max 20.0 $port_inputs
set_input_delay  {*}$outside -min 0.0  $port_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]
