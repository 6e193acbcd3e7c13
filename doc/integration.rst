================================================================
gunwale-mtd integration
================================================================

1 Design
========

``mtd_top`` is delivered as one hard block of 6594.24 x 2559.06 um
with four partitions (``u_part0`` to ``u_part3``, west to east) in a
row above an always-on spine. Signal pins stand on the west, east and
south edges of the spine, and the supplies enter through 16 TopMetal2
taps on the north and south edges. The spine is supplied by VDD_AO and
the partitions by VDD_MTD, which the board switches off in standby.
Both supplies share VSS.

Pin and tap positions in this document are read from the placed DEF of
the top (``build/mtd_top/layout/3_place.def``), written by the
placement run that the physical design document reports (``make
place-top``). Coordinates are in um from the south-west corner of the
die. Timing budgets are those of the top's constraints
(``constraints/mtd_top.ports.sdc`` and ``constraints/mtd_top.shift.sdc``),
which the sign-off holds to its locked port limits.

2 Pins
======

2.1 Conventions
---------------

Pins on the west and east edges are Metal3 rectangles of 0.72 x 0.20
um, and pins on the south edge are Metal4 rectangles of 0.20 x 0.72 um.
Each position below is the pin centre along its edge, as y for the west
and east edges and as x for the south edge. For a bus it is the range
over all its bits, which the pin placer interleaves.

An input budget is the latest arrival of the input after the active
clock edge (the maximum input delay), and an output budget is the time
that the receiver outside takes before the next edge (the maximum
output delay). For a clock the budget column gives its period. Every
minimum delay is 0 ns. Once the clock trees are
built, the delays are referred to the mean arrival of the clock at the
block's registers. Until then they are referred to the ideal edge at
the clock pin.

2.2 West edge
-------------

The clock, the core reset and the sample inputs stand on the west edge,
between y = 77.28 and 213.36 um.

.. table:: West edge pins

   ================= ===== ===== ============ ============== ===================
   Port              Dir   Width Clock        Budget         Position (um)
   ================= ===== ===== ============ ============== ===================
   ``clk``           in    1     own          11.347 ns      77.28
   ``smp_pulse``     in    1     ``clk``      in 5.1 ns      78.54
   ``smp_lo_q``      in    16    ``clk``      in 5.1 ns      83.58 to 213.36
   ``smp_lo_i``      in    16    ``clk``      in 5.1 ns      84.84 to 210.84
   ``smp_hi_q``      in    16    ``clk``      in 5.1 ns      93.66 to 209.58
   ``smp_hi_i``      in    16    ``clk``      in 5.1 ns      98.70 to 212.10
   ``smp_lo_valid``  in    1     ``clk``      in 5.1 ns      128.94
   ``smp_hi_valid``  in    1     ``clk``      in 5.1 ns      130.20
   ``smp_azimuth``   in    12    ``clk``      in 5.1 ns      169.26 to 207.06
   ``rst_n``         in    1     none         asynchronous   171.78
   ================= ===== ===== ============ ============== ===================

2.3 East edge
-------------

The report port stands on the east edge, between y = 79.80 and 156.66
um.

.. table:: East edge pins

   ================= ===== ===== ============ ============== ===================
   Port              Dir   Width Clock        Budget         Position (um)
   ================= ===== ===== ============ ============== ===================
   ``rpt_data``      out   48    ``clk``      out 4.5 ns     79.80 to 156.66
   ``rpt_valid``     out   1     ``clk``      out 4.5 ns     115.08
   ``rpt_ready``     in    1     ``clk``      in 5.1 ns      116.34
   ================= ===== ===== ============ ============== ===================

2.4 South edge
--------------

The ring, test and power-good pins stand in a group near the west
corner. The top's own scan ports follow, and each partition's scan
ports lie under that partition. Stretches of 30 um centred on each
supply tap are kept free of pins. In ``shift`` every port is timed to
``scan_clk`` with budgets of 20 ns in and out, so the table gives the
functional budget.

