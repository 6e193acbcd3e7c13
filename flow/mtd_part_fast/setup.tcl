# ============================================================
# setup.tcl : views, netlist and constraints of the fast mtd_part
# ============================================================

set_thread_count [flow_setting FLOW_THREADS 4]

# ------------------------------------------------------------
# Platform views
# ------------------------------------------------------------

# Layout and timing read the flow platform's views of the kit, which
# are those that sign-off reads: its technology LEF names the generated
# vias differently from the kit's, so a database made from the kit's
# LEF cannot be read there. The SRAM's Liberty is the kit's, because
# the platform's copy gives its data outputs a load limit of 6.4e-14 pF,
# which no wire meets; both are equal in every other line.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master  RM_IHPSG13_1P_1024x64_c2_bm_bist
set corner       [flow_setting FLOW_CORNER slow]
set corners      [flow_setting FLOW_CORNERS $corner]

# The kit names its fast corners differently for cells and SRAMs.
set cell_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

proc corner_libraries {name} {
  global platform_dir kit_dir sram_master cell_corners sram_corners
  return [list \
    $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $name].lib \
    $kit_dir/sg13g2_sram/lib/${sram_master}_[dict get $sram_corners $name].lib]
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
  read_lef $platform_dir/lef/$sram_master.lef
  read_verilog [flow_require_file [flow_setting FLOW_NETLIST]]
  link_design mtd_part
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

# The functional SDC holds the clock, its uncertainty, the 5% derates
# and the port budgets; timing views are written without its drivers.
# Once the tree is built, the port budgets count from the registers'
# mean clock arrival, which the SDC finds when clock_tree_built is set.
if {[flow_setting FLOW_NO_PORT_DRIVERS 0]} {
  set ::no_port_drivers 1
}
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
