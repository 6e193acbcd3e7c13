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
on Metal1 and up: the partition to Metal5, the top to TopMetal1. The
partition's supply pins are TopMetal1 stripes and the top's supply
grid is on TopMetal2.

The flow scripts are in ``flow/`` and run by the make targets below.
Each stage writes a database, a DEF and a netlist into the level's
``layout`` folder under ``build/``.

.. table:: Layout targets

   =================== ===============================================================
   Target              Stages
   =================== ===============================================================
   ``floorplan-part``  Outline, macros, rows, pins, scan flop swap, power grid
   ``gpl-part``        Global placement and scan stitching of the partition
   ``place-part``      Repair, detailed placement, picture and floorplan check
   ``abstract-part``   LEF abstract and slow, typical and fast timing views
   ``floorplan-top``   Die, partitions, clock gates, pins, scan swap, power grid
   ``place-top``       Placement, stitching, repair, picture and floorplan check
   =================== ===============================================================

Every figure in this document comes from the layout runs of this
revision (``make place-part``, then ``make place-top``) on the netlists
that synthesis wrote from its RTL. The derived values are printed by the
flow into ``floorplan.rpt`` and ``placed.rpt`` of each level's layout
folder. Timing at placement uses ideal clocks and estimated wires, so
all slacks here are estimates.

2 Partition floorplan
=====================

2.1 Outline
-----------

The partition is drawn at R0 with every signal pin on its south edge.
Its five SRAMs stand in two columns flush with the west and east core
edges, in three rows, with two bands of logic between them. The
stack from south to north is listed below.

.. table:: Partition rows, south to north

   ============ ================================================ ===============
   Row          Content                                          Height (um)
   ============ ================================================ ===============
   South band   Pins, input, report, control, CFAR tail          257.04
   Row 1        ``u_store`` beside the datapath block            626.70
   Row 2        ``u_map0``, ``u_map1``                           626.70
   North band   Clutter-map unit                                 68.82
   Row 3        ``u_map2``, ``u_map3``                           626.70
   ============ ================================================ ===============

The datapath block (Doppler lane and CFAR window) fills row 1 east of
``u_store`` and its halo, 815.92 um wide. A column gap of 41.12 um
between the map macros of rows 2 and 3 joins the north band to the
datapath block, and carries a soft placement blockage so that it stays
free for wires. The core is 1610.40 x 2207.52 um and the die
1623.52 x 2222.64 um (aspect 1.37).

2.2 Derivation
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
   wider datapath block at the target (it needs 381 um of the 816 um).
4. With both macro columns flush with the core edges and the map rows
   abutting ``u_store``, R = W (S + N + 3 H) - K, where W is the core
   width, H the macro height, S and N the band heights and
   K = (macro width + halo)(5 H + 6 halo) the keep-out.
5. N holds the clutter-map unit at the target (its row height plus
   both halos), and S takes the rest.

The values of the run are listed below.

.. table:: Partition derivation

   ============================== ================
   Quantity                       Value
   ============================== ================
   Synthesized cell area          421,554 um2
   Scan growth (5,285 flops)      76,713 um2
   Expected area A                523,560 um2
   Rows needed R                  1,006,846 um2
   Keep-out K                     2,537,172 um2
   S + N                          320.60 um
   Clutter-map area (grown)       38,360 um2
   N (snapped to rows)            68.82 um
   S (snapped to rows)            257.04 um
   Row area as built              1,007,050 um2
   ============================== ================

2.3 Macros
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

2.4 Pins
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

3 Top floorplan
===============

3.1 Outline
-----------

The four partitions stand in a row above the spine, 20 um apart, with
20 um side margins and a north margin of 113.40 um. Each partition's
step (its width plus the channel) is a whole number of its supply
stripe pitch, which keeps one strap pattern over all four (section
4.2).

Top cells are placed in the spine alone. Its rows start above a
58 um strip at the foot of the spine that holds the TopMetal1 supply
bars, and end 4 um below the partitions. The spine height is the
larger of 220 um and the rows that the top's expected area needs at
55% plus the margin, the bar strip and the halo. The top's cells
(402,029 um2 synthesized, 508,365 um2 expected) need 140 um of rows,
so the 220 um floor sets the spine at 223.02 um after snapping to
rows. The die is then 6594.24 x 2559.06 um.

.. table:: Top outline

   ====================== ================
   Quantity               Value
   ====================== ================
   Partition              1623.52 x 2222.64 um
   Channel                20.00 um
   Spine                  223.02 um
   North margin           113.40 um
   Die                    6594.24 x 2559.06 um
   Spine row area         945,818 um2
   ====================== ================

3.2 Pins and clock gates
------------------------

The clock, reset and sample pins are on the west edge and the report
pins on the east edge, both within the spine's height. The ring,
scan clock, scan enable, test mode and power-good pins are on the
south edge near the west corner, the top's own scan ports beside
them, and each partition's scan ports under that partition's own.
The stretches of the south edge under the supply taps are kept free
of pins.

