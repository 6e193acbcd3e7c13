================================================================
gunwale-mtd release notes
================================================================

1 Releases
==========

Each release is one commit, built and signed off from a clean
checkout with an empty build folder by ``make signoff
SIGNOFF_FLAGS=--record``. Its run record in runs/ gives the verdicts
and figures. The releases are listed below.

.. table:: Releases

   ========= ======================== ==================================================================
   Release   Commit                   Change
   ========= ======================== ==================================================================
   3.2       ``9131835``              Skipped flag of a run that ends while a later run is in progress;
                                      new top layout with trees by place, partition of 2.0
   3.1       ``44cd7d2``              End-of-CPI reports: CPIs skipped past 255 owed reports, lost flag
                                      after a partition reset; new top layout, partition of 2.0
   3.0       ``9024bd8``              New top layout with release 2.1's change in the RTL, hold repair
                                      removed at its clock cause, scan order split along the spine,
                                      global route at three placement seeds
   2.1       ``a5b9105``              Deferred load request in the configuration ring, a metal-only
                                      change on release 2.0's routed top
   2.0       ``298adec``              New base layout: sticky-error clear in the RTL, spare cells, scan
                                      order along the placement, global route without overflow
   1.3       ``dbcb0a0``              Sticky-error clear as an engineering change on release 1.2's
                                      routed top
   1.2       ``c0b1e3a``              Area recovery: hold, tie and repair cells removed at their cause
   1.1       ``9204a4e``              Scan capture timed at both levels
   1.0       ``9ea808a``              First release
   ========= ======================== ==================================================================

The status, targets and results of release 3.2 are given in the
README. Those of the earlier releases follow.

2 Earlier releases
==================

2.1 Release 3.1
---------------

Release 3.1 is commit ``44cd7d2``, with the test commit ``4611a33``
after it. It skips CPIs past 255 owed end-of-CPI reports, flags the
first report after skipped CPIs, and sets ``lost`` in the reports
whose markers a partition reset destroyed (section 4.5). The top was
laid out again over release 2.0's partition (physical design, section
17).

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``44cd7d2`` signed off the partition (SIGNOFF PASS, 28 checks) and
gave the top SIGNOFF FAIL with 28 checks passed
(runs/cpi_report_repair.rst, run ``rel31``): 3 of its 15 planted faults
went uncaught, because the skipped-CPI trials ran only in the extra
bench, and the mutant bar was open at 24 of 30. On ``4611a33``, which
moves those trials into ``power_cycle``, sign-off's test checks caught
15 of 15 faults, with the mutant bar open at 25 of 30. The top's
placed instances other than spares took the chip to 100,332 against
100,000, its hold-repair cells were 1,208, its scan hop wire 131,112
um with 6 delay cells, and its global route overflowed by 1 track at
placement seed 3. A report taken while a later run of skipped CPIs was
in progress neither carried nor cleared the flag of the run before it
(section 4.6).

2.2 Release 3.0
---------------

Release 3.0 is commit ``9024bd8``. It lays the top out again over
release 2.0's partition, which rebuilds unchanged. Release 2.1's
metal-only change is folded into the RTL, where rtl/mtd_ring.v carries
the deferred load request of the specification, section 3.7.2
(section 4.4). The new top removes the holding-to-shadow crossing's
hold repair at its clock cause, orders its scan chains by arrival
slices along the spine and routes globally without overflow at three
placement seeds (physical design, section 15).

One ``make signoff SIGNOFF_FLAGS=--record``, from a clean checkout with
an empty build folder, ran every check and own check of both levels in
9,739 s (runs/release_3_0.rst). The partition was signed off (SIGNOFF
PASS, 28 checks). The top gave SIGNOFF OPEN on the mutant bar alone,
24 of 30 against 26, with 29 checks passed, ten planted faults caught
and DRC and LVS clean, so the top was not signed off. The run ended
with exit status 2 on the top's scan hop check: 131,091 um against
130,000 um, with a delay cell on each of 4 hops. The top's hold-repair
cells were 1,155 against 1,030, half of the 2,061 of the release 2.0
run (``298adec``), and its placed instances other than spares 99,807
against 100,000.

A host stall over more than 255 CPIs put the merge stages out of step
with the partitions' markers until a core reset, and a CPI cut by a
power fall could give an end-of-CPI report with azimuth 0 and lost at
0 (section 4.5). Both hold for every release up to 3.0.

