================================================================
top_signoff: whole sign-off runs of the top
================================================================

1 Runs
======

The top was run through the whole sign-off twice. The first run
(``build/signoff/top_full1``) was on the top of commit 7a6f344, before
the ECO of runs/top_eco; the second (``build/signoff/mtd_top-peak``)
on the top of commit 6d9057f, with the partition of the signed-off
run ``build/signoff/mtd_part``.

2 First run and causes
======================

The first run failed in five checks. Electrical, slack and clocks went
to the ECO recorded in top_eco. The others were these:

.. code-block:: text

   FAIL  crossings    2 of 4 items passed, 352 s
           fail unlisted/func: 722 crossings with no [[crossing]] entry ...
   ERROR lvs          10 of 11 items passed, 1692 s
           error inside/mtd_part: nothing shows that this macro is clean ...
   FAIL  gatesim      0 of 24 items passed, 4094 s
           fail synth/test=workload: fails from seed3: ... cycle 58:
           detection reserved bits set: 4ed898a88bb9

The configuration listed no crossing; it now names the handshake's
synchronizers and qualified data, both reset pins and power-good. The
LVS error came from starting the top before the partition had passed;
the configuration now points the top at the partition's report.

The gate-level runs failed from the random start states seed1 and
seed3. In them the partitions run from their RTL, and a partition
whose reset is low from time 0 sees no reset edge; its clock stayed
gated in the ``off`` and ``settle`` states, so it kept a random report
valid until ``release``, when the clamps opened and the first
isolation register took the stale word on the same edge. The word
reached the port two cycles later, and one with bit 47 set passed for
a marker and upset partition 2's barrier count. A copy of the netlist
with the gates enabled in ``settle`` passed the same runs. The RTL now
opens the partition clock gates in ``settle`` as well.

3 Second run
============

The second run's results are given below.

.. table:: Second whole run of the top

   ============== ========= =====================================================
   Check          Verdict   Figure
   ============== ========= =====================================================
   slack          fail      func setup +4.257 ns slow, hold +0.186 ns fast;
                            shift hold -0.0037 ns fast on one endpoint
   electrical     pass      28 of 28
   clocks         pass      21 of 21
   crossings      pass      11 of 11
   gatesim        pass      24 of 24
   rtl, equiv     pass      6 of 6 each
   power          pass      peak window of the workload
   ir             pass      VDD_AO 0.26%, VDD_MTD 0.18%, VSS 0.26% (limit 0.8%)
   lvs            pass      10 of 10
   routing        pass      6 of 6
   drc            pass      3 of 3
   levels         pass      the partition's whole run passed
   mutants        open      22 of 30 (bar 26), control 14 of 20 (bar 14)
   ============== ========= =====================================================

The one hold miss runs from the port ``scan_in[42]`` to the
partition's ``scan_in[7]`` through the buffer that the clamp plan fixes
under the partition pin; the routed shift repair may not touch that
net. It stands in signoff/pending, as does the mutant miss. The run's
verdict is SIGNOFF FAIL on slack alone, with the record check waiting
for a first passing run.
