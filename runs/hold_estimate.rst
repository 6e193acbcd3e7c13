================================================================
hold_estimate: hold estimates of the flow against extraction
================================================================

1 Measurement
=============

Each hold repair of the layout flow pads endpoints up to a flat margin
on the parasitics of its own stage: the placement estimate in the
clock tree and test-mode hold stages (0.10 ns), the global route
estimate after global routing (0.10 ns), and the flow's extraction in
the routed repairs (0.05 ns in ``eco.tcl``, 0.10 ns in
``test_eco.tcl``). This run measures, endpoint by endpoint, how far
each estimate lies from extraction on the release 1.1 layouts, so that
the margin of each stage can be derived.

``make hold-estimate`` loads the final database of each level
(``build/<block>/layout/6_final.odb``) through the flow's setup step,
with the fast corner alone and one SDC per run, and times every hold
endpoint four times in the same session:

* on the placement estimate (``estimate_parasitics -placement``),
* on the global route estimate (``estimate_parasitics
  -global_routing``), from the route guides that the database keeps
  (21,775 of 21,778 nets in the partition, 21,109 of 21,112 at the top),
* on the flow's extraction (``extract_parasitics -for_timing`` with
  the platform's ``IHP_rcx_patterns.rules``, as in ``eco.tcl``),
* on the sign-off extraction, the fast SPEF of the release sign-off
  run of the same layout (``build/signoff/mtd_part`` and
  ``build/signoff/mtd_top-peak``), which the script accepts only where
  that run read the layout's DEF.

The worst path of each endpoint gives its slack and the clock arrival
at its launching and capturing pins. The clock part of a slack is the
launch arrival less the capture arrival and the reconvergence credit.
The data part is the rest, which includes the change of the library
hold time with slew. The early and late arrival at every register
clock pin is recorded as well. The reference pin of the port budgets
is picked once, when the SDC is read on the loaded database, as in
every flow stage, so the four timings of a run share their budgets.

The build is ``/var/cache/gunwale-mtd/h2-build``, a copy of the
release 1.1 build (commit 9204a4e). The flow scripts and constraints
of the worktree are those of that commit. Each of the four runs took
5 to 11 s in the layout tool at 4 threads, and the whole target about
90 s, most of it in reading the path reports.
Tables, CSV files and the path reports are in
``build/checks/hold_estimate``.

The runs are listed below with the worst hold slack on each set of
parasitics and the sign-off run's own figure.

.. table:: Runs and worst hold slack at the fast corner (ns)

   ============ ======================= ========= ========= ============ ========== ============= ============
   Run          SDC                     Endpoints Placement Global route Flow extr. Sign-off SPEF Sign-off run
   ============ ======================= ========= ========= ============ ========== ============= ============
   part func    ``mtd_part.func.sdc``   27,264    +0.098    +0.093       +0.092     +0.067        +0.067
   top func     ``mtd_top.func.sdc``    17,183    +0.091    +0.088       +0.101     +0.053        +0.052
   top shift    ``mtd_top.shift.sdc``   12,013    +0.091    -0.036       +0.101     +0.053        +0.026
   top capture  ``mtd_top.capture.sdc`` 12,013    +0.091    -0.036       +0.101     +0.053        +0.026
   ============ ======================= ========= ========= ============ ========== ============= ============

The functional figures on the sign-off SPEF agree with sign-off's to
1 ps. In the test modes sign-off picks the budgets' reference pin on
its own SPEF: on the worst path (``scan_in[7]`` into
``u_ring.holding[14]`` SCD) its reference pin clocks at 1.392 ns, the
one picked here at 1.699 ns. The negative global route figures of the
test modes are pessimistic: ``u_config.status`` into
``u_ring.ring_status`` D, -0.036 ns on the estimate and +0.128 ns on
the flow's extraction.

Every error below is the slack on an estimate less the slack on its
reference, in ns. A positive error marks an optimistic estimate, which
promises hold slack that the reference does not give, and a negative
one a pessimistic estimate. For clock arrivals the error is the
estimate's arrival less the reference's, so a positive figure is a
clock that the estimate reads late.

2 Clock arrival
===============

The mean error of the early clock arrival is given below by group of
clock pins. The capture mode equals the shift mode to 0.1 ps.