2.3 Release 2.1
---------------

Release 2.1 is commit ``a5b9105``. It mends a refusal of the
configuration ring (design review 2.11, E1). A load request that met
the previous load's completion was refused as busy and could show
``load_status`` 3 over that load's report. Release 2.1 defers such a
request until the ring has seen the acknowledge fall (section 4.4).
The change is made in metal alone on release 2.0's routed top. 18
spare cells of one group take the new logic, no cell is added,
removed, moved or resized, and only Metal1 to Metal3 with Via1 and
Via2 change (physical design, section 14). The partition is release
2.0's. The patches of eco/ were applied to a copy of the sources, and
the changed top was signed off in its own configuration,
signoff/mtd_top_eco.toml.

One ``make signoff SIGNOFF_FLAGS=--record``, from 22:55 UTC on
2026-12-26 to 01:20 UTC on 2026-12-27, rebuilt release 2.0's databases
byte for byte, made the change and signed off all three configurations
(runs/release_2_1.rst). The partition was signed off (SIGNOFF PASS,
28 checks). Both tops gave SIGNOFF OPEN on the mutant bar alone, 24 of
30 against 26: release 2.0's top with 29 checks passed, and the
changed top with 30, among them the frozen check against release
2.0's routed top, its goals, equivalence with the patched RTL, the
planted faults (5 of 5), DRC and LVS. The changed top keeps release
2.0's figures within a few picoseconds: functional setup +3.267 ns
slow, hold +0.020 ns fast in every mode, port skew 0.325, 0.994 and
0.632 ns, 40.267 mW and 0.20% static drop. The top was therefore not
signed off.

The run ended with exit status 2 after 8,653 s, because own checks
missed targets. The changed top's scan shift (44 chains of 695 to 714
flops), four-state reset and standby, clamps (276 of 276), TM2.bR
(18.18 um) and idle power (8.4%, estimate) passed. Its scan hop wire
failed (173,836 um against 130,000), and its flat timing stopped on
one output that the change left open. That check was mended in commit
``350d577`` and run again on the run's build, with no negative slack,
setup 0.000 ns (head latch) and hold +0.040 ns. The RTL four-state
runs, the view check and the IR maps (0.22%, 0.22%, 0.28% at 1.25
times peak), which the run's recipe stopped before, were run on the
same build with the recipe's commands and pass (runs/release_2_1.rst,
section 4). The changed top's views are in build/mtd_top_eco/views
(integration notes, section 8.2), and its LEF equals release 2.0's.

Closed in release 2.1 (figures from its release run at commit
``a5b9105``):

* The busy refusal at a load's completion (E1, Z4). The patched bench
  runs 144 window trials inside ``reset_ring`` from a random start
  state, with requests in every cycle from one before the completion
  to two after ``ack_seen`` falls, ring and core resets in the window,
  writes while a load is in flight and a held core clock. It checks
  the three rules of interface 5.3 at every read, which release 2.0's
  RTL fails. Five planted faults of the new logic are caught (5 of 5).
* The metal-only change. Sign-off's frozen check passes with cells
  added, removed, moved and resized at 0 and 43 nets rerouted against
  the plan's bound of 46, and Via3 to TopMetal2 are unchanged.
  Equivalence with the patched RTL, synthesized afresh, passes.
* Z5. Make files outside tools/ reach the layout tool as
  ``LAYOUT_TOOL``.
* The review before layout (design review 2.13, F1 to F4) found no
  fault in the new logic, and its four findings were mended.

