================================================================
skip_flag_repair: skipped flag after two runs, new top layouts
================================================================

1 Cause and repair
==================

In release 3.1 the timing unit held ``skip_flag`` back while a run of
skipped CPIs was in progress and cleared it only on a take outside a
run. A report that the output register took during a later run
neither carried nor cleared the flag of the run before it, so that run
went unflagged and the flag moved on to the first report after the
later run. ``skip_flag`` is now armed when a run ends and cleared by
the next take, and ``skipping`` alone marks the run in progress
(specification, section 3.5; interface, section 4.3). The change is
commit ``5f40f66``, in both grades. The partition's RTL is unchanged.

Both tops were laid out again with a new placement step, and both
grades were built and signed off from one commit, ``9131835``, each in
a clean clone with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 LAYOUT_THREADS=8 SIGNOFF_CORES=7``
and the same with ``GRADE=fast``, side by side on 2026-12-28.

.. table:: Runs of the repair

   ========================================== ===================== =====================================================
   Run                                        Time (UTC)            Command
   ========================================== ===================== =====================================================
   Old RTL, new RTL and planted faults        04:50 to 06:18        ``BENCH_RTL`` with the RTL of ``8534b6b``
   Layout trials, both grades                 04:47 to 06:10        ``make layout-top``, ``make grt-top
                                                                    TOP_PLACE_SEED=N``, with and without ``GRADE=fast``
   Timing groups of the trials                05:00 to 06:12        ``signoff run --only slack,electrical,clocks``
   rel32, base, whole                         06:29 to 09:07        ``make signoff SIGNOFF_FLAGS=--record``
   fast3, fast grade, whole                   06:29 to 09:17        ``make GRADE=fast signoff SIGNOFF_FLAGS=--record``
   ========================================== ===================== =====================================================

2 Test
======

The third trial of ``stall_skip_trials`` (``stall_skip`` and
``power_cycle``) lets 257 end-of-CPI reports wait behind a stopped
port with 13 CPIs skipped, takes 255 of them with the bench's new
ready mode, then runs 270 more CPIs whose first report leaves the port
while a second run is in progress. On the RTL of ``8534b6b`` both runs
fail in both grades and in both simulators, with one error each:

.. code-block:: text

   BENCH ERROR at 2580387.7 ns, cycle 227387: CPI az b74: end-of-CPI skipped flag 0, expected 1
   BENCH FAIL: 1 errors in stall_skip

On ``5f40f66`` the 22 top runs pass in both grades in the cycle-based
simulator (152.7 s and 154.0 s of runs) and in the four-state
simulator (35.3 s and 27.6 s). A copy of the case that asks for 258 of
257 reports fails with ``257 of 258 end-of-CPI reports taken in 18320
cycles``. ``power_cycle`` grows from 602,197 to 670,476 cycles.

The four planted faults of the skipped flag each fail ``power_cycle``
in both grades: ``report_skip_removed``, ``report_skip_flag_early``
(now armed as a run starts), ``report_skip_flag_twice`` and the new
``report_skip_flag_held``, the fault of release 3.1. With the first two
trials alone, ``report_skip_flag_twice`` and ``report_skip_flag_held``
pass on the new RTL, since neither trial has a report right behind the
flagged one within the flag's two cycles.

3 Layout trials
===============

The release 3.1 flow gave the repaired base top 19,236 instances other
than spares (the chip 100,308 against 100,000), 818 delay cells, and
42 delay cells on 41 scan hops. The trials below followed the
instances and the global route. Instances are those other than spares
at the stage reached, and each row keeps the change of the row above
unless it says otherwise.

.. table:: Layout trials, base top

   ==== ===== ============================================== ====================== ===============================================
   Row  Seed  Change                                         Stage reached          Result
   ==== ===== ============================================== ====================== ===============================================
   a    1     release 3.1's flow on the repaired RTL         GDS                    19,236; hop wire 129,283 um, 42 delay cells
   b    1     the placer keeps none of its repair buffers    clock tree (stopped)   the ring reset's first stage needs a latch
   c    1     the first stage moves within its chain         global route (stopped) 18,425; 2 tracks, 96% at (2347.2, 230.4) um
   d    1     cell density 55% under the input pin fields    placement (stopped)    DPL-0033: fixed cells under the blockages
   e    1     routability target 0.9, in place of d          global route (stopped) 1 track, 95% at (1944.0, 230.4) um
   f    1     rows 12 um below the partitions, in place of e GDS                    18,886; hop wire 134,196 um, 11 delay cells
   f    2, 3  as f                                           global route           1 track (93%); 0 tracks (90%)
   g    1     ring status tap cap 0.90 ns                    GDS, timing groups     18,932 (chip 100,004); every item passes
   h    1     synthesis buffers removed before placement     GDS                    18,966
   i    1     trees by place for the wide nets, in place     GDS, timing groups     18,525 (chip 99,597); hop wire 141,210 um,
              of h                                                                  2 delay cells; every item passes
   j    1     as i, the trees' first level alone             global route           19,261 (i: 18,330)
   i    2, 3  as i                                           global route           1 track (90%); 0 tracks (89%)
   ==== ===== ============================================== ====================== ===============================================

