================================================================
gunwale-mtd physical design
================================================================

1 Design
========

The layout has two levels. ``mtd_part`` is placed and hardened once
and enters ``mtd_top`` four times as a block (``u_part0`` to
``u_part3``, west to east) with a LEF abstract and one Liberty view
for each corner. The top holds its own logic in a spine along the
south edge, below the row of partitions. Both levels route signals
from Metal1 up, the partition to Metal5 and the top to TopMetal1. The
partition's supply pins are TopMetal1 stripes and the top's supply
grid is on TopMetal2.

The flow scripts are in ``flow/`` and run by the make targets below.
Each stage writes a database, a DEF and a netlist into the level's
``layout`` folder under ``build/``, and each stage after placement
reruns when its own script, the common scripts or the stage before it
change.

The flow reads the flow platform's technology LEF, cell LEF, SRAM LEF
and cell Liberty, which are the views that sign-off reads. The
platform's technology LEF names its generated vias ``viagen56`` and
``viagen67`` where the kit's names ``viaTop1Array`` and
``viaTop2Array``, so a database made from the kit's LEF cannot be read
by sign-off. The SRAM's Liberty is the kit's, because the platform's
copy differs in one line only, a load limit of 6.4e-14 pF on the data
outputs, which no wire meets. Parasitics are estimated with the
platform's layer values and extracted with its pattern rules, except
that the via cuts take the technology LEF's resistance (section 6.4).

.. table:: Layout targets

   =================== ===============================================================
   Target              Stages
   =================== ===============================================================
   ``floorplan-part``  Outline, macros, rows and the gap-mouth cut, pins, clock-gate
                       test enables, scan flop swap, power grid, spare groups
   ``gpl-part``        Global placement and scan stitching of the partition
   ``place-part``      Port buffers, repair, shared SRAM ties, detailed placement,
                       picture, floorplan check
   ``cts-part``        Clock tree, SRAM clock leads, SDC read again, setup and hold
                       repair
   ``grt-part``        Global route, repair on routes, antenna repair
   ``route-part``      Detailed route
   ``eco-part``        Repair on extracted wires of the routed database
   ``final-part``      Fill, final database, DEF, netlist, SPEF, picture, GDS
   ``abstract-part``   LEF abstract and slow, typical and fast timing views
   ``layout-part``     ``final-part`` and ``abstract-part``
   ``floorplan-top``   Die, partitions, interface cells, clock gates and muxes, pins,
                       clock-gate test enables, scan swap, power grid, spare groups
   ``place-top``       Partition slice bands, placement, stitching, port buffers,
                       repair, floorplan check
   ``cts-top``         Clock trunk and trees, SDC read again, port and launch bank
                       delays, scan order, setup and hold repair
   ``grt-top``         Global route, repair on routes, antenna repair
   ``route-top``       Ring tree delay and hold repair in shift and in capture on
                       global routes, detailed route
   ``eco-top``         Repair on extracted wires of the routed database, first in
                       the functional mode, then in shift and in capture
   ``final-top``       Fill, final database, DEF, netlist, SPEF, picture, GDS
   ``layout-top``      ``final-top``
   ``views``           Hand-off views of both levels, the top's LEF abstract and
                       timing views, clamp list
   =================== ===============================================================

``make timing-part`` and ``make timing-top`` run the timing groups of
sign-off (slack, electrical, clocks) on each level's final layout.

Every figure in this document names its run. The derivations come
from the layout runs on the netlists of commit e9ceb4b, that is
``make layout-part`` as in the run record ``part_route_overflow``,
with the row area after the gap-mouth cut, and ``make layout-top``. The flow
prints the derived values into ``floorplan.rpt``, ``placed.rpt`` and
one report per later stage (``4_cts.rpt`` and so on) in each level's
layout folder. The figures
of the release run (slack, skew, clock latency, utilization, power
and drop) are in the README, section Targets and results.

2 Partition floorplan
=====================

2.1 Outline
-----------

The partition is drawn at R0 with every signal pin on its south edge.
Its five SRAMs stand in two columns flush with the west and east core
edges, in three rows, with two bands of logic between them. The stack
from south to north is listed below.

.. table:: Partition rows, south to north

   ============ ================================================ ===============
   Row          Content                                          Height (um)
   ============ ================================================ ===============
   South band   Pins, input, report, control, CFAR tail          257.04
   Row 1        ``u_store`` beside the datapath block            626.70
   Stack gap    None                                             4.56
   Row 2        ``u_map0``, ``u_map1``                           626.70
   North band   Clutter-map unit                                 65.04
   Row 3        ``u_map2``, ``u_map3``                           626.70
   ============ ================================================ ===============

The datapath block (Doppler lane and CFAR window) fills row 1 east of
``u_store`` and its halo, 815.92 um wide. Stacked macros keep at least
2 um apart, because abutted their wells break NW.b1, and the gap is
snapped to rows. A column gap of 41.12 um between the map macros of
rows 2 and 3 joins the north band to the datapath block. The core is
1610.40 x 2207.52 um and the die 1623.52 x 2222.64 um (aspect 1.37).

The routed partition of the release run is shown below, drawn by
``make picture`` from its final DEF: the five SRAMs in their two
columns, the logic bands between them and the supply stripes.

.. image:: images/mtd_part.png
   :width: 420

2.2 Column gap
--------------

The gap of row 2 carries a soft placement blockage, so that it stays
free for the wires between the north band and the datapath block.

The clutter-map unit drives one write port into all four map macros,
so every bit of write data, write mask and address crosses the north
band at the mouth of the gap, some 178 nets in all. Each band rail
under the two TopMetal1 stripes that flank the gap (VSS at x = 790.2
um, VDD at 841.6 um) carries a via stack from Metal1 to TopMetal1 that
takes the Metal2 to Metal5 tracks there. The band rows are therefore
cut from the west column's edge (x = 789.28 um) to a quarter of the
stripe pitch past the east column's edge (856.08 um), which leaves no
rail and no stack under either stripe. The rows in the gap of row 3
go too, since no strap reaches them once the band rows are cut. The
cut takes 15,979 um2 of rows (1.6%).

2.3 Derivation
--------------

Utilization is standard-cell area, fill and decap excluded, over the
area of the placement rows. Rows stop 10 um short of every macro
(the halo), so the row area is the core less each macro grown by its
halo. The target is 52%.

The floorplan step measures the synthesized cell area and derives the
outline from it in the order below.

1. Expected area A = synthesized area x 1.06 + scan growth. The 6%
   allows for repair buffers and the scan enable tree. The scan growth
   is the exact width difference of each flop and its scan twin, which
   is added after the floorplan.
2. Rows needed R = A / 0.52.
3. The core width is two macro widths plus the column gap, snapped to
   the site grid. The gap is 41 um unless the Doppler lane needs a
   wider datapath block at the target (it needs 331 um of the 816 um).
4. With both macro columns flush with the core edges,
   R = W (S + N + 3 H) - K, where W is the core width, H the macro
   height, S and N the band heights and K = (macro width + halo)
   (5 H + 6 halo) the keep-out.
5. N holds the clutter-map unit at the target (its row height plus
   both halos), and S takes the rest.

The values of the run are listed below. The stack gap and the cut
take rows that the derivation counts, so the expected utilization as
built is 52.8%.

.. table:: Partition derivation

   ============================== ================
   Quantity                       Value
   ============================== ================
   Synthesized cell area          406,759 um2
   Scan growth (6,256 flops)      90,807 um2
   Expected area A                521,972 um2
   Rows needed R                  1,003,793 um2
   Keep-out K                     2,537,172 um2
   S + N                          318.71 um
   Clutter-map area (grown)       36,692 um2
   N (snapped to rows)            65.04 um
   S (snapped to rows)            257.04 um
   Row area as built              988,066 um2
   ============================== ================

The 6% allowance of step 1 is small against what repair and the clock
tree added in release 1.1 (``make cell-report`` on the release build).
From synthesis to the final layout the partition's cell area grew
37.6%, from 406,759 to 559,742 um2. The scan twins, which step 1
counts exactly, make 22.3 points of it. The other 15.3 points are
buffers and inverters (6.3), the clock tree (4.8), delay cells (2.9)
and tie cells (1.3), where 6 were allowed. Utilization is therefore
53.5% at placement, against 52% and the 52.8% expected as built, and
56.7% on the final layout. The top grew 56.0%, from 338,028 to
527,139 um2: scan 24.4 points, buffers and inverters 11.4, delay cells
11.2 and the clock tree 8.8. Its outline is set by the partitions and
the spine, not by this derivation, so its rows hold 48.0% at
placement and 55.7% at the end.

In release 1.2 (``make cell-report`` on the release run at commit
c0b1e3a) the partition's cell area grew 35.0%, from 406,759 to
549,066 um2: scan 22.3 points, buffers and inverters 6.9, the clock
tree 5.0, delay cells 0.6 and tie cells 0.2. Utilization is 53.3% at
placement and 55.6% on the final layout. The top grew 48.2%, from
338,028 to 501,030 um2: scan 24.5 points, buffers and inverters 11.4,
the clock tree 8.7 and delay cells 3.5; its rows hold 48.1% at
placement and 53.0% at the end. The instances by class, and the
stage and reason of every one added after synthesis, are given in the
run record ``area_recovery``.

2.4 Macros
----------

Macros are found by master name and given their place by the name of
their wrapper instance. Each SRAM has all signal pins on its south
edge (the long edge at y = 0 in its LEF), so the orientation sets the
band that its pins face.

.. table:: Partition macros

   ============ ============= ============ ============= ===========
   Instance     Column, row   Orientation  Pins face     Band
   ============ ============= ============ ============= ===========
   ``u_store``  West, 1       R0           South         South band
   ``u_map0``   West, 2       MX           North         North band
   ``u_map1``   East, 2       MX           North         North band
   ``u_map2``   West, 3       R0           South         North band
   ``u_map3``   East, 3       R0           South         North band
   ============ ============= ============ ============= ===========

2.5 Pins
--------

The signal pins are on Metal4 along the south edge, grouped so that
the top's spine stages below reach them. Each group takes the
stretch of the edge given below, as fractions of the width from the
west corner.

.. table:: Partition pin groups

   ==================================== ================
   Ports                                Stretch
   ==================================== ================
   ``cfg_*``                            0.04 to 0.20
   ``seg_*``                            0.22 to 0.46
   ``clk``, ``rst_n``, ``test_mode``    0.47 to 0.51
   ``rpt_*``, ``sts_*``                 0.53 to 0.80
   ``scan_*``                           0.84 to 0.96
   ==================================== ================

2.6 SRAM tie cells
------------------

The partition ties 725 SRAM input pins to a constant, and
repair_design gives each of them a tie cell of its own. In the
placement step, after repair_design, the tied pins of each macro are
therefore tied again from shared cells, grouped as follows.

* Pins are grouped by value and by place along the pin edge.
* A group takes at most 8 pins, the library's fanout limit.
* A group is split where two neighbouring pins lie more than 12 um
  apart.

One ``sg13g2_tiehi`` or ``sg13g2_tielo`` is placed at the middle of
each group, and the cell and its net are held with dont_touch, because
repair_design would split the net into one cell per pin again. The
step stops if a pin does not keep its constant or a tie cell drives
more than 8 pins.

In the trial layout of build int (commit 6d6da75) the step made 95
shared cells, so the partition holds 97 tie cells with the 2 of
synthesis, against 727 in release 1.1. In the trial at commit 1182ce1
on the release 1.1 netlist the farthest pin lay 63 um from its cell,
and no limit was broken.

3 Top floorplan
===============

3.1 Outline
-----------

The four partitions stand in a row above the spine, 20 um apart, with
20 um side margins and a north margin of 75.60 um. Each partition's
step (its width plus the channel) is a whole number of its supply
stripe pitch, which keeps one strap pattern over all four (section
4.2).

