================================================================
gunwale-mtd integration
================================================================

1 Design
========

``mtd_top`` is delivered as one hard block of 6594.24 x 2559.06 um.
Its four partitions (``u_part0`` to ``u_part3``, west to east, each
1623.52 x 2222.64 um) stand in a row at y = 260.82 um, with their west
edges at x = 20.16, 1663.68, 3307.20 and 4950.72 um, above an
always-on spine, 260.82 um high, along the south edge. The north
margin is 75.60 um. Signal pins stand on the west,
east and south edges, and the supplies enter through 16 TopMetal2 taps
on the north and south edges. The spine is supplied by VDD_AO and the
partitions by VDD_MTD, which the board switches off in standby. Both
supplies share VSS.

Pin and tap positions in this document are read from the final DEF of
the top (``build/mtd_top/final/mtd_top.def``) of the release 2.0 run, from
which ``make views`` writes the LEF abstract.
Coordinates are in um from the south-west corner of the die. Budgets
are those of the top's constraints, which the sign-off configuration
holds to its locked port limits.

2 Pins
======

2.1 Conventions
---------------

Pins on the west and east edges are Metal3 rectangles of 0.72 x 0.20
um, and pins on the south edge are Metal4 rectangles of 0.20 x 0.72
um, each touching the die edge. A position is the pin centre along its
edge, y for the west and east edges and x for the south edge. For a
bus it is the span over all its bits, which the pin placer interleaves
with the other buses of the group.

An input budget is the latest arrival of the input after the active
clock edge (the maximum input delay), and an output budget is the time
that the receiver outside takes before the next edge (the maximum
output delay). For a clock the budget column gives its period. Every
minimum delay is 0 ns. The delays are referred to the mean arrival of
the clock at the block's registers, so the chip's clock tree must
deliver ``clk`` and ``ring_clk`` to the pins early by the block's
insertion delay, which the timing views give (section 9.3).

2.2 West edge
-------------

The core clock, the core reset and the sample inputs stand on the west
edge, between y = 123.90 and 248.64 um, within the spine.

.. table:: West edge pins

   ================= ===== ===== ============ ============== ================== =======
   Port              Dir   Width Clock        Budget         Position (um)      Layer
   ================= ===== ===== ============ ============== ================== =======
   ``clk``           in    1     own          11.347 ns      128.94             Metal3
   ``rst_n``         in    1     none         asynchronous   149.10             Metal3
   ``smp_pulse``     in    1     ``clk``      in 5.1 ns      144.06             Metal3
   ``smp_lo_valid``  in    1     ``clk``      in 5.1 ns      166.74             Metal3
   ``smp_hi_valid``  in    1     ``clk``      in 5.1 ns      169.26             Metal3
   ``smp_azimuth``   in    12    ``clk``      in 5.1 ns      183.12 to 214.62   Metal3
   ``smp_hi_q``      in    16    ``clk``      in 5.1 ns      123.90 to 247.38   Metal3
   ``smp_hi_i``      in    16    ``clk``      in 5.1 ns      140.28 to 246.12   Metal3
   ``smp_lo_q``      in    16    ``clk``      in 5.1 ns      125.16 to 239.82   Metal3
   ``smp_lo_i``      in    16    ``clk``      in 5.1 ns      133.98 to 248.64   Metal3
   ================= ===== ===== ============ ============== ================== =======

2.3 East edge
-------------

The report port stands on the east edge, between y = 88.62 and 173.04
um.

.. table:: East edge pins

   ================= ===== ===== ============ ============== ================== =======
   Port              Dir   Width Clock        Budget         Position (um)      Layer
   ================= ===== ===== ============ ============== ================== =======
   ``rpt_data``      out   48    ``clk``      out 4.5 ns     88.62 to 173.04    Metal3
   ``rpt_valid``     out   1     ``clk``      out 4.5 ns     142.80             Metal3
   ``rpt_ready``     in    1     ``clk``      in 5.1 ns      139.02             Metal3
   ================= ===== ===== ============ ============== ================== =======

2.4 South edge
--------------

The ring, test and power-good pins stand in a group near the west
corner, and the top's own scan ports follow. Partition k uses scan bits
8+9k to 16+9k (the interface specification, section 7), and most of
them lie under partition k, nine bits in each partition's pin group.
Stretches of 30 um centred on each
supply tap are kept free of pins. In ``shift`` and ``capture`` every
port is timed to ``scan_clk`` with budgets of 20 ns in and out, so the
table gives the functional budget.