.. table:: South edge pins

   =================== === ===== ============ ============== ==================
   Port                Dir Width Clock        Budget         Position (um)
   =================== === ===== ============ ============== ==================
   ``test_mode``       in  1     none         static         382.08
   ``scan_en``         in  1     ``scan_clk`` held           383.52
   ``scan_clk``        in  1     own          50 ns          384.96
   ``ring_rst_n``      in  1     none         asynchronous   386.40
   ``ring_out``        out 1     ``ring_clk`` out 20 ns      387.84
   ``ring_load``       in  1     ``ring_clk`` in 20 ns       389.28
   ``ring_in``         in  1     ``ring_clk`` in 20 ns       390.72
   ``ring_en``         in  1     ``ring_clk`` in 20 ns       392.16
   ``ring_clk``        in  1     own          40 ns          393.60
   ``pwr_mtd_ok``      in  1     none         asynchronous   395.04
   ``scan_in[7:0]``    in  8     ``scan_clk`` held           429.60 to 785.28
   ``scan_out[7:0]``   out 8     ``scan_clk`` 0 outside test 749.28 to 760.80
   ``scan_out[15:8]``  out 8     ``scan_clk`` 0 outside test 1403.04 to 1547.04
   ``scan_in[15:8]``   in  8     ``scan_clk`` held           1410.24 to 1568.64
   ``scan_out[23:16]`` out 8     ``scan_clk`` 0 outside test 3027.36 to 3043.20
   ``scan_in[23:16]``  in  8     ``scan_clk`` held           3047.52 to 3061.92
   ``scan_out[31:24]`` out 8     ``scan_clk`` 0 outside test 4630.08 to 4694.88
   ``scan_in[31:24]``  in  8     ``scan_clk`` held           4650.24 to 4726.56
   ``scan_out[39:32]`` out 8     ``scan_clk`` 0 outside test 6250.08 to 6324.96
   ``scan_in[39:32]``  in  8     ``scan_clk`` held           6291.84 to 6358.08
   =================== === ===== ============ ============== ==================

A port marked held must not change outside ``shift``. Inside the block
it is timed as an asynchronous input. Bits 15:8 to 39:32 of the scan
ports serve partitions 0 to 3 in that order.

2.5 North edge
--------------

The north edge carries no signal pins, only the north supply taps of
section 3.2.

3 Supplies
==========

3.1 Nets
--------

The block has three supply nets, listed below. Both supplies are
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
one ends. South taps span y = 0 to 21.34 um and
north taps y = 2537.72 to 2559.06 um.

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

No IR drop has been computed yet (the physical design document,
section 4.4), so the current that each tap carries is not known.

4 Power domains and UPF
=======================

4.1 Domains
-----------

The power intent is in ``upf/mtd_top.upf`` (UPF 2.1). It defines the two
domains below.

.. table:: Power domains

   ========= ============================================ ======== ======
   Domain    Elements                                     Power    Ground
   ========= ============================================ ======== ======
   PD_AO     ``mtd_top`` and every other instance         VDD_AO   VSS
   PD_MTD    ``u_part0``, ``u_part1``, ``u_part2``,        VDD_MTD  VSS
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
   run       1.2 V    1.2 V     0 V   ``func`` and ``shift``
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
the power control (``u_power``, an ``mtd_power_ctrl``). Outside
``test_mode`` it is 1 while the power control is in ``off`` or
``settle`` and whenever ``pwr_mtd_ok`` is 0. In ``test_mode`` it is 0.
Partition inputs need no isolation, because they are driven from PD_AO
and are forced to 0 while the domain is off (``mtd_isolation_force``).

5 Clamps
========

5.1 Generation
--------------

One ``mtd_clamp`` stands behind each partition (``u_clamp0`` to
``u_clamp3``). It instantiates a kit gate for every output bit of its
partition. The AND gates take ``clamp_open``, the inverse of
``clamp_close``, on their B pin and the OR gate takes ``clamp_close``.
Synthesis keeps these gates as written (dont_touch), so the clamp list
of the netlist is fixed by the RTL. In the synthesized top netlist
(``make synth-top``) one ``sg13g2_a21oi_1`` forms ``clamp_close`` from
``pwr_mtd_ok``, ``test_mode`` and a state register of ``u_power``. Its
output reaches the OR clamps through one buffer and the AND clamps
through one inverter and two buffers, with no register on the way.

5.2 Clamp list
--------------

Each partition has the 68 clamps below. Cell names are those of the
synthesized and placed netlists, inside ``u_clampK`` for partition K.

.. table:: Clamps of one partition

   ================ ===== ================= ===== ========================
   Partition output Width Cell              Clamp Instance
   ================ ===== ================= ===== ========================
   ``rpt_valid``    1     ``sg13g2_and2_1`` 0     ``u_clamp_valid``
   ``rpt_data``     48    ``sg13g2_and2_1`` 0     ``u_clamp_data[47:0]``
   ``sts_ready``    1     ``sg13g2_and2_1`` 0     ``u_clamp_ready``
   ``sts_learning`` 1     ``sg13g2_and2_1`` 0     ``u_clamp_learning``
   ``sts_dropped``  8     ``sg13g2_and2_1`` 0     ``u_clamp_dropped[7:0]``
   ``scan_out``     8     ``sg13g2_and2_1`` 0     ``u_clamp_scan[7:0]``
   ``sts_idle``     1     ``sg13g2_or2_1``  1     ``u_clamp_idle``
   ================ ===== ================= ===== ========================

