================================================================
Run record: sticky-error clear, ECO on the release 1.2 top
================================================================

1 Change
========

Release 1.3 lets a completed load clear ``rate_error``, ``beam_error``
and ``pulse_abort`` (specification, section 3.7.1; interface, section
5.3). It is made on the routed top of release 1.2 (commit c0b1e3a) by
the stage ``flow/mtd_top/sticky_eco.tcl``. rtl/, tb/, model/,
constraints/, upf/ and the base flow scripts are unchanged, so make
still builds the release 1.2 databases, and the patches in eco/ apply
to a copy under the build folder.

2 Plan
======

The goals of ``signoff/mtd_top_eco.toml`` were set from this plan
before the stage's first sign-off trial, when it held 16 cells. The
first layout trial had drawn the clear and the restore from their
logic gates, which broke the slew limit at the sticky registers (5.76
ns against 2.51 ns) over the 1.6 mm between the configuration and the
timing unit, so both got a drive buffer before that. The first
sign-off trial then missed test-mode hold into the record's
synchronizer by 0.081 ns, where both domains run on ``scan_clk``, and
the delay cell was added within the goals.

.. table:: Cells of the change

   ======================================= ======================== =============================================
   Cell                                    Master                   Function
   ======================================= ======================== =============================================
   ``u_ring.snapshot_taken``               ``sg13g2_dfrbpq_1``      Record that the ring took the snapshot
   ``eco_sticky_taken_hold``               ``sg13g2_a21oi_1``       Record set or held
   ``eco_sticky_taken_d``                  ``sg13g2_nor2b_1``       Record cleared when the acknowledge is seen low
   ``eco_sticky_taken_delay``              ``sg13g2_dlygate4sd3_1`` Hold of the record's crossing in the test modes
   ``u_config.u_taken_sync.sync_stage1``   ``sg13g2_dfrbpq_1``      Synchronizer, first stage
   ``u_config.u_taken_sync.sync_stage2``   ``sg13g2_dfrbpq_1``      Synchronizer, second stage
   ``u_config.report_wait``                ``sg13g2_dfrbp_1``       Open report, with its complement for the restore
   ``eco_sticky_wait_d``                   ``sg13g2_a21o_1``        Open report set or held
   ``eco_sticky_lost``                     ``sg13g2_nor3_1``        Restore: report open, acknowledge low, no record
   ``eco_sticky_lost_drive``               ``sg13g2_buf_4``         Restore, driven 1.6 mm east
   ``eco_sticky_clear_drive``              ``sg13g2_buf_4``         Clear (the snapshot enable), driven 1.6 mm east
   ``eco_sticky_NAME_mask``, 3 cells       ``sg13g2_nor2b_1``       Register's own feedback masked by the clear
   ``eco_sticky_NAME_restore``, 3 cells    ``sg13g2_a21o_1``        Restore of the snapshot bit, joined at D
   ======================================= ======================== =============================================

That is 17 cells, 4 of them registers. No start cell is replaced, so
none is removed. The nets whose pins change are the 18 new nets and
18 start nets: the snapshot enable, the acknowledge, the request, the
synchronized acknowledge, the complement of ``ring_en``, the three
snapshot bits, the three sticky registers' outputs and their three old
next-state nets, two clock leaves and two reset nets, 36 in all.

.. table:: Goals of the change

   =================== ===== ==================================================================
   Figure              Limit Derivation
   =================== ===== ==================================================================
   ``cells_moved``     0     Start cells are locked while the new ones are legalized
   ``cells_added``     20    The 17 planned cells and 3 for repair of what the change breaks
   ``cells_removed``   0     No start cell is replaced
   ``nets_rerouted``   55    The 36 planned nets, 6 for the repair cells' nets, and 13 (a third
                             of the planned nets) for neighbours that the router moves
   =================== ===== ==================================================================

3 Trials
========

The stage was tried on a copy of release 1.2's build (its release run
at commit c0b1e3a), with sign-off runs of the checks that each step
could break. The findings and fixes, in order, are below.