Each clock gate ``u_gate0`` to ``u_gate3`` is fixed in the spine row
right under the ``clk`` pin of its partition before placement, so the
gated clock is a stub of a few microns.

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
a whole number of stripes near 100 um: (1623.52 + 20) / 16 =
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

4.4 IR drop
-----------

The budget is 0.8% per level (``ir_drop_pct`` in each level's limits
file). No drop has been computed yet, because the workload's power is
not yet available to the layout flow.

5 Scan
======

Each level has 8 chains, balanced to within 5% of their mean length.
The chain count is a setting of each level's scan step
(``FLOW_SCAN_CHAINS``), so it can follow the flop counts.

1. After the floorplan, each flop (``sg13g2_dfrbp*``) is made anew as
   its scan twin (``sg13g2_sdfrbp*``) with every connection carried
   over, and its scan enable is tied to ``scan_en``. This comes before
   the power grid.
2. After global placement, the flops are ordered along a serpentine
   over bands 8 rows high and cut into 8 chains of equal length. Each
   chain starts at ``scan_in[i]`` and reads ``Q`` of each flop into
   ``SCD`` of the next.
3. The RTL's constant on ``scan_out[i]`` is removed. In the partition
   the last flop drives the port through a buffer beside the pin. In
   the top it drives the port through an AND with ``test_mode``, so
   that the top's outputs stay 0 outside test mode as the partitions'
   do through their clamps.
4. A chain never ends on a synchronizer's first stage
   (``sync_stage1``, ``reset_stage1``): such a flop moves to the head
   of its chain.
5. repair_design builds the ``scan_en`` buffer tree against the
   library's fanout limit of 8.

The top's chains hold top flops alone. The partitions' chains use
``scan_in`` and ``scan_out`` bits 8 to 39 (the interface document,
section 7).

.. table:: Scan chains of the run

   ========== ======== ================
   Level      Flops    Chain length
   ========== ======== ================
   mtd_part   5,285    660 to 661
   mtd_top    5,664    708
   ========== ======== ================

6 Clock plan
============

``clk`` enters at the west end of the spine and passes the clock
multiplexer to the top's tree. Each partition's ``clk`` pin is driven
by its gate in the spine right below it, and each partition builds
its own tree from that pin. ``ring_clk`` stays in the spine.

The trees are not built yet: the clock step of both levels is empty,
and placement times both levels with ideal clocks. The partition's
timing views therefore carry no insertion delay, and the skew between
the top's tree and the partitions' trees is open until the trees are
built.

7 Placement
===========

Both levels run timing-driven global placement, repair_design (and
setup repair where a miss remains), detailed placement with
improvement, and a last repair_design on the final places. Timing is
at the slow corner (1.08 V, 125 C) with the SDC's 5% derates and
uncertainty. The goal for this stage is a worst setup slack no worse
than -0.57 ns (5% of the period) at both levels.

.. table:: Placed results of the run

   ========== ============ ============== ========== ========== ============ ============================
   Level      Cells area   Utilization    WNS (ns)   TNS (ns)   Worst hold   Layout folder
   ========== ============ ============== ========== ========== ============ ============================
   mtd_part   522,603 um2  51.9%          0.00       0.00       -0.68 ns     ``build/mtd_part/layout``
   mtd_top    508,418 um2  53.8%          0.00       0.00       0.20 ns      ``build/mtd_top/layout``
   ========== ============ ============== ========== ========== ============ ============================

The worst setup slack is +0.95 ns in the partition and +2.30 ns at
the top. On 4 threads the partition's floorplan took 0.9 s, its
placement 7.4 s and its three timing views 3.8 s, and the top's
floorplan 0.8 s and placement 9.1 s. The partition's hold misses are into the SRAMs with ideal
clocks and are left to repair after the tree. The layout pictures are
``3_place.png`` in each layout folder.

8 Checks
========

The flow stops with a non-zero exit on any of the following.

* An SDC object that matches nothing, found in the log of read_sdc.
* An endpoint that check_setup finds unconstrained and that no timed
  path reaches. Endpoints reached only through a set_max_delay count
  as timed.
* A macro that is unplaced, not fixed, outside the core, off the site
  grid, turned against the plan or overlapping another.
* A supply pin without a net, or a supply net that fails the grid
  check.

After placement, ``scripts/check_floorplan.py`` reads the placed DEF
and the flow's settings and holds them to the plan: utilization at
52 +- 4%, no row or cell within 10 um of a macro, macro orientations,
pin sides, supply taps, the partitions' order and channels, the scan
chains traced from ``scan_in`` to ``scan_out`` (count, balance, every
scan flop stitched, no inverted hop, no chain ending on a first
synchronizer stage) and the routing layers against the locked limits.
``make check-floorplan-bad`` runs it on a partition layout that
breaks the plan (``tests/cases/floorplan_bad``) and passes only if the
check fails there.

9 Open points
=============

* Clock trees, routing, IR drop and the final timing views are not
  done.
* The partition's timing views are written from the placed database
  with ideal clocks.
* Top signals on TopMetal1 run east-west, against the kit's preferred
  direction, because the supply bars use that layer.
