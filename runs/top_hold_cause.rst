================================================================
top_hold_cause: top hold repair at its clock cause, global route
================================================================

1 Runs
======

Two builds held the trials. Build ``clk3`` is a clone of commit
f26d089 whose build folder started as a copy of the release 2.1 run's
(release 2.0's netlist, partition and placement), and only the top's
flow scripts changed between trials. Build ``rel30t`` took the folded
RTL of commit ea83765 and the flow scripts of the trials, with the
same partition, so its top netlist is release 3.0's. Every trial ran
the top's stages from the one that changed to the final layout on 8
threads, unless it is named as a global-route trial, which ran stage
5_1 alone from a 4_cts database on 2 threads. Hold-repair cells are
``scripts/cell_origin.py``'s count on each final layout; slack, port
skew and clock slew are sign-off's ``slack`` and ``clocks`` checks on
that layout, where the table names them. Mutants, DRC, LVS, power and
the own checks were not run on any trial.

2 Cause
=======

Release 2.0's top holds 2,061 hold-repair cells, by class in physical
design section 15.1. The shift stage's log of the release 2.1 build
shows why the crossing kept 669 of them:

.. code-block:: text

   FLOW-TREE: 6 ring delay cell(s), status registers behind 0, about 1301 hold cells, port skew 0.847 ns, ring port skew 0.955 ns
   FLOW-TREE: 7 ring delay cell(s), status registers behind 1, about 1161 hold cells, port skew 1.921 ns, ring port skew 0.881 ns
   FLOW-TREE: 6 ring delay cell(s) kept, about 1301 hold cells, port skew 0.847 ns

With the first tap the status registers moved by about 1 ns at the
slow corner, because the chain cell at the tap drove the wire to the
status gate, where the tap's buffer stood. The estimate's port skew
then broke its cap of 1.55 ns and the chain stopped at 6 cells, where
the ring's holding bank and the core's shadow bank clock together
(1.331 and 1.332 ns at the fast corner in shift, sign-off's
extraction).

Delay cells behind the holding and configuration banks' gates were
tried first, with every count of chain cells (trial t1). They acted as
chain cells do, since the two banks hold 856 of the ring's 918
registers, and the best count stayed at about 1,300 estimated cells.

3 Trials
========

The table gives the trials in order. Hold cells are the final
layout's hold-repair cells; instances are the top's without its 495
spares.

.. table:: Clock-structure trials

   ===== ====== ============================================== ======== ========= ==================================
   Trial Build  Change                                         Hold     Instances Sign-off and notes
                                                               cells
   ===== ====== ============================================== ======== ========= ==================================
   2.0   clk3   release 2.0                                    2,061    19,631    release 2.0 run
   t2    clk3   status tap's buffer beside the ring mux        \-       \-        shift stage only: 10 cells, 45
                                                                                  shift cells (705 before)
   t3    clk3   as t2 with a ``buf_2`` chain                   \-       \-        19 cells, 41 shift cells; t2 kept
   t4    clk3   t2 to the final layout                         1,251    \-        shift 45, capture 122
   t5    clk3   launch step at 0.10 ns, up to 10 cells, event  828      \-        clocks fail: 195.7 ps at a lockup
                leaves delayed on the leaf nets                                   latch (7 pins over 150 ps)
   t6    clk3   t5 with the event leaves first                 \-       \-        global route 1 track over; not kept
   t7    clk3   t5 with the cells ahead of the leaf buffers    715      18,418    slack, electrical, clocks pass
   t8    clk3   t7 with Metal2 reserve 0.30                    695      18,393    slack, electrical, clocks pass
   r30   rel30t t8 with the new scan order, links off the      1,279    19,207    clocks fail: 231.1 ps at a latch on
                root rule, Metal2 0.25, folded netlist                            a tree-internal net
   r30c  rel30t r30, lent leaves 0.02 ns late taken after      1,278    18,855    seed 3 stops: no leaf for a hop
                0.10 ns early ones
   r30d  rel30t r30c, climb through delay cells                1,278    18,855    slack pass, hold +0.022 ns; clocks
                                                                                  fail: 214.4 ps at the same latch
   r30f  rel30t r30d, leaves within twice the reach, then a    1,155    18,735    clocks pass (66.4 ps at that latch)
                climb to nets no slower than the leaf
   ===== ====== ============================================== ======== ========= ==================================

In t8 the shift stage kept 11 ring delay cells, the holding bank
clocked 0.168 ns after the shadow bank in shift at the fast corner
(1.616 against 1.448 ns), and the shadow bank 0.056 ns after the
active bank in the functional mode. Sign-off read on t8: functional
setup +3.478 ns at the slow corner, hold +0.044 ns at the fast corner
in every mode, shift setup +0.005 ns, port skew 0.381, 1.057 and 1.079
ns (``clk``, ``ring_clk``, ``scan_clk``) and clock slew 138.5 ps.

On the folded netlist the hold cells rose to about 1,150 to 1,280 at
seed 1, and to 1,907 to 2,189 at seed 2, where the ring chain's shift
mean moved the test-mode port budgets and the output ports took 277
shift cells. The figures of release 2.0's netlist were not reached
there, and the cause of the spread between netlists and seeds was not
found.

4 Global route
==============

The global-route trials are listed below. Each gives the overflow in
tracks at placement seeds 1, 2 and 3 and the fullest area.

.. table:: Global-route trials

   ===================================================== ======== ======== ======== ===============
   Settings                                              Seed 1   Seed 2   Seed 3   Fullest area
   ===================================================== ======== ======== ======== ===============
   t7, Metal2 0.35                                       0        2        stopped  91 to 96%
   t8 to t12, Metal2 0.30                                0        0        1        92 to 96%
   t13, launch cells at their trees' roots               1        \-       \-       \-
   t14, and side by side along a row                     1        1        0        92 to 94%
   t15, ten more spine rows from the north margin        stopped  stopped  stopped  \-
   rel30t, Metal2 0.30                                   1        \-       \-       91%
   rel30t, links off the root rule, Metal2 0.30          1        1        0        88 to 92%
   rel30t, links off the root rule, Metal2 0.25          0        0        0        89 to 92%
   r30f, links off the root rule, Metal2 0.25            0        0        0        86 to 94%
   ===================================================== ======== ======== ======== ===============

Seed 3 of t7 stopped in the clock stage on a hop with no leaf for its
latch, and t15 stopped in the power grid (``PDN-0185``), since the
north TopMetal1 supply bar no longer fitted. The overflow edges were
vertical Metal2 edges of 3 to 6 tracks beside the VSS strap via
stacks, under the spine's middle and east. A trial with more extra
passes of the router (200) left the same edges, because the router
ended after 6 passes either way. The launch-delay links inherited the
tree root's double-spacing rule, which the DEF of rel30t showed on 31
of them:

.. code-block:: text

   - CTS_NDR_0
     + LAYER Metal2 WIDTH 200 SPACING 560

Taking them off the rule lowered the fullest areas by about 3 points,
and with it the Metal2 reserve of 0.25 cleared all three seeds. Seed
1 of rel30t then routed in detail with 0 markers, antenna violations
and wiring faults.

5 Scan order with the clock changes
===================================

The order of run record ``scan_order_3_0`` (its trial 6) was run in
build ``clk3`` with the clock changes of t8. Hop wire and delay cells
on hops are ``make check-scan-hops-top`` on each final layout.

.. table:: Scan order trials on build clk3

   ===== =================================================== ========= ======== =======================
   Trial Change                                              Hop wire  Latches  Delay cells on hops
                                                             (um)
   ===== =================================================== ========= ======== =======================
   t9    order of trial 6                                    \-        39       2, a shadow register
                                                                                into a latch on a lent
                                                                                leaf
   t10   lent leaves only 0.10 ns early                      128,468   39       1, ``cpi_previous_ok``
                                                                                into ``status[42]``
   t11   t10 with feeding pairs turned once more at the end  \-        39       1, ``cpi_previous_ok``
                                                                                into ``status[42]``
   t12   t11 with no rise between groups                     181,382   34       0
   ===== =================================================== ========= ======== =======================

The hop wire of t11 was not read, and its order step's own estimate
was 125,594 um (125,574 um in t10). t12 was not kept. The scan shift
check flushed all 44 chains of t11.

6 Open
=======

The folded netlist missed the hold-cell target in every trial, the
scan hop check found 4 to 5 delay cells on hops and 131,070 to 131,091
um of hop wire at seed 1, and t8's hold of +0.044 ns fell to +0.022
ns in r30d. The release run at commit 9024bd8 measures them again
(run record ``release_3_0``).
