================================================================
top_clock_trunk: clamps, scan order and clock trunk of the top
================================================================

1 Runs
======

The layout runs of the top below were made on the same netlists and
the same partition views (``make layout-top`` with the partition's
targets held). The timing groups of sign-off were run on most of them
with ``signoff run signoff/mtd_top.toml -j 4 --only
slack,electrical,clocks,sdc,constrained,exceptions``, into the named
folder under ``build/signoff``. The earlier run is the one of the
record ``top_shift_hold.rst``.

.. table:: Runs of this record

   ===== ===================================================== ============== ==================
   Run   Change                                                Sign-off out   Groups passed
   ===== ===================================================== ============== ==================
   1     Clamp placement, scan order, clock trunk              top_timing2    4 of 6
   2     Shift hold cells held, limit margins after the tree   top_timing3    6 of 6
   3     Trunk on Metal5 to TopMetal1                          top_timing4    6 of 6
   4     Run 3, isolation registers in a band under clamps     top_timing5    4 of 6, dropped
   5     Run 3, one repair pass without case analysis          top_timing6    5 of 6, dropped
   6     Run 5, wires split at 1,500 um in that pass           top_timing7    5 of 6, dropped
   7     Run 5, wires split at 1,000 um                        not run        dropped
   8     Run 5, slew margin of 60% in that pass                not run        dropped
   9     Run 3 again, the layout in ``build/mtd_top``          top_timing8    6 of 6
   ===== ===================================================== ============== ==================

Run 9 repeated run 3 from its scripts and gave the same figures to
the last digit of the flow's reports.

2 Clamps
========

The clamp check failed on the final netlist of the earlier run:

.. code-block:: text

   FAIL clamps build/mtd_top/final/mtd_top.v: 100 faults; 172 of 272 partition
        outputs clamped
     u_part0/rpt_valid reaches rebuffer4982 (sg13g2_buf_1) pin A without a clamp

Repair had buffered 100 of the nets from a partition output to its
clamp (92 buffers, 4 inverters, 4 delay cells), and the clamps of
``u_clamp0`` spread from x = 972 to 4,119 um. Such a buffer is an
always-on cell whose input floats in standby.