.. table:: South edge pins

   =================== === ===== ============ ============== ====================================== =======
   Port                Dir Width Clock        Budget         Position (um)                          Layer
   =================== === ===== ============ ============== ====================================== =======
   ``test_mode``       in  1     none         static         382.08                                 Metal4
   ``scan_en``         in  1     ``scan_clk`` held           383.52                                 Metal4
   ``scan_clk``        in  1     own          50 ns          384.96                                 Metal4
   ``ring_rst_n``      in  1     none         asynchronous   386.40                                 Metal4
   ``ring_out``        out 1     ``ring_clk`` out 20 ns      387.84                                 Metal4
   ``ring_load``       in  1     ``ring_clk`` in 20 ns       389.28                                 Metal4
   ``ring_in``         in  1     ``ring_clk`` in 20 ns       390.72                                 Metal4
   ``ring_en``         in  1     ``ring_clk`` in 20 ns       392.16                                 Metal4
   ``ring_clk``        in  1     own          40 ns          393.60                                 Metal4
   ``pwr_mtd_ok``      in  1     none         asynchronous   395.04                                 Metal4
   ``scan_in[7:0]``    in  8     ``scan_clk`` held           429.60 to 762.24                       Metal4
   ``scan_out[7:0]``   out 8     ``scan_clk`` 0 outside test 780.96 to 791.04                       Metal4
   ``scan_in[16:8]``   in  9     ``scan_clk`` held           1410.24 to 1564.32                     Metal4
   ``scan_out[16:8]``  out 9     ``scan_clk`` 0 outside test 1392.96 to 1405.92                     Metal4
   ``scan_in[25:17]``  in  9     ``scan_clk`` held           3040.32 to 3149.76                     Metal4
   ``scan_out[25:17]`` out 9     ``scan_clk`` 0 outside test 3020.16 to 3060.48                     Metal4
   ``scan_in[34:26]``  in  9     ``scan_clk`` held           4684.80 to 4729.44                     Metal4
   ``scan_out[34:26]`` out 9     ``scan_clk`` 0 outside test 4671.84 to 4692.00                     Metal4
   ``scan_in[43:35]``  in  9     ``scan_clk`` held           6303.36 to 6339.36                     Metal4
   ``scan_out[43:35]`` out 9     ``scan_clk`` 0 outside test 6313.44 to 6329.28                     Metal4
   =================== === ===== ============ ============== ====================================== =======

A port marked held must not change outside scan test. Inside the block
it is timed as an asynchronous input.

2.5 North edge
--------------

The north edge carries no signal pins, only the north supply taps of
section 3.2.

3 Supplies
==========

3.1 Nets
--------

The block has the three supply nets listed below. Both supplies are
nominally 1.2 V, and the timing corners are 1.08 V at 125 C, 1.20 V at
25 C and 1.32 V at -40 C.

.. table:: Supply nets

   ========== ======== ============ ============================================
   Net        Nominal  Domain       Supplies
   ========== ======== ============ ============================================
   VDD_AO     1.2 V    PD_AO        Every standard cell of the spine
   VDD_MTD    1.2 V    PD_MTD       The four partitions and their 20 SRAMs
   VSS        0 V      both         Every cell and macro
   ========== ======== ============ ============================================

The grid behind the taps is given in the physical design document,
section 4.2.

3.2 Taps
--------

Each tap is the end of one TopMetal2 strap widened to 20 um and drawn
from the die edge 21.34 um into the block (10 um past the core edge).
Every tap is a pin of its net, and all 16 must be connected. The taps
are listed below, west to east, with the width of the strap that each
one ends. South taps span y = 0 to 21.34 um and north taps y = 2537.72
to 2559.06 um.

.. table:: Supply taps

   ==== ========== ====== ============= ============ ========== =============
   Tap  Net        Edge   Centre x (um) Layer        Width (um) Strap (um)
   ==== ========== ====== ============= ============ ========== =============
   S1   VDD_MTD    south  1072.16       TopMetal2    20.0       10.0
   S2   VSS        south  1123.52       TopMetal2    20.0       10.0
   S3   VDD_AO     south  1662.80       TopMetal2    20.0       5.0
   S4   VSS        south  3280.64       TopMetal2    20.0       10.0
   S5   VDD_MTD    south  3332.00       TopMetal2    20.0       10.0
   S6   VDD_AO     south  4949.84       TopMetal2    20.0       5.0
   S7   VDD_MTD    south  5489.12       TopMetal2    20.0       10.0
   S8   VSS        south  5540.48       TopMetal2    20.0       10.0
   N1   VDD_MTD    north  1072.16       TopMetal2    20.0       10.0
   N2   VSS        north  1123.52       TopMetal2    20.0       10.0
   N3   VDD_AO     north  1662.80       TopMetal2    20.0       5.0
   N4   VSS        north  3280.64       TopMetal2    20.0       10.0
   N5   VDD_MTD    north  3332.00       TopMetal2    20.0       10.0
   N6   VDD_AO     north  4949.84       TopMetal2    20.0       5.0
   N7   VDD_MTD    north  5489.12       TopMetal2    20.0       10.0
   N8   VSS        north  5540.48       TopMetal2    20.0       10.0
   ==== ========== ====== ============= ============ ========== =============

The fast grade's die is 6939.84 x 2725.38 um, so its taps stand at the
places listed below, with the same layer, widths and straps. South
taps span y = 0 to 21.34 um and north taps y = 2704.04 to 2725.38 um.
The places come from the floorplan of the fast top (physical design,
section 16).