Still open, with release 2.0's figures where the change does not move
them: the tops' mutant bar, so neither top is signed off, the top's
scan hop wire (173,735 um in release 2.0, 173,836 um after the change,
against 130,000), the placed instances other than spares (100,703
against 100,000, release 2.0's layout) and the weaknesses of section
2.6.

The commits after ``a5b9105`` mend two own checks (flat timing's
reading of an open output, and the changed top's own checks run as
separate targets) and change documents, run records and
runs/signoff.csv.

2.4 Release 2.0
---------------

Release 2.0 is commit ``298adec``. It is a new base layout of both
levels with the function of release 1.3 (commit ``dbcb0a0``). The
sticky-error clear of the specification, section 3.7.1, is part of
the RTL, model and bench, and its four registers are scan flops on
the top's chains. The layout is made ready for changes in metal alone
and mends the findings that release 1.3 left open (design review 2.10,
X2 and X4):

* spare-cell groups at both levels, every cell within 400 um of one
  (physical design, section 13);
* the top's scan chains ordered along the placement by clock group,
  with lockup latches where a chain passes to a later tree, and no
  hold-repair delay cell on a scan hop (physical design, section 5);
* the top's global route without overflow, its cause mended in the
  spine (physical design, section 8.1).

RTL freeze is declared at commit ``b54c54e``. The changes after it,
each with the failing check or review finding that led to it, are
listed in the design review, sections 2.5 to 2.12. Release 2.0 takes
release 1.3's RTL change into rtl/ unchanged.

One ``make signoff SIGNOFF_FLAGS=--record``, from 17:54 to 19:39 UTC
on 2026-12-26, gave the results below (runs/release_2_0.rst). The
partition ``mtd_part`` was signed off (SIGNOFF PASS). The top gave
SIGNOFF OPEN, with every check passed but the mutant bar, 24 of 30
against 26. Two own checks missed their targets, the top's scan hop
wire (173,735 um against 130,000) and the chip's placed instances
other than spares (100,703 against 100,000). Every other own check
passed. Every hand-off view of both levels is new (integration notes,
section 8.1): the GDS, LEF, Liberty at three corners, final netlist,
SPEF per corner and mode SDC of both levels, the UPF with the clamp
list checked against the final netlist, and the IR maps. The commits
after it change only documents, run records, images and
runs/signoff.csv.

Closed in release 2.0 (figures from its release run at commit
``298adec``):

* The sticky-error clear is in rtl/, model/ and tb/. The cases equal
  the locked set, the five faults of the clear are fault tables of the
  top's configuration (5 of 5 caught), and its four registers are on
  the chains (5,692 top flops, 44 chains flushed by ``make
  own-checks``). The ECO stage and eco/ left main.
* Spare cells (X4): 10 groups in the partition (0.99% of its cell
  area, farthest cell 389.3 um) and 15 at the top (1.71%, 395.2 um),
  within the 2% and 400 um of the plan, held by the floorplan check.
* Scan hops: no hold-repair delay cell on a hop at either level (23 on
  7 hops at the top in release 1.3, R1 among them), with 61 lockup
  latches. The chains are within 0.14% of each other.
* Global route (X2): 0 tracks of overflow at the top (21 in release
  1.3) and 0 in the partition, both gates at 0.
* The partition's setup rose to +1.095 ns (+0.650 in release 1.3). The
  top holds +3.267 ns of functional setup and +0.020 ns of hold in
  every mode, idle power is 8.4%, and every IR rail is within 0.28% at
  1.25 times peak.
* The plan was reviewed before the layout runs (design review 2.12,
  Y1 to Y13), and its findings were fixed but Y8.

Open: the top's mutant bar (24 of 30), so the top is not signed off,
the top's scan hop wire, the placed instances other than spares, and
the weaknesses of section 2.6.

The targets of the requirements and of release 2.0 are listed below
against the results of that run. ``part_rel`` is the partition's whole
sign-off run and ``top_rel`` the top's (build/signoff/mtd_part and
build/signoff/mtd_top-peak of the release 2.0 run at commit
``298adec``). Own checks name their make target in that run.

