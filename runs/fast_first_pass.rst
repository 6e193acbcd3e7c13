================================================================
fast_first_pass: first full pass of the fast grade
================================================================

1 Runs
======

The fast grade's partition and top were taken from synthesis through
scan, floorplan, power grid, placement, clock trees, routing, GDS and
views, and each level was then signed off whole in every mode, with
every own check. The make call of the peak window stopped on its
failing verdict, so the idle window was run by its own command, with
``-D window=idle -D window_from=idle_from_ns -D window_to=idle_to_ns``.
Every run wrote into the fast grade's build folder
(``build/fast`` and ``build/signoff``) on 2026-12-27, on 8 layout
threads and ``-j 8`` for sign-off.

.. table:: Runs of the first full pass

   ========================================= ===================== ==============================================
   Run                                       Time (UTC)            Command
   ========================================= ===================== ==============================================
   Synthesis of both levels                  09:05                 ``make GRADE=fast synth-part synth-top``
   Partition layout, commit ``693d509``      09:58 to 09:59        ``make GRADE=fast layout-part``
   Partition sign-off                        09:59 to 10:26        ``signoff run signoff/mtd_part_fast.toml --record``
   Top layout, commit ``8ef855b``            10:02 to 10:05        ``make GRADE=fast layout-top``
   Top sign-off, peak window                 10:30 to 12:23        ``make GRADE=fast signoff-tops SIGNOFF_FLAGS=--record``
   Top sign-off, idle window                 12:24 to 12:42        ``signoff run signoff/mtd_top_fast.toml --only power``
   Own checks, views, maps, cell report      09:59 to 12:45        the targets of section 4, each with ``GRADE=fast``
   ========================================= ===================== ==============================================

Two earlier layouts of this pass were stopped and made again, each at
its cause. The first partition sign-off (09:48) failed its electrical
check on one bank output, ``u_map1.u_bank0/A_DOUT[2]`` at 64.92 fF
against the macro's 64 fF at the slow corner. Sign-off times the slow
corner at 1.12 times the extraction rules' capacitance, and the flow's
repair had no margin on the limits, so the repair on global routes now
keeps 12% of each limit in hand (26 capacitance and 27 slew repairs
on global routes), and the partition was laid out again. The first top
layout overflowed the global route by 4 Metal3 tracks at the fast
partition's pin edge (physical design, section 16.11), and its pins
moved with the fix, so the top now places its pins from a committed
plan.

2 Partition
===========

``mtd_part_fast`` is signed off: SIGNOFF PASS, 30 checks passed, in
the run of 09:59 on the layout of commit ``693d509``.

.. code-block:: text

   PASS  slack        51 of 51 items passed, 175 s
   PASS  electrical   28 of 28 items passed, 167 s
   PASS  drc          3 of 3 items passed, 1616 s
   PASS  faults       1 of 1 items passed, 2 s
   SIGNOFF PASS mtd_part_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

The partition's figures are listed below against release 3.0's
partition (``part_rel`` of the release 3.0 run).

.. table:: Partition, first full pass against release 3.0

   ================================== ===================== =====================
   Figure                             Release 3.0           Fast grade
   ================================== ===================== =====================
   Clock period                       11.347 ns             9.803 ns
   Cells, synthesized                 15,237                16,141
   Setup, functional, slow            +1.095 ns             +0.282 ns
   Hold, fast corner                  +0.050 ns             +0.035 ns
   Port skew, clk                     0.155 ns              0.321 ns
   Clock slew                         \-                    54.4 ps
   Power, workload, typical           9.049 mW              10.223 mW
   Static IR drop, VDD                0.024%                0.088%
   Mutants, all and control           29 of 30, 17 of 20    28 of 30, 16 of 20
   Coverage, lines and branches       \-                    100%, 99.7%
   Die                                1623.52 x 2222.64 um  1709.92 x 2388.96 um
   Macros                             5 x 2048 words        10 x 1024 words
   Cell area, routed                  555,963 um2           585,403 um2
   ================================== ===================== =====================