.. table:: Mean error of the early clock arrival (ns)

   ========= ================== ===== =================== ====================== ================== =======================
   Run       Pins               Count Placement less flow Global route less flow Flow less sign-off Placement less sign-off
   ========= ================== ===== =================== ====================== ================== =======================
   part func registers          6,256 +0.073              +0.036                 -0.024             +0.048
   part func SRAM clock pins    5     +0.051              +0.087                 -0.021             +0.030
   top func  core registers     4,349 +0.305              +0.049                 -0.167             +0.138
   top func  shadow registers   428   +0.314              +0.083                 -0.190             +0.124
   top func  lockup latches     36    +0.311              +0.021                 -0.161             +0.150
   top func  partition clk pins 4     +0.316              +0.037                 -0.170             +0.145
   top func  ring registers     911   +0.027              +0.080                 -0.029             -0.002
   top shift core registers     4,349 +0.399              +0.027                 -0.153             +0.247
   top shift shadow registers   428   +0.408              +0.061                 -0.175             +0.233
   top shift lockup latches     36    +0.405              -0.001                 -0.146             +0.259
   top shift partition clk pins 4     +0.410              +0.015                 -0.156             +0.254
   top shift ring registers     911   +0.087              +0.053                 -0.016             +0.071
   ========= ================== ===== =================== ====================== ================== =======================

At the top the placement estimate reads every pin behind the core
trunk 0.31 ns (functional) to 0.40 ns (shift) later than the flow's
extraction, and the ring 0.03 to 0.09 ns later. Against the sign-off
extraction the same estimate reads the shadow registers 0.23 ns and
the ring 0.07 ns late in shift, which are the figures of the run
record top_capture (section 2). That bias is therefore measured
against sign-off's extraction. The flow's own extraction reads the
core tree another 0.15 to 0.19 ns early, and the ring tree within
0.03 ns.

A probe of the arrival along the trunk, in shift on the same database,
puts the difference in the trunk's buffer chain, as the table below
shows (register rows give the clock pin).

.. table:: Early arrival along the top's trees in shift (ns)

   ========================================== ========= =============== =============
   Pin                                        Placement Flow extraction Sign-off SPEF
   ========================================== ========= =============== =============
   ``clock_trunk_0`` output                   0.403     0.309           0.286
   ``clock_trunk_13`` output                  1.293     0.861           1.005
   ``u_merge1.u_fifo.gen_entry[1].data[15]``  1.663     1.226           1.394
   ``ring_delay_10`` output                   1.155     1.088           1.066
   ``u_ring.holding[14]``                     1.685     1.574           1.596
   ========================================== ========= =============== =============

The trunk nets carry more wire capacitance on the flow's extraction
than on the sign-off SPEF, which scales capacitance by 0.88 at the
fast corner (0.24 against 0.18 pF after ``clock_trunk_1``, 0.45
against 0.34 pF after ``clock_trunk_2``). Yet the chain from
``clock_trunk_0`` to ``clock_trunk_13`` takes 0.55 ns on the flow's
extraction, 0.72 ns on the sign-off SPEF and 0.89 ns on the placement
estimate. The flow's extraction therefore gives the wide trunk wires
and their vias less resistance than sign-off does. In the partition,
whose tree has no trunk, the placement estimate reads the registers
0.07 ns late and the flow's extraction reads them 0.02 ns early
against sign-off.

3 Endpoint errors
=================

The endpoint classes are listed below.

.. table:: Endpoint classes

   ======================== ======= ===============================================================
   Class                    Level   Endpoints
   ======================== ======= ===============================================================
   SRAM pin groups          Part    ``A_DIN``, ``A_BM``, ``A_ADDR``, ``A_MEN``, ``A_WEN``, ``A_REN`` of the five SRAMs
   register D, SCD, SCE     Part    Register data, scan data (chain hops) and scan enable pins
   clock gate GATE, SCE     Both    Enable pins of the clock gates
   removal RESET_B          Both    Removal checks of the asynchronous clear
   output port              Both    Output ports against their minimum output delay
   crossing D               Top     D of ``u_config.shadow``, launched by ``u_ring.holding``
   scan-in SCD              Top     SCD of the top's registers, chain hops and scan inputs
   partition ``cfg_``       Top     ``cfg_`` pins of the partitions' timing view
   partition ``seg_``       Top     ``seg_`` pins of the partitions' timing view
   partition other          Top     Other partition inputs (``scan_in``, ``scan_en``, ``rst_n``, ``rpt_stop``)
   other D                  Top     D of the other top registers
   latch D                  Top     D of the lockup latches, fed from ``scan_in`` ports
   ======================== ======= ===============================================================

The functional mode of the top keeps ``ring_clk`` and ``clk`` apart
for hold, so the crossing and the lockup latches are timed in the test
modes alone. P5 and P99.9 are percentiles by nearest rank, and below
1,000 endpoints P99.9 is the worst endpoint.

3.1 Partition
-------------

The two tables below give the partition's errors in the functional
mode.

