================================================================
Runs
================================================================

1 Runs
======

Each run of the implementation flow that decided something is listed
below by release, with the last stage it reached. Slack figures of
synthesis are the synthesis tool's own estimate of the layout, at the
slow corner with ideal clocks, and hold is not timed there. A dash
marks a figure that the stage does not produce or that the run's
record does not give.

The runs up to release 1.3 are listed below.

.. table:: Runs up to release 1.3

   ========================================= ==================== ============ ============ ======== ========== ====== ================
   Run                                       Stage                WNS (ns)     TNS (ns)     Hold     Overflow   DRC    Cell area (um2)
   ========================================= ==================== ============ ============ ======== ========== ====== ================
   synth_trial part                          synthesis            +0.23 est.   0 est.       \-       \-         \-     421,364
   synth_trial top                           synthesis            +1.17 est.   0 est.       \-       \-         \-     401,852
   platform_views                            placement            +0.57 est.   0 est.       -0.67    \-         \-     522,923
   part_clock_tree                           clock tree           +1.10 est.   0 est.       +0.10    \-         \-     543,946
   part_global_route                         global route         +1.17 est.   0 est.       +0.06    3          \-     549,134
   part_timing_signoff                       GDS                  +0.50        0            +0.033   3          0      549,134
   top_shift_hold                            GDS                  +3.00        0            -1.26    11         0      591,754
   clock_gating_and_window part              synthesis            +0.04 est.   0 est.       \-       \-         \-     407,070
   clock_gating_and_window part              placement            +0.59 est.   0 est.       -0.72    \-         \-     527,847
   top_clock_gating top                      synthesis            +2.03 est.   0 est.       \-       \-         \-     334,070
   top_clock_gating part                     placement            -0.55 est.   -13.07 est.  -0.71    \-         \-     528,081
   top_clock_trunk                           GDS                  +4.01        0            +0.056   10         0      546,660
   part_w12_layout                           GDS                  +0.92        0            +0.052   24         0      560,945
   top_eco                                   GDS                  +3.74        0            +0.018   18         0      502,264
   top_signoff                               GDS                  +4.26        0            -0.004   24         0      509,605
   part_route_overflow                       GDS                  +0.87 est.   0 est.       +0.092   2          0      559,742
   idle_gating                               GDS                  +0.43 est.   0 est.       +0.100   12         0      538,438
   top_port_skew                             GDS                  +2.21        0            +0.049   19         0      533,826
   release_1_0 part                          GDS                  +0.79        0            +0.067   2          0      559,742
   release_1_0 top                           GDS                  +2.21        0            +0.049   19         0      534,736
   top_capture, 12 ring cells                GDS                  +2.17        0            +0.027   \-         \-     \-
   release_1_1 part                          GDS                  +0.79        0            +0.067   2          0      559,742
   release_1_1 top                           GDS                  +2.13        0            +0.026   27         0      527,139
   release_1_2 part                          GDS                  +0.65        0            +0.045   0          0      549,066
   release_1_2 top                           GDS                  +2.25        0            +0.061   21         0      501,030
   eco_sticky_clear, trial 5                 ECO, GDS             +2.24        0            +0.062   \-         0      501,380
   release_1_3 part                          GDS                  +0.65        0            +0.045   0          0      549,066
   release_1_3 top, base                     GDS                  +2.25        0            +0.061   21         0      501,030
   release_1_3 top, ECO                      ECO, GDS             +2.24        0            +0.062   \-         0      501,380
   ========================================= ==================== ============ ============ ======== ========== ====== ================

The runs of releases 2.0 and 2.1 are listed below.

.. table:: Runs of releases 2.0 and 2.1

   ========================================= ==================== ============ ============ ======== ========== ====== ================
   Run                                       Stage                WNS (ns)     TNS (ns)     Hold     Overflow   DRC    Cell area (um2)
   ========================================= ==================== ============ ============ ======== ========== ====== ================
   spare_cells part                          GDS                  +0.80        0            +0.049   0          0      559,354
   scan_order top                            GDS                  0.00         0            +0.070   9          0      502,885
   global_route top                          global route         +3.82 est.   0 est.       +0.100   0          \-     502,130
   release_2_0 part                          GDS                  +1.10        0            +0.050   0          0      555,963
   release_2_0 top                           GDS                  0.00         0            +0.020   0          0      514,413
   release_2_1 part                          GDS                  +1.10        0            +0.050   0          0      555,963
   release_2_1 top, base                     GDS                  0.00         0            +0.020   0          0      514,413
   release_2_1 top, change                   ECO, GDS             0.00         0            +0.020   \-         0      514,413
   ========================================= ==================== ============ ============ ======== ========== ====== ================

