================================================================
release_1_2: clean build and sign-off of release 1.2
================================================================

1 Run
=====

Release 1.2 is commit c0b1e3a. A fresh clone with an empty build
folder ran one command line, from 07:51 to 08:59 UTC on 2026-12-26
(68 min 3 s wall):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It synthesized both levels, laid them out to GDS, ran the whole
sign-off of the partition and of the top over the peak window, in
every mode at the slow, typical and fast corners, the top's power over
the blanked sector, every own check, the hand-off views with their
checks and the IR maps, and it ended with exit status 0. ``--record``
wrote both levels' rows of runs/signoff.csv, and ``make picture`` in
the same clone drew doc/images/mtd_top.png and mtd_part.png. These,
the IR maps and the accounting of run record ``area_recovery``
(section 3) come from this run.

A first run of the same command at commit 40df76f, from 06:14 to
07:38 UTC, also ended with exit status 0 and the same verdicts, but
its full-load power rose 2.8% over release 1.1 (36.029 against
35.042 mW) and the top's static IR drop 2.7%. Commit c0b1e3a replaced
the map SRAMs' clock leads behind that (run record ``area_recovery``,
section 2.2).

2 Verdicts
==========

The sign-off verdicts, as printed, are given below.

.. code-block:: text

   SIGNOFF PASS mtd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mtd_top-peak (not signed off): 28 passed; open: mutants; not applicable: lock,
                frozen, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 2263 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  power        5 of 5 items passed, 226 s       (mtd_top-idle, blanked sector)

Lock reads N/A because the clone has no copy of the locked files
beside it; the lock check of CI compares them. Record reads N/A
because the run wrote the rows.

.. table:: Slack by mode at sign-off (ns)

   =========== ============== ============== ============== ==============
   Mode        Top setup,     Top hold,      Partition      Partition
               slow           fast           setup, slow    hold, fast
   =========== ============== ============== ============== ==============
   ``func``    +3.342         +0.061         +0.650         +0.045
   ``standby`` +3.342         +0.061         \-             \-
   ``shift``   +2.254         +0.061         +26.529        +0.045
   ``capture`` +2.254         +0.061         +26.529        +0.045
   =========== ============== ============== ============== ==============

Port skew at the top was 0.986 ns at its worst (1.5 ns allowed in the
test modes) and 0.427 ns in the partition (0.5 ns).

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
   PASS idle_power: idle 2.933 mW (top 2.906, partitions 4 x 0.0067 leakage) over full load
        35.466 mW (top 4.021, partitions 4 x 7.861) is 8.3% (limit 15%)
   PASS views build/mtd_top/views/mtd_top.lef: pins, taps and arcs match the plan
   PASS ir_maps: every rail within 2.0% at 1.25 x peak

Flat timing of the whole chip gave setup +0.873 ns in ``func`` at the
slow corner, on a map SRAM's read into the clutter map, and hold
+0.045 ns at the fast corner in every mode, on the store SRAM's write
data inside the partition (+0.020 ns in release 1.1). The IR maps
summed both levels at 1.25 times the peak to 0.22% on VDD_AO, 0.27% on
VDD_MTD and 0.32% on VSS, against 2%.

4 Cells
=======

``make cell-report`` on the release build gave 18,727 placed
instances at the top (20,698 in release 1.1) and 20,251 in each
partition (21,340), 99,731 in all with the 20 SRAM macros. The top has
749 delay cells (2,448) and each partition 97 tie cells (727). Run
record ``area_recovery`` gives the accounting by stage, reason and
endpoint, and the targets.

5 Open after the run
====================

The top's mutant bar was missed again: 25 of 30 against 26, on the
same draw as release 1.1. signoff/pending keeps its row, and
the README gives what the survivors' case rests on.
