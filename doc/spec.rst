================================================================
gunwale-mtd specification
================================================================

1 Design
========

gunwale-mtd is the moving-target detector of one processing channel of
an airport surveillance radar, built in IHP SG13G2. It covers 960
range cells of 1/16 nmi (60 nmi) at a range-cell rate of 1.296 MHz.
The core clock runs at 68 times that rate, 88.128 MHz (11.347 ns), so
every range cell has a slot of 68 cycles. A fast grade of the same
design runs at 102.0 MHz for a range-cell rate of 1.5 MHz (section 8).

An always-on top (``mtd_top``, supply VDD_AO) takes two beams, picks
one for each range cell from a sector table, and broadcasts the cells
to four identical partitions (``mtd_part``, instances ``u_part0`` to
``u_part3`` from west to east, supply VDD_MTD). Partition k owns range
cells 240k to 240k+239 and also receives W cells on each side, where W
is the CFAR window side (``WINDOW_SIDE``, 12 as built). Each partition
stores seven pulses of an eight-pulse CPI. On the last pulse it runs
one complex multiply-accumulate lane through eight Doppler filters.
Filter 0 is thresholded against a recursive clutter map, filters 1 to 7
against a mean-level CFAR. The top merges the reports onto one 48-bit
valid/ready port, and a register ring at 25 MHz configures the block.
The ports, the report words and the ring are given in the interface
document.

The RTL is frozen at commit b54c54e. A later RTL change needs a reason
from a report, a review or a failing test. The changes after the
freeze and their reasons are listed in the design review, sections 2.5
to 2.14.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The design has three clocks, listed below.

.. table:: Clocks

   ============ ========= ========= =======================================================
   Clock        Period    Source    Reaches
   ============ ========= ========= =======================================================
   ``clk``      11.347 ns west pin  Top core logic, and each partition through its clock gate
   ``ring_clk`` 40 ns     south pin Ring and ring side of the configuration handshake
   ``scan_clk`` 50 ns     south pin Every flip-flop in ``shift``
   ============ ========= ========= =======================================================

``clk`` and ``ring_clk`` each pass a clock multiplexer (``mtd_clock_mux``)
that selects ``scan_clk`` when ``test_mode`` is 1. Each partition's
``clk`` pin is driven by a clock gate (``mtd_clock_gate``) in the top,
placed at that pin. The gate opens for every segment event to its
partition, while the partition reports itself busy, and through the
reset release and the clear sweep. ``scan_en`` forces it open.
``clk`` and ``ring_clk`` are asynchronous, and every crossing between
them is listed in section 3.7.

2.2 Modes
---------

The design is timed and tested in four modes.

.. table:: Modes

   =========== ============== =======================================================
   Mode        Levels         Conditions
   =========== ============== =======================================================
   ``func``    top, partition ``test_mode`` 0, VDD_MTD on
   ``standby`` top            ``test_mode`` 0, VDD_MTD off, ``pwr_mtd_ok`` 0
   ``shift``   top, partition ``test_mode`` 1, ``scan_en`` 1, every flip-flop on ``scan_clk``
   ``capture`` top, partition ``test_mode`` 1, ``scan_en`` 0, every flip-flop on ``scan_clk``
   =========== ============== =======================================================

In ``shift`` and ``capture`` VDD_MTD is on, and the core and ring trees
carry the one clock ``scan_clk``. ``test_mode`` bypasses the reset
synchronizers, releases the partition reset, opens the clamps and
stops the forcing of partition inputs, so that no scanned register of
``mtd_power_ctrl`` can disturb a partition chain.

2.3 Resets
----------

``rst_n`` resets the core domain of the top and, through
``mtd_power_ctrl``, every partition. ``ring_rst_n`` resets the ring
domain alone. The minimum lengths and the effect of each reset are in
the interface document, section 8. A partition is held in reset while
the core domain is in reset or VDD_MTD is not enabled and good. No port
accepts a transfer while the logic behind it is in reset.

3 Top
=====

3.1 Data flow
-------------

The top units in data-flow order are listed below. Clock gates, clock
multiplexers, synchronizers, lockup latches and SRAMs are used only
through wrappers (``mtd_clock_gate``, ``mtd_clock_mux``, ``mtd_sync``,
``mtd_reset_sync``, ``mtd_scan_lockup``, ``mtd_sram``).

.. table:: Top units

   ======================== ==========================================================================
   Unit                     Function
   ======================== ==========================================================================
   ``mtd_input``            Registers both beams, the pulse strobe and the azimuth at the west edge
   ``mtd_timing``           Counts cells, forms CPIs, applies extents and blanking, sends void cells
   ``mtd_beam_select``      Chooses the beam of each cell from the CPI's sector
   ``mtd_segment``          Broadcast bus with one register stage under each partition
   ``mtd_isolation_force``  Holds every partition input at 0 while the domain is off
   ``mtd_scan_lockup``      Lockup latches between the scan inputs and each partition's chains
   ``mtd_clamp``            Plain-gate clamps on every partition output, then three plain registers
   ``mtd_merge``            One merge stage under each partition, flowing east to the output register
   ``mtd_merge_output``     Report port register, sequence numbers and detection counts
   ``mtd_ring``             Ring shift register, holding register and load request in ``ring_clk``
   ``mtd_config``           Shadow and active settings, core side of the load handshake, status
   ``mtd_power_ctrl``       Power-good synchronizer, isolation, partition reset and clock enables
   ======================== ==========================================================================

The latencies of the top without backpressure are given below. Edge 0
is the edge at which the first register takes the word.