The runs of release 3.0 are listed below, each record's trials in its
own order.

.. table:: Runs of release 3.0

   ========================================= ==================== ============ ============ ======== ========== ====== ================
   Run                                       Stage                WNS (ns)     TNS (ns)     Hold     Overflow   DRC    Cell area (um2)
   ========================================= ==================== ============ ============ ======== ========== ====== ================
   scan_order_3_0 trial 1                    GDS                  \-           \-           \-       \-         \-     \-
   scan_order_3_0 trial 2                    GDS                  \-           \-           \-       \-         \-     \-
   scan_order_3_0 trial 3                    GDS                  \-           \-           \-       \-         \-     \-
   scan_order_3_0 trial 4a                   clock tree (stopped) \-           \-           \-       \-         \-     \-
   scan_order_3_0 trial 4                    GDS                  \-           \-           \-       \-         \-     \-
   scan_order_3_0 trial 5                    GDS                  \-           \-           \-       \-         \-     \-
   scan_order_3_0 trial 6                    GDS                  \-           \-           \-       \-         \-     \-
   scan_order_3_0 trial 7                    GDS                  \-           \-           \-       \-         \-     \-
   scan_order_3_0 trial 7, ring              clock tree (stopped) \-           \-           \-       \-         \-     \-
   top_hold_cause t1                         shift repair         \-           \-           \-       \-         \-     \-
   top_hold_cause t2                         shift repair         \-           \-           \-       \-         \-     \-
   top_hold_cause t3                         shift repair         \-           \-           \-       \-         \-     \-
   top_hold_cause t4                         GDS                  \-           \-           \-       \-         \-     \-
   top_hold_cause t5                         GDS                  \-           \-           \-       \-         \-     \-
   top_hold_cause t6                         global route         \-           \-           \-       1          \-     \-
   top_hold_cause t7                         GDS                  \-           0            \-       0, 2, \-   \-     \-
   top_hold_cause t8                         GDS                  +0.005       0            +0.044   0, 0, 1    \-     \-
   top_hold_cause t9                         GDS                  \-           \-           \-       0, 0, 1    \-     \-
   top_hold_cause t10                        GDS                  \-           \-           \-       0, 0, 1    \-     \-
   top_hold_cause t11                        GDS                  \-           \-           \-       0, 0, 1    \-     \-
   top_hold_cause t12                        GDS                  \-           \-           \-       0, 0, 1    \-     \-
   top_hold_cause t13                        global route         \-           \-           \-       1          \-     \-
   top_hold_cause t14                        global route         \-           \-           \-       1, 1, 0    \-     \-
   top_hold_cause t15                        power grid (stopped) \-           \-           \-       \-         \-     \-
   top_hold_cause rel30t, Metal2 0.30        global route         \-           \-           \-       1          \-     \-
   top_hold_cause rel30t, links, Metal2 0.30 global route         \-           \-           \-       1, 1, 0    \-     \-
   top_hold_cause rel30t, links, Metal2 0.25 detailed route       \-           \-           \-       0, 0, 0    0      \-
   top_hold_cause r30                        GDS                  \-           \-           \-       \-         \-     \-
   top_hold_cause r30c                       GDS                  \-           \-           \-       \-         \-     \-
   top_hold_cause r30d                       GDS                  \-           0            +0.022   \-         \-     \-
   top_hold_cause r30f                       GDS                  \-           \-           \-       0, 0, 0    \-     \-
   release_3_0 part                          GDS                  +1.10        0            +0.050   0          0      555,963
   release_3_0 top                           GDS                  +0.124       0            +0.047   0, 0, 0    0      \-
   ========================================= ==================== ============ ============ ======== ========== ====== ================

