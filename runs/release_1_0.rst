================================================================
release_1_0: clean build and sign-off of release 1.0
================================================================

1 Run
=====

Release 1.0 is commit 9ea808a. A fresh clone with an empty build
folder ran one command line, from 22:38 to 23:44 UTC on 2026-12-25
(65 min 42 s wall):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record && make views

It synthesized both levels, laid them out to GDS, ran the whole
sign-off of the partition and of the top over the peak window, the
top's power over the blanked sector, every own check, the hand-off
views with their checks and the IR maps, and it ended with exit
status 0. ``--record`` wrote both levels' rows of runs/signoff.csv,
which are committed from it.

2 Verdicts
==========

The sign-off verdicts, as printed, are given below.

.. code-block:: text

   SIGNOFF PASS mtd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mtd_top-peak (not signed off): 28 passed; open: mutants; not applicable: lock,
                frozen, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 2277 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  power        5 of 5 items passed, 214 s       (mtd_top-idle, blanked sector)

Lock reads N/A because the clone has no copy of the locked files
beside it; the lock check of CI compares them. Record reads N/A
because the run wrote the rows.

3 Own checks, views and maps
============================

The own checks and the view checks printed these lines:

.. code-block:: text

   PASS scan_shift part: 9 chains of 695 to 696 flops flushed ... in 2112 cycles
   PASS scan_shift top: 44 chains of 695 to 711 flops flushed ... in 2157 cycles
   PASS xstate reset build/mtd_top/final/mtd_top.v: none unknown; 5886 register and output bits
   PASS xstate standby build/mtd_top/final/mtd_top.v: none unknown ... 3 cuts
   PASS clamps build/mtd_top/final/mtd_top.v: 276 of 276 partition outputs clamped (272 to 0, 4 to 1)
   PASS tm2_spacing build/mtd_top/final/mtd_top.def: ... closest run over 50 um beside a wide line 18.18 um
   PASS flat_timing: 6 modes and corners, no negative slack
   PASS idle_power: idle 2.896 mW (top 2.868, partitions 4 x 0.0069 leakage) over full load
        35.047 mW (top 4.052, partitions 4 x 7.749) is 8.3% (limit 15%)
   PASS views build/mtd_top/views/mtd_top.lef: pins, taps and arcs match the plan
   PASS ir_maps: every rail within 2.0% at 1.25 x peak

Flat timing of the whole chip gave setup +0.884 ns and hold +0.206 ns
at the slow corner and hold +0.016 ns at the fast corner, the last on
segment stage 2's settings into partition 2, a boundary path that
neither level's sign-off times alone.

4 Open after the run
====================

The top's mutant bar was missed: 23 of 30 against 26. A run added
after the release (``long_stall``, commit 477b463) kills the mutant
that holds bit 7 of merge stage 0's ``outstanding`` at 0, and a
mutant-only run on that commit (``build/signoff/top_mut4``) caught 25
of 30 with one more set aside as equivalent. The five survivors and
why no port shows them stand in signoff/pending and the README.