.. table:: Top latencies

   ================================================ ================================
   Path                                             Edges
   ================================================ ================================
   Sample at the input register to ``seg_valid``    5 + k at partition k
   Pulse strobe at the input register to its header 3 + k at partition k, at least
   Partition ``rpt_valid`` to ``rpt_valid`` at port 6 + 2 (3 - k) for partition k
   ================================================ ================================

3.2 Timing and void cells
-------------------------

``mtd_timing`` numbers the cells of each pulse (interface section
3.1) and keeps those inside the range extent. After the last cell of
the extent it sends W void cells, 68 cycles apart, numbered on from
``range_last``, also beyond 959, so that every cell of the extent gets
its full window. It then sends the end of pulse. Void cells are sent
only for windows that reach past the extent, so a partition sees void
cells only at its east end. Cells below ``range_first`` are neither
sent nor replaced by void cells, because the CFAR counts the reference
cells that hold data.

The 68-cycle rule of interface section 3.1 is measured from the last
cell taken or void cell sent. A valid that comes less than 68 cycles
after a void cell is therefore dropped and sets ``rate_error``, so
that no partition ever sees two cells closer than 68 cycles. A source
that keeps its cells exactly 68 cycles apart and starts its next pulse
after the void cells of the last one never meets this case.

At each pulse 0 the active settings are copied from the shadow
registers, the CPI's sector, blanking and skip (section 3.5) are
fixed, and the fresh flag is set as in interface section 3.3. Settings therefore change only at
a CPI boundary, and every pulse of a CPI uses the same extents, beams
and thresholds. The cells trail the pulse strobe by one register, so a
cell that arrives with its pulse-0 strobe already sees the new
settings. A CPI counts as processed for the next CPI's fresh flag when
it reached the end of its pulse 7 unblanked, and an extent counts as
changed when the shadow extents differ from the active ones at the
copy.

A pulse with an empty range extent closes as soon as its start has
been sent, so its end of pulse follows its start. A pulse start that
aborts an open pulse sends the end of the closed pulse, with the
closed pulse's number, before the new pulse start, unless the CPI is
blanked. A pulse start less than 8 cycles after the last pulse start
that was taken is ignored and sets ``pulse_abort``, which bounds the
headers waiting to be sent.

Cells and void cells pass the timing unit with a fixed latency.
Headers wait in a queue of one end and one start and take the cycles
between cells, but never overtake a cell that was taken before them.

3.3 Beam selection
------------------

For a CPI in sector s and a cell of range r, the high beam is used
when r is below ``switch_range[s]``, and the low beam otherwise. A
beam whose valid is 0 in the cell's cycle gives I and Q of 0.

3.4 Segment bus
---------------

The bus runs east along the spine with one register stage under each
partition. Stage k gives partition k the cells of its window and every
pulse start and end of pulse, but only while partition k is out of
reset. Every end of pulse 7 that passes stage k is counted by merge
stage k (section 3.5), whether or not partition k is out of reset.

Each stage keeps its own copy of the partition settings, loaded from
the active settings in the cycle in which it gives its partition a
pulse-0 header, so the ``cfg_`` inputs change only with that header.
``mtd_isolation_force`` holds every partition input at 0 (segment,
settings, ``rpt_stop``, ``scan_en`` and ``scan_in``) while the clamps
are closed by the isolation register, except in ``test_mode``.
``cfg_index`` is tied to k.

3.5 Merge and end-of-CPI reports
--------------------------------

Merge stage k takes the stream of stage k-1 from the west (none for
k = 0) and the stream of partition k, and passes one stream east. The
output register after stage 3 drives the report port. Each stage
keeps the counters below.

.. table:: Merge stage state

   ================ ====================================================================
   Name             Meaning
   ================ ====================================================================
   ``outstanding``  Ends of pulse 7 that have passed segment stage k, less barriers passed
   ``skip``         Barriers at which partition k owes no marker
   ``west_mark``    The west stream has delivered its marker for the current barrier
   ``part_mark``    Partition k has delivered its marker for the current barrier
   ``lost_count``   Barriers, from the oldest, that carry the lost flag
   ================ ====================================================================

A partition counts as live from the cycle after its reset is released
until the cycle after its reset is asserted again, which is exactly
when the segment stage gives it events. When partition k becomes live,
``skip`` is loaded with ``outstanding``, because the partition never
saw those ends of pulse. While ``skip`` is above 0 the partition's
stream waits, because its reports and markers belong to later
barriers. A detection from an input passes east only while that
input's marker flag is clear, and the two inputs take turns when both
have a detection. A marker sets its flag and goes no further.

The barrier passes when ``outstanding`` is above 0, the west marker
has arrived (stage 0 needs none), and partition k is not live, or
``skip`` is above 0, or ``part_mark`` is set. A barrier that can pass
goes ahead of any detection. The stage then sends one marker east,
whose partition mask is the west mask with bit k set when the
partition's own marker was used, and whose azimuth is the OR of the
two. It then decrements ``outstanding`` and ``skip`` (when above 0)
and clears both flags.

A partition reset destroys the markers that the partition still holds.
When partition k stops being live, ``lost_count`` is loaded with
``outstanding``, and each of those barriers sends its marker with the
lost flag set. Segment stage k notes whether the partition had the
pulse-0 header of the open CPI. If the partition is reset after that,
the stage marks the CPI's end of pulse 7 as lost, and merge stage k
counts its barrier into ``lost_count`` as well. A later pulse-0 header
clears the note, because the open CPI was then dropped.

The output register turns each marker into an end-of-CPI report with
the sequence number and the count of detections that passed it since
the last end-of-CPI report. Each end-of-CPI report therefore follows
every report of its CPI and precedes every report of the next CPI.

