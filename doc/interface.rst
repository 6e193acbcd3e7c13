================================================================
gunwale-mtd interface
================================================================

1 Overview
==========

This document gives what is seen at the ports of ``mtd_top`` and
``mtd_part`` and in the configuration ring, fully enough to verify the
design from. The algorithms behind the reports are in the
specification. All times count rising edges of the
named clock. Widths follow the parameters ``WINDOW_SIDE`` (W, 12 as
built) and the scan chain counts of section 7. The fast grade differs
from the base only in its core clock (section 10).

2 Top ports
===========

The top ports are listed below by interface. Every input is sampled
by a register and every output is driven by a register, except the
clocks, the asynchronous inputs and ``scan_out``.

.. table:: mtd_top ports

   ======================= ===== ====== ========= ======================================
   Port                    Dir   Width  Edge      Function
   ======================= ===== ====== ========= ======================================
   ``clk``                 in    1      west      Core clock, 88.128 MHz
   ``rst_n``               in    1      west      Core reset, active low, asynchronous
   ``smp_lo_valid``        in    1      west      Low-beam sample valid
   ``smp_lo_i``            in    16     west      Low-beam in-phase sample, signed
   ``smp_lo_q``            in    16     west      Low-beam quadrature sample, signed
   ``smp_hi_valid``        in    1      west      High-beam sample valid
   ``smp_hi_i``            in    16     west      High-beam in-phase sample, signed
   ``smp_hi_q``            in    16     west      High-beam quadrature sample, signed
   ``smp_pulse``           in    1      west      Pulse start strobe
   ``smp_azimuth``         in    12     west      Antenna azimuth in ACP, with ``smp_pulse``
   ``rpt_valid``           out   1      east      Report valid
   ``rpt_data``            out   48     east      Report word (section 4)
   ``rpt_ready``           in    1      east      Host takes the report
   ``ring_clk``            in    1      south     Ring clock, 25 MHz, asynchronous to clk
   ``ring_rst_n``          in    1      south     Ring reset, active low, asynchronous
   ``ring_in``             in    1      south     Ring serial input
   ``ring_en``             in    1      south     Ring shift enable
   ``ring_load``           in    1      south     Ring load request
   ``ring_out``            out   1      south     Ring serial output
   ``scan_clk``            in    1      south     Scan shift clock, 20 MHz
   ``test_mode``           in    1      south     Test mode, static
   ``scan_en``             in    1      south     Scan shift enable
   ``scan_in``             in    NSC    south     Scan chain inputs
   ``scan_out``            out   NSC    south     Scan chain outputs, 0 unless test_mode
   ``pwr_mtd_ok``          in    1      south     VDD_MTD power good, asynchronous
   ======================= ===== ====== ========= ======================================

NSC is the total number of scan chains, 44 as built (section 7).

3 Sample input
==============

3.1 Pulses and range cells
--------------------------

A pulse starts in the cycle in which ``smp_pulse`` is 1. ``smp_azimuth``
is sampled in that cycle. Each later cycle with ``smp_lo_valid`` at 1
carries one range cell, numbered from 0 in order of arrival. The
high-beam sample of the same cell arrives in the same cycle with
``smp_hi_valid`` at 1. Cells numbered 960 and above are ignored.

The source must keep two valid cycles at least 68 cycles apart, which
is the range-cell period. A valid less than 68 cycles after the last
cell taken or void cell sent (specification, section 3.2) is dropped
and sets ``rate_error``. A valid while no pulse is open, before the
first pulse start after a reset or after a pulse has closed, is
ignored but counts for the 68-cycle rule. A valid on only one of the
two beams is taken as a cell whose other beam is 0, and sets
``beam_error``. A valid in the same cycle as ``smp_pulse`` belongs to
the new pulse as its cell 0.

3.2 Pulses, CPIs and blanking
-----------------------------

Pulses are numbered 0 to 7 within a coherent processing interval
(CPI). The pulse after pulse 7 is pulse 0 of the next CPI. The azimuth
of a CPI is the azimuth sampled with its pulse 0, and its azimuth cell
is bits 11:4 of that azimuth (256 cells a scan). Bits 11:7 select one
of 32 sectors.

