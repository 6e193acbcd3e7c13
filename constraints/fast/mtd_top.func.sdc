# ============================================================
# mtd_top.func.sdc : top, functional mode, fast grade
# ============================================================

set sdc_dir [file dirname [info script]]

source $sdc_dir/mtd_top.clocks.sdc

# mode
# Functional mode: the clock muxes pass clk and ring_clk, scan and reset bypass are off.
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/mtd_top.ports.sdc