The timing unit counts the end-of-CPI reports owed, one for each
unblanked CPI from the end of its pulse 7 until the output register
takes its marker from stage 3. The output register reports each take
one cycle later. A CPI whose pulse 0 comes while 255 reports are owed
is skipped and handled as a blanked CPI. Every later CPI is skipped
too until no report is owed, so the skipped CPIs form one run and the
first marker that the output register takes after the run ends belongs
to a later CPI. That end-of-CPI report has its skipped flag set, also
when a later run has begun before the take. The timing unit arms
``skip_flag`` when a run ends and clears it on the next take, apart
from ``skipping``, which marks the run in progress.
``outstanding`` therefore never exceeds 255, and no partition holds
more markers than it counts (section 4.4). Markers and barriers stay
in step after a host stall of any length. 255 owed reports take a
stall of 255 CPIs, which is 1.5 s with the full range extent and
cells 68 cycles apart, and 16,320 cycles (185 us) with an empty extent
and pulse starts 8 cycles apart.

Every link between stages, and the link into the output register, is
a valid/ready link whose ready comes from a register. The receiver
holds two reports, so ``rpt_ready`` steers only the load of the port
register.

3.6 Clamps and the isolation pipeline
-------------------------------------

Every partition output passes a clamp built from plain gates: an AND
gate for outputs whose idle value is 0 and an OR gate for
``sts_idle``, whose idle value is 1. The clamp is closed when
``pwr_mtd_ok`` is 0 or the isolation register in ``mtd_power_ctrl`` is
set, and open in ``test_mode``. The fall of ``pwr_mtd_ok`` closes the
clamps without any clock. The partition's ``scan_out`` passes its
clamp and is then gated by ``test_mode``.

Behind the clamps, the report and status signals pass three plain
registers before any control logic reads them. That is one more stage
than the ``pwr_mtd_ok`` synchronizer, so a report that was clamped in
part, or a valid that went metastable, reaches the third register no
sooner than the synchronized power-good falls. While the synchronized
power-good is 0, the valid bits of all three registers and the
stage's skid buffer are cleared, and the report is dropped whole.
Because the fall of ``pwr_mtd_ok`` is caught without a clock (section
3.8), this holds for a fall of any length, also one shorter than a
clock period that closes and reopens the clamps between two edges.

The skid buffer of each merge stage holds 8 reports, which covers the
reports in flight between the stop decision and the partition's
response (two cycles in the partition, its output register, three
isolation registers and the stop register). The stop register is set
when the buffer will hold 2 or more reports after the current cycle,
because 6 more can still arrive.

3.7 Configuration handshake
---------------------------

A load request in the ring domain copies the configuration bits into
the holding register and raises ``req``. The core side synchronizes
``req`` in two stages, copies the holding register into the shadow
registers with the status snapshot into its status register, and
raises ``ack``. The ring side synchronizes ``ack`` in two stages
(``ack_seen``), captures the status snapshot into the ring and the
outcome into ``load_status``, and drops ``req``. The core then drops
``ack``. In release 2.0 a new request is refused until both ``req``
and ``ack_seen`` are 0. Release 2.1 takes a request while ``ack_seen``
is 1 and starts its load when ``ack_seen`` falls (section 3.7.2). The
holding register and the status snapshot are held steady by the
handshake, so they cross as qualified data. The core copies the
holding register only in its snapshot cycle, before it raises ``ack``.

``ring_rst_n`` clears ``req`` but neither the holding register nor the
``ack`` synchronizer, which are reset by the core reset only, nor the
snapshot record of section 3.7.1. In release 2.1 it also clears the
two registers of section 3.7.2. A core reset, seen in the ring domain
through ``mtd_reset_sync``, clears ``req`` and refuses new requests
while it lasts.

The ring side completes a load only in a cycle without ``ring_en``, so
a shift never meets the status capture. In release 2.0, when a refused
request meets the completion of the previous one, the status bits are
refreshed and ``load_status`` shows the refusal, which is the outcome
of the last request. Release 2.1 defers such a request instead. The
status fields come from the third isolation register of each
partition, ``isolated`` is the isolation register or the synchronized
power-good at 0, and ``power_good`` is the synchronized power-good.

3.7.1 Sticky error clear
~~~~~~~~~~~~~~~~~~~~~~~~

A completed load that applies clears ``rate_error``, ``beam_error``
and ``pulse_abort``, as a core reset does, so the host can clear a
transient input error without the core reset's restart of every
partition's clear sweep and map learning. The order of one load is
given below in the cycles of each domain, counted as in section 3.7.

.. table:: Load order with the sticky-error clear

   ======== ================================= ==================================================================
   Domain   Cycle                             Action at the end of the cycle
   ======== ================================= ==================================================================
   ring     accept                            ``holding`` takes the ring, ``req`` rises
   core     snapshot S (``req`` seen, ack 0)  shadow and snapshot taken, ``ack`` and ``report_wait`` rise,
                                              each sticky bit takes only the error events of cycle S
   ring     completion (``ack`` seen, no      status into the ring, ``load_status`` 1, ``req`` falls,
            ``ring_en``)                      ``snapshot_taken`` rises
   core     A (``req`` seen at 0)             ``ack`` falls
   core     A+1                               ``report_wait`` falls, and if the synchronized ``snapshot_taken``
                                              is 0, each bit that the snapshot holds is set again
   ring     first with ``ack`` seen at 0      ``snapshot_taken`` falls, a new request may be accepted, and in
                                              release 2.1 a deferred request is issued
   ======== ================================= ==================================================================