At pulse 0 the active settings are taken from the shadow registers
(section 5), and the CPI is then blanked when its azimuth cell lies
outside the azimuth extent or its sector is set in ``blank_mask``. A
blanked CPI sends nothing to the partitions and gives no reports. Its
pulses open and close as those of an unblanked CPI, so a pulse start
before that close aborts the pulse and sets ``pulse_abort``. A CPI
that is skipped because end-of-CPI reports wait for the host (section
4.3) is handled as a blanked CPI.

A pulse is open from its ``smp_pulse`` until W void cells have been
sent after the last range cell of the range extent. A ``smp_pulse``
while a pulse is open closes it at once and sets ``pulse_abort``. If
the closed pulse was pulse 7, its CPI ends as usual, except that cells
still waiting for their CFAR window are not decided. If it was pulse 0
to 6, the CPI is dropped. The new pulse becomes pulse 0 of a new CPI in
both cases.

3.3 Previous-CPI sums
---------------------

The CFAR uses the window sums of the previous CPI (spec section 5.4)
only when the previous CPI was processed and adjacent. The first
non-blanked CPI after a core reset, after a blanked CPI, after a
dropped CPI or after a change of either extent is marked fresh and
uses its own window alone.

4 Report port
=============

4.1 Handshake
-------------

``rpt_valid`` and ``rpt_data`` come from a register. A report is taken
at a rising edge of ``clk`` at which ``rpt_valid`` and ``rpt_ready``
are both 1. ``rpt_data`` does not change while ``rpt_valid`` is 1 and
``rpt_ready`` is 0. ``rpt_valid`` is 0 while the core domain is in
reset and in the first cycle after it. While ``rpt_valid`` is 0 the
value of ``rpt_data`` is undefined and must be ignored by the host.

4.2 Report words
----------------

Two kinds of report leave the port. A detection report gives one range
cell and one Doppler filter.

.. table:: Detection report

   ======= ============ ======================================================
   Bits    Field        Meaning
   ======= ============ ======================================================
   47      kind         0
   46:44   filter       0 for the clutter-map detection, 1 to 7 for CFAR
   43:34   range        Range cell, 0 to 959
   33:22   azimuth      Azimuth of the CPI's pulse 0, in ACP
   21:16   reserved     0
   15:0    magnitude    Filter magnitude of the cell (spec section 5.2)
   ======= ============ ======================================================

An end-of-CPI report follows all detection reports of its CPI and
precedes those of the next CPI. One is sent for every CPI that was
neither blanked nor skipped and reached the end of its pulse 7,
including CPIs in which no partition took part. A partition is live from the release of its reset. A live
partition that was still clearing its map, or that was released after
the CPI's pulse 0, sets its bit in the partition mask but gives no
detections for the CPI.

.. table:: End-of-CPI report

   ======= ============ =======================================================================
   Bits    Field        Meaning
   ======= ============ =======================================================================
   47      kind         1
   46      lost         1 when a merged end marker came from beyond a partition's kept azimuths,
                        or a partition reset met the CPI's report in the merge chain (below)
   45      skipped      1 on the first end-of-CPI report after skipped CPIs (section 4.3)
   44      reserved     0
   43:40   partitions   Bit k set when partition k was live and its end marker was merged
   39:34   reserved     0
   33:22   azimuth      Azimuth of the CPI's pulse 0, 0 when no partition took part or
                        every merged marker was lost
   21:16   sequence     End-of-CPI reports sent before this one since core reset, modulo 64
   15:0    detections   Detection reports of this CPI sent before it, saturating
   ======= ============ =======================================================================

A partition keeps the azimuths of four end markers that wait behind a
stopped report port (specification, section 4.4). A marker beyond them
is sent with ``lost`` at 1 and azimuth 0, and the end-of-CPI report
then carries ``lost`` at 1 and the OR of the kept azimuths of the other
merged markers. A partition reset (section 9) sets ``lost`` in the
end-of-CPI report of every CPI whose end of pulse 7 had reached the
partition's segment stage and whose report had not yet passed its merge
stage, also one that ended while the partition was off, and of the open
CPI when the partition had received its pulse-0 header.
The azimuth is then the OR of the markers merged from other partitions
and from the partition's next life, which takes no part in the CPI and
gives 0. An end-of-CPI report with ``lost`` at 0 always carries the
CPI's true azimuth, or 0 when no partition took part.

4.3 Order
---------

Reports of one partition leave in increasing range order, and within a
range cell in increasing filter order. Reports of different partitions
within one CPI may interleave in any order. Detection reports are lost
only when a partition's report buffer is full (spec section 5.6), and
each loss is counted in that partition's ``dropped`` status.

