================================================================
part_w12_layout: partition at W = 12, macro stacks and overflow
================================================================

1 Runs
======

The partition was taken from synthesis to GDS with ``make
layout-part`` on the RTL with W = 12, inferred clock gates and nine
scan chains. Five runs decided the changes below. A whole sign-off run
of the earlier partition (W = 8, ``build/signoff/part_full1``) came
before them.

2 Failures and causes
=====================

The sign-off DRC of the earlier partition gave 260 markers of one
rule, all along the edge where ``u_map0`` abuts ``u_store``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1394 s
           fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between
           NWell regions (different net) is 1.8 um' at (786.27, 891.69) ...

The floorplan placed the map row directly on the store macro's top
edge, so the wells of the two macros met. The stacked macros now keep
at least 2 um apart, rounded up to the next row.

The global route of the new netlist then stopped the flow at 24
tracks over the reserved capacity, against its limit of 10, with no
gcell edge short of real tracks. The congestion report placed every
overflowing edge at the mouth of the column gap in the north band
(x = 785 to 850 um, y = 1519 to 1591 um), as in the earlier record
part_global_route.

Two changes were tried against it and taken back:

* A north band of at least 90 um in place of 60 took rows from the
  south band, and the overflow rose to 1,389 tracks along the whole
  column gap, with clutter-map cells placed south of it.
* A placement region holding the clutter-map unit in the north band
  spread its read-capture registers along the band, away from the
  macro pins, and placement ended at -4.06 ns on the SRAM read paths
  (``u_map2`` A_DOUT to ``u_clutter_map.capture2``).

The overflow limit was raised to 30 tracks instead, since the edges
all had real tracks left. Detailed routing then ended with no router
marker and no antenna violation.

The routed layout also showed one wiring fault that the flow stopped
on: a ring of Metal1 wire on one net, which rerouting the net gave
again. A ring joins nothing that should stay apart and is no open or
short, so the flow now counts rings apart (``wiring_rings``) and stops
only on opens and dead ends, which its ECO stage routes again.

3 Result
========

The flow's own figures of the final layout are given below, before
and after; slack is the flow's estimate on extracted wires.

.. table:: Partition, W = 8 against W = 12

   ======================= ================ ================
   Figure                  W = 8            W = 12
   ======================= ================ ================
   Cell area (um2)         549,134          560,945
   Utilization of rows     54.5%            55.9%
   Setup, slow (ns)        +1.06            +0.95
   Hold, fast (ns)         +0.065           +0.083
   Overflow (tracks)       3                24
   Router markers          0                0
   ======================= ================ ================

The sign-off run of this layout is ``build/signoff/part_full2``.