The snapshot holds every error event up to cycle S-1, and an event in
cycle S or later is reported by the next completed load, so each event
is reported by exactly one completed load or cleared by a core reset.
``snapshot_taken`` rises with the fall of ``req`` and falls only after
the ring has seen ``ack`` fall, and both cross through two-stage
synchronizers, so the core reads the record settled in cycle A+1. This
holds while the record reaches its synchronizer less than half a core
period after the request's fall reaches its own. The crossing's limit
of one core period does not bound that skew, so the constraints hold
the record's path to 4.5 ns, which sign-off times in the functional
modes.

A refused load never reaches the core and clears nothing. In release
2.0, where a busy refusal meets a completion, ``load_status`` shows
the refusal (section 3.7) and the sticky bits of the completed load
stand in the ring under it. In release 2.1 that request is deferred
and the completion's outcome 1 stands over the report. A ring reset
before the core has seen ``req`` leaves the bits alone. A ring reset
after the snapshot and before completion drops ``req``, the record
stays at 0, and the bits that the snapshot held are set again in cycle
A+1. A ring reset after completion clears the ring's copy of the
report but not the record, so the bits are not reported a second
time. A core reset clears the bits, the snapshot, the record and the
handshake.

The clear uses the four registers below. They are scan flops on the
chains like every other register of the top.

.. table:: Registers of the sticky-error clear

   ==================================== ========== ====================== ==============================================
   Register                             Clock      Reset                  Reason
   ==================================== ========== ====================== ==============================================
   ``u_ring.snapshot_taken``            ring_clk   core reset, ring side  Record that the ring took the snapshot, which
                                                                          a ring reset must not clear
   ``u_config.u_taken_sync`` (2 stages) clk        core reset             Synchronizer of the record into the core
   ``u_config.report_wait``             clk        core reset             Snapshot whose report is still open, from
                                                                          cycle S to cycle A+1
   ==================================== ========== ====================== ==============================================

3.7.2 Deferred load request
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 takes a request that arrives while the ring still sees the
previous load's ``ack``, instead of refusing it as busy. Such a
request is deferred. The RTL carries this behaviour from release 3.0,
and before it release 2.1 made it in metal on the release 2.0 layout.
The holding register takes the ring at once, because the core copied
it in cycle S, before ``ack`` rose, and copies it again only in the
snapshot cycle of the next load. ``req`` rises at the first edge with
``ack_seen`` at 0, the edge at which ``snapshot_taken`` falls and at
which release 2.0 could first accept a new request. The deferred load
then runs and completes as any other, with outcome 1 and its own
report.

The table below gives the action of the ring side at a rising edge of
``ring_clk`` in each state of the handshake. A request is an edge with
``ring_load`` at 1 and ``ring_en`` at 0, and the holding register takes
no request while either reset is asserted.

.. table:: Ring side of a load request

   ===================================================== =========================== ==================================================
   State at the edge                                     Release 2.0                 Release 2.1
   ===================================================== =========================== ==================================================
   Request, ``req`` 0, ``ack_seen`` 0                    Accepted, ``holding`` takes As release 2.0
                                                         the ring, ``req`` rises
   Request, ``ack_seen`` 1                               Refused, ``load_status`` 3  Deferred, ``holding`` takes the ring, ``deferred``
                                                                                     rises or stays, ``load_status`` not written
   ``deferred`` 1, ``ack_seen`` 0                        \-                          Issued, ``req`` rises, ``deferred`` falls
   Request, ``req`` 1, ``ack_seen`` 0, ``same_config`` 1 Refused, ``load_status`` 3  No action
   Request, ``req`` 1, ``ack_seen`` 0, ``same_config`` 0 Refused, ``load_status`` 3  Refused, ``load_status`` 3
   Request in core reset                                 Refused, ``load_status`` 2  Refused, ``load_status`` 2
   ``deferred`` 1 in core reset                          \-                          Refused, ``load_status`` 2, ``deferred`` falls
   Ring reset                                            ``req`` and the ring        ``req``, the ring, ``deferred`` and
                                                         cleared                     ``same_config`` cleared
   ===================================================== =========================== ==================================================

With ``ring_en`` at 0, ``ack_seen`` at 1 marks the completion edge,
an edge after it before the ring has seen ``ack`` fall, or an edge
after a ring reset that cut a load whose ``ack`` is still high
(below). In the completion edge the completion writes outcome 1 while
the holding register takes the deferred request's ring, and the
deferred request writes no outcome of its own. A second request while
one is deferred takes the ring again, and the later configuration
replaces the earlier one. A request at the edge of the issue is also
taken, so its configuration is the one loaded. ``deferred`` is set at
an edge with ``ack_seen`` at 1 and either a request or ``deferred``
already set, and cleared at every other edge.

``same_config`` is set at every edge at which the holding register
takes the ring and cleared at every shift. While it is 1 the ring
holds exactly the configuration in flight, so a request asks for the
load already on its way and is neither refused nor loaded a second
time.

Writes to ``load_status`` take the priority below, in both releases:
a shift, a busy refusal (3), a reset refusal (2), and a completion (1).
In release 2.1 a busy refusal needs ``ack_seen`` at 0 and a completion
needs it at 1, so the two never meet.

A core reset clears ``ack_seen`` at once. At its first ring edge a
deferred request therefore gives outcome 2, and ``deferred`` falls. A
shift at that edge takes priority, and the request is then dropped
without an outcome, as a core reset drops a load in flight. A ring
reset clears ``deferred`` with the ring. The holding register may keep
the deferred configuration, but no ``req`` rises for it and the next
accepted request overwrites it. After a ring reset that cut a load
after its snapshot, ``ack_seen`` can still be 1 when the ring reset is
released, and a request is then deferred in the same way. Its load is
issued when ``ack_seen`` falls, so its snapshot follows cycle A+1 of
the cut load and reports the bits set again there.