.. table:: Trials of the stage

   ===== =============================================================== ================================================
   Trial Finding                                                         Fix
   ===== =============================================================== ================================================
   1     Clear and restore drawn from their gates over 1.6 mm: slew      A ``sg13g2_buf_4`` drives each
         5.76 ns at the restore pins against 2.51 ns
   2     Sign-off could not read the netlist: cell
         ``eco_sticky_beam_error_held`` had the name of a net            The per-bit cells end in ``_mask`` and
                                                                         ``_restore``
   3     Hold -0.081 ns at the fast corner in shift and capture,         A ``sg13g2_dlygate4sd3_1`` before the first
         ``u_ring.snapshot_taken`` to ``u_taken_sync.sync_stage1``       stage
   4     ``nets_rerouted`` 62 against the goal of 55, 26 of them nets    The start timing moved to a run of its own,
         the change never touched: the start timing's extraction drops   since extraction drops the router's patches;
         the router's patches, and the router's later passes moved       the router stops after its first repair pass
         neighbours, four clock trunk nets among them
   5     36 nets changed and 14 more moved, none a clock net; frozen,    None needed
         equiv, rtl, crossings, structure, slack, clocks and electrical
         pass
   ===== =============================================================== ================================================

Three lines of the stage's log on trial 5 read:

.. code-block:: text

   FLOW-ECO: 17 cells added, 36 nets changed, 14 more moved by the router
   FLOW-ECO: record arrives 0.469 ns after the request at their synchronizers
   FLOW-CHECK: router_markers       0

A whole sign-off of the trial passed every check but three. Mutants
gave 25 of 30, the draw of release 1.2, none of whose mutants lies in
the change. LVS stopped on the partition and DRC read the partitions
flat, 188 million polygons against 3.3 million, and was stopped after
63 minutes: the trial's build had streamed the partition's GDS again,
so its bytes no longer matched the partition's sign-off run. Neither
applies to a clean build, where that GDS is streamed once. The five
faults of the configuration, each planted in the patched copy, were
caught by the bench (faults 5 of 5), and a copy of release 1.2's RTL
failed the three runs that hold the sticky trials. On the trial the own
checks passed: scan shift through 44 chains, four-state reset and
standby on the netlist and on the patched RTL, clamps 276 of 276,
TM2.bR at 18.18 um, flat timing in 8 modes and corners, and the views.
The LEF written from the changed database equals release 1.2's byte
for byte, and so does the clamp list, its header aside.

4 Release run
=============

The release 1.3 run (runs/release_1_3.rst) rebuilt release 1.2's top
from a clean checkout, identical in its sign-off figures to the
release 1.2 run, and ran the stage on it. Its frozen check and goals
read as below.

.. table:: Frozen check and goals, release 1.3 run

   =================== ======= ========= ==============================================
   Figure              Result  Limit     Item
   =================== ======= ========= ==============================================
   ``cells_added``     17      20        the plan's 17 cells
   ``cells_removed``   0       0
   ``cells_moved``     0       0
   ``cells_resized``   0       \-
   ``nets_rerouted``   50      55        36 changed, 14 moved by the router
   ports, pins, pin    0       0         changes, each kept item
   order, outline,
   placement
   clock_tree          4       except    the four new register sinks
   =================== ======= ========= ==============================================

The slack of the stage against sign-off's, by mode and corner, is in
the physical design, section 12.3. In brief, the stage's own timing
read setup 0.055 ns below sign-off at the slow corner and hold within 2
ps at the fast one, before and after the change:

.. table:: Stage against sign-off, functional mode (ns)

   ====================== ========== ========== ========== ==========
   Figure                 Stage,     Sign-off,  Stage,     Sign-off,
                          before     before     after      after
   ====================== ========== ========== ========== ==========
   Setup, slow            +3.288     +3.342     +3.293     +3.348
   Hold, slow             +0.285     +0.266     +0.268     +0.265
   Setup, fast            +4.990     +4.996     +4.990     +4.995
   Hold, fast             +0.060     +0.061     +0.062     +0.062
   ====================== ========== ========== ========== ==========

The changed top's sign-off is OPEN on its mutant bar alone: 24 of 30,
against 25 for the base top in the same run. Both draws are the same;
mutant 4, a clock gate's test enable stuck at 1, survived in the ECO
top's run and was set aside in the base's, the moving verdict that run
record ``top_mutants`` describes. Faults 5 of 5, goals 7 of 7 and every
other check passed.

5 Not checked
=============

The stage times the functional mode alone; the test modes rest on
sign-off's run. No test-mode simulation reaches the four new
registers, which are on no scan chain. The mutant draw holds none of
the change's logic, which the five planted faults cover instead.
