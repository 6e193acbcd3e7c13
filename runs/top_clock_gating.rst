================================================================
top_clock_gating: clock gates of the top's register banks
================================================================

1 Cause
=======

The top came to 19,446 cells against an estimate of 11,000. The kit
has no flip-flop with an enable, so every enabled bit of the ring,
the holding register, the shadow and active settings, the segment
stages' settings copies and the merge buffers was built with a hold
multiplexer of two cells. Synthesis could not turn these enables into
clock gates, because the asynchronous clear of every top register
comes through the test bypass of ``mtd_reset_sync``, which it does not
take as a timed reset. The same banks kept clocking in an idle sector,
while the partitions' own gates were closed.

2 Change
========

The clocks of the large banks are now gated in the RTL, each bank
through an ``mtd_clock_gate`` of its own with its test enable on
``test_mode``. The gates, their widths and enables are listed in the
specification, section 3.9. Each enable is a register output or a
short decode of registers and ports, every gated flip-flop keeps its
asynchronous reset, and the hold multiplexer is gone from every gated
bit. The ring is now three registers (configuration bits, outcome,
status bits), because each has its own clock, and each merge buffer
entry is a register of its own in ``gen_entry``. The skid register of
each link buffer loads only on an accepted word, which leaves the port
behaviour unchanged because it is read only while ``skid_valid`` is
set.

The scan ports were widened at the same time. ``mtd_part`` has
``SCAN_CHAINS`` = 9, and the top's ``scan_in`` and ``scan_out`` are 44
bits, with partition k on bits 8+9k to 16+9k. The isolation forcing,
the scan clamps and the per-partition scan wires follow, and so do the
port declarations of both testbenches, the partition's chain count in
its scan step and the planned counts of the floorplan check.

3 Runs
======

Both levels were synthesized with ``make synth-part synth-top`` and
placed with ``make place-top`` (4 threads), which also placed the
partition again and wrote its timing views. The log lines behind the
synthesis figures are kept in ``tools/excerpts/top_clock_gating.txt``.
The input stamps were as follows.

.. table:: Input stamps

   ================= ==================================================================
   Stage             ``inputs.sha256``
   ================= ==================================================================
   mtd_part synth    ``b8c4a48be07983f52b77d6bc5ce175350309039d783e88d864a7bc2690e04dbb``
   mtd_top synth     ``b6dd0fbfdc0e9b16d8848471f5328aa051e1ddb2a1e0e3408456b444aa411b39``
   mtd_part layout   ``8e28d5fb79e83acb93f2c801dbb169e7236764805373908e917b4326e254bd33``
   mtd_top layout    ``a68a5369b38e2f55641aa50b4457fb4a3b611a85e4949102220decb00997ed02``
   ================= ==================================================================

4 Synthesis
===========

The top's cells per unit before and after are listed below, from
``cells_per_unit.txt``. Before is the build of the window-side run at
W = 12. Each unit's own clock gates are counted in its cells.

.. table:: mtd_top cells per unit

   =================== ========= ========= ===========
   Unit                Before    After     Registers
   =================== ========= ========= ===========
   u_ring              3,084     1,044     911
   u_config            2,547     981       905
   u_merge0            1,991     1,049     474
   u_merge1            2,464     1,504     590
   u_merge2            2,457     1,488     590
   u_merge3            2,461     1,490     590
   u_merge_output      466       418       120
   u_segment0 to 3     831       463       412
   u_clamp0 to 3       1,012     1,014     720
   u_timing            540       533       139
   u_beam_select       420       449       32
   u_input             145       145       145
   u_power             95        96        30
   Gates, muxes, syncs 16        16        6
   glue                917       969       0
   Total               19,446    11,659    5,664
   =================== ========= ========= ===========

The top's figures are compared below. Slack is synthesis's own
estimate of the layout, and the static slack is its timing of the
netlist with ideal clocks and no wires. The estimate spends spare time
on area, so it moves between builds by more than the design does.

.. table:: mtd_top before and after

   ============================== ================ ================
   Figure                         Before           After
   ============================== ================ ================
   Cells                          19,446           11,659
   Flip-flops                     5,664            5,664
   Clock gates                    4                50
   Gated flip-flops               0                3,696
   Standard-cell area (um2)       401,622          334,070
   Slack, estimate                +2.49 ns         +2.03 ns
   Static slack, ideal clocks     +3.57 ns         +3.37 ns
   ============================== ================ ================

A first build without the skid register gates had 11,962 cells and
an estimated slack of +0.17 ns. The 46 new gates hold 1,808 bits in
the ring and the configuration, 160 in the segment stages, 1,536 in
the merge buffer entries and 192 in the skid registers.

The partition changed only in its scan ports. It has 15,238 cells
(15,236 before), 6,256 flip-flops, 734 clock gates, 406,917 um2 of
standard cells and an estimated slack of +0.01 ns.

5 Placement
===========

The placed results are listed below. Before is the placement of the
window-side run.