.. table:: Fast grade supply taps

   ==== ========== ====== ============= ============ ========== =============
   Tap  Net        Edge   Centre x (um) Layer        Width (um) Strap (um)
   ==== ========== ====== ============= ============ ========== =============
   S1   VSS        south  1113.44       TopMetal2    20.0       10.0
   S2   VDD_MTD    south  1164.32       TopMetal2    20.0       10.0
   S3   VDD_AO     south  1749.44       TopMetal2    20.0       5.0
   S4   VSS        south  3453.92       TopMetal2    20.0       10.0
   S5   VDD_MTD    south  3504.80       TopMetal2    20.0       10.0
   S6   VDD_AO     south  5209.28       TopMetal2    20.0       5.0
   S7   VDD_MTD    south  5743.52       TopMetal2    20.0       10.0
   S8   VSS        south  5794.40       TopMetal2    20.0       10.0
   N1   VSS        north  1113.44       TopMetal2    20.0       10.0
   N2   VDD_MTD    north  1164.32       TopMetal2    20.0       10.0
   N3   VDD_AO     north  1749.44       TopMetal2    20.0       5.0
   N4   VSS        north  3453.92       TopMetal2    20.0       10.0
   N5   VDD_MTD    north  3504.80       TopMetal2    20.0       10.0
   N6   VDD_AO     north  5209.28       TopMetal2    20.0       5.0
   N7   VDD_MTD    north  5743.52       TopMetal2    20.0       10.0
   N8   VSS        north  5794.40       TopMetal2    20.0       10.0
   ==== ========== ====== ============= ============ ========== =============

3.3 Drop
--------

The sign-off drop analysis feeds each net at the centres of its taps,
on TopMetal2 at y = 10.67 um (south) and 2548.39 um (north). The
static drop of each level is held to 0.8%, and the sum of both levels
in series to 2% at 1.25 times the peak load. The figures of the last
runs, which are estimates, are given in the physical design document,
section 4.4. The analysis gives drops, not the current of each tap.

4 Power domains and UPF
=======================

4.1 Domains
-----------

The power intent is in ``upf/mtd_top.upf`` (UPF 2.1). It defines the
two domains below.

.. table:: Power domains

   ========= ============================================ ======== ======
   Domain    Elements                                     Power    Ground
   ========= ============================================ ======== ======
   PD_AO     ``mtd_top`` and every other instance         VDD_AO   VSS
   PD_MTD    ``u_part0``, ``u_part1``, ``u_part2``,       VDD_MTD  VSS
             ``u_part3``
   ========= ============================================ ======== ======

VDD_MTD is switched on the board, so the design holds no power switch.
Both domains run at the same voltage and need no level shifters. No
state is retained, because a partition clears its maps and delay line
after every power-up.

4.2 Power states
----------------

The legal states of the supplies are listed below.

.. table:: Power states

   ========= ======== ========= ===== ==========================================
   State     VDD_AO   VDD_MTD   VSS   Use
   ========= ======== ========= ===== ==========================================
   run       1.2 V    1.2 V     0 V   ``func``, ``shift`` and ``capture``
   standby   1.2 V    off       0 V   ``standby``
   ========= ======== ========= ===== ==========================================

4.3 Isolation
-------------

Every partition output is isolated in PD_AO by a clamp that the RTL
places itself (section 5). The UPF names these clamps through the two
strategies below instead of asking for inserted cells.

.. table:: Isolation strategies

   ================ ========================================== ===== ================= =============================
   Strategy         Applies to                                 Clamp Cell              Signal, sense
   ================ ========================================== ===== ================= =============================
   ``iso_mtd_low``  Every PD_MTD output but ``sts_idle``       0     ``sg13g2_and2_1`` ``u_power/clamp_close``, high
   ``iso_mtd_high`` ``sts_idle`` of ``u_part0`` to ``u_part3`` 1     ``sg13g2_or2_1``  ``u_power/clamp_close``, high
   ================ ========================================== ===== ================= =============================

Both strategies take their supply from PD_AO and stand in the parent
(``mtd_top``). The isolation signal is the output ``clamp_close`` of
the power control (``u_power``). Outside ``test_mode`` it is 1 while
the power control is in ``off`` or ``settle`` and whenever
``pwr_mtd_ok`` is 0, and in ``test_mode`` it is 0. It is formed from
``pwr_mtd_ok``, ``test_mode`` and the state register by gates alone,
so a fall of the pin closes the clamps with no clock. Partition inputs
need no isolation, because they are driven from PD_AO and are forced
to 0 while the domain is off (``mtd_isolation_force``).

5 Clamps
========

5.1 Structure
-------------

One ``mtd_clamp`` stands behind each partition (``u_clamp0`` to
``u_clamp3``). It instantiates a kit gate for every output bit of its
partition. The AND gates take ``clamp_open``, the inverse of
``clamp_close``, on their B pin, and the OR gate takes
``clamp_close``. Synthesis keeps these gates as written, so the clamp
list of the netlist is fixed by the RTL. The clamped ``scan_out`` bits
then pass an AND with ``test_mode`` before they reach the block's
scan outputs.

The floorplan step fixes every clamp in the four spine rows right
under its partition (y = 238.14 to 249.48 um), as close to its pin as
the rows allow, and
holds the clamp and the net from the pin with dont_touch, so that no
repair cell stands on the undriven net in standby. The three
isolation registers behind the clamps are placed in the partition's
slice band of the spine (the physical design document, section 3.4).
In the final layout of section 1 the clamps stand under the output
pins of their partition, from x = 879.36 um under partition 0 to
6333.12 um under partition 3.

5.2 Clamp list
--------------

Each partition has the 69 clamps below. Cell names are those of the
netlists, inside ``u_clampK`` for partition K.