.. table:: Partition, functional mode: placement estimate less flow extraction (ns)

   =============== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   Class           Count Mean   Min    P5     Median P99.9  Max    Clock mean Clock P5 Clock median Data mean Data P5 Data median
   =============== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   SRAM A_DIN      320   -0.013 -0.113 -0.061 -0.014 +0.140 +0.140 -0.004     -0.035   -0.002       -0.008    -0.048  -0.009
   SRAM A_BM       320   -0.002 -0.144 -0.069 +0.003 +0.124 +0.124 +0.006     -0.034   +0.002       -0.007    -0.066  -0.004
   SRAM A_ADDR     55    +0.132 +0.006 +0.008 +0.148 +0.235 +0.235 +0.018     -0.002   +0.012       +0.114    +0.006  +0.126
   SRAM A_MEN      5     +0.196 +0.037 +0.037 +0.213 +0.291 +0.291 +0.030     +0.004   +0.032       +0.166    +0.033  +0.175
   SRAM A_WEN      5     +0.062 +0.018 +0.018 +0.061 +0.104 +0.104 +0.030     +0.005   +0.031       +0.032    +0.013  +0.029
   SRAM A_REN      5     +0.061 +0.028 +0.028 +0.062 +0.096 +0.096 +0.030     +0.005   +0.031       +0.031    +0.023  +0.025
   register D      6,249 +0.008 -0.072 -0.006 +0.003 +0.174 +0.205 -0.001     -0.012   -0.001       +0.009    -0.001  +0.003
   register SCD    6,256 +0.003 -0.052 -0.006 +0.002 +0.114 +0.298 -0.001     -0.005   0.000        +0.003    -0.003  +0.002
   register SCE    6,256 +0.096 -0.001 +0.028 +0.095 +0.263 +0.275 -0.014     -0.027   -0.016       +0.110    +0.050  +0.108
   clock gate GATE 734   +0.122 +0.004 +0.022 +0.100 +0.298 +0.298 -0.001     -0.012   -0.001       +0.123    +0.014  +0.103
   clock gate SCE  734   +0.090 +0.001 +0.028 +0.093 +0.242 +0.242 -0.013     -0.024   -0.015       +0.103    +0.049  +0.104
   removal RESET_B 6,256 +0.061 +0.003 +0.024 +0.056 +0.164 +0.171 -0.014     -0.027   -0.016       +0.075    +0.033  +0.077
   output port     69    +0.036 +0.001 +0.003 +0.014 +0.570 +0.570 +0.003     -0.003   +0.004       +0.034    +0.001  +0.010
   =============== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========

.. table:: Partition, functional mode: global route estimate less flow extraction (ns)

   =============== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   Class           Count Mean   Min    P5     Median P99.9  Max    Clock mean Clock P5 Clock median Data mean Data P5 Data median
   =============== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   SRAM A_DIN      320   -0.033 -0.353 -0.137 -0.019 +0.102 +0.102 -0.007     -0.022   -0.006       -0.026    -0.119  -0.012
   SRAM A_BM       320   -0.036 -0.181 -0.134 -0.022 +0.060 +0.060 -0.004     -0.019   -0.002       -0.032    -0.135  -0.018
   SRAM A_ADDR     55    -0.013 -0.113 -0.102 -0.012 +0.102 +0.102 -0.066     -0.085   -0.079       +0.053    -0.057  +0.055
   SRAM A_MEN      5     -0.007 -0.065 -0.065 +0.006 +0.032 +0.032 -0.056     -0.071   -0.066       +0.049    -0.020  +0.072
   SRAM A_WEN      5     -0.070 -0.096 -0.096 -0.081 +0.002 +0.002 -0.055     -0.071   -0.066       -0.015    -0.024  -0.018
   SRAM A_REN      5     -0.069 -0.101 -0.101 -0.080 +0.009 +0.009 -0.055     -0.071   -0.066       -0.014    -0.030  -0.017
   register D      6,249 -0.002 -0.300 -0.022 +0.001 +0.067 +0.251 -0.002     -0.008   0.000        0.000     -0.017  +0.001
   register SCD    6,256 0.000  -0.155 -0.009 +0.001 +0.029 +0.076 0.000      -0.004   0.000        0.000     -0.006  +0.001
   register SCE    6,256 +0.019 -0.051 -0.011 +0.021 +0.052 +0.054 +0.002     -0.050   +0.006       +0.017    -0.002  +0.017
   clock gate GATE 734   -0.008 -0.097 -0.067 -0.006 +0.074 +0.074 +0.003     -0.006   +0.004       -0.011    -0.072  -0.005
   clock gate SCE  734   +0.021 -0.030 -0.003 +0.023 +0.051 +0.051 +0.005     -0.004   +0.008       +0.016    -0.002  +0.016
   removal RESET_B 6,256 +0.017 -0.053 -0.015 +0.020 +0.053 +0.054 +0.002     -0.050   +0.006       +0.015    -0.007  +0.015
   output port     69    -0.002 -0.041 -0.015 -0.006 +0.143 +0.143 -0.008     -0.015   -0.009       +0.006    -0.005  +0.003
   =============== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========

