================================================================
top_capture: capture timed at both levels, test-mode hold cells
================================================================

1 Capture on the release 1.0 layouts
====================================

The locked limits added the mode ``capture`` (``test_mode`` 1,
``scan_en`` 0, ``scan_clk`` 50 ns through both clock multiplexers,
every port budgeted 20 ns against it). With the new SDCs, the timing
groups of sign-off on the unchanged layouts of release 1.0 passed at
both levels (build/signoff/top_cap0 and part_cap0). Capture read the
same worst slacks as shift:

.. code-block:: text

   hold_slack_capture_fast_1p32V_m40C_ns   0.048694   (top)   0.066756   (partition)
   hold_slack_capture_slow_1p08V_125C_ns   0.242253   (top)   0.206021   (partition)
   setup_slack_capture_slow_1p08V_125C_ns  2.213675   (top)  26.741862   (partition)

The kit's scan flip-flop checks hold on D whatever its scan enable,
so the shift stage had already timed and padded every capture path
between registers. The delay cells of the top were then traced to the
stage that inserted them (``make cell-report``). Each stage repairs in
one mode, so the stage names the mode, and the hold reports before and
after each repair name the corner.

.. table:: Delay cells and hold buffers of release 1.0 by endpoint

   ================== ============ ============ ============ ============ =========
   Endpoints          Delay, func  Delay, shift Hold, func   Hold, shift  Pins
   ================== ============ ============ ============ ============ =========
   Crossing D pins    0            845          0            10           429
   Scan-in pins       917          30           484          199          1,450
   Partition ``cfg_`` 253          0            17           0            142
   Partition ``seg_`` 150          2            32           13           163
   Output ports       21           49           34           12           49
   Other              548          36           179          51           6,229
   Total              1,889        962          746          285
   ================== ============ ============ ============ ============ =========

* Crossing D pins: the 428 bits from ``u_ring.holding`` to
  ``u_config.shadow`` and the request synchronizer, padded by the
  shift stage at the fast corner (worst -0.238 ns before repair, on
  ``u_ring.holding[158]``). In test mode the holding registers clocked
  74 ps before the shadow registers, with no logic between.
* Scan-in pins: chain hops between banks, padded in the functional
  mode, whose SDC leaves ``scan_en`` free so that the hops are timed
  on ``clk``. After every functional repair the fast corner sat at the
  0.10 ns margin and the slow corner at 0.20 ns, so the fast corner
  bound them.
* Partition pins: top registers into partitions whose registers clock
  some 1.6 ns later (section 6.1 of the physical design), functional
  mode.
* Output ports: 49 of them padded by the routed shift repair at the
  slow corner, where ``rpt_data`` left the port registers before the
  scan clock's mean arrival.

2 Cause and fix
===============

The crossing cells come from the clock structure. The ring tree's
delay cells had balanced the ring's mean late arrival against the
core's at the slow corner, and delay cells slow down more than the
core's buffers from the fast to the slow corner, so the ring was early
at the fast corner, where hold binds. The delay is now set by the
holding and shadow registers' mean early arrival (section 6.4 of the
physical design), and hold is repaired in capture after shift, on
placement estimates and again on the routed database.

A first trial balanced with a lead of 0.10 ns (12 cells). It removed
every crossing delay cell, but the ring's status registers reached
1.509 ns after the scan clock's mean arrival at the slow corner,
against the 1.5 ns port skew limit. The change review (design review
section 2.8) then asked for a cap on that skew, which the loop now
applies, and release 1.1 takes 11 cells with no lead. A second trial
that read the SDC again after the ring delay, so that the shift stage
counted port budgets from the new mean, added 433 instances and cost
0.3 ns of functional setup, and was dropped.

The shift stage still pads the crossing. The placement estimate reads
the core trunk 0.23 ns late and the ring 0.07 ns late against the final
extraction at the fast corner, so the stage sees holding and shadow
balanced. On the final layout those paths have 0.17 ns of hold slack
without their cells.

3 Result
========

The release 1.1 layout is the same netlist as the 11-cell trial
(build/signoff/top_t2). The figures below compare release 1.0 with
release 1.1.

.. table:: Delay cells and hold buffers of the top, release 1.0 and 1.1

   ================== =============== =============== =============== ===============
   Endpoints          Delay, 1.0      Delay, 1.1      Hold, 1.0       Hold, 1.1
   ================== =============== =============== =============== ===============
   Crossing D pins    845             420             10              5
   Scan-in pins       947             954             683             594
   Partition ``cfg_`` 253             254             17              24
   Partition ``seg_`` 152             147             45              47
   Output ports       70              121             46              20
   Other              584             589             230             236
   Total              2,851           2,485           1,031           926
   ================== =============== =============== =============== ===============

The capture repair stages added 98 delay cells and 12 hold buffers,
mostly on ``rpt_data``: in capture the scan enable is low, and the
flip-flop's clock-to-output arc is faster than in shift.

.. table:: Top timing in capture and the instance count

   ============================== ============= =============
   Figure                         Release 1.0   Release 1.1
   ============================== ============= =============
   Capture hold, fast corner      +0.049 ns     +0.026 ns
   Capture hold, slow corner      +0.242 ns     +0.161 ns
   Capture setup, slow corner     +2.214 ns     +2.126 ns
   Port skew, worst mode          0.869 ns      1.381 ns
   Placed instances               21,167        20,698
   ============================== ============= =============

4 Not done
==========

The remaining crossing cells are not needed on the final layout but
are inserted on the estimate. Measuring the ring delay and repairing
test-mode hold after global routing, or pricing the trunk at its own
width, would remove them and was not tried. The worst capture and
shift hold (+0.026 ns) is on ``scan_in[7]`` into a holding register's
scan input, which the flow read at 0.10 ns or more, for the same
estimate bias.
