# ============================================================
# switched_isolation_supply.sed : high clamps on VDD_MTD
# ============================================================
# The sts_idle clamps would then lose their supply in standby.
/^set_isolation iso_mtd_high/,/-location/ s/-isolation_supply_set PD_AO\.primary/-isolation_supply_set PD_MTD.primary/
