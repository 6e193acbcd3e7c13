# ============================================================
# mtd_top.ports.sdc : top port budgets and crossings, fast grade
# ============================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# sample input
set_input_delay  {*}$core_edge -max 5.1  [get_ports smp_*]
set_input_delay  {*}$core_edge -min 0.0  [get_ports smp_*]

# report port
set_input_delay  {*}$core_edge -max 5.1  [get_ports rpt_ready]
set_input_delay  {*}$core_edge -min 0.0  [get_ports rpt_ready]
set_output_delay {*}$core_edge -max 4.5  [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core_edge -min 0.0  [get_ports {rpt_valid rpt_data*}]

# configuration ring
set_input_delay  {*}$ring_edge -max 20.0 [get_ports {ring_in ring_en ring_load}]
set_input_delay  {*}$ring_edge -min 0.0  [get_ports {ring_in ring_en ring_load}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0  [get_ports ring_out]

# core and ring crossings
# The load request and acknowledge cross through two-stage synchronizers, and the holding
# register and status snapshot cross as data that the handshake holds still. One core period
# bounds the skew between bits well inside the two synchronizer cycles of the handshake.
set_max_delay 9.803 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 9.803 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The record of a taken status snapshot rises in the ring cycle in which the request falls,
# and the core reads both one cycle after its acknowledge falls. The record must therefore reach
# its synchronizer less than half a core period (4.90 ns) after the request reaches its own, so
# its path is held to 3.7 ns, which leaves 1.2 ns to the skew of the two trees, as in the base grade.
set_max_delay 3.7 -ignore_clock_latency -from [get_cells -hierarchical *snapshot_taken*] \
    -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous inputs
# Both resets assert at once and release through their own two-stage synchronizers, and
# power-good is synchronized in two stages (its fall also closes the clamps without a clock).
# One core period bounds the skew across their loads.
set_max_delay 9.803 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n pwr_mtd_ok}]
# No clock launches them, so they keep no hold relation.
set_false_path -hold -from [get_ports {rst_n ring_rst_n pwr_mtd_ok}]

# scan inputs outside shift
# The tester holds scan_en and scan_in still outside shift, so they count as asynchronous
# inputs here and are timed to scan_clk in shift. scan_out is held at 0 by test_mode.
set_max_delay 9.803 -ignore_clock_latency -from [get_ports {scan_en scan_in*}]
# No clock launches them outside shift, so they keep no hold relation.
set_false_path -hold -from [get_ports {scan_en scan_in*}]
