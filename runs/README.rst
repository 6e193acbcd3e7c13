================================================================
Runs
================================================================

1 Runs
======

Each run of the implementation flow that decided something is listed
below, with the last stage it reached. Slack figures of synthesis are
the synthesis tool's own estimate of the layout, at the slow corner
with ideal clocks, and hold is not timed there. A dash marks a figure
that the stage does not produce.

.. table:: Runs

   ================== ============ ========== ========= ======= ========= ========= ================
   Run                Stage        WNS (ns)   TNS (ns)  Hold    Overflow  DRC       Cell area (um2)
   ================== ============ ========== ========= ======= ========= ========= ================
   synth_trial part   synthesis    +0.23 est. 0 est.    \-      \-        \-        421,364
   synth_trial top    synthesis    +1.17 est. 0 est.    \-      \-        \-        401,852
   ================== ============ ========== ========= ======= ========= ========= ================

The partition's cell area leaves out its five SRAM macros (491,634
um2 each). The top's leaves out the four partitions, which it sees as
black boxes.

2 Records
=========

.. table:: Run records

   ====================== ==========================================================
   Record                 Subject
   ====================== ==========================================================
   ``synth_trial.rst``    First synthesis of the full RTL at both levels
   ====================== ==========================================================