.. table:: Clamps of one partition

   ================ ===== ================= ===== ========================
   Partition output Width Cell              Clamp Instance
   ================ ===== ================= ===== ========================
   ``rpt_valid``    1     ``sg13g2_and2_1`` 0     ``u_clamp_valid``
   ``rpt_data``     48    ``sg13g2_and2_1`` 0     ``u_clamp_data[47:0]``
   ``sts_ready``    1     ``sg13g2_and2_1`` 0     ``u_clamp_ready``
   ``sts_learning`` 1     ``sg13g2_and2_1`` 0     ``u_clamp_learning``
   ``sts_dropped``  8     ``sg13g2_and2_1`` 0     ``u_clamp_dropped[7:0]``
   ``scan_out``     9     ``sg13g2_and2_1`` 0     ``u_clamp_scan[8:0]``
   ``sts_idle``     1     ``sg13g2_or2_1``  1     ``u_clamp_idle``
   ================ ===== ================= ===== ========================

The final netlist of the layout run of section 1 holds 276 clamps, 68
``sg13g2_and2_1`` and one ``sg13g2_or2_1`` in each ``u_clampK``,
which covers every partition output. These counts were read from that
netlist for this document.

5.3 Check
---------

``make check-upf``, which ``make views`` runs, reads the hand-off
netlist of the top, the partition's ports and the UPF with
``scripts/check_clamps.py``. It fails unless every load of each
partition output bit is a clamp of its own unit and no output reaches
a port, each clamp's value and cell match its UPF strategy, both
strategies take the PD_AO supply and stand in the parent with a high
sense, and each clamp enable sees ``pwr_mtd_ok`` and ``test_mode``,
reads no register outside the power control, is open in
``test_mode``, closed with ``pwr_mtd_ok`` at 0 and set by the
isolation register while power is good. It writes the clamp
list ``build/mtd_top/views/mtd_top.clamps.tsv`` with one line for each
clamp: partition output, net, clamp instance, cell, clamp value and
enable net. ``make check-upf-bad`` runs it on a UPF whose isolation
supply is the switched one and passes only if the check fails there.

6 Standby sequence
==================

6.1 Power-down
--------------

The board powers the partitions down in the order below. One core
cycle is 11.347 ns, and edges count rising edges of ``clk`` after the
fall of ``pwr_mtd_ok``.

.. table:: Power-down at the board

   ==== ============================================ ===================================================
   Step Board                                        Block
   ==== ============================================ ===================================================
   1    ``pwr_mtd_ok`` falls                         The clamps close at once, with no clock, and the
                                                     drop catcher clears
   2    VDD_MTD is cut, never before step 1          At edge 2 the synchronized power-good falls and the
                                                     reports in the isolation registers are dropped. At
                                                     edge 3 the partition inputs are forced to 0 and the
                                                     partition reset is asserted
   3    ``pwr_mtd_ok`` stays low for at least 1 us   End-of-CPI reports carry partition mask 0, and a
                                                     ring load reads ``isolated`` as 1
   ==== ============================================ ===================================================

The core clock must keep running in standby, because the top keeps
working and the synchronizer needs it. Reports of a partition that
were in flight when the clamps closed are dropped whole.

6.2 Power-up
------------

The board powers the partitions up in the order below. The block's
steps are timed by the power control in ``clk`` cycles from the rise
of ``pwr_mtd_ok``.

.. table:: Power-up at the board

   ==== =========================================== ================================================= ======================
   Step Board                                       Block                                             Time
   ==== =========================================== ================================================= ======================
   1    VDD_MTD is raised, ``pwr_mtd_ok`` still low Clamps closed, inputs forced to 0, reset asserted \-
   2    ``pwr_mtd_ok`` rises once VDD_MTD is good,  The catcher and the synchronizer pass the rise    4 cycles
        at least 1 us after its last fall
   3                                                In ``settle`` the clamps stay closed and the      16 cycles, 181.6 ns
                                                    inputs forced to 0, and the partition clock runs
                                                    with its reset held
   4                                                In ``release`` the clamps open and the inputs     4 cycles, 45.4 ns
                                                    are free, with the reset still asserted
   5                                                In ``run`` the partition reset is released        2,048 cycles, 23.24 us
                                                    and the clear sweep runs
   6                                                A ring load reads ``part_ready`` bit K as 1       \-
   ==== =========================================== ================================================= ======================

The clamps open 21 cycles and the partition reset is released 25
cycles after the rise. A partition takes part from the first CPI whose
pulse 0 arrives after its clear sweep has finished (the specification,
section 4.2). A fall of ``pwr_mtd_ok`` at any step returns the
sequence to step 1.

6.3 Board rules
---------------

The board must keep to the rules below, which the interface
specification, section 9, gives.

* VDD_AO is up whenever VDD_MTD is up.
* ``pwr_mtd_ok`` falls no later than VDD_MTD starts to fall, and a
  power-down keeps it low for at least 1 us.
* Every fall of ``pwr_mtd_ok`` lasts at least 2 ns. A fall of any
  such length, also one shorter than a clock period, is caught and
  runs the whole sequence of sections 6.1 and 6.2, so the partitions
  are reset and clear their maps again. A narrower fall can pass the
  clamps uncaught.
