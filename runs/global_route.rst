================================================================
global_route: overflow of the top's global route in the spine
================================================================

1 Runs
======

The figures come from three sources. Release 1.3's top is its
release build (commit 6ca2f2b). The new top is the release 2.0 run
(run record ``release_2_0``), with the folded RTL, the spare groups,
the new scan order and the changes below, laid out with 8 threads. The trial series ran on
release 1.3's netlist and floorplan scripts, from placement to global
route, on 4 threads at placement seeds 1 to 3. Only the global route
and the stage reports were read. Detailed routing results and sign-off
are not part of this record.

The maps were made by ``make congestion-maps`` (``flow/flow.mk``),
which loads each top's 4_cts database with the flow's setup script
and timing, routes it again with the settings of stage 5_1
(``flow/congestion_map.tcl``, run by the layout flow's router on 4
threads) and draws the spine from the router's segments and
congestion report (``flow/congestion_map.py``). Release 1.3's map
takes that release's constraints (commit 6ca2f2b). Both routes gave
the stage's own congestion table line for line: 21 tracks on 19 edges
for release 1.3, and 0 for release 2.0.

2 Cause
=======

Release 1.3's global route of the top reported:

.. code-block:: text

   [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1929.6, 216.0) (1958.4, 244.8) um: 116% of what detailed routing can fill; 0.1% of the die is above 100%.
   violation type: Horizontal congestion
           comment: capacity:23 usage:24 congestion:1
           bbox = (3888.0000, 158.4000) - (3895.2000, 165.6000) on Layer -

The overflow edges lay in the spine's upper rows (y = 151 to 223 um),
under ``u_part1`` and ``u_part2``. Most were horizontal (Metal3 13
tracks, Metal5 3) and stood in the gcell columns of the 10 um VSS
straps, for example the edge above, west of the strap at x = 3896.96
um, and others at x = 1836, 1944, 3484.8, 3585.6 and 3996 um in the
release's congestion report. Each strap drops a via stack to every
rail of the spine, which takes tracks on each layer of its column. The
vertical edges (Metal2 4 tracks, Metal4 1) lay where those stacks
leave 2 to 5 vertical tracks. Every edge still had real tracks free.

The tree builder's default rule doubled the spacing of every clock
tree net (about 513 nets), and on the hot edges 18 to 21% of the nets
were tree nets. Removing the rule alone took the trial overflow from
21, 14 and 21 tracks to 3, 2 and 4.

3 Fix
=====

Three changes are made, and both levels' gates now stop on any
overflow. The limit of 40 tracks at the top goes. The capacity reserve
of the global route is unchanged and was not tried as a fix.

* ``flow/mtd_top/clock.tcl``: the tree builder's rule stays on the
  root nets alone (``-apply_ndr root_only``), and the trunk keeps its
  ``clock_trunk`` rule on Metal5 to TopMetal1. The first form, no rule
  on any tree net (``-apply_ndr none``), also gave 0 tracks on the new
  netlist, but the top's hold cells rose from 1,577 to 2,483 on the
  same build, so the roots keep theirs.
* ``flow/mtd_top/spares.tcl``: the top's spare groups keep off the
  same strap columns.
* ``flow/mtd_top/floorplan.tcl``: the spine floor is 257.7 um and the
  north margin 72 um, so the spine grows from 223.02 to 260.82 um (ten
  rows), the partitions stand 37.8 um higher and the die is unchanged.
* ``flow/mtd_top/place.tcl``: soft placement blockages 2.5 um to each
  side of every VSS TopMetal2 strap over the spine, so that wires
  cross the strap columns rather than end in them.

4 Results
=========

The trial series below gives the overflow by layer in tracks, from
each trial's global-route log.