.. table:: Release 2.0 targets against results

   ================================= ======================= ============================================ ===========================
   Target                            Requirement             Result                                       Run
   ================================= ======================= ============================================ ===========================
   Core clock, partition             11.347 ns (88.1 MHz)    setup +1.095 ns slow, hold +0.050 ns fast    part_rel, func
   Core and ring clocks, top         11.347 ns, 40 ns        setup +3.267 ns slow, hold +0.020 ns fast    top_rel, func and standby
   Scan shift, partition             50 ns                   setup +26.19 ns slow, hold +0.050 ns fast    part_rel, shift
   Scan shift, top                   50 ns                   setup 0.000 ns slow (a head latch borrows),  top_rel, shift
                                                             hold +0.020 ns fast
   Scan capture, both levels         50 ns (locked limits)   as shift at each level                       part_rel, top_rel, capture
   Uncertainty                       3% setup, 50 ps hold    in every mode's SDC                          sdc check, both levels
   Whole chip, flat                  no negative slack       setup 0.000 ns slow (latch), hold +0.040 ns  make flat-timing, 8 modes
                                                                                                          and corners
   Cycles per range cell             68 at most              68                                           part_rel and top_rel bench
   Report latency                    (W + 3) x 68 = 1,020    918 cycles at W = 12                         top_rel bench
   Window side W                     6 to 12, nearest 17k    12 (15,237 partition cells)                  part_rel
   Cells, synthesized                17,000 and 11,000       4 x 15,237 + 11,861 = 72,809                 part_rel, top_rel
   Instances, placed                 about 79,000, 20 SRAMs  4 x 20,268 + 19,631 = 100,703, 20 SRAMs,     part_rel, top_rel,
                                                             spares apart                                 make cell-report
   Instances other than spares       100,000 at most         100,703 (open)                               make cell-report
   Partition utilization             52%                     53.8% placed, 56.3% final                    make cell-report
   Partition aspect ratio            2:1 at most             1.37 (1623.52 x 2222.64 um)                  make cell-report
   Partition outline                 3,620,000 um2 at most   3,608,500 um2                                part_rel
   Top outline                       16,900,000 um2 at most  6594.24 x 2559.06 um = 16,875,056 um2        top_rel
   Channels between partitions       40 um at most           20 um                                        make check-floorplan
   Pin sides                         samples west, reports   as required, 229 top and 187 partition pins  floorplan check
                                     east, ring and test
                                     south
   Port budgets                      5.1, 4.5 and 20 ns      in the SDC of each mode                      sdc check, top_rel
   Port skew, top                    0.5, 1.2 and 1.5 ns     0.325 clk, 0.990 ring_clk, 0.626 scan_clk    top_rel clocks
   Port skew, partition              0.5 and 1.5 ns          0.155 clk, 0.144 scan_clk                    part_rel clocks
   Routing layers, partition         Metal1 to Metal5, grid  as required                                  part_rel routing
                                     on Metal5 and TopMetal1
   Routing layers, top               up to TopMetal1, power  as required                                  top_rel routing
                                     on TopMetal2
   Supply taps                       4 VDD_AO, 6 VDD_MTD,    16 TopMetal2 taps, north and south           floorplan check, top_rel
                                     6 VSS
   Static IR drop, partition         0.8% a rail             0.019% VDD, 0.024% VSS                       part_rel, make ir-maps
   Static IR drop, top               0.8% a rail             0.18% VDD_AO, 0.16% VDD_MTD, 0.20% VSS       top_rel, make ir-maps
   IR drop, both levels, 1.25 peak   2%                      0.22% VDD_AO, 0.22% VDD_MTD, 0.28% VSS       make ir-maps
   Idle power, standard cells        15% of full load        8.4% (2.97 of 35.38 mW), estimate            make check-idle-power
   Global route overflow             0 tracks, both levels   0 and 0 (21 at the top in release 1.3)       5_1_grt stage reports
   Spare cells                       2% of std-cell area,    partition 10 groups, 0.99%, farthest 389.3   make check-floorplan
                                     every cell within the   um; top 15 groups, 1.71%, farthest 395.2 um
                                     plan's 400 um
   Scan hop wire, top                130,000 um at most      173,735 um (open)                            make check-scan-hops-top
   Delay cells on scan hops          none                    0 at both levels (9 on port paths)           make check-scan-hops-*
   Scan chains balanced              within 5%               695 to 712 flops (44 chains)                 make own-checks
   Every VDD_MTD output clamped      all                     276 of 276                                   make own-checks, check-upf
   Four-state standby                no top state unknown    none unknown over 3 cuts                     make own-checks
   TM2.bR spacing                    5 um                    closest 18.18 um                             make own-checks
   DRC and LVS, partition            clean                   clean                                        part_rel
   DRC and LVS, top                  clean                   clean                                        top_rel
   Mutants caught, top               26 of 30, 14 of 20      24 of 30 (open), 18 of 20                    top_rel
   Mutants caught, partition         26 of 30, 14 of 20      29 of 30, 17 of 20                           part_rel
   Faults of the sticky-error clear  every one caught        5 of 5                                       top_rel faults
   ================================= ======================= ============================================ ===========================

The top's shift and capture setup reads 0.000 ns because a chain's
head latch borrows from its open phase, with about 24 ns left to the
flop that follows it (run record ``scan_order``). Power, idle power
and IR drop rest on the sign-off command's typical corner and its
workload runs, with the SRAM macros seen through their Liberty views,
so those figures are estimates. The idle check takes each partition at
its leakage in a blanked sector, since its root clock gate stays
closed there, and at its own workload's power at full load.