The partition's mutant draw left six survivors, four in the Doppler
and CFAR logic that the base shares (a ring register and a detect flag
that are never reset, and two conditions of the Doppler slot) and two
in the fast wrapper: either bank's enable with the bank bit stuck at 1,
so that a write to one macro writes the other as well. The locked
partition bench reads no word that such a write spoils, so the faults
``sram_bank0_always`` and ``sram_bank1_always`` plant each in the
wrapper, and the wrapper test catches both (``signoff run
signoff/mtd_part_fast.toml --only faults`` at 13:30, 4 of 4 caught).

The placed partition met the placement target before detailed routing
started: at the slow corner, with scan flops, clock gates, the derates
and the uncertainty in, the worst setup slack was +0.330 ns after
placement (ideal clocks), +0.564 ns after the clock tree and +0.499 ns
on global routes, against the floor of -0.49 ns (5% of the period).
The worst path at each stage was the reset recovery from ``rst_n``
into the clutter map's capture registers, which keeps +0.282 ns at
sign-off. No Doppler path is among the worst, so the Doppler MAC that
missed by 0.260 ns on release 3.0's netlist (run record
``fast_budgets``) met timing after synthesis at 9.803 ns, and no RTL
change was made for it.

3 Top
=====

``mtd_top_fast`` gives SIGNOFF FAIL on two checks, with 29 passed, in
the run of 10:30 on the layout of commit ``8ef855b``. Equivalence,
RTL, gate-level simulation, DRC, LVS, IR drop, the levels check on the
partition's PASS and the ten planted faults pass.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4653 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   FAIL  clocks       22 of 26 items passed, 3369 s
           fail slew/func/typ_1p20V_25C: 169.86 ps (at most 150), scan_lockup_80/GATE_N; 10 of 5786 pins over
   PASS  faults       10 of 10 items passed, 2143 s
   SIGNOFF FAIL mtd_top_fast-peak (not signed off): 29 passed; failed: mutants, clocks

The top's figures are listed below against release 3.0's top
(``top_rel`` of the release 3.0 run).

.. table:: Top, first full pass against release 3.0

   ================================== ======================== ========================
   Figure                             Release 3.0              Fast grade
   ================================== ======================== ========================
   Cells, synthesized                 11,888                   11,867
   Setup, functional, slow            +3.525 ns                +1.143 ns
   Setup, shift and capture, slow     +0.124 ns                0.000 ns
   Hold, fast, worst mode             +0.047 ns                +0.042 ns
   Port skew, clk / ring / scan       0.322 / 1.134 / 1.139 ns 0.490 / 1.084 / 0.867 ns
   Clock slew, typical                66.4 ps                  169.9 ps
   Power, peak window                 40.297 mW                45.851 mW
   Static IR drop, VDD_AO             0.206%                   0.255%
   Mutants, all and control           24 of 30, 18 of 20       23 of 30, 18 of 20
   Coverage, lines and branches       \-                       100%, 99.5%
   Report latency                     918 cycles               918 cycles
   Die                                6594.24 x 2559.06 um     6939.84 x 2725.38 um
   ================================== ======================== ========================

The top synthesizes to 11,867 cells, 867 over the plan's estimate of
11,000, as the base's 11,888 are, and the partition to 16,141 against
17,000. The shift and capture setup of 0.000 ns is the borrow of a chain's head
lockup latch, which releases 2.0 and 2.1 also showed. The draw of
mutants is the base's shifted by one place, because the fast wrapper
adds logic. The base's six survivors survive again, and one is new:
bit 23 of ``u_part1.u_map1``'s read data stuck at 0 behind the bank
multiplexer. The locked top bench does not see it, and the wrapper
test does, as the partition's new fault ``sram_read_bit_stuck`` shows
(``signoff run signoff/mtd_part_fast.toml --only faults`` at 11:50,
2 of 2 caught). The clock slew misses on one net, described in
physical design, section 16.12.

