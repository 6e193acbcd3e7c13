================================================================
platform_views: layout on the views that sign-off reads
================================================================

1 Run
=====

The early sign-off run (``signoff run signoff/mtd_part.toml --early
build/mtd_part/layout/3_place.def``) was made on the placed partition
as the flow then built it, from the kit's technology LEF. Every check
that reads the DEF stopped before it started:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 1 s
           error run: openroad exited with 1: [WARNING ODB-0167] error:
           cannot file VIA GENERATE rule in technology (viaTop1Array).

2 Cause and fix
===============

Sign-off reads the flow platform's technology LEF, whose generated via
rules are named ``viagen56`` and ``viagen67``, where the kit's are
``viaTop1Array`` and ``viaTop2Array``. The two files also differ in
the TopMetal1 pitch (2.28 against 3.28 um) and in the TopMetal2
spacing table, which the platform's lacks. The cell Liberty files of
the two differ in their timing tables (revision 0.1.3 against 0.1.4).

Both levels now read the platform's technology, cell and SRAM LEF and
cell Liberty, and its RC values and extraction rules. The SRAM's
Liberty stays the kit's, because the platform's copy gives the data
outputs a load limit of 6.4e-14 pF, against the kit's 0.064 pF;
repair could not meet it and reported 320 drivers over the limit
(RSZ-9601). The TopMetal2 spacing rule is checked by the top's grid
step itself.

3 Result
========

The early run on the rebuilt placement passed all that it runs.

.. table:: Early sign-off of the placed partition

   ============= ============ ============
   Check         Kit LEF      Platform LEF
   ============= ============ ============
   lock          2 of 2       2 of 2
   sdc           error        20 of 20
   constrained   error        19 of 19
   exceptions    error        3 of 3
   ============= ============ ============

The placed partition's worst setup slack at the slow corner went from
+0.95 to +0.57 ns on the platform's cell Liberty, with the port
buffers of the later runs. ``make ci`` passed on this flow.
