================================================================
scan_order: top scan order along the placement, lockup latches
================================================================

1 Run
=====

The top was laid out again from the clock tree stage to the final
layout (``make final-top``, 8 layout threads) on the release 1.3 build
(base commit 6ca2f2b) with the scan order of ``scan_order.tcl`` changed
as described in the physical design, sections 5.1 and 5.2. The
partition and every stage up to placement were those of release 1.3.
The final top is in build/mtd_top/final, its stage reports in
build/mtd_top/layout, and sign-off's timing groups ran with
``signoff run signoff/mtd_top.toml --only
slack,electrical,clocks,crossings --out build/signoff/scan_top -j 4``.
The hop figures come from ``make check-scan-hops-top`` and
``make check-scan-hops-part`` (``scripts/scan_hops.py``), which read
each level's final DEF. Hop wire is the Manhattan distance between the
origins of consecutive flops and latches of a chain, as placed.

2 Cause
=======

Releases 1.2 and 1.3 ordered each group of flops under one clock
element from the latest clock arrival to the earliest, so that no hop
captured later than it launched and no latch was needed. The groups
then jumped back and forth along the spine, and the hop wire doubled.
The hold repairs still left delay cells on seven hops of the release
1.3 top, the ring status hop of design review 2.9 (R1) among them:

.. code-block:: text

   chain 0   scan_in[0] -> u_config.status[15]: hold6936 hold6937 hold6938 hold6939 hold6940 hold7091
   chain 6   u_power.hold_count[3][0] -> u_ring.ring_status[38]: max_cap4685 hold7039 hold7095
   chain 6   u_ring.ring_status[12] -> u_ring.holding[198]: hold6953 hold6954 hold7040
   chain 7   scan_in[7] -> u_ring.holding[378]: hold6941 hold6942 hold6943 hold6944 hold7092
   chain 7   u_ring.u_ack_sync.sync_stage2 -> scan_out[7]: hold6957 hold7110 hold7111

3 Fix
=====

Each group now runs along its own placement and the groups follow one
another along the spine, core before ring. A lockup latch goes on each
hop that may capture later than it launches, on each chain head that
clocks late or on the ring, and it clocks from a leaf of the launch
flop's group with a free load. A first trial put latches on the tails
too, and far from their ports those paths missed setup in capture by
0.71 ns (``5_1_capture``), so only tails within 400 um of their port
take one. A second trial put a latch behind ``u_core_reset.reset_stage1``
and ``u_ring_core_reset.reset_stage1``, which sign-off's crossing check
refuses, so such a stage now moves to the front of its group's run.

The step's report of the run (``scan_order.rpt``) gives:

.. code-block:: text

   FLOW-SCAN: chains ordered along the placement by clock group, 66 group hops,
              60 lockup latches (7 head, 52 group, 1 leaf, 0 tail), 168536 um of hops

4 Results
=========

The figures before the change are those of the release 1.3 top as
built (the base top, release 1.2's layout), and after it those of this
run. Instances count every cell but fill, decap, taps and the
partitions.

.. table:: Release 1.3 top against the run

   =============================== ================== ==================
   Figure                          Release 1.3 top    Run scan_order
   =============================== ================== ==================
   Hop wire, top chains            224,576 um         169,520 um
   Lockup latches in top chains    0                  60
   Delay cells on top scan hops    23 on 7 hops       0
   Hold, shift, fast corner        +0.062 ns          +0.070 ns
   Hold, capture, fast corner      +0.062 ns          +0.070 ns
   Setup, shift, slow corner       +2.244 ns          0.000 ns (borrow)
   Port skew, sign-off             not read           0.992 ns
   Global route overflow           21                 9
   Hold cells (``hold*``), final   1,353              1,139
   Delay cells, final              798                838
   Instances, final                18,727             18,945
   =============================== ================== ==================

The release 1.3 hold and setup figures are the README's (sign-off run
of the release at commit dbcb0a0), its hop figures come from
``scan_hops.py`` on the release 1.3 final DEF before it was
overwritten, and its instance count is the README's cell report.
The run's instance count was taken from its final DEF with the same
exclusions, not by the cell report, which needs a whole sign-off run.
The hold and delay cell counts of both columns are those of
``scripts/delay_cells.py``. The 60 latches and their 60 tie cells
account for 120 of the 218 added instances.