.. table:: Trial overflow by layer (tracks)

   ================================= ==== ======== ======== ======== ======== =======
   Change                            Seed Metal2   Metal3   Metal4   Metal5   Total
   ================================= ==== ======== ======== ======== ======== =======
   None (release 1.3 flow)           1    4        13       1        3        21
   None (release 1.3 flow)           2    6        4        1        3        14
   None (release 1.3 flow)           3    5        9        0        7        21
   Default rule on tree nets         1    1        0        0        2        3
   Default rule on tree nets         2    1        1        0        0        2
   Default rule on tree nets         3    1        3        0        0        4
   Ten more spine rows               1    0        3        1        0        4
   Ten more spine rows               2    2        2        1        0        5
   Ten more spine rows               3    0        4        0        3        7
   Ten more rows, strap blockages    1    0        1        0        0        1
   Ten more rows, strap blockages    2    1        1        0        0        2
   Ten more rows, strap blockages    3    0        1        0        2        3
   All three                         1    0        0        0        0        0
   All three                         2    1        0        0        0        1
   All three                         3    0        0        0        0        0
   ================================= ==== ======== ======== ======== ======== =======

Release 1.3's top and release 2.0's are compared below. The overflow
is from each stage's global-route log, and the slacks are the flow's
own from ``4_cts.rpt`` and ``5_1_grt.rpt`` (estimates, setup at the
slow corner and hold at the fast one unless stated).

.. table:: Release 1.3 top and new top

   ============================ =================== ===================
   Figure                       Release 1.3         Release 2.0
   ============================ =================== ===================
   Overflow, Metal2 (tracks)    4                   0
   Overflow, Metal3 (tracks)    13                  0
   Overflow, Metal4 (tracks)    1                   0
   Overflow, Metal5 (tracks)    3                   0
   Overflow, total (tracks)     21 on 19 edges      0
   Edges short of real tracks   0                   0
   Tightest area                116%                92%
   4_cts setup, slow (ns)       +2.742              +3.019
   4_cts setup, fast (ns)       +4.962              +4.187
   4_cts hold, slow (ns)        +0.190              +0.156
   4_cts hold, fast (ns)        +0.050              +0.050
   5_1_grt setup, slow (ns)     +3.627              +3.744
   5_1_grt setup, fast (ns)     +4.815              +4.195
   5_1_grt hold, slow (ns)      +0.243              +0.293
   5_1_grt hold, fast (ns)      +0.101              +0.100
   5_1_grt cell area (um2)      497,296             506,027
   ============================ =================== ===================

On the new top's netlist the first three changes took the overflow
from 16 tracks to 0 (build at commit 3d66084). The log of that run no
longer exists. A congestion report
left in the same build folder lists 12 edges and 16 tracks at y = 122
to 209 um, and is taken to be that run's, which was not confirmed.

Figure 1 shows release 1.3's spine and Figure 2 the new top's, each
as four strips of about 1650 um from west to east. The colour gives the
tracks in use on the horizontal layers at each gcell edge, white boxes
mark horizontal overflow edges, cyan boxes vertical ones, and the grey
lines the VSS straps.

.. figure:: ../doc/images/top_congestion_1_3.png
   :width: 760px

   Figure 1. Release 1.3 top, 21 tracks.

.. figure:: ../doc/images/top_congestion_2_0.png
   :width: 760px

   Figure 2. Release 2.0 top, 0 tracks.

Both PNG files are written by ``make congestion-maps
CONGESTION_BEFORE=<release 1.3 build> CONGESTION_BEFORE_SDC=<release
1.3 mtd_top.func.sdc>``.

5 Not checked
=============

* The regenerated release 1.3 route matches the stage's congestion
  table exactly, but its overflow edges are partly at other gcells
  than those in the release's ``5_1_congestion.rpt``, which lists 16
  edges and 16 tracks. Which call of the stage wrote that file was not
  traced. The regions and strap columns are the same.
* The share of tree nets on the hot edges (18 to 21%) and the count of
  about 513 tree nets come from the trial analysis and were not
  counted again.
* The map shows demand against a fixed scale, not against each edge's
  own capacity, which the router does not write except for overflow
  edges.
* The trials were matched to their change by their folders and flow
  copies. The seed 1 run of ten more spine rows alone comes from a
  separate flow copy with seed 1 written into its placement script.
* The new top is at 0 tracks at placement seed 1 only. In the trials
  all three changes left 1 track at seed 2. The release run's router
  cleared its last edges in its fourth extra pass, and the tightest
  area reaches 92% of what detailed routing can fill. One trial of the
  final flow with a later scan-order rule left 1 edge short of tracks
  until the gate was mended to read the router's last pass
  (commit 11bbe4e).
* Detailed routing, the later stages and sign-off of the new top are
  in run record ``release_2_0``.