Up to 257 end-of-CPI reports can wait for the host, 255 owed by the
merge chain and two in the port registers (specification, section
3.5). The 255 take a stall of 1.5 s at the full range extent, and of
16,320 cycles with an empty extent and pulse starts 8 cycles apart. A
CPI whose pulse 0 comes while 255 are owed is skipped (section 3.2),
and so is every later CPI until the last owed report has left the
merge chain for the port registers. A skipped CPI gives no report at
all. The run ends there, and the first end-of-CPI report that leaves
the merge chain after that has ``skipped`` at 1, also when a later run
has begun by then, so each run flags exactly one report. ``sequence``
counts only reports sent, and the azimuths of the reports around the
run show which CPIs it held.

5 Configuration ring
====================

5.1 Shifting and loading
------------------------

The ring is a shift register of 480 bits in the ``ring_clk`` domain. At
each rising edge of ``ring_clk`` with ``ring_en`` at 1, every bit moves
one place toward bit 0, ``ring_in`` enters at bit 479 and bit 0 leaves.
``ring_out`` shows bit 0 from a register, so a host that shifts 480
bits in, least significant first, reads the old contents out in the
same order.

A rising edge of ``ring_clk`` with ``ring_load`` at 1 and ``ring_en`` at
0 is a load request. The request is refused when the core domain is in
reset. An accepted request copies the configuration bits (427:0) into a
holding register that neither ``ring_rst_n`` nor a later ring write
changes from the rise of ``req`` until the core raises ``ack``. The
core copies the holding register into the shadow registers in the
cycle in which it sees ``req`` with ``ack`` at 0, and that copy
qualifies the crossing. In release 2.0 the register also stays until
the handshake is over. In release 2.1 a deferred request (below) may
take it while ``ack`` is still high, after the core's copy. On
completion the status bits (479:428) are refreshed from the core. A
load takes at most 12 ``ring_clk`` cycles when both clocks run.
``ring_clk`` may stop between host accesses, and ``clk`` while no
samples flow and ``pwr_mtd_ok`` is steady. A load in flight completes
once both run.

A request while the previous load has not finished its handshake is
handled differently by the two releases.

* Release 2.0 refuses it as busy. A 2.0 host therefore waits the 12
  cycles of a load after each request before it makes the next
  (section 5.3).
* Release 2.1 defers a request that arrives from the previous load's
  completion until the ring has seen ``ack`` fall. The holding
  register takes the ring at once, and the load starts when the
  handshake is over and then takes its own 12 cycles at most. The
  core copies the holding register only in its snapshot cycle, before
  it raises ``ack``, so the load that is finishing is not disturbed. A
  request while a load is in flight is refused as busy only if the
  ring has been shifted since the holding register took it, and
  changes nothing otherwise. The 12-cycle wait is not needed.

The outcome of the last request is kept in ``load_status``. A
``ring_rst_n`` clears the ring, the outcome and any request that has
not yet reached the core, in release 2.1 a deferred request too. A
request that the core has already seen is completed from the holding
register, so the core keeps either the complete old settings or the
complete new ones. A core reset cancels a pending request and returns
the shadow and active settings to their reset values. In release 2.1 a
deferred request that a core reset cancels gives outcome 2 (section
5.3).

5.2 Register map
----------------

The ring holds the following fields. Configuration fields reach the
partitions and the top at pulse 0 of the next CPI after a completed
load. Status fields are read-only; what is shifted into them is
overwritten at the next completed load.