The partition's cell area leaves out its five SRAM macros (491,634
um2 each) and the fill cells. The top's leaves out the four
partitions, which it sees as black boxes. Layout slacks marked est.
are the flow's own, at the slow corner for setup and the fast corner
for hold; the others are sign-off's timing groups on the final layout,
worst over all modes (the top's hold is that of the shift mode).
Overflow is in tracks over the global router's reserved capacity, and
DRC is the router's marker count on the final layout. The ECO rows
run no global route of the whole top, only an incremental one of the
changed nets.

The records of release 3.0 count instances and give no cell area.
Their trials were judged by hold-repair cells, scan hop wire and
instances, which have no column here, so most of their rows give the
stage alone. Where three overflow figures are given, they are those
of placement seeds 1, 2 and 3, and a single figure is that of seed 1.
Seed 3 of t7 and of r30c stopped on a hop with no leaf for its latch.
The shift repair is the stage after global routing (``5_1_shift``).
Trials t2 and t3 ran up to it only, and t1 is known only by that
stage's estimate of hold cells. The second row of trial 7 applied its
rule to the ring's flops as well, and the order step stopped there.
The rel30t rows are global-route trials on that build, the last two
with the launch-delay links taken off the tree root's spacing rule,
and seed 1 of the last one was routed in detail.

A TNS of 0 beside a dash rests on a passing slack check of sign-off,
for which the record gives no figure. The WNS of t8 is its shift
setup, the worse of the two modes that its record gives (functional
+3.478 ns), and its capture setup was not given. The DRC figures of
the release 3.0 run are sign-off's DRC check, which passed at both
levels, and not a count of the router. The release run's partition has
the final DEF and netlist of release 2.1 byte for byte, and its row
gives the slacks of that run's sign-off report (+1.095 ns setup at the
slow corner, +0.050 ns hold at the fast corner).

The runs of the fast grade are listed below. Its partition holds ten
1024-word macros (784.48 x 336.46 um, 263,946 um2 each), which its
cell area leaves out, and the top's rows are judged at placement seeds
1, 2 and 3 where three overflow figures are given.

.. table:: Runs of the fast grade

   ========================================= ==================== ============ ============ ======== ========== ====== ================
   Run                                       Stage                WNS (ns)     TNS (ns)     Hold     Overflow   DRC    Cell area (um2)
   ========================================= ==================== ============ ============ ======== ========== ====== ================
   fast_budgets, release 3.0 chip            GDS, timed           -0.260       -1.722       +0.050   \-         \-     \-
   fast floorplan part, trial t7             global route         +0.56 est.   0 est.       +0.07    1          \-     \-
   fast floorplan part, seed 2               global route         +0.817 est.  0 est.       +0.065   0          \-     \-
   fast floorplan part, seed 3               global route         +0.640 est.  0 est.       +0.065   0          \-     \-
   fast top, rows 4 um below partitions      global route         \-           \-           \-       4, 0, 0    \-     \-
   fast top, clamp bands at 0.40             global route         \-           \-           \-       1, 10, \-  \-     \-
   fast top, rows 12 um below partitions     global route         \-           \-           \-       0, 0, 1    \-     \-
   fast_first_pass part                      placement            +0.330 est.  0 est.       \-       \-         \-     563,923
   fast_first_pass part                      clock tree           +0.564 est.  0 est.       +0.080   \-         \-     586,400
   fast_first_pass part                      global route         +0.499 est.  0 est.       +0.065   0          \-     585,360
   fast_first_pass part                      GDS                  +0.282       0            +0.035   0          0      585,403
   fast_first_pass top                       GDS                  0.000        0            +0.042   0, 0, 0    0      522,968
   ========================================= ==================== ============ ============ ======== ========== ====== ================

The first row times release 3.0's routed chip at the fast grade's
constraints (run record ``fast_budgets``). The floorplan rows come
from the partition's floorplan trials (physical design, section
16.10), and the top rows from the global-route trials of section
16.11, whose seed 3 with the clamp bands at 0.40 stopped at the clock
tree on a scan hop that found no leaf for its latch. The last rows are
the first full pass (run record ``fast_first_pass``).

