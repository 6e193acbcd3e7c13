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

5 Not checked in the trial
==========================

The top was not taken past its clock stage in the trial, and its ring
delay step still counted the spare registers into the mean clock
arrival. The partition's sign-off ran the timing groups alone. No
metal-only change was tried on a spare.

6 Release 2.0
=============

The design review of the plan (design review 2.12) worked release
1.3's change onto the spares and found the group one register short
(Y2), no spare that gives the change's 0.081 ns hold delay (Y3), an
OAI21 weaker than the NOR2 that set the reach (Y4), and top groups on
the VSS strap columns that placement keeps clear (Y9). Each group now
holds four registers and a ``sg13g2_dlygate4sd3_1`` (33 cells, 520.73
um2), the reach stays 400 um with a buffer rule for long OAI21 nets,
and the top's groups keep off the strap columns, which takes 15 groups
in the spine. The ring delay step leaves the spare registers out.

With the spares in place the store SRAM's clock tap that leads by 0.30
ns lay 307 to 508 um away in trials, past the reach of 300 um, and its
write banks then took about 280 more delay cells a partition. The
reach is 550 um in release 2.0 (physical design, section 6.1), which
costs about 0.02 mW a partition. Trial figures, partition final DEF
without spares and SRAMs:

.. table:: Partition instances by the store SRAM's clock

   =============================== ================ ================ ================
   Figure                          Release 1.3      Spares, 300 um   Release 2.0
   =============================== ================ ================ ================
   Store SRAM clock                lead             write-bank delay lead
   Delay cells                     187              466              107
   Buffers and inverters           6,163            6,137            6,259
   Instances, spares out           20,251           20,507           20,268
   =============================== ================ ================ ================

The release run's floorplan checks read:

.. code-block:: text

   PASS  spare mix      4 flop, 1 delay, 2 buf, 1 mux2, 2 aoi21, 2 oai21, 4 nand2, 4 nor2, 4 inv a group
   PASS  spare reach    farthest cell 389.3 um from a group (u_store.u_macro_tie_low_12), reach 400 um
   PASS  spare area     5,207 um2, 0.99% of the other cells' 526,029 um2 (limit 2%)
   PASS  spare reach    farthest cell 395.2 um from a group (part1_input_buffer_186), reach 400 um
   PASS  spare area     7,811 um2, 1.71% of the other cells' 456,450 um2 (limit 2%)

The whole sign-off of both levels, with the spares in place, is in run
record ``release_2_0``. No metal-only change was tried on a spare.
