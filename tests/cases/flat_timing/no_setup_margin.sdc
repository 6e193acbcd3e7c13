# ============================================================
# no_setup_margin.sdc : func mode with a period of uncertainty
# ============================================================

source [file join [file dirname [info script]] .. .. .. constraints mtd_top.func.sdc]

# A setup uncertainty of one whole period leaves every clk path negative.
set_clock_uncertainty -setup 11.347 [get_clocks clk]