The placement estimate is close on register D and SCD pins (mean
+0.008 and +0.003 ns) and optimistic on nets with many loads or long
runs: the SRAM address and enables, the clock gate enables,
``scan_en`` into the SCE pins and the reset tree, by +0.06 to +0.20 ns
on average, mostly in the data part. The global route estimate brings
these means within 0.07 ns and is slightly pessimistic on the SRAM
data and mask pins.

3.2 Top, functional mode
------------------------

The two tables below give the top's errors in the functional mode.

.. table:: Top, functional mode: placement estimate less flow extraction (ns)

   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   Class              Count Mean   Min    P5     Median P99.9  Max    Clock mean Clock P5 Clock median Data mean Data P5 Data median
   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   scan-in SCD        5,679 -0.007 -0.238 -0.066 -0.001 +0.108 +0.125 -0.003     -0.053   0.000        -0.004    -0.038  0.000
   partition ``cfg_`` 160   -0.014 -0.110 -0.060 -0.027 +0.120 +0.120 -0.026     -0.038   -0.029       +0.012    -0.030  -0.007
   partition ``seg_`` 248   -0.051 -0.173 -0.121 -0.064 +0.208 +0.208 -0.026     -0.081   -0.009       -0.025    -0.093  -0.038
   partition other    48    +0.001 -0.128 -0.123 -0.005 +0.506 +0.506 -0.006     -0.023   -0.008       +0.007    -0.100  -0.001
   other D            5,254 +0.006 -0.248 -0.095 0.000  +0.563 +0.595 -0.011     -0.115   0.000        +0.017    -0.030  +0.001
   clock gate GATE    64    -0.001 -0.083 -0.041 +0.003 +0.058 +0.058 +0.004     -0.032   +0.007       -0.005    -0.026  -0.003
   removal RESET_B    5,680 +0.123 -0.035 +0.009 +0.098 +0.332 +0.333 -0.004     -0.055   -0.006       +0.127    +0.009  +0.111
   output port        50    +0.003 -0.036 -0.031 -0.006 +0.318 +0.318 -0.039     -0.040   -0.039       +0.042    +0.008  +0.033
   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========

.. table:: Top, functional mode: global route estimate less flow extraction (ns)

   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   Class              Count Mean   Min    P5     Median P99.9  Max    Clock mean Clock P5 Clock median Data mean Data P5 Data median
   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   scan-in SCD        5,679 -0.010 -0.281 -0.084 -0.001 +0.122 +0.124 -0.003     -0.049   0.000        -0.007    -0.058  0.000
   partition ``cfg_`` 160   -0.013 -0.178 -0.117 -0.006 +0.117 +0.117 +0.003     -0.012   -0.003       -0.016    -0.133  -0.002
   partition ``seg_`` 248   -0.050 -0.406 -0.176 -0.044 +0.154 +0.154 +0.033     -0.027   +0.045       -0.082    -0.204  -0.081
   partition other    48    -0.127 -0.249 -0.225 -0.161 +0.190 +0.190 -0.008     -0.019   -0.005       -0.119    -0.224  -0.157
   other D            5,254 -0.025 -0.409 -0.182 -0.005 +0.195 +0.235 0.000      -0.052   0.000        -0.026    -0.165  -0.001
   clock gate GATE    64    +0.009 -0.259 -0.055 +0.013 +0.163 +0.163 +0.018     -0.001   +0.014       -0.009    -0.084  0.000
   removal RESET_B    5,680 +0.097 -0.139 -0.039 +0.114 +0.286 +0.289 -0.036     -0.099   -0.033       +0.133    +0.028  +0.154
   output port        50    -0.040 -0.094 -0.070 -0.037 +0.012 +0.012 -0.040     -0.044   -0.042       0.000     -0.035  +0.002
   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========

Launch and capture sit on the same tree here, and the clock parts stay
within 0.04 ns on average. On the placement estimate the means stay
within 0.06 ns except on the reset tree (+0.12 ns), and the 99.9th
percentiles reach +0.11 to +0.21 ns on the scan hops and the ``cfg_``
and ``seg_`` pins. The largest errors, up to +0.59 ns on other D pins
and +0.51 ns on a partition's ``rpt_stop``, lie outside the window of
section 4. On the global route estimate the partitions' other inputs
read 0.13 ns pessimistic.

3.3 Top, test modes
-------------------

The two tables below give the top's errors in shift. Capture equals
shift to 0.1 ps in every figure, and its window counts differ by one
endpoint at most.

