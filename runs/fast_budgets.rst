================================================================
fast_budgets: release 3.0 timed at the fast grade's constraints
================================================================

1 Runs
======

Release 3.0's routed layout (the release run of commit 9024bd8) was
timed against the fast grade's constraints, ``constraints/fast/``, at
9.803 ns with 0.295 ns setup uncertainty. Both levels read sign-off's
extraction and the 2048-word SRAM that the layout holds. Every run
wrote into build ``h1`` on 2026-12-27.

The targets of ``scripts/budgets.mk`` ran at 09:10 UTC as ``make
budgets GRADE=fast``, read beside the Makefile by a make call of their
own because the Makefile did not include them yet, with the layout's
netlists and extraction folders and
``BUDGET_SRAM=RM_IHPSG13_1P_2048x64_c2_bm_bist``, given on the command
line, on 4 threads. It timed the partition alone in the functional,
shift and capture modes and the chip as one netlist in the functional
and standby modes, each at the slow and fast corners, and listed every
endpoint below 0.490 ns of setup slack. ``scripts/flat_timing.py``
with ``--sdc`` for each of the four top modes from
``constraints/fast/`` gave the chip's figures at both corners. To read
the change against the base, the partition was also timed with the
base's ``mtd_part.func.sdc``, which gave sign-off's figures to the
picosecond (+1.095 ns setup, +0.090 ns hold at the slow corner). The
clock leaves of the snapshot handshake were read in an sta session of
the top with the partition's Liberty views, by ``report_arrival`` on
the four clock pins. The 281 drivers of each partition that the
extraction leaves unannotated are spare-cell outputs, as the flat
timing check's annotation reader found on the same inputs.

2 Cause
=======

Four classes of path fall below 5% of the period, all inside the
partition (physical design, section 16.1). The doppler MAC misses
by 0.260 ns. Its path from ``mac_count[0]`` runs through five fanout
buffers to the weight ROM, a conditional negation and a 31-bit add,
9.3 ns in all, and the tree clocks its launch register 0.22 ns after
the capture register (0.11 ns after the common-path credit). The CFAR's reciprocal multiply keeps +0.189 ns,
and the reads of the store and of two map macros keep +0.424 and
+0.471 ns behind the 2048-word macro's 9.52 ns from clock to
``A_DOUT``. Every path that starts or ends in the top keeps 1.49 ns or
more.

.. code-block:: text

   FAIL flat_timing: negative slack: func/slow_1p08V_125C setup WNS -0.2599 ns TNS -1.7223 ns
   FAIL flat_timing: negative slack: standby/slow_1p08V_125C setup WNS -0.2599 ns TNS -1.7223 ns
     setup     u_doppler                  u_doppler                  clk>clk             -0.2599    13  u_doppler.add_imag[30]$_DFFE_PN0P_/D
     setup     u_cfar                     u_cfar                     clk>clk              0.1885     5  u_cfar.product_low[29]$_DFFE_PN0P_/D
     setup     u_store                    u_store_port               clk>clk              0.4237    31  u_store_port.read_data[56]$_DFF_PN0_/D

The architecture notes expected the partition's reset recovery from
``rst_n`` into the clutter map's capture registers to fail by about
0.6 ns. It keeps +0.530 ns, because the partition's input budget is a
share of the period and falls with it (6.808 to 5.882 ns), so the path
loses 0.565 ns of its +1.095 ns. An unchanged budget would have left
it at -0.40 ns. In the chip the same pins keep +2.978 ns from the
power control's release register.

3 Fix
=====

The fixes below are proposed in this order, and none was tried here.
The partition is synthesized at 9.803 ns first, since both failing
logic classes are adders and a multiplier that the release netlist
built for 11.347 ns. Where the doppler MAC still misses, the weight
ROM's code is taken into a register from the next value of
``mac_count`` and the negations go into the adder's carry-in, under
``MTD_GRADE_FAST``, which keeps every cycle count. The clock tree
then stops clocking the doppler and CFAR launch registers later than
their captures (0.1 to 0.2 ns each). The SRAM reads need no change:
from the kit's 1024-word Liberty, with the bank multiplexer and a wire
allowance, the store read is estimated at 8.25 ns from clock pin to
capture input and +1.0 to +1.7 ns of slack, provided each bank pair
faces the capture registers with the multiplexer beside them.

4 Before and after
==================

The table gives the same layout against the base's and the fast
grade's constraints. Endpoints are those below 5% of each grade's
period.

.. table:: Release 3.0 at the base's and the fast grade's constraints

   ============================================ ================= =================
   Figure                                       11.347 ns (base)  9.803 ns (fast)
   ============================================ ================= =================
   Partition setup, slow corner                 +1.095 ns         -0.260 ns
   Partition hold, fast corner                  +0.050 ns         +0.050 ns
   Partition endpoints below 5%                 0                 53
   Chip setup, func and standby, slow corner    +1.238 ns         -0.260 ns
   Chip setup, func, fast corner                +4.205 ns         +3.405 ns
   Chip hold, slow and fast corner              +0.090, +0.050 ns +0.090, +0.050 ns
   Chip endpoints below 5%                      0                 212
   Chip setup, shift and capture, slow corner   +0.124 ns         +0.124 ns
   Snapshot record, slow corner                 +3.756 ns         +2.956 ns
   ============================================ ================= =================

The chip's setup at the fast corner falls by the 0.8 ns that the
record's cap lost (4.5 to 3.7 ns), since that path is the worst there
in both runs. The base's figures are release 3.0's flat timing check
and, for the record, its sign-off of the top.

5 Not run
=========

No synthesis, layout or sign-off of the fast grade was run, so none
of the fixes is shown to work. The SRAM read of the fast grade is an
estimate from Liberty tables, not a timed path, and so is the 0.1 to
0.2 ns that a tree change would win. The top was not timed alone with the partition's Liberty
views at 9.803 ns, as sign-off times it, because those views were
written at 11.347 ns. The failure of ``scripts/budget_classes.py`` on
a bad input was seen once in build ``h1`` (a run folder with three
columns cut from its endpoint table, exit 2), but no bad case is kept
in ``tests/cases``.