.. table:: Ring fields

   ========= ================= ===== ======= ====================================================================
   Bits      Field             Kind  Reset   Meaning
   ========= ================= ===== ======= ====================================================================
   9:0       range_first       cfg   0       First range cell of the extent
   19:10     range_last        cfg   959     Last range cell of the extent
   27:20     az_first          cfg   0       First azimuth cell of the extent
   35:28     az_last           cfg   255     Last azimuth cell; the extent wraps if below az_first
   67:36     blank_mask        cfg   0       Bit s blanks sector s
   73:68     map_on            cfg   16      Map threshold above the level, in quasi-log steps
   79:74     map_off           cfg   8       Map threshold while the cell's hysteresis bit is set
   83:80     learn_scans       cfg   2       Scans of map learning after a clear
   91:84     cfar_scale        cfg   48      CFAR threshold factor, in units of 1/16
   107:92    cfar_floor        cfg   64      Lowest CFAR threshold
   427:108   switch_range      cfg   0       Sector s at bits 108+10s+9:108+10s; cells below take the high beam
   429:428   load_status       sts   0       0 none, 1 applied, 2 refused in core reset, 3 refused busy
   433:430   part_ready        sts   0       Partition k has finished its clear sweep and takes part
   434       isolated          sts   0       Partition outputs are clamped
   435       power_good        sts   0       ``pwr_mtd_ok`` as synchronized
   439:436   part_learning     sts   0       Learning decision of partition k's last CPI, undefined from a
                                             clear sweep until its first CPI
   471:440   dropped           sts   0       Partition k's lost detections at bits 440+8k+7:440+8k
   472       rate_error        sts   0       Sticky: a valid less than 68 cycles after the last cell or void cell
   473       beam_error        sts   0       Sticky: a valid on one beam only
   474       pulse_abort       sts   0       Sticky: a pulse start while a pulse was open
   479:475   reserved          sts   0       0
   ========= ================= ===== ======= ====================================================================

The Reset column gives the shadow and active settings after a core
reset. The ring itself resets to all zeros. A range extent with
``range_first`` above ``range_last`` or ``range_last`` above 959 is
taken as empty, and its CPIs send only their pulse headers. The sticky
bits clear at a core reset and at a completed load (section 5.3).

5.3 Sticky errors and load outcomes
-----------------------------------

A load that completes with ``load_status`` 1 clears ``rate_error``,
``beam_error`` and ``pulse_abort`` in the same core cycle in which the
core takes the status snapshot (the snapshot cycle, the first core
cycle in which the core sees the request). The load reports each bit
as it stood in that cycle. An error event in the snapshot cycle or
later sets its bit again, and the next completed load reports it.
Every error event is reported by exactly one completed load, or is
cleared by a core reset.

The table below gives the effect of each case on the three bits, in
both releases.

.. table:: Sticky errors at a load

   ====================================================== ====================================================================
   Case                                                   Effect
   ====================================================== ====================================================================
   Error event before the snapshot cycle                  Reported by this load, then cleared
   Error event in the snapshot cycle or later             Reported by the next completed load
   Refused load (``load_status`` 2 or 3)                  None, since the request never reaches the core
   ``ring_rst_n`` before the core sees the request        None
   ``ring_rst_n`` after the snapshot, before completion   The load does not complete. The bits of the snapshot are set again
                                                          one core cycle after ``ack`` falls, and the next completed load
                                                          reports them.
   ``ring_rst_n`` after the load completes                The report is cleared with the ring and not given again
   ``rst_n``, alone or with ``ring_rst_n``                The bits are cleared
   ====================================================== ====================================================================

The ring sees ``ack`` through a two-stage synchronizer (``ack_seen``).
C is the completion edge of a load, the first edge without ``ring_en``
at which ``req`` and ``ack_seen`` are both 1, and F is the first later
edge with ``ack_seen`` at 0. The window is C and the edges between C
and F. A load is in flight from the edge at which ``req`` rises until
``ack_seen`` rises. The table below gives the outcome of a request or
reset from C to F, and of a request in flight, in both releases. A
dash means that ``load_status`` is not written and keeps its value.

.. table:: Requests and resets from a load's completion to the fall of ``ack_seen``

   ==== ==================================== ======= ====================================== ======= ==========================================
   Case Request or reset                     2.0     Effect in release 2.0                  2.1     Effect in release 2.1
   ==== ==================================== ======= ====================================== ======= ==========================================
   1    Request at C                         3       Not applied. The status bits hold the  1       Deferred. The holding register takes the
                                                     completed load's report, which the             ring at C, the status bits hold the
                                                     core has cleared.                              completed load's report, and the request's
                                                                                                    load starts at F.
   2    Request after C, before F            3       As case 1, the 3 replaces the 1        \-      As case 1, the 1 written at C stands
   3    Second request after C, before F     3       Not applied                            \-      The holding register takes the ring again,
                                                                                                    and the later configuration is loaded. A
                                                                                                    request at F while one is deferred is
                                                                                                    taken in the same way.
   4    Request at F, none deferred          \-      Accepted. The 1 and the report of C    \-      As release 2.0
                                                     stand until the next completion
                                                     replaces them.
   5    Request in flight, ring not shifted  3       Not a load of its own. The load in     \-      No new load. The load in flight applies
        since its holding register took it           flight applies the same                        this configuration, and its completion
                                                     configuration, and its completion              writes 1.
                                                     writes 1 over the 3.
   6    Request in flight, ring shifted      3       Not applied. The completion of the     3       As release 2.0
        since                                        load in flight writes 1 over the 3.
   7    ``ring_rst_n`` in the window after   0       The request was refused. The ring is   0       The ring and the deferred request are
        a request                                    cleared with the report, and no load           cleared with the report, and no load
                                                     starts.                                        starts.
   8    ``rst_n`` in the window after a      3       The 3 written at the request stands    2       The 2 is written at the first ring edge of
        request                                      over the report.                               the reset, over the report, and the request
                                                                                                    never reaches the core. A shift at that
                                                                                                    edge takes priority, and the request is
                                                                                                    then dropped without an outcome.
   9    ``ring_rst_n`` in the window, no     0       The report is cleared with the ring    0       As release 2.0
        request                                      and not given again.
   10   ``rst_n`` in the window, no request  \-      The 1 and the report stand             \-      As release 2.0
   ==== ==================================== ======= ====================================== ======= ==========================================