Top cells are placed in the spine alone. Its rows start above a
58 um strip at the foot of the spine that holds the TopMetal1 supply
bars, and end 12 um below the partitions (section 18.2). The spine height is the
larger of a floor of 257.7 um and the rows that the top's expected area
needs at 55% plus the margin, the bar strip and the halo. The top's
cells (338,208 um2 synthesized, 441,121 um2 expected) need 122 um of
rows, which with the margin, the strip and the halo come to 195 um, so
the floor sets the spine at 260.82 um after snapping to rows. It holds
46 rows, from y = 71.82 to 245.70 um, and the expected utilization of
the rows is 39.1% (release 3.2's netlist).

The floor is set by the horizontal routing demand along the spine,
not by cell area. Every signal between the ports, the spine logic and
the partitions runs east-west through the spine, and the upper rows
under the middle partitions carry most of it. At the earlier floor of
220 um (spine 223.02 um, 38 rows) the global route overflowed there
(section 8.1). The floor now gives ten rows more, which were taken
from the north margin (110 um asked, 113.40 um after snapping), so the
die is unchanged and the partitions stand 37.8 um higher. The north
margin is asked as 72 um and snaps to 75.60 um.

The table below gives the outline as the floorplan report of the
release 2.0 run states it.

.. table:: Top outline

   ====================== ======================
   Quantity               Value
   ====================== ======================
   Partition              1623.52 x 2222.64 um
   Channel                20.00 um
   Spine                  260.82 um
   North margin           75.60 um
   Die                    6594.24 x 2559.06 um
   Spine row area         1,194,717 um2
   ====================== ======================

3.2 Pins and clock gates
------------------------

The clock, reset and sample pins are on the west edge and the report
pins on the east edge, both within the spine's height. The ring, scan
clock, scan enable, test mode and power-good pins are on the south
edge near the west corner, with the top's own scan ports beside them.
Each partition's scan ports are grouped under that partition's own,
nine bits a partition. The stretches of the south edge
under the supply taps are kept free of pins. The positions are given
in the integration notes, section 2.

Each clock gate ``u_gate0`` to ``u_gate3`` is fixed in the spine row
right under the ``clk`` pin of its partition before placement, so the
gated clock is a stub of a few microns. The clock muxes
``u_clk_mux`` and ``u_ring_clk_mux`` are fixed in the spine row
nearest the ``clk`` and ``ring_clk`` pins.

3.3 Partition interface cells
-----------------------------

Every partition output is isolated by a clamp of the top
(``u_clamp0`` to ``u_clamp3``), which is always on. A cell between a
partition output and its clamp would be always-on logic with a
floating input in standby, so no repair may reach these nets. The
floorplan step fixes the interface cells listed below in the four
spine rows right under the partition, each as close to its pin as the
row allows, and holds the cells and their nets with dont_touch.

.. table:: Interface cells under each partition

   ====================== ======================= ==========================
   Pins                   Cell                    Count per partition
   ====================== ======================= ==========================
   Outputs                Clamp (``and2_1``,      69
                          ``or2_1`` on
                          ``sts_idle``)
   Inputs                 ``sg13g2_buf_2``        115
   ``clk``                Clock gate              1
   ``cfg_index``          None (tied)             0
   ====================== ======================= ==========================

The input buffer is the driving cell of the partition's SDC, so the
partition sees the drive that its budgets assume. The step stops if
a partition output reaches a port or any cell but a clamp of its own
unit.

Case analysis holds ``test_mode`` in every mode, so repair never
buffers its net. The floorplan step therefore gives the four
``test_mode`` input buffers a feed of their own, an ``sg13g2_buf_4``
beside the port and then a chain of the same cell in the row under the
interface cells, at most 800 um apart, with one buffer right under
each partition's input buffer (11 buffers in all). The chain is fixed
and held with dont_touch. Before it, one synthesis buffer drove all
four input buffers over 4.9 mm of the spine, and sign-off read a slew
of 3.14 ns against 2.507 ns at the far end.

3.4 Partition slices
--------------------

The isolation registers and lockup latches of partition k (the cells
of ``u_clampk`` and ``u_lockupk`` that the floorplan has not fixed)
serve that partition alone. Before global placement each group is put
in an inclusive region of the spine under its partition, beside its
clamps and clock gate, so that the gated trees below their bank gates
stay short. A region holds its own cells only, so each band spans the
partition's width and takes only the rows that its cells need at 50%
fill, at the top of the spine. With the segment and merge stages in
the bands too (bands of 18 to 22 rows), placement spread the
configuration registers over 5 mm of the spine and their gated trees
came 1.3 to 1.9 ns after the port registers (run record
``top_port_skew``). The bands of the release run are listed below.

.. table:: Partition slice bands, release run

   ========== ========== ============= ======
   Band       Cells      Area (um2)    Rows
   ========== ========== ============= ======
   ``slice0`` 202        11,853        4
   ``slice1`` 199        11,821        4
   ``slice2`` 200        11,830        4
   ``slice3`` 200        11,830        4
   ========== ========== ============= ======

4 Power grid
============

4.1 Partition
-------------

The partition's grid is listed below.

.. table:: Partition grid

   ============ ============ ============ ============ ===================================
   Layer        Direction    Width (um)   Pitch (um)   Purpose
   ============ ============ ============ ============ ===================================
   Metal1       East-west    0.44         3.78         Cell rails
   Metal5       East-west    3.0          16.0         Straps across each SRAM
   TopMetal1    North-south  10.0         102.72       Stripes over the whole partition
   ============ ============ ============ ============ ===================================

The Metal5 straps cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and are joined to them by vias. ``VDD!``
pins lie only in the 38.8 um periphery band along the pin edge, and
a pitch of 16 um puts at least one strap of each net in that band in
either orientation. The TopMetal1 stripes run edge to edge, VDD and
VSS alternating half a pitch apart, and are the partition's supply
pins. They connect down to the rails by via stacks and to the Metal5
straps over the SRAMs.

The stripe pitch is the die width plus the top's 20 um channel over
a whole number of stripes near 100 um, (1623.52 + 20) / 16 =
102.72 um. The die width is rounded so that this pitch is a whole
number of sites.

4.2 Top
-------

The top's supplies are VDD_AO (top cells), VDD_MTD (partitions) and
VSS (common to both). Its grid is listed below.

.. table:: Top grid

   ============ ============ ============ ========== =================================================
   Layer        Direction    Width (um)   Pitch (um) Purpose
   ============ ============ ============ ========== =================================================
   Metal1       East-west    0.44         3.78       Cell rails in the spine
   TopMetal2    North-south  10.0         102.72     VDD_MTD and VSS straps, one over each partition stripe
   TopMetal2    North-south  5.0          51.36      VDD_AO straps midway between those
   TopMetal1    East-west    12.0         n/a        One bar of each net in the spine strip and in the north margin
   ============ ============ ============ ========== =================================================

The straps run the whole core height. Each partition stripe is joined
to the strap above it by a via array along their whole overlap. The
bars join all straps of their net, and the cell rails join the VDD_AO
and VSS straps by via stacks where they cross. TopMetal1 and
TopMetal2 have their preferred directions turned in the top's
technology for this, and top signals on TopMetal1 therefore run
east-west.

The supply taps are the widened ends of straps, 20 um wide, from the
strap end to the die edge. Each tap is a pin of its net.

.. table:: Supply taps

   ========== ======= =======
   Net        North   South
   ========== ======= =======
   VDD_AO     2       2
   VDD_MTD    3       3
   VSS        3       3
   ========== ======= =======

4.3 TopMetal2 spacing
---------------------

TopMetal2 lines wider than 5 um that run side by side for over 50 um
must keep 5 um apart (the kit's TM2.bR). Neighbouring straps are a
quarter pitch apart (25.68 um centre to centre), which leaves
25.68 - 5 - 2.5 = 18.18 um between a 10 um strap and a 5 um strap.
A tap reaches 10 um either side of its strap's centre, which leaves
13.18 um to the next strap, and its run beside the neighbours' ends
is shorter than 50 um.

The platform's technology LEF has no spacing table for TopMetal2, so
neither the router nor its checker knows this rule. The top's grid
step therefore checks every pair of TopMetal2 shapes itself and stops
on a pair closer than 5 um that runs side by side for over 50 um where
either is wider than 5 um. The run at commit e9ceb4b checked 272
shapes and found none.

4.4 IR drop
-----------

The budget is 0.8% per level (``ir_drop_pct`` in each level's limits
file), which is 2% at 1.25 times the peak load shared equally by the
two levels. The top's supplies enter only at the 16 TopMetal2 taps,
and the centres of the taps, listed below, are the feed points of its
drop analysis, on TopMetal2 at y = 10.67 um (south) and 2548.39 um
(north). The partition is fed over its TopMetal1 supply pins, which
its own analysis takes as ideal.

.. table:: Top supply feed points

   ========== ===============================
   Net        Tap centres x (um)
   ========== ===============================
   VDD_AO     1662.80, 4949.84
   VDD_MTD    1072.16, 3332.00, 5489.12
   VSS        1123.52, 3280.64, 5540.48
   ========== ===============================

The static drops of the release run (commit 9ea808a) are listed
below. They rest on the typical corner and the workload's peak
window, with the SRAMs seen through their Liberty views only, so they
are estimates.

.. table:: Static drop of the release run

   ========== ========== ============ ======================================
   Level      Net        Drop         Run
   ========== ========== ============ ======================================
   mtd_top    VDD_AO     0.184%       ``mtd_top-peak``, commit 9ea808a
   mtd_top    VDD_MTD    0.188%       ``mtd_top-peak``, commit 9ea808a
   mtd_top    VSS        0.233%       ``mtd_top-peak``, commit 9ea808a
   mtd_part   VDD        0.081%       ``mtd_part``, commit 9ea808a
   mtd_part   VSS        0.027%       ``mtd_part``, commit 9ea808a
   ========== ========== ============ ======================================

``make ir-maps`` (``scripts/ir_maps.py``) draws a map of each net from
the voltage files of the sign-off runs into ``doc/images``
(``ir_mtd_top_VSS.png`` and so on) and checks the sum of the two
levels on each rail at 1.25 times the peak load against 2%. VDD_MTD
continues inside the partition as its VDD. With the figures above the
largest sum is (0.188 + 0.081) x 1.25 = 0.34% on VDD_MTD. ``make
ir-maps-bad`` runs it on a run whose far corner sags by 30 mV and
passes only if it fails there. The top's VSS map is shown below.

.. image:: images/ir_mtd_top_VSS.png
   :width: 600

5 Scan
======

5.1 Chains
----------

The partition has 9 chains and the top 8. The chain count is a
setting of each level's scan step (``FLOW_SCAN_CHAINS``), so it can
follow the flop counts. The scan steps run in the order below.

1. After the floorplan, the test enable (SCE) of every clock gate
   (``sg13g2_slgcp_1``) that synthesis tied to a constant or left open
   is moved to ``scan_en``. The run at commit e9ceb4b moved all 734
   gates of the partition, which synthesis infers. The top's 68 gates
   are written in the RTL, which gives each its test enable on
   ``scan_en`` already.
2. Each flop (``sg13g2_dfrbp*``) is made anew as its scan twin
   (``sg13g2_sdfrbp*``) with every connection carried over, and its
   scan enable is tied to ``scan_en``. This comes before the power
   grid.
3. After global placement, the flops are ordered along a serpentine
   over bands 8 rows high and cut into chains of equal length. Each
   chain starts at ``scan_in[i]`` and reads ``Q`` of each flop into
   ``SCD`` of the next. Spare flops (section 13) stay off the chains.
   The top's chains are rebuilt after the clock tree (step 8).
4. The RTL's constant on ``scan_out[i]`` is removed. In the partition
   the last flop drives the port through a buffer beside the pin. In
   the top it drives the port through an AND with ``test_mode``, so
   that the top's outputs stay 0 outside test mode as the partitions'
   do through their clamps.
5. A chain never ends on a synchronizer's first stage
   (``sync_stage1``, ``reset_stage1``), so such a flop moves to the
   head of its chain.
6. At the top, flops clocked through ``u_clk_mux`` come ahead of those
   clocked through ``u_ring_clk_mux`` (section 6.4), and step 8 keeps
   this order.
7. At the top the placement step builds the ``scan_en`` buffer tree
   by place, with eight loads a buffer, the library's fanout limit
   (section 18.1). In the partition repair_design builds it against
   the same limit.
8. At the top, once the clock trees stand, ``scan_order.tcl`` rebuilds
   each chain. Core flops still come before ring flops, and the ring
   status registers end the ring's part, because the shift stage taps
   them ahead of the ring delay (section 6.4). Each chain walks the
   spine once, the ring back the way the core came. The spine is cut
   into windows of equal width, and within a window the flops are
   taken from the latest clock arrival to the earliest in slices of
   0.02 ns, each slice walked along its own placement whatever its
   clock group. Runs of one to three flops then move to a shorter place
   within 60 um where no hop of theirs needs a latch. Window widths of
   300 to 1,000 um and both directions are tried, and the shortest
   order stays. Lockup latches go on the hops that may capture later
   than they launch (section 5.2). The chains keep their ports and
   lengths.

Step 8 was added because the chains of step 3 cross the 64 gated bank
trees blind to them. In release 1.1 the functional hold repair put 954
delay cells and 594 hold buffers on 1,450 of the top's scan inputs,
the hops between banks. Releases 1.2 and 1.3 ran the groups from the
latest clock arrival to the earliest, with no latch, which sent each
chain back and forth along the spine (224,576 um of hop wire). Release
2.0 walked each clock group whole along the spine (173,735 um, 61
latches), and since the groups overlap along the spine, the sum of
their own walks stayed near 142,000 um however they were cut. The
slices of release 3.0 join flops of different groups wherever their
clocks allow it (section 15.3, run record ``scan_order_3_0``).

The top's chains hold top flops alone. The partitions' chains use
``scan_in`` and ``scan_out`` bits 8 to 43, nine for each partition
(the interface specification, section 7). Spare flops (section 13)
stay off every chain.

5.2 Lockup latches
------------------

Every lockup latch is an ``sg13g2_dllrq_1``, open while its clock is
low. It takes its bit at the falling edge and holds it through the
rising edge, so the next flop keeps about half a scan period (25 ns)
of hold, and the chain gains no shift cycle. Any latch clock that
arrives no later than the launch flop's clock keeps the latch's own
hold, since the latch closes before the new bit reaches it.

Each of the 36 partition chain inputs passes a lockup latch in the top
(``u_lockupk.u_latch[8:0]``) in the partition's slice band. The latch
is clocked by the top's core clock, which is ``scan_clk`` in shift,
through a bank gate of its own that opens in ``test_mode``.

The whole sign-off run ``mtd_top-peak`` at commit 6d9057f, before
these latches, missed hold in shift by 3.7 ps at the fast corner on
one endpoint, from the port ``scan_in[42]`` to ``u_part3/scan_in[7]``.
A partition's chain head is clocked through the top's tree and then
the partition's own, some 1.6 ns after the top registers, while its
data came from the port through the input buffer under the partition
pin. The floorplan holds that net fixed, so the routed shift repair
could not pad it, and hold rested on wire and buffer delay alone.
With the latch the chain head keeps about 25 ns less its extra
insertion delay for hold, whatever the net under the pin. The latch
closes at the rising edge and is timed against the port as any top
register is.

The top's own chains take latches (``scan_lockup_N``, with RESET_B on
a tie cell ``scan_lockup_tie_N`` that serves up to 8 latches within
100 um) by the rules below, judged on the placement estimate at the
fast corner when step 8 runs.

.. table:: Lockup latches of the top's chains

   ================ ========================================= ==========================================
   Hop              Latch when                                Latch clock
   ================ ========================================= ==========================================
   Within a group   capture more than 0.03 ns after launch    leaf of the launch group within 150 um
   Between groups   capture more than 0.02 ns after launch,   leaf of the launch group within 150 um
                    into a port delay group any rise, or
                    core to ring
   Port to head     head on the ring, or later than the core  core leaf 0.10 to 0.15 ns before the mean
                    mean less 0.10 ns
   Tail to port     core tail within 400 um of its port,      leaf of the tail's group within 150 um
                    earlier than the core mean plus 0.10 ns
   ================ ========================================= ==========================================

A latch clocks from the nearest leaf with a free load (the fanout
limit of 8) within 150 um that arrives at most 0.02 ns after its
launch flop. A full launch group lends a leaf of another core group,
or of another ring group but the status registers', which the shift
stage taps ahead of the ring delay (section 6.4), if that leaf
arrives at least 0.10 ns before the launch flop, since another group's
tree moves by up to that much against the launch's from the placement
estimate to the routes. Failing that, the
latch takes the first net up the launch flop's branch with a free
load and the same polarity, which arrives earlier than the leaf. The
latch stands at its launch flop. A leaf further away clocked its
latch late by its own wire (0.22 ns over 1,224 um), drew a delay cell
onto the hop and broke the clock slew limit at another latch (design
review 2.12, Y5 and Y6). A head latch stands at its chain's first
flop, or at its leaf's driver where the leaf lies more than 100 um
away, so that it does not slow the leaf's own flops. Its leaf lies
no more than 0.15 ns before the mean at the fast corner, because in
the functional mode the latch is one of the port registers, and the
slow corner stretched a lead of 0.24 ns to 0.54 ns of port skew,
against 0.5 ns allowed.

The equal-arrival hop keeps about 0.14 ns of hold at the fast corner,
against the 0.10 ns margin of the repair after global routing, which
sets the 0.03 ns within a group. A synchronizer's first stage feeds
its second stage and a scan input alone (the crossing check of
sign-off), so where a latch would follow one, the stage moves to the
front of its group's run. The shift SDC times the scan ports from the
mean clock arrival with no delay at the fast corner, so a late chain
head would need hold cells on its input. A tail latch sends its bit
to the port half a period late, but far from the port it left the path
0.7 ns short of setup in capture, and there the wire holds the tail,
so only tails within 400 um of their port take one.

The rule of no hold-repair delay cell counts the hops between two
scan elements of a chain (flops and latches). The paths from a
``scan_in`` port into a chain's first element, the partition
chain-input latches ``u_lockupk.u_latch`` among them, are timed to the
port and may take hold cells, and ``scripts/scan_hops.py`` lists them
apart. In the release run no hop holds a delay cell. Eight port paths
into ``u_lockup1`` hold one each at the top, and one port path at the
partition. The release run's chains are listed below.

.. table:: Scan chains, release 2.0 run

   ========== ======== ================ ========= =====================
   Level      Flops    Chain length     Latches   Hop wire (um)
   ========== ======== ================ ========= =====================
   mtd_part   6,256    695 to 696       0         99,135
   mtd_top    5,692    711 to 712       61        173,735
   ========== ======== ================ ========= =====================

6 Clock trees
=============

6.1 Plan
--------

``clk`` enters at the west end of the spine and passes the clock
multiplexer ``u_clk_mux`` to the top's tree, which reaches the top
registers, the bank gates and the four partition clock gates
``u_gate0`` to ``u_gate3``. Each partition gate is fixed in the spine
right under its partition's ``clk`` pin, and each partition builds its
own tree from that pin. ``ring_clk`` passes ``u_ring_clk_mux`` to a
tree of its own in the spine. In shift both multiplexers pass
``scan_clk`` into the same trees.

The top's ``clk`` tree starts with a trunk that the clock step builds
before the tree builder runs. A chain of ``sg13g2_buf_16`` runs from
``u_clk_mux`` along the middle row of the spine to its middle, and
splits there twice, with equal lengths, to one tap at each partition
gate. Every register on the free clock moves to the tap of its nearest
gate, and the tree builder then builds the four taps and the ring tree
(``-clk_nets``), leaving the trunk as it stands.

Every bank gate of the top (``sg13g2_slgcp_1`` other than ``u_gate0``
to ``u_gate3``, 64 in all, the lockup gates included) takes the free
clock, and no gate hangs below another. Beside each tap, bank buffers
of the trunk cell on the tap's own input drive the ``clk`` bank gates
of that quarter, at most 8 each, and the three gates of the ring
(``u_ring``) hang on the ring tree. The tree builder builds a tree
behind each gate. A bank's registers then see one tree after the
trunk, as the other registers do. As sinks of the tap trees the gates
had put the banks' registers up to 0.8 ns after the rest, and the
port registers 0.62 ns before the mean arrival, against the limit of
0.5 ns. Two taps may share an input net, which drives trunk buffers
too, so a tap takes only as many gates as the net's free loads can
buffer, and the rest go to the next tap with room. The release run
built 18 trunk buffers and 9 bank buffers.

The gated trees are still deeper than the tap trees, which puts the
mean arrival of each clock after the registers at the ports. After the
tree, each register whose D comes from a timed input, or whose Q
reaches a timed output, through logic alone, and that lies more than
0.25 ns ahead of its clock's mean, takes delay cells on a leaf of its
own, with a buffer after the last for slew. In the release run the 79
sample input registers took one delay cell a leaf and the three early
ring registers five, 26 delay cells and 18 buffers in all (run record
``top_port_skew``).

Each partition clocks its input registers well after its ``clk`` pin,
and its timing view asks 0.5 to 0.6 ns of hold on its inputs at the
fast corner. The eight segment banks that launch the settings
(``cfg_``) and the event bus (``seg_``) into the partitions clock at
about the time of that pin. Two more banks, the ring's configuration
bank and the core's shadow bank, copy 428 bits each into a bank on
another gated tree with no logic between. After the port delays,
delay cells (``sg13g2_dlygate4sd1_1``, at most 10) are added one at a
time behind the clock gate of each of these ten launch banks, at the
root of its gated tree, and ahead of the leaf buffers of the timing
unit's event registers. A cell stays only if it lowers the estimated
hold cells at every data pin and partition input at the margin of the
repair after global routing, which counts the paths into the bank as
well, and the cells that stay are held with dont_touch. The gates' enables keep their timing, since the cells
follow the gate. In the trial at commit ec4a764 (build int2), with the
eight segment banks alone, the delay cells on the partition pins went
from 403 to 121.

In a blanked sector every bank gate stays closed (the specification,
section 3.9), so each tree below a gate stops with it. The trunk, the
bank buffers, the tap trees with the registers that clock every cycle
and the ring tree keep running.

In the partition the tree builder puts each SRAM's ``A_CLK`` at the
leaf level, at about the time of the gated registers that write the
SRAM, while the SRAM's Liberty asks about 0.35 ns of hold on
``A_DIN`` and ``A_BM`` at the fast corner. Release 1.1 padded 607 of
those bits with delay cells. Two measures now replace them.

* An SRAM whose clock can lead from a net within 550 um takes
  ``A_CLK`` from the first net up its branch at which it arrives
  0.30 ns earlier at the fast corner, through an ``sg13g2_buf_8``
  beside the tapped net and an ``sg13g2_buf_4`` beside the pin, so the
  pin keeps the slew of a leaf. The lead is measured once the buffers
  stand, a lead more than 20 ps short moves the tap one net up, and
  the run stops where no net helps. This is the store SRAM (0.722 to
  0.394 ns in release 1.2). The reach was 300 um until release 2.0,
  whose spare groups moved the store's tap to 307 to 508 um in trials;
  its write banks then took about 280 more delay cells a partition.
  By the map SRAMs' figure below (0.13 mW for four leads of 900 um), a
  lead of 550 um costs about 0.02 mW a partition.
* The four map SRAMs would take their clock 860 to 930 um away. They
  keep their leaf, and delay cells (``sg13g2_dlygate4sd1_1``, at most
  6) go behind the clock gates of the banks that write them, each kept
  only if it lowers the estimated hold cells at every data pin and
  SRAM input, as at the top, and the bank's latest register stays
  within 0.40 ns of the mean clock arrival at the slow corner. Sign-off
  holds every partition register within 0.5 ns of it, and without the
  cap a trial put the write registers 0.95 ns late. The 18 write gates
  of the clutter map took 19 cells in the trial of build int, and hold
  repair pads the rest.

The paths into the SRAMs keep several ns of setup slack. The first
form alone, on all five SRAMs, took the delay cells into the SRAMs to
1 and the partition to 37 delay cells, but in the first release run
(commit 40df76f) the 900 um of free-running clock wire to each map
SRAM and its buffers cost 0.13 mW of the partition's 9.19 mW, and the
chip's full-load power rose 2.8% over release 1.1, against the 2%
allowed. A single lead buffer had also left 100 to 162 ps of slew at
those pins (design review 2.9, R3).

6.2 Settings
------------

Both levels build their trees with the settings below. The kit's
fanout limit of 8 holds on clock nets too, so no leaf cluster takes
more than 8 sinks.

.. table:: Tree settings

   ============================ ================ =============================================
   Setting                      Value            Reason
   ============================ ================ =============================================
   Sinks per leaf cluster       8                Fanout limit of the cell library
   Distance between buffers     400 um           160 um gave a trunk of 21 levels
   Skew limit                   0.15 ns          Bound on the skew spent on timing
   Hold margin after the tree   0.08 ns, 0.05 ns Partition, top, estimate error (section 6.5)
   Partition SRAM clock lead    0.30 ns          SRAM hold, fast corner, taps within 550 um
   Partition write bank delay   0 to 6 cells     SRAMs whose taps lie further away
   Top trunk cell               buf_16           Strongest buffer of the library
   Top trunk buffer distance    2,000 um         Same delay as 1,000 um, fewer buffers
   Top trunk wires              Metal5, up       Twice the width and spacing
   Top tree spacing rule        Roots only       Double spacing on every net overflowed the
                                                 spine's global route (section 8.1)
   Top partition insertion      Not balanced     Balancing put the top registers at 3.4 ns
   Top launch bank delay        0 to 10 cells    Fewest hold cells at 0.10 ns, into partitions
                                                 and copies (section 15.2)
   Top bank gates per buffer    8                Fanout limit, gates fed beside the taps
   ============================ ================ =============================================

The top's trees are not balanced against the partitions' insertion
delay, so most top registers clock about as early as the partition
clock pins, and the partition registers some 1.6 ns later. Paths out
of a partition lose that much setup. Only the ten launch banks and the
timing unit's event leaves are moved later, by as many delay cells as
lower the hold cells (section 6.1), not by the partitions' insertion
delay. The paths from the other
top registers into a partition gain setup and need hold cells.

Once the tree stands, the SDC is read again with ``clock_tree_built``
set, so the port budgets count from the registers' mean clock arrival,
and setup and hold are repaired at the slow and fast corners together.
The partition's setup repair after the tree keeps 0.30 ns in hand.
Without it, the first trial of the SRAM clock lead left the reset
recovery path from ``rst_n`` into the clutter map at +0.402 ns at
sign-off, where the repair had changed nothing, and with it the same
layout signed off at +1.325 ns. From the tree on,
the top's repairs keep 15% of each capacitance and slew limit in hand,
because sign-off extracts the slow corner 12% above the nominal rules.

6.3 Results
-----------

The tree builder's report and the flow's skew report of each stage
(``4_cts_skew.rpt`` and so on) are written into each level's layout
folder. The clock latency, skew and insertion delay of the release
run are in the README, section Targets and results.

6.4 Hold in test modes
----------------------

In ``shift`` and ``capture`` both trees carry ``scan_clk``, and the ring
tree, far shorter than the core tree, would clock earlier. Three
measures keep the test modes from paying for it in hold cells.

* The shift stage (``5_1_shift``), which follows global routing, puts
  delay cells (``sg13g2_dlygate4sd1_1``, at most 20) after
  ``u_ring_clk_mux``. The 428 holding registers of the ring load the
  428 shadow registers in ``u_config`` with no logic between, so an
  early ring breaks hold on every bit. For each count of cells the
  step estimates the hold cells that the repair would need at every data
  pin and output at both corners, one cell per 0.15 ns of deficit
  under 0.16 ns, and the count with the fewest stays. The 0.16 ns is
  the shift repair's margin of 0.07 ns plus the 0.09 ns by which the
  global-route estimate reads the ring late against extraction. A count is taken
  only if the estimate keeps the test-mode port skew under 1.55 ns.
  Sign-off allows 1.5 ns, and the estimate read 0.27 ns above sign-off
  in two trials at commit 5c06de5 (1.306 against 1.032 ns, 1.436
  against 1.168 ns).
* The ring's 50 status registers, which are most of the ring's port
  registers, take their gate's clock from within the delay chain, at
  the first tap that keeps them within 1.1 ns of the ring's functional
  mean arrival, through a buffer beside the ring mux (section 15.2). Behind the whole chain they broke the port skew limit
  of the test modes, and ahead of all of it the functional one
  (1.46 ns against 1.2 ns with 11 cells). Each count above is judged
  with the status registers at their own tap.
* The scan chains only hop from a core register to a ring register,
  never back (section 5.1), and each such hop passes a lockup latch on
  a core leaf, as does every chain head on the ring. Paths into the
  ring (``ring_en`` into the status registers, the status snapshot)
  are where hold binds in test mode, and the test-mode repairs pad
  them. The lockup latches give every partition chain head and every
  latched hop of the top half a scan period of hold (section 5.2).

The functional mode does not see the ring delay, because ``clk`` and
``ring_clk`` keep no hold relation there, and the ring port budgets
count from the ring registers' own mean arrival.

The repairs run in the stages listed below, with the hold margins of
section 6.5. The scan flip-flop's D hold check in the kit's Liberty
does not depend on the scan enable, so the shift stages time and
repair the capture paths between registers as well. The capture
stages run after them for what only capture times: clock-gate enables
that follow their own logic, and the faster clock-to-output arc with
the scan enable low, which the output ports need. The test-mode stages
hold their cells with dont_touch, since the functional repairs that
follow would size them down.

.. table:: Timing repair by stage and mode

   ========= ================= ============ ============ ====== ============================================
   Level     Stage             Mode         Parasitics   Margin Repairs
   ========= ================= ============ ============ ====== ============================================
   mtd_top   ``4_cts``         ``func``     placement    0.05   setup and hold, limits with 15% margin; scan
                                                                inputs are timed on ``clk``, as ``scan_en``
                                                                is free in this SDC
   mtd_top   ``5_1_grt``       ``func``     global route 0.10   limits, setup and hold
   mtd_top   ``5_1_shift``     ``shift``    global route 0.07   ring delay, then limits and hold
   mtd_top   ``5_1_capture``   ``capture``  global route 0.07   limits and hold
   mtd_top   ``5_3_eco``       ``func``     extracted    0.07   limits, setup and hold, in rounds
   mtd_top   ``5_4_shift``     ``shift``    extracted    0.07   limits and hold, in rounds
   mtd_top   ``5_5_capture``   ``capture``  extracted    0.07   limits and hold, in rounds
   mtd_part  ``4_cts``         ``func``     placement    0.08   limits, setup with 0.30 ns in hand, and hold
   mtd_part  ``5_1_grt``       ``func``     global route 0.05   limits, setup and hold
   mtd_part  ``5_3_eco``       ``func``     extracted    0.04   setup and hold, in rounds
   ========= ================= ============ ============ ====== ============================================

The partition has no test-mode stage. Its one clock pin carries
``clk`` or ``scan_clk`` through the same tree, so the functional
repairs, with ``scan_en`` free, cover its shift and capture paths.

The platform's RC script gives the via cuts a tenth of the resistance
that the technology LEF states and that sign-off extracts with. The
top's trunk climbs a via stack at each buffer, so the flow's
extraction read the core tree 0.15 to 0.19 ns early against sign-off
at the fast corner (run record ``hold_estimate``). The setup step of
each level therefore sets the LEF's values (Via1 to Via4 20 ohm,
TopVia1 4 ohm, TopVia2 2.2 ohm). On the release 1.1 layout the flow's
extraction then reads a shadow register's clock at 1.454 ns, against
sign-off's 1.453 ns, and the global-route estimate at 1.426 ns. The
placement estimate prices no vias and still reads the core trunk late
against the ring. In release 1.1 the test-mode repairs ran on it and
padded the crossing with 420 delay cells, which is why they now run
on global routes.

