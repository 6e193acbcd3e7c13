# ============================================================
# mtd_top_eco.toml : sign-off of the release 2.1 top
# ============================================================

# The release 2.0 top with the deferred load request (specification,
# section 3.7.2), made in metal alone on its spare cells by a scripted
# change on its routed database. The design description, RTL and bench
# are the patched copies that make writes under the build folder, and
# equivalence is proved against the patched RTL synthesized afresh.

include = "signoff/mtd_top.limits.toml"
name    = "mtd_top_eco-$window"
design  = "build/eco/src/design.json"

# The power window is the last pulse of a CPI through dense clutter
# (peak); the idle-power check runs the same workload over the blanked
# sector with -D window=idle -D window_from=idle_from_ns
# -D window_to=idle_to_ns.
[vars]
window      = "peak"
window_from = "peak_from_ns"
window_to   = "peak_to_ns"

[files]
synth = "build/eco/synth/mtd_top.v"
def   = "build/mtd_top_eco/final/mtd_top.def"
gds   = "build/mtd_top_eco/final/mtd_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name   = "mtd_part"
report = "build/signoff/mtd_part/report.json"
lef  = "build/mtd_part/views/mtd_part.lef"
gds  = "build/mtd_part/final/mtd_part.gds"
lib  = { slow = "build/mtd_part/views/mtd_part_slow.lib", typical = "build/mtd_part/views/mtd_part_typ.lib", fast = "build/mtd_part/views/mtd_part_fast.lib" }

# modes
[[mode]]
name = "func"
sdc  = ["constraints/mtd_top.func.sdc"]

[[mode]]
name = "standby"
sdc  = ["constraints/mtd_top.standby.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtd_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mtd_top.capture.sdc"]

# scan
# Chains are stitched by the layout flow after global placement; the
# RTL ties the top's own scan outputs to 0.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow"

# further runs of the top bench, beyond the twelve that design.json holds
[[extra_bench]]
top      = "mtd_top_tb"
files    = ["build/eco/src/tb/mtd_top_tb.sv"]
plusargs = ["+test=markers_lost", "+test=power_glitch", "+test=header_order", "+test=reset_stopped", "+test=window_bound", "+test=long_stall",
            "+test=ring_deferred"]

# lockup latches
# Each partition chain input passes a latch that opens while the top's
# clock is low, so a chain head clocked later through the partition's
# tree takes the bit of the last shift edge (interface, section 7). The
# layout adds the same latch on the top's own chain hops where the
# capture register clocks later than the launch (physical design 5.2).
[[allow]]
what   = "latch"
names  = ["u_lockup*.u_latch*", "scan_lockup_*"]
reason = "lockup latches between the scan inputs and the partition chain heads, and on the top's chain hops where the capture clocks later than the launch"

# supply feed points
# The top's supplies enter only at the 16 TopMetal2 taps on the north
# and south edges; each point is a tap's centre on its strap.
[power]
workload = "test=workload"
from_ns  = "$window_from"
to_ns    = "$window_to"
sources.VDD_AO  = [["TopMetal2", 1662.80, 10.67], ["TopMetal2", 4949.84, 10.67], ["TopMetal2", 1662.80, 2548.39], ["TopMetal2", 4949.84, 2548.39]]
sources.VDD_MTD = [["TopMetal2", 1072.16, 10.67], ["TopMetal2", 3332.00, 10.67], ["TopMetal2", 5489.12, 10.67], ["TopMetal2", 1072.16, 2548.39], ["TopMetal2", 3332.00, 2548.39], ["TopMetal2", 5489.12, 2548.39]]
sources.VSS     = [["TopMetal2", 1123.52, 10.67], ["TopMetal2", 3280.64, 10.67], ["TopMetal2", 5540.48, 10.67], ["TopMetal2", 1123.52, 2548.39], ["TopMetal2", 3280.64, 2548.39], ["TopMetal2", 5540.48, 2548.39]]

# crossings
# The ring-to-core load is a four-phase handshake: the request and the
# acknowledge cross through two-stage synchronizers, and the holding
# register and status snapshot cross as data that the handshake holds
# still (the specification, section 3.7).
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req", "u_config.ack"]
reason = "request and acknowledge of the ring-to-core load handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.snapshot_taken"]
reason = "the ring's record of a taken status snapshot, read by the core after its acknowledge falls"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.holding"]
to     = ["u_config.shadow"]
reason = "held still by the handshake; the shadow loads only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.status"]
to     = ["u_ring.ring_status"]
reason = "status snapshot held still by the handshake; the ring captures it after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.reset_stage1", "u_core_reset.reset_stage2", "u_ring_core_reset.reset_stage1", "u_ring_core_reset.reset_stage2"]
reason = "core reset pin, released through a two-stage synchronizer in each clock"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.reset_stage1", "u_ring_reset.reset_stage2"]
reason = "ring reset pin, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["pwr_mtd_ok"]
to     = ["u_power.u_power_drop.reset_stage1", "u_power.u_power_drop.reset_stage2"]
reason = "board power-good clears the drop catcher without a clock and is released through its two stages, then synchronized again in clk"

[[crossing]]
scheme = "other"
from   = ["pwr_mtd_ok"]
to     = ["u_clamp*.data_stage*", "u_clamp*.status_stage*", "u_clamp*.valid_stage*"]
reason = "power-good closes the clamps without a clock; the three isolation registers behind them are emptied when the synchronized power-good falls, so a partly clamped word never leaves them"

# ------------------------------------------------------------
# The change against its start
# ------------------------------------------------------------

# The start is release 2.0's routed top. Every cell stays where it was,
# fill included, and only Metal1 to Metal3 and Via1 and Via2 change
# (physical design, section 14). Left out of keep: netlist and logic,
# because the change adds function. The two spare registers that the
# change takes into use are new sinks on the ring clock's leaf.
[frozen]
start  = "build/mtd_top/final/mtd_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_g02_flop_0", "spare_g02_flop_1"]
reason = "the two spare registers of the change join the ring clock's leaf of the ring reset synchronizer"

# goals of the change, derived in physical design section 14.6
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 46

# faults of the new logic
# The draw of mutants seldom lands in the change's few lines, so each
# part of the new logic gets a fault of its own, planted in the patched
# copy, which the bench must catch. The design description holds at
# most twelve runs, so the patched bench runs the window trials of
# ring_window inside reset_ring, and they catch every one.
[[fault]]
patch = "tests/cases/faults/ring_busy_priority.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_deferred_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_issue_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_same_config_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_holding_not_deferred.patch"
fails = "bench"