A core reset clears the sticky bits, the settings and the handshake in
cases 8 and 10, and cancels a load in flight without an outcome, in
both releases. Release 2.0 breaks the first rule below in cases 1 to
3, where the completed load's report, with the sticky bits that the
core has cleared, stands in the ring under an outcome of 3. A 2.0 host
that makes a new request only after the 12 ``ring_clk`` cycles of a
load (section 5.1) never meets these cases.

Release 2.1 keeps the three rules below whenever a request falls
during a load's handshake. The RTL carries them from release 3.0, and
before it release 2.1 made them in metal on the release 2.0 layout.
They assume a host that reads and writes the ring in whole turns of
480 shifts at consecutive edges and makes its requests between turns,
so that a turn ends with the ring holding exactly what the host
shifted in.

1. An outcome of 3 means that the request was not applied. The status
   bits under it hold a report that the host has read before under
   outcome 1, or what the host shifted in.
2. An outcome of 1 read after a request means that the request's
   configuration was applied or is taken as the next load. The status
   bits under it hold a report that the host has not read before.
3. Every error event is reported under outcome 1 by exactly one
   completed load, or is cleared by a core reset.

Rule 1 holds because release 2.1 writes 3 only while a load is in
flight and the ring has been shifted since its holding register took
it (case 6). No completion falls at that edge, and the shift was a
whole turn, so the status bits are those that the host shifted in.

Rule 2 holds because 1 is written only at a completion, and a
completion needs an edge without ``ring_en``, so it never falls inside
a turn. A turn therefore shows either what the host shifted in with
the turn before, or the report of a completion that came after that
turn. A request that meets the completion of the load before it
(cases 1 to 3) becomes the next load, and a request in case 5 asks
for the load that is already on its way. With both clocks running, a
load is in flight for far less than a turn, so such a host meets case
6 only when the core clock stops for a turn or more. A host that then
reads only after the completion finds outcome 1 over its refused
request, as in release 2.0.

Rule 3 holds because the core side is as in release 2.0. Each snapshot
clears the bits that it reports and each completion places one
snapshot in the ring. A deferred load starts only after the ring has
seen ``ack`` fall, so its snapshot also holds any bits that the core
set again for a snapshot that the ring did not take.

A report in the ring can still be replaced before the host reads it.
A ``ring_rst_n`` clears it with the rest of the ring (cases 7 and 9),
so a host which resets the ring after a completed load and before
reading it loses that load's report, as it loses every other field of
the ring. Outcome 2 of a core reset can stand over an unread report
(case 8), whose bits the core reset clears anyway. A host that makes a
new request without reading the ring leaves the older report under
outcome 1, and the next completion replaces it with its own (cases 1
to 4). A turn that starts before the completion reads back the outcome
that the host shifted in, so a host that needs every report reads
until it sees outcome 1 before it requests again.

The cycle order, the record through which the core learns that the
ring took its snapshot, and the ring side of a deferred request are in
the specification, sections 3.7.1 and 3.7.2.

6 Partition ports
=================

6.1 Port list
-------------

Every input is registered inside the partition at its first clock edge
and every output comes from a register.

