# ============================================================
# clock.tcl : clock tree of mtd_part
# ============================================================

# The tree is built in a later stage of the flow.
