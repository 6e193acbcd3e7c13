================================================================
cpi_report_repair: end-of-CPI report repairs, both grades
================================================================

1 Runs
======

The repair changes the top's RTL in both grades (commit ``214ff06``):
the timing unit skips CPIs while 255 end-of-CPI reports are owed, the
first report after them carries the skipped flag, and a partition
reset sets the lost flag in the reports whose markers it destroyed
(specification, sections 3.2 and 3.5). The partition's RTL is
unchanged. Both grades were built and signed off from one commit,
``44cd7d2``, each in a clean clone with an empty build folder, by
``make signoff SIGNOFF_FLAGS=--record THREADS=8 LAYOUT_THREADS=8
SIGNOFF_CORES=7`` and the same with ``GRADE=fast``, side by side on
2026-12-27 and 28. The layouts before that ran in the work tree, each
level on 8 layout threads.

.. table:: Runs of the repair

   ========================================== ===================== =====================================================
   Run                                        Time (UTC)            Command
   ========================================== ===================== =====================================================
   Layout trials, both grades                 21:44 to 23:12        ``make layout``, ``make GRADE=fast layout``,
                                                                    ``make grt-top TOP_PLACE_SEED=N``
   Timing groups of the trials                22:00 to 23:17        ``make timing-top``, with and without ``GRADE=fast``
   Old RTL against the new runs               00:05                 ``BENCH_RTL=`` the RTL of ``52e4b7e``
   rel31, base, whole                         23:19 to 01:35        ``make signoff SIGNOFF_FLAGS=--record``
   fast2, fast grade, whole                   23:19 to 01:45        ``make GRADE=fast signoff SIGNOFF_FLAGS=--record``
   ========================================== ===================== =====================================================

2 Layout trials
===============

The RTL went through four versions before the release runs, and each
was laid out in the work tree, both grades on 8 layout threads, at
placement seed 1 unless the row says otherwise. The fast top was
judged by sign-off's timing groups (``make GRADE=fast timing-top``,
``--only slack,electrical,clocks``). The versions are listed below.

.. table:: RTL versions of the repair

   ======= ================================================================================
   Version Change
   ======= ================================================================================
   v1      Owed count in the timing unit, skip event and skipping level to the output
           register, open-CPI flags in the merge stage from four nets of the segment stage
   v2      The skip flag formed in the timing unit: one net each way along the spine
   v3      The output register marks only the first report taken while the flag is up
   v4      The open-CPI flags in the segment stage, so only ``cpi_end`` and ``cpi_lost``
           reach the merge stage
   ======= ================================================================================

The trials are listed below. Overflow is in tracks over the global
router's reserved capacity, with the fullest gcell's share of what
detailed routing can fill.

.. table:: Layout trials of the repair

   ==== ======= ===== ============================= ======================================================
   RTL  Level   Seed  Stage reached                 Result
   ==== ======= ===== ============================= ======================================================
   v1   base    1     GDS                           flow estimate setup +3.68 ns, hold +0.072 ns
   v1   fast    1     floorplan (stopped)           pin plan moves ``clk``, whose mux was placed by place_pins
   v1   fast    1     global route (stopped)        4 tracks, 107% at (2534.4, 244.8) um
   v2   fast    1     clock tree (stopped)          16 ring hops find no leaf with a free load for a latch
   v2   fast    2, 3  global route                  0 tracks, 86% and 83%
   v2   fast    3     GDS, timing groups            clk port skew 0.695 ns against 0.5 (two input registers)
   v2   fast    3     GDS, timing groups            with the port lateness rule, every clock item passes
   v3   fast    3     global route (stopped)        3 tracks, 108% at (2534.4, 244.8) um
   v4   fast    3     GDS, timing groups            ring_clk port skew 1.256 ns against 1.2
   v4   fast    1     global route (stopped)        2 tracks, 102% at (2520.0, 244.8) um
   v4   fast    2     global route                  0 tracks, 83%
   v4   fast    3     GDS, timing groups            with the status tap cap at 0.90 ns, every item passes:
                                                    setup +1.652 ns func slow, hold +0.056 ns
   v4   base    1     GDS, timing groups            every item passes: setup +3.380 ns func slow, hold
                                                    +0.049 ns, 0 tracks, 96%
   ==== ======= ===== ============================= ======================================================

