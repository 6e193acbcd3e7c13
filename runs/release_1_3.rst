================================================================
release_1_3: clean build and sign-off of release 1.3
================================================================

1 Run
=====

Release 1.3 is commit dbcb0a0. It is release 1.2 with the sticky-error
clear of the specification, section 3.7.1, made as an engineering
change on release 1.2's routed top (run record ``eco_sticky_clear``).
A fresh clone with an empty build folder ran one command line, from
11:38 to 13:47 UTC on 2026-12-26 (128 min 42 s wall):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It synthesized both levels, laid them out to GDS as release 1.2 does,
ran the whole sign-off of the partition and of the base top, the base
top's idle power, own checks, views and maps, and then the change: the
patched copy of the sources, the reference synthesis of the patched
RTL, the ECO stage to GDS, the whole sign-off of the changed top, its
idle power, its views and their checks, every own check on the changed
top, its IR maps and the README picture. It ended with exit status 0.
``--record`` wrote the rows of all three configurations in
runs/signoff.csv. The picture and the IR maps in doc/images come from
this run.

2 Verdicts
==========

The sign-off verdicts, as printed, are given below.

.. code-block:: text

   SIGNOFF PASS mtd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mtd_top-peak (not signed off): 28 passed; open: mutants; not applicable: lock,
                frozen, rebuilt, faults, record
   SIGNOFF OPEN mtd_top_eco-peak (not signed off): 30 passed; open: mutants; not applicable: lock,
                rebuilt, record
   OPEN  mutants      1 of 2 items passed, 2462 s       (mtd_top_eco-peak)
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  frozen       7 of 7 items passed, 315 s        (mtd_top_eco-peak)
   PASS  goals        7 of 7 items passed, 0 s          (mtd_top_eco-peak)
   PASS  faults       5 of 5 items passed, 124 s        (mtd_top_eco-peak)
   PASS  power        5 of 5 items passed, 314 s        (mtd_top_eco-idle, blanked sector)

Lock reads N/A because the clone has no copy of the locked files
beside it; the lock check of CI compares them, and ``signoff run
signoff/mtd_top_eco.toml --only lock`` passes in the project. Record
reads N/A because the run wrote the rows. The partition's and the
base top's figures equal those of the release 1.2 run.

.. table:: Slack by mode at sign-off (ns)

   =========== ============== ============== ============== ============== ============== ==============
   Mode        ECO top        ECO top        Base top       Base top       Partition      Partition
               setup, slow    hold, fast     setup, slow    hold, fast     setup, slow    hold, fast
   =========== ============== ============== ============== ============== ============== ==============
   ``func``    +3.348         +0.062         +3.342         +0.061         +0.650         +0.045
   ``standby`` +3.348         +0.062         +3.342         +0.061         \-             \-
   ``shift``   +2.244         +0.062         +2.254         +0.061         +26.529        +0.045
   ``capture`` +2.244         +0.062         +2.254         +0.061         +26.529        +0.045
   =========== ============== ============== ============== ============== ============== ==============

Port skew at the changed top was 1.016 ns at its worst (1.5 ns allowed
in the test modes), 0.986 ns at the base top and 0.427 ns in the
partition (0.5 ns). The changed top's power over the peak window is
40.371 mW against 40.354 mW, and its static drop 0.237%, as the
base's.

3 Own checks, views and maps
============================

The own checks of the changed top printed these lines:

.. code-block:: text

   PASS scan_shift top build/mtd_top_eco/final/mtd_top.v: 44 chains of 695 to 711 flops flushed ... in 2157 cycles
   PASS xstate reset build/mtd_top_eco/final/mtd_top.v: none unknown; 5891 register and output bits
   PASS xstate standby build/mtd_top_eco/final/mtd_top.v: none unknown ... 3 cuts
   PASS xstate reset RTL: none unknown; 5788 register and output bits watched to 34.3 us
   PASS xstate standby RTL: none unknown; 5788 register and output bits watched to 796.5 us, 3 cuts
   PASS clamps build/mtd_top_eco/final/mtd_top.v: 276 of 276 partition outputs clamped (272 to 0, 4 to 1)
   PASS tm2_spacing build/mtd_top_eco/final/mtd_top.def: ... closest run over 50 um beside a wide line 18.18 um
   PASS flat_timing: 8 modes and corners, no negative slack
   PASS idle_power: idle 2.950 mW (top 2.924, partitions 4 x 0.0067 leakage) over full load 35.484 mW
                    (top 4.039, partitions 4 x 7.861) is 8.3% (limit 15%)
   PASS clamps build/mtd_top_eco/views/mtd_top.v: 276 of 276 partition outputs clamped (272 to 0, 4 to 1)
   PASS views build/mtd_top_eco/views/mtd_top.lef: pins, taps and arcs match the plan
   PASS ir_maps: every rail within 2.0% at 1.25 x peak

Flat timing of the whole chip with the changed top gave setup +0.873 ns
(func, slow) and hold +0.045 ns (func, fast), as with the base top;
the worst paths lie in the partitions. The changed top's static drop is
0.18% on VDD_AO, 0.19% on VDD_MTD and 0.24% on VSS, and 0.22%, 0.27%
and 0.32% with the partition at 1.25 times peak. Idle power and drop
are estimates on the typical corner. The base top's own checks, views
and maps passed in the same run, with the figures of the release 1.2
run.

4 Failed or unchecked
=====================

The top's mutant bar stays open at both tops, and signoff/pending
holds those two rows alone, each with this run's figure. Nothing else
failed. What the change leaves unchecked is in run record
``eco_sticky_clear``, section 5.
