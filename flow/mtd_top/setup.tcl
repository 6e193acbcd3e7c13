# ============================================================
# setup.tcl : views, netlist and constraints of mtd_top
# ============================================================

set_thread_count [flow_setting FLOW_THREADS 4]

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------

# Layout and timing read the flow platform's views of the kit, which
# are those that sign-off reads, and the partition's own views.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views_dir    [flow_setting FLOW_VIEWS]
set corner       [flow_setting FLOW_CORNER slow]
set corners      [flow_setting FLOW_CORNERS $corner]

set cell_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

proc corner_libraries {name} {
  global platform_dir views_dir cell_corners
  return [list \
    $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $name].lib \
    [flow_require_file $views_dir/mtd_part_$name.lib]]
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach library [corner_libraries $name] {
      read_liberty -corner $name $library
    }
  }
} else {
  foreach library [corner_libraries $corners] {
    read_liberty $library
  }
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

if {[flow_setting FLOW_FROM none] eq "none"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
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

source $platform_dir/setRC.tcl

# The platform's RC script gives the via cuts a tenth of the resistance
# that the technology LEF states and sign-off extracts with. The top's
# clock trunk, with a via stack at every buffer, then read 0.17 ns early
# against sign-off at the fast corner, so the cuts keep the LEF's values.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

# The functional SDC holds both clocks, their uncertainty, the 5%
# derates, the port budgets and the crossings. Once the tree is built,
# the port budgets count from the registers' mean clock arrival.
if {[flow_setting FLOW_CLOCKS_BUILT 0]} {
  set ::clock_tree_built 1
}
read_checked_sdc [flow_setting FLOW_SDC]
if {[flow_setting FLOW_CLOCKS_BUILT 0]} {
  set_propagated_clock [all_clocks]
}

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