.. table:: Top, shift mode: placement estimate less flow extraction (ns)

   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   Class              Count Mean   Min    P5     Median P99.9  Max    Clock mean Clock P5 Clock median Data mean Data P5 Data median
   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   crossing D         428   -0.347 -0.388 -0.358 -0.347 -0.327 -0.327 -0.348     -0.355   -0.348       +0.001    -0.007  +0.001
   scan-in SCD        5,688 -0.006 -0.238 -0.066 -0.001 +0.478 +1.308 -0.003     -0.054   0.000        -0.003    -0.038  0.000
   partition ``cfg_`` 160   -0.014 -0.111 -0.060 -0.027 +0.120 +0.120 -0.026     -0.038   -0.029       +0.012    -0.030  -0.007
   partition ``seg_`` 248   -0.051 -0.174 -0.121 -0.065 +0.208 +0.208 -0.024     -0.081   -0.008       -0.027    -0.093  -0.040
   partition other    40    -0.003 -0.065 -0.044 -0.011 +0.506 +0.506 -0.017     -0.034   -0.020       +0.014    -0.009  +0.001
   other D            5,255 +0.005 -0.380 -0.107 0.000  +0.563 +0.595 -0.011     -0.117   -0.001       +0.016    -0.030  +0.001
   latch D            36    -0.098 -0.136 -0.133 -0.098 -0.070 -0.070 -0.122     -0.142   -0.129       +0.024    +0.006  +0.024
   clock gate GATE    64    +0.003 -0.083 -0.041 +0.003 +0.263 +0.263 +0.008     -0.032   +0.007       -0.005    -0.026  -0.003
   output port        94    +0.120 -0.041 +0.087 +0.104 +0.584 +0.584 +0.068     +0.039   +0.079       +0.052    +0.010  +0.023
   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========

.. table:: Top, shift mode: global route estimate less flow extraction (ns)

   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   Class              Count Mean   Min    P5     Median P99.9  Max    Clock mean Clock P5 Clock median Data mean Data P5 Data median
   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========
   crossing D         428   -0.009 -0.172 -0.058 0.000  +0.034 +0.034 -0.011     -0.060   -0.001       +0.001    -0.005  +0.002
   scan-in SCD        5,688 -0.010 -0.281 -0.085 -0.001 +0.122 +0.210 -0.003     -0.049   0.000        -0.007    -0.058  0.000
   partition ``cfg_`` 160   -0.013 -0.180 -0.117 -0.006 +0.117 +0.117 +0.003     -0.012   -0.003       -0.016    -0.134  -0.002
   partition ``seg_`` 248   -0.051 -0.406 -0.184 -0.045 +0.155 +0.155 +0.035     -0.027   +0.045       -0.086    -0.206  -0.082
   partition other    40    -0.005 -0.086 -0.023 -0.011 +0.190 +0.190 -0.009     -0.016   -0.013       +0.004    -0.007  +0.001
   other D            5,255 -0.028 -0.409 -0.184 -0.006 +0.185 +0.235 -0.001     -0.054   0.000        -0.026    -0.165  -0.002
   latch D            36    +0.014 -0.011 -0.011 +0.014 +0.030 +0.030 +0.010     +0.002   +0.004       +0.003    -0.013  +0.004
   clock gate GATE    64    +0.008 -0.259 -0.055 +0.013 +0.163 +0.163 +0.017     0.000    +0.014       -0.009    -0.084  0.000
   output port        94    -0.012 -0.267 -0.067 +0.001 +0.038 +0.038 -0.003     -0.017   -0.007       -0.009    -0.111  +0.004
   ================== ===== ====== ====== ====== ====== ====== ====== ========== ======== ============ ========= ======= ===========

The crossing is read 0.33 to 0.39 ns pessimistic on the placement
estimate, all of it clock, because the estimate's core trunk lags the
ring by 0.32 ns more than on extraction. The lockup latches clock
on the core tree and are fed from ``scan_in`` ports, whose budget
counts from a reference register that the estimate reads 0.12 ns less
late, so they are read 0.10 ns pessimistic. On the global route
estimate the crossing has a mean of -0.01 ns and is at most 0.034 ns
optimistic.

3.4 Flow extraction against sign-off
------------------------------------

The table below gives the error of the flow's extraction against the
sign-off SPEF, the reference for the routed repairs. Window counts the
endpoints at or below 0.30 ns on the flow's extraction, and Need is
defined in section 4. Capture equals shift.