The clamped ``scan_out`` bits then pass an AND with ``test_mode``
before they reach the block's scan outputs.

5.3 State of the list
---------------------

The synthesized top netlist and the placed DEF of the run in section 1
each hold 272 clamps, 67 ``sg13g2_and2_1`` and one ``sg13g2_or2_1`` in
each ``u_clampK``, which covers every partition output. These counts
were read from the two files for this document. No check of the
project yet extracts the clamp list from a netlist and compares it with
the partition's ports and with the UPF, and the sign-off does not judge
isolation or UPF.

The clamps are placed freely by global placement, and many stand far
from their partition's pins. The spread in that run is given below.

.. table:: Clamp placement in the placed top

   ============ ===================== ====================== ===================
   Instance     Partition x (um)      Clamp x (um)           Under own partition
   ============ ===================== ====================== ===================
   ``u_clamp0`` 20.16 to 1643.68      972.48 to 4118.88      17 of 68
   ``u_clamp1`` 1663.68 to 3287.20    2524.80 to 4276.32     37 of 68
   ``u_clamp2`` 3307.20 to 4930.72    2614.08 to 5004.96     27 of 68
   ``u_clamp3`` 4950.72 to 6574.24    2639.52 to 6329.76     57 of 68
   ============ ===================== ====================== ===================

In standby the net from a partition pin to its clamp is undriven. The
clamp output still holds its value, but a long floating net couples to
the spine wires that it passes and can leave the clamp input between
the rails, where the gate draws current. Keeping the clamps under their
partitions would shorten these nets.

6 Standby sequence
==================

6.1 Power-down
--------------

The board powers the partitions down in the order below. The timing
rules are those of the interface document, section 9. One core cycle
is 11.347 ns.

.. table:: Power-down at the board

   ==== ============================================ ===================================================
   Step Board                                        Block
   ==== ============================================ ===================================================
   1    ``pwr_mtd_ok`` falls                         The clamps close at once, with no clock
   2    VDD_MTD is cut, never before step 1          After the two synchronizer stages the reports in
                                                     the isolation registers are dropped. One edge
                                                     later the partition inputs are forced to 0 and
                                                     the partition reset is asserted
   3    ``pwr_mtd_ok`` stays low for at least 1 us   End-of-CPI reports carry partition mask 0, and a
                                                     ring load reads ``isolated`` as 1
   ==== ============================================ ===================================================

The core clock must keep running in standby, because the top keeps
working and the synchronizer needs it. Reports of a partition that were
in flight when the clamps closed are dropped whole.

6.2 Power-up
------------

The board powers the partitions up in the order below. Steps 3 to 5 are
timed by the power control in ``clk`` cycles.

.. table:: Power-up at the board

   ==== =========================================== ================================================= ======================
   Step Board                                       Block                                             Time
   ==== =========================================== ================================================= ======================
   1    VDD_MTD is raised, ``pwr_mtd_ok`` still low Clamps closed, inputs forced to 0, reset asserted \-
   2    ``pwr_mtd_ok`` rises once VDD_MTD is good,  The rise passes a two-stage synchronizer          2 cycles
        at least 1 us after its last fall
   3                                                In ``settle`` the clamps stay closed              16 cycles, 181.6 ns
                                                    and the inputs forced to 0
   4                                                In ``release`` the clamps open and the inputs     4 cycles, 45.4 ns
                                                    are free, with the reset still asserted
   5                                                In ``run`` the partition reset is released        2,048 cycles, 23.24 us
                                                    and the clear sweep runs
   6                                                A ring load reads ``part_ready`` bit K as 1       \-
   ==== =========================================== ================================================= ======================

A partition takes part from the first CPI whose pulse 0 arrives after
its clear sweep has finished (the specification, section 4.2). A fall
of ``pwr_mtd_ok`` at any step returns the sequence to step 1.

6.3 Board rules
---------------

The board must keep to the rules below.

* VDD_AO is up whenever VDD_MTD is up.
* ``pwr_mtd_ok`` is free of glitches. A low pulse shorter than a core
  cycle closes the clamps but can be missed by the synchronizer, and a
  report caught by the closing clamp is then not dropped.
* ``rst_n`` is released before the sequence of section 6.2 can run,
  because the core reset holds the power control in ``off``.
* In ``test_mode`` the clamps are open and the partition reset is
  released whatever ``pwr_mtd_ok`` says, so VDD_MTD must be on for
  every test.