The fullest gcell of v1 and v3 lies at partition 1's pin mouth, where
the four nets from segment stage 1 to merge stage 1 crossed between the
partition's ``seg_*`` and ``rpt_data`` pins, past its ``clk`` pin. v4
took them down to two, and the gcell left the fullest areas at seeds
2 and 3. At seed 1 it is still the fullest, at 102%, so the fast top
is built at seed 3 (physical design, section 17.2).

The port skew of v2 came from the launch delay cells ahead of the
event leaves, which were added after the port registers had been
balanced. Three of them sat ahead of ``u_input.azimuth[7]`` and
``u_input.pulse``, each already behind a port delay cell. With the
rule that takes out a cell that puts a port register more than
0.40 ns after clk's mean, one cell stays on each of those leaves, and
the base's layout came out byte for byte as before (sha256 of its
final DEF). The ring port skew of v4 is the status registers' tap: the
estimate read 0.989 ns with them behind one delay cell, sign-off 1.256
ns. With the fast grade's cap at 0.90 ns they stand behind two cells,
the estimate reads 0.795 ns and sign-off 1.050 ns.

v3 came from the testbench. With the flag formed in the timing unit,
it falls three cycles after the take, so a report right behind the
first one took the flag as well, which a case with the first report
held behind a stopped port showed. The output register now keeps the
flag for the first take alone, and ``stall_skip`` holds that case.

3 Tests
=======

The new runs and the changed expected reports were run on the RTL of
release 3.0 (commit ``52e4b7e``) by ``BENCH_RTL`` with the bench and
cases of ``214ff06``. All four fail, as below.

.. code-block:: text

   FAIL mtd_top_tb   power_cycle          2.96 s
   FAIL mtd_top_tb   power_glitch         1.18 s
   FAIL mtd_top_tb   stall_skip           1.37 s
   FAIL mtd_top_tb   power_mid_cpi        0.76 s
   BENCH ERROR at 296148.8 ns, cycle 26097: CPI az 3e8 partition 0: 0 reports, expected 52
   BENCH ERROR at 242813.2 ns, cycle 21397: CPI az fef: end-of-CPI lost flag 0, expected 1

On release 3.0's RTL the stalled part of ``stall_skip`` gave a 258th
report where CPI 0x3e8 was due, and the four CPIs after the stall came
out with no detection, lost at 1 and azimuth 0, with 205 detections
dropped in partition 0. On the repaired RTL all 22 top runs pass in
the cycle-based simulator, and the four in the four-state simulator,
in both grades.

A case written to probe the skipped flag, with the first report after
a run held behind a stopped port and another report right behind it,
found that the flag went on both (RTL v3 above). It is the second run
of ``stall_skip``.

The whole run of ``44cd7d2`` then left three of its planted faults
uncaught, ``report_skip_removed``, ``report_skip_flag_early`` and
``report_skip_flag_twice``: sign-off's faults run the design's twelve
runs, and the skipped-CPI trials were only in ``stall_skip``, in the
extra bench. Commit ``4611a33`` puts the same trials at the end of
``power_cycle``, which fails with ``report_skip_flag_twice`` planted,
and adds to ``power_mid_cpi`` a power-down while the end markers of
20 CPIs wait behind a stopped port. That part fails with
``lost_count`` loaded from its own next value instead of
``outstanding``.

4 Whole runs
============

Both grades ran ``make signoff`` from clean clones of ``44cd7d2`` side
by side, with a run of the CI script on a third clone from 23:57. The
clones built the layouts of the work tree byte for byte (sha256 of
each final DEF). The partitions' figures equal those of release 3.0
and of the fast grade's first pass.

.. code-block:: text

   SIGNOFF PASS mtd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mtd_part_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   FAIL  faults       12 of 15 items passed, 2183 s
   SIGNOFF FAIL mtd_top-peak (not signed off): 28 passed; failed: faults; open: mutants; not applicable: lock, frozen, rebuilt, record
   OPEN  mutants      1 of 2 items passed, 4109 s
   make[1]: *** [Makefile:213: signoff-top-base] Killed

The fast top's run was killed in its faults check by the machine's
out-of-memory handler (a 5.4 GB process), while the base's faults and
the CI run's faults shared the machine, so it wrote no report. Every
check before it had passed, but the mutant bar (23 of 30, open).

Both recipes stopped there. On commit ``4611a33`` the tops' test checks
ran again, the fast top's with its timing, power and IR groups, and
the idle windows and the own checks ran by their own commands on the
same builds, as below.

