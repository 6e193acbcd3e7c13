================================================================
release_2_1: clean build and sign-off of release 2.1
================================================================

1 Run
=====

Release 2.1 is commit a5b9105: release 2.0's RTL, scripts and
databases, with the deferred load request of the specification
(section 3.7.2) made in metal alone on the spare cells of release
2.0's routed top (physical design, section 14). A fresh clone with an
empty build folder ran one command line, from 22:55:44 UTC on
2026-12-26 to 01:19:57 UTC on 2026-12-27 (8,653 s wall):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It synthesized both levels and laid them out to GDS, which rebuilt
release 2.0's final DEFs and netlists of both levels byte for byte
(compared with those of the release 2.0 run). It then applied the
patches of eco/ to a copy of the sources, synthesized the patched RTL,
ran the change's plan and the change on a copy of the routed top,
timed it in every mode at both corners and streamed its GDS. It signed
off the partition, then the base top and the changed top side by side,
each with its idle power, and ran the own checks, views, maps and
pictures of both tops. It ended with exit status 2, since own checks missed their targets (section 5). ``--record`` wrote the rows of the
three configurations in runs/signoff.csv; the base rows are
unchanged. The pictures and IR maps in doc/images come from this run.

Two earlier release runs were stopped (run record ``eco_ring_defer``,
section 2): one at commit fbb1d2d in its layout, and one at commit
39b31c1 during the tops' sign-off, after a CI run of that commit found
the changed top's design description with 14 runs where 12 are
allowed.

2 Verdicts
==========

The sign-off verdicts, as printed, are given below.

.. code-block:: text

   SIGNOFF PASS mtd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mtd_top-peak (not signed off): 29 passed; open: mutants; not applicable: lock,
                frozen, rebuilt, record
   SIGNOFF OPEN mtd_top_eco-peak (not signed off): 30 passed; open: mutants; not applicable: lock,
                rebuilt, record
   OPEN  mutants      1 of 2 items passed, 3969 s       (mtd_top_eco-peak)
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  frozen       16 of 16 items passed             (mtd_top_eco-peak)
   PASS  goals        8 of 8 items passed               (mtd_top_eco-peak)
   PASS  faults       5 of 5 items passed, 511 s        (mtd_top_eco-peak, each caught in reset_ring)
   PASS  equiv        6 of 6 items passed               (mtd_top_eco-peak, against the patched RTL)
   PASS  drc          3 of 3 items passed, 5070 s       (mtd_top_eco-peak)

The base top's mutant verdict, 24 of 30 with control 18 of 20, is
that of release 2.0, and the changed top's draw gave the same. The
change's goals read cells added, removed, moved and resized 0 each,
and 43 nets rerouted against the bound of 46.

3 The change against its plan and release 2.0
=============================================

The step's own timing table, on its extraction scaled as sign-off
scales it, and sign-off's worst slacks are given below beside the
plan's estimate and release 2.0's sign-off.

.. table:: Slack of the changed top (ns)

   ================= ============ ============ ============ ============
   Figure            Plan         Step         Sign-off     Release 2.0
   ================= ============ ============ ============ ============
   func setup, slow  +3.233       +3.233       +3.267       +3.267
   func hold, fast   +0.032       +0.032       +0.020       +0.020
   shift setup, slow 0.000        0.000        0.000        0.000
   shift hold, fast  +0.032       +0.032       +0.020       +0.020
   Hold through the  +0.166       +0.161       \-           \-
   change, fast
   ================= ============ ============ ============ ============

The table below sets the changed top's other figures against the base
top of the same run, which equals release 2.0.

.. table:: Changed top against release 2.0

   ================================= =================== ===================
   Figure                            Release 2.0 top     Release 2.1 top
   ================================= =================== ===================
   Verdict                           OPEN, mutants       OPEN, mutants
   Port skew clk, ring_clk, scan_clk 0.325, 0.990, 0.626 0.325, 0.994, 0.632
   Power over the peak window        40.264 mW           40.267 mW
   Static IR drop, worst rail        0.2015%             0.2016%
   Wire on Metal4 and Metal5         119,383 and         the same
                                     905,071 um
   Wire on Metal1 to Metal3          1,416,426 um        1,417,661 um
   Top flip-flops on chains          5,692               5,694
   Bench runs (simulation)           69.2 s              75.8 s
   ================================= =================== ===================