The outcomes that the host sees in each case, and the rules that they
keep, are given in the interface document, section 5.3. The change
adds the two registers below.

.. table:: Registers of the deferred request

   ========================= ========== ================ ======================================================
   Register                  Clock      Reset            Reason
   ========================= ========== ================ ======================================================
   ``u_ring.deferred``       ring_clk   ring reset only  Request taken while ``ack_seen`` is 1 and not yet
                                                         issued. The core reset does not clear it, so that it
                                                         gives outcome 2 at the reset's first ring edge.
   ``u_ring.same_config``    ring_clk   ring reset only  Ring not shifted since the holding register took it.
                                                         It is read only while ``req`` is 1, and after a core
                                                         reset ``req`` rises only with a new capture, which
                                                         reloads the holding register from the ring.
   ========================= ========== ================ ======================================================

Both registers are scan flops on the top's chains, so they shift and
are tested like every other register of the top. In release 2.1 they
were two spare flops of the release 2.0 top, each joined to the
nearest chain.

3.8 Power control
-----------------

``mtd_power_ctrl`` passes ``pwr_mtd_ok`` through a drop catcher and a
two-stage synchronizer and runs the sequence below. The catcher is a
reset synchronizer (``mtd_reset_sync``) whose asynchronous reset is
``pwr_mtd_ok``, so any fall clears it at once and it returns to 1 two
edges after ``pwr_mtd_ok`` has risen again. Its output is 0 at two
edges at least, so the synchronizer after it never misses a fall,
however short, and the synchronized power-good falls two edges after
the fall of ``pwr_mtd_ok``, as with a plain synchronizer. It rises four
edges after the rise. In ``test_mode`` the catcher passes the pin. The
core reset returns the sequence to ``off``.

.. table:: Power states

   =========== ======= ========= ========= =============================================
   State       Clamps  Inputs    Reset     Leaves
   =========== ======= ========= ========= =============================================
   ``off``     closed  forced 0  asserted  to ``settle`` when power-good rises
   ``settle``  closed  forced 0  asserted  to ``release`` after 16 cycles
   ``release`` open    free      asserted  to ``run`` after 4 cycles
   ``run``     open    free      released  to ``off`` when power-good falls
   =========== ======= ========= ========= =============================================

A fall of the synchronized power-good in any state returns to ``off``
at once. The partition reset comes from a flip-flop of its own and is
held released in ``test_mode``.

The clock gate of partition k is enabled in ``settle`` and
``release`` and for 16 cycles after them, in every cycle in which stage k gives the partition
an event and for 8 cycles after it, and while the partition's
``sts_idle`` after the isolation pipeline is 0. ``scan_en`` opens
it through the gate's test enable.

3.9 Register bank clocks
------------------------

The kit has no flip-flop with an enable, so every register bank of the
top is clocked through a clock gate of its own (``mtd_clock_gate``)
instead of a hold multiplexer in front of each bit. Each gate's enable
is a register output or a short decode of registers and ports, which
the gate's latch takes while the clock is low. Every gated flip-flop
keeps its asynchronous reset. The test enable of every gate of both
levels is ``scan_en``, so every flip-flop shifts in ``shift`` and the
enables are exercised in capture.

A bank is gated either because it loads only on an event (a load
gate), or because its work stops in a blanked sector (an activity
gate). An activity gate is closed only in cycles in which no register
below it would change, except for data bits that no logic reads while
their valid bit is 0. Closing it therefore changes nothing that
reaches a port or a partition. The gates and their enables are listed
below.

.. table:: Clock gates of the top's register banks

   ============================================== ==== ======== ========================================================
   Gate                                           Bits Clock    Enable
   ============================================== ==== ======== ========================================================
   ``u_ring.u_gate_ring``                         428  ring_clk ``ring_en``: ring bits 427:0 shift
   ``u_ring.u_gate_ring_status``                  50   ring_clk ``ring_en`` or load completion: ring bits 479:430
   ``u_ring.u_gate_holding``                      428  ring_clk Load request accepted or deferred
   ``u_config.u_gate_shadow``                     428  clk      Copy of the holding register
   ``u_config.u_gate_status``                     45   clk      Copy of the holding register: status snapshot
   ``u_config.u_gate_active``                     429  clk      Pulse 0 of a CPI: active settings and extent change flag
   ``u_beam_select.u_gate_select``                32   clk      ``cell_load``: a cell enters the segment bus
   ``u_segmentk.u_gate_bus``                      64   clk      Activity: a valid event at the stage input or output
   ``u_segmentk.u_gate_settings``                 40   clk      Pulse-0 header given to partition k
   ``u_clampk.u_gate_isolation``                  180  clk      Activity: partition k clocked, or the isolation
                                                                register changed, at one of the last three edges
   ``u_mergek.u_gate_stage``                      87   clk      Activity: merge stage k busy (below)
   ``u_mergek.u_fifo.gen_entry[n].u_gate_entry``  48   clk      Report written into skid buffer entry n (below the stage gate)
   ``u_mergek.gen_west.u_west.u_gate_skid``       48   clk      Word accepted into the west link's skid register (below
                                                                the stage gate)
   ``u_merge_output.u_gate_port``                 72   clk      Activity: a word at the port's input, head or skid
   ``u_merge_output.u_port.u_gate_skid``          48   clk      Word accepted into the report port's skid register (below
                                                                the port gate)
   ============================================== ==== ======== ========================================================

Merge stage k is busy in a cycle in which a word is offered on its
west link or waits in the west head or skid register, its partition's
report leaves the isolation pipeline, its skid buffer is not empty, a
word waits in its output register, an end of pulse 7 passes segment
stage k, ``outstanding`` is above 0, ``live`` differs from the stage's
registered copy, ``skip`` is above 0 while that copy is 0, or the
synchronized power-good is 0 while a skid buffer pointer is not 0.

