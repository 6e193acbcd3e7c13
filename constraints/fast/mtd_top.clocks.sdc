# ============================================================
# mtd_top.clocks.sdc : top clocks, variation, drive, load, fast grade
# ============================================================

set sdc_dir [file dirname [info script]]

# core clock
create_clock -name clk -period 9.803 [get_ports clk]
set_clock_uncertainty -setup 0.295 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# variation, drive and load
source $sdc_dir/derate.sdc
source $sdc_dir/drive.sdc
set_load 0.020 [all_outputs]