.. table:: Runs after the whole runs

   ========================================== ===================== =====================================================
   Run                                        Time (UTC)            Command
   ========================================== ===================== =====================================================
   rel31t, base top test checks, ``4611a33``  01:51 to 02:53        ``signoff run signoff/mtd_top.toml --only
                                                                    bench,coverage,mutants,faults``
   fast2t, fast top, ``4611a33``              01:51 to 02:54        the same with ``slack,clocks,electrical,power,ir``
   Idle windows, both tops                    01:52 to 02:05        ``signoff run ... --only power -D window=idle``
   Own checks, base                           02:00 to 02:12        ``make -k own-checks check-idle-power views
                                                                    check-views ir-maps picture cell-report grt-seeds``
   Own checks, fast                           02:05 to 02:21        the same with ``GRADE=fast``
   Release 3.0's top views                    00:20 to 00:35        ``make build/mtd_top/views/abstract.done`` at
                                                                    ``9024bd8``, then ``make compare-views``
   ========================================== ===================== =====================================================

5 Results
=========

The tops' figures are listed below, from the whole runs' logs and
reports, the test runs on ``4611a33`` and the own checks. The fast
top's figures of slack, clocks, power and IR are those of ``fast2t``.

.. table:: Tops of the repair

   ======================================= ======================== ========================
   Figure                                  Base top, rel31          Fast top, fast2
   ======================================= ======================== ========================
   Verdict                                 SIGNOFF FAIL: faults     no verdict: killed in
                                           12 of 15, mutants open   its faults check
   Checks passed                           28                       28 before the kill
   Test checks on 4611a33                  bench pass, faults 15 of bench pass, faults 15 of
                                           15, mutants 25 of 30,    15, mutants 23 of 30,
                                           control 18 of 20         control 18 of 20
   Setup, func slow (ns)                   +3.380                   +1.652
   Shift and capture setup (ns)            0.000 (latch borrow)     0.000 (latch borrow)
   Hold, fast (ns)                         +0.049                   +0.056
   Port skew clk, ring_clk, scan_clk (ns)  0.331, 0.874, 1.075      0.363, 1.050, 1.303
   Clock slew (ps)                         127.1                    103.95
   Power, peak window (mW)                 40.679                   46.08
   Static IR drop                          0.202%                   0.241%
   Mutants, all and control                24 of 30, 18 of 20       23 of 30, 18 of 20
   Coverage, lines and branches            100%, 99.5%              100%, 99.5%
   Flat timing, setup and hold (ns)        0.000, +0.049;           0.000, +0.035;
                                           func +1.238              func +0.592
   Scan hop wire (um), delay cells on hops 131,112, 6               136,637, 26
   Hold-repair cells, top                  1,208 (666 delay,        not counted
                                           542 buffer)
   Instances other than spares             100,332                  not counted
   IR at 1.25 x peak                       0.22, 0.22, 0.28%        0.25, 0.31, 0.39%
   Idle power, estimate                    9.4%                     9.4%
   Global route, seeds 1, 2, 3             0, 0, 1                  2, 0, 0
   Scan shift, xstate, clamps, TM2, views  pass, 276 of 276,        pass, 276 of 276,
                                           18.18 um                 17.94 um
   ======================================= ======================== ========================

Both tops give no new mutant survivor. In ``rel31t`` the base top
catches 25 of 30, since mutant 4 (a clock gate's test enable stuck at
1) was proved equivalent there within the CPU limit, where ``rel31``
counted it a survivor, the moving verdict that the pending row
describes.

The own checks name what stays open. The base top's synthesis gives
12,208 cells against release 3.0's 11,888, and the chip places 100,332
instances other than spares, 332 over the requirements' 100,000. Its
global route at seed 3 leaves one track over (95%) beside partition
1's pins. The fast top's cell report stopped, because it reads the
whole run's report, which the killed run did not write.

6 Not run and weak
==================

* The fast top has no whole sign-off run on ``4611a33`` or ``44cd7d2``
  that finished: its checks come from the killed run and from run
  ``fast2t``.
* Neither top has a whole run on ``4611a33``. Only the test checks
  ran on it, since the commit changes only the model, two cases and
  their expected reports.
* A partition reset inside a CPI while end markers of earlier CPIs
  wait is in no run.
* Seeds 1 and 2 of the fast top were placed and routed globally only.