2.5 Instances against the estimate
----------------------------------

The requirements estimate about 79,000 placed instances with 20 SRAM
macros: 17,000 for each partition and 11,000 for the top. Synthesis
comes in under that, and placement, repair and the clock trees add
the rest. The classes below are those of ``make cell-report``
(scripts/cell_classes.py), counted on the synthesized netlist and on
the final layouts of the release runs of releases 1.2 (commit
``c0b1e3a``) and 2.0 (commit ``298adec``). Fill and decap cells are
left out, as sign-off leaves them out of its count, and the spare
cells are counted apart.

.. table:: Instances by class

   ======================= ========== ========== ========== ========== ========== ==========
   Class                   Partition  Partition  Partition  Top        Top        Top
                           synthesis  1.2        2.0        synthesis  1.2        2.0
   ======================= ========== ========== ========== ========== ========== ==========
   Registers and latches   6,256      6,256      6,256      5,728      5,724      5,789
   Logic                   6,813      6,813      6,813      4,516      4,520      4,524
   Buffers and inverters   1,432      5,095      5,215      1,547      6,271      7,302
   Clock gates and trees   734        1,821      1,778      68         1,454      1,295
   Delay cells             0          168        107        0          749        676
   Tie cells               2          97         97         2          9          45
   Antenna cells           0          1          2          0          0          0
   Total                   15,237     20,251     20,268     11,861     18,727     19,631
   Spare cells             0          0          330        0          0          495
   Estimate                17,000     17,000     17,000     11,000     11,000     11,000
   ======================= ========== ========== ========== ========== ========== ==========

The registers are the same at every stage, since scan only swaps each
flop for its scan twin. The top's 2.0 column adds the 61 lockup
latches of its own chains to the 36 of the partition chain inputs. The
buffers and inverters come from port buffering, the ``scan_en`` and
reset trees, which the library's fanout limit of 8 forces on nets of
thousands of loads, and repair of slew, capacitance and setup. The
clock cells are the gates and the trees built below them, with the
trunk, the port and launch-bank delay cells, the ring delay and the
SRAM clock buffers. The delay cells are hold repair. Run record
``area_recovery`` gives the tables and the causes. In release 2.0
each partition stays above its estimate by 3,268 instances and the
top by 8,631, mostly the buffer trees, the clock trees and, at the
top, the test-mode hold repair.

2.6 Weaknesses of releases 2.0 and 2.1
--------------------------------------

The points below were known in releases 2.0 and 2.1 and not mended
there. Those that still hold are also listed in the README.

* The top's mutant draw leaves survivors whose equivalence proofs
  stopped undecided at their CPU limit. That none of them changes what
  a port shows under the specified inputs rests on reasoning from the
  RTL and a probe of the bench runs, not on a proof. The scan_out gate
  only acts on partition scan outputs that the RTL ties to 0, and the
  window bound mutant moves the bound above 959+W, where no cell is
  sent. The map-idle term of a partition and the wake counter of
  ``mtd_power_ctrl`` only keep clocks running. The bench's gate-clock
  check catches both, but it reaches inside the design, which the
  sign-off bench may not, so it runs in ``make test`` alone. The
  partition 0 store-write condition needs a pulse write in the cycle
  after a lane read, which the slot schedule never gives. A clock
  gate's test enable held at 1 is set aside only when its proof ends
  within its CPU limit, so the figure moves between 24 and 25 with the
  machine's load (run record ``top_mutants``). The release 2.0 and 2.1
  runs caught 24 of 30. The draw lands on none of the sticky-error
  clear's logic, which five planted faults cover instead (5 of 5
  caught).
* The chip's placed instances other than spares are 100,703 in the
  release 2.0 run (4 x 20,268 + 19,631), over the 100,000 asked
  (99,748 in release 1.3). The top grew by 904 over release 1.3. Its
  hold repair in the test modes pads the holding-to-shadow crossing
  with about 700 more hold cells, because the ring delay stops at 6
  cells where tapping the status registers ahead of more cells breaks
  the estimate's port skew cap (physical design, section 11), and the
  61 lockup latches and their 33 ties add 94. The partition is 17
  above release 1.3 (run record ``area_recovery``, section 5).
