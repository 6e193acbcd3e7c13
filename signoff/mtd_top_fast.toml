# ============================================================
# mtd_top_fast.toml : sign-off configuration of the fast top
# ============================================================

include = "signoff/mtd_top_fast.limits.toml"
name    = "mtd_top_fast-$window"
design  = "designs/mtd_top_fast.json"

# The power window is the last pulse of a CPI through dense clutter
# (peak); the idle-power check runs the same workload over the blanked
# sector with -D window=idle -D window_from=idle_from_ns
# -D window_to=idle_to_ns.
[vars]
window      = "peak"
window_from = "peak_from_ns"
window_to   = "peak_to_ns"

[files]
synth = "build/fast/mtd_top/synth/mtd_top.v"
def   = "build/fast/mtd_top/final/mtd_top.def"
gds   = "build/fast/mtd_top/final/mtd_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name   = "mtd_part"
report = "build/signoff/mtd_part_fast/report.json"
lef  = "build/fast/mtd_part/views/mtd_part.lef"
gds  = "build/fast/mtd_part/final/mtd_part.gds"
lib  = { slow = "build/fast/mtd_part/views/mtd_part_slow.lib", typical = "build/fast/mtd_part/views/mtd_part_typ.lib", fast = "build/fast/mtd_part/views/mtd_part_fast.lib" }

# modes
[[mode]]
name = "func"
sdc  = ["constraints/fast/mtd_top.func.sdc"]

[[mode]]
name = "standby"
sdc  = ["constraints/fast/mtd_top.standby.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fast/mtd_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fast/mtd_top.capture.sdc"]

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
files    = ["tb/mtd_top_tb.sv"]
plusargs = ["+test=markers_lost", "+test=power_glitch", "+test=header_order", "+test=reset_stopped", "+test=window_bound", "+test=long_stall",
            "+test=ring_deferred", "+test=stall_skip", "+test=power_mid_cpi"]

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
sources.VDD_AO  = [["TopMetal2", 1749.44, 10.67], ["TopMetal2", 5209.28, 10.67], ["TopMetal2", 1749.44, 2714.71], ["TopMetal2", 5209.28, 2714.71]]
sources.VDD_MTD = [["TopMetal2", 1164.32, 10.67], ["TopMetal2", 3504.80, 10.67], ["TopMetal2", 5743.52, 10.67], ["TopMetal2", 1164.32, 2714.71], ["TopMetal2", 3504.80, 2714.71], ["TopMetal2", 5743.52, 2714.71]]
sources.VSS     = [["TopMetal2", 1113.44, 10.67], ["TopMetal2", 3453.92, 10.67], ["TopMetal2", 5794.40, 10.67], ["TopMetal2", 1113.44, 2714.71], ["TopMetal2", 3453.92, 2714.71], ["TopMetal2", 5794.40, 2714.71]]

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

# faults of the sticky-error clear
# The draw of mutants seldom lands in the clear's few lines, so each
# part of it gets a fault of its own, which the bench must catch.
[[fault]]
patch = "tests/cases/faults/sticky_no_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sticky_no_restore.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sticky_early_restore.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sticky_snapshot_event_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sticky_record_ring_reset.patch"
fails = "bench"

# faults of the deferred load request
# The draw of mutants seldom lands in the deferred request's few lines
# either. The design description holds at most twelve runs, so the
# window trials and the directed trials of a request while ack_seen is
# still 1 run inside reset_ring, and they must catch each of these.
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

# faults of the end-of-CPI report repairs
# Stalls over more than 255 CPIs run in stall_skip and again in
# power_cycle, the sign-off bench's run of them, and power-downs inside
# a CPI in power_cycle, power_glitch and power_mid_cpi. The bench must
# catch each of these.
[[fault]]
patch = "tests/cases/faults/report_skip_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/report_skip_flag_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/report_skip_flag_twice.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/report_skip_flag_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/merge_reset_lost_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/segment_open_lost_removed.patch"
fails = "bench"