Shift and capture setup at the slow corner reads 0.000 ns because the
head latch of chain 6 borrows 0.405 ns from its open phase: its data
comes from ``scan_in[6]`` over a long wire, and the latch passes it
to the chain's first flop with about 24 ns to spare.

Sign-off's timing groups pass (slack 84 of 84, electrical 37 of 37,
clocks 26 of 26, crossings 13 of 13). ``make check-scan-top`` flushed
all 44 chains of the final netlist with the latches in them. The top
chains hold 711 flops each and no partition cell, and every partition
chain passes its lockup latch alone in the top.

5 Open points
=============

* The hop wire misses the limit of 130,000 um. With whole groups on
  this placement it cannot come much lower: the shortest paths found
  within the groups add up to about 148,000 um before any hop between
  them (physical design, section 5.1). Meeting the limit takes groups
  split along the spine, with a latch at each split, or a placement
  that keeps each bank's flops together.
* The partition's chains, unchanged, keep 10 delay cells on 10 hops
  of chain 8 in the clutter map (``make check-scan-hops-part``), with
  101,258 um of hop wire and 695 to 696 flops a chain.
* The whole sign-off, the flat timing and the cell report were not
  run on this layout.

6 Release 2.0
=============

The first form above was merged with the folded RTL, the spare groups
and the global-route changes, and trials on that build changed it
further. A trial of groups one branch of the tree above the leaf, and
of leaf nets, was run on the merged build (base commit ddfc9fa, own
openroad sessions and ``make final-top`` on 8 threads). It brought
the wire between flops to 121,000 to 131,000 um on the estimate, with
101 to 452 latches, but many launch flops found their own leaf full,
and their latches clocked from nets 600 to 900 um away, so the final
layout read 204,917 um with the latches' detours, 23 delay cells on 9
hops and 453 more instances. It was not kept.

The design review of the plan (design review 2.12) found a latch
clocked from a leaf 1,224 um away (Y5, Y6), a head latch 0.54 ns early
at the slow corner in the functional mode, and the ring status group
at the ring's tail by chance (Y11). The rules of the physical design,
section 5.2, now hold the latch's leaf within 150 um, a head latch's
leaf 0.10 to 0.15 ns before the mean, the status group last in the
ring by rule, and one tie for up to 8 latches. A trial that led the
ring with the status group brought the R1 hop back (2 delay cells from
``u_ring.ring_status[15]`` into the ring's configuration bank), since
the shift stage taps the status group ahead of the ring delay.

The release 2.0 run (run record ``release_2_0``) gave the figures
below, from ``scripts/scan_hops.py`` on its final DEFs and the order
step's report.

.. code-block:: text

   FLOW-SCAN: chains ordered along the placement by clock group, 65 group hops,
              61 lockup latches (8 head, 51 group, 2 leaf, 0 tail), 170114 um of hops
   Delay cells: 0 on hops, 8 on port paths
     hop wire 173735 um over 130000 um

.. table:: Release 1.3 against release 2.0

   =============================== ================== ==================
   Figure                          Release 1.3        Release 2.0
   =============================== ================== ==================
   Hop wire, top chains            224,576 um         173,735 um
   Hop wire, partition chains      101,258 um         99,135 um
   Lockup latches in top chains    0                  61 on 33 ties
   Delay cells on top scan hops    23 on 7 hops       0
   Delay cells on top port paths   (in the 23)        8
   Delay cells on partition hops   10                 0
   Chain lengths, top              711                711 to 712
   Chain lengths, partition        695 to 696         695 to 696
   =============================== ================== ==================

The partition's chains are unchanged in their order. Its 10 delay
cells on hops in release 1.3 were hold padding into the clutter map's
write banks, which the write-bank delay moves, and the release 2.0
layout left none there. The top's hop wire stays above the 130,000 um
asked, for the cause of section 5.