6.5 Hold margins: derivation
----------------------------

Each hold repair pads the endpoints below its margin on the parasitics
of its own stage, so the margin must cover the slack that those
parasitics promise and the final layout does not give. ``make hold-estimate``
(``scripts/hold_estimate.py``) times every hold endpoint of the final
layouts at the fast corner on the placement estimate, the global-route
estimate, the flow's extraction and sign-off's SPEF. The error of a
stage's parasitics is the slack on them less the slack on the
reference, which is the flow's extraction for the stages before
routing and sign-off's SPEF for the routed repairs. It is taken over
the endpoints within 0.30 ns of zero on the stage's own parasitics.

A stage before routing keeps a margin that covers the chosen
percentile of its error, rounded up to 10 ps. A routed repair keeps
the error of the largest endpoint class against sign-off, rounded up
likewise. The errors in the table below were measured on the trial
layout of build int, made by the flow of commit 6d6da75 without the
two copy banks of the launch-bank step (section 6.1).

.. table:: Hold margin by stage, errors from the trial layout (build int)

   ========= ================= ============ =============== ============= ========== ===========
   Level     Stage             Parasitics   Reference       Percentile    Error (ns) Margin (ns)
   ========= ================= ============ =============== ============= ========== ===========
   mtd_part  ``4_cts``         placement    flow extraction 99.9th        0.071      0.08
   mtd_part  ``5_1_grt``       global route flow extraction 99.9th        0.046      0.05
   mtd_part  ``5_3_eco``       extracted    sign-off SPEF   largest class 0.033      0.04
   mtd_top   ``4_cts``         placement    flow extraction 99th          0.043      0.05
   mtd_top   ``5_1_grt``       global route flow extraction 99th          0.099      0.10
   mtd_top   ``5_1_shift``     global route flow extraction 99th          0.070      0.07
   mtd_top   ``5_1_capture``   global route flow extraction 99th          as shift   0.07
   mtd_top   ``5_3_eco``       extracted    sign-off SPEF   largest class 0.064      0.07
   mtd_top   ``5_4_shift``     extracted    sign-off SPEF   largest class as 5_3_eco 0.07
   mtd_top   ``5_5_capture``   extracted    sign-off SPEF   largest class as 5_3_eco 0.07
   ========= ================= ============ =============== ============= ========== ===========

The largest class is the SRAMs' ``A_DIN`` in the partition and the
partitions' ``seg_`` pins at the top, where the pooled 99.9th
percentile is 0.060 ns.

The percentiles were chosen on the cell counts of trial layouts. The
partition takes the 99.9th. With the 99th (0.040 and 0.033 ns, margins
of 0.04 ns at both stages) the global-route stage padded more, and the
partition ended at 20,391 instances against 20,039. The top takes the
99th. With the 99.9th (0.099, 0.125 and 0.113 ns, margins of 0.10,
0.13 and 0.12 ns) the top ended with 1,133 delay cells against 763.
The endpoints beyond the 99th percentile, about one in a hundred, are
repaired on the routed database against sign-off's extraction. The
routed margins were 0.05 ns in both levels' functional repair and
0.10 ns in the top's test modes, and are now 0.04 ns in the partition
and 0.07 ns at the top.

7 Placement
===========

Both levels run timing-driven global placement, buffers on the ports,
repair_design (and setup repair where a miss remains), detailed
placement with improvement, and a last repair_design on the final
places. At the top the partition slice bands (section 3.4) are made
before global placement, the placer keeps none of its own repair
buffers, and the nets of more than 64 loads that reach no clock pin get
trees by place ahead of repair_design (section 18.1). Every port that switches meets a buffer
first, as sign-off requires. buffer_ports leaves out the ports that
case analysis holds still in the functional mode (``scan_out`` and
``ring_load`` at the top), so these get a buffer of their own, held
with dont_touch. At the top a repair buffer that alone takes an input
port's net is held with dont_touch too, because a later repair could
remove it and leave the port on logic. Timing is at the slow corner
(1.08 V, 125 C) with the SDC's 5% derates and uncertainty. The goal
for this stage is a worst setup slack no worse than -0.57 ns (5% of
the period) at both levels. The placed figures are printed into
``placed.rpt``, and the pictures are ``3_place.png`` in each layout
folder.

8 Routing
=========

8.1 Global route
----------------

Signals route on Metal1 to Metal5 in the partition and on Metal1 to
TopMetal1 at the top. Global routing keeps a share of each layer's
capacity in reserve for detailed routing, because a crowded Metal2
slows it most. The shares are listed below.

.. table:: Global route capacity reserve

   =============== ========== ========== =====================
   Level           Metal2     Metal3     Metal4 and above
   =============== ========== ========== =====================
   mtd_part        0.40       0.25       0.15
   mtd_top         0.25       0.25       0.15
   =============== ========== ========== =====================

At 0.65 and 0.5 on Metal2 and Metal3 the partition's north band
overflowed by 418 tracks where it meets the column gap, and the top by
34 tracks on the gcells of the partitions' pin edge. Detailed routing
starts only from a global route with no overflow against the reserved
capacity and no gcell edge short of real tracks, at both levels. The
top's Metal2 reserve was 0.35 until release 3.0, whose placements
overflowed by one or two vertical Metal2 tracks at one seed in three,
and detailed routing was judged again at 0.25 (section 15.4).

The partition's overflow sat on the via stacks at the gap mouth
(section 2.2). On the netlist of commit e9ceb4b the cut took it from
15, 10 and 1 tracks to 2, 2 and 0 at placement seeds 1 to 3 (run
record ``part_route_overflow``), and it has stayed at 0 since, also
with the spare groups.

The top's overflow (21 tracks on 19 gcell edges in release 1.3) sat
in the spine's upper rows, y = 151 to 223 um, under ``u_part1`` and
``u_part2``. Most of the edges were horizontal (Metal3 13 tracks,
Metal5 3) and lay in the gcell columns of the 10 um VSS straps, where
the via stack down to every rail takes tracks from each layer, and the
vertical ones (Metal2 4, Metal4 1) where those stacks leave 2 to 5
vertical tracks. The tree builder's default rule doubled the spacing
of every clock tree net, and these nets were 18 to 21% of the nets on
the hot edges. Three changes remove the cause:

* The tree builder's rule stays on the root nets alone
  (``-apply_ndr root_only``), and the trunk keeps its own rule on
  Metal5 to TopMetal1 (section 6.2). With no rule on any tree net the
  top's hold repair grew by about 900 cells in a trial, since the
  trees' arrivals moved against the ring delay of section 6.4.
* The top's spare groups keep off the strap columns (section 13.2).
* The spine takes ten rows from the north margin (section 3.1).
* Soft placement blockages keep cells 2.5 um to each side of every VSS
  strap over the spine, so that wires cross the strap columns rather
  than end in them.

