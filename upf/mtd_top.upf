# ============================================================
# mtd_top.upf : power intent of the top and its partitions
# ============================================================

upf_version 2.1

set_design_top mtd_top

# supply ports and nets
create_supply_port VDD_AO
create_supply_port VDD_MTD
create_supply_port VSS

create_supply_net VDD_AO
create_supply_net VDD_MTD
create_supply_net VSS

connect_supply_net VDD_AO  -ports VDD_AO
connect_supply_net VDD_MTD -ports VDD_MTD
connect_supply_net VSS     -ports VSS

# domains
create_power_domain PD_AO  -include_scope
create_power_domain PD_MTD -elements {u_part0 u_part1 u_part2 u_part3}

set_domain_supply_net PD_AO  -primary_power_net VDD_AO  -primary_ground_net VSS
set_domain_supply_net PD_MTD -primary_power_net VDD_MTD -primary_ground_net VSS

# VDD_MTD is switched on the board, so no switch cell stands in the design
add_port_state VDD_AO  -state {ON 1.2}
add_port_state VDD_MTD -state {ON 1.2} -state {OFF off}
add_port_state VSS     -state {GND 0.0}

create_pst mtd_states -supplies {VDD_AO VDD_MTD VSS}
add_pst_state run     -pst mtd_states -state {ON ON GND}
add_pst_state standby -pst mtd_states -state {ON OFF GND}

# isolation
# The clamps are plain AND and OR gates written in the RTL (cells
# u_clamp_* in u_clamp0 to u_clamp3), so the strategy names them rather
# than asking for inserted cells. Outputs whose idle value is 1
# (sts_idle) clamp high. The enable is clamp_close of the power control,
# which rises at the fall of pwr_mtd_ok without waiting for a clock.
set_isolation iso_mtd_low \
    -domain PD_MTD \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply_set PD_AO.primary \
    -isolation_signal u_power/clamp_close \
    -isolation_sense high \
    -location parent

set_isolation iso_mtd_high \
    -domain PD_MTD \
    -elements {u_part0/sts_idle u_part1/sts_idle u_part2/sts_idle u_part3/sts_idle} \
    -clamp_value 1 \
    -isolation_supply_set PD_AO.primary \
    -isolation_signal u_power/clamp_close \
    -isolation_sense high \
    -location parent

use_interface_cell iso_cells_low  -strategy iso_mtd_low  -domain PD_MTD -lib_cells {sg13g2_and2_1}
use_interface_cell iso_cells_high -strategy iso_mtd_high -domain PD_MTD -lib_cells {sg13g2_or2_1}