The isolation registers of partition k load only the partition's
outputs after its clamps. Those change only after an edge of the
partition's clock or when the clamps close or open. The clamps follow
the isolation register of ``mtd_power_ctrl``, and ``pwr_mtd_ok`` at 0,
whose fall sets the isolation register three edges later. Three
registers for each partition keep its clock enable of the last three
edges, and three shared registers keep the isolation register's.
When the domain goes down while the partition's clock is stopped, the
clamped values therefore enter the isolation registers three edges
later than they would with a free clock, at the edge after the
isolation register is set. Only the status bits could see this, and
the status read while ``isolated`` is 1 is the clamped value (section
3.7).

Only the units below are clocked every cycle: the input registers,
``mtd_timing``, ``mtd_power_ctrl`` with the isolation gates' enable
registers, the synchronizers and reset synchronizers, the ring's
outcome bits (429:428) and the control registers of ``mtd_ring`` and
``mtd_config``. In a blanked CPI no event reaches the segment bus, so
once the reports of earlier CPIs have left the port and each partition
has been idle for three cycles, every gate in the table stays closed
until the first cell or header of the next unblanked CPI, a ring load
or a change of the power state. The top's clock tree below each gate
then stops with it.

4 Partition
===========

4.1 Units
---------

The partition units are listed below.

.. table:: Partition units

   ==================== ===========================================================================
   Unit                 Function
   ==================== ===========================================================================
   ``mtd_part_input``   Segment input registers, event queue, window index, store writes
   ``mtd_store``        Store macro port, its arbitration and read capture
   ``mtd_doppler``      Slot sequencer, one complex MAC lane, coefficient ROM, magnitude
   ``mtd_clutter_map``  Four map macros, read-modify-write per decided cell, hysteresis
   ``mtd_cfar``         Window of 2W+1 cells, running sums, delay line, threshold
   ``mtd_report``       Report format, report buffer, markers, dropped count
   ``mtd_part_ctrl``    Clear sweep of map and delay line, participation, CPI context, status
   ==================== ===========================================================================

4.2 Events and participation
----------------------------

The partition handles segment events in order of arrival. Events pass
the input registers into a queue of four entries, and the head of the
queue leaves when its unit can take it. A pulse start or end of pulse
leaves at once, a cell of pulse 0 to 6 when the store port is free, and
a cell of pulse 7 when the lane has finished the slot of the previous
cell.

After its reset is released the partition clears its maps and delay
line. It takes part in a CPI when the CPI's pulse-0 header arrives
after the clear sweep has finished, and then processes every pulse of
that CPI. In a CPI in which it does not take part it ignores cells, but
it still sends one marker for the end of pulse 7.

The pulse-0 header sets the CPI context (azimuth, fresh flag, the
``cfg_`` values and the learning decision). The pulse-7 header copies
it into the processing context that the CFAR, the map and the report
format use, so a following CPI can start while the last cells of the
previous one are still processed.

4.3 Slot schedule
-----------------

On pulses 0 to 6 each cell is written into the pulse store in the first
cycle in which the store port is free. On pulse 7 each cell starts a
slot of 68 cycles. Cycle 0 is the cycle in which the cell leaves the
event queue, two cycles after its segment event. The products of one
pulse are formed once in a two-stage multiplier (I and Q times the
window weight w_p and times d_p = round(w_p / sqrt 2)), and each filter
then adds or subtracts them as its coefficient signs say. This is exact,
because every coefficient part is 0, plus or minus w_p, or plus or
minus d_p.

.. table:: Pulse-7 slot, for a cell leaving the queue in cycle 0

   ============ ==================================================================
   Cycles       Work
   ============ ==================================================================
   1 to 4       Products of pulse 7, from the cell itself
   6 to 54      Reads of pulses 0 to 6, one read for each pulse, every 8 cycles
   9 to 60      Products of pulses 0 to 6, four in every 8 cycles
   58 to 60     Delay-line reads for the cell that becomes the cell under test
   8 to 71      64 complex multiply-accumulates, pulse 7 then 0 to 6, filters inner
   68 to 75     Magnitudes of filters 0 to 7 enter the CFAR window, which shifts
   68 to 73     Clutter-map read, update and masked write of the cell under test
   73 to 80     Reports of the cell under test enter the report buffer, filter 0 first
   after 75     Three delay-line writes of the cell under test, between lane reads
   ============ ==================================================================

The next cell's slot starts no sooner than cycle 68, while the last
multiply-accumulates and magnitudes of this cell run. The store port
gives the clear sweep first priority, then the lane reads, then the
delay-line writes and last the pulse-store writes.

A cell is decided in the slot of the cell W places after it. When
cells arrive every 68 cycles, its reports therefore leave ``rpt_data``
W x 68 + 77 to W x 68 + 84 cycles after its own segment event.

4.4 Markers
-----------

The end of pulse 7 queues a marker, with the CPI's azimuth when the
partition took part and 0 otherwise. A queued marker is released once
no pulse-7 cell has left the event queue for 120 cycles, which covers
the last decision of the CPI, and it then enters the report buffer as
section 5.6 says. The azimuths of four waiting markers are kept.
Markers beyond them are counted, up to 255, and are sent after the
kept ones with azimuth 0 and the lost flag (bit 46 of the marker word)
at 1. The count never saturates, because the top lets no more than 255
ends of pulse 7 wait for their barriers (section 3.5). Merge
stage k ORs the lost flag of its partition's marker into the flag of
the marker that it sends east, as it does with the azimuth, and the
output register copies it into bit 46 of the end-of-CPI report.