The floorplan now fixes every clamp in the spine rows right under the
partition pin that it isolates, and puts a buffer of its own
(``sg13g2_buf_2``, the driving cell of the partition's SDC) under
every partition input but the gated clock and the tied ``cfg_index``.
The nets between pin and cell, and the cells, are held with
dont_touch. The floorplan stops if a partition output reaches a port
or any cell but a clamp of its own unit. The isolation registers are
left to the placer.

.. code-block:: text

   FLOW-INTERFACE: u_part0 has 182 clamp and input cells under its pins
   PASS clamps build/mtd_top/final/mtd_top.v: 272 of 272 partition outputs
        clamped (268 to 0, 4 to 1), 0 unloaded, 92 enable nets

The clamps of ``u_clamp0`` now lie between x = 879 and 1,400 um
(partition 0 spans 20 to 1,644 um), those of ``u_clamp3`` between
5,810 and 6,331 um. ``make check-clamps-bad`` still catches its
removed clamp on the new netlist.

3 Scan order
============

The chains were stitched by place alone and hopped between the ring
tree and the core tree. The scan step now traces each flop's clock
back to ``u_clk_mux`` or ``u_ring_clk_mux`` and orders the 4,749 core
flops ahead of the 915 ring flops, each group along its own
serpentine, before it cuts the 8 chains (708 flops each). A chain then
only hops from the later tree to the earlier. The scan shift check
passed on the placed and on the final netlist (40 chains, 2,148
cycles).

4 Clock trunk
=============

The tree builder had reached the partition gates 2.72 ns after the
clock port and the top registers up to 4.39 ns, with paths of 20 to
31 levels along the 6.6 mm spine, since it balanced the registers
against the partitions' own insertion delay (1.58 to 1.70 ns).

The clock muxes now stand beside their clock pins, and a trunk of
``sg13g2_buf_16`` runs from ``u_clk_mux`` to the middle of the spine,
at most 2,000 um between buffers, and splits there twice with equal
lengths to one tap at each partition gate (9 buffers, 5 on every path
from the mux). The trunk nets have a non-default rule (twice the
width and spacing) and route on Metal5 and up. Asked for TopMetal1
alone, the global router put them on Metal1 to Metal3; given Metal5
to TopMetal1, it takes Metal5. Each register goes to the tap of its
nearest gate, and the tree builder builds the four taps and the ring
tree (``-clk_nets``). The trees are balanced without the partitions'
insertion delay, which cost 2,700 um2 more of hold cells after the
tree, mostly at the partition inputs.

On the first run's settings, a trunk with 1,000 um between buffers
gave the same delay to the taps (1.33 against 1.36 ns at estimated
wires) with 12 buffers, and balancing against the partitions'
insertion delay, as before, put the top registers at 3.38 ns.

In shift the ring tree ran about 1.3 ns ahead of the core tree. The
shift stage now puts delay cells (``sg13g2_dlygate4sd1_1``) after
``u_ring_clk_mux`` until the mean clock arrival of the ring registers
reaches that of the core registers at the slow corner (6 cells, ring
1.78 to 3.02 ns against 3.09 ns, estimated wires). Its hold cells are
then held with dont_touch: in the first run the functional repairs
after it had sized three of them on the path ``scan_in[33]`` to
``u_part3/scan_in[1]`` from ``sg13g2_dlygate4sd3_1`` down to
``sg13g2_buf_1``, which sign-off found.

The tree figures of run 9 are listed below (slow corner, extracted
wires, from sign-off's clock group and the flow's timing).

.. table:: Clock trees before and after

   ============================ ================ ================
   Figure                       Earlier run      Run 9
   ============================ ================ ================
   clk to the taps or gates     2.72 ns          1.3 to 1.5 ns
   clk to the registers         up to 4.39 ns    1.89 to 2.39 ns
   clk path depth               20 to 31         11 to 13
   clk buffers                  809              9 + 783
   ring_clk registers           1.43 to 1.45 ns  2.14 to 2.62 ns
   Clock latency (sign-off)     4.72 ns          2.71 ns
   Register skew (sign-off)     2.47 ns          0.16 ns
   ============================ ================ ================

The earlier figures are the tree builder's (estimated wires), the
later ones sign-off's and the flow's on extracted wires. The ring
figures include the 6 delay cells. The clk range includes the
partition clock pins, whose own trees add 1.58 to 1.70 ns inside.

5 Results
=========

.. table:: Layout results

   ============================ ========= ========= ========= =========
   Figure                       Earlier   Run 1     Run 2     Run 9
   ============================ ========= ========= ========= =========
   Cells after placement (um2)  512,080   517,619   517,619   517,619
   Hold cells in shift (um2)    62,000    10,400    10,400    10,300
   Final cells (um2)            591,754   552,938   547,620   546,660
   Utilization                  62.6%     58.5%     57.9%     57.8%
   Global route overflow        11        4         8         10
   Router markers               0         0         0         0
   ============================ ========= ========= ========= =========

.. table:: Top sign-off timing (worst over corners)

   ============================ ========= ========= ========= =========
   Item (ns)                    Earlier   Run 1     Run 2     Run 9
   ============================ ========= ========= ========= =========
   Setup func, slow             +2.995    +3.810    +3.913    +4.013
   Hold func, fast              +0.085    +0.064    +0.052    +0.091
   Hold shift, slow             -1.257    -0.775    +0.213    +0.230
   Hold shift, fast             -0.572    -0.408    +0.048    +0.056
   Port skew shift, slow        2.01      0.07      0.08      0.07
   Port buffers                 fail      pass      pass      pass
   Capacitance                  pass      fail      pass      pass
   Groups passed                0 of 3    4 of 6    6 of 6    6 of 6
   ============================ ========= ========= ========= =========

The earlier run was judged on slack, electrical and clocks alone, and
failed all three. Run 1 missed hold in shift on 6 paths from
``scan_in`` into ``u_part3`` (the sized-down hold cells) and
capacitance on ``load_slew6290`` (319 fF against 300 fF). The repairs
from the tree on now keep 15% of each capacitance and slew limit in
hand. ``ring_load`` passes the port buffer check: the repair buffer
that alone takes a port's net is held with dont_touch after the port
buffers are placed.

The top's supply feed points (section 4.4 of the physical design
document) were checked with a copy of the top's configuration that
names them under ``[power] sources``: the grid group passed all 9
items into ``build/signoff/top_grid``. The drop itself was not
computed at the top. On the partition, ``--only power,ir`` into
``build/signoff/part_ir`` gave 8.74 mW (workload, typical corner) and
a static drop of 0.020% on VDD and 0.023% on VSS, fed at its
TopMetal1 pins.

6 Dropped runs
==============

Run 4 kept the three isolation registers of each clamp unit in a
placement region six rows high under the clamps (0.50 to 0.98 of the
partition's width). They stayed there, but the flow's setup slack
fell from +4.14 to +3.19 ns, the tree builder built a ring tree of 17
levels by itself, and sign-off found two faults:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst part3_input_buffer_455/A
        3.9 ns (at most 2.507)
   fail hold/shift/slow_1p08V_125C: -0.16225 ns, u_config.status[27]$_DFFE_PP0P_/Q
        to u_ring.ring[457]$_DFFE_PP0P_/D; 23 of 11773 endpoints miss

The slew fault is on the ``test_mode`` net into the partition input
buffers, which case analysis holds still in every mode and which
repair leaves alone; in run 3 it read 2.37 ns. Runs 5 to 8
tried a repair pass after the global route without that case
analysis. At the usual 15% margin (run 5) and at 60% (run 8) repair
left the net whole, and sign-off read 2.68 ns in run 5. Splitting
every wire at 1,500 um (run 6) cured it but left a new buffer at
301 fF against 300 fF, and at 1,000 um (run 7) the flow's setup slack
fell from +4.14 to +2.45 ns. The pass was taken out again.

7 Not checked
=============

The isolation registers of each clamp unit are placed freely and
spread along the spine, up to 3.5 mm from their clamps. The
``test_mode`` net into the partition input buffers reads 2.37 ns
against 2.507 ns and can cross the limit in another layout. DRC, LVS
and the other sign-off groups were not run on these layouts. The
partition was not rebuilt.
