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
over all 18 top runs found none nearer.

4 Moving verdict and patience
=============================

A clean sign-off of commit 535d390 caught 24 of 30, one fewer than
commit 477b463 with the same RTL, benches and cases. Two mutants-only
runs of commit 535d390 were then made side by side on 4 cores each,
one as configured and one with ``patience = 5`` in the top's
configuration, with the same draw, seed and keep list.

.. table:: Mutants-only runs of commit 535d390

   ================= =========== ============= ======================================
   Run               Caught      Control       Mutant 4 (clock gate test enable at 1)
   ================= =========== ============= ======================================
   as configured     24 of 30    18 of 20      survivor, set-aside proof cut off
   ``patience = 5``  25 of 30    18 of 20      set aside, proof ended in 39.5 s
   ================= =========== ============= ======================================

Mutant 4 holds the test enable of ``u_segment0.u_gate_bus.u_gate`` at
1, which only shows while ``scan_en`` is 1, so the sign-off sets it
aside once its proof ends. That proof runs under a CPU limit of 52 s.
In the second run it proved the property in 39.5 s of CPU. In the
first its log is empty, so it was cut off at the limit. The verdict
therefore depends on how fast the proof runs on a loaded machine, and
a clean run can give 24 or 25. Both runs passed the same limits to
their tools (52 s for the set-aside proofs, 20 s for the equivalence
proofs, in the command files of the mutants folder), so ``patience``
did not lengthen them. The setting was not kept.

For every other survivor the equivalence proof log is empty, that is,
it was cut off at its 20 s limit without a result, and the set-aside
proof either found a change that is not on a RAM pin or a test pin
(mutants 5 and 9, in frames 0 and 1) or was also cut off (10, 17 and
20). None of the five was shown to change an output. Section 3 gives
why none can change a port under the specified inputs. The control
draw meets its bar (18 of 20 against 14); its survivors are mutant 9's
partner in partition 1 and a CFAR valid flag without its reset.

The top bench now compares ``ring_out`` in every ring cycle against
its own image of the ring, and the interface states that ``rpt_data``
is free while ``rpt_valid`` is 0. Neither kills a survivor. The bar
stays open in signoff/pending with 24 or 25 of 30.