.. table:: Flow extraction less sign-off extraction (ns)

   ========= ================== ===== ====== ====== ====== ====== ====== ====== ========== ========= ====== ======
   Run       Class              Count Mean   Min    P5     Median P99.9  Max    Clock mean Data mean Window Need
   ========= ================== ===== ====== ====== ====== ====== ====== ====== ========== ========= ====== ======
   part func SRAM A_DIN         320   +0.026 +0.005 +0.009 +0.024 +0.072 +0.072 +0.002     +0.024    275    +0.060
   part func SRAM A_BM          320   +0.027 +0.005 +0.008 +0.025 +0.088 +0.088 +0.003     +0.024    247    +0.064
   part func SRAM A_ADDR        55    +0.032 +0.011 +0.015 +0.033 +0.057 +0.057 0.000      +0.032    36     +0.052
   part func SRAM A_MEN         5     +0.028 +0.018 +0.018 +0.029 +0.033 +0.033 -0.003     +0.031    5      +0.033
   part func SRAM A_WEN         5     +0.032 +0.020 +0.020 +0.027 +0.047 +0.047 -0.003     +0.036    2      +0.027
   part func SRAM A_REN         5     +0.031 +0.019 +0.019 +0.027 +0.044 +0.044 -0.003     +0.034    1      +0.019
   part func register D         6,249 +0.006 -0.018 -0.001 +0.003 +0.107 +0.108 +0.001     +0.006    4,868  +0.017
   part func register SCD       6,256 +0.003 -0.018 0.000  +0.002 +0.024 +0.053 0.000      +0.003    6,213  +0.021
   part func register SCE       6,256 +0.007 -0.036 -0.015 +0.009 +0.030 +0.031 +0.003     +0.005    105    +0.019
   part func clock gate GATE    734   +0.042 -0.002 +0.008 +0.036 +0.096 +0.096 -0.003     +0.044    6      +0.012
   part func clock gate SCE     734   +0.009 -0.024 -0.005 +0.010 +0.029 +0.029 +0.004     +0.006    2      -0.005
   part func removal RESET_B    6,256 +0.015 -0.018 +0.003 +0.015 +0.033 +0.034 +0.003     +0.012    32     +0.017
   part func output port        69    +0.004 -0.002 -0.002 +0.002 +0.052 +0.052 -0.002     +0.006    64     +0.018
   top func  scan-in SCD        5,679 +0.009 -0.065 -0.019 +0.003 +0.129 +0.170 +0.003     +0.006    4,943  +0.067
   top func  partition ``cfg_`` 160   +0.024 -0.064 -0.035 +0.029 +0.055 +0.055 +0.013     +0.012    150    +0.055
   top func  partition ``seg_`` 248   +0.030 -0.183 -0.039 +0.027 +0.179 +0.179 -0.004     +0.034    152    +0.080
   top func  partition other    48    +0.059 -0.079 -0.031 +0.061 +0.105 +0.105 +0.004     +0.055    4      +0.068
   top func  other D            5,254 +0.015 -0.201 -0.027 +0.007 +0.162 +0.181 +0.005     +0.010    2,769  +0.051
   top func  clock gate GATE    64    -0.002 -0.049 -0.024 -0.007 +0.057 +0.057 -0.011     +0.010    3      +0.024
   top func  removal RESET_B    5,680 +0.022 -0.058 -0.024 +0.016 +0.149 +0.152 -0.015     +0.036    9      +0.062
   top func  output port        50    +0.031 +0.022 +0.025 +0.030 +0.043 +0.043 +0.018     +0.013    0      \-
   top shift crossing D         428   +0.177 +0.166 +0.168 +0.176 +0.227 +0.227 +0.174     +0.003    0      \-
   top shift scan-in SCD        5,688 +0.009 -0.080 -0.019 +0.003 +0.139 +0.170 +0.003     +0.006    4,944  +0.067
   top shift partition ``cfg_`` 160   +0.024 -0.064 -0.035 +0.029 +0.055 +0.055 +0.013     +0.012    150    +0.055
   top shift partition ``seg_`` 248   +0.030 -0.183 -0.043 +0.027 +0.180 +0.180 -0.006     +0.037    150    +0.080
   top shift partition other    40    +0.007 -0.079 -0.004 +0.011 +0.068 +0.068 +0.006     +0.001    4      +0.068
   top shift other D            5,255 +0.015 -0.201 -0.030 +0.007 +0.164 +0.189 +0.005     +0.010    2,728  +0.051
   top shift latch D            36    +0.051 +0.026 +0.028 +0.049 +0.075 +0.075 +0.045     +0.006    0      \-
   top shift clock gate GATE    64    -0.003 -0.126 -0.024 -0.007 +0.057 +0.057 -0.013     +0.010    2      +0.024
   top shift output port        94    -0.007 -0.038 -0.038 -0.012 +0.172 +0.172 -0.022     +0.015    51     +0.004
   ========= ================== ===== ====== ====== ====== ====== ====== ====== ========== ========= ====== ======

The flow's extraction is optimistic by 0.01 to 0.06 ns on average on
the SRAM pins and the partition inputs, with tails to 0.09 and
0.18 ns, mostly in the data part. On the crossing it is optimistic by
0.17 to 0.23 ns, all of it clock, from the trunk difference of
section 2.

4 Margins
=========