The table below gives the top's overflow in the trials on release
1.3's netlist, from placement on, at seeds 1 to 3 (run record
``global_route``).

.. table:: Top global-route overflow in trials (tracks)

   ==================================== ======== ======== ========
   Change                               Seed 1   Seed 2   Seed 3
   ==================================== ======== ======== ========
   None (release 1.3 flow)              21       14       21
   Default rule on tree nets            3        2        4
   Ten more spine rows                  4        5        7
   Ten more rows and strap blockages    1        2        3
   All three                            0        1        0
   ==================================== ======== ======== ========

With the folded RTL, the spare groups and the new scan order the top
leaves 0 tracks in the release 2.0 run (16 on the same netlist before
these changes), and the partition 0. The margin is small: the tightest
area reaches 92% of what detailed routing can fill, and the router
needed four extra passes to clear the last edges. Figure 1 and Figure 2
show the spine's horizontal demand and its overflow edges before and
after, from the stage 4_cts databases routed again as in stage 5_1
(run record ``global_route``).

.. figure:: images/top_congestion_1_3.png
   :width: 760px

   Figure 1. Spine congestion of the release 1.3 top (21 tracks).

.. figure:: images/top_congestion_2_0.png
   :width: 760px

   Figure 2. Spine congestion of the release 2.0 top (0 tracks).

After the global route, setup and hold are repaired on the routes'
estimates and the routes are updated. Antennas are repaired with
``sg13g2_antennanp`` diodes at a 10% margin below the ratios, and
checked. The partition's abstract carries the antenna values of its
pins, so the top's check sees the nets that cross its edges.

8.2 Detailed route and repair
-----------------------------

The router runs on 8 threads. It can leave a wire that closes a ring
on its net, which a last pass treats. A ring that remains joins
nothing and fails no check of the flow. The routed database is then
extracted, and its remaining setup, hold and limit misses are
repaired in a scripted change (``eco.tcl``). Each round repairs on
extracted wires, routes the changed nets and extracts again, and a
round that loses is undone. The hold margin there is 0.04 ns in the
partition and 0.07 ns at the top (section 6.5).

The routed repair calls repair_design only where a limit is already
broken, and sign-off extracts the slow corner 12% above the nominal
rules, so a net at 91% of its limit in the flow failed there (the Q
of ``u_config.active[73]``, 305 fF against 300 fF). Each ECO
therefore starts with repair_design at the 15% margin on the
extracted wires, legalizes the new and resized cells with the others
locked, and routes the changed nets. The shift and capture ECOs
repeat both steps on their own SDCs, because the functional one never
times the paths between the two trees.

8.3 Fill
--------

Gaps in the rows are filled with ``sg13g2_fill_1`` to
``sg13g2_fill_8`` alone. The kit's decap cells break the M1.b rule
and are not used. The flow stops if the final layout has a router
marker, an antenna violation or a wiring fault.

8.4 Results
-----------

The flow's routed figures of each stage (``5_3_eco.rpt``,
``6_final.rpt`` and so on) are on extracted wires with the nominal
extraction rules at both corners, so they are estimates. Those of the
release run are in the README, section Targets and results.

9 Final views
=============

9.1 Files
---------

The final step writes the database, the DEF and the netlist before
extraction, which drops the router's patches, then the SPEF of the
nominal extraction. KLayout reads the DEF with the platform's LEF
files and layer map, replaces each cell's LEF view by its layout
(the platform's cell and SRAM GDS, and at the top the partition's
GDS) and writes the GDS. Pins are drawn on the pin datatype of their
layer with a text label, as the decks read them.

