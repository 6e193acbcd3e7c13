================================================================
release_1_1: clean build and sign-off of release 1.1
================================================================

1 Run
=====

Release 1.1 is commit 9204a4e. A fresh clone with an empty build
folder ran one command line, from 02:50 to 04:08 UTC on 2026-12-26
(77 min 40 s wall):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It synthesized both levels, laid them out to GDS, ran the whole
sign-off of the partition and of the top over the peak window, in
four modes (``func``, ``standby``, ``shift``, ``capture``) at the slow
and fast corners, the top's power over the blanked sector, every own
check, the hand-off views with their checks and the IR maps, and it
ended with exit status 0. ``--record`` wrote both levels' rows of
runs/signoff.csv, and ``make picture`` in the same clone drew
doc/images/mtd_top.png. Both files and the IR maps are committed from
it.

2 Verdicts
==========

The sign-off verdicts, as printed, are given below.

.. code-block:: text

   SIGNOFF PASS mtd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mtd_top-peak (not signed off): 28 passed; open: mutants; not applicable: lock,
                frozen, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 2685 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  power        5 of 5 items passed, 332 s       (mtd_top-idle, blanked sector)

Lock reads N/A because the clone has no copy of the locked files
beside it; the lock check of CI compares them. Record reads N/A
because the run wrote the rows.

.. table:: Slack by mode at sign-off (ns)

   =========== ============== ============== ============== ==============
   Mode        Top setup,     Top hold,      Partition      Partition
               slow           fast           setup, slow    hold, fast
   =========== ============== ============== ============== ==============
   ``func``    +3.265         +0.052         +0.786         +0.067
   ``standby`` +3.265         +0.052         \-             \-
   ``shift``   +2.126         +0.026         +26.742        +0.067
   ``capture`` +2.126         +0.026         +26.742        +0.067
   =========== ============== ============== ============== ==============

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
   PASS flat_timing: 8 modes and corners, no negative slack
   PASS idle_power: idle 2.892 mW (top 2.865, partitions 4 x 0.0069 leakage) over full load
        35.042 mW (top 4.047, partitions 4 x 7.749) is 8.3% (limit 15%)
   PASS views build/mtd_top/views/mtd_top.lef: pins, taps and arcs match the plan
   PASS ir_maps: every rail within 2.0% at 1.25 x peak

Flat timing of the whole chip gave setup +0.884 ns and hold +0.206 ns
in ``func`` at the slow corner, and hold +0.020 ns at the fast corner
in every mode, on segment stage 3's output into partition 3, a
boundary path that neither level's sign-off times alone. In ``shift``
and ``capture`` at the slow corner it gave setup +2.126 ns and hold
+0.161 ns.

4 Cells
=======

``make cell-report`` on the release build gave 20,698 placed
instances at the top (21,167 in release 1.0) and 21,340 in each
partition, 106,058 in all with the 20 SRAM macros. The top has 2,485
delay cells (2,851) and 926 hold buffers (1,031); run record
``top_capture`` splits them by endpoint.

5 Open after the run
====================

The top's mutant bar was missed: 24 of 30 against 26. Mutant 4, a
clock gate's test enable held at 1, stayed a survivor because its
set-aside proof ran past its CPU limit on the loaded machine; in a
quieter run of the same draw it was set aside and the figure was 25
(run record ``top_mutants``). The survivors and why no port shows
them stand in signoff/pending and the README.