A hold repair lifts the endpoints below its margin on its own
parasitics, so the error that the margin must cover is that of the
endpoints near it. For each stage and class, the need is the 99.9th
percentile, by nearest rank, of the error of the endpoints whose
slack on the stage's parasitics is 0.30 ns or less (the window). Below
1,000 such endpoints this is the class's worst endpoint. The stage's
margin is the largest need of its classes, rounded up to 10 ps and
never below zero, because the repair applies one margin to every
endpoint. The percentile, rather than the worst case, is used for
large classes, whose few outliers the routed repair on extraction
takes up at a cost of a few cells, where covering them would pad
thousands of endpoints. Stages that repair on the placement or global
route estimate are held against the flow's extraction. The routed
repairs need no margin against the flow's extraction, which they read
themselves, and are held against the sign-off SPEF.

The derived margins are listed below, with the need pooled over all
classes for comparison.

.. table:: Hold margin by repair stage (ns)

   =============== ==================== ======= ===================== =================== ==== ================== ====== ====== =======
   Stage           Script               Mode    Repairs on            Held against        Flow Binding class      Need   Pooled Derived
   =============== ==================== ======= ===================== =================== ==== ================== ====== ====== =======
   part 4_cts      ``clock.tcl``        func    placement estimate    flow extraction     0.10 SRAM A_ADDR        +0.162 +0.066 0.17
   part 5_1_grt    ``global_route.tcl`` func    global route estimate flow extraction     0.10 SRAM A_ADDR        +0.102 +0.053 0.11
   part 5_3_eco    ``eco.tcl``          func    flow extraction       sign-off extraction 0.05 SRAM A_BM          +0.064 +0.053 0.07
   top 4_cts       ``clock.tcl``        func    placement estimate    flow extraction     0.10 partition ``seg_`` +0.148 +0.104 0.15
   top 4_1_shift   ``test_hold.tcl``    shift   placement estimate    flow extraction     0.10 output port        +0.164 +0.124 0.17
   top 4_2_capture ``test_hold.tcl``    capture placement estimate    flow extraction     0.10 output port        +0.164 +0.124 0.17
   top 5_1_grt     ``global_route.tcl`` func    global route estimate flow extraction     0.10 partition ``seg_`` +0.118 +0.094 0.12
   top 5_3_eco     ``eco.tcl``          func    flow extraction       sign-off extraction 0.05 partition ``seg_`` +0.080 +0.074 0.08
   top 5_4_shift   ``test_eco.tcl``     shift   flow extraction       sign-off extraction 0.10 partition ``seg_`` +0.080 +0.074 0.08
   top 5_5_capture ``test_eco.tcl``     capture flow extraction       sign-off extraction 0.10 partition ``seg_`` +0.080 +0.074 0.08
   =============== ==================== ======= ===================== =================== ==== ================== ====== ====== =======

The need of every class and stage is given below. A dash marks a
class without endpoints in the window, and capture equals shift.

.. table:: Need by class and stage (ns)

   ================== ========== ============ ============ ========= ============= =========== =========== =============
   Class              part 4_cts part 5_1_grt part 5_3_eco top 4_cts top 4_1_shift top 5_1_grt top 5_3_eco top 5_4_shift
   ================== ========== ============ ============ ========= ============= =========== =========== =============
   SRAM A_DIN         +0.067     +0.054       +0.060       \-        \-            \-          \-          \-
   SRAM A_BM          +0.072     +0.060       +0.064       \-        \-            \-          \-          \-
   SRAM A_ADDR        +0.162     +0.102       +0.052       \-        \-            \-          \-          \-
   SRAM A_MEN         +0.037     +0.032       +0.033       \-        \-            \-          \-          \-
   SRAM A_WEN         +0.018     +0.002       +0.027       \-        \-            \-          \-          \-
   SRAM A_REN         +0.028     +0.009       +0.019       \-        \-            \-          \-          \-
   register D         +0.045     +0.023       +0.017       \-        \-            \-          \-          \-
   register SCD       +0.050     +0.028       +0.021       \-        \-            \-          \-          \-
   register SCE       +0.076     +0.023       +0.019       \-        \-            \-          \-          \-
   crossing D         \-         \-           \-           \-        -0.327        \-          \-          \-
   scan-in SCD        \-         \-           \-           +0.097    +0.097        +0.089      +0.067      +0.067
   partition ``cfg_`` \-         \-           \-           +0.120    +0.120        +0.099      +0.055      +0.055
   partition ``seg_`` \-         \-           \-           +0.148    +0.148        +0.118      +0.080      +0.080
   partition other    \-         \-           \-           +0.045    +0.045        +0.014      +0.068      +0.068
   other D            \-         \-           \-           +0.104    +0.104        +0.093      +0.051      +0.051
   latch D            \-         \-           \-           \-        \-            \-          \-          \-
   clock gate GATE    +0.032     +0.006       +0.012       -0.001    -0.020        +0.009      +0.024      +0.024
   clock gate SCE     \-         \-           -0.005       \-        \-            \-          \-          \-
   removal RESET_B    +0.050     +0.030       +0.017       +0.010    \-            +0.068      +0.062      \-
   output port        +0.081     +0.016       +0.018       \-        +0.164        \-          \-          +0.004
   ================== ========== ============ ============ ========= ============= =========== =========== =============