.. table:: Final files

   ===================================== =============================================
   File                                  Content
   ===================================== =============================================
   ``build/LEVEL/final/LEVEL.odb``       Final database
   ``build/LEVEL/final/LEVEL.def``       Final DEF, read by sign-off
   ``build/LEVEL/final/LEVEL.v``         Netlist without fill cells
   ``build/LEVEL/final/LEVEL.spef``      Nominal extraction
   ``build/LEVEL/final/LEVEL.gds``       Merged GDS, read by sign-off
   ``build/mtd_part/views/mtd_part.lef`` Abstract of the final partition
   ``build/mtd_part/views/*.lib``        Timing views, slow, typ and fast
   ===================================== =============================================

``make views`` adds the hand-off views of both levels, the top's
abstract and timing views among them, as the integration notes,
section 8, give.

9.2 Timing views
----------------

Each timing view is written in a run of its own with one corner
loaded, so it holds that corner's clock-to-output alone, from the
extracted final layout and the functional SDC without its driving
cell, which write_timing_model would otherwise count into every arc.
The partition's runs set ``no_port_drivers``, and the top's read a
copy of its constraints in which ``drive.sdc`` sets nothing. The
abstract of each level blocks every layer that the level uses over
its whole area, and keeps the supply pins and the signal pins with
their antenna values.

9.3 Sign-off timing
-------------------

The sign-off timing groups run on the final layouts, and their
figures for the release run are in the README, section Targets and
results. ``make flat-timing`` times the top and the four partitions
as one netlist. It fails on any driver that the extractions leave
unannotated but the spare cells' outputs, which have no net.

10 Checks
=========

The flow stops with a non-zero exit on any of the following.

* An SDC object that matches nothing, found in the log of read_sdc.
* An endpoint that check_setup finds unconstrained and that no timed
  path reaches, or an unclocked register pin. Endpoints reached only
  through a set_max_delay count as timed, and the pins of spare
  registers, whose clocks are tied (section 13.3), pass.
* A macro that is unplaced, not fixed, outside the core, off the site
  grid, turned against the plan or overlapping another.
* A supply pin without a net, or a supply net that fails the grid
  check.
* A pair of wide TopMetal2 shapes in the top's grid closer than the
  kit's TM2.bR spacing (section 4.3).
* A partition output of the top that reaches a port or any cell but a
  clamp of its own unit (section 3.3), or a top register whose clock
  leads to neither clock mux (section 5).
* A partition slice band without cells (section 3.4).
* A tied SRAM pin that loses its constant when the ties are shared, or
  a tie cell with more than 8 loads (section 2.6).
* An SRAM clock pin with no net up its branch that takes another load,
  or whose lead stays more than 20 ps short of 0.30 ns (section 6.1).
* A top scan flop left off the rebuilt chains, or a scan path that
  does not reach exactly one scan input (section 5.1).
* A global route with a gcell edge short of real tracks, or with any
  overflow, as the router's last pass reports it (section 8.1).
* A row point more than 400 um from every spare group, or spares over
  2% of the other standard cells (section 13.2).
* A final layout with a router marker, an antenna violation or a
  wiring fault, or a GDS cell without a layout.
* A run of the top's timing views whose constraints still set a
  driving cell.

After placement, ``scripts/check_floorplan.py`` reads the placed DEF
and the flow's settings and holds them to the plan: utilization at
52 +- 4%, no row or cell within 10 um of a macro, macro orientations,
pin sides, supply taps, the partitions' order and channels, the scan
chains traced from ``scan_in`` to ``scan_out`` (count, balance, every
scan flop but the spares stitched, no inverted hop, no chain ending on
a first synchronizer stage), the spare groups (section 13.4) and the
routing layers against the locked limits.
``make check-floorplan-bad`` runs it on a partition layout that
breaks the plan (``tests/cases/floorplan_bad``) and passes only if the
check fails there. The hand-off views are checked by ``make
check-views`` and ``make check-upf`` (integration notes, sections 9.3
and 5.3), and the drop maps by ``make ir-maps`` (section 4.4), each
with a bad case that must fail.

11 Open points
==============

* The base flow's own routed slacks use the nominal extraction rules
  at both corners, where sign-off scales them by 1.12 at the slow
  corner and 0.88 at the fast one.
* The top's global route is at 0 tracks at one placement seed. In the
  trials on release 1.3's netlist the same changes left 1 track at one
  seed of three (section 8.1), so a later netlist can stop at the gate.
* At placement seed 1 the gap-mouth cut lowered the partition's setup
  slack at the flow's report from +1.120 to +0.872 ns (run record
  ``part_route_overflow``). The worst path is the recovery check from
  ``rst_n`` to ``u_clutter_map.capture2[1]``, some 740 um from the
  gap. The routed partition after the cut holds 10 rings of wire.
* The top's trees do not balance against the partitions' insertion
  delay, so the partition registers clock about 1.6 ns after most top
  registers. Only the launch banks are moved later (section 6.1).
  Paths out of a partition lose that much setup.
* The hold margins of section 6.5 rest on one trial layout, timed on
  its final database rather than on each stage's own, and the
  percentile of each level was chosen on the cell counts of trials.
* The scan order is set behind the clock tree, before the ring delay
  and the status registers' tap exist. The status group therefore ends
  the ring's part of its chain by rule (section 5.1), and
  ``scan_order.rpt`` gives the arrivals behind the clock tree.
* The top's scan hop wire is above the 130,000 um asked (section 5.1).
* The ring delay of section 6.4 stops at 6 cells in the release 2.0
  run, where tapping the status registers ahead of more cells breaks
  the test modes' port skew cap on the estimate, so the shift repair
  pads the holding-to-shadow crossing with hold cells, and the top's
  placed instances exceed their share of the 100,000 asked.
* Since every clock gate's test enable is ``scan_en``, the partition
  reads ``test_mode`` nowhere, but the top still feeds the four
  partition ``test_mode`` pins through the 11 buffers of section 3.3.
* Top signals on TopMetal1 run east-west, against the kit's preferred
  direction, because the supply bars use that layer.
* The platform's SRAM Liberty, which sign-off reads, gives the data
  outputs a load limit of 6.4e-14 pF, and the flow repairs against the
  kit's 0.064 pF.
* The partition's VDD drop rose from 0.020% to 0.081% between the runs
  before and after the gap-mouth cut, which removed the rails under the
  two stripes beside the gap. The rise was not traced further.

12 Release 1.3 change
=====================

12.1 Change
-----------

Release 1.3 (commit ``dbcb0a0``) added the sticky-error clear of the
specification, section 3.7.1, to release 1.2's routed top by a
scripted engineering change, with every start cell left in place (run
record ``eco_sticky_clear``). From release 2.0 the clear is part of
the RTL and the layout is built from it, so the change has no stage of
its own in the flow. What it needed sets the mix of the spare cells
(section 13.1), and the review of the spare plan made it again from
spares alone (design review, section 2.12).

Each sticky register's own output entered its next-state logic
through one cell that fed nothing else, so the change moved that pin
to the output held low by the clear, and the restore joined at the D
pin through an AND-OR. The clear and the restore left the
configuration bank for the timing unit 1.6 mm east through a drive
buffer each, since from their logic gates they broke the slew limit
there (5.76 ns against 2.51 ns) in the first trial. The record's path
into its synchronizer took a delay cell, because in the test modes
both domains run on ``scan_clk`` and that path missed hold by
0.081 ns at the fast corner without it.

12.2 Cells and nets
-------------------

The change added the 17 cells below and removed none. The new
registers took the clock leaf and reset net of the synchronizer next
to them, each with fewer than 8 loads after the change.

.. table:: Cells added by the ECO, as placed

   ======================================= ======================== ========= =========
   Cell                                    Master                   x (um)    y (um)
   ======================================= ======================== ========= =========
   ``u_ring.snapshot_taken``               ``sg13g2_dfrbpq_1``      413.28    139.86
   ``eco_sticky_taken_hold``               ``sg13g2_a21oi_1``       408.48    139.86
   ``eco_sticky_taken_d``                  ``sg13g2_nor2b_1``       410.88    139.86
   ``eco_sticky_taken_delay``              ``sg13g2_dlygate4sd3_1`` 440.16    147.42
   ``u_config.u_taken_sync.sync_stage1``   ``sg13g2_dfrbpq_1``      440.16    154.98
   ``u_config.u_taken_sync.sync_stage2``   ``sg13g2_dfrbpq_1``      427.20    154.98
   ``u_config.report_wait``                ``sg13g2_dfrbp_1``       440.64    151.20
   ``eco_sticky_wait_d``                   ``sg13g2_a21o_1``        435.36    139.86
   ``eco_sticky_lost``                     ``sg13g2_nor3_1``        445.44    139.86
   ``eco_sticky_lost_drive``               ``sg13g2_buf_4``         438.72    139.86
   ``eco_sticky_clear_drive``              ``sg13g2_buf_4``         436.32    147.42
   ``eco_sticky_rate_error_mask``          ``sg13g2_nor2b_1``       2022.72   136.08
   ``eco_sticky_rate_error_restore``       ``sg13g2_a21o_1``        2032.32   143.64
   ``eco_sticky_beam_error_mask``          ``sg13g2_nor2b_1``       1933.92   151.20
   ``eco_sticky_beam_error_restore``       ``sg13g2_a21o_1``        1940.16   139.86
   ``eco_sticky_pulse_abort_mask``         ``sg13g2_nor2b_1``       2149.92   120.96
   ``eco_sticky_pulse_abort_restore``      ``sg13g2_a21o_1``        2152.32   120.96
   ======================================= ======================== ========= =========

The pins of 36 nets changed: 18 new nets and 18 start nets. The
router moved 14 more nets that the change never touched, so 50 nets
differed from the start.

13 Spare cells
==============

13.1 Mix
--------

Both levels hold groups of spare cells, so that a later change to the
logic can be made on the metal layers alone. Each group holds the mix
below. The registers, the delay cell, the drive buffers and the gates
follow what the sticky-error change of release 1.3 needed in one
place (section 12.2): at the configuration bank it added four
registers with reset within 33 um of each other, a hold delay of
0.081 ns on the record's path, two drive buffers for nets of 1.6 mm
and two complex gates. The rest is the usual stock of a logic change.
The change's AND-OR, NOR3 and NOR-with-inverted-input gates are made
from two cells of the mix each.

.. table:: Spare cells of one group

   ========== ======================== ===== ============ ===============================================
   Kind       Master                   Count Area (um2)   Use
   ========== ======================== ===== ============ ===============================================
   ``flop``   ``sg13g2_sdfrbp_1``      4     275.79       Register with reset, scan, Q and Q_N
   ``delay``  ``sg13g2_dlygate4sd3_1`` 1     16.33        Hold fix (0.26 ns at the fast corner)
   ``buf``    ``sg13g2_buf_4``         2     29.03        Drive of a long net
   ``mux2``   ``sg13g2_mux2_1``        1     18.14        2:1 select
   ``aoi21``  ``sg13g2_a21oi_1``       2     18.14        AND-OR-invert
   ``oai21``  ``sg13g2_o21ai_1``       2     18.14        OR-AND-invert
   ``nand2``  ``sg13g2_nand2_1``       4     29.03        2-input NAND
   ``nor2``   ``sg13g2_nor2_1``        4     29.03        2-input NOR
   ``inv``    ``sg13g2_inv_1``         4     21.77        Inverter
   ``tie_lo`` ``sg13g2_tielo``         9     65.32        Ties every input of the group low
   Group                               33    520.73
   ========== ======================== ===== ============ ===============================================

Every input of a spare is tied low through a tie cell of its own
group. A tie cell drives at most 8 inputs, the library's fanout
limit, and no tie takes inputs of two registers, so a register uses
a tie of its own. Each register is therefore held in reset, with its
clock at 0, and every output is left open. The buffer or an inverter
pair gives only about 0.06 ns at the fast corner, too little for the
hold miss of release 1.3's record, so the group holds a delay cell.

13.2 Reach and groups
---------------------

The reach is the longest wire that a metal-only change may add from a
spare to the cell that it serves. At the slow corner, with sign-off's
extraction 12% above the platform's wire capacitance (0.173 fF/um)
and four loads of 2.8 fF, an output must keep its slew within half the
library's limit of 2.507 ns, so that the change needs no buffer. The
estimates from the Liberty tables (input slew 0.33 ns, the wire's own
resistance left out) are listed below for the weakest outputs. The
reach is 400 um, which NOR2 and AOI21 keep. The rising output of
``sg13g2_o21ai_1`` keeps it to 365 um only, and the library has no
stronger OAI21, so a change that drives a net longer than 350 um from
an OAI21 puts a spare ``sg13g2_buf_4`` behind it. A ``buf_4`` drove
1.6 mm within the limit in release 1.3.

.. table:: Slew at the far end of a spare's wire, slow corner (estimate)

   ============ ============ ============ ============ ============
   Wire (um)    Load (fF)    NOR2 (ns)    AOI21 (ns)   OAI21 (ns)
   ============ ============ ============ ============ ============
   300          69.3         0.90         0.91         1.06
   350          79.0         1.02         1.03         1.20
   400          88.7         1.14         1.16         1.34
   ============ ============ ============ ============ ============

Every standard cell must lie within 400 um of the centre of a group,
measured along x and y. The step ``spares.tcl`` places the groups in
the floorplan stage, after the power grid and before global placement,
in the order below.

1. The rows are split into blocks of rows that share one span and
   follow each other. At the partition these are the south band, the
   datapath block, the column gap of row 2 and the two halves of the
   north band (section 2.2); at the top the whole spine is one block.
2. Each block that is wider than a group and mostly clear of the
   keep-outs takes the fewest grid cells whose centres reach every
   point of their cell (395 um, which leaves 5 um for the group's
   snap to rows), largest block first. A grid cell that earlier
   groups already reach is left out.
3. Row points that are still out of reach, such as those in the
   column gap, take the row point outside the keep-outs that reaches
   most of them. Groups that the others make redundant are dropped.
4. Each group is placed at the free place on the site grid nearest to
   its point, in three rows of at most 45 um, fixed (FIRM) and held
   with dont_touch, with its tie nets.
5. The reach is checked on row points 5 um apart. A point still more
   than 400 um from every group takes a group of its own, and the step
   stops if any is left.

The keep-outs are the column gap of row 2 and 40 um round its mouths
at the partition, since every wire between the north band and the
datapath block runs there. At the top they are the six rows under the
partitions, which hold the interface cells and the partition slice
bands (section 3.4), the clock trunk's row (section 6.1), and the VSS
strap columns, which placement keeps clear too (section 8.1). The
top's groups therefore stand in the rows under the trunk row, between
the strap columns, and the strap columns split the spine into more
groups than its length alone needs.

The groups of the release run are listed below, with the floorplan
check's figures on the placed layout. The area is counted against the
placed standard cells other than the spares, fill and decap out, and
the farthest cell is measured from its group's centre.

.. table:: Spare groups, release 2.0 run

   ========== ======= ======= ============ ================== ===============
   Level      Groups  Cells   Area (um2)   Share at placement Farthest cell
   ========== ======= ======= ============ ================== ===============
   mtd_part   10      330     5,207        0.99%              389.3 um
   mtd_top    15      495     7,811        1.71%              395.2 um
   ========== ======= ======= ============ ================== ===============

The step stops if the spares take more than 2% of the other standard
cells. The five instances of the chip hold 4 x 330 + 495 = 1,815
spare cells, counted apart from the placed instances. Figures 3 and 4
mark the groups (red) among the placed cells of the release run's
final layouts (``make picture``, ``flow/picture_spares.py``).

.. figure:: images/mtd_part_spares.png
   :width: 540px

   Figure 3. Spare groups of ``mtd_part``, release 2.0 run.

.. figure:: images/mtd_top_spares.png
   :width: 760px

   Figure 4. Spare groups of the top's spine, release 2.0 run, in four
   strips from west (top) to east (bottom).

13.3 Metal-only change
----------------------

A change that uses spares keeps every layer below Metal1 (Activ,
GatPoly, Cont and the wells) and the supply shapes. It may change
Metal1 to Metal5 and their vias in the partition, and Metal1 to
TopMetal1 with their vias at the top, where TopMetal2 holds the supply
grid. A spare is taken into use as follows.

* Each input that the change uses is cut from its tie net and joined
  to the new driver. The tie cell stays and keeps the inputs that
  remain tied.
* The output is joined to the loads that the change names.
* A spare register takes its clock from the nearest leaf net of its
  clock that has fewer than 8 loads, as the four registers of release
  1.3 took theirs, and its reset from the reset net of a register
  beside it. The change puts it on a chain of its clock group: its
  scan enable joins a ``scan_en`` net with a free load and its scan
  input is cut into a hop of that group, which keeps the chains within
  their balance.
* Each spare taken into use keeps its name, since sign-off's frozen
  check counts a renamed cell as one removed and one added. The change
  lists the net or register that each used spare makes (section 14.1).
  The cell report still counts a used spare as a spare.
* The changed nets lose their wires and are routed again on the lower
  metals, with every other net held (section 14.6).

The spare registers' clock pins are tied, so the timer counts them as
unclocked and their data pins as untimed. The flow's constraint check
(section 10) lets these pins pass by their name alone and counts them
in its log.

13.4 Flow and checks
--------------------

Names of spares begin with ``spare_`` (``spare_g07_nand2_0``,
``spare_g07_tie_lo_0``), group by group. The scan stitch leaves such
flops out, and so must every later step that collects scan flops (the
top's chain reorder and ring delay). The clock steps leave them out of
the mean clock arrival, and ``make cell-report``
counts every ``spare_*`` instance, its tie cells too, as a class of
its own. The groups are fixed and held, so placement, repair,
resizing, buffering, the tree builder and fill leave them as they
are. ``scripts/check_floorplan.py`` holds the placed layout to the
plan of the level's ``spares.tcl``: the group count that the step
reported, the mix of each group, every input on a tie of its own
group with at most 8 loads, every output open, every spare fixed, no
spare flop on a chain, the farthest standard cell within the reach,
and the area within 2%. ``make check-floorplan-bad`` runs the spare
checks alone on a layout that breaks each of them
(``tests/cases/spares_bad``) and passes only if they fail there.

14 Release 2.1 change
=====================

Release 2.1 makes the deferred load request of the specification
(section 3.7.2) on the release 2.0 top in metal alone. No cell is
added, removed, moved or resized. The new logic of ``u_ring`` is
mapped onto spares of one group, their inputs leave the ties for the
nets of the change, and only the nets whose pins changed are routed
again, on Metal1 to Metal3. The step is ``flow/mtd_top/ring_eco.tcl``,
which ``make eco-layout`` runs on a copy of release 2.0's routed
database (``build/mtd_top/final/mtd_top.odb``) after rebuilding it.
Both left the tree with release 3.0, whose RTL carries the change,
and are rebuilt from commit ``a5b9105`` (release notes, section 3).

14.1 Logic on the spares
------------------------

The patched RTL adds two registers and the terms below to ``u_ring``.
Each is written with the cells of the mix of section 13.1, from nets
that the start already holds: the enable of the holding clock gate
(``capture`` before the change, the accept term), ``~load_request``
from that gate's driver, ``ack_seen`` behind its hold delay, ``req``,
``~ring_en`` from the ring's own inverter, and a copy of the core reset
below Metal4.

.. table:: New terms of u_ring

   ================================= ==============================================================
   Net or register                   Function
   ================================= ==============================================================
   ``capture_blocked``               ``~((~req | ack_seen) & core_rst_n)``, the accept gate's idle input
   ``req_or_issue``                  ``req | deferred & ~ack_seen``, in place of ``req`` at req's hold term
   ``refuse``                        ``load_request & req & ~ack_seen & ~same_config``
                                     ``| (load_request | deferred & ~ring_en) & ~core_rst_n``
   ``refuse_reset_n``                ``~(load_request | deferred & ~ring_en)``, outcome bit 0's value
   ``deferred_next``                 ``ack_seen & (load_request | deferred)``
   ``same_config_next``              ``(capture | same_config) & ~ring_en``
   ``u_ring.deferred``               Register, ring clock, ring reset
   ``u_ring.same_config``            Register, ring clock, ring reset
   ================================= ==============================================================

The group nearest to ``u_ring.req`` that holds the whole need is found
by query. It is ``g02``, 72 um north of ``u_ring.req`` at the spine's
south rows, and the change uses 18 of its 33 cells. A used spare keeps
its name, because sign-off's frozen check knows a cell by its name and
counts a renamed cell as one removed and one added, so
``7_ring_spares.rpt`` pairs each spare with the net or register of the
patched netlist that it makes. Equivalence matches the two registers
to ``u_ring.deferred`` and ``u_ring.same_config`` of the resynthesized
RTL by their function. The table gives the mapping of the trial on
release 2.0's build (section 14.6).

.. table:: Spares taken into use

   ====================== ========================= ================== =================
   Spare                  Makes                     Master             Place (um)
   ====================== ========================= ================== =================
   ``spare_g02_flop_0``   ``u_ring.deferred``       ``sdfrbp_1``       1490.40, 149.31
   ``spare_g02_flop_1``   ``u_ring.same_config``    ``sdfrbp_1``       1510.56, 149.31
   ``spare_g02_inv_0``    ``ring_en_local``         ``inv_1``          1483.92, 160.65
   ``spare_g02_inv_1``    ``req_n``                 ``inv_1``          1485.36, 160.65
   ``spare_g02_inv_2``    ``ack_seen_n``            ``inv_1``          1486.80, 160.65
   ``spare_g02_oai21_0``  ``capture_blocked``       ``o21ai_1``        1501.68, 156.87
   ``spare_g02_oai21_1``  ``refuse``                ``o21ai_1``        1506.00, 156.87
   ``spare_g02_aoi21_0``  ``load_request``          ``a21oi_1``        1494.96, 156.87
   ``spare_g02_aoi21_1``  ``refuse_reset_n``        ``a21oi_1``        1499.28, 156.87
   ``spare_g02_nand2_0``  ``issue_n``               ``nand2_1``        1508.16, 156.87
   ``spare_g02_nand2_1``  ``req_or_issue``          ``nand2_1``        1510.08, 156.87
   ``spare_g02_nand2_2``  ``refuse_busy_n``         ``nand2_1``        1513.92, 156.87
   ``spare_g02_nand2_3``  ``request_or_deferred``   ``nand2_1``        1515.84, 156.87
   ``spare_g02_nor2_0``   ``ack_or_same_n``         ``nor2_1``         1517.76, 156.87
   ``spare_g02_nor2_1``   ``request_in_flight``     ``nor2_1``         1519.68, 156.87
   ``spare_g02_nor2_2``   ``same_config_kept_n``    ``nor2_1``         1480.32, 160.65
   ``spare_g02_nor2_3``   ``same_config_next``      ``nor2_1``         1482.24, 160.65
   ``spare_g02_mux2_0``   ``deferred_next``         ``mux2_1``         1491.36, 156.87
   ====================== ========================= ================== =================

The mux takes ``deferred_next`` with its ``A0`` left on the tie, and
the first a21oi inverts ``~load_request`` with ``A1`` and ``A2`` left
on the tie. ``ring_en`` itself arrives on a wire over Metal5, so a
spare inverter makes it again from the ring's own complement, and the
core reset is taken from the copy nearest to the group whose wire stays
below Metal4. One inverter, both buffers, the delay cell, the last two
registers and the ties stay spare.

14.2 Nets cut and joined
------------------------

Five pins of the start change their net: the accept gate's idle input
(``capture_blocked``), req's hold term (``req_or_issue``), the two
loads of the old refusal net (``refuse``), and outcome bit 0's value
term (``refuse_reset_n``). The old refusal cell and the old idle cell
keep driving, with no load. Each new join is measured from the nearest
pin that was on its net before, since the new wire leaves the net
there. The farthest is 92.9 um, from ``~load_request`` to the
``request_in_flight`` NOR, well inside the reach of 400 um, so no
OAI21 drives more than 350 um and no spare buffer is used. No net
exceeds 8 loads: ``ack_seen`` behind its delay cell reaches 8 and
``~ring_en`` 7. The step fails on a join beyond the reach or a net
over the limit, and lists every join in ``7_ring_nets.rpt``.

14.3 Clock, reset and scan
--------------------------

``req`` and the outcome bits are clocked from the ring's port leaves,
about 0.5 ns after the ring clock's own leaf. A first plan put the two
registers on the outcome's port leaf, and the estimate then missed
hold by 0.059 ns at the fast corner from the ring reset synchronizer
into ``same_config``. The registers therefore join the ring clock's own
leaf, ``clknet_leaf_0__2301_``, which clocks the ring reset
synchronizer and the holding gate and then holds 7 sinks. Paths from
them into the later port leaves lose that skew for hold instead:
``deferred`` launches at 0.84 ns and ``req`` captures at 1.33 ns at the
fast corner. The margin of that path rests on release 2.0's delay cell
``hold6603`` (0.24 ns) at req's D, and the paths into the outcome bits
pass release 2.0's three delay cells at their D pins. Their reset is the
ring reset net of outcome bit 1, and their scan enable the nearest
copy of ``scan_en`` with room for two loads.

Both registers join top chain 7 in the hop that enters the ring reset
synchronizer's first stage from ``u_ring.snapshot_taken``: the hop
becomes ``snapshot_taken``, ``deferred``, ``same_config``, the
synchronizer. The launch of that hop is on a port leaf and its capture
on the ring's own leaf, so its hold only gains, and the two new hops
share one leaf. Chain 7 grows from 712 to 714 registers and the chains
of the chip span 695 to 714, within 3% where 5% is allowed. The step
writes the changed top's ``scan_chains.rpt``, which the scan shift
check reads.

14.4 Timing plan
----------------

Before anything is routed, the plan run (``make eco-plan``) times the
edit in every mode at both corners, one corner a run as sign-off loads
it, on the start's own extraction scaled as sign-off scales it. The
new nets get the capacitance of their pin box at 0.2 fF/um. The table
gives the worst slack of the whole top and the worst through the new
nets (``deferred``, ``same_config``, ``refuse``, ``req_or_issue``,
``capture_blocked``, ``deferred_next``, ``same_config_next``) in the
trial on release 2.0's build. Setup of 0.000 ns in the test modes is
the head lockup latch's borrow of release 2.0 (section 5.1).

.. table:: Plan estimate of slack (ns)

   ======== ====== ============= ============= ============ ============
   Mode     Corner Setup, top    Setup, change Hold, top    Hold, change
   ======== ====== ============= ============= ============ ============
   func     slow   +3.233        +13.418       +0.285       +0.455
   func     fast   +4.194        +16.660       +0.032       +0.166
   standby  slow   +3.233        +13.418       +0.285       +0.455
   standby  fast   +4.194        +16.660       +0.032       +0.166
   shift    slow   0.000         +23.930       +0.285       +0.455
   shift    fast   +1.927        +26.569       +0.032       +0.166
   capture  slow   0.000         +23.930       +0.285       +0.455
   capture  fast   +1.927        +26.569       +0.032       +0.166
   ======== ====== ============= ============= ============ ============

The worst hold through the change is +0.166 ns at the fast corner,
against the top's +0.032 ns on the same extraction, so no path of the
change needs the group's delay cell, and it stays spare. The step
fails on a negative slack of the routed result (section 14.6).

14.5 Masks
----------

The change draws on Metal1, Via1, Metal2, Via2 and Metal3 alone. Every
layer of the cells (the wells, Activ, GatPoly, Cont and the cells' own
Metal1) stays, with fill, as does every shape on Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Via3 and Metal4 are
held as well as the required upper masks: the new nets are short and
lie in one group's rows, and no net that the change touches had wire
above Metal3 in the start. A release 2.1 part therefore needs five new
masks. The frozen check of sign-off holds the eight upper layers, and
the step fails on any shape changed above Metal3.

14.6 Route
----------

The route of a metal-only change must not move the wires of other
nets, which an incremental route does where a new pin is hard to
reach. The step therefore routes in this order.

1. The shapes of every net are recorded.
2. Every net that the change does not touch is held with dont_touch,
   and every net whose wire stays below Metal4 is kept on Metal1 to
   Metal3 (``keep_net_layers``, a hook of ``tools/``). Nets with wire
   above Metal3 whose pins lie within 40 um of the change give way
   last.
3. The touched nets lose their wires, global routing updates them, and
   the detailed router routes them, at most 8 iterations.
4. The step compares every net's shapes with the record, lists the
   changed and moved nets with their layers in ``7_ring_route.rpt``,
   and fails on a changed shape above Metal3, a router marker, an
   antenna violation or a wiring fault.
5. The dont_touch flags are given back, the database, DEF and netlist
   are written, and the GDS is streamed again. Fill is not touched.

The bound on ``nets_rerouted`` is derived from the plan and the
trials before the release run: the 38 nets whose pins change (19 of
the start and 19 new, the outputs of the 18 spares and ``deferred_n``)
and up to 8 held nets that the router may still
move on Metal1 to Metal3 to reach a pin of the group, the most that a
trial with held nets moved. The goal is therefore 46.

Three trials on release 2.0's build set the order above. Without held
nets the router moved 4 to 44 other nets, some on Metal4 and Metal5,
and a whole-net reroute of ``ring_en`` and the core reset's copy took
Metal5 shapes with it. With the layer range set in the detailed router
itself, every wire above Metal3 was dropped and 9,494 nets were routed
again. The step as it stands changes 38 nets and moves 5 (shadow bit
109, ring status bit 46 and three buffer nets), all on Metal1 to
Metal3, with 0 markers, antennas or wiring faults, and sign-off's
frozen check passes with 43 nets rerouted.

14.7 Results
------------

The release 2.1 run (``runs/release_2_1.rst``, commit a5b9105) rebuilt
release 2.0's databases byte for byte and made the change as in the
trial: 18 spares of ``g02``, 38 changed and 5 moved nets, all on
Metal1 to Metal3, 0 router markers, antennas and wiring faults.
Sign-off's frozen check passes its 16 items, the goals read 0 cells
added, removed, moved and resized and 43 nets rerouted against 46, and
equivalence with the patched RTL passes. The table sets the step's
routed timing, on its own extraction scaled as sign-off scales it,
against the plan and sign-off.

.. table:: Routed slack of the change (ns)

   ================= ============ ============ ============
   Figure            Plan         Step         Sign-off
   ================= ============ ============ ============
   func setup, slow  +3.233       +3.233       +3.267
   func hold, fast   +0.032       +0.032       +0.020
   shift setup, slow 0.000        0.000        0.000
   Hold through the  +0.166       +0.161       \-
   change, fast
   ================= ============ ============ ============

The step's extraction reads hold 0.012 ns above sign-off's at the
fast corner, the same offset as on release 2.0's start, so its margin
is judged against the start read the same way.

15 Release 3.0 top
==================

Release 3.0 lays the top out again with release 2.1's change in its
RTL (specification, section 3.7.2). The partition is release 2.0's
and rebuilds unchanged. The new layout removes most of the top's hold
repair at its clock cause, splits the scan order's clock groups along
the spine, and shows the global route's margin at three placement
seeds. The figures of the trials below come from the run record
``top_hold_cause``, on release 2.0's netlist, with sign-off's
extraction where the table says so.

15.1 Hold-repair cells of release 2.0
-------------------------------------

``make cell-report`` counts 2,061 hold-repair cells at the release 2.0
top (676 delay cells and 1,385 hold buffers, spares and the clock
tree's own delay cells left out), against 161 in each partition. The
table gives them by endpoint class and mode, with the clock arrivals
behind each class at the fast corner on sign-off's extraction of the
release 2.0 layout.

.. table:: Top hold-repair cells of release 2.0 by class

   ============================== ===== ===== ======= ===== ===========================================
   Endpoint class                 func  shift capture Total Clock cause (fast corner)
   ============================== ===== ===== ======= ===== ===========================================
   Holding to shadow crossing     0     669   164     833   Ring holding bank 1.331 ns, shadow bank
                                                            1.332 ns in shift: equal arrival against
                                                            the repair's 0.16 ns estimate margin
   Partition inputs               402   6     2       410   Partition ``clk`` pins 0.94 to 1.07 ns,
                                                            segment banks 1.17 to 1.40 ns, against
                                                            0.5 to 0.6 ns of hold in the views
   Shadow to active registers     269   6     1       276   Shadow 1.192 ns, active 1.221 ns
   Timing events to segment bus   165   4     1       170   Event registers on the free tree at
                                                            0.979 ns, bus bank 1.17 to 1.33 ns
   Output ports                   29    0     125     154   Capture's faster clock-to-output arc
   Sample inputs to ``u_input``   74    6     0       80    Input budget of 0 ns from the mean
   Ring ports and status          4     7     0       11    Ring tree against its ports
   Scan ports                     1     9     0       10    Port paths into the head latches
   Others                         112   5     0       117   Spread over 27 register pairs
   Total                          1,056 712   293     2,061
   ============================== ===== ===== ======= ===== ===========================================

The crossing is the largest class. In the test modes both trees carry
``scan_clk``, and the ring tree is shorter than the core's, so delay
cells after the ring mux move it later (section 6.4). The ring
status registers tap that chain through a buffer, and in release 2.0
the buffer stood at the status gate, so the chain cell at the tap
drove the wire to it. With the first tap the status registers moved
about 1 ns at the slow corner, the test-mode port skew estimate went
from 0.847 ns to 1.921 ns against its cap of 1.55 ns, and the chain
stopped at 6 cells. The ring then clocked with the shadow bank, and
every bit fell short of the repair's margin.

15.2 Clock-structure changes
----------------------------

Each change below acts on the clock arrival behind its class. None
changes the trunk, the tree builder's settings or a partition.

* The status tap's buffer stands beside the ring mux. Each chain cell
  then drives the next cell and that buffer, and the buffer drives the
  wire to the status gate. The chain reaches 11 cells, and in shift
  the holding bank clocks 0.168 ns after the shadow bank (1.616
  against 1.448 ns).
* The launch-bank delay of section 6.1 is judged at the hold margin
  of the repair after global routing (0.10 ns), not at the tree's own
  (0.05 ns), because that repair padded the cells that the lower
  margin left unseen. Up to 10 cells a bank are tried. The settings
  banks take 3 to 8 cells and the shadow bank one, which puts the
  shadow 0.056 ns after the active registers.
* The timing unit's event registers take the same delay ahead of the
  buffers of their 14 leaves, 1 to 4 cells each, which moves their
  mean arrival from 0.979 to 1.178 ns, against 1.242 ns at the bus
  bank. On the leaf nets themselves the delay cells drove their
  registers and lockup latches at 196 ps of slew at the typical
  corner, against the limit of 150 ps.

The table sets trial ``t8`` against release 2.0. The slack and port
skew are sign-off's ``slack`` and ``clocks`` checks on each layout.

.. table:: Hold-repair cells, instances and cost at the slow corner

   ====================================== ============ ============
   Figure                                 Release 2.0  Trial t8
   ====================================== ============ ============
   Hold-repair cells                      2,061        695
   Of which shift and capture             1,011        45
   Clock-tree delay cells                 35           72
   Top instances other than spares        19,631       18,393
   func setup, slow (ns)                  +3.267       +3.478
   Hold, fast, every mode (ns)            +0.020       +0.044
   shift setup, slow (ns)                 0.000        +0.005
   Port skew ``clk``, slow (ns)           0.325        0.381
   Port skew ``ring_clk``, slow (ns)      0.994        1.057
   Port skew ``scan_clk``, slow (ns)      0.632        1.079
   ====================================== ============ ============

The delay costs no setup that binds: the functional paths keep more
than 3 ns, and the shift paths are the scan inputs' paths into the
head latches. The port skew rises in ``ring_clk`` and ``scan_clk``,
because the longer ring chain moves the ring's mean arrival away from
its status registers. Both stay within the limits of 1.2 and 1.5 ns.
The partition inputs remain the largest class (322 cells in t8). The
bus banks take only 0 to 2 cells, since a later bus bank needs hold
cells on the paths from the timing unit, so the rest is padded.

15.3 Scan order
---------------

Release 2.0 walked each clock group whole (section 5.1). Cutting the
groups into segments along the spine did not help, because each
segment still swept its window on its own (160,040 um with 146
latches for windows of 400 um). The order of release 3.0 takes the
flops of a window by arrival slices instead, across groups, so that
only a hop into the next window or a slice that rises needs a latch.
The latch rules of section 5.2 are derived from the shift-mode hold
slack after global routing on the release 2.1 layout: hops whose
clocks arrive within 0.01 ns of each other kept 0.152 ns at least
against the shift repair's 0.07 ns. Two further rules keep hold cells
off the hops. A pair whose launch drives the capture's D through the
same net is walked the other way round, since the functional repair
pads that net and the hop with it, and a lent leaf arrives at least
0.10 ns before its launch flop. The table gives the order's trials on
release 2.0's netlist (run records ``scan_order_3_0``, on the release
2.1 build, and ``top_hold_cause`` with the clock changes of section
15.2).

.. table:: Top scan order, final layouts

   ==================================== =========== ========= ===============
   Order                                Hop wire    Latches   Delay cells on
                                        (um)                  hops
   ==================================== =========== ========= ===============
   Groups whole (release 2.0)           173,735     61        0
   Slices, release 2.0 clocks           126,269     34        2
   Slices, clocks of section 15.2,      128,468     39        1
   lent leaves 0.10 ns early (t10)
   ==================================== =========== ========= ===============

The delay cell left in t10 pads a hop from ``u_timing.cpi_previous_ok``
into ``u_config.status[42]``, whose clock the estimate put within
0.02 ns of the launch and the routes later. With no rise allowed
between groups, the order needed 181,382 um, so the 0.02 ns stays.

15.4 Global-route margin
------------------------

The spine's fullest gcells lie under its middle and east (x = 1,940 to
4,900 um, y = 180 to 260 um), where the segment and timing banks, the
partition input buffers, the merge FIFOs and the trunk meet. Their
vertical Metal2 capacity is 3 to 6 tracks a gcell, beside the VSS
strap via stacks, and the last overflows of the trials, one or two
tracks at one seed in three, all sat on such edges. Two causes were
found. The launch-delay links inherited the tree root's rule of double
spacing when the delay cells split the root net, so each took two
Metal2 tracks, and they now take the default rule. The reserve of 0.35
on Metal2 left no room for the rest, and 0.25 cleared all three seeds
on the folded netlist (run record ``top_hold_cause``), with detailed
routing at seed 1 ending with no marker. Placing the launch cells at
their trees' roots, or side by side along a row, only moved the
overflow from one seed to another, ten more spine rows taken from the
north margin left no room for the north TopMetal1 supply bar, and more
extra router passes ended where they did. ``make grt-seeds`` places
and routes the top at seeds 2 and 3 beside the release's seed 1 and
lists each seed's overflow and fullest area, and the release record
gives them.

15.5 Results
------------

The release 3.0 run (run record ``release_3_0``, commit 9024bd8) built
the top at seed 1. Its ring chain kept 11 cells, the crossing needs no
hold cell, and the top holds 1,155 hold-repair cells against 2,061 in
release 2.0, which misses half (1,030), because the folded netlist's
placement left 337 cells on the partition inputs and brought 125 on
the clamps' status paths into ``u_config.status``. Hold is +0.047 ns at
the fast corner and setup +3.525 ns at the slow corner, with port skew
0.322, 1.134 and 1.139 ns. The scan hop wire is 131,091 um with 35
latches and one delay cell on each of four hops, and the global route
leaves 0 tracks at seeds 1 to 3.

16 Fast grade
=============

The fast grade runs the same design at 102.0 MHz (9.803 ns) for a
radar with a range-cell rate of 1.5 MHz, with each 2048-word memory
split into two 1024-word macros (specification, section 8). Its
budgets were set first, by timing release 3.0's layout at the new
period, and its partition floorplan was drawn again for ten macros.
The top keeps the base's plan over the larger partition. The grade is
built beside the base with ``make GRADE=fast``, from its own design
descriptions, constraints, sign-off configurations and layout steps
(``flow/mtd_part_fast`` and ``flow/mtd_top_fast`` hold the steps that
differ from the base's), and the base's synthesized netlists stay
those of release 3.0.

16.1 Path budgets at 9.803 ns
-----------------------------

The fast grade's budgets were found by timing release 3.0's routed
layout against the fast grade's constraints (section 16.2). The layout
is the release run of commit 9024bd8, with sign-off's extraction of
both levels and the 2048-word SRAM that it holds. ``make budgets``
(``scripts/budgets.mk``, ``scripts/budget_paths.tcl`` and
``scripts/budget_classes.py``) times the partition alone at its own
port budgets and the top with its four partitions as one netlist, in
the functional and standby modes at the slow and fast corners and, for
the partition, in shift and capture too. The run of 2026-12-27, 09:10
UTC, wrote into build ``h1``, with the inputs given on the command line
(run record ``fast_budgets``). Every endpoint whose setup slack is
below 0.490 ns (5% of the period) is listed by the units that it
starts and ends in.

Four classes fall below the line, all inside the partition. Each is
listed below with its endpoints in one partition and in the chip.

.. table:: Path classes below 5% of the period, slow corner, functional mode

   ================================== ======== ========== ======================================= =====================================
   Class                              Worst    Endpoints  Cause                                   Fix
                                      (ns)     (part,
                                               chip)
   ================================== ======== ========== ======================================= =====================================
   Doppler MAC, ``mac_count`` and     -0.260   13, 52     9.3 ns in one cycle: the weight ROM,    RTL: the ROM code taken into a
   ``add_first`` into ``add_real``,                       decoded from ``mac_count[0]`` behind    register from the next count, the
   ``add_imag`` and the accumulator                       five fanout buffers (1.15 ns), a        two negations folded into the adder
   ring (``u_doppler``)                                   conditional negation and a 31-bit add   as inverted operands and carry-in,
                                                          in ripple form                          synthesis at 9.803 ns
   CFAR reciprocal multiply and       +0.189   5, 20      22 by 8-bit product (``recip`` into     Synthesis at 9.803 ns; a clock tree
   total sum (``u_cfar``)                                 ``product_low``) and the five-operand   that no longer clocks the launch
                                                          total (``flag_center_out`` into         0.2 ns after the capture
                                                          ``total_sum``) in one cycle
   Store read, ``A_DOUT`` into        +0.424   31, 124    Clock to ``A_DOUT`` of the 2048-word    The 1024-word banks (estimate below),
   ``u_store_port.read_data``                             macro, 9.52 ns with the derate          bank multiplexer beside the capture
                                                                                                  registers
   Map read, ``A_DOUT`` of            +0.471   4, 16      As the store read; ``u_map1`` and       As the store read
   ``u_map0`` to ``u_map3`` into                          ``u_map3`` keep +0.495 and +0.499 ns
   ``u_clutter_map`` capture
   ================================== ======== ========== ======================================= =====================================

The first class misses by 0.260 ns in the partition and in the chip
alike (total negative slack -1.722 ns over the 16 failing endpoints of
the chip). In both the doppler and the CFAR paths the tree clocks the
launch register about 0.2 ns after the capture register, which
synthesis and the tree of release 3.0 could afford at 11.347 ns.

The partition's reset recovery from ``rst_n`` into the clutter map's
capture registers keeps +0.530 ns at the partition's port budget, just
above the line, and +2.978 ns in the chip, where the power control's
release register drives it. It does not fail at 9.803 ns because the
port budget moves with the period: the top's share falls from 6.808 to
5.882 ns, so the path loses 0.565 ns rather than 1.498 ns. The layout
tool's own timing read this path 0.223 ns worse than sign-off in
release 3.0 (+0.872 against +1.095 ns), so the flow will see it at
about +0.31 ns and repair it. ``scan_en`` into the report buffer (+0.523 ns) also
stands within 0.04 ns of the line at the partition's budgets, and
keeps +1.499 ns in the chip.

In the chip every path that starts or ends in the top keeps at least
1.49 ns, and every other path of the partitions outside the four
classes keeps at least 1.25 ns. The top's classes nearest the line are listed
below.

.. table:: Top path classes nearest the line, slow corner, functional mode

   ================================================== ======== ==========================================
   Class                                              Worst    Limit
                                                      (ns)
   ================================================== ======== ==========================================
   ``scan_en`` into the partitions' scan flip-flops   +1.499   Asynchronous input, one core period
   ``rpt_ready`` into ``u_merge_output``              +2.307   Input budget 5.1 ns
   ``smp_*`` into ``u_input``                         +2.688   Input budget 5.1 ns
   ``u_ring.snapshot_taken`` into its synchronizer    +2.956   3.7 ns record cap
   Partition reset release, ``u_power`` to the        +2.978   Core period
   partitions' recovery pins
   Report outputs, crossings, other asynchronous      > 3.5    Output budget 4.5 ns, one core period
   inputs
   ================================================== ======== ==========================================

Hold does not move. The worst hold slack is +0.050 ns at the fast
corner and +0.090 ns at the slow corner, at both levels, as at
11.347 ns, into the store macro's write-mask pins. Shift and capture
are timed at 50 ns in both grades and keep release 3.0's figures: the
chip's worst setup is +0.124 ns (``scan_in[5]`` into
``scan_lockup_27``) at the slow corner.

The fast grade's SRAM reads from a 1024-word bank through the bank
multiplexer of ``mtd_sram``. The read path below is estimated from the
kit's 1024-word slow Liberty at the clock slew and load of release
3.0's store read (0.050 ns, 20 fF), with the 5% late derate. The
multiplexer is an ``sg13g2_mux2_1`` and the wire from the farther bank
is an allowance. All figures of the fast column are estimates, and so
is the base's slack with the macro clocked with its capture register,
which takes the 0.675 ns of release 3.0's earlier macro clock off the
timed slack.

.. table:: Store read path, slow corner (fast column estimated)

   ===================================================== ============== ===============
   Item                                                  2048 words     1024 words
   ===================================================== ============== ===============
   Clock to ``A_DOUT``, Liberty                          9.065 ns       7.345 ns
   Clock to ``A_DOUT``, derated                          9.518 ns       7.712 ns
   Bank multiplexer, derated                             \-             0.24 ns
   Wire from the farther bank                            0.001 ns       0.30 ns
   Clock pin to capture input                            9.52 ns        8.25 ns
   Slack, macro clocked 0.675 ns before the capture      +0.424 ns      +1.69 ns
   Slack, macro clocked with the capture                 -0.25 ns       +1.02 ns
   ===================================================== ============== ===============

The setup and hold tables of the address, data, mask and enable pins
are the same in both macros. In release 3.0 every setup path into an
SRAM pin keeps more than 3.5 ns at 9.803 ns, so the gate in front of
``A_MEN`` and the doubled loads on the address, data and mask nets
fit, and they only add delay to the hold paths into the macros.

The fixes are ranked below.

1. Synthesis of the partition at 9.803 ns. The release netlist was
   synthesized at 11.347 ns, and both the doppler and CFAR classes are
   adders and a multiplier that synthesis builds faster when the period
   asks for it.
2. RTL in ``mtd_doppler`` under ``MTD_GRADE_FAST``, where synthesis
   leaves the MAC short: the ROM code registered from the next value of
   ``mac_count``, which keeps every cycle count, and the negations
   taken into the adder's carry-in.
3. The clock tree: no later launch clock on the doppler and CFAR
   registers, worth 0.1 to 0.2 ns on each class.
4. Floorplan of the banks: each pair with its output edges toward the
   capture registers and the multiplexer beside them, so that the
   wire allowance of the estimate holds.

16.2 Constraints derived from the core period
---------------------------------------------

The fast grade's constraints are in ``constraints/fast/``, one file
for each of the base's, with the same clocks, modes and exceptions.
Every number that derives from the core period was derived again at
9.803 ns and is listed below. The scan clock, the ring clock, the
derates, the driving cell and the load are the base's, and the shift
and capture files differ from the base's in their banner alone.

.. table:: Constraints derived from the core period

   ============================================ ========== ============================================== ==========
   Constraint                                   Base       Derivation                                     Fast
   ============================================ ========== ============================================== ==========
   ``clk`` period                               11.347 ns  68 core cycles per range cell at 1.296 and     9.803 ns
                                                           1.5 MHz, rounded down
   ``clk`` setup uncertainty                    0.341 ns   3% of the period, rounded up                   0.295 ns
   ``clk`` hold uncertainty                     0.050 ns   Fixed                                          0.050 ns
   Partition port budgets, in and out (func)    6.808 ns   60% of the period to the top's side            5.882 ns
   Core and ring crossings, both ways           11.347 ns  One core period                                9.803 ns
   ``rst_n``, ``ring_rst_n``, ``pwr_mtd_ok``    11.347 ns  One core period                                9.803 ns
   ``scan_en``, ``scan_in`` outside shift       11.347 ns  One core period                                9.803 ns
   Status snapshot record into the core         4.5 ns     Half a period less 1.2 ns for the skew of      3.7 ns
                                                           the two trees
   ``smp_*``, ``rpt_ready`` input budget        5.1 ns     Fixed by the top's limits (45%, now 52%)       5.1 ns
   ``rpt_valid``, ``rpt_data`` output budget    4.5 ns     Fixed by the top's limits (40%, now 46%)       4.5 ns
   ============================================ ========== ============================================== ==========

The record of a taken status snapshot must reach its synchronizer less
than half a core period (4.90 ns) after the load request reaches its
own. With the record's path held to 3.7 ns, 1.2 ns is left to the
clock skew between the two ring leaves (``u_ring.req`` and
``u_ring.snapshot_taken``) plus that between the two core leaves of
the synchronizers (``u_config.u_req_sync`` and
``u_config.u_taken_sync``), as the base left 1.17 ns. The skew was
measured on release 3.0's routed top with sign-off's extraction, as
the early and late arrival of each clock pin, given below.

.. table:: Clock leaves of the snapshot handshake, release 3.0

   ===================================== ============== ==============
   Pair                                  Slow corner    Fast corner
   ===================================== ============== ==============
   Ring leaves, mean arrival apart       0.0002 ns      0.0002 ns
   Core leaves, mean arrival apart       0.0011 ns      0.0011 ns
   Ring leaves, late against early       0.390 ns       0.160 ns
   Core leaves, late against early       0.221 ns       0.107 ns
   Both pairs, late against early        0.611 ns       0.266 ns
   Record path                           0.386 ns       0.159 ns
   ===================================== ============== ==============

The late-against-early figure takes one leaf at its late arrival and
the other at its early one, with no credit for the tree they share,
so it bounds the skew of any layout whose two pairs each stay on one
leaf buffer. The 1.2 ns allowance is twice that bound at the slow
corner. A fast-grade layout that puts either pair on two leaves must
measure the pair again.

The sample and report budgets are the top's limits of the fast grade,
which keep the base's values, so the top keeps a smaller share of the
period: 4.41 ns between an ``smp_*`` pin and its register against
5.91 ns in the base. In release 3.0 the sample inputs keep +2.69 ns
and ``rpt_ready`` +2.31 ns at 9.803 ns.

16.3 Floorplan
--------------

In the fast grade each 2048-word SRAM of the partition is split into two
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros (784.48 x 336.46 um, every
signal pin on the south edge at R0), so the partition holds ten macros.
They stand in two columns, the west one flush with the core edge and
the east one 0.32 um inside it on the site grid, in five rows, with three bands of logic. Each map's two banks face each
other across a map band that holds their read multiplexer, the capture
registers and the unit that uses them, so no memory bus runs in the
column gap. The store's two banks stand side by side over the south
band, which holds its port, the Doppler lane and the CFAR. The stack
from south to north is listed below.

.. table:: Fast partition rows, south to north

   ============== ======================================================= ===========
   Row            Content                                                 Height (um)
   ============== ======================================================= ===========
   South band     Pins, input, control, report, store port, Doppler lane, 472.50
                  CFAR
   Row 1          ``u_store`` banks 0 and 1                               336.46
   Stack gap      None                                                    3.74
   Row 2          ``u_map0``, ``u_map1`` bank 0                           336.46
   Low map band   Clutter-map unit, read logic of ``u_map0`` and          132.26
                  ``u_map1``
   Row 3          ``u_map0``, ``u_map1`` bank 1                           336.46
   Stack gap      None                                                    3.74
   Row 4          ``u_map2``, ``u_map3`` bank 0                           336.46
   High map band  Read logic and capture registers of ``u_map2`` and      75.56
                  ``u_map3``
   Row 5          ``u_map2``, ``u_map3`` bank 1                           336.46
   Top margin     None                                                    3.74
   ============== ======================================================= ===========

The core is 1694.88 x 2373.84 um and the die 1709.92 x 2388.96 um
(aspect 1.40). The column gap between the macro columns is 125.60 um
wide and holds no rows beside the macro rows, so that its tracks are
left to the wires between bands.

The placed partition of the run in section 16.10 is shown below (its
``3_place.png``).

.. image:: images/fast/mtd_part_place.png
   :width: 420

16.4 Macros
-----------

Macros are given their place by the name of the bank instance inside
each memory wrapper (``u_map0.u_bank0`` and so on). The orientation sets
the band that the pins face, as listed below.

.. table:: Fast partition macros

   ==================== ============= ============ =========== ==============
   Instance             Column, row   Orientation  Pins face   Band
   ==================== ============= ============ =========== ==============
   ``u_store.u_bank0``  West, 1       R0           South       South band
   ``u_store.u_bank1``  East, 1       R0           South       South band
   ``u_map0.u_bank0``   West, 2       MX           North       Low map band
   ``u_map1.u_bank0``   East, 2       MX           North       Low map band
   ``u_map0.u_bank1``   West, 3       R0           South       Low map band
   ``u_map1.u_bank1``   East, 3       R0           South       Low map band
   ``u_map2.u_bank0``   West, 4       MX           North       High map band
   ``u_map3.u_bank0``   East, 4       MX           North       High map band
   ``u_map2.u_bank1``   West, 5       R0           South       High map band
   ``u_map3.u_bank1``   East, 5       R0           South       High map band
   ==================== ============= ============ =========== ==============

Each map band is an inclusive placement region that holds the cells the
band plan gives it: the named wrappers and units, and every cell that a
macro's data outputs reach through logic alone up to the first register
(the read multiplexer, which synthesis merges into the clutter-map
unit, and the capture registers). Without the regions global placement
spread 39,000 um2 of the CFAR over the map bands and the clutter-map
unit over all three bands, and the clock tree then joined sinks of
different bands in one leaf net across the gap. The placer keeps every
other cell out of a region, so the regions are removed after global
placement, where repair and the clock tree add their buffers. The scan
swap makes new flops, which the scan step puts back into their regions.

16.5 Column gap
---------------

Macros block Metal1 to Metal4 and Metal5 runs east-west over them, so
every net between bands runs north-south in the column gap, on Metal2
and Metal4. The floorplan step counts from the netlist, for each cut
between neighbouring bands, the nets that have pins on both sides of
it, with each cell in its planned band and the ports on the south edge.
The gap is sized for the busiest cut, with 15% added for the clock,
reset, scan and repair nets that join later:

   gap = nets x 1.15 x 0.48 um / (0.60 + 0.85) + 2 x 2 um

where 0.60 and 0.85 are the shares of the Metal2 and Metal4 tracks that
the global route keeps after its reserve. The 319 nets of the cut
between the map bands need 125.44 um, which snaps to 125.60 um. They
are the write data, mask and address registers of the clutter-map unit
(138 nets), the captured read data of ``u_map2`` and ``u_map3`` (128),
buffer nets of the write bus (37) and enables, selects, ties, clock and
scan enable.

The layout tool's script ``flow/mtd_part_fast/gap_nets.tcl`` counts the
same nets on a stage's database across the middle of each macro row,
by the place of every pin, and the free tracks of the gap there: the
Metal2 and Metal4 grid lines that no supply wire or via covers. The
gap has no rows, hence no rails and no via stacks, and no supply shape
closes a track in it. On the same count, a line through the south band
at a rail finds 22 tracks a layer closed under the two stripes over the
gap's span. The figures of the run in section 16.10 are given below.

.. table:: Gap nets and tracks

   ============ ============== ============ ============ =========== =========== ========
   Macro rows   Nets, planned  Nets, placed Nets, global Tracks      Tracks      Capacity
                                            route        Metal2      Metal4      after
                                                                                 reserve
   ============ ============== ============ ============ =========== =========== ========
   1 and 2      105            99           102          261         261         378
   3 and 4      319            328          328          261         261         378
   5            0              0            0            261         261         378
   ============ ============== ============ ============ =========== =========== ========

The die margins beside the macro columns (4.80 um west, 10.56 um east)
hold about ten tracks a layer. In a first trial the global route filled
them with nets from the west ends of the map bands, and 282 of its 315
tracks of overflow lay there, so Metal2 and Metal4 are closed in both margins from the
store row up, and every north-south net takes the gap.

16.6 Map bands
--------------

Each band rail under a TopMetal1 stripe carries a via stack that
closes Metal2 to Metal5 tracks, and in the map bands the gap nets turn
east and west at the mouth, into the pins at the inner ends of the
macros. The map bands therefore have no rows across the gap, a quarter
stripe pitch to either side of it and under every stripe that reaches
into that span, from x = 763.84 to 946.32 um.

The low map band's height is set by horizontal routing, not by area.
It carries the clutter-map unit, the write bus to four macros and the
turn of every gap net. The trials below were each taken from the
floorplan to global route by hand with the flow of section 16.10, on
the same netlist, in build folders ``h3/tN`` under
``/var/cache/gunwale-mtd`` (27 December 2026, 09:15 to 09:26 UTC). The
mouth cut is either none, the gap with the stripes that reach into it,
or the full cut above. From t11 on the derivation counts the cut rows,
as the flow now does, which gives a taller south band.

.. table:: Low map band trials

   ========= ============== ============ ====================== ==================
   Trial     Band (um)      Mouth cut    Global-route overflow  Slow setup at
                                                                global route (ns)
   ========= ============== ============ ====================== ==================
   t6        75.56          None         2,519                  +0.310
   t10       94.46          Gap          342                    +0.460
   t7        117.14         None         1                      +0.558
   t9        117.14         Gap          0                      +0.549
   t11       117.14         Gap          3                      +0.687
   t12       117.14         Full         1                      +0.328
   t_125     132.26         Full         0                      +0.486
   t_135     139.82         Full         2                      +0.475
   t8        147.38         None         5                      +0.917
   ========= ============== ============ ====================== ==================

From 117 um up the overflow stays within 5 tracks, always beside the
mouth at the top of the band, and moves with the placement more than
with the height. The floor of 125 um (132.26 um after snapping) is the
setting that routed without overflow in the flow as it stands, not a
measured optimum. The high map band keeps a floor of 70 um (75.56 um as
built).

16.7 Derivation
---------------

Utilization is standard-cell area, fill and decap excluded, over the
area of the placement rows, and the target is 52% as in the base. The
floorplan step derives the outline in the order below.

1. Expected area A = synthesized area x 1.06 + scan growth, as in the
   base (section 2.3).
2. Rows needed R = A / 0.52.
3. The core width is two macro widths plus the counted gap (section
   16.5), snapped to the site grid. The die width is rounded so that
   the die width plus the top's 20 um channel is a whole number of
   stripe pitches, each a whole number of sites.
4. The map bands take their floors (section 16.6). The low band is
   also never lower than the clutter-map unit and the low maps' read
   logic need at the target.
5. The south band takes the rest from
   R = W (S + L + H) - 10 (macro width + halo) halo - M (L + H),
   where W is the core width, S, L and H the band heights, 10 the macro
   edges that face a band and M the width of the mouth cut.

The values of the run in section 16.10 are listed below.

.. table:: Fast partition derivation

   ============================== ====================
   Quantity                       Value
   ============================== ====================
   Synthesized cell area          414,696 um2
   Scan growth (6,261 flops)      90,880 um2
   Expected area A                530,457 um2
   Rows needed R                  1,020,110 um2
   Gap nets, busiest cut          319
   Column gap                     125.60 um
   Core width W                   1694.88 um
   Stripe pitch                   101.76 um (17 stripes)
   Mouth cut M                    182.48 um
   L, H (floors, snapped)         128.52, 71.82 um
   S (snapped to rows)            472.50 um
   Row area as built              1,027,769 um2
   Expected utilization           51.6%
   ============================== ====================

The row positions are snapped to the row grid, which leaves 3.74 um
stack gaps and raises L and H to 132.26 and 75.56 um as built.

16.8 Power grid
---------------

The fast partition keeps the base grid (section 4.1) unchanged. The
1024-word macro has its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
upright on Metal4 like the 2048-word one, and ``VDD!`` only in the
38.8 um periphery band along the pin edge, so the Metal5 straps at a
pitch of 16 um reach every net of all ten macros in either orientation.
The grid check of the floorplan step passes on VDD and VSS.

.. table:: Fast partition grid

   ============ ============ ============ ============ ===================================
   Layer        Direction    Width (um)   Pitch (um)   Purpose
   ============ ============ ============ ============ ===================================
   Metal1       East-west    0.44         3.78         Cell rails
   Metal5       East-west    3.0          16.0         Straps across each SRAM
   TopMetal1    North-south  10.0         101.76       Stripes over the whole partition
   ============ ============ ============ ============ ===================================

The stripe pitch is (1709.92 + 20) / 17 = 101.76 um, which is 212
sites.

16.9 Pins
---------

Every signal pin has a fixed place in the grade's pin plan, which the
top's spine and every later layout and placement seed keep. The plan
(``flow/mtd_part_fast/pins.tcl``) holds one ``place_pin`` line for each
of the 187 ports, on Metal4 along the south edge, 0.2 x 0.72 um. It is
generated by ``flow/mtd_part_fast/pin_plan.tcl`` from the groups below,
which keep the base's order and stretches, with the ports of a group
in name and bit order, spread evenly over the stretch on the Metal4
tracks. The floorplan step reads the plan, stops if the plan was drawn
for another die width, and writes it anew only when run with
``FLOW_PIN_PLAN=write``.

.. table:: Fast partition pin groups

   ==================================== ============= ======= ======================
   Ports                                Stretch       Pins    First to last pin (um)
   ==================================== ============= ======= ======================
   ``cfg_*``                            0.04 to 0.20  42      71.52 to 338.88
   ``seg_*``                            0.22 to 0.46  62      379.68 to 783.36
   ``clk``, ``rst_n``, ``test_mode``    0.47 to 0.51  3       815.04 to 860.64
   ``rpt_*``, ``sts_*``                 0.53 to 0.80  61      910.08 to 1364.16
   ``scan_*``                           0.84 to 0.96  19      1441.92 to 1636.32
   ==================================== ============= ======= ======================

16.10 Results to global route
-----------------------------

The figures below come from ``make GRADE=fast grt-part`` in
``build/fast/mtd_part/layout`` (27 December 2026, started 09:32 UTC),
on the fast netlist and the fast functional SDC (9.803 ns, 0.295 ns
setup uncertainty). Setup is read at the slow corner, hold at the fast
one. Placement times ideal clocks, the later stages propagated ones.

.. table:: Fast partition to global route

   =============== =========== ============ =========== ============== ==========
   Stage           Utilization Setup (ns)   Setup TNS   Hold (ns)      Overflow
   =============== =========== ============ =========== ============== ==========
   Placement       54.9%       +0.330       0           n/a            n/a
   Clock tree      57.1%       +0.564       0           +0.080         n/a
   Global route    57.2%       +0.486       0           +0.051         0
   =============== =========== ============ =========== ============== ==========

The worst setup paths at global route are the recovery of ``rst_n`` at
the clutter-map write registers (+0.51 ns) and the read of
``u_map3.u_bank1`` into its capture register (+0.49 ns). The tightest
global-route area lies beside the mouth at the top of the low map band,
at 104% of what detailed routing can fill.

The same floorplan was also placed at placement seeds 2 and 3 (the
seed of the global placement changed by hand, build folders
``h3/seed2`` and ``h3/seed3`` under ``/var/cache/gunwale-mtd``, 27
December 2026, 09:31 UTC) and taken to global route. Both routed
without overflow, with a slow setup slack of +0.817 and +0.640 ns and
a fast hold slack of +0.065 ns.

The SRAM clock lead of the base (section 6.1) is kept where a net up
the clock branch lies within its reach. In this floorplan the tree's
nets that lead enough are often farther than 550 um from the map
macros, so those macros keep their leaf and their write banks move
instead, and a lead that falls short with no net further up within
reach is kept as it is and hold repair pads the rest (0.18 to 0.22 ns
of lead on three map macros in this run).

16.11 Top outline
-----------------

The top keeps the base's floorplan rules over the fast partition's
abstract: four partitions in a row above the south spine, 20 um
channels, the spine floor of 257.7 um and a north margin of 72 um. The
fast top's rows were the first to stop 12 um below the partitions,
where the base's then stopped 4 um below. The fast partition's pins
spread over its whole south edge (section 16.9), and with rows up to
4 um below them the global route overflowed by 4 Metal3 tracks at
placement seed 1, in the gcells where the pin wires turn under the
report and status pins of three partitions. With the rows 12 um lower
the same seed routed without overflow, with its fullest area at 82%.
Both grades now keep the 12 um (section 18.2).
A lower fill of the clamp bands under the partitions was tried first
and made it worse (1 and 10 tracks at seeds 1 and 2), because the
bands then reached further down into the spine. The outline of the
first full pass is listed below.

.. table:: Fast top outline, first full pass

   ====================== ======================= ======================
   Quantity               Fast                    Base (release 3.0)
   ====================== ======================= ======================
   Partition              1709.92 x 2388.96 um    1623.52 x 2222.64 um
   Channel                20.00 um                20.00 um
   Spine                  260.82 um               260.82 um
   Rows below partitions  12.0 um                 4.0 um
   North margin           75.60 um                75.60 um
   Die                    6939.84 x 2725.38 um    6594.24 x 2559.06 um
   Die area               18,913,702 um2          16,875,056 um2
   ====================== ======================= ======================

The partition step is 1729.92 um, 17 stripe pitches of 101.76 um, so
one strap pattern covers all four partitions. The 229 signal pins of
the top are placed from a committed plan (``flow/mtd_top_fast/pins.tcl``,
written by ``pin_plan.tcl`` from the first full pass's floorplan), and
the stage fails where the netlist's ports, the die or the top of the
spine's rows no longer match the plan. The supply taps follow the
outline and are listed in the integration guide, section 3.2.

16.12 First full pass
---------------------

Both fast levels were laid out from synthesis to GDS and views and
signed off whole in every mode, with every own check (run record
``fast_first_pass``). The partition is signed off. The top gives
SIGNOFF FAIL on two checks, the mutant bar and clock slew, with 29
checks passed, and its own checks miss three targets. The figures are
listed below against release 3.0.

.. table:: First full pass against release 3.0

   ==================================== ======================== ========================
   Figure                               Release 3.0              Fast grade
   ==================================== ======================== ========================
   Partition sign-off                   PASS, 28 checks          PASS, 30 checks
   Partition setup, slow / hold, fast   +1.095 / +0.050 ns       +0.282 / +0.035 ns
   Top sign-off                         OPEN, mutants            FAIL, mutants and clocks
   Top setup, functional, slow          +3.525 ns                +1.143 ns
   Top hold, fast, every mode           +0.047 ns                +0.042 ns
   Top port skew, clk / ring / scan     0.322 / 1.134 / 1.139 ns 0.490 / 1.084 / 0.867 ns
   Top clock slew                       66.4 ps                  169.9 ps (150 ps)
   Flat timing, setup / hold            +0.124 / +0.050 ns       0.000 / +0.035 ns
   Power, peak window                   40.297 mW                45.851 mW
   IR drop at 1.25 x peak, worst rail   0.29%                    0.36%
   Global route, top, seeds 1 to 3      0, 0, 0                  0, 0, 0
   Scan hop wire, top                   131,091 um               136,598 um
   Delay cells on hops, part / top      0 / 4                    13 / 177
   Placed instances without spares      99,807                   114,519
   Mutants, top, all / control          24 / 18                  23 / 18
   ==================================== ======================== ========================

The flat timing's setup of 0.000 ns is that of the shift and capture
modes, where a chain's head lockup latch borrows, as in releases 2.0
and 2.1. In the functional mode the chip keeps +0.592 ns, on the read
of ``u_map3.u_bank1`` into the clutter map's capture registers. The
clock slew misses on one net: the scan order hung seven lockup latches
of the top's chains on a ring-clock net one level below its root,
about 1 mm from its inverter, and no repair after the tree buffers a
clock net. The new mutant survivor is bit 23 of one map's read data
behind the bank multiplexer, which the locked top bench does not see
and the wrapper test catches. The partition places 3,454 more
instances than the base's, 904 of them from synthesis (the bank
multiplexers and selects) and the rest from repair, hold repair and
the clock tree at the shorter period, so the chip is 14,519 instances
over the requirements' 100,000.

16.13 RTL freeze and outlines
-----------------------------

The fast grade's RTL is frozen at commit ``a15b663``, where the bank
split went into ``rtl/mtd_sram.v``. The first full pass called for no
RTL change: the Doppler MAC that missed by 0.260 ns on release 3.0's
netlist (section 16.1) met timing once synthesized at 9.803 ns, the
reset recovery keeps +0.282 ns at sign-off, and the misses above are
matters of layout and test. Coverage at the freeze is 100% of lines
and 99.7% of branches at the partition, and 100% of lines and 99.5% of
branches at the top.

The outlines at the freeze, from the measured cell area, are listed
below. The partition's rows follow from the synthesized cell area of
the fast netlist by section 16.7, at the 52% target. The top's follow
from the partition's by section 16.11.

.. table:: Outlines at the fast grade's RTL freeze

   ============================== ========================= =========================
   Quantity                       Partition                 Top
   ============================== ========================= =========================
   Synthesized cell area          414,696 um2               338,288 um2
   Expected area, with scan       530,457 um2               441,234 um2
   Row area as built              1,027,769 um2             1,205,030 um2
   Utilization, expected          51.6%                     36.6%
   Utilization, placed / final    54.9% / 57.0%             \- / 43.4%
   Die                            1709.92 x 2388.96 um      6939.84 x 2725.38 um
   Die area                       4,084,930 um2             18,913,702 um2
   Aspect ratio                   1.40                      2.55
   Goal proposed for the limits   4,097,000 um2 at most     18,970,000 um2 at most
   ============================== ========================= =========================

The goals proposed leave 0.3% over each outline, as the base's locked
goals do. Until they join the locked limits, signoff/pending lists
them.

16.14 Open points
-----------------

* The top's mutant bar, its scan hop wire and the delay cells on hops
  at both levels are open, in signoff/pending with their figures. The
  clock slew of the first pass passes in the second (section 17.3).
* The chip places 114,519 instances other than spares, against
  100,000.
* The low map band's floor holds the global route at zero overflow at
  three placement seeds, but trials at other heights left up to 5
  tracks beside the mouth. A change of netlist or placement can bring
  such a residue back, and the stage then stops.
* The 3.7 ns snapshot cap relies on each pair of the handshake's
  registers sharing one clock leaf, which held in a trial layout of
  the top and which no check enforces (design review, section 2.15,
  AE6).

17 End-of-CPI report repair
===========================

The repair of the report merge (specification, sections 3.2, 3.5 and
4.4) changes the top's RTL in both grades and leaves the partition's
unchanged. Both tops are laid out again from their new netlists with
the steps of sections 15 and 16 and the changes below, and both
partitions rebuild as before (run record ``cpi_report_repair``).

17.1 New nets
-------------

Two nets run the length of the spine, about 6.5 mm: ``report_taken``
from the output register to the timing unit and ``skip_flag`` back.
Each starts and ends at a register, so each has a whole core cycle.
From segment stage k to merge stage k only ``cpi_end`` and
``cpi_lost`` cross, because the flags of the open CPI are kept in the
segment stage. Those nets pass the partition's ``clk`` pin between
its ``seg_*`` and ``rpt_data`` pin groups, which is the fullest gcell
of the fast top's global route, and four nets there overflowed it by
3 to 4 Metal3 tracks.

17.2 Fast top
-------------

Three steps of the fast top change.

* The pin plan is applied right after place_pins, ahead of the clock
  muxes and the test mode feed, which stand by their pins (section
  16.9). A netlist whose place_pins puts ``clk`` elsewhere then leaves
  no mux away from its pin.
* A launch delay cell ahead of an event leaf (section 6.2) also
  delays the port registers on that leaf, which the step before it
  balanced. A cell that takes a port register more than 0.40 ns after
  clk's mean comes out again, since three such cells had put an input
  register 0.695 ns after the mean at sign-off, against 0.5 ns. The
  rule holds in both grades.
* The ring status registers move down the ring delay chain (section
  6.4) until the global-route estimate of the ring's functional port
  skew is within 0.90 ns. The fast grade's estimate read 0.989 ns
  where sign-off read 1.256 ns against 1.2 ns. The base takes the same
  cap (section 18.2).

The fast top is built at placement seed 3. Its global route at seeds
1 to 3 on the present placement step is given in section 18.2.

17.3 Results
------------

The results of both tops are listed below against release 3.0 and the
fast grade's first pass, from runs ``rel31``, ``rel31t``, ``fast2``
and ``fast2t`` (run record ``cpi_report_repair``) and their own
checks. The fast top's second pass is built at seed 3, the others at
seed 1.

.. table:: Tops before and after the repair

   ====================================== ============= ============= ============= =============
   Quantity                               Base 3.0      Base 3.1      Fast, first   Fast, second
   ====================================== ============= ============= ============= =============
   Synthesized cells, top                 11,888        12,208        11,867        12,191
   Instances other than spares            99,807        100,332       114,519       not counted
   Hold-repair cells, top                 1,155         1,208         1,941         not counted
   Setup, func slow (ns)                  +3.525        +3.380        +1.143        +1.652
   Hold, fast (ns)                        +0.047        +0.049        +0.042        +0.056
   Port skew clk, ring_clk, scan_clk (ns) 0.322, 1.134, 0.331, 0.874, 0.490, 1.084, 0.363, 1.050,
                                          1.139         1.075         0.867         1.303
   Clock slew (ps)                        66.4          127.1         169.9         103.95
   Scan hop wire (um)                     131,091       131,112       136,598       136,637
   Delay cells on top hops                4             6             177           26
   Global route, seeds 1, 2, 3            0, 0, 0       0, 0, 1       0, 0, 0       2, 0, 0
   Power, peak window (mW)                40.297        40.679        45.85         46.08
   ====================================== ============= ============= ============= =============

The top's synthesis gives 320 more cells in the base (the owed count,
the lost counters and the segment stages' flags), which with the repair
cells took the chip 332 instances over the requirements' 100,000. At
seed 3 the base top's global route left one track of overflow (95%)
beside partition 1's pins, where seeds 1 and 2 routed without
overflow. Section 18 lays both tops out again and brings the chip
back under the limit.

18 Skipped-flag repair
======================

The repair of the skipped flag (specification, section 3.5) changes
two registers' logic in the top's timing unit in both grades, which
leaves the top's synthesis within one cell of release 3.1's. Both tops
are laid out again from the new netlists, with the placement step and
floorplan below, and both partitions rebuild as before (run record
``skip_flag_repair``).

18.1 Placement
--------------

Timing-driven global placement buffers and sizes the netlist in two
passes of its own, and on release 3.1's base top it kept 3,496 buffers
from them. repair_design then built ``scan_en`` and the core reset as
repeater chains along the spine, up to 17 levels deep with four to six
loads a buffer. The placer now keeps none of its repair buffers, and
the nets of more than 64 loads that reach no clock pin and no
partition get trees of their own before repair_design. The loads are
split by place into groups of eight, the library's fanout limit, with
a buffer at each group's centre, and the buffers are grouped again
until eight or fewer remain. The trees are listed below for the base
top.

.. table:: Trees by place, base top

   =========================== ====== ======= ======== =========================
   Net                         Loads  Levels  Buffers  Final, after repairs
   =========================== ====== ======= ======== =========================
   ``scan_en``                 5,757  4       824      563
   Core reset                  4,829  4       692      745 with both ring resets
   Ring resets (two nets)      484,   2, 2    69, 61
                               432
   =========================== ====== ======= ======== =========================

repair_design then buffers the long upper levels of the trees, and
setup repair after the tree rebuffers part of ``scan_en``, so the
``scan_en`` tree ends with 1,084 repeaters and the reset trees with
1,279 (``make cell-report``). With the same netlist and the earlier
placement step the top held 19,236 instances other than spares and
818 delay cells. It now holds 18,525 and 548, and its hold-repair cells
fall to 906 (452 buffers, 454 delay cells) from 1,208 in release 3.1.

18.2 Rows and the ring status tap
---------------------------------

With the placer's buffers dropped, the base top's global route
overflowed by 2 tracks at placement seed 1, in the gcell under
partition 1's segment input pins, where the pin wires turn. The rows
of both grades now stop 12 um below the partitions, as the fast
grade's did since its first pass (section 16.11). The base's spine keeps its
height of 260.82 um and holds 46 rows.

The ring status registers move down the ring delay chain (section
6.4) until the global-route estimate of the ring's functional port
skew is within 0.90 ns in both grades. On the new base layout the
former cap of 1.10 ns left them behind no delay cell with the estimate
at 1.092 ns, and sign-off read 1.300 ns against 1.2 ns.

``make grt-seeds`` gives the global route of both tops at placement
seeds 1 to 3 as below. The base is built at seed 1 and the fast grade
at seed 3.

.. table:: Global route at three placement seeds

   ======= ============================ ============================ ============================
   Top     Seed 1                       Seed 2                       Seed 3
   ======= ============================ ============================ ============================
   Base    0 tracks, 93%                1 track, 90%                 0 tracks, 89%
   Fast    0 tracks, 99%                1 track, 89%                 0 tracks, 93%
   ======= ============================ ============================ ============================

18.3 Scan order
---------------

A synchronizer's first stage may not be followed by a lockup latch
(section 5). When such a stage already leads its group's run in a
chain and the hop out of it needs a latch, the order step now moves
it, within its chain, to the place of least added wire where the hop
out of it needs none. One of the trial placements met this case with
the ring reset's first stage, where the step used to stop.

18.4 Results
------------

The results of both tops are listed below against release 3.1, from
the whole runs ``rel32`` and ``fast3`` (run record
``skip_flag_repair``), ``rel31``, ``rel31t``, ``fast2`` and ``fast2t``
(run record ``cpi_report_repair``) and their own checks. The base is
built at placement seed 1, the fast grade at seed 3.

.. table:: Tops of releases 3.1 and 3.2

   ====================================== ============= ============= ============= =============
   Quantity                               Base 3.1      Base 3.2      Fast 3.1      Fast 3.2
   ====================================== ============= ============= ============= =============
   Synthesized cells, top                 12,208        12,209        12,191        12,194
   Instances other than spares, top       19,260        18,525        not counted   19,720
   Hold-repair cells, top                 1,208         906           not counted   1,606
   Setup, func slow (ns)                  +3.380        +3.439        +1.652        +1.921
   Hold, fast (ns)                        +0.049        +0.021        +0.056        +0.056
   Port skew clk, ring_clk, scan_clk (ns) 0.331, 0.874, 0.319, 1.033, 0.363, 1.050, 0.367, 0.914,
                                          1.075         0.931         1.303         0.854
   Clock slew (ps)                        127.1         55.0          103.95        73.5
   Scan hop wire (um)                     131,112       141,210       136,637       127,384
   Delay cells on top hops                6             2             26            12
   Global route, seeds 1, 2, 3            0, 0, 1       0, 1, 0       2, 0, 0       0, 1, 0
   Power, peak window (mW)                40.679        40.913        46.08         46.40
   ====================================== ============= ============= ============= =============

The chip's placed instances other than spares come to 99,597 in the
base, under the requirements' 100,000. The fast top's timing views
miss the output hold budget of ``rpt_data`` on 46 arcs by up to
0.066 ns at the fast corner, where sign-off's slack check passes; this
and the other misses are listed in signoff/pending.
