# ============================================================
# setup.tcl : views, netlist and constraints of mtd_part
# ============================================================

set_thread_count [flow_setting FLOW_THREADS 4]

# ------------------------------------------------------------
# Kit views
# ------------------------------------------------------------

set kit_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set corner      [flow_setting FLOW_CORNER slow]

# The kit names its fast corners differently for cells and SRAMs.
set cell_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_[dict get $sram_corners $corner].lib

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

if {[flow_setting FLOW_FROM none] eq "none"} {
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
  read_verilog [flow_require_file [flow_setting FLOW_NETLIST]]
  link_design mtd_part
} else {
  load_stage [flow_setting FLOW_FROM]
}

# ------------------------------------------------------------
# Timing
# ------------------------------------------------------------

# The functional SDC holds the clock, its uncertainty, the 5% derates
# and the port budgets; timing views are written without its drivers.
if {[flow_setting FLOW_NO_PORT_DRIVERS 0]} {
  set ::no_port_drivers 1
}
read_checked_sdc [flow_setting FLOW_SDC]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_dont_use {sg13g2_sighold sg13g2_antennanp}

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

# Tracks exist only once the floorplan is made, which sets the layers
# itself on a fresh netlist.
set signal_layers Metal1-Metal5
if {[flow_setting FLOW_FROM none] ne "none"} {
  set_routing_layers -signal $signal_layers
}

# Swapped flops have open scan inputs until stitching, so a loaded
# stage is checked again by the placement step instead.
if {[flow_setting FLOW_FROM none] eq "none"} {
  check_constraints
}
