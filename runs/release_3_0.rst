================================================================
release_3_0: clean build and sign-off of release 3.0
================================================================

1 Run
=====

Release 3.0 is commit 9024bd8: release 2.1's deferred load request in
the RTL, and a new top layout with the clock-structure changes, the
scan order and the global-route settings of physical design section
15. A fresh clone with an empty build folder ran one command line,
from 04:29:56 to 07:12:15 UTC on 2026-12-27 (9,739 s wall):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It synthesized both levels, laid them out to GDS and wrote their
views, signed off the partition and then the top over the peak window
and, for the idle check, over the blanked sector, and ran the own
checks, views, maps, pictures, the cell report and the global route at
placement seeds 2 and 3 in one recipe. It ended with exit status 2,
because the top's scan hop check failed (section 4); every other own
check passed in the run, and none was run again by hand. The
partition's final DEF and netlist are byte for byte those of the
release 2.1 run, and its GDS differs only in the dates of its library
and structure records. ``--record`` renewed the top's rows in
runs/signoff.csv. The pictures and IR maps in doc/images come from this
run. ``make compare-views`` was run on the run's build afterwards,
against release 2.1's changed top (section 5).

2 Verdicts
==========

The sign-off verdicts, as printed, are given below.

.. code-block:: text

   SIGNOFF PASS mtd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN mtd_top-peak (not signed off): 29 passed; open: mutants; not applicable: lock,
                frozen, rebuilt, record
   OPEN  mutants      1 of 2 items passed, 4111 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  faults       10 of 10 items passed, 1595 s
   PASS  drc          3 of 3 items passed, 4804 s
   PASS  lvs          10 of 10 items passed, 1850 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  clocks       26 of 26 items passed, 1700 s

The top's mutant draw is that of releases 2.0 and 2.1, with the same
survivors, and the control set caught 18 of 20.

The own checks printed:

.. code-block:: text

   PASS scan_shift top build/mtd_top/final/mtd_top.v: 44 chains of 695 to 712 flops flushed ...
   FAIL scan_hops build/mtd_top/final/mtd_top.def: 2 fault(s)
   PASS xstate reset build/mtd_top/final/mtd_top.v: none unknown; 5927 register and output bits ...
   PASS xstate standby build/mtd_top/final/mtd_top.v: none unknown; ...
   PASS clamps build/mtd_top/final/mtd_top.v: 276 of 276 partition outputs clamped ...
   PASS tm2_spacing build/mtd_top/final/mtd_top.def: ... closest run over 50 um beside a wide line 18.18 um
   PASS flat_timing: 8 modes and corners, no negative slack, 1540 open spare outputs unannotated
   PASS idle_power: idle 2.992 mW ... over full load 35.410 mW ... is 8.4% (limit 15%)
   PASS views build/mtd_top/views/mtd_top.lef: pins, taps and arcs match the plan
   PASS ir_maps: every rail within 2.0% at 1.25 x peak
   PASS cell_classes mtd_top: chip placed without spares 99,807, limit 100,000
   hold-repair cells of mtd_top: 671 delay + 484 buffer = 1,155 in the final layout
   build/mtd_top/layout: overflow 0,tightest_area 86% at (2347.2, 230.4) (2376.0, 259.2) um
   build/mtd_top_seed2/layout: overflow 0,tightest_area 94% at (3988.8, 230.4) (4017.6, 259.2) um
   build/mtd_top_seed3/layout: overflow 0,tightest_area 91% at (2347.2, 230.4) (2376.0, 259.2) um

The four-state checks on the RTL, both scan shifts, the partition's
hop check and the clamp list of the views passed too.

3 Against releases 2.0 and 2.1
==============================

Release 2.0's figures are its release run's (run record
``release_2_0``); release 2.1 kept them on its changed top but where
named (run record ``release_2_1``). The top's hold-repair cells are
counted by ``make cell-report``.

