# ============================================================
# clock.tcl : clock tree of mtd_top
# ============================================================

# The tree is built in a later stage of the flow.
