================================================================
part_global_route: capacity reserve and overflow
================================================================

1 Run
=====

The global route of the partition's tree stage was repeated on
4_cts.odb with the capacity reserve below, each in under 2 s. The
first row is the reserve that the flow first used.

2 Result
========

.. table:: Partition overflow by reserve (tracks)

   ========== ========== ================ ==========
   Metal2     Metal3     Metal4, Metal5   Overflow
   ========== ========== ================ ==========
   0.65       0.50       0.15             418
   0.50       0.40       0.15             25
   0.40       0.30       0.15             0
   0.30       0.30       0.30             59
   ========== ========== ================ ==========

Every overflow lay in the north band where it meets the column gap
(around x = 720 to 860 um, y = 1512 to 1584 um), whose gcells stay at
96 to 99% of what detailed routing can fill whatever the reserve, and
every overflowing edge had real tracks free (GRT-9010). The band holds
the clutter-map unit between four SRAM pin edges.

With the port buffers the placement moved, and 0.4 and 0.3 left 5
tracks; 0.4 and 0.25 then gave 0, and 3 after the next placement. The
residue moves with each placement, so the flow now stops only on an
edge short of real tracks or on more than 10 tracks over the reserve.
Detailed routing of the run with 3 tracks left ended with no marker
in 7 s.

The top overflowed by 34 tracks at 0.65 and 0.5, on the gcells of the
partitions' pin edge, which straddle the block edge at y = 223 um. A
spine halo of 10 um in place of 4 did not help (21 tracks) and was
taken back. At 0.35 and 0.25 one track was left, and 11 once the
shift hold cells were in (see top_shift_hold); its limit is 20.