4 Own checks
============

Every own check ran on the final layouts of both levels with
``GRADE=fast`` and ``THREADS=8``, between 09:59 and 12:45. The
results are listed below.

.. table:: Own checks of the first full pass

   ============================== ========== ================================================
   Check                          Result     Figure
   ============================== ========== ================================================
   Scan shift, partition and top  pass       9 chains of 695 to 696, 44 chains of 695 to 712
   Scan hops, partition           fail       13 delay cells on 10 hops
   Scan hops, top                 fail       136,598 um of hop wire, 177 delay cells on 94 hops
   Four-state reset and standby   pass       RTL and final netlist, none unknown
   Clamps                         pass       276 of 276, on the netlist and on the views
   TM2.bR spacing                 pass       closest 17.94 um
   Flat timing                    pass       8 modes and corners, setup 0.000 ns, hold +0.035 ns
   Views                          pass       pins, taps and arcs match the plan
   IR drop at 1.25 x peak         pass       0.32, 0.31 and 0.36% (VDD_AO, VDD_MTD, VSS)
   Idle power                     pass       9.0% (3.64 of 40.61 mW), an estimate
   Global route, seeds 1 to 3     pass       0, 0 and 0 tracks, fullest 82, 84 and 83%
   Cell report                    fail       4 x 23,722 + 19,631 = 114,519 against 100,000
   Hold-repair cells              \-         partition 326, top 1,941
   ============================== ========== ================================================

The flat timing's functional setup is +0.592 ns at the slow corner,
on the read of ``u_map3.u_bank1`` into the clutter map. Partition
inputs keep at least +0.314 ns of hold and +2.09 ns of setup in the
chip.

5 Base unchanged
================

The base's synthesized netlists were built from commit ``d333861`` in
an empty build folder, by ``make synth-part synth-top
BUILD=build/base-check`` at 12:35, and compared with those of the
release 3.0 run by ``cmp``. Both are byte for byte release 3.0's
(sha256 ``067e1c88cb79017a`` for the partition and
``b4bcd4b9cce98f52`` for the top, first 16 digits). The base's
layouts were not built again in this pass.

6 Freeze
========

The fast grade's RTL is frozen at commit ``a15b663``: the first full
pass called for no RTL change, and ``rtl/`` has not changed since.
Coverage stands at 100% of lines at both levels and at 99.7% and
99.5% of branches. The outlines derived at the freeze are listed in
physical design, section 16.13, and in signoff/pending until they join
the locked limits: 1709.92 x 2388.96 um (4,084,930 um2, aspect 1.40)
for the partition and 6939.84 x 2725.38 um (18,913,702 um2) for the
top.

7 Continuous integration
========================

``.ci/run`` runs the fast grade's partition bench, coverage, mutants
and faults, the fast top's bench, and ``make ci GRADE=fast`` (the fast
partition through placement, its equivalence check and the early
sign-off of both fast levels) after the base's steps. On a clean clone
with an empty HOME it passed at commit ``8ef855b`` in 3,034 s and at
commit ``d333861`` in 2,942 s, against 2,339 s for release 3.0. Both
runs shared the machine with sign-off runs of this pass. In the second,
the fast partition's mutants passed both bars in 137 s,
its two faults of that commit were caught, the fast top's bench took
373 s, and the
equivalence checker proved the placed fast partition with its ten
macros (exit 0).

8 Not run
=========

* Only placement seed 1 was taken to the end. Seeds 2 and 3 of the
  top were routed globally only, and the partition's seeds 2 and 3
  only in the floorplan trials.
* The top's clock slew, mutant bar and scan hops were not worked on
  after the pass.
* The ring clock ran only at 40 ns.