.. table:: Top hold-repair cells by class

   ============================== ============ ============
   Endpoint class                 Release 2.0  Release 3.0
   ============================== ============ ============
   Holding to shadow crossing     833          0
   Partition inputs               410          337
   Shadow to active registers     276          under others
   Timing events to segment bus   170          69
   Output ports                   154          140
   Sample inputs to ``u_input``   80           87
   Scan ports                     10           26
   Ring ports, status and others  128          496
   Total                          2,061        1,155
   func, shift, capture           1,056, 712,  967, 72, 116
                                  293
   ============================== ============ ============

Release 3.0's others hold 125 cells from the clamps' status registers
into ``u_config.status``, 76 in the merge FIFOs and 21 within the
ring.

.. table:: Release figures

   ====================================== ============ ============ ============
   Figure                                 Release 2.0  Release 2.1  Release 3.0
   ====================================== ============ ============ ============
   Top instances, spares out              19,631       19,631       18,735
   Chip instances, spares out             100,703      100,703      99,807
   Top scan hop wire (um)                 173,735      173,836      131,091
   Delay cells on hops                    0            0            4
   Lockup latches on the top's chains     61           61           35
   Overflow, seeds 1, 2, 3 (tracks)       0, \-, \-    \-           0, 0, 0
   Fullest area, seeds 1, 2, 3            92%          \-           86, 94, 91%
   func setup, slow (ns)                  +3.267       +3.267       +3.525
   shift and capture setup, slow (ns)     0.000        0.000        +0.124
   Hold, fast, every mode (ns)            +0.020       +0.020       +0.047
   Flat timing setup, hold (ns)           0.000,       0.000,       +0.124,
                                          +0.040       +0.040       +0.050
   Port skew clk, ring_clk, scan_clk (ns) 0.325, 0.990 0.325, 0.994 0.322, 1.134
                                          0.626        0.632        1.139
   Clock slew, typical (ps)               \-           \-           66.4
   Power (mW)                             40.264       40.267       40.297
   Static IR drop, worst rail             0.20%        0.2016%      0.206%
   IR at 1.25 x peak, AO, MTD, VSS        0.22, 0.22,  0.22, 0.22,  0.23, 0.22,
                                          0.28%        0.28%        0.29%
   Idle power                             8.4%         8.4%         8.4%
   ====================================== ============ ============ ============

The holding-to-shadow crossing needs no hold cell now: the ring delay
chain keeps 11 cells, and in shift the holding bank clocks after the
shadow bank. The total still misses half of release 2.0's (1,030),
because the folded netlist's placement brought new classes, the clamp
status into ``u_config.status`` and the merge FIFOs, and left the
partition inputs at 337. The same flow gave 695 cells on release 2.0's
netlist (run record ``top_hold_cause``).

4 Failed and unchecked
======================

* The top's mutant bar: 24 of 30 against 26 (pending row
  ``mtd_top:mutants``).
* The top's scan hop check: 131,091 um against 130,000 um, and one
  delay cell on each of four hops, from a shadow register into
  ``u_segment1.out_i[8]`` and from the settings banks into
  ``u_config.status[30]``, ``[31]`` and ``[33]`` (pending row
  ``scan_hops_top``).
* The top's hold-repair cells: 1,155 against 1,030 (pending row
  ``hold_cells_top``).
* The global route at seeds 2 and 3 ran to stage 5_1 only. Their
  hold cells are in the run record ``top_hold_cause``, from the
  trials; they were not laid out to the end in the release run.
* The LEF and Liberty comparison with release 2.1 (section 5) was
  made after the run, on its build, since ``make signoff`` does not
  run it.

5 Views against release 2.1
===========================

``make compare-views VIEWS_BEFORE=<release 2.1 build>/mtd_top_eco/views``
on the run's build reads:

.. code-block:: text

   size: 6594.24 x 2559.06 -> 6594.24 x 2559.06 um (equal)
   signal pins: 229 -> 229, 0 added, 0 removed, 192 with other shapes
   supply taps: 3 -> 3, 0 added, 0 removed, 0 with other shapes
   slow: arcs 275 -> 275, 246 moved by more than 0.05 ns, 29 within it
   typ:  arcs 275 -> 275, 229 moved by more than 0.05 ns, 46 within it

The 192 pins keep their edge and layer and move along it by up to
115.9 um. The arcs that moved are listed in integration notes section
8.3.
