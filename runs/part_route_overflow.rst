================================================================
part_route_overflow: overflow at the mouth of the column gap
================================================================

1 Runs
======

The partition was laid out with ``make layout-part`` on the netlist of
commit e9ceb4b, once as committed (overflow limit 30 tracks) and once
with the changed floorplan and the limit back at 10 tracks. Both runs
used 8 threads and placement seed 1. Placement seeds 2 and 3 were run
for both floorplans on 4 threads to see the spread, with the soft
blockage of the row 3 gap still in place, which changed no figure at
seed 1. The seed 1 figures were the same on 4 and 8 threads. Sign-off
was not run.

2 Cause
=======

Every overflowing gcell edge of the committed floorplan lay on the
west flank of the column gap where it meets the north band:

.. code-block:: text

   [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (835.2, 1555.2) (864.0, 1584.0) um: 104% of what detailed routing can fill
   violation type: Horizontal congestion
           comment: capacity:23 usage:25 congestion:2
           bbox = (784.8000, 1526.4000) - (792.0000, 1533.6000) on Layer -

The clutter-map unit drives one write port into all four map macros,
so each bit of the write data, write mask and address reaches pins in
both macro columns. After global placement 178 nets crossed the
centre of the gap in the north band: 61 of write data, 55 of write
mask, 9 of address, 37 of the read select and 16 others. All of them
pass the two TopMetal1 stripes that flank the gap, at x = 790.2 um
(VSS, inside the gap) and x = 841.6 um (VDD). Under each stripe every
rail of the band carries a via stack from Metal1 to TopMetal1, 10 um
wide, which takes the Metal2 to Metal5 tracks there. The gcells that
hold these stacks are where the overflow sat, most of them with an
adjusted capacity of 23 or 24 horizontal tracks.

3 Fix
=====

The band rows are cut from the west column's edge (789.28 um) to a
quarter of the stripe pitch past the east column's edge (856.08 um).
Without rows there are no rails and no via stacks under the two
flanking stripes. The rows of the gap in row 3 are removed as well,
since without the band rows no strap of the grid reaches them; left
in, the grid removed them itself and left over 400 unconnected Metal1
rail pieces. Their soft blockage went with them. Row area falls by 15,979
um2 (1.6%). The overflow limit is back at 10 tracks.

The two tracks left over are vertical, at x = 640.8 to 648.0 um under
the VDD stripe at 636.1 um, which is outside the gap mouth.

4 Result
========

The flow's own figures of the final layout are given below; slack is
the flow's estimate on extracted wires.

.. table:: Partition before and after the cut (seed 1)

   ============================ =================== ===================
   Figure                       Before              After
   ============================ =================== ===================
   Overflow (tracks)            15                  2
   Where                        x 785 to 799 um,    x 641 to 648 um,
                                y 1519 to 1591 um   y 1548 to 1562 um
   Setup, slow (ns)             +1.120              +0.872
   Hold, fast (ns)              +0.059              +0.092
   Hold, slow (ns)              +0.164              +0.204
   Cell area (um2)              558,955             559,742
   Row area (um2)               1,004,045           988,066
   Router markers               0                   0
   Antenna violations           0                   0
   Wiring faults                0                   0
   Wiring rings                 0                   10
   ============================ =================== ===================

The die stays 1623.52 x 2222.64 um. Rings of wire on one net join
nothing and fail no check of the flow. The worst setup path after the
cut is the recovery check from ``rst_n`` to
``u_clutter_map.capture2[1]``, at the west end of the band and some
740 um from the gap, and the worst path before it was the same kind
of check to ``u_clutter_map.map_write_mask[53]``. A setup margin of
0.3 ns in the repair after global routing did not move it.

The spread over the three placement seeds is given below.

.. table:: Overflow and slack by placement seed

   ====== ============ ============ ============ ============ ============ ============
   Seed   Overflow     Setup (ns)   Hold (ns)    Overflow     Setup (ns)   Hold (ns)
          before       before       before       after        after        after
   ====== ============ ============ ============ ============ ============ ============
   1      15           +1.120       +0.059       2            +0.872       +0.092
   2      10           +1.106       +0.078       2            +1.158       +0.054
   3      1            +0.900       +0.084       0            +0.634       +0.063
   ====== ============ ============ ============ ============ ============ ============

The cut keeps the overflow at 2 tracks or less at every seed, against
1 to 15 before. Setup and hold at the flow's report move with the
reset recovery paths and the hold repair from seed to seed, and at
seed 1 setup is 0.25 ns lower than before. The rule that slack must
not fall is therefore not met at seed 1 for setup.

5 Other trials
==============

The trials below were run on the same netlist and not kept.

* The east column mirrored about its vertical axis (``u_map1`` R180,
  ``u_map3`` MY), so that the pin order of the two columns faces
  across the gap: 11 tracks at global route, with setup +1.09 ns
  there. It needs the orientation check of the floorplan changed.
* A cut of a quarter stripe pitch on both sides of the gap: 5 and 3
  tracks at seeds 1 and 2, with 4,600 and 5,400 um2 more cell area
  than before.

6 Not checked
=============

Sign-off (DRC, LVS and timing) was not run on the new layout, and the
top was not rebuilt on its views. The pins and outline of the
partition are unchanged.