The stages that repair on the placement estimate need 0.15 to
0.17 ns, set by few endpoints: 11 SRAM address pins in the partition,
the partitions' ``seg_`` pins in the functional mode and 41 output
ports in the test modes. Pooled over all classes they need 0.07 ns
(partition) and 0.10 to 0.12 ns (top). The global route stages need
0.11 and 0.12 ns. Against sign-off, ``eco.tcl`` needs 0.07 ns in the
partition and 0.08 ns at the top, 20 to 30 ps above its 0.05 ns, and
``test_eco.tcl`` needs 0.08 ns, which its 0.10 ns covers. Where the
binding class is this small, the stage margin could instead stay near
the pooled need and leave those endpoints to the next stage. Neither
choice was tried.

The crossing needs -0.33 ns at the test-mode placement stages: those
stages pad it about 0.33 ns beyond what extraction asks, which
accounts for the 420 crossing delay cells of release 1.1 (top_capture,
section 3). At the routed stages the crossing has no endpoint in the
window because it was padded earlier. If the placement stages stopped
padding it, the routed test-mode repair would meet the crossing's
0.23 ns error against sign-off, and ``test_eco.tcl`` would need
0.23 ns there unless the trunk difference is resolved.

The excerpt below is the shift run's placement line for the crossing
from ``build/checks/hold_estimate/hold_estimate.txt``.

.. code-block:: text

   slack, placement estimate less flow extraction
     class            count     mean      min       p5   median      p95    p99.9      max  window     need
     crossing D         428  -0.3470  -0.3881  -0.3585  -0.3473  -0.3350  -0.3268  -0.3268     428  -0.3268

5 Not done
==========

* No flow script was changed, and the derived margins were not tried
  in a layout run, so their cost in hold cells is unknown.
* The estimates were read on the final database, with every cell and
  placement that later stages made, not on each stage's own database.
  The guides are those of the last global route, in the routed repair.
* Only the fast corner was loaded, one per session, where the flow's
  repairs load the slow and fast corners together. Standby was not
  run.
* The top was timed against the partition's fast timing view, so
  paths inside the partitions count only at the partition level.
* The cause of the trunk difference between the flow's extraction and
  sign-off's was not traced beyond the arrival probe of section 2,
  which is not part of the make target.
* The shift and capture reference pins of sign-off differ from the
  flow's, which picks them before any parasitics are loaded. The
  effect on the port classes was not measured.

6 Follow-up on the flow of release 1.2
======================================

The trunk difference of section 2 was traced to the via cuts: the
platform's RC script gives them a tenth of the resistance that the
technology LEF states and that sign-off extracts with. The flow now
keeps the LEF's values (physical design, section 6.4). On the release
1.1 database the flow's extraction then reads a shadow register's
clock at 1.454 ns in shift at the fast corner, sign-off's SPEF
1.453 ns and the global-route estimate 1.426 ns.

``make hold-estimate`` was run again on a trial layout of the new flow
(build int, flow of commit 5c06de5 with the margins of release 1.1),
against that layout's own sign-off run of slack, clocks and
electrical, and knows the test-mode stages on global routes. The
errors over near-critical endpoints are listed below, in ns.

.. table:: Errors of the new flow's parasitics, near-critical endpoints (ns)

   ========= ======= ============== ================ ====== ====== ======
   Level     Mode    Parasitics     Reference        P99    P99.9  Count
   ========= ======= ============== ================ ====== ====== ======
   partition func    placement      flow extraction  0.040  0.071  11,565
   partition func    global route   flow extraction  0.033  0.046  11,603
   partition func    flow extract.  sign-off SPEF    0.017  0.030  11,479
   top       func    placement      flow extraction  0.043  0.099  8,135
   top       func    global route   flow extraction  0.099  0.125  8,567
   top       shift   global route   flow extraction  0.070  0.113  8,933
   top       func    flow extract.  sign-off SPEF    0.048  0.060  8,059
   top       shift   flow extract.  sign-off SPEF    0.048  0.060  8,448
   ========= ======= ============== ================ ====== ====== ======

The crossing class now needs no margin on global routes (-0.002 ns)
and 0.038 ns on the flow's extraction against sign-off, where it
needed 0.23 ns before the via fix. The margins taken from these
figures, and the rule, are given in the physical design, section 6.5.