Rows b to e show the two faults of dropping the placer's buffers. The
placer's buffers had shaped the spine's placement, and without them
one placement met a hop out of a synchronizer's first stage that the
order step could not serve, and the gcells under partition 1's
segment and configuration pins, where 62 and 42 pins 2.4 um apart drop
to their buffers, overflowed. A density cap there cannot be set over
the fixed partition input buffers, and a lower routability target only
moved the overflow. Rows stopping 12 um below the partitions, as in
the fast grade since its first pass, cleared seeds 1 and 3. A soft
blockage over the two top rows under the input fields, with the rows
at 4 um, left 1 track at seed 1 and 3 at seed 2, and rows at 8 um left
none at seed 1 (95%) and 1 track at seed 2. Both stopped seed 3 in the
order step, with 14 hops that found no leaf for a latch.

Row g came from the timing groups of row f: the ring's functional port
skew read 1.300 ns against 1.2 ns with the status registers behind no
delay cell, where the estimate read 1.092 ns under the cap of 1.10 ns.

Row h removed 639 buffers of synthesis, and repair_design built as
many again. Row i gave the wide nets trees by place (physical design,
section 18.1). repair_design then buffered the upper levels of the
trees, 385 buffers on long wires, and the clock tree stage needed far
fewer hold cells: 17,744 instances after the tree against 18,083 in
row g. With the first level alone (row j) the trees' upper parts were
left to repair_design, and the global route held 931 more instances
than in row i, though placement had held 82 fewer.

The fast top took the same steps. At seed 3, without the trees, it
held 19,419 instances with 121,598 um of hop wire and 68 delay cells
on hops; with them 19,720, 127,384 um and 12 cells. Its global route
leaves 1 track at seed 2 and none at seeds 1 and 3 (99% and 93%).

4 Whole runs
============

Both grades ran ``make signoff`` from clean clones of ``9131835`` side
by side, in 9,490 s and 10,080 s. The clones built the layouts of the
work tree byte for byte (sha256 of each final DEF). The partitions'
figures equal those of release 3.1.

.. code-block:: text

   SIGNOFF PASS mtd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mtd_part_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   PASS  faults       16 of 16 items passed, 2054 s
   SIGNOFF OPEN mtd_top-peak (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, record
   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  faults       16 of 16 items passed, 1989 s
   SIGNOFF OPEN mtd_top_fast-peak (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, record
   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The top's figures are listed below against release 3.1's.

.. table:: Top figures of the whole runs

   ====================================== ============ ============ ============ ============
   Figure                                 rel31        rel32        fast2, 2t    fast3
   ====================================== ============ ============ ============ ============
   Setup, func slow (ns)                  +3.380       +3.439       +1.652       +1.921
   Hold, fast, every mode (ns)            +0.049       +0.021       +0.056       +0.056
   Port skew clk, ring_clk, scan_clk (ns) 0.331, 0.874 0.319, 1.033 0.363, 1.050 0.367, 0.914
                                          1.075        0.931        1.303        0.854
   Clock slew, typical (ps)               127.1        55.0         103.95       73.5
   Power, peak window (mW)                40.679       40.913       46.08        46.40
   Static IR drop, worst rail             0.202%       0.208%       0.241%       0.233%
   Mutants, all and control               24, 18       25, 18       23, 18       23, 18
   Planted faults                         12 of 15     16 of 16     15 of 15     16 of 16
   ====================================== ============ ============ ============ ============

The recipe ends with the own checks, and both runs ended with exit
status 2 on the misses listed in signoff/pending. In the base: scan
hops at the top (141,210 um, a delay cell on 2 hops), the global route
at seed 2 (1 track), and the cell origin report, which did not know
the trees' buffers (1,646 instances of no known origin). The report
was mended in commit ``28199b8`` and ran again on the same build:
every instance attributed, 906 hold-repair cells, and the chip's
instances other than spares 99,597 against 100,000. Every other own
check passed: scan shift, scan hops in the partition, the four-state
checks, clamps (276 of 276), TM2.bR (18.18 um), flat timing (setup
0.000 ns by latch borrow, hold +0.021 ns, func +1.238 ns), idle power
9.9%, the views, and IR at 1.25 x peak (0.22, 0.22 and 0.29%).

In the fast grade the misses are scan hops at both levels (12 delay
cells at the top with 127,384 um of wire, 13 in the partition), the
global route at seed 2 (1 track), the instances other than spares
(114,608), the same cell origin failure, and the timing views check,
which finds 46 hold arcs of ``rpt_data`` under the output budget, up
to 0.066 ns at the fast corner, where release 3.1's fast views passed.
The cell origin report on the work tree's identical build gives 1,606
hold-repair cells. Flat timing gives setup 0.000 ns, hold +0.035 ns and
func +0.592 ns; idle power is 10.2% and IR at 1.25 x peak 0.26, 0.31
and 0.38%.

``make compare-views`` against the views of ``rel31`` gives the table
of the integration notes, section 8.5.

5 Unchecked
===========

No netlist simulation of the new trial ran outside sign-off's gatesim
check. The scan hop wire of the base top's other seeds was not
measured, and the base was not laid out to GDS at seeds 2 and 3.
