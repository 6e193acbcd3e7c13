================================================================
idle_gating: top clock gating for the blanked sector
================================================================

1 Cause
=======

The own idle-power check failed at 27.2% of full load against 15% on
the top of commit 6d9057f (runs ``mtd_top-peak`` and ``mtd_top-idle``,
typical corner). The top's own cells took 11.0 mW in the blanked
sector against 10.5 mW in the peak window. Their power table, summed
by cell kind, showed where it went:

.. table:: Top cells in the blanked sector, commit 6d9057f

   ============== ======= ============
   Kind           Cells   Power (mW)
   ============== ======= ============
   Flip-flops     5,664   7.455
   Clock tree     1,240   3.462
   Clock gates    50      0.063
   Other logic    52,737  0.024
   ============== ======= ============

Every ungated flip-flop took 3.8 uW for its clock pin alone. The
isolation registers (720 flops, 2.73 mW), merge stages and their west
links (1.2 mW and 0.78 mW), segment stages (0.96 mW), report port and
beam select clocked every cycle while no event reached the segment
bus.

2 Fix
=====

Each of those banks got an activity or load gate (specification,
section 3.9), whose enable is closed only when no register below it
would change, and every gate takes the free clock. The isolation
registers and lockup latches of each partition were placed in a band
of the spine under it. Before the RTL was written the change was
reviewed by working cases through it; the six findings and their
fixes are in the design review, section 2.7. The bench checks that
each activity gate's clock makes no edge in the quiet part of a
blanked CPI (``MTD_GATE_WATCH``, in ``make test``).

3 Result
========

The power tables of the same workload, summed the same way, are given
below. The first two columns are power-only sign-off runs of the top
of commit e9ceb4b; the release run is recorded in
runs/release_1_0.rst.

.. table:: Top cells before and after, typical corner (estimates)

   ============== =============== =============== =================
   Kind           Idle, 6d9057f   Idle, e9ceb4b   Peak, e9ceb4b
   ============== =============== =============== =================
   Flip-flops     7.455           1.294           2.007
   Clock tree     3.462           1.167           1.592
   Clock gates    0.063           0.086           0.095
   Other logic    0.024           0.023           0.053
   Total (mW)     11.003          2.570           3.747
   ============== =============== =============== =================

What still runs in the blanked sector is the input registers and the
timing unit (1.1 mW with their share of the tree), the power
controller and the synchronizers, as the specification lists.
