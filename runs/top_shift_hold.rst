================================================================
top_shift_hold: top timing at sign-off, hold in shift
================================================================

1 Runs
======

The timing groups of sign-off were run twice on the top's final
layout with ``signoff run signoff/mtd_top.toml --only
slack,electrical,clocks --out build/signoff/top_timing -j 8``, which
reads ``build/mtd_top/final/mtd_top.def`` and the partition's final
views. Each took about five minutes.

2 First run
===========

The functional and standby modes met setup and hold. Two faults were
found:

.. code-block:: text

   fail port_buffers: 41 ports meet logic with no buffer or pad between:
        ring_load, scan_out[0], scan_out[10], ...
   fail hold/shift/slow_1p08V_125C: -1.8278 ns (at least 0),
        u_ring.ring[471]$_DFFE_PP0P_/Q to u_config.status[39]$_DFFE_PP0P_/SCD;
        678 of 11773 endpoints miss

buffer_ports leaves out the ports that case analysis holds still in
the functional mode, here ``scan_out`` and ``ring_load``. The scan
chains, stitched by place, hop between ring and core registers, and
in shift both trees carry ``scan_clk``: the ring tree's latency is
about 1.4 ns and the core tree's up to 4.4 ns. The flow repaired hold
in the functional mode alone, where the two clocks keep no hold
relation.

Placement now buffers the ports that buffer_ports leaves out, and a
stage on the shift SDC (``4_1_shift``) repairs hold after the tree:
at placement it took the worst shift hold from -2.39 to +0.32 ns for
62,000 um2 of delay cells.

3 Second run
============

.. table:: Top slack at sign-off

   ============ ============ ============ ============ ============
   Corner       Setup func   Hold func    Setup shift  Hold shift
   ============ ============ ============ ============ ============
   slow         +2.995       +0.131       +17.08       -1.257
   typ          +4.291       +0.105       +21.51       -0.823
   fast         +4.905       +0.085       +24.02       -0.572
   ============ ============ ============ ============ ============

Standby equals the functional mode. Three faults are left, all of the
same cause or of the port check:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_load
   fail hold/shift/slow_1p08V_125C: -1.2574 ns, u_ring.holding[292]$_DFFE_PP0P_/Q
        to u_config.shadow[292]$_DFFE_PP0P_/D; 26 of 11773 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.0137 ns (at most 1.5),
        u_ring.ring[82]$_DFFE_PP0P_/CLK at 1.733, mean 3.747

The 26 hold misses are the holding-register crossing from the ring to
the core in shift, whose path took 7 hold buffers and still misses by
the 2.6 ns between the two trees. The port skew fails because the
ring registers clock 2 ns before the mean of all registers in shift.
``ring_load`` meets a buffer and logic gates on one net, which the
port buffer step takes as buffered.

4 Open
======

Not yet run: a ring tree delayed at the ring multiplexer's output to
the core tree's latency, which would cure the shift hold misses and
the port skew together and would save most of the shift hold cells,
and a port buffer that takes every logic load of a port. The top's
``clk`` tree is 20 to 31 levels deep, with latencies of 2.7 to
4.4 ns.
