================================================================
release_2_0: clean build and sign-off of release 2.0
================================================================

1 Run
=====

Release 2.0 is commit 298adec: a new base layout of both levels with
the sticky-error clear in the RTL, spare groups at both levels, the
top's scan order along the placement and the top's global route
without overflow. A fresh clone with an empty build folder ran one
command line, from 17:54 to 19:39 UTC on 2026-12-26 (105 min 38 s wall):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It synthesized both levels, laid them out to GDS, ran the whole
sign-off of the partition and of the top, the top's idle power, the
own checks, views and their checks, the IR maps and the pictures. It
ended with exit status 2, since one own check misses its target
(section 4); ``make signoff`` runs the own checks past a miss, so
every check ran. ``--record`` wrote both levels' rows in
runs/signoff.csv, and the pictures and IR maps in doc/images come from
this run.

Two runs came before it, both from fresh clones. The first, at commit
11bbe4e, laid out the same databases (the final DEFs and netlists of
both levels are equal byte for byte) and gave the sign-off verdicts
below; its own checks stopped on two faults of the checks themselves.
The hop check counted the paths from the ``scan_in`` ports as hops,
and flat timing refused the spare cells' open outputs as unannotated
drivers. Both were mended (commits 423f752 and 90d2606) and seen to
fail on bad inputs. A second run at commit 423f752 was stopped in the
top's sign-off once the flat timing fault was found.

2 Verdicts
==========

The sign-off verdicts, as printed, are given below.

.. code-block:: text

   SIGNOFF PASS mtd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mtd_top-peak (not signed off): 29 passed; open: mutants; not applicable: lock,
                frozen, rebuilt, record
   OPEN  mutants      1 of 2 items passed, 3170 s       (mtd_top-peak)
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  faults       5 of 5 items passed, 164 s        (mtd_top-peak)
   PASS  drc          3 of 3 items passed, 3640 s       (mtd_top-peak)
   PASS  power        5 of 5 items passed               (mtd_top-idle, blanked sector)

.. table:: Slack by mode at sign-off (ns)

   =========== ============== ============== ============== ==============
   Mode        Top            Top            Partition      Partition
               setup, slow    hold, fast     setup, slow    hold, fast
   =========== ============== ============== ============== ==============
   ``func``    +3.267         +0.020         +1.095         +0.050
   ``standby`` +3.267         +0.020         \-             \-
   ``shift``   0.000          +0.020         +26.193        +0.050
   ``capture`` 0.000          +0.021         +26.193        +0.050
   =========== ============== ============== ============== ==============

The top's shift and capture setup reads 0.000 ns because a chain's
head latch borrows from its open phase; the flop that follows keeps
about 24 ns. Port skew at the top was 0.325 ns on ``clk`` (0.5 ns
allowed), 0.990 ns on ``ring_clk`` (1.2 ns) and 0.626 ns on
``scan_clk`` (1.5 ns), and 0.155 ns in the partition (0.5 ns). The
top's power over the peak window is 40.264 mW (40.371 mW for release
1.3's changed top) and the partition's 9.049 mW, and the static drop
is 0.20% at the top and 0.024% in the partition. The top's hold at the
fast corner is +0.020 ns against +0.062 ns in release 1.3, all of it
within sign-off's 50 ps of hold uncertainty and 5% derate.

3 Own checks, views and maps
============================

The own checks printed these lines:

.. code-block:: text

   PASS scan_shift part build/mtd_part/final/mtd_part.v: 9 chains of 695 to 696 flops flushed ... in 2112 cycles
   PASS scan_shift top build/mtd_top/final/mtd_top.v: 44 chains of 695 to 712 flops flushed ... in 2160 cycles
   PASS scan_hops build/mtd_part/final/mtd_part.def: 9 chains, 6256 flops, 0 lockup latches, 99135 um of hops,
        no delay cell on a hop
   FAIL scan_hops build/mtd_top/final/mtd_top.def: 1 fault(s)    (hop wire 173735 um over 130000 um)
   PASS xstate reset RTL: none unknown; 5788 register and output bits watched to 34.3 us
   PASS xstate standby RTL: none unknown; 5788 register and output bits watched to 796.5 us, 3 cuts
   PASS xstate reset build/mtd_top/final/mtd_top.v: none unknown; 5951 register and output bits watched to 34.3 us
   PASS xstate standby build/mtd_top/final/mtd_top.v: none unknown; 5951 register and output bits ... 3 cuts
   PASS clamps build/mtd_top/final/mtd_top.v: 276 of 276 partition outputs clamped (272 to 0, 4 to 1)
   PASS tm2_spacing build/mtd_top/final/mtd_top.def: ... closest run over 50 um beside a wide line 18.18 um
   PASS flat_timing: 8 modes and corners, no negative slack, 1540 open spare outputs unannotated
   PASS idle_power: idle 2.974 mW (top 2.947, partitions 4 x 0.0069 leakage) over full load 35.376 mW
                    (top 4.068, partitions 4 x 7.827) is 8.4% (limit 15%)
   PASS clamps build/mtd_top/views/mtd_top.v: 276 of 276 partition outputs clamped (272 to 0, 4 to 1)
   PASS views build/mtd_top/views/mtd_top.lef: pins, taps and arcs match the plan
   PASS ir_maps: every rail within 2.0% at 1.25 x peak

Flat timing of the whole chip gave setup 0.000 ns (capture, slow, the
head latch above) and hold +0.040 ns (func, fast). At 1.25 times peak
the drop of both levels together is 0.22% on VDD_AO, 0.22% on VDD_MTD
and 0.28% on VSS. Idle power and drop are estimates on the typical
corner. The sign-off figures of this run equal those of the first run
at commit 11bbe4e but for the benches' simulation time (65.7 s at the
top here, 68.8 s there).

4 Failed or unchecked
=====================

``make check-scan-hops-top`` fails on its limit: 173,735 um of hop
wire against 130,000 um, with no delay cell on a hop (run record
``scan_order``). ``make cell-report``, which ``make signoff`` does not
run, fails on the chip's count of 100,703 placed instances other than
spares against 100,000 (release notes, section 2). Both stand in
signoff/pending with the top's mutant bar (24 of 30, control 18 of
20). The top's global route is 0 at placement seed 1 only; seeds 2
and 3 were not run on this netlist. No metal-only change was made on
a spare.

.. table:: Release 1.3 against release 2.0

   ================================= =================== ===================
   Figure                            Release 1.3         Release 2.0
   ================================= =================== ===================
   Partition verdict                 PASS                PASS
   Top verdict                       OPEN, mutants       OPEN, mutants
   Top global route overflow         21 tracks           0
   Top scan hop wire                 224,576 um          173,735 um
   Delay cells on scan hops          23 on 7 hops        0
   Spare cells                       none                4 x 330 + 495
   Placed instances, spares out      99,748              100,703
   Top hold, fast                    +0.062 ns           +0.020 ns
   Partition setup, slow             +0.650 ns           +1.095 ns
   Idle power                        8.3%                8.4%
   ================================= =================== ===================
