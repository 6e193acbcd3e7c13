================================================================
area_recovery: instances from synthesis to the final layout
================================================================

1 Accounting of release 1.1
===========================

``make cell-report`` was run on a copy of the release 1.1 build
(commit 9204a4e). Its last step, ``scripts/cell_origin.py``, follows
each instance from the synthesized netlist through the stage netlists
of the layout and gives every instance that appears or disappears the
stage and the reason. The reason comes from the name that the
inserting pass gives, from the master for ties and antenna diodes, and
from tracing for repair buffers. A repair buffer whose input goes back
through buffers and inverters to ``scan_en`` belongs to the
``scan_en`` tree, and one whose root net drives reset pins for at least
half of its loads belongs to a reset tree. Macros, fill and decap are
left out. At both levels the counts and the cell area agree with the
sign-off reports, and the step fails on any instance that it cannot
attribute. The tables are also written as CSV files to
build/checks/cell_origin.

1.1 Instances by stage and reason
---------------------------------

The partition's instances are listed below by reason and by the stage
that added (+) or removed (-) them. The routing, ECO and final stages
add and remove none. Final and um2 give the instances of each origin
on the final layout and their area.

.. table:: mtd_part instances by reason and stage

   ========================= ====== =========== ========== ======= ====== ======= ====== =======
   Reason                    Synth. 2_floorplan 3_1_global 3_place 4_cts  5_1_grt Final  um2
   ========================= ====== =========== ========== ======= ====== ======= ====== =======
   Synthesized cells         15,237 -103        -570               -29            14,535 492,089
   Fanout, slew, capacitance                    +1,416     +292    +10    +57     1,303  9,624
   Setup                                                           +98            98     572
   ``scan_en`` tree                             +1,230     +50     +81    +15     1,366  9,458
   Reset tree                                   +1,082     +81     +5     +11     1,179  9,468
   Hold, delay cell                                                +582   +12     594    9,522
   Hold, buffer                                                    +165   +96     261    1,989
   Clock tree                                                      +1,086         1,086  19,443
   Tie                                                     +725                   725    5,262
   Port buffer                                  +9         +184                   191    2,305
   Antenna                                                                +2      2      11
   Removed layout cells                                    -266    -218
   Instances                 15,237 15,134      18,301     19,367  21,147 21,340  21,340 559,742
   ========================= ====== =========== ========== ======= ====== ======= ====== =======

The synthesized cells grow from 406,759 um2 to 492,089 um2 with the
scan flip-flops and the resizing of the layout. Of the 570 buffers
that timing-driven global placement removed, 121 stood on tied nets.
The 103 removed at the floorplan drove the tied test enables of the
clock gates, which the scan step moves to ``scan_en``. The ties are
those of the five SRAMs, one to a pin, 720 on the BIST pins and 5 on
``A_DLY``, beside the 2 of synthesis. Hold cells count here by the
master with which they were inserted.

The top's instances are listed below in the same way.

.. table:: mtd_top instances by reason and stage

   ========================= ====== =========== ========== ======= ====== ========= =========== ======= ======= ========= ====== =======
   Reason                    Synth. 2_floorplan 3_1_global 3_place 4_cts  4_1_shift 4_2_capture 5_1_grt 5_3_eco 5_4_shift Final  um2
   ========================= ====== =========== ========== ======= ====== ========= =========== ======= ======= ========= ====== =======
   Synthesized cells         11,864             -608       -1      -26                                                    11,229 415,400
   Fanout, slew, capacitance                    +1,362     +360    +7                           +64     +1                1,262  10,206
   Setup                                                           +434                                                   434    3,119
   ``scan_en`` tree                             +913       +100    +391                         +35                       1,036  7,579
   Reset tree                                   +950       +240    +127                         +52                       1,245  10,479
   Hold, delay cell                                                +1,552 +484      +98         +157            +4        2,295  35,608
   Hold, buffer                                                    +422   +292      +12         +309            +19       1,054  8,769
   Clock tree                                                      +1,437 +11                                             1,448  29,773
   Tie                                                     +8                                                             8      58
   Port buffer                                  +8         +208                                                           216    1,816
   Partition interface              +471                                                                                  471    4,333
   Removed layout cells                                    -4      -1,055
   Instances                 11,864 12,335      14,960     15,871  19,160 19,947    20,057      20,674  20,675  20,698    20,698 527,139
   ========================= ====== =========== ========== ======= ====== ========= =========== ======= ======= ========= ====== =======

