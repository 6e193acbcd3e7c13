================================================================
part_timing_signoff: partition timing at sign-off
================================================================

1 Runs
======

The timing groups of sign-off were run three times on the partition's
final layout, each with ``signoff run signoff/mtd_part.toml --only
slack,electrical,clocks --out build/signoff/part_timing -j 8``, which
reads ``build/mtd_part/final/mtd_part.def``. Each took about two
minutes.

2 First run: ports without a buffer
===================================

Slack and clocks passed, with +0.74 ns of setup and +0.047 ns of hold,
and electrical failed on one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 54 s
           fail port_buffers: 54 ports meet logic with no buffer or pad
           between: rpt_data[0], rpt_data[10], rpt_data[11], ...

The flow put no buffer on the ports, and repair buffered only the long
port nets. Placement now runs buffer_ports on inputs and outputs after
scan stitching, and gives the ports that it leaves out a buffer of
their own. The second run passed every item (setup +0.99 ns, hold
+0.044 ns). Before the third, the global-route reserve and the port
buffers of the top changed the partition's layout again.

3 Final run
===========

.. table:: Partition slack at sign-off (functional mode)

   ============ ============ ============
   Corner       Setup (ns)   Hold (ns)
   ============ ============ ============
   slow         +0.496       +0.198
   typ          +2.367       +0.107
   fast         +2.971       +0.033
   ============ ============ ============

Shift mode passed too. The register clock latency is 1.54 ns at the
slow corner, with a skew of 0.27 ns, a port skew of 0.20 ns and a
clock slew of 59 ps at typical. All 42 slack items, 19 electrical
items and 10 clock items passed, and no total negative slack is left.
The flow's own estimate of the same layout was +0.67 ns of setup and
+0.05 ns of hold, with nominal extraction at both corners.
