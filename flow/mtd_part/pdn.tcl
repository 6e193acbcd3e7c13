# ============================================================
# pdn.tcl : power grid of mtd_part
# ============================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------

# TopMetal1 stripes are the block's supply pins; the top lays a
# TopMetal2 strap of the same net over each one. The pitch divides the
# partition width plus the top's channel, so the stripes of all four
# partitions fall on one regular pitch at the top.
set stripe_width    10.0
set stripe_target   100.0
set stripe_offset   20.0
set top_channel     20.0
set rail_width      0.44

set die_width    [expr {double([[$block getDieArea] dx]) / $units}]
set stripe_count [expr {round(($die_width + $top_channel) / $stripe_target)}]
set stripe_pitch [format %.3f [expr {($die_width + $top_channel) / $stripe_count}]]
puts [format "FLOW-PDN: TopMetal1 stripe pitch %.3f um" $stripe_pitch]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe  -grid core_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset -spacing [expr {$stripe_pitch / 2.0 - $stripe_width}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------

# Metal5 straps cross the macros' upright Metal4 supply pins. At a
# pitch of 16 um at least one strap of each net lies in the 38.8 um
# periphery band, where the only VDD! pins are, in either orientation.
set macro_strap_width  3.0
set macro_strap_pitch  16.0
set macro_strap_offset 4.0

define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary -starts_with POWER
add_pdn_stripe  -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

check_supply_pins
check_supply_grid {VDD VSS}
