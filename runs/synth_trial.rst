================================================================
synth_trial: first synthesis of the full RTL
================================================================

1 Run
=====

Both levels were synthesized from the full RTL with ``make
synth-part synth-top``, at the slow corner (1.08 V, 125 C) with the
functional constraints and 4 threads. The partition was built alone
and the top with ``mtd_part`` as a black box. The results are in
``build/mtd_part/synth/`` and ``build/mtd_top/synth/``, whose input
stamps were as follows.

.. table:: Input stamps

   ========== ==================================================================
   Level      ``inputs.sha256``
   ========== ==================================================================
   mtd_part   ``2a06dc7b96de03ba63cc5a7a7667beae5341acb4e58815be5627838c5701d26a``
   mtd_top    ``f3dd5207aa6e2c26ed232f8e66e4d4ad09892f2ba008ff12724614c430545708``
   ========== ==================================================================

2 Cells
=======

The partition's cells per unit are listed below, from
``cells_per_unit.txt``. Each map and store unit holds one SRAM macro
and the buffers that fan out its tied BIST and delay pins.

.. table:: mtd_part cells per unit

   ================ ======= ========= ======= ==========
   Unit             Cells   Registers Buffers Area (um2)
   ================ ======= ========= ======= ==========
   u_cfar           11,733  2,622     890     207,664
   u_doppler        5,984   1,094     420     98,347
   u_report         2,005   476       186     37,112
   u_clutter_map    1,429   457       43      30,879
   u_input          745     251       63      16,728
   u_store_port     719     205       65      14,988
   u_ctrl           537     180       20      11,985
   glue             338     0         28      2,856
   u_store          24      0         22      491,799
   u_map0           23      0         22      491,793
   u_map1           23      0         22      491,793
   u_map2           23      0         22      491,793
   u_map3           23      0         22      491,793
   ================ ======= ========= ======= ==========

The top's cells per unit are listed below. Each partition instance
counts as one cell of no area.

.. table:: mtd_top cells per unit

   ==================== ======= ========= ======= ==========
   Unit                 Cells   Registers Buffers Area (um2)
   ==================== ======= ========= ======= ==========
   u_ring               3,074   911       282     62,604
   u_config             2,544   905       189     62,339
   u_merge1             2,473   590       213     45,484
   u_merge2             2,464   590       206     45,607
   u_merge3             2,463   590       184     45,499
   u_merge0             1,975   474       157     36,493
   glue                 917     0         157     8,064
   u_timing             523     139       21      10,198
   u_merge_output       461     120       22      8,743
   u_beam_select        445     32        62      5,674
   u_clamp2             253     180       1       9,477
   u_clamp3             253     180       1       9,475
   u_clamp0             252     180       0       9,468
   u_clamp1             252     180       0       9,468
   u_segment2           207     103       12      5,915
   u_segment0           205     103       12      5,886
   u_segment1           205     103       12      5,934
   u_segment3           204     103       12      5,894
   u_input              145     145       0       7,103
   u_power              95      30        0       2,012
   u_core_reset         2       2         0       98
   u_gate0              2       0         0       45
   u_gate1              2       0         0       45
   u_gate2              2       0         0       45
   u_gate3              2       0         0       45
   u_ring_core_reset    2       2         0       98
   u_ring_reset         2       2         0       98
   u_clk_mux            1       0         0       20
   u_ring_clk_mux       1       0         0       20
   ==================== ======= ========= ======= ==========

The totals of both levels follow.

.. table:: Totals

   ================================ ============ ============
   Figure                           mtd_part     mtd_top
   ================================ ============ ============
   Cells                            23,606       19,426
   Cells without buffers            21,781       17,883
   Cells without buffers and ties   21,779       17,881
   Flip-flops                       5,285        5,664
   Macros                           5 SRAMs      4 partitions
   Standard-cell area (um2)         421,364      401,852
   Planned cells (sign-off limit)   34,000       22,000
   ================================ ============ ============

Both levels lie well inside one and a half times their planned cells,
buffers and ties aside. The chip holds 113,850 cells in all (the top
and four partitions). Of the partition's registers, 22 bits that
nothing reads were removed (``u_cfar`` ``center_owned_index[7:0]``,
``product_high[30:25]``, ``product_low[7:0]``). With eight scan
chains at each level, chains would hold 661 flip-flops in a
partition and 708 in the top.