5 Algorithms
============

5.1 Doppler filters
-------------------

Let x_p = I_p + jQ_p be the sample of pulse p of a cell, for p = 0 to 7.
Filter k gives

  X_k = sum over p of x_p C[k][p]

with the coefficients

  C[k][p] = round(w_p cos(2 pi k p / 8)) - j round(w_p sin(2 pi k p / 8))

where rounding goes half away from zero and the window w is exactly
the list below, close to but not equal to the 8-point Hamming window
scaled by 16384:

  w = 1311, 4147, 10521, 15630, 15630, 10521, 4147, 1311

The accumulators are exact:

  A_re = sum of (I_p C_re - Q_p C_im), A_im = sum of (I_p C_im + Q_p C_re)

5.2 Magnitude
-------------

  re = floor(A_re / 2^14), im = floor(A_im / 2^14)

  a = abs(re), b = abs(im)

  m_k = min(65535, floor((max(a, b) + floor(min(a, b) / 2)) / 4))

5.3 Clutter map
---------------

Each partition keeps a map cell for each of its 240 owned range cells
and each of 256 azimuth cells. A map cell is one byte: bit 7 is the
hysteresis bit H, bits 6:0 the level L. Level 127 marks a cell that
has not been learnt, and the clear sweep writes it into every cell.

The measured level is the quasi-logarithm of the filter-0 magnitude m:

  q = m for m < 8

  q = 8 (e - 2) + (floor(m / 2^(e-3)) mod 8) for m >= 8, with e the index of m's highest set bit

so q lies in 0 to 111. The partition learns for ``learn_scans`` scans
after each clear. It counts a scan when a CPI that it takes part in
has an azimuth cell below that of the last CPI that it took part in.
A CPI that counts a scan learns only while the scans counted, its own
included, are fewer than ``learn_scans``. Each decided cell
(section 5.4) of a CPI is then updated, for the CPI's azimuth cell, by
the first rule that applies:

1. L = 127: L becomes q and H becomes 0, with no report.
2. Learning: L becomes floor((L + q + 1) / 2) and H becomes 0, with no report.
3. q > L + t, where t is ``map_off`` when H is 1 and ``map_on`` otherwise:
   filter 0 is reported with magnitude m, H becomes 1 and L is kept.
4. Otherwise H becomes 0, and L moves one step toward q.

Rule 1 lets a cell that was outside the extent or blanked during
learning learn on its first visit, instead of reporting clutter for
ever.

5.4 CFAR
--------

A cell is decided on pulse 7 when it is owned by the partition, lies
inside the range extent, and W more cells (data or void) have followed
it within the same pulse. For such a cell r, its reference cells are
r-W to r-1 and r+1 to r+W, and the cells among them inside the range
extent and within 0 to 959 hold data. Let n_c be their number and S_c[f]
the sum of their filter-f magnitudes, for f = 1 to 7.

The delay line keeps n_c and S_c of every decided cell for the next
CPI. A cell that an aborted pulse 7 left undecided keeps the sums of
the last CPI that decided it. When the CPI is not fresh, n_p and
S_p[f] are the kept values for the same cell, else 0. The clear sweep
writes 0 into the delay line. Then

  n = n_c + n_p, S[f] = S_c[f] + S_p[f]

  R(n) = floor((65536 + floor(n / 2)) / n)

  mean[f] = floor(S[f] R(n) / 65536)

  T[f] = max(cfar_floor, floor(mean[f] cfar_scale / 16))

and filter f of cell r is reported when n > 0 and m_f > T[f].

5.5 Report order
----------------

For each decided cell, the filter-0 report comes first, then filters
1 to 7. Cells are decided in increasing range.

5.6 Report buffer
-----------------

Each partition has a report buffer of 8 entries. A detection enters
only while at least 3 entries are free and no marker is waiting; else
it is lost and counted in ``sts_dropped``. A marker enters whenever an
entry is free; else it waits in a counter and enters, in order, before
any later detection.

6 Memories
==========

Each partition has five RM_IHPSG13_1P_2048x64_c2_bm_bist macros
(784.48 x 626.70 um, pins on one long edge), always behind
``mtd_sram``. ``A_DLY`` is tied to 1 and the BIST port is tied off.

6.1 Store macro
---------------

The store holds the pulse store and the delay line. The window index
of a cell is l = r - (240k - W), from 0 to 239+2W.

.. table:: Store macro words

   ================= =========================== =====================================================
   Words             Content                     Layout
   ================= =========================== =====================================================
   4l to 4l+3        Pulses 0 to 6 of cell l     Pulse p in word 4l + p/2, bits 31:0 for even p,
                                                 63:32 for odd p, as {I, Q}
   1056+3o to +2     Delay line of owned cell o  Word 0 S[3], S[2], S[1] in bits 62:0 (21 bits each),
                                                 word 1 S[6], S[5], S[4], word 2 n at bits 25:21 and
                                                 S[7] at bits 20:0
   ================= =========================== =====================================================

The pulse store uses 1,024 words at W = 8 and at most 1,056 at W = 12,
and the delay line 720, so the macro holds at most 1,776 live words.
A pulse is written with a 32-bit write mask, and delay-line words are
written whole, with the unused bits at 0.

6.2 Map macros
--------------

``u_map0`` to ``u_map3`` hold the clutter map. The macro is bits 7:6
of the azimuth cell, and the word is {azimuth cell bits 5:0, o / 8},
30 words at a stride of 32. Owned cell o is byte o mod 8 of its word,
at bits 8(o mod 8)+7 to 8(o mod 8). Only the macro of the CPI's azimuth
cell is enabled in a CPI, and it sees one read and one byte-masked
write for every decided cell.

