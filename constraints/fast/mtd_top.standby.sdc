# ============================================================
# mtd_top.standby.sdc : top, partition supply off, fast grade
# ============================================================

set sdc_dir [file dirname [info script]]

source $sdc_dir/mtd_top.clocks.sdc

# mode
# Standby: functional clocking with the partition supply off.
set_case_analysis 0 [get_ports test_mode]
# Power-good low holds the clamps on every partition output closed.
set_case_analysis 0 [get_ports pwr_mtd_ok]

source $sdc_dir/mtd_top.ports.sdc
