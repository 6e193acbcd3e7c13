================================================================
top_port_skew: port registers against the gated trees
================================================================

1 Cause
=======

The first whole run of the gated top (commit e9ceb4b,
``build/signoff/mtd_top-peak``) failed the port skew of the clocks
check:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.66095 ns (at most 0.5),
        u_input.port_hi_q[10]$_DFF_PP0_/CLK at 2.195, mean 2.856; 79 of 129 port registers over
   fail port_skew/func/slow_1p08V_125C/ring_clk: 1.8723 ns (at most 1.2),
        u_ring.ring_outcome[0]$_DFFE_PP0P_/CLK at 2.295, mean 4.168; 3 of 54 port registers over

The register arrivals of that run, grouped by unit, show the cause.
The configuration and ring banks sat behind gated trees 13 to 15
levels deep, because placement had spread their 1,800 flops over 5 mm
of spine once the slice bands held the segment and merge stages too.

.. table:: Mean clock arrival by unit, slow corner, commit e9ceb4b

   ====================== ======= ============ ==============
   Unit                   Flops   Mean (ns)    Range (ns)
   ====================== ======= ============ ==============
   u_config               903     3.569        2.210-3.822
   u_merge (skid entries) 1,576   2.838        2.615-3.189
   u_clamp                720     2.728        2.658-2.842
   u_segment              412     2.372        2.222-2.736
   u_input                145     2.199        2.195-2.218
   u_ring (ring_clk)      909     4.180        2.295-4.397
   ====================== ======= ============ ==============

2 Attempts
==========

Three layouts were judged at the tree and at sign-off's clocks check:

.. table:: Attempts

   =========================================== ========================================================
   Layout                                      Outcome
   =========================================== ========================================================
   Slice bands with isolation registers and    Configuration spread over 3.5 mm; its gated tree still
   lockups only                                3.45 ns at the tree against 1.85 ns
   Settings block: ring and configuration in   Global route overflowed by 4,696 tracks and the shadow
   one region of 1,667 x 129 um                tree reached 5.66 ns; dropped
   Slice bands as above, and delay cells on    clocks 21 of 21, electrical 28 of 28, slack 66 of 66
   the leaves of early port registers          (setup +2.214 ns, hold +0.049 ns)
   =========================================== ========================================================

3 Fix
=====

After the tree, each register whose D comes from a timed input, or
whose Q reaches a timed output, through logic alone, is compared with
its clock's mean arrival over all registers. One more than 0.25 ns
ahead takes a delay cell on a leaf of its own, step by step, and a
buffer after the last delay cell keeps its clock slew within the
limit (a delay cell alone gave 152 ps against 150). On the last layout
the 79 input registers of clk took one step and the three ring outcome
and synchronizer registers five. Bank gates now go to a tap whose
input net has loads to spare, since two taps can share one net and a
trunk buffer drove nine loads against the fanout limit of eight.