The clock tree holds the trunk and bank buffers (18), the port
register delay cells and their buffers (26 and 18) and the ring delay
(11) beside the tree builder's 1,375 cells. The partition interface is
the input buffer under each partition pin (460) and the ``test_mode``
feed (11).

The ``scan_en`` and reset trees take 2,545 instances and 18,926 um2 in
the partition and 2,281 instances and 18,058 um2 at the top. Global
placement (``3_1_global``) inserted 90% of them in the partition and
63% at the top. The
top's reset trees start at the test-mode reset multiplexers (971 final
cells behind ``_4184_``, 229 in ``u_ring``), the rest at ``rst_n``,
``pwr_mtd_ok`` and a tied reset.

1.2 Hold cells by endpoint
--------------------------

The hold repairs of each stage are listed below with the corner that
bound them. These are the corners that failed in the stage's report
from before its repair or, where no such report is written, the corner
left nearest the margin. A hold buffer that a later repair sized to a
delay cell, and a port or repair buffer sized to one, counts as a
delay cell of the stage that made it one. The final layouts hold 724 delay cells
and 250 hold buffers in the partition and 2,448 and 926 at the top.

.. table:: Hold repairs by stage

   ======== =========== ======= ========== ============== ========== =========== =============
   Level    Stage       Mode    Corner     Delay cells in Buffers in Final delay Final buffers
   ======== =========== ======= ========== ============== ========== =========== =============
   mtd_part 4_cts       func    fast       582            165        695         154
   mtd_part 5_1_grt     func    fast       12             96         29          96
   mtd_top  4_cts       func    fast       1,552          422        1,573       294
   mtd_top  4_1_shift   shift   slow, fast 484            292        526         292
   mtd_top  4_2_capture capture slow, fast 98             12         98          12
   mtd_top  5_1_grt     func    fast       157            309        247         309
   mtd_top  5_4_shift   shift   slow, fast 4              19         4           19
   ======== =========== ======= ========== ============== ========== =========== =============

The partition's hold cells are listed below by the pins that they
reach through the chain of added cells, SRAM pins by group. A pin
reached from cells of two rows counts in both, and once in the total.

.. table:: mtd_part hold cells by endpoint class

   ==================================== =========== ======= ====
   Endpoint class                       Delay cells Buffers Pins
   ==================================== =========== ======= ====
   SRAM ``A_DIN``                       312         118     287
   SRAM ``A_BM``                        287         96      301
   SRAM ``A_DIN`` or ``A_BM`` and SCD   8           0       20
   SRAM ``A_ADDR``                      12          17      22
   SRAM ``A_REN``, ``A_WEN``, ``A_MEN`` 0           8       5
   Register D                           104         1       105
   Register SCD                         1           8       9
   Output port                          0           2       2
   Total                                724         250     746
   ==================================== =========== ======= ====

The top's hold cells are listed below by the endpoint groups of the
run record ``top_capture``. The clock tree's 37 delay cells (port
register and ring delay) are no longer among them.

.. table:: mtd_top hold cells by endpoint group

   ===================== =========== ============ ============== ============ ============= =============== =====
   Group                 Delay, func Delay, shift Delay, capture Buffer, func Buffer, shift Buffer, capture Pins
   ===================== =========== ============ ============== ============ ============= =============== =====
   Crossing D pins       0           420          0              0            5             0               425
   Scan-in pins          925         29           0              387          207           0               1,445
   Partition ``cfg_``    254         0            0              24           0             0               146
   Partition ``seg_``    145         2            0              25           13            9               160
   Partition, other pins 6           0            0              0            0             0               4
   Output ports          21          2            98             16           1             3               51
   Other                 469         77           0              151          85            0               2,775
   Total                 1,820       530          98             603          311           12              4,973
   ===================== =========== ============ ============== ============ ============= =============== =====

The group Other is broken down below by the units that launch and
capture its paths. A launch may be an input port, or lie more than six
levels of logic back.

.. table:: mtd_top group Other by launching and capturing unit

   =============================== ================= =========== ======= ===================
   Launch                          Capture           Delay cells Buffers Modes
   =============================== ================= =========== ======= ===================
   ``u_config``                    ``u_config``      242         22      func 233, shift 31
   ``u_timing``                    ``u_segment0``    76          28      func
   Input ports                     ``u_input``       79          0       func
   Ports, ``u_config``, ``u_ring`` ``u_ring``        43          28      shift
   ``u_input``, ``u_timing``       ``u_beam_select`` 2           59      func 53, shift 8
   ``u_merge2``, ``u_merge3``      ``u_merge3``      0           37      func 21, shift 16
   38 other pairs                                    104         62      func 130, shift 36
   Total                                             546         236     func 620, shift 162
   =============================== ================= =========== ======= ===================