3 Timing
========

Synthesis aims at the clock with 5% of path length beyond the derated
estimate, so that placement and the clock tree have room. By its
estimate of the layout the partition meets the 11.347 ns clock with
0.23 ns to spare and the top with 1.17 ns. Both runs proved each of
their own steps from the design as read to the netlist. The log lines
are kept in ``tools/excerpts/synth_trial.txt``.

The latest paths by that estimate are listed below.

.. table:: Worst paths, estimate of the layout

   ======== ============================================= ============================== =========
   Level    From                                          To                             Slack
   ======== ============================================= ============================== =========
   mtd_part ``u_doppler/mac_count[3]``                    ``u_doppler/add_real[30]``     +0.234 ns
   mtd_part ``u_doppler/mac_count[3]``                    ``u_doppler/add_imag[30]``     +0.265 ns
   mtd_part ``u_cfar/flag_center_out``                    ``u_cfar/total_sum[20]``       +0.373 ns
   mtd_top  ``u_merge_output/u_port/skid_valid``          ``u_merge3/east_data[13]``     +1.167 ns
   ======== ============================================= ============================== =========

A timing of the netlist with ideal clocks, wires by fan-out alone and
no buffering of large nets (``results.txt``, ``paths.txt``) gives a
worst slack of -1.48 ns and a total of -27.58 ns in the partition,
on the same MAC lane paths from ``mac_count[0]``, and +3.80 ns in the
top. Both are estimates and hold is not timed.

The MAC lane paths from ``mac_count`` into the accumulator adders
have the least margin in the design, and deserve a look in the RTL
before layout. The top's worst path runs from the skid register of
the output port into the east data register of merge stage 3.

4 Margin before and after
=========================

The 5% margin was added after a first build of the same RTL without
it, in a scratch folder. The comparison follows.

.. table:: Partition with and without the synthesis margin

   ==================== ============ ============ ===============
   Setting              Cells        Area (um2)   Slack, estimate
   ==================== ============ ============ ===============
   No margin            23,632       2,879,905    +0.02 ns
   5% margin            23,606       2,879,532    +0.23 ns
   ==================== ============ ============ ===============

5 Checks on the netlists
========================

The equivalence job (``make equiv-part``) proved the placed,
scan-stitched partition netlist of the CI flow equal to the RTL, with
``scan_en`` held at 0. The same job on a copy of the synthesized
netlist with one NAND2 in ``u_report`` turned into a NOR2 ended after
6 minutes without a proof, naming ``u_report.sts_dropped[5]`` as
differing, and so failed as it should.

The early sign-off of the constraints passed at the top in the
repository (sdc 34 items, constrained 16, exceptions 3), with the
partition as a black box because its timing views were not at the
path that the configuration names. In a scratch copy that pointed at
the partition's views from the layout flow, constrained judged 26
items and passed. At the partition, constrained (19 items) and
exceptions passed on the synthesized netlist, and sdc failed only
because the partition's configuration gives no port budgets yet. With
those entries added in the scratch copy, sdc passed too. The early run
on the placed partition DEF stopped when the sign-off command read the
DEF (``viaTop1Array`` is no via rule of the technology LEF that it
reads), so the partition was judged on its synthesized netlist only.

6 Open points
=============

The synthesis reports leave these points for the layout and the RTL:

- Large nets are left to layout: the top's core reset after its
  bypass multiplexer (4,747 loads), two reset nets in ``u_ring`` (481
  and 432 loads) and the partition's ``rst_n`` (slew over the limit
  before buffering).
- ``sg13g2_slgcp_1`` is marked dont_use in the kit's Liberty and is
  kept only because the RTL places it.
- One choice before a set, a clear or a synchronizer's first stage in
  the top is built of gates, so it could pulse if its select and an
  input change together.
- The synthesis estimate leaves out the SRAM read paths. A timing of
  the synthesized partition in OpenSTA, with the functional
  constraints and ideal clocks, gave 9.44 ns from the clock to the
  ``u_clutter_map`` capture registers behind ``A_DOUT``, a slack of
  +1.36 ns before wires.