6.3 Clear sweep
---------------

The clear sweep runs for 2,048 cycles from the release of the partition
reset. It writes level 127 with the hysteresis bit clear into every
byte of all four map macros, one address a cycle in all four at once,
and 0 into the 720 delay-line words in its first 720 cycles.
``sts_ready`` rises in the cycle after the last write.

7 Verification figures
======================

The sustained workload prints the figure lines below.

.. table:: Figure lines

   ============================ =================================================================
   Figure                       Meaning
   ============================ =================================================================
   ``cell_cycles``              Mean cycles per range cell at the report port over a full pulse
   ``report_latency_cycles``    Largest cycles from a cell's pulse-7 sample to its last report
   ``window_side``              W as built
   ``peak_from_ns``             Start of the last pulse of a CPI through dense clutter
   ``peak_to_ns``               End of that pulse
   ``idle_from_ns``             Start of a blanked sector with the domain on
   ``idle_to_ns``               End of that sector
   ============================ =================================================================

8 Fast grade
============

The fast grade is the same design for a source whose range-cell rate
is 1.5 MHz. It keeps the function, the ports, the modes, W = 12 and the
slot of 68 cycles for every range cell, so every rule, count and
latency that this document gives in cycles holds for it unchanged. It
is built from the same RTL with the define ``MTD_GRADE_FAST``, which
changes only the SRAM wrapper ``mtd_sram``, and is signed off as
``mtd_part_fast`` and ``mtd_top_fast``.

8.1 Clock
---------

The core clock of the fast grade is 68 times the range-cell rate,
102.0 MHz, timed at a period of 9.803 ns (rounded down). The other
clocks are those of section 2.1. The clocks of both grades are listed
below.

.. table:: Clocks of the two grades

   ============ ====================== ======================
   Clock        Base                   Fast
   ============ ====================== ======================
   ``clk``      11.347 ns (88.128 MHz) 9.803 ns (102.0 MHz)
   ``ring_clk`` 40 ns                  40 ns
   ``scan_clk`` 50 ns                  50 ns
   Range cell   68 cycles (1.296 MHz)  68 cycles (1.5 MHz)
   ============ ====================== ======================

8.2 Memories
------------

The 2048-word macro gives its read data 8.9 to 9.3 ns after the clock
at the slow corner (the kit's Liberty at 1.08 V and 125 C), which does
not fit the fast period. Each ``mtd_sram`` of the fast grade therefore
holds its 2048 words in two RM_IHPSG13_1P_1024x64_c2_bm_bist macros
(784.48 x 336.46 um, pins on one long edge), whose read data follows
the clock by 7.2 to 7.6 ns at the same corner, and by about 8.0 ns
with the 5% on-chip variation of the setup check. A partition has 10
macros and the chip 40. ``A_DLY`` is tied to 1 and the BIST port is
tied off, as in section 6.

Address bit 10 selects the macro. The word layouts and the clear sweep
of section 6 are unchanged, and the words of each memory fall into the
two macros as listed below.

.. table:: Words of each macro

   ========================== ======================================== ========================================
   Memory                     ``u_bank0`` (address bit 10 at 0)        ``u_bank1`` (address bit 10 at 1)
   ========================== ======================================== ========================================
   ``u_store``                Pulse store of window cells 0 to 255     Pulse store of window cells 256 to 263,
                                                                       and the delay line
   ``u_map0`` to ``u_map3``   Azimuth cells with bit 5 at 0            Azimuth cells with bit 5 at 1
   ========================== ======================================== ========================================

8.3 Bank select
---------------

Both macros of a wrapper take address bits 9:0, the write data, the
mask and the write and read enables of the port. Only the macro that
address bit 10 selects is enabled, so the other macro neither reads
nor writes in that cycle. The read data passes a multiplexer after the
two macros, whose select register (``read_bank``) loads address bit 10
only in a cycle with an enabled read.

The read data therefore holds from one read to the next across writes
to either macro and across cycles without an access, as the single
macro of the base holds it. The store depends on this, because its
delay-line writes fall between the lane's pulse-store reads (section
4.3), and the delay line lies in ``u_bank1`` while most of the pulse
store lies in ``u_bank0``. A select that loaded on every access would
switch the read data to the other macro's output at such a write.

``read_bank`` has no reset. The read data of a wrapper is undefined
until its first read, as it is in the base.

8.4 Timing
----------

The table below gives what the fast grade changes and what it keeps.

.. table:: Fast grade against the base

   ============================================ ====================================================
   Item                                         Fast grade
   ============================================ ====================================================
   Function, ports, modes, W                    As the base
   Cycles a range cell, latencies in cycles     As the base (sections 3.1 and 4.3)
   Report latency at 68-cycle cells             W x 68 + 77 to W x 68 + 84 cycles, 8.75 to 8.82 us
   Clear sweep                                  2,048 cycles, 20.1 us
   Host stall that fills the owed reports       255 CPIs, 1.3 s at the full range extent and 160 us
                                                at the shortest CPIs (base 1.5 s and 185 us, section 3.5)
   Limit of crossings and asynchronous inputs   One core period, 9.803 ns
   Read data path                               Macro output, bank multiplexer, then the capture
                                                register of ``mtd_store`` or ``mtd_clutter_map``
   Port budgets in ns                           As the base (interface, section 10)
   ============================================ ====================================================

The path of the snapshot record of section 3.7.1 is held to 3.7 ns in
the fast grade, against 4.5 ns in the base. The record must still
reach its synchronizer within half a core period (4.90 ns), and the
shorter limit leaves the two trees the same 1.2 ns of skew as in the
base.
