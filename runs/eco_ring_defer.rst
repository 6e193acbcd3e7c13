================================================================
eco_ring_defer: trials of the release 2.1 metal-only change
================================================================

1 Runs
======

The change of release 2.1 (physical design, section 14) was tried on a
copy of the release 2.0 build (the databases of the release 2.0 run at
commit 298adec) before the release run. Each trial ran ``make
eco-layout`` or the stage ``ring_eco.tcl`` alone on a copy of release
2.0's routed top, and the last ones ran sign-off's frozen, goals,
equivalence, bench and fault checks of ``signoff/mtd_top_eco.toml``.
The trials that decided something are listed below.

.. table:: Trials of the change

   ==== =============================================== ============================================= ==========================
   No.  Trial                                           Result                                        Decision
   ==== =============================================== ============================================= ==========================
   1    Registers on the outcome's port leaf, plan       Hold through the change -0.059 ns fast,       Registers on the ring
        timing on sign-off's start extraction            ring reset synchronizer to ``same_config``    clock's own leaf
   2    Detailed route held to Metal3 by the router's    Every wire above Metal3 dropped, 9,494 nets   Router keeps its full
        own layer range                                  routed again, 4,566 markers at iteration 4    layer range
   3    Touched nets rerouted whole, no held nets        36 changed, 4 moved, shapes changed on        Nets kept on their layers
                                                         Metal4, Metal5 and Via4                       and others held
   4    Touched nets kept with their wires               44 moved, 30 markers through 8 iterations,    Wires removed and routed
                                                         Metal5 changed                                again
   5    Nets held with dont_touch, touched nets on       3 moved, one of them with a new Metal4 jog    Low nets all kept below
        Metal1 to Metal3                                 (``u_config.shadow[109]``)                    Metal4
   6    As 5, every net below Metal4 kept there          3 moved, Metal1 to Metal3 only; equivalence   Refusal and bit 0 mended
                                                         fails on both outcome bits
   7    Refusal without ``ring_en``, bit 0 term mended   8 moved, one with wire above Metal3 on        Upper-metal nets give
                                                         Metal4 (the core reset's copy ``net3665``)     way last
   8    Upper-metal nets near the change give way last   38 changed, 5 moved, Metal1 to Metal3 only;   Kept
                                                         equivalence, rtl and frozen pass
   9    Window runs added to the copy's description      Bench 19 of 19, faults 5 of 5; a CI run of    Window trials inside
                                                         the same commit failed the design check       ``reset_ring``
                                                         (14 runs, at most 12)
   ==== =============================================== ============================================= ==========================

2 Causes and fixes
==================

The ring's ``req`` and outcome bits are clocked from port leaves about
0.5 ns after the ring clock's own leaf, so a register on such a leaf
captures paths from the ring reset synchronizer and ``ack_seen`` half
a nanosecond late. On the ring clock's own leaf the same paths hold
+0.166 ns at the fast corner in the plan, and the paths into the port
leaves keep release 2.0's delay cells at their D pins.

The router reroutes a net whole. A net that gains a load and has wire
above Metal3 (``ring_en`` and a copy of the core reset) cannot keep its
upper shapes when it is routed again, so the change takes ``ring_en``
from a spare inverter on the ring's own complement and the core reset
from a copy whose wire stays below Metal4. The router also moves held
nets to reach a new pin. Nets whose wire stays below Metal4 are kept
there, and nets with upper-metal wire near the change give way last,
which in trial 8 left five moved nets, all on Metal1 to Metal3.

Equivalence found two faults of the mapping in trial 6, both in states
that a shift or a free register value reaches:

* ``deferred & ~core_rst_n`` joined the refusal without ``ring_en``,
  so a shift at the first edge of a core reset wrote bit 1 of the
  outcome. Two spare a21oi now build ``~(load_request | deferred &
  ~ring_en)``.
* Bit 0 under a completion read the core reset alone, where the start
  read ``core_rst_n | ~load_request``. It now reads ``core_rst_n |
  ~(load_request | deferred & ~ring_en)``.

A used spare keeps its name: a first frozen check of renamed spares
counted 17 cells removed and 17 added. Sign-off's frozen check names
in ``layers`` the layers that must stay, so it holds Via3 to
TopMetal2.

The design description of the changed top may hold twelve runs, as
a CI run of a clean clone at commit 39b31c1 showed (``design``: 14
runs, at most 12). Two release runs were stopped: one at commit
fbb1d2d in its layout, to add the changed top's pending row, and one
at commit 39b31c1 during the tops' sign-off, once the design check's
failure was seen. The patched bench now runs the 144
window trials after the ``reset_ring`` case, from a ring reset of the
minimum length, and ``ring_deferred`` stands in the extra bench.

3 Figures before the release run
================================

The last trial, on the release 2.0 build, gave the figures below;
the release run (runs/release_2_1.rst) rebuilt the same databases.

.. code-block:: text

   FLOW-ECO: spare group g02, 72.2 um from u_ring.req
   FLOW-ECO: 18 spares used, 38 nets touched, farthest new load 92.9 um from its net
   FLOW-ECO: 204 nets with upper-metal wire near the change give way last
   FLOW-ECO: 38 nets changed, 5 more moved by the router
   FLOW-CHECK: router_markers 0, antenna_violations 0, wiring_faults 0
   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  faults       5 of 5 items passed

4 Not checked
=============

The trials ran one placement of release 2.0 and one seed of the
router. Partial ring shifts, other ring clock periods and netlist
runs of the window trials were not made in the trials.
