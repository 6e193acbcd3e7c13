================================================================
top_eco: limits, shift hold and port skew of the top
================================================================

1 Runs
======

A whole sign-off run of the top's final layout (``make layout-top``,
``build/signoff/top_full1``) found the faults below. The fixes were
made in the flow and the top was laid out again from its netlist with
``make layout-top``, the partition's views and GDS held. The groups
slack, electrical, clocks, sdc, constrained, exceptions, routing and
antenna of sign-off were run on each layout.

.. table:: Runs of this record

   ===== ============================================== ===================== ==================
   Run   Change                                         Sign-off out          Groups failed
   ===== ============================================== ===================== ==================
   0     Earlier layout                                 top_full1             3 of 8
   1     test_mode feed, limit margins, shift ECO       scratch               1 of 8 (clocks)
   2     Run 1, bank gates on bank buffers              scratch               2 of 8
   3     Run 2, at most 8 gates a buffer, shift margin  scratch               1 of 8 (slack)
   4     Run 3, bank nets on the default rule           scratch               none
   ===== ============================================== ===================== ==================

Runs 1 to 4 were laid out in a scratch build folder, because the whole
run still read ``build/mtd_top``. The layout in ``build/mtd_top`` and
the sign-off run into ``build/signoff/top_eco`` have not yet been
made from these scripts (section 4).

2 Faults and causes
===================

2.1 Slew on test_mode
---------------------

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst part3_input_buffer_459/A
        3.144 ns (at most 2.507), part2_input_buffer_344/A 2.679 ns (at most 2.507)

One synthesis buffer (``_3247_``, ``sg13g2_buf_4``) drove the
``test_mode`` input buffers of all four partitions over the 6.6 mm
spine, 1.03 pF in the flow's own extraction. Case analysis holds
``test_mode`` in every mode, so no repair touched the net. The
floorplan step now builds a feed of its own from the port: a buffer
beside the pin and a fixed chain in the row under the interface cells,
at most 800 um between buffers (11 ``sg13g2_buf_4``), with each
partition's input buffer on the chain buffer under it. The objects are
found by query from the port and the partition pins.

2.2 Capacitance
---------------

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_config.active[73]$_DFF_PP0_/Q 305.2 fF (at most 300)
   fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst _3278_/X 307.5 fF
        (at most 300), u_config.active[73]$_DFF_PP0_/Q 305.2 fF (at most 300)

The flow read 270 fF on the first net, within the limit but inside
the 15% margin that its repairs keep for the 12% that sign-off adds
at the slow corner. The routed repair calls repair_design only where
a limit is broken, so the margin never applied after routing. Each
ECO now starts with repair_design at the margin on the extracted
wires and routes the changed nets. ``_3278_`` is the AND that passes
``u_part2``'s scan output to ``scan_out[25]`` in test mode, 1.05 mm
from its port buffer. It is constant in the functional mode, where all
repairs ran. The shift stage and the new shift ECO now repair limits
on the shift SDC.

2.3 Hold in shift
-----------------

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.11272 ns (at least 0),
        u_clamp0.status_stage1[10]$_DFF_PP0_/Q to u_ring.ring_config[401]$_DFF_PP0_/SCD;
        1 of 11822 endpoints miss

The scan chain hops from a core register to a ring register here. The
shift stage had repaired it on estimated wires, and the routed ECO ran
in the functional mode, which never times the hop. A new stage
(``5_4_shift``, ``shift_eco.tcl``) repairs hold and limits on the
routed database with the shift SDC. At a hold margin of 0.05 ns it
left a miss of 0.041 ns at the fast corner in run 2
(``scan_in[5]`` to ``u_config.active[280]``), so the margin is
0.10 ns.

2.4 Port skew
-------------

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.61715 ns (at most 0.5),
        u_input.azimuth[5]$_DFF_PP0_/CLK at 2.164, mean 2.782; 120 of 129 port registers over