.. table:: Placed results

   ========== ======== ============ ============ ========= ========= ============ ============
   Level      Run      Cell area    Utilization  WNS (ns)  TNS (ns)  Worst setup  Worst hold
   ========== ======== ============ ============ ========= ========= ============ ============
   mtd_part   Before   527,847 um2  52.7%        0.00      0.00      +0.59 ns     -0.72 ns
   mtd_part   After    528,081 um2  52.8%        -0.55     -13.07    -0.55 ns     -0.71 ns
   mtd_top    Before   510,240 um2  53.9%        0.00      0.00      +3.76 ns     +0.20 ns
   mtd_top    After    440,928 um2  46.6%        0.00      0.00      +3.03 ns     +0.20 ns
   ========== ======== ============ ============ ========= ========= ============ ============

The top has 14,778 instances after placement, against 22,887 before,
on the same die. Every one of the top's 50 clock gates was timed at
its enable with ideal clocks on the placed top, by a scratch script
that is not part of the flow. The worst is ``u_config.u_gate_active``
at +7.62 ns, whose enable passes the range extent compare of the
timing unit. The merge entry gates follow from +8.87 ns, and the ring
gates, on ``ring_clk``, have +17.93 ns or more.

The partition now misses setup by 0.55 ns on 50 recovery paths from
``rst_n`` to flops of ``u_clutter_map``, through a string of 19
buffers on the reset net. The partition flow repairs setup only when
a miss is left after the first ``repair_design``, which was not the
case here, and never after the placement improvement and the last
``repair_design``. The same netlist placed with 8 chains missed by 0.22 ns, so
the miss follows small changes of the netlist and the chains rather
than the RTL. A scratch copy of the partition flow with a setup repair
after the last ``repair_design`` met setup with +1.01 ns worst slack
(530,678 um2, 53.0%). The flow itself was left unchanged.

6 Scan chains
=============

The chain lengths are listed below, from ``scan_chains.rpt`` of each
level.

.. table:: Scan chains

   ========== ======== ================== =================
   Level      Chains   Before             After
   ========== ======== ================== =================
   mtd_part   9        8 of 782           8 of 695, 1 of 696
   mtd_top    8        708                708
   ========== ======== ================== =================

Every chain of both levels lies within 0.93% of 701.5 flops, and the
longest is 1.9% longer than the shortest. The floorplan check passed
at both levels (13 and 8 checks), with every scan flop stitched and
no chain ending on a synchronizer's first stage.

7 Checks
========

The RTL passed Verilator's lint with ``-Wall`` at both levels with no
new warning other than one latch of the clock gate's simulation model
for each new gate. It was read by Yosys's ``read_slang`` with no error
or warning, and by the synthesis tool's lint with the chip rules.
``bash tb/run_bench.sh verilator all`` passed all 18 runs after the
gates without the skid registers and again after them, and the
four-state simulator passed all 18 runs of the final RTL. The workload
printed ``cell_cycles 68``, ``report_latency_cycles 918`` and
``window_side 12``, as before.

The sign-off groups lock, design and bench were run at both levels
(``--only lock,design,bench -j 4``). Design passed 14 of 14 items at
each level, bench 9 of 9 at the partition and 17 of 17 at the top, and
lock was not applicable because no lock file exists. The early
sign-off of the top's synthesized netlist passed its constraint,
SDC and exception checks. ``make equiv-part`` proved the placed
partition with 9 chains equal to its RTL.

The gated units were also compared with their previous RTL in scratch
runs of Yosys (both versions in one miter, clocks and the gate's latch
modelled by ``clk2fflogic``, ``test_mode`` at 0, reset in the first
step). ``mtd_merge_skid`` (4 bits wide, 24 steps), ``mtd_segment``
(24 steps) and ``mtd_ring`` (20 steps) showed no difference, and the
skid buffer with its gate enable on ``in_valid`` alone failed, as it
should. ``mtd_config`` and ``mtd_merge_fifo`` timed out after 15
minutes and are unchecked. An equivalence job of the synthesized top
against the previous RTL ended without an answer after 1,079 s, with
registers of the merge stages left unpaired.

8 Open points
=============

- The partition misses setup by 0.55 ns on its reset recovery paths
  after placement (section 5). A setup repair after the last repair
  step of the partition flow mends it in a scratch copy.
- With ``SCE`` on ``test_mode`` every gate is open in scan capture as
  well as in shift, so the gate enables and their decode are not
  observed by a scan test.
- The segment bus registers, the isolation registers, the merge
  stages' output registers and the link buffer heads still clock
  every cycle in an idle sector, and the power of a blanked sector was
  not computed. The 15% idle-power target is therefore unchecked.
- The top's utilization fell to 46.6% on the same die, which the
  floorplan does not yet follow.
- The physical design document still gives 8 chains at each level and
  partition scan bits 8 to 39, and the tools README still says that no
  top enable is gated.
- The gates lengthen the top's clock trees, which placement does not
  yet build. Their skew and the hold of gated flops were not checked.
- No proof covers the gated top as a whole, nor ``mtd_config`` and
  ``mtd_merge_fifo`` alone (section 7). The benches are the evidence
  for them.
