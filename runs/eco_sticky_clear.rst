================================================================
Run record: sticky-error clear, ECO on the release 1.2 top
================================================================

1 Change
========

Release 1.3 lets a completed load clear ``rate_error``, ``beam_error``
and ``pulse_abort`` (specification, section 3.7.1; interface, section
5.3). It is made on the routed top of release 1.2 (commit c0b1e3a) by
the stage ``flow/mtd_top/sticky_eco.tcl``. rtl/, tb/, model/,
constraints/, upf/ and the base flow scripts are unchanged, so make
still builds the release 1.2 databases, and the patches in eco/ apply
to a copy under the build folder.

2 Plan
======

The goals of ``signoff/mtd_top_eco.toml`` were set from this plan
before the stage's first sign-off trial, when it held 16 cells. The
first layout trial had drawn the clear and the restore from their
logic gates, which broke the slew limit at the sticky registers (5.76
ns against 2.51 ns) over the 1.6 mm between the configuration and the
timing unit, so both got a drive buffer before that. The first
sign-off trial then missed test-mode hold into the record's
synchronizer by 0.081 ns, where both domains run on ``scan_clk``, and
the delay cell was added within the goals.

.. table:: Cells of the change

   ======================================= ======================== =============================================
   Cell                                    Master                   Function
   ======================================= ======================== =============================================
   ``u_ring.snapshot_taken``               ``sg13g2_dfrbpq_1``      Record that the ring took the snapshot
   ``eco_sticky_taken_hold``               ``sg13g2_a21oi_1``       Record set or held
   ``eco_sticky_taken_d``                  ``sg13g2_nor2b_1``       Record cleared when the acknowledge is seen low
   ``eco_sticky_taken_delay``              ``sg13g2_dlygate4sd3_1`` Hold of the record's crossing in the test modes
   ``u_config.u_taken_sync.sync_stage1``   ``sg13g2_dfrbpq_1``      Synchronizer, first stage
   ``u_config.u_taken_sync.sync_stage2``   ``sg13g2_dfrbpq_1``      Synchronizer, second stage
   ``u_config.report_wait``                ``sg13g2_dfrbp_1``       Open report, with its complement for the restore
   ``eco_sticky_wait_d``                   ``sg13g2_a21o_1``        Open report set or held
   ``eco_sticky_lost``                     ``sg13g2_nor3_1``        Restore: report open, acknowledge low, no record
   ``eco_sticky_lost_drive``               ``sg13g2_buf_4``         Restore, driven 1.6 mm east
   ``eco_sticky_clear_drive``              ``sg13g2_buf_4``         Clear (the snapshot enable), driven 1.6 mm east
   ``eco_sticky_NAME_mask``, 3 cells       ``sg13g2_nor2b_1``       Register's own feedback masked by the clear
   ``eco_sticky_NAME_restore``, 3 cells    ``sg13g2_a21o_1``        Restore of the snapshot bit, joined at D
   ======================================= ======================== =============================================

That is 17 cells, 4 of them registers. No start cell is replaced, so
none is removed. The nets whose pins change are the 18 new nets and
18 start nets: the snapshot enable, the acknowledge, the request, the
synchronized acknowledge, the complement of ``ring_en``, the three
snapshot bits, the three sticky registers' outputs and their three old
next-state nets, two clock leaves and two reset nets, 36 in all.

.. table:: Goals of the change

   =================== ===== ==================================================================
   Figure              Limit Derivation
   =================== ===== ==================================================================
   ``cells_moved``     0     Start cells are locked while the new ones are legalized
   ``cells_added``     20    The 17 planned cells and 3 for repair of what the change breaks
   ``cells_removed``   0     No start cell is replaced
   ``nets_rerouted``   55    The 36 planned nets, 6 for the repair cells' nets, and 13 (a third
                             of the planned nets) for neighbours that the router moves
   =================== ===== ==================================================================