* The top's scan hop wire is 173,735 um in the release 2.0 run against
  130,000 um asked (224,576 in release 1.3). Clock groups that overlap
  along the spine are each walked on their own, and their walks alone
  add up to about 148,000 um on this placement (physical design,
  section 5.1; run record ``scan_order``).
* Paths from ``scan_in`` ports into a chain's first element are timed
  to the port and hold hold-repair delay cells in the release 2.0 run:
  8 into the partition chain-input latches of ``u_lockup1`` at the top
  and 1 in the partition. No hop between two scan elements holds one.
* The top's global route reaches 0 tracks at one placement seed in the
  release 2.0 run, with the tightest area at 92% of what detailed
  routing can fill. In trials the same changes left 1 track at one
  seed of three (run record ``global_route``).
* One metal-only change was made on the spares (release 2.1, 18 cells
  of one group, new wires of at most 93 um). The reach and the rule
  that an OAI21 drives at most 350 um before a spare buffer were not
  tried further. A used spare keeps its ``spare_`` name, so the cell
  report still counts it as a spare.
* The window trials of release 2.1 catch a request issued while
  ``ack_seen`` is still 1 (a planted fault) in only 1 or 2 of their
  144 trials a seed, and the bench runs one seed. The ring clock was
  run at its one specified period, 40 ns, and the trials ran on the
  netlist only in sign-off's gate-level check. A deferred request that
  a core reset meets during a host's shift is dropped without outcome
  2 (interface, section 5.3).
