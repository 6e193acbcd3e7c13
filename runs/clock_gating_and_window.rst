================================================================
clock_gating_and_window: clock gates, window side, scan chains
================================================================

1 Cause
=======

The kit has no flip-flop with an enable pin, so the trial synthesis
built every enabled register bit with a multiplexer of two cells. In
the partition the CFAR window alone holds (2W+1) x 7 x 16 bits that
load once a slot, and the partition came to 23,606 cells against an
estimate of 17,000. The top clocks stay on while the partitions'
gates are closed, so its large register banks set the standard-cell
power of an idle sector.

Synthesis now turns every enable that is shared by 8 register bits
or more into a clock gate of the kit's ``sg13g2_slgcp_1``, which the
kit's Liberty marks dont_use and the synthesis script frees for this
use. Smaller enables keep their multiplexers. The register rules of
the trial (registers kept by name, same polarity) are unchanged. The
gates leave synthesis with their test enable ``SCE`` on a constant,
so the scan step of both levels moves every such ``SCE`` to
``test_mode`` before the flop swap and removes the constant's
drivers. In ``shift`` every gate is then open and every flop sees
``scan_clk``. Gates that the RTL places (``u_gate0`` to ``u_gate3``)
already have ``SCE`` on ``test_mode`` and are left as they are.

2 Runs
======

Both levels were synthesized with ``make synth-part synth-top`` and
placed with ``make place-top`` on 4 threads, at the slow corner with
the functional constraints. The window sides other than the chosen
one were synthesized from scratch copies of the RTL in which only the
``WINDOW_SIDE`` default differed. The log lines behind the figures
are kept in ``tools/excerpts/clock_gating_and_window.txt``.

3 Partition and window side
===========================

The window side W is set between 6 and 12 to bring the partition
nearest 17,000 cells. With clock gates every W in that range stays
below it, so W = 12 was chosen. The partition's cells per unit are
listed below for each W, with clock gates.

.. table:: mtd_part cells per unit by W, with clock gates

   ================ ======= ======= ======= ======= ======= ======= =======
   Unit             W = 6   W = 7   W = 8   W = 9   W = 10  W = 11  W = 12
   ================ ======= ======= ======= ======= ======= ======= =======
   u_cfar           5,747   6,064   6,324   6,683   7,193   7,299   7,544
   u_doppler        3,817   3,846   3,817   3,816   3,957   3,829   3,823
   u_report         1,138   1,136   1,140   1,135   1,155   1,132   1,145
   u_clutter_map    1,077   1,064   1,068   1,059   1,065   1,066   1,068
   u_input          361     362     361     363     360     363     362
   u_store_port     552     544     538     543     560     544     542
   u_ctrl           307     306     303     308     320     307     304
   glue             315     332     324     356     342     336     332
   SRAM units       116     116     116     116     116     116     116
   Total            13,430  13,770  13,991  14,379  15,068  14,992  15,236
   Flip-flops       4,801   5,043   5,285   5,530   5,772   6,014   6,256
   Clock gates      553     583     613     644     674     704     734
   Gated bits       4,252   4,494   4,736   4,981   5,223   5,465   5,707
   Area (um2)       328,288 342,009 354,210 368,413 383,795 394,338 407,070
   Slack, estimate  +0.01   +0.01   +0.01   +0.09   +0.03   +0.06   +0.04
   ================ ======= ======= ======= ======= ======= ======= =======

Area is standard-cell area without the five SRAMs, and slack is
synthesis's own estimate of the layout in ns. Each step of W adds 242
flip-flops and about 300 cells, of which the CFAR takes most. At
every W, 85 bits in sets of fewer than 8 keep their multiplexers.
W = 10 and W = 11 lie within 80 cells of each other, which is the
spread of separate builds and not an effect of W.

The partition before and after is compared below.

.. table:: mtd_part before and after

   ============================== ================ ================
   Figure                         Trial, W = 8     Gated, W = 12
   ============================== ================ ================
   Cells                          23,606           15,236
   Flip-flops                     5,285            6,256
   Clock gates                    0                734
   Standard-cell area (um2)       421,364          407,070
   Slack, estimate                +0.23 ns         +0.04 ns
   ============================== ================ ================

W enters the testbenches and the model as one constant each
(``WINDOW_SIDE`` in ``tb/mtd_part_tb.sv``, ``tb/mtd_top_tb.sv`` and
``model/mtd_model.py``), and the top passes its own ``WINDOW_SIDE``
default to the segment stages, the timing unit and the partitions, so
both RTL defaults were set to 12. The cases in ``tests/cases`` were
generated again by ``model/make_cases.py``. Generated at W = 8 in a
scratch folder, the same script gave the committed cases byte for
byte. Both testbenches then passed all 18 runs in Verilator
(``bash tb/run_bench.sh verilator all``). The workload printed
``window_side 12``, ``cell_cycles 68`` and ``report_latency_cycles
918``, which is 102 cycles inside the (W + 3) x 68 = 1,020 allowed.

4 Top
=====

