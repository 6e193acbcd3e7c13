================================================================
scan_order_3_0: top scan order by windows and arrival slices
================================================================

1 Run
=====

The top was laid out again from the clock tree stage to the final
layout (``make final-top LAYOUT_THREADS=4``) on the release 2.1 build,
with the partition, the top's synthesis and the top's placement and
clock tree left as they were. Only ``scan_order.tcl`` changed between
the trials. Each trial was judged on its final DEF by
``make check-scan-hops-top`` (``scripts/scan_hops.py``, limit
130,000 um). Hop wire is the Manhattan distance between the origins of
consecutive flops and latches of a chain, as placed. The orders were
first tried on a copy of the database saved just before the order step
and on a model of the step, which read the same arrivals.

2 Cause
=======

Release 2.0 walks each clock group whole, one after another along the
spine, and reached 173,735 um of hop wire with 61 lockup latches. On
the model of the step, the shortest paths found within the 66 groups
of the release 2.1 placement add up to about 142,000 um before any hop
between groups, against about 90,000 um for one path through all core
flops and one through all ring flops. The limit therefore cannot be met while each
group is walked on its own, even in short segments.

Splitting each group into segments along the spine (windows) and
visiting the segments of a window from the latest group to the
earliest, as first planned, gave no gain on the model. A segment of a
group still sweeps its window on its own, so the sum over segments
stays near the sum over whole groups:

.. code-block:: text

   window  segments per group, latest group first   hop wire     latches
   400 um  groups 0.05 ns apart, else a latch        160,040 um   146
   800 um  groups 0.05 ns apart, else a latch        168,057 um   111

Most of those latches fall between groups less than 0.05 ns apart
(the shadow and active banks, 1.498 and 1.534 ns, or the ring and
holding banks, 0.703 and 0.692 ns), which share the same stretch of
the spine.

3 Fix
=====

3.1 Order
---------

The order joins flops of different groups wherever their clocks allow
it. Each rank walks the spine once, the ring back the way the core
came, and the ring status group still ends the ring's part. The
spine is cut into windows of equal width. Within a window the flops
are taken from the latest clock arrival to the earliest in slices
0.02 ns wide, and each slice is walked along its own placement from
the flop nearest the previous one, whatever its group. A hop within a
slice rises by 0.02 ns at most, the hop into the next slice falls,
and the hop into the next window rises and takes a latch. Runs of one
to three flops then move between two neighbours within 60 um wherever
that shortens the order and every hop it makes stays free of a latch.
Window widths from 300 to 1,000 um and both directions of the core
are tried, and the shortest order stays.

Two cases are kept out of the order:

* A flop whose Q drives the D of a later-clocked flop (a shadow into an
  active register) shares that net with the hop into its SCD, so the
  functional hold repair padded the hop too (trial 1). Such a pair is
  walked the other way round.
* A synchronizer's first stage whose hop out would take a latch moves
  to the nearest place where that hop is free (trial 4a).

3.2 Latch rules
---------------

The rules of the physical design, section 5.2, for chain heads, tails
and latch clocks are kept (a leaf of the launch group within 150 um,
no later than the launch flop plus 0.02 ns). The rules for hops
between two flops of a rank are replaced by those below, derived from
the shift-mode hold slack of the release 2.1 layout after global
routing (fast corner, before the shift repair). The 5,471 hops whose
clocks arrive within 0.01 ns of each other kept 0.152 ns at least and
0.193 ns as a median, against the shift repair's margin of 0.07 ns.
The slack fell by about the clock rise of the hop.

.. table:: Lockup latches on hops within a rank

   ================================ =========================================
   Hop                              Latch when
   ================================ =========================================
   Within a clock group             capture more than 0.03 ns after launch
   Between groups                   capture more than 0.02 ns after launch
   Into a group behind port delay   capture later than launch
   cells, from another group
   Core to ring                     always
   ================================ =========================================

The placement estimate read the gated trees up to 0.1 ns apart from
the global-route estimate (group means against the release 2.1 tree
after global routing), which is why a hop between groups gets less
room than one within a group. The leaves behind port delay cells
moved most, and a hop from ``u_config.status[40]`` into
``u_segment2.out_pulse[0]``, 0.02 ns by the estimate, drew a delay
cell in trials 3 and 5.

4 Trials
========

The estimate is the order step's own figure in the clock tree stage.
The final figures come from ``scripts/scan_hops.py``. Latches count
the top chains' own latches. Delay cells count hold-repair delay cells
on hops between two scan elements, and the port paths apart.

