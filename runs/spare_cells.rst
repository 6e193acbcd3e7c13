================================================================
spare_cells: spare groups at both levels
================================================================

1 Runs
======

The partition was laid out with ``make layout-part`` from the
floorplan stage through the final views, on the netlists of release
1.3, with the flow at commit 6ca2f2b and the spare step of the
physical design, section 13. The runs used 8 threads and placement
seed 1 in a copy of release 1.3's build. ``make equiv-part`` proved
the placed partition, and ``signoff run signoff/mtd_part.toml --only
slack,electrical,clocks`` timed its final layout. The top was laid
out with ``make place-top`` on the new partition views, and its clock
step was run on that placement by hand, on 4 threads, from a copy of
the flow whose top scan reorder leaves the spare flops out. The top
went no further.

2 Plan
======

Each group holds 3 scan registers with reset, 2 drive buffers, a 2:1
mux, 2 AND-OR-invert and 2 OR-AND-invert gates, 4 NAND2, 4 NOR2 and 4
inverters, with 8 tie cells that tie every input low: 30 cells and
428.2 um2. Every standard cell must lie within 400 um of a group's
centre, the longest wire from which a spare NOR2 keeps its slew within
half the library limit at the slow corner (an estimate from the
Liberty table). The groups are placed in the floorplan stage, after
the power grid, fixed and held with dont_touch. The floorplan step's
log read:

.. code-block:: text

   FLOW-SPARES: groups               10.0000
   FLOW-SPARES: spare_share          0.0086
   FLOW-SPARES: farthest_row_um      399.9600
   FLOW-SETUP: constraints complete, 0 endpoint(s) timed by path delays alone, 30 spare pin(s) untimed

3 Trials
========

The first partition run placed a group right under the column gap of
row 2 and another beside its north mouth. Its global route left 1
track of overflow on Metal2 at (878.4, 1526.4) um, east of the north
mouth, against 0 in release 1.3. The gap and 40 um round its mouths
became a keep-out of the spare step, and the second run left 0. The
figures below are those of the second run.

4 Result
========

The table below sets the release 1.3 partition (its release run) and
the top's clock stage (the build copy) against the spare runs. The
partition's slack is sign-off's, worst over its modes; the top's is
the flow's own at the clock stage.

.. table:: Before and after

   ================================ ================ ================ ================ ================
   Figure                           Partition, 1.3   Partition, spare Top, 1.3          Top, spare
   ================================ ================ ================ ================ ================
   Spare groups                     0                10               0                11
   Spare cells                      0                300              0                330
   Spare area (um2)                 0                4,282            0                4,710
   Share of the other std cells     \-               0.77% final      \-               1.04% placed
   Farthest cell from a group       \-               389.0 um         \-               374.6 um
   Placed instances, spares out     20,251           20,507           \-               \-
   Cell area, final (um2)           549,066          559,354          \-               \-
   Global route overflow            0                0                \-               \-
   Setup, slow (ns)                 +0.650           +0.797           +2.742 (flow)     +3.315 (flow)
   Hold, fast (ns)                  +0.045           +0.049           +0.050 (flow)     +0.055 (flow)
   ================================ ================ ================ ================ ================

Every spare was fixed in the DEF of each partition stage from
placement to the final layout (300 of 300), fill left them as they
were, and the final layout had no router marker, antenna violation or
wiring fault. The tree builder ran at both levels with the spare
registers held and their clocks tied, and gave no error. The
equivalence checker found the placed partition equivalent to the RTL
(exit 0), and the three sign-off groups passed with no item on a
spare: slack 51 of 51, electrical 28 of 28 and clocks 15 of 15.

The partition's instances other than spares rose by 256 over release
1.3: 141 hold buffers, 108 setup repeaters and 28 write-bank delay
cells more, and 60 slew buffers fewer, as placement moved round the
groups. The four partitions then hold 82,028 instances without
spares, which leaves 17,972 for the top within the budget of 100,000,
against the 18,744 of the release 1.3 top.

5 Not checked
=============

The top was not taken past its clock stage, so its routing, its
sign-off and the chip's instance count are open. Its ring delay step
counts every scan register into the mean clock arrival and does not
yet leave the spare registers out. The partition's sign-off ran the
timing groups alone, so its size figures, which ``make cell-report``
reconciles, were not read, and no whole sign-off was run. No
metal-only change was tried on a spare.