.. table:: mtd_part ports

   ======================= ===== ====== ==================================================
   Port                    Dir   Width  Function
   ======================= ===== ====== ==================================================
   ``clk``                 in    1      Gated core clock from the top
   ``rst_n``               in    1      Partition reset, active low, asynchronous assert
   ``test_mode``           in    1      Test mode
   ``scan_en``             in    1      Scan shift enable
   ``scan_in``             in    9      Scan chain inputs
   ``scan_out``            out   9      Scan chain outputs
   ``seg_valid``           in    1      Segment event for this partition
   ``seg_kind``            in    2      0 cell, 1 pulse start, 2 end of pulse
   ``seg_range``           in    10     Cell: absolute range cell
   ``seg_void``            in    1      Cell: no data (window padding after the extent)
   ``seg_i``               in    16     Cell: in-phase sample of the selected beam
   ``seg_q``               in    16     Cell: quadrature sample of the selected beam
   ``seg_pulse``           in    3      Pulse start and end: pulse number
   ``seg_azimuth``         in    12     Pulse start: CPI azimuth in ACP
   ``seg_fresh``           in    1      Pulse start: no previous-CPI sums for this CPI
   ``cfg_index``           in    2      Partition number k, static
   ``cfg_map_on``          in    6      As the ring field
   ``cfg_map_off``         in    6      As the ring field
   ``cfg_learn_scans``     in    4      As the ring field
   ``cfg_cfar_scale``      in    8      As the ring field
   ``cfg_cfar_floor``      in    16     As the ring field
   ``rpt_valid``           out   1      Report valid
   ``rpt_data``            out   48     Report word; kind 1 is the end marker
   ``rpt_stop``            in    1      Merge stage asks the partition to stop
   ``sts_idle``            out   1      Nothing in flight and nothing to send
   ``sts_ready``           out   1      Clear sweep finished
   ``sts_learning``        out   1      Clutter map is learning
   ``sts_dropped``         out   8      Lost detections since reset, saturating
   ======================= ===== ====== ==================================================

The ``cfg_`` inputs change only in the
cycle of a pulse-0 header and are taken with it.

6.2 Segment events
------------------

A segment event is a cycle with ``seg_valid`` at 1. The top sends a
partition the cells of its window, range 240k-W to 240k+239+W within 0
to 959, and every pulse start and end of pulse while the partition is
out of reset. Void cells after an extent that ends at 959 carry range
numbers up to 959+W, so partition 3's window reaches 959+W. Two cells
reach a partition at least 68 cycles apart.
A pulse start or end of pulse may follow any event by one cycle, and
events are handled in order of arrival. A void cell carries the range
number that it stands for and I and Q at 0.

The sequence for one pulse is a pulse start, the pulse's cells in
increasing range, and an end of pulse, in which the last W cells are
void when the extent ends inside the window.

6.3 Report and stop
-------------------

A report is passed at each rising edge with ``rpt_valid`` at 1; there
is no ready. When ``rpt_stop`` is 1 at an edge, at most two more
reports follow it, in the next two cycles. The partition sends a
detection report as in section 4.2 and an end marker with ``kind`` 1,
azimuth at bits 33:22, ``lost`` at bit 46 and all other bits 0.
``lost`` is 1 for a marker beyond the four whose azimuths the
partition keeps (specification, section 4.4), whose azimuth is then 0. It sends exactly one
marker for each end of pulse 7 that it receives, after every report of
that CPI, whether it took part in the CPI or not. It holds up to 259
waiting markers, and the top never has more than 255 ends of pulse 7
waiting for their barriers (specification, section 3.5).

6.4 Status
----------

``sts_idle`` is 1 only when the partition holds no event, has no
processing under way, no clear sweep, no map write-back and no report
to send, so its clock can stop without loss. It falls at the latest
one cycle after an event has been taken. ``sts_ready`` rises when the
clear sweep after reset has finished.

7 Scan
======

The top has 8 chains of its own and each partition 9 (``mtd_part``
parameter ``SCAN_CHAINS``), so NSC is 44. Partition k uses bits 8+9k
to 16+9k of the top's ``scan_in`` and ``scan_out``, as listed below.

.. table:: Scan port bits

   ============== ================ =========================================
   Chains         Bits             Partition port bits
   ============== ================ =========================================
   Top            7:0              \-
   ``u_part0``    16:8             8:0
   ``u_part1``    25:17            8:0
   ``u_part2``    34:26            8:0
   ``u_part3``    43:35            8:0
   ============== ================ =========================================