.. table:: Trials on the release 2.1 build

   ======= ======================================== ========== ========== ======= ================ ==========
   Trial   Order                                    Estimate   Final      Latches Delay cells,     Port paths
                                                    (um)       (um)               hops
   ======= ======================================== ========== ========== ======= ================ ==========
   2.1     groups whole (release 2.1)               170,114    173,735    61      0                8
   1       windows 500 um, slices 0.03 ns           132,806    134,943    24      6 on 6 hops      0
   2       1 with paired flops turned, both         133,650    136,566    27      2 on 2 hops      1
           directions, widths 400 to 1,000 um
   3       2 with single flops moved                123,028    126,086    27      3 on 3 hops,     0
                                                                                  2 on a partition
                                                                                  input latch
   4a      3 with 0.02 ns between groups            stopped    none       none    none             none
   4       4a with the synchronizer stage moved     127,998    130,545    32      0                10
   5       4 with runs of up to 3 flops moved       123,748    126,231    32      1 on 1 hop       8
   6       5 with no rise into port delay groups    123,778    126,269    34      2 on 2 hops      1
   7       6 with no rising hop out of a core flop  124,381    127,460    53      2 on 2 hops      5
           that feeds a later D, into another group
   ======= ======================================== ========== ========== ======= ================ ==========

Trial 4a stopped in the clock tree stage with ``FLOW-FAIL: 1 hop(s)
need a lockup latch and find no leaf for it``, because the hop out of
``u_config.u_req_sync.sync_stage1`` rose and the old remedy, which
moves the stage to the front of its group's run, had no run to move
it in. The delay cells of trial 1 were functional hold buffers on a
shadow register's Q, with the SCD of the next flop behind them. Those
of trial 3 into ``u_segment0.out_q[4]`` and ``out_i[4]`` rose 0.085
and 0.089 ns on the global-route estimate of the release 2.1 tree.

In trial 6 both delay cells are functional hold buffers again. Each
drives the D of an active register and the SCD of a status register
after it:

.. code-block:: text

   chain 4   u_config.shadow[106] -> u_config.status[7]: hold7231
   chain 5   u_config.shadow[283] -> u_config.status[22]: hold7223

Trial 7 kept such a flop from launching a rising hop into another
group. Those two hops went, but 19 more latches were needed, and two
hops from active registers into ``u_segment0.out_i[10]`` and
``out_q[13]`` drew a delay cell each. The same rule over the ring
asked for latches where no leaf nearby had a free load, and the stage
stopped. Trial 7 was not kept.

5 Results
=========

Trial 6 is the order kept. The whole top was run once more with it at
the end and gave the same chains. Instances count every cell but the
macros, fill and decap, from ``scripts/cell_classes.py`` on each final
layout. On this build that script stops at its comparison with a
sign-off report, which was not run here, so only its class table was
read.

.. table:: Release 2.1 top against trial 6

   ================================= ================== ==================
   Figure                            Release 2.1        Trial 6
   ================================= ================== ==================
   Hop wire, top chains              173,735 um         126,269 um
   Estimate of the order step        170,114 um         123,778 um
   Lockup latches in top chains      61                 34
   Head, group, leaf, tail latches   8, 51, 2, 0        6, 27, 1, 0
   Delay cells on top scan hops      0                  2 on 2 hops
   Delay cells on top port paths     8                  1
   Chain lengths, top                711 to 712         711 to 712
   Tie cells, top                    45                 37
   Delay cells, top                  676                606
   Buffers and inverters, top        7,302              6,943
   Instances, top                    20,126             19,664
   Instances, top, less 495 spares   19,631             19,169
   ================================= ================== ==================

Every chain holds its core flops ahead of its ring flops, and the
ring status registers end the ring's part. ``make check-scan-top``
flushed all 44 chains of the final netlist of trial 6 (and of trial 1)
with alternating and zero patterns in 2,160 cycles. The check of the
hops still fails on the two delay cells above.

6 Open points
=============

* Two hops of trial 6 hold a delay cell, so the rule of no delay cell
  on a hop is not met. Both come from the functional hold buffer of a
  shadow register. A fix that does not cost the latches of trial 7 is
  still to be found, for instance walking each such pair of a shadow
  and an active register as one unit.
* The rules of section 3.2 rest on one layout and the fast corner of
  the estimates. A hop between groups keeps about 0.05 ns against a
  global-route rise of up to 0.1 ns, so a changed clock tree can still
  draw a delay cell onto a hop. ``scan_hops.py`` names such a hop.
* The top keeps 19,169 instances less spares, against the 18,928
  allowed. The order saves 462 of them against release 2.1.
* The shift, capture and functional timing groups of sign-off, the
  flat timing and the whole sign-off were not run on these layouts.
* The order step now takes about a minute, most of it in the moves of
  the 28 candidate orders.