1.3 Causes
----------

Of the partition's 724 delay cells, 607 serve the SRAM data and mask
pins ``A_DIN`` and ``A_BM``, 12 serve ``A_ADDR``, and 104 are input
port buffers that the hold repair of ``4_cts`` sized to delay cells in
front of the ``u_input`` and ``u_ctrl`` registers. The SRAM cells
follow the write data and mask registers of ``u_store_port`` (266
delay cells into ``u_store``) and of ``u_clutter_map`` (into the four
``u_map`` macros), which drive the pins with no logic between. The
kit's Liberty gives ``A_DIN`` and ``A_BM`` a hold time of 0.37 ns at
the fast corner in the middle of its table (0.08 to 0.48 ns over it).
Sample paths, timed apart from the report on the ``4_cts`` database at
the fast corner with placement estimates, read 0.34 to 0.38 ns there,
against a clock-to-output of 0.14 ns and a macro clock 0.06 to 0.07 ns
after the register's. With the 0.10 ns margin each bit needs about
0.4 ns, two ``sg13g2_dlygate4sd3_1``. The slow corner's hold time is
0.99 ns, but the delay cells slow down with it, and the fast corner
bound the repair.

The top's group Other holds 546 delay cells and 236 hold buffers. The
run record ``top_capture`` gives 589 delay cells, counting the 37 of
the clock tree and the 6 into other partition pins, and its 6,229 pins
are the figure of release 1.0. Three unit pairs take 447 of the 782
cells, and the same timing on the top's ``4_cts`` database shows their
cause at the fast corner.

* ``u_config.shadow`` to ``u_config.active`` takes 263 of the 264
  cells from ``u_config`` to itself. These are bit copies with no logic
  between two banks whose gates hang on different bank buffers of the
  trunk. The active bank clocked 0.24 ns after the shadow bank, which
  left 0.01 to 0.04 ns of the 0.10 ns margin, so nearly every bit took
  one cell.
* The 104 cells from ``u_timing`` to ``u_segment0``, 95 of them from
  ``u_timing.event_*`` to ``u_segment0.out_*``, run from registers on a
  tap tree, clocked at 1.19 ns, into a gated bank of ``u_segment0``,
  clocked at 1.57 ns.
* The 79 cells from the ``smp_*`` inputs into the port registers of
  ``u_input`` follow the port register delay of the clock step
  (section 6.1 of the physical design). It clocks these registers
  0.14 ns after the arrival from which the input budgets count, so
  every input bit took one cell.

The rest are test-mode paths into the ring (71 cells, section 6.4 of
the physical design), inputs of ``u_beam_select`` and ``u_merge3``
through deep logic, and the status synchronizers into ``u_config``.

2 Changes
=========

Each change below removes cells at the cause that section 1 traced.
The trial figures come from layouts of the flow at each step on the
release 1.1 netlists; section 3 gives those of the release.

2.1 Via resistance in layout timing
-----------------------------------

The platform's RC script sets every via cut to a tenth of the
resistance that the technology LEF states and that sign-off extracts
with. The top's clock trunk climbs a via stack at every buffer, so the
flow's extraction read the core tree 0.15 to 0.19 ns early against
sign-off at the fast corner (run record ``hold_estimate``). Both
levels' setup now give the cuts the LEF's values. On the release 1.1
layout the flow's extraction then reads a shadow register's clock at
1.454 ns, sign-off's SPEF at 1.453 ns and the global-route estimate at
1.426 ns. The routed repairs and the hold margins of section 2.6 rest
on this agreement.

2.2 Partition ties and SRAM clocks
----------------------------------

After the first repair of the placement, the tied SRAM pins of each
macro are tied again from shared cells of at most 8 loads beside the
pin edge. The partition went from 727 to 97 tie cells, with the
farthest pin 63 um from its cell.

Each SRAM's hold time of about 0.35 ns on ``A_DIN`` and ``A_BM`` at
the fast corner is now met at the clock. An SRAM whose clock can lead
from a net within 300 um takes ``A_CLK`` from the first net up its
branch at which it arrives 0.30 ns earlier, through a buffer beside
the tap and one beside the pin; the store SRAM does. The four map
SRAMs would take theirs 860 to 930 um away, so the clock gates of the
banks that write them take delay cells instead, each kept only if it
lowers the estimated hold cells.