In ``shift`` every flip-flop is clocked by ``scan_clk`` through the
top's clock multiplexers. Every clock gate of both levels has its test
enable on ``scan_en``, so it is open in ``shift`` whatever its enable,
and in capture it follows its enable. Chains are stitched by the layout
flow, and in the RTL ``scan_out`` is 0.

Each partition chain input passes a lockup latch in the top
(``mtd_scan_lockup``), clocked by the top's core clock and open while
it is low. A partition's first flip-flop is clocked through the top's
tree and the partition's own, later than the top's flip-flops, so the
latch holds the bit of the last shift edge until that flip-flop has
taken it. The latch adds no shift cycle, and the chain lengths seen at
the ports are those of the chains.

8 Reset
=======

.. table:: Resets

   ============== ======================= ============== =============================================
   Reset          Domain                  Minimum length What it clears
   ============== ======================= ============== =============================================
   ``rst_n``      clk, partitions         200 ns         Top core logic, shadow and active settings,
                                                         the ring's holding register and handshake,
                                                         and every partition
   ``ring_rst_n`` ring_clk                120 ns         Ring shift register, outcome and a request
                                                         that the core has not yet seen
   ============== ======================= ============== =============================================

Both resets assert asynchronously and release through a two-stage
synchronizer of their own clock. The top's logic behind each reset
acts from the third rising edge of the clock that it runs on after the
reset rises, and the partitions follow the power sequence of section
9. The ring takes a shift at the third
ring edge after ``ring_rst_n`` rises and a request at the third ring
edge after ``rst_n`` rises (earlier requests give outcome 2), and a
pulse start at the third core edge after ``rst_n`` rises is processed.
The minimum length covers three cycles of ``ring_clk`` and every
handshake stage in both clocks. While ``rst_n`` is low, ``rpt_valid``
is 0 and the ring refuses loads. While ``ring_rst_n`` is low, the ring
neither shifts nor loads, and ``ring_out`` is 0. In ``test_mode`` both
synchronizers are bypassed.

9 Power domain control
======================

``pwr_mtd_ok`` at 1 says that VDD_MTD is up and good. The board drops
it no later than it starts to cut VDD_MTD, and keeps it low for at
least 1 us. Its fall closes the clamps on every partition output at
once, with no clock. A fall of any length, also one shorter than a
clock period, is caught without a clock and takes the domain through
the whole power-down and power-up sequence, so a report caught by the
clamps is dropped whole. Every fall must last at least 2 ns, which
covers the catcher's minimum reset pulse at the slow corner with
margin. Its rise is synchronized. After 16 cycles the
clamps open and the partition inputs are released, and 4 cycles later
the partition reset is released. The partitions then clear their maps
and delay lines (about 2,100 cycles) and take part from the first CPI
whose pulse 0 arrives after that.

While the domain is off the top keeps working, and end-of-CPI reports
carry partition mask 0. A power-down sets ``lost`` in the end-of-CPI
reports that section 4.2 gives. Reports in flight from a partition
when the clamps close are dropped whole. In ``test_mode`` the clamps are open,
the partition reset is released and partition inputs are not forced.

10 Fast grade
=============

The fast grade (specification, section 8) has the ports, report words,
ring and scan chains of this document, and every time that is counted
in clock edges holds for it. Only the timing of the core clock
changes, and with it the range-cell period that the source keeps, 68
cycles or 666.6 ns.

The port budgets in ns stay those of the base. The clocks and budgets
of the fast grade are listed below.

.. table:: Fast grade clocks and port budgets

   ======================================== ============ ===============================
   Port                                     Clock        Budget
   ======================================== ============ ===============================
   ``clk``                                  own          9.803 ns (102.0 MHz)
   ``ring_clk``                             own          40 ns
   ``scan_clk``                             own          50 ns
   ``smp_*``, ``rpt_ready``                 ``clk``      in 5.1 ns
   ``rpt_valid``, ``rpt_data``              ``clk``      out 4.5 ns
   ``ring_in``, ``ring_en``, ``ring_load``  ``ring_clk`` in 20 ns
   ``ring_out``                             ``ring_clk`` out 20 ns
   ``scan_*``, ``test_mode``                ``scan_clk`` 20 ns in and out
   Every port in ``shift`` and ``capture``  ``scan_clk`` 20 ns in and out
   ======================================== ============ ===============================

The minimum reset lengths of section 8 and the power-good rules of
section 9 are given in ns and hold for the fast grade as written.