The runs of the end-of-CPI report repair are listed below, for RTL
versions v1 to v4 of run record ``cpi_report_repair`` (section 2). The
trials ran in the work tree, and rel31 and fast2 are the whole runs of
both grades from commit ``44cd7d2``. Slacks of the trials are those of
sign-off's timing groups where the row reached them, and the flow's
own estimate otherwise.

.. table:: Runs of the end-of-CPI report repair

   ========================================= ==================== ============ ============ ======== ========== ====== ================
   Run                                       Stage                WNS (ns)     TNS (ns)     Hold     Overflow   DRC    Cell area (um2)
   ========================================= ==================== ============ ============ ======== ========== ====== ================
   cpi_report_repair v1 top                  GDS                  +3.68 est.   0 est.       +0.072   0          \-     514,782
   cpi_report_repair v1 fast top             global route         \-           \-           \-       4          \-     \-
   cpi_report_repair v2 fast top, seed 1     clock tree (stopped) \-           \-           \-       \-         \-     \-
   cpi_report_repair v2 fast top, seed 2     global route         \-           \-           \-       0          \-     \-
   cpi_report_repair v2 fast top, seed 3     GDS                  +1.704       0            +0.073   0          \-     \-
   cpi_report_repair v3 fast top, seed 3     global route         \-           \-           \-       3          \-     \-
   cpi_report_repair v4 fast top, seed 1     global route         \-           \-           \-       2          \-     \-
   cpi_report_repair v4 fast top, seed 2     global route         \-           \-           \-       0          \-     \-
   cpi_report_repair v4 fast top, seed 3     GDS                  +1.652       0            +0.056   0          \-     \-
   cpi_report_repair v4 top                  GDS                  +3.380       0            +0.049   0          \-     \-
   cpi_report_repair rel31 part              GDS                  +1.095       0            +0.050   0          0      555,963
   cpi_report_repair rel31 top               GDS                  0.000        0            +0.049   0, 0, 1    0      517,670
   cpi_report_repair fast2 part              GDS                  +0.282       0            +0.035   0          0      585,403
   cpi_report_repair fast2 top               GDS                  0.000        0            +0.056   2, 0, 0    0      \-
   ========================================= ==================== ============ ============ ======== ========== ====== ================

The fast rows of v2 and v4 at seed 3 ran twice: their GDS rows are the
runs after the mends of physical design, section 17.2. The slacks of
the GDS trials are the functional mode's at the slow corner and the
worst hold of sign-off's timing groups, whose shift and capture setup
is 0.000 ns (latch borrow).

The runs of the skipped-flag repair are listed below, for the rows of
run record ``skip_flag_repair`` (section 3). The trials ran in the work
tree, and rel32 and fast3 are the whole runs of both grades from commit
``9131835``. Slacks are those of sign-off's timing groups where the
row reached them, and the flow's own estimate at its final step
otherwise.

.. table:: Runs of the skipped-flag repair

   ========================================= ==================== ============ ============ ======== ========== ====== ================
   Run                                       Stage                WNS (ns)     TNS (ns)     Hold     Overflow   DRC    Cell area (um2)
   ========================================= ==================== ============ ============ ======== ========== ====== ================
   skip_flag_repair a top                    GDS                  \-           \-           \-       0          \-     \-
   skip_flag_repair b top                    clock tree (stopped) \-           \-           \-       \-         \-     \-
   skip_flag_repair c top                    global route         \-           \-           \-       2          \-     \-
   skip_flag_repair d top                    placement (stopped)  \-           \-           \-       \-         \-     \-
   skip_flag_repair e top                    global route         \-           \-           \-       1          \-     \-
   skip_flag_repair f top                    GDS, timing groups   0.000        0            +0.030   0, 1, 0    \-     \-
   skip_flag_repair g top                    GDS, timing groups   0.000        0            +0.036   0          \-     514,161
   skip_flag_repair h top                    GDS                  +2.07 est.   0 est.       +0.078   0          \-     \-
   skip_flag_repair i top                    GDS, timing groups   0.000        0            +0.021   0, 1, 0    \-     \-
   skip_flag_repair j top                    global route         +3.75 est.   0 est.       +0.031   0          \-     \-
   skip_flag_repair fast top, seed 3         GDS, timing groups   0.000        0            +0.056   0, 1, 0    \-     \-
   skip_flag_repair rel32 part               GDS                  +1.095       0            +0.050   0          0      555,963
   skip_flag_repair rel32 top                GDS                  0.000        0            +0.021   0, 1, 0    0      510,799
   skip_flag_repair fast3 part               GDS                  +0.282       0            +0.035   0          0      585,403
   skip_flag_repair fast3 top                GDS                  0.000        0            +0.056   0, 1, 0    0      521,725
   ========================================= ==================== ============ ============ ======== ========== ====== ================