The lead alone, on all five SRAMs, took the 607 delay cells on those
pins to 1 in a first trial, and the partition to 20,152 instances with
37 delay cells in the first release run (commit 40df76f). That run
missed one target: the free-running clock wire to each map SRAM and
its buffers cost 0.13 mW of the partition's 9.19 mW (sign-off's
instance power), and the chip's full-load power rose 2.8% over release
1.1. With the write banks the partition held 20,260 instances and 158
delay cells in a trial, but the write registers came 0.95 ns after
the mean clock arrival at the slow corner, against sign-off's 0.5 ns.
Capped at 0.40 ns, the 18 write gates take 19 cells, and the trial
held 20,256 instances, 187 delay cells and 9.083 mW (sign-off's
power, against 8.971 mW in release 1.1).

2.3 Scan order at the top
-------------------------

The chains are rebuilt after the clock tree, core before ring, from
the latest clock group to the earliest, with whole leaves along the
serpentine within a group. Every hop then captures no later than it
launches, and no lockup latch is needed. In a trial on the release 1.1
flow the scan-in delay cells fell from 954 to 12 and the hold buffers
on them from 594 to 1, and the top from 20,698 to 19,584 instances.

2.4 Launch banks
----------------

The segment banks that launch the settings and the event bus into the
partitions, and the two banks that copy 428 bits into a bank on
another gated tree (the ring's configuration into its holding
registers, the core's shadow into its active registers), take delay
cells behind their clock gates, each kept only if it lowers the
estimated hold cells over every data pin and partition input. A
partition's view asks 0.5 to 0.6 ns of hold at its inputs at the fast
corner. In the trial of this step the delay cells on partition pins
fell from 403 to 121 and the top's delay cells from 1,012 to 697.

2.5 Test-mode hold on global routes
-----------------------------------

The shift and capture repairs moved from behind the clock tree to
behind global routing, where the estimate reads the core trunk within
0.03 ns of sign-off, and the ring delay is set there by the hold cells
that each count of cells saves. Balancing the 428-bit crossing needs
more delay than the ring's status registers, which are port
registers, allow in the test modes, so their gate now taps the delay
chain where it keeps them within 1.1 ns of the ring's functional mean.
In the trial the shift and capture stages added 109 cells, against
886 at placement in release 1.1, and sign-off read 1.168 ns of port
skew in shift against 1.5 ns.

2.6 Hold margins
----------------

The margins of every repair stage now follow the measured error of its
parasitics (section 6.5 of the physical design): in the partition
0.08, 0.05 and 0.04 ns after the tree, after global routing and on the
routed database, and at the top 0.05, 0.10, 0.07 in the test modes on
global routes and 0.07 ns on the routed database. A first choice at
the 99.9th percentile everywhere left the top with 1,133 delay cells,
one at the 99th everywhere the partition with 20,391 instances; each
level keeps the percentile that gave it fewer cells.

2.7 Buffers
-----------

The partition's 4,998 buffers and inverters against 1,432 at synthesis
were read by origin (section 1.1). The placement's repair passes take
most of them: 1,416 at global placement for fanout, slew and
capacitance, and the ``scan_en`` and reset trees (2,545 instances),
which the library's fanout limit of 8 forces on nets of 6,256 loads.
A trial with the placement's repair passes turned off
(``-keep_resize_below_overflow 0``) left those nets to the later
repair, which added 3,007 buffers on 506 nets and overflowed global
routing by 902 tracks, so no stated cause shows these buffers to be
unneeded and they stay.

3 Release 1.2
=============

``make cell-report`` ran on the build of the release 1.2 run (commit
c0b1e3a, run record ``release_1_2``), with the accounting script of
commit 974672d, which names the new clock cells and the placement's
three hold buffers. Every instance is attributed at both levels, and
the counts and cell area agree with sign-off's.

.. code-block:: text

   PASS cell_origin mtd_part: synthesis 15,237 + 6,740 added - 1,726 removed = final 20,251, every instance attributed
   PASS cell_origin mtd_top: synthesis 11,864 + 8,450 added - 1,587 removed = final 18,727, every instance attributed
   chip: synthesized 4 x 15,237 + 11,864 = 72,812, placed 4 x 20,251 + 18,727 = 99,731

The instances of both levels are listed below by class for release 1.1
and release 1.2.

.. table:: Instances by class, release 1.1 and 1.2

   ======================= ========= ========= ========= =========
   Class                   Partition Partition Top       Top
                           1.1       1.2       1.1       1.2
   ======================= ========= ========= ========= =========
   Registers and latches   6,256     6,256     5,724     5,724
   Logic                   6,813     6,813     4,520     4,520
   Buffers and inverters   4,998     5,095     6,481     6,271
   Clock gates and trees   1,820     1,821     1,516     1,454
   Delay cells             724       168       2,448     749
   Tie cells               727       97        9         9
   Antenna cells           2         1         0         0
   Total                   21,340    20,251    20,698    18,727
   ======================= ========= ========= ========= =========

The hold cells of the top are listed below by the endpoint groups of
section 1.2.

.. table:: mtd_top hold cells by endpoint group, release 1.1 and 1.2

   ===================== ========== ========== ========== ==========
   Group                 Delay, 1.1 Delay, 1.2 Buffer,    Buffer,
                                               1.1        1.2
   ===================== ========== ========== ========== ==========
   Crossing D pins       420        0          5          25
   Scan-in pins          954        18         594        9
   Partition ``cfg_``    254        111        24         29
   Partition ``seg_``    147        86         47         31
   Partition, other pins 6          3          0          1
   Output ports          121        124        20         80
   Other                 546        407        236        473
   Total                 2,448      749        926        648
   ===================== ========== ========== ========== ==========

The partition's hold cells fell from 724 delay cells and 250 buffers
to 168 and 441. The SRAM data and mask pins take 87 delay cells and
334 buffers against 607 and 214, the write banks of the map SRAMs
having moved 0.4 ns at most (section 2.2); register D pins keep 75
delay cells, 104 before. The top's group Other still holds the shadow
to active copy of ``u_config`` and the event bus into segment 0, now
padded mostly with buffers. The placement's repair passes, the
``scan_en`` and reset trees and the clock trees stay about as in
release 1.1.

4 Targets
=========

The targets of this work are listed below with the figures of release
1.1 and release 1.2, all from the two releases' sign-off runs, own
checks and ``make cell-report``.

.. table:: Targets of release 1.2

   ================================ ============== ============== ============== ======
   Target                           Limit          Release 1.1    Release 1.2    Met
   ================================ ============== ============== ============== ======
   Placed instances, 20 SRAMs       101,000        106,058        99,731         yes
   Top delay cells                  1,000          2,448          749            yes
   Partition tie cells              100 each       727            97             yes
   Partition setup, slow            positive       +0.786 ns      +0.650 ns      yes
   Partition hold, fast             positive       +0.067 ns      +0.045 ns      yes
   Top setup, slow, worst mode      positive       +2.126 ns      +2.254 ns      yes
   Top hold, fast, worst mode       positive       +0.026 ns      +0.061 ns      yes
   Flat timing, setup and hold      positive       +0.884, +0.020 +0.873, +0.045 yes
   Partition verdict                PASS           PASS           PASS           yes
   Top verdict                      mutants only   OPEN, mutants  OPEN, mutants  yes
   Own checks and views             pass           pass           pass           yes
   Idle power                       15%            8.3%           8.3%           yes
   Full-load power, chip            +2%            35.042 mW      35.466 mW      yes
                                                                  (+1.2%)
   Top sign-off power               +2%            39.929 mW      40.354 mW      yes
                                                                  (+1.1%)
   Static IR drop, top              +2%            0.233%         0.237% (+1.6%) yes
   Static IR drop, partition        +2%            0.081%         0.027%         yes
   ================================ ============== ============== ============== ======

The full-load power is that of the idle check (typical corner, top and
four partitions), the top's sign-off power that of its peak window;
both are estimates on the SRAMs' Liberty views. The first release run
(commit 40df76f) met every target but these two power figures
(36.029 mW, +2.8%, and 40.917 mW, +2.5%) and the top's IR drop
(0.239%, +2.7%), for the map SRAMs' clock wires of section 2.2.

5 Not done
==========

* The scan order is set behind the clock tree, before the ring delay
  and the status tap; the hop from the status group into the ring's
  configuration bank takes 4 delay cells (design review 2.9, R1).
* The hold margins rest on one trial layout and its final database;
  the percentile of each level was chosen on the cell counts of two
  trials.
* The ``scan_en`` and reset trees (2,423 instances in a partition,
  2,351 at the top) and the placement's repair passes stay: a trial
  without those passes overflowed global routing by 902 tracks.
* The top's group Other holds 880 hold cells, most of them on the
  shadow to active copy and the event bus into segment 0, whose banks
  the launch-bank step moved by one cell or none.
