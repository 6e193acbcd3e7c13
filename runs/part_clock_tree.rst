================================================================
part_clock_tree: buffer distance of the partition's tree
================================================================

1 Run
=====

The partition's tree was built on the placed database (``make
cts-part``) with leaf clusters of 8 sinks, a skew limit of 0.15 ns and
two distances between tree buffers: 160 um, about the least that the
tree builder takes (40 rows), and 400 um. Both runs repaired setup
and hold at the slow and fast corners after the tree, on 8 and 4
threads.

2 Result
========

At 160 um the clock crossed the 2.2 mm die in a trunk of inverter
pairs, 21 levels deep. At 400 um the same sinks took 10 levels.

.. table:: Tree by buffer distance

   ========== ========= ========= ================== ============= ==============
   Distance   Buffers   Levels    Latency (ns)       Skew (ns)     Setup slow (ns)
   ========== ========= ========= ================== ============= ==============
   160 um     921       21        1.51 to 1.61       0.095         +0.84
   400 um     833       10        1.04 to 1.13       0.090         +1.10
   ========== ========= ========= ================== ============= ==============

Hold after repair was +0.10 ns at the fast corner in both. The flow
keeps 400 um for both levels. A run without the distance was not
finished (its script was broken) and is not counted.
