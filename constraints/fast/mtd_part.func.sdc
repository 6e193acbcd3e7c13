# ============================================================
# mtd_part.func.sdc : partition, functional mode, fast grade
# ============================================================

set sdc_dir [file dirname [info script]]

# clock
create_clock -name clk -period 9.803 [get_ports clk]
set_clock_uncertainty -setup 0.295 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# mode
# Functional mode: scan and reset bypass are off.
set_case_analysis 0 [get_ports test_mode]

# variation, drive and load
# The driving cell stays in its own file because the partition's timing views are written without it.
source $sdc_dir/derate.sdc
if {![info exists no_port_drivers]} {
    source $sdc_dir/drive.sdc
}
set_load 0.020 [all_outputs]

# port budgets
# Every partition port is registered on both sides. The top takes 60% of the period on
# its side of the edge and the partition keeps 40%, as synthesis of the top assumes.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set port_inputs  [delete_from_list [all_inputs] [get_ports clk]]
set input_share  5.882
set output_share 5.882

set_input_delay  {*}$outside -max $input_share  $port_inputs
set_input_delay  {*}$outside -min 0.0           $port_inputs
set_output_delay {*}$outside -max $output_share [all_outputs]
set_output_delay {*}$outside -min 0.0           [all_outputs]