The top gained no clock gate. The asynchronous clear of every top
register comes through the test bypass of ``mtd_reset_sync``, a choice
between ``rst_n`` and the synchronized reset by ``test_mode``, and
synthesis keeps the multiplexer of every enable behind a clear that is
neither a reset input nor timed. Timing ``test_mode`` or the reset
ports in a scratch copy of the constraints changed nothing, nor did a
kit multiplexer cell as the bypass. The figures of scratch copies of
the RTL show what the bypass and the clock multiplexers cost.

.. table:: mtd_top cells with clock gates, scratch RTL at W = 8

   ================================================== ======= ======= ===========
   RTL                                                Cells   Gates   Gated bits
   ================================================== ======= ======= ===========
   As in the repository                               19,426  0       0
   Clock multiplexers replaced by wires               18,614  108     856
   Reset bypass removed                               13,093  435     3,405
   Both                                               11,190  557     4,360
   ================================================== ======= ======= ===========

Neither change can stand in the design, because both the bypass and
the multiplexers are needed in test mode. At W = 12 the top has
19,446 cells and 5,664 flip-flops.

5 Equivalence
=============

``make equiv-part`` proved the placed, scan-stitched partition at
W = 12 equal to its RTL, with ``scan_en`` and ``test_mode`` held at 0
and each clock gate taken as the enable of its flip-flops. The
equivalence job now reads the hints of the synthesis run, which name
the clock gates. The same job on a copy of that netlist in which one
gate of ``u_report`` took the enable of another gate ended as not
equivalent after about 2 minutes, so it failed as it should.

6 Scan chains
=============

Every chain at both levels must lie within 5% of one common target
length. The options for the flip-flop counts of this run (6,256 in a
partition, 5,664 in the top) are listed below.

.. table:: Chain count options

   ============= ============= ==================== ============== ========= =========================================
   Partition     Top           Lengths              Target         Spread    Ports
   ============= ============= ==================== ============== ========= =========================================
   8 chains      8 chains      782 and 708          745            +-4.97%   As in the RTL, 40 in all
   8 chains      7 chains      782 and 809 to 810   796            +-1.8%    Top ``scan_in[7]``, ``scan_out[7]`` unused
   9 chains      8 chains      695 to 696 and 708   701.5          +-0.9%    ``[8:0]`` a partition, 44 in all
   ============= ============= ==================== ============== ========= =========================================

Eight chains at each level meet the rule with the ports as they are,
and were used in this run. They hold it only for a target between
744.8 and 745.3, so one more flip-flop in every partition chain, or
one fewer in every top chain, breaks it. Seven top chains leave a
port pair unused, whose ``scan_out`` keeps the RTL's 0. Nine partition
chains need ``scan_in`` and ``scan_out`` of 9 bits on ``mtd_part``
(``SCAN_CHAINS`` = 9), top ports ``scan_in`` and ``scan_out`` of 44
bits with partition k on bits 8+9k to 16+9k, and the per-partition
scan wires and the isolation and clamp paths in ``mtd_top`` widened
to match.

7 Placement
===========

The partition outline follows the measured cell area. With the
window at 12 the synthesized area (407,119 um2 as the floorplan
measures it, plus 90,807 um2 of scan growth for 6,256 flops) is near
the trial's, so the north band lost one row and the partition is
1623.52 x 2218.86 um (core 1610.40 x 2203.74 um), against
1623.52 x 2222.64 um before. The top's die follows at
6594.24 x 2555.28 um. The placed results are listed below.

.. table:: Placed results, before and after

   ========== ============= ============ ============ ========= ========= ============ ============
   Level      Run           Cell area    Utilization  WNS (ns)  TNS (ns)  Worst setup  Worst hold
   ========== ============= ============ ============ ========= ========= ============ ============
   mtd_part   Trial, W = 8  522,603 um2  51.9%        0.00      0.00      +0.95 ns     -0.68 ns
   mtd_part   Gated, W = 12 527,847 um2  52.7%        0.00      0.00      +0.59 ns     -0.72 ns
   mtd_top    Trial, W = 8  508,418 um2  53.8%        0.00      0.00      +2.30 ns     +0.20 ns
   mtd_top    W = 12        510,240 um2  53.9%        0.00      0.00      +3.76 ns     +0.20 ns
   ========== ============= ============ ============ ========= ========= ============ ============

The floorplan check passed at both levels (13 and 8 checks), with 8
chains of 782 flops in the partition and 8 of 708 in the top.

8 Open points
=============

- The top has no clock gates until the reset bypass is changed in the
  RTL, so its register banks still clock in an idle sector.
- The partition's hold misses into the SRAMs (-0.72 ns with ideal
  clocks) are left to repair after the clock tree. The clock gates add
  a level to each partition tree, which the tree builder must balance.
- The eight-and-eight chain split meets the 5% rule by less than one
  flop a chain.
- The gating of enables was not checked for power. No workload power
  was computed.
- The specification, the interface document and the physical design
  document still give W = 8 and the trial's figures.