The ring clock's port skew rose by 4 ps, since the two new registers
load the ring clock leaf that feeds the port leaves' delay chain.

4 Own checks, views and maps
============================

The own checks of both tops printed these lines for the changed top
(those of the base top equal release 2.0's, run record
``release_2_0``):

.. code-block:: text

   PASS scan_shift top build/mtd_top_eco/final/mtd_top.v: 44 chains of 695 to 714 flops flushed ... in 2166 cycles
   FAIL scan_hops build/mtd_top_eco/final/mtd_top.def: 1 fault(s)    (hop wire 173836 um over 130000 um)
   PASS xstate reset build/mtd_top_eco/final/mtd_top.v: none unknown; 5954 register and output bits watched to 34.3 us
   PASS xstate standby build/mtd_top_eco/final/mtd_top.v: none unknown; 5954 register and output bits ... 3 cuts
   PASS clamps build/mtd_top_eco/final/mtd_top.v: 276 of 276 partition outputs clamped (272 to 0, 4 to 1)
   PASS tm2_spacing build/mtd_top_eco/final/mtd_top.def: ... closest run over 50 um beside a wide line 18.18 um
   PASS idle_power: idle 2.977 mW (top 2.950, partitions 4 x 0.0069 leakage) over full load 35.379 mW is 8.4%
   PASS eco_lef: the changed top's LEF equals release 2.0's
   PASS clamps build/mtd_top_eco/views/mtd_top.v: 276 of 276 partition outputs clamped (272 to 0, 4 to 1)

In that run the changed top's flat timing stopped: it refused one
unannotated driver, ``u_ring._0154_/Y``, the old refusal cell whose two
loads the change took, so its net has no other pin and no wire. The
check now counts such an output apart (commit 350d577), and was run
again on this run's build with the mended script: 8 modes and corners, no negative slack, setup 0.000 ns (shift and
capture, slow, the head latch) and hold +0.040 ns (fast), as in
release 2.0, with 1,527 open spare outputs and one open output counted
apart (work folder ``build/checks/eco/flat_timing_2``). The same
mend splits the changed top's own checks into targets of their own,
since the run's recipe stopped after the failing line; the RTL
four-state runs on the patched copy, the view check and the IR maps
were then run by hand on this run's build, with the commands of the
recipe:

.. code-block:: text

   PASS xstate reset RTL: none unknown; 5790 register and output bits watched to 34.3 us
   PASS xstate standby RTL: none unknown; 5790 register and output bits watched to 796.5 us, 3 cuts
   PASS views build/mtd_top_eco/views/mtd_top.lef: pins, taps and arcs match the plan
   PASS ir_maps: every rail within 2.0% at 1.25 x peak  (0.22% VDD_AO, 0.22% VDD_MTD, 0.28% VSS)

The changed top's Liberty views differ from release 2.0's in the
``ring_load`` and ``ring_en`` arcs against ``ring_clk`` (setup up to
0.89 ns at the slow corner, 0.36 ns at the fast one), since those
inputs now reach the new registers, and elsewhere by about 0.01 ns.
Idle power, IR drop and power are estimates on the typical corner.

5 Failed or unchecked
=====================

``make check-scan-hops-top`` fails on its limit at both tops, on hop
wire alone: 173,735 um at release 2.0's top and 173,836 um at the changed top against 130,000 um, with no delay cell on a hop. ``make cell-report``, which ``make signoff`` does
not run, counts release 2.0's layout, so its figure stays 100,703
placed instances other than spares against 100,000; it still counts
the 18 used spares of the changed top as spares. Both stand in
signoff/pending with the tops' mutant bar. The window trials ran at
the one specified ring clock period and one seed; netlist runs of
them were made by sign-off's gate-level check alone.