The 46 bank clock gates were sinks of the tap trees, and each bank's
own tree started behind its gate, so the banks' registers (``u_config``
and the merge FIFOs, over half of the ``clk`` registers) clocked up to
0.8 ns after the others and pulled the mean away from the port
registers. The clock step now drives the bank gates from bank buffers
beside each tap, on the tap's input, with no tree between. In run 1
the flow's mean arrival was 2.41 ns with ``u_config`` at 2.92 ns. In
run 2 it was 2.19 ns with ``u_config`` at 2.64 ns and the port
registers at 1.95 to 2.13 ns. Run 2 gave one bank buffer 23 gates,
against the fanout limit of 8, which run 3 splits.

Run 3 then missed hold in every mode at the fast corner, on 98 paths
from ungated registers into the merge FIFOs:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.084633 ns (at least 0),
        u_clamp1.data_stage3[1]$_DFF_PP0_/Q to u_merge1.u_fifo.gen_entry[6].data[1]$_DFF_PP0_/D;
        98 of 11391 endpoints miss

The flow read +0.16 ns on that path with the fast corner alone loaded.
Sign-off put the bank buffer's output 0.36 ns later than the flow. The
bank nets had the trunk's rule and layers (twice the width, Metal5 and
up). In run 4 they take the default rule and layers, as the tree nets
do, and the miss is gone. Why the two extractions differ that much on
those nets was not isolated.

3 Results
=========

The sign-off lines of the earlier layout and of run 4 are listed
below (worst over the modes, slow corner unless named).

.. table:: Sign-off before and after

   ================================== ===================== =====================
   Item                               Earlier (top_full1)   Run 4
   ================================== ===================== =====================
   Slew, slow                         3.144 ns, fail        1.669 ns
   Capacitance, slow                  307.5 fF, fail        258.1 fF
   Hold shift, slow                   -0.113 ns, fail       +0.265 ns
   Hold shift, fast                   -0.012 ns, fail       +0.018 ns
   Hold func, fast                    pass                  +0.024 ns
   Setup func, slow                   pass                  +3.735 ns
   Port skew func, clk                0.617 ns, fail        0.311 ns
   Port skew func, ring_clk           pass                  1.102 ns (at most 1.2)
   Groups failed of the eight         3                     0
   ================================== ===================== =====================

The slew limit is 2.507 ns and the capacitance limit 300 fF. The
largest slew of run 4 is on ``part3_input_buffer_419/A``, no longer on
``test_mode``.

The flow's figures of run 4 are listed below.

.. table:: Layout results of run 4

   ================================ =================
   Figure                           Value
   ================================ =================
   Cells after placement            448,877 um2
   Hold cells in shift (4_1_shift)  745
   Hold cells, shift ECO            69
   Final cells                      502,264 um2
   Utilization                      53.1%
   Global route overflow            18 tracks
   Router markers                   0
   Setup slow, hold fast (flow)     +3.86 ns, +0.10 ns
   ================================ =================

``make check-clamps`` and ``make check-tm2`` passed on the layout of
run 4 (276 of 276 partition outputs clamped, 256 TopMetal2 shapes),
and ``make check-scan-top`` flushed its 44 chains in 2,148 cycles.
The floorplan check passed on every run.

4 Not checked
=============

The layout in ``build/mtd_top`` was not rebuilt, because the whole
run ``top_full1`` still read it when this record was written. Run 4
must be repeated there with ``make layout-top -o
build/mtd_part/views/done -o build/mtd_part/final/mtd_part.gds``,
followed by the own checks and ``signoff run signoff/mtd_top.toml -j 6
--only slack,electrical,clocks,sdc,constrained,exceptions,routing,antenna
--out build/signoff/top_eco``. The four-state checks of the netlist
(``make check-xstate-netlist``) were not run.

The fast-corner hold slacks of run 4 are small (+0.018 ns in shift,
+0.024 ns in the functional mode), and the flow reads its routed
slacks with nominal extraction at both corners, where sign-off scales
the fast corner by 0.88. The ring clock's port skew is 1.10 ns against
its limit of 1.2 ns.

DRC, LVS, power, drop, equivalence and the gate-level simulations were
not run on these layouts. The whole run of the earlier layout failed
its gate-level simulation of the synthesis netlist and its crossing
lists, which this record does not address.
