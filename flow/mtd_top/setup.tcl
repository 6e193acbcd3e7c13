# ============================================================
# setup.tcl : views, netlist and constraints of mtd_top
# ============================================================

set_thread_count [flow_setting FLOW_THREADS 4]

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views_dir [flow_setting FLOW_VIEWS]
set corner    [flow_setting FLOW_CORNER slow]

set cell_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty [flow_require_file $views_dir/mtd_part_$corner.lib]

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

if {[flow_setting FLOW_FROM none] eq "none"} {
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef [flow_require_file $views_dir/mtd_part.lef]

  # Supply straps run north-south on TopMetal2 and the bars that join
  # them run east-west on TopMetal1, against the kit's preferred
  # directions, so both are turned in this design's technology.
  set tech [[ord::get_db] getTech]
  [$tech findLayer TopMetal1] setDirection HORIZONTAL
  [$tech findLayer TopMetal2] setDirection VERTICAL

  read_verilog [flow_require_file [flow_setting FLOW_NETLIST]]
  link_design mtd_top
} else {
  load_stage [flow_setting FLOW_FROM]
}

# ------------------------------------------------------------
# Timing
# ------------------------------------------------------------

# The functional SDC holds both clocks, their uncertainty, the 5%
# derates, the port budgets and the crossings.
read_checked_sdc [flow_setting FLOW_SDC]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_dont_use {sg13g2_sighold sg13g2_antennanp}

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

set signal_layers Metal1-TopMetal1
if {[flow_setting FLOW_FROM none] ne "none"} {
  set_routing_layers -signal $signal_layers
}

if {[flow_setting FLOW_FROM none] eq "none"} {
  check_constraints
}
