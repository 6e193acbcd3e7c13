# ============================================================
# layout_hooks.tcl : layout tool commands behind neutral procedures
# ============================================================

# keep_net_layers LOW HIGH NAMES: the routers keep the named nets on
# the layers LOW to HIGH, except where a way into a pin leaves them.
proc keep_net_layers {low high names} {
  set_net_routing -layers $low-$high $names
}