* ``rst_n`` is released before the sequence of section 6.2 can run,
  because the core reset holds the power control in ``off``.
* In ``test_mode`` the clamps are open, the catcher passes the pin and
  the partition reset is released whatever ``pwr_mtd_ok`` says, so
  VDD_MTD must be on for every test.

7 Reset sequence
================

The block comes out of reset in the order below. Both resets assert
asynchronously and release through two-stage synchronizers of their
own clocks, so both clocks must run while they are low. The minimum
lengths are those of the interface specification, section 8.

.. table:: Reset sequence

   ==== ============================================ ================================================
   Step Board or host                                Block
   ==== ============================================ ================================================
   1    VDD_AO up, ``clk`` and ``ring_clk`` running  \-
   2    ``rst_n`` low for at least 200 ns and        ``rpt_valid`` is 0 and the ring refuses loads.
        ``ring_rst_n`` low for at least 120 ns       ``ring_out`` is 0 while ``ring_rst_n`` is low
   3    Both resets released                         Settings take their reset values and the power
                                                     control starts in ``off``. ``rpt_valid`` stays 0
                                                     for one more cycle
   4    VDD_MTD and ``pwr_mtd_ok`` as in section 6.2 Partitions come up and clear
   5    480 ring bits shifted in with ``ring_en``,   The load completes within 12 ``ring_clk`` cycles
        then ``ring_load`` with ``ring_en`` at 0     and ``load_status`` reads 1 (applied)
   6    Samples sent                                 New settings apply at pulse 0 of the next CPI
   ==== ============================================ ================================================

A load request during the core reset is refused, and ``load_status``
reads 2. ``ring_rst_n`` alone clears only the ring domain, and
``rst_n`` alone resets the core domain and every partition. In
``test_mode`` both synchronizers are bypassed.

8 Hand-off views
================

``make views`` (``flow/views.mk``) writes the hand-off views of both
levels from the final layouts and the sign-off runs, and ``make
signoff`` runs it, ``make check-views`` and ``make ir-maps`` after the
sign-off runs. The views and what each is built from are listed below.
LEVEL is ``mtd_part`` or ``mtd_top`` and CORNER one of slow, typ and
fast. Files other than the UPF are under ``build/LEVEL/views/``,
which is never committed.

