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
change to a copy, so the same run also rebuilds release 1.2.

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