* The top bench's runs took 65.7 s of simulation in the release 2.0
  run (sign-off's figure ``rtl_simulation_s``), and 69.2 s at the base
  top and 75.8 s at the changed top in the release 2.1 run, above the
  40 s that sign-off's guidance for benches gives. The sticky-error
  trials add about 8 s.
* In release 2.0, a load request refused as busy in the ring cycle in
  which the previous load completes shows ``load_status`` 3 over that
  load's report, whose sticky errors the core has cleared. A 2.0 host
  must wait the 12 ``ring_clk`` cycles of a load before its next
  request (interface 5.3; design review 2.11, E1). Release 2.1 defers
  such a request instead.

2.7 Releases 1.3 and older
--------------------------

Releases 1.3 (commit ``dbcb0a0``), 1.2 (``c0b1e3a``), 1.1
(``9204a4e``) and 1.0 (``9ea808a``) each signed off the partition and
left the top open on the mutant bar alone (runs/release_1_0.rst to
runs/release_1_3.rst). Release 1.3 left the top with 21 tracks of
global-route overflow (design review 2.10, X2), 23 hold-repair delay
cells on 7 scan hops, 224,576 um of scan hop wire and no spare cells
(X4). Release 2.0 mended all but the hop wire (section 2.4).

3 Rebuilding an earlier release
===============================

An earlier release is rebuilt from its own commit, in a checkout of
its own with an empty build folder, by ``make signoff``. Release 2.1
is rebuilt as below.

.. code-block:: text

   git worktree add ../gunwale-mtd-2.1 a5b9105
   cd ../gunwale-mtd-2.1
   make signoff

Release 2.1's ``make signoff`` rebuilds and signs off release 2.0's
databases, then makes the change on a copy of the routed top and signs
it off in ``signoff/mtd_top_eco.toml``. The changed top alone came
from ``make eco-sources eco-synth eco-layout`` in that commit, which
builds the routed top that the change starts from. In that commit the
changed top's flat timing stops on the open output of section 2.3,
and the recipe stops before the checks that follow it. Their mend is
commit ``350d577``.

Release 2.0 is rebuilt in the same way from commit ``298adec``. It
has no change of its own, so its ``make signoff`` builds both levels
and signs them off.

Release 1.3 builds release 1.2's databases first and then applies its
change to a copy, so the same run also rebuilds release 1.2. Releases
1.2, 1.1 and 1.0 are rebuilt like release 2.0.

4 Behaviour by release
======================

4.1 Sticky input errors
-----------------------

``rate_error``, ``beam_error`` and ``pulse_abort`` (status bits
474:472) are cleared by a completed load from release 1.3 on, as the
specification (section 3.7.1) and the interface (section 5.3) give.
Releases 1.0 to 1.2 clear them at a core reset only, which also
restarts every partition's clear sweep and map learning. A host that
must work with both clears the bits by a core reset.

Release 1.3 made the clear as an engineering change on release 1.2's
routed top, and its four registers were on no scan chain. From release
2.0 the clear is part of the RTL and the four registers are scan
flops on the top's chains. The function is the same in both.

4.2 Layout
----------

Release 2.0 is a new layout of both levels, so every view of both
levels is new (integration notes, section 8.1). Each level holds
groups of spare cells for changes in metal alone (physical design,
section 13). The top's scan chains run along the placement with
lockup latches between clock trees (physical design, section 5), and
the partitions stand 37.8 um higher over a taller spine (physical
design, section 3.1). The pins keep their sides and order.

Release 3.0 lays the top out again over release 2.0's partition
(physical design, section 15), so the top's views are new and the
partition's are those of release 2.0.

Release 3.1 lays the top out again, from the repaired RTL, over the
same partition (physical design, section 17), so the top's views are
new once more (integration notes, section 8.4).

Release 3.2 lays the top out again over the same partition, with a new
placement step (physical design, section 18), so the top's views are
new once more (integration notes, section 8.5).

4.3 Scan
--------

The top's chains hold 5,692 flops from release 2.0 (5,688 before),
since the four registers of the sticky-error clear are on them, and
lockup latches that add no shift cycle. The chain lengths are 711 to
712 (711 before).

In release 3.1 the top's own chains hold 5,752 flops, 719 a chain,
with the registers of the end-of-CPI report repair. Release 3.2 has
one register fewer in the timing unit, so they hold 5,751, 718 to 719
a chain.

4.4 Load request after a completion
-----------------------------------

Release 2.1 defers a load request that arrives from the completion of
the previous load until the ring has seen ``ack`` fall, where release
2.0 refuses it as busy and can write outcome 3 over the completed
load's report (interface, section 5.3). A host sees the following
differences.

* A request in that window reads outcome 1 of the completed load, with
  that load's report under it, and its own configuration is loaded
  next. Release 2.0 shows 3 over the report.
* A request while a load is in flight, with the ring not shifted since
  that load's request, changes nothing, since the load in flight
  carries the same configuration. Release 2.0 shows 3.
* A deferred request that meets a core reset reads outcome 2.
* The host rule of release 2.0, a wait of 12 ``ring_clk`` cycles after
  each request, is no longer needed.

A host that keeps the release 2.0 rule sees the same outcomes on both
releases. The change is made in metal alone on spare cells of release
2.0's top (physical design, section 14), so release 2.1 needs new
masks for Metal1, Via1, Metal2, Via2 and Metal3 only. Its views are
listed in the integration notes, section 8.2.

Release 3.0 behaves as release 2.1. Its RTL carries the deferred
request (rtl/mtd_ring.v), where release 2.1 made it in metal alone.

4.5 End-of-CPI reports
----------------------

Release 3.1 keeps the merge stages in step with the partitions after a
host stall of any length, and flags the end-of-CPI reports whose
markers a partition reset destroyed (interface, sections 4.2 and
4.3). A host sees the following differences.

* A CPI whose pulse 0 comes while 255 end-of-CPI reports are owed is
  skipped, with every later CPI until none is owed, and the first
  end-of-CPI report after them has bit 45 (``skipped``) at 1. Up to
  release 3.0 the merge stages stopped counting ends of pulse 7 at 255
  while the partitions went on queueing markers, so after such a stall
  end-of-CPI reports were lost, later markers paired with the wrong
  barriers, and every later detection was dropped until a core reset.
* A partition reset after the partition had a CPI's pulse-0 header, or
  while the CPI's report waited in its merge stage, sets ``lost`` in
  that CPI's end-of-CPI report. Up to release 3.0 such a report could
  carry ``lost`` at 0 with azimuth 0.
* Bit 45 was reserved and 0 up to release 3.0. A host that ignores it
  reads every other field as before.

A host that reads reports at least as fast as CPIs end, and whose
partitions stay powered, sees the same reports on both releases.

4.6 Skipped flag
----------------

Release 3.2 puts the skipped flag of a run of skipped CPIs on the
first end-of-CPI report that leaves the merge chain after that run has
ended, also when a later run has begun by then (interface, section
4.3). In release 3.1 a report that left during a later run neither
carried nor cleared the flag of the run before it, so that run went
unflagged and the flag moved on to the first report after the later
run. A host sees a difference only when a second run begins before
the first report after a run has left the merge chain, that is when
the host stops again with that report behind full port registers and
255 more CPIs end before it goes on.