.. table:: Hand-off views

   ================== ========== =============================== ================================================================
   View               Level      File                            Built from
   ================== ========== =============================== ================================================================
   GDS                both       ``LEVEL.gds``                   Copy of the final GDS, the final DEF merged with the cell and
                                                                 SRAM layouts and, at the top, the partition's GDS
   LEF abstract       both       ``LEVEL.lef``                   The final database, in the slow session below. Every layer
                                                                 used is blocked over the whole area, and the supply pins and
                                                                 the signal pins with their antenna values are kept
   Liberty            both       ``LEVEL_CORNER.lib``            The final database in a session of its own for each corner,
                                                                 with the flow's extraction, propagated clocks and the
                                                                 functional SDC without driving cells
   Netlist            both       ``LEVEL.v``                     Copy of the final netlist, without fill cells
   SPEF               both       ``LEVEL_CORNER.spef``           Copy of sign-off's extraction of that corner, taken only from
                                                                 a run whose report names the hash of the final DEF
   SDC                both       ``constraints/*.sdc``           Copies of the mode files and the shared files that they
                                                                 source, each headed with its source and hash
   Clamp list         mtd_top    ``mtd_top.clamps.tsv``          Written by ``make check-upf`` from the view netlist and the UPF
   UPF                mtd_top    ``upf/mtd_top.upf``             Source in the repository, not generated
   ================== ========== =============================== ================================================================

The partition's LEF and Liberty views are written by the layout flow
(``make abstract-part``), because the top is laid out on them. The
top's SPEF comes from the sign-off run ``build/signoff/mtd_top-peak``
and the partition's from ``build/signoff/mtd_part``. A driving cell
would be counted into every arc of a Liberty view, so the top's views
read a copy of its constraints in which ``drive.sdc`` sets nothing, and
the run stops if a driving cell is still set. The Liberty views hold
the functional mode alone. The corners are listed below.

.. table:: Timing corners

   ======== ================ ================
   CORNER   Standard cells   SRAM
   ======== ================ ================
   slow     1.08 V, 125 C    1.08 V, 125 C
   typ      1.20 V, 25 C     1.20 V, 25 C
   fast     1.32 V, -40 C    1.32 V, -55 C
   ======== ================ ================

The SDC files are arranged by mode, as below. Each sources
``derate.sdc`` and ``drive.sdc``, and the top's ``func`` and
``standby`` files source ``mtd_top.clocks.sdc`` and
``mtd_top.ports.sdc``.

.. table:: Constraint files by mode

   =========== ====================================== =========================================
   Mode        Top                                    Partition
   =========== ====================================== =========================================
   ``func``    ``constraints/mtd_top.func.sdc``       ``constraints/mtd_part.func.sdc``
   ``standby`` ``constraints/mtd_top.standby.sdc``    none, the domain is off
   ``shift``   ``constraints/mtd_top.shift.sdc``      ``constraints/mtd_part.shift.sdc``
   ``capture`` ``constraints/mtd_top.capture.sdc``    ``constraints/mtd_part.capture.sdc``
   =========== ====================================== =========================================

``shift`` and ``capture`` differ only in ``scan_en``. In ``capture``
the core, gated bank and ring trees are one clock, so the SDC has no
clock groups and no false paths between them, and every port is
budgeted 20 ns against ``scan_clk``.

8.1 Release 2.0
---------------

Release 2.0 is a new layout of both levels, so every view of both
levels is new. What changes for chip integration against release 1.3
is listed below.

.. table:: Views of release 2.0 against release 1.3

   ================== ==================================================================
   View               Release 2.0 against release 1.3
   ================== ==================================================================
   GDS, netlist, SPEF New layouts of both levels, with spare-cell groups (physical
                      design, section 13) and, at the top, scan lockup latches on the
                      top's own chains
   LEF abstract, top  New: the partitions stand 37.8 um higher (y = 260.82 um) and
                      the west and east signal pins spread over the taller spine
                      (section 2); the outline, the pin sides and the supply taps are
                      unchanged
   LEF abstract,      New file from the new layout; its outline, pins and supply
   partition          stripes are those of release 1.3
   Liberty            New, written from the new databases
   UPF                Unchanged
   Clamp list         Unchanged in content: 276 clamps
   SDC                One exception added in the functional files: the sticky-error
                      record's path into the core is held to 4.5 ns
                      (``mtd_top.ports.sdc``)
   ================== ==================================================================

Release 1.3 changed only the top, by an engineering change on release
1.2's routed database, and its views stay buildable from its own
commit (``dbcb0a0``).

8.2 Release 2.1
---------------

Release 2.1 changes the top alone, in metal, on release 2.0's routed
database (physical design, section 14). At its commit (``a5b9105``)
``make signoff`` writes the changed top's views under
``build/mtd_top_eco/views/`` in the same way as the top's, and the
partition's views are release 2.0's. What changes for chip integration
against release 2.0 is listed below.

.. table:: Views of release 2.1 against release 2.0

   ================== ==================================================================
   View               Release 2.1 against release 2.0
   ================== ==================================================================
   GDS                New on Metal1, Via1, Metal2, Via2 and Metal3 over the ring's
                      control; every other layer, cells and fill unchanged
   Netlist            18 spare cells of group ``g02`` joined into ``u_ring``, and
                      chain 7 two registers longer (714)
   SPEF               New, from sign-off's extraction of the changed top
   LEF abstract       Equal byte for byte to release 2.0's (``make eco-lef-compare`` at
                      that commit)
   Liberty            New. The ``ring_load`` and ``ring_en`` setup and hold arcs move
                      by up to 0.89 ns at the slow corner, since those inputs now
                      reach the two new registers; other arcs move by about 0.01 ns
   UPF                Unchanged
   Clamp list         Unchanged in content: 276 clamps, checked on the changed netlist
   SDC                Unchanged
   ================== ==================================================================

A part of release 2.1 needs five new masks (Metal1, Via1, Metal2,
Via2, Metal3). The ring's host sees the deferred load request of the
interface, section 5.3, and needs no wait after a request. A scan
shift of the block takes two cycles more (section 10.1).

8.3 Release 3.0
---------------

Release 3.0 lays the top out again over release 2.0's partition, whose
views are unchanged, and its RTL carries release 2.1's change. What
changes for chip integration against release 2.1 is listed below, from
``make compare-views`` on the release run's build (run record
``release_3_0``, section 5).

.. table:: Views of release 3.0 against release 2.1

   ================== ==================================================================
   View               Release 3.0 against release 2.1
   ================== ==================================================================
   GDS, netlist, SPEF New top layout; the partition's are release 2.0's
   LEF abstract, top  Same size (6594.24 x 2559.06 um), the same 229 signal pins on
                      the same edges and layers, 192 of them moved along their edge by
                      up to 115.9 um; the 3 supply taps unchanged
   Liberty            New; 246 of 275 arcs at the slow corner move by more than
                      0.05 ns (table below)
   UPF                Unchanged
   Clamp list         Unchanged in content: 276 clamps, checked on the final netlist
   SDC                Unchanged
   ================== ==================================================================

The arcs that moved by more than 0.05 ns at the slow corner are
grouped by port below. The ring clock's tree is longer (physical
design, section 15.2), which moves the ring's arcs most, and the port
registers of the core sit on new leaves. The whole list, at all three
corners, is written to ``build/mtd_top/views/compare_views.txt``.

.. table:: Liberty arcs moved by more than 0.05 ns, slow corner

   =========================== ============ ================== ===== ================
   Port                        Related pin  Arc                Arcs  Largest (ns)
   =========================== ============ ================== ===== ================
   ``ring_clk``                ``ring_clk`` minimum_period     1     4.282
   ``ring_en``                 ``ring_clk`` setup, hold        2     4.010, 1.358
   ``rst_n``                   ``clk``,     setup (recovery)   2     2.488, 1.481
                               ``ring_clk``
   ``scan_en``                 ``clk``,     setup              2     1.858, 0.585
                               ``ring_clk``
   ``ring_rst_n``              ``ring_clk`` setup (recovery)   1     1.690
   ``scan_in[*]``              ``clk``,     setup              31    1.336
                               ``ring_clk``
   ``ring_clk``                \-           clock tree paths   2     0.703, 0.553
   ``ring_load``               ``ring_clk`` setup, hold        2     0.537, 0.693
   ``smp_*``                   ``clk``      setup, hold        148   0.573
   ``pwr_mtd_ok``              ``clk``      setup (recovery)   1     0.509
   ``rpt_data[*]``             ``clk``      clock to output    47    0.327, 7 with new
                                                                     table sizes
   ``rpt_valid``               ``clk``      clock to output    1     0.248
   ``rpt_ready``               ``clk``      setup              1     0.081
   ``ring_in``                 ``ring_clk`` setup, hold        2     0.091
   ``ring_out``                ``ring_clk`` clock to output    1     new table size
   ``clk``                     \-           clock tree path    1     0.072
   ``ring_clk``                ``ring_clk`` min_pulse_width    1     0.089
   =========================== ============ ================== ===== ================

8.4 Release 3.1
---------------

Release 3.1 lays the top out again over release 2.0's partition, whose
views are unchanged, from the repaired RTL. Its ports and their
budgets are those of release 3.0, and bit 45 of the end-of-CPI report
is new (interface, section 4.2). What changes for chip integration
against release 3.0 is listed below, from ``make compare-views`` on
the build of run ``rel31`` against release 3.0's views, which were
built again from commit ``9024bd8`` (run record
``cpi_report_repair``).

.. table:: Views of release 3.1 against release 3.0

   ================== ===============================================================
   View               Release 3.1 against release 3.0
   ================== ===============================================================
   GDS, netlist, SPEF New top layout; the partition's are release 2.0's
   LEF abstract, top  Same size (6594.24 x 2559.06 um), the same 229 signal pins on
                      the same edges and layers, 201 of them with other shapes along
                      their edge; the 3 supply taps unchanged
   Liberty            New; 242 of 275 arcs at the slow corner move by more than
                      0.05 ns, most of all those of ring_en (setup, 3.676 ns), the
                      ring clock's minimum period (2.974 ns), scan_in and rst_n
                      (setup, up to 2.939 ns), and the sample inputs (up to 0.525 ns)
   UPF                Unchanged
   Clamp list         Unchanged in content: 276 clamps, checked on the final netlist
   SDC                Unchanged
   ================== ===============================================================

Two clock-to-output arcs, ``rpt_data[29]`` and ``ring_out``, have new
table sizes. The whole list, at all three corners, is written to
``build/mtd_top/views/compare_views.txt``.

8.5 Release 3.2
---------------

Release 3.2 lays the top out again over release 2.0's partition, whose
views are unchanged, with a new placement step (physical design,
section 18). Its ports, budgets and report words are those of release
3.1. What changes for chip integration against release 3.1 is listed
below, from ``make compare-views`` on the build of run ``rel32``
against the views of run ``rel31`` (run record ``skip_flag_repair``).

.. table:: Views of release 3.2 against release 3.1

   ================== ===============================================================
   View               Release 3.2 against release 3.1
   ================== ===============================================================
   GDS, netlist, SPEF New top layout; the partition's are release 2.0's
   LEF abstract, top  Same size (6594.24 x 2559.06 um), the same 229 signal pins on
                      the same edges and layers, 199 of them with other shapes along
                      their edge; the 3 supply taps unchanged
   Liberty            New; 197 of 275 arcs at the slow corner move by more than
                      0.05 ns, most of all the setup of scan_in, rst_n, scan_en and
                      ring_en (up to 4.263 ns), the ring clock's minimum period
                      (0.848 ns) and the sample inputs (up to 0.866 ns)
   UPF                Unchanged
   Clamp list         Unchanged in content: 276 clamps, checked on the final netlist
   SDC                Unchanged
   ================== ===============================================================

9 Timing budgets
================

9.1 Integrator's side
---------------------

The block is timed, and will be signed off, with the surroundings
below, which the chip must provide.

.. table:: Integrator's side

   ==================== ===========================================================================
   Item                 Requirement
   ==================== ===========================================================================
   Input drive          Every input driven no weaker than ``sg13g2_buf_2``
   Output load          At most 20 fF on every output
   ``clk``              11.347 ns (88.128 MHz), with jitter and skew at the pin within the
                        0.341 ns setup and 0.050 ns hold uncertainty of the constraints
   ``ring_clk``         40 ns (25 MHz), uncertainty 1.2 ns setup and 0.05 ns hold,
                        asynchronous to ``clk``
   ``scan_clk``         50 ns (20 MHz) in ``shift`` and ``capture`` only, uncertainty 1.5 ns
                        and 0.05 ns
   Sample inputs        ``smp_*`` and ``rpt_ready`` settle at most 5.1 ns after the ``clk`` edge
                        and change no earlier than the edge
   Report outputs       The receiver of ``rpt_valid`` and ``rpt_data`` takes at most 4.5 ns
                        before the next ``clk`` edge
   Ring                 ``ring_in``, ``ring_en`` and ``ring_load`` settle at most 20 ns after
                        the ``ring_clk`` edge, and the receiver of ``ring_out`` takes at most 20 ns
   Scan test            Every port 20 ns in and 20 ns out against ``scan_clk``, in ``shift``
                        and ``capture``
   Resets               ``rst_n`` and ``ring_rst_n`` as in section 7
   ``pwr_mtd_ok``       As in section 6.3
   ``test_mode``        Static, 0 in ``func`` and ``standby``
   Scan inputs          ``scan_en`` and ``scan_in`` held still outside scan test
   Supplies             All 16 taps connected, VDD_AO and VDD_MTD at 1.2 V
   ==================== ===========================================================================

9.2 Budget shares
-----------------

Every port budget is a share of its clock period, which the sign-off
configuration of each level fixes. Inside the block, every partition
port is registered on both sides, and the partition's functional
constraints give the top's side, with the spine wires, 60% of the
period. The shares are listed below.

.. table:: Port budget shares

   ================================== ============ ============ ==================
   Ports                              Clock        Outside      Share of period
   ================================== ============ ============ ==================
   ``smp_*``, ``rpt_ready`` (in)      ``clk``      5.1 ns       45%
   ``rpt_valid``, ``rpt_data`` (out)  ``clk``      4.5 ns       40%
   ``ring_*`` (in and out)            ``ring_clk`` 20 ns        50%
   Every port (scan test)             ``scan_clk`` 20 ns        40%
   Partition ports, in and out        ``clk``      6.808 ns     60%, partition 40%
   ================================== ============ ============ ==================

9.3 Timing views
----------------

The Liberty views of section 8 model the top for the chip's timing in
the functional mode. Each holds setup and hold arcs of the
synchronous inputs and clock-to-output arcs of the synchronous
outputs against ``clk`` or ``ring_clk``, and the shortest and longest
clock tree paths of both clocks, which give the insertion delay that
the chip's tree must balance.

``make check-views`` (``scripts/check_views.py``) holds the views to
the plan. It fails unless every signal pin of the top LEF lies on the
edge that the interface specification, section 2, gives, with the
direction and bit count planned there, and every supply shape of the
LEF matches a tap of section 3.2. It then judges the arcs of each
Liberty view against the budgets and clock uncertainties of the
sign-off configuration, at 0.1 ns slew and 20 fF, with the clock edge
taken midway between the two tree paths, and fails on any pin with a
negative setup or hold margin or an arc to another clock. Note that it
reads the Clock column of the edge pin tables of section 2 and the
supply tap table of section 3.2. ``make check-views-bad`` runs it on a
LEF with a moved pin and on a Liberty view with a slowed output, and
passes only if both fail. The figures of the release run are in the
README, section Targets and results.

10 Scan test
============

10.1 Chains
-----------

The block has the 44 chains listed below, stitched by the layout flow.
The lengths are those of the layout run of section 1. A shift takes as
many ``scan_clk`` cycles as the longest chain.

.. table:: Scan chains

   ============== ============== ========== ============ ===================
   Chains         Scan bits      Count      Flip-flops   Chain length
   ============== ============== ========== ============ ===================
   Top            7:0            8          5,692        711 to 712
   ``u_part0``    16:8           9          6,256        695 to 696
   ``u_part1``    25:17          9          6,256        695 to 696
   ``u_part2``    34:26          9          6,256        695 to 696
   ``u_part3``    43:35          9          6,256        695 to 696
   ============== ============== ========== ============ ===================

Each partition chain input passes a lockup latch in the top
(``u_lockupK.u_latch[8:0]``, 36 in all), which holds the bit of the
last shift edge until the later-clocked chain head has taken it (the
interface specification, section 7). The top's own chains hold
lockup latches too (``scan_lockup_N``), where a chain passes from an
earlier clock tree to a later one, and these add no shift cycle
either. The spare registers of the physical design, section 13, are
on no chain, except the two that release 2.1 takes into use.

In release 2.1 top chain 7 holds those two registers as well, in the
hop into the ring reset synchronizer, and is 714 flip-flops long
(5,694 top flip-flops), so a shift of the whole block takes 714
``scan_clk`` cycles where release 2.0's takes 712.

10.2 Protocol
-------------

A scan test runs with the pin settings below.

.. table:: Pins in scan test

   ============================ ============================================================
   Pin                          Setting
   ============================ ============================================================
   VDD_AO, VDD_MTD              Both on
   ``test_mode``                1 for the whole test
   ``rst_n``, ``ring_rst_n``    1 (released)
   ``pwr_mtd_ok``               1
   ``scan_en``                  1 to shift, 0 to capture
   ``scan_clk``                 50 ns, through both clock multiplexers to every flip-flop
   ``clk``, ``ring_clk``        Not used
   ``scan_in``, ``scan_out``    20 ns in and out against ``scan_clk``
   ============================ ============================================================

``test_mode`` at 1 bypasses the reset synchronizers, releases the
partition reset, opens the clamps and stops the forcing of partition
inputs, so no scanned register of the power control can disturb a
partition chain. Every clock gate of both levels, synthesized gates
included, has its test enable on ``scan_en``. With ``scan_en`` at 1
every gate is open and every flip-flop shifts. With ``scan_en`` at 0
each gate follows its own enable for the capture pulses, so the
enables are tested. Outside ``test_mode`` every ``scan_out`` bit is 0.

11 Open points
==============

* ``make check-views`` checks the edge of each pin against the plan,
  not its position, and the pin placer is free within each group.
