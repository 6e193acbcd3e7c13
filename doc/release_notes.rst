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

   ========= =========== ==================================================================
   Release   Commit      Change
   ========= =========== ==================================================================
   2.1       ``a5b9105`` Deferred load request in the configuration ring, a metal-only
                         change on release 2.0's routed top
   2.0       ``298adec`` New base layout: sticky-error clear in the RTL, spare cells, scan
                         order along the placement, global route without overflow
   1.3       ``dbcb0a0`` Sticky-error clear as an engineering change on release 1.2's
                         routed top
   1.2       ``c0b1e3a`` Area recovery: hold, tie and repair cells removed at their cause
   1.1       ``9204a4e`` Scan capture timed at both levels
   1.0       ``9ea808a`` First release
   ========= =========== ==================================================================

An older release is rebuilt from its own commit, in a checkout of its
own with an empty build folder:

.. code-block:: text

   git worktree add ../gunwale-mtd-1.3 dbcb0a0
   cd ../gunwale-mtd-1.3
   make signoff

Release 1.3 builds release 1.2's databases first and then applies its
change to a copy, so the same run also rebuilds release 1.2. Release
2.1 does the same with release 2.0: its ``make signoff`` rebuilds and
signs off release 2.0's databases, then makes the change on a copy of
the routed top and signs it off in ``signoff/mtd_top_eco.toml``.

2 Behaviour by release
======================

2.1 Sticky input errors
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

2.2 Layout
----------

Release 2.0 is a new layout of both levels, so every view of both
levels is new (integration notes, section 8.1). Each level holds
groups of spare cells for changes in metal alone (physical design,
section 13). The top's scan chains run along the placement with
lockup latches between clock trees (physical design, section 5), and
the partitions stand 37.8 um higher over a taller spine (physical
design, section 3.1). The pins keep their sides and order.

2.3 Scan
--------

The top's chains hold 5,692 flops from release 2.0 (5,688 before),
since the four registers of the sticky-error clear are on them, and
lockup latches that add no shift cycle. The chain lengths are 711 to
712 (711 before).

2.4 Load request after a completion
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