2 Records
=========

.. table:: Run records

   =============================== ==============================================================
   Record                          Subject
   =============================== ==============================================================
   ``synth_trial.rst``             First synthesis of the full RTL at both levels
   ``platform_views.rst``          Layout on the flow platform's views, as sign-off reads
   ``part_clock_tree.rst``         Buffer distance of the partition's clock tree
   ``part_global_route.rst``       Capacity reserve and overflow at both levels
   ``part_timing_signoff.rst``     Partition timing at sign-off, port buffers
   ``top_shift_hold.rst``          Top timing at sign-off, hold in shift
   ``clock_gating_and_window.rst`` Clock gates, window side 12, scan chain counts
   ``top_clock_gating.rst``        Clock gates of the top's register banks, 9 partition chains
   ``top_clock_trunk.rst``         Clamp placement, scan order and clock trunk of the top
   ``part_w12_layout.rst``         Partition at W = 12: macro stacking, overflow, wiring rings
   ``top_eco.rst``                 Top limits, shift hold on routes, test_mode feed, bank gates
   ``top_signoff.rst``             Whole sign-off runs of the top, gate-level start-up fix
   ``part_route_overflow.rst``     Rows cut at the partition's column-gap mouth, limit back to 10
   ``idle_gating.rst``             Activity gates of the top's banks for the blanked sector
   ``top_port_skew.rst``           Port registers balanced against the gated trees
   ``top_mutants.rst``             Tests against the top's mutant bar, its moving verdict
   ``release_1_0.rst``             Clean build and whole sign-off of release 1.0
   ``top_capture.rst``             Capture timed at both levels, test-mode hold cells of the top
   ``release_1_1.rst``             Clean build and whole sign-off of release 1.1
   ``hold_estimate.rst``           Hold estimates against extraction, via resistance, margins
   ``area_recovery.rst``           Instances by stage and reason, their causes and release 1.2
   ``release_1_2.rst``             Clean build and whole sign-off of release 1.2
   ``eco_sticky_clear.rst``        Sticky-error ECO on the release 1.2 top: plan, goals, trials
   ``release_1_3.rst``             Clean build and whole sign-off of release 1.3 with the ECO top
   ``spare_cells.rst``             Spare groups at both levels: mix, reach, placement, checks
   ``scan_order.rst``              Top scan order along the placement, lockup latches, hop wire
   ``global_route.rst``            Top's global-route overflow in the spine: cause, fix, maps
   ``release_2_0.rst``             Clean build and whole sign-off of release 2.0, new base layout
   ``eco_ring_defer.rst``          Trials of release 2.1's metal-only change: route order, mapping
   ``release_2_1.rst``             Clean build and whole sign-off of release 2.1 with the changed top
   ``scan_order_3_0.rst``          Top scan order by windows and arrival slices, latch rules, trials
   ``top_hold_cause.rst``          Top hold repair at its clock cause, global route at three seeds
   ``release_3_0.rst``             Clean build and whole sign-off of release 3.0, new top layout
   ``fast_budgets.rst``            Release 3.0 timed at the fast grade's constraints, path classes
   ``fast_first_pass.rst``         First full pass of the fast grade, sign-off of both levels, freeze
   ``cpi_report_repair.rst``       End-of-CPI report repairs: layout trials, whole runs of both grades
   ``skip_flag_repair.rst``        Skipped flag after two runs, new top placement step, whole runs
   =============================== ==============================================================
