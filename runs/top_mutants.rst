================================================================
top_mutants: the top's mutant bar
================================================================

1 Cause
=======

The mutant check draws 30 mutants over all modules and 20 in control
logic, and the benches must catch 26 and 14. Before the idle clocking
change the top caught 22 of 30 (commit 6d9057f). The survivors were
resets that clock edges clear anyway, clock-gate enables, a window
bound above 959+W, a store write, the scan_out gate and the header
order in ``mtd_timing``.

2 Attempts
==========

Three rounds of sharper tests were made, and the design was left as
it is. The draw changes with the RTL, so each round is judged on its
own draw.

.. table:: Rounds of tests

   ============================================ ======================================== ===================
   Tests added                                  Effect                                   Caught
   ============================================ ======================================== ===================
   ``header_order``, ``reset_stopped``,         Header order, ring acknowledge and store 23 of 30, release
   ``window_bound``, ``power_glitch``,          write mutants killed; clock-gate         run at 9ea808a
   ``markers_lost``                             enables survive
   Gate-clock check in blanked CPIs             Kills the wake counter, map idle and     make test only
   (``MTD_GATE_WATCH``)                         gate enable mutants, but reaches inside
                                                the design, which the sign-off bench
                                                may not
   ``long_stall`` (148 ends of CPI behind a     Kills bit 7 of merge stage 0's           25 of 30,
   stopped port)                                ``outstanding`` stuck at 0               commit 477b463
   ============================================ ======================================== ===================

3 Survivors
===========

The five survivors of the last draw (build/signoff/top_mut4) change
nothing that a port shows under the specified inputs:

.. code-block:: text

   5   mtd_clamp.v:94    test_mode inverted in 'clamped_scan & {9{test_mode}}'
   9   mtd_clutter_map.v:220  '!stage3' inverted, in the logic of u_part2.u_clutter_map.map_idle
   10  mtd_segment.v:70  bit 5 of a constant inverted in 'range_wide <= WINDOW_HIGH'
   17  mtd_power_ctrl.v:120  u_power.wake_count[0] inverted
   20  mtd_store.v:65    u_part0.u_store_port.pulse_write inverted

The scan_out gate acts only on partition scan outputs that the RTL
ties to 0. The window bound moves above 959+W, where no cell is sent.
The map idle term and the wake counter only keep partition clocks
running, which the gate-clock check of ``make test`` sees. The store
mutant needs a pulse write in the cycle after a lane read; the slot
schedule leaves at least 7 clocked cycles between them, and a probe
over all 18 top runs found none nearer. The bar stays open in
signoff/pending at 25 of 30.