7 Reset sequence
================

The block comes out of reset in the order below. Both resets assert
asynchronously and release through two-stage synchronizers of their own
clocks, so both clocks must run while they are low. The minimum lengths
are those of the interface document, section 8.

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
reads 2. ``ring_rst_n`` alone clears only the ring domain, and ``rst_n``
alone resets the core domain and every partition. In ``test_mode``
both synchronizers are bypassed.

8 Hand-off views
================

The views that make writes, and those still missing, are listed below.
Paths are under ``build/``, which is never committed, except that of
the UPF.

.. table:: Hand-off views

   ================== ========== ===================== ============================================== ===========================
   View               Level      Target                Path                                           State
   ================== ========== ===================== ============================================== ===========================
   Netlist            both       ``synth-part``,       ``LEVEL/synth/LEVEL.v``                        Written, before scan
                                 ``synth-top``
   Netlist, placed    both       ``place-part``,       ``LEVEL/layout/3_place.v``, ``3_place.def``    Written, scan stitched,
                                 ``place-top``                                                        no clock tree
   LEF abstract       mtd_part   ``abstract-part``     ``mtd_part/views/mtd_part.lef``                Written from placement
   Liberty            mtd_part   ``abstract-part``     ``mtd_part/views/mtd_part_CORNER.lib``         Written, ideal clocks
   LEF, Liberty       mtd_top    none                  none                                           Not written
   DEF, routed        both       none                  ``LEVEL/final/LEVEL.def``                      Not written
   Netlist, routed    both       none                  none                                           Not written
   SPEF               both       none                  none                                           Not written
   GDS                both       none                  ``LEVEL/final/LEVEL.gds``                      Not written
   SDC                both       ``synth-part``,       ``LEVEL/synth/constraints/``                   Copied from constraints/
                                 ``synth-top``
   UPF                mtd_top    none                  ``upf/mtd_top.upf``                            Source, not generated
   ================== ========== ===================== ============================================== ===========================

The final paths are those that the sign-off configuration of each level
reads. LEVEL is ``mtd_part`` or ``mtd_top``. CORNER is one of the three
below.

.. table:: Timing corners

   ======== ================ ================
   CORNER   Standard cells   SRAM
   ======== ================ ================
   slow     1.08 V, 125 C    1.08 V, 125 C
   typ      1.20 V, 25 C     1.20 V, 25 C
   fast     1.32 V, -40 C    1.32 V, -55 C
   ======== ================ ================

The SDC files are arranged by mode, as below.

.. table:: Constraint files by mode

   =========== ====================================== =========================================
   Mode        Top                                    Partition
   =========== ====================================== =========================================
   ``func``    ``constraints/mtd_top.func.sdc``       ``constraints/mtd_part.func.sdc``
   ``standby`` ``constraints/mtd_top.standby.sdc``    none, the domain is off
   ``shift``   ``constraints/mtd_top.shift.sdc``      ``constraints/mtd_part.shift.sdc``
   =========== ====================================== =========================================

9 Integrator's side
===================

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
   ``scan_clk``         50 ns (20 MHz) in ``shift`` only, uncertainty 1.5 ns and 0.05 ns
   Sample inputs        ``smp_*`` and ``rpt_ready`` settle at most 5.1 ns after the ``clk`` edge
                        and change no earlier than the edge
   Report outputs       The receiver of ``rpt_valid`` and ``rpt_data`` takes at most 4.5 ns
                        before the next ``clk`` edge
   Ring                 ``ring_in``, ``ring_en`` and ``ring_load`` settle at most 20 ns after
                        the ``ring_clk`` edge, and the receiver of ``ring_out`` takes at most 20 ns
   Shift                Every port 20 ns in and 20 ns out against ``scan_clk``
   Resets               ``rst_n`` and ``ring_rst_n`` as in section 7
   ``pwr_mtd_ok``       As in sections 6.1 and 6.3
   ``test_mode``        Static, 0 in ``func`` and ``standby``
   Scan inputs          ``scan_en`` and ``scan_in`` held still outside ``shift``
   Supplies             All 16 taps connected, VDD_AO and VDD_MTD at 1.2 V
   ==================== ===========================================================================

10 Open points
==============

* The top has no LEF abstract, Liberty views, routed netlist, SPEF or
  GDS yet, and the partition has no routed views. Clock trees and
  routing are open at both levels.
* The pin and tap positions come from the placement run and will be
  checked again on the routed block.
* No IR drop has been computed, so the tap currents are not known.
* No check of the project produces the clamp list or compares the UPF
  with the netlist, and no tool of the flow reads the UPF.
* The clamps are not kept near their partitions (section 5.3).
