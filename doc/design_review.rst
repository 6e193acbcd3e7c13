================================================================
gunwale-mtd design review
================================================================

1 Scope
=======

The plan was reviewed against the requirements before any design work,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second round took cases
from the specification as written. Each finding below gives the case
that fails, its severity, the fix now in the specification, and the
test or run that covers it. Run names are those of the top-level
testbench (``+test=NAME``) unless another bench or script is named.

2 Findings
==========

2.1 Limits, errors and mode changes
-----------------------------------

The findings on limits, errors and mode changes are listed below.

.. table:: Limits, errors and mode changes

   ==== ======== ========================================================= ============================================================= ==============================
   ID   Severity Failing case                                              Fix                                                           Covered by
   ==== ======== ========================================================= ============================================================= ==============================
   L1   high     The domain is cut with the report port stalled; a merge   Clamps close combinationally on the fall of ``pwr_mtd_ok``;   ``power_cycle``, standby
                 stage holds an unknown report and ``rpt_valid`` goes      only the release is synchronized and sequenced                four-state simulation
                 unknown before the synchronized power-good closes the
                 clamps
   L2   high     In ``shift`` the scanned registers of the power control   ``test_mode`` releases the partition reset, opens the clamps  Scan shift simulation
                 reset the partitions, clamp ``scan_out`` and force        and stops the input forcing
                 ``scan_en`` to 0 on about half the cycles
   L3   high     After a clear every clutter cell is detected, its         The map learns for ``learn_scans`` scans after a clear, with  ``map_learning``
                 hysteresis bit is set and the map never learns            no filter-0 reports
   L4   high     A mid-CPI ring load or partition release mixes pulses     Settings apply at pulse 0; a partition takes part only from   ``config_mid_cpi``,
                 from different settings or unwritten store words          a pulse 0 after its clear sweep; extent changes mark the CPI  ``power_cycle``
                                                                           fresh
   L5   medium   A ring load during core reset was lost silently, and a    Load is a request held until the core acknowledges;           ``ring_reset_sweep``,
                 ``ring_rst_n`` after a load let the core copy a cleared   refused in core reset; outcome in ``load_status``             ``reset_core``
                 ring
   ==== ======== ========================================================= ============================================================= ==============================

2.2 Budgets
-----------

The findings on budgets are listed below.

.. table:: Budgets

   ==== ======== ========================================================= ============================================================= ==============================
   ID   Severity Failing case                                              Fix                                                           Covered by
   ==== ======== ========================================================= ============================================================= ==============================
   B1   high     An isolation output timed against ``clk`` with a 20 ns    The port is removed; the isolation state is read from the     Top timing sign-off, all modes
                 output delay cannot meet an 11.347 ns period              ring status (``isolated``)
   B2   medium   A floorplan sized for W = 8 reaches 58% utilization at    The partition outline is drawn from the measured cell area    Floorplan check script
                 W = 12                                                    after trial synthesis
   B3   medium   Four chains a partition cannot stay within 5% as W        Chain counts of both levels set from measured flip-flop       Floorplan and scan check
                 moves                                                     counts at one target length                                   script
   B4   medium   TM2.bR was applied only between two wide lines; a         The rule is applied where either line is wider than 5 um      Own TM2.bR check
                 narrow strap 2 um from a wide one fails DRC
   B5   low      The utilization target depended on an unstated halo,      Utilization is cell area over rows that stop 10 um from       Floorplan check script
                 and differs from the sign-off command's figure            every macro
   ==== ======== ========================================================= ============================================================= ==============================

2.3 Ordinary operation
----------------------

The findings on ordinary operation are listed below.

.. table:: Ordinary operation

   ==== ======== ========================================================= ============================================================= ==============================
   ID   Severity Failing case                                              Fix                                                           Covered by
   ==== ======== ========================================================= ============================================================= ==============================
   O1   medium   At the sweep ends only half the reference cells hold      Cells carry their absolute range and a void flag; the         ``extents``
                 data, and partition 0 receives 248 cells, so counting     threshold is scaled to the reference cells that hold data
                 misplaces its owned cells
   O2   medium   Registered on both sides, the partition sees ready a      ``rpt_`` is valid/stop, stop acts within two cycles, and      ``backpressure``
                 cycle late and loses or repeats a report                  each merge stage has a skid buffer
   O3   medium   A clock gate that stops while a report waits leaves       A gate closes only while its partition reports itself idle    ``stall_order``
                 ``rpt_valid`` frozen high and the merge repeats it
   O4   low      After a reset or a blanked sector the previous-CPI sums   Such a CPI is fresh and uses its own window alone             ``extents``,
                 are zero or from a distant azimuth                                                                                      ``stall_order``
   ==== ======== ========================================================= ============================================================= ==============================

2.4 Second round
----------------

The second round worked four cases through the specification.

.. table:: Second round

   ==== ======== ========================================================= ============================================================= ==============================
   ID   Severity Failing case                                              Fix                                                           Covered by
   ==== ======== ========================================================= ============================================================= ==============================
   S1   high     Cells opened after the learning period still hold level   The clear writes an unlearnt level (127); a cell holding it   ``map_learning``
                 0, so steady clutter is reported on every scan            takes the measured level on its first visit with no report
   S2   high     The clamps close at different times on valid and data,    Three plain registers behind the clamps, one more than the    ``power_cycle``
                 so a report in flight can be taken valid but corrupt      synchronizer; their contents are dropped when the
                                                                           synchronized power-good falls
   S3   high     ``ring_rst_n`` during the core's copy mixes old settings  The core copies from a holding register that ``ring_rst_n``   ``ring_reset_sweep``
                 and zeros                                                 does not clear and the handshake holds steady
   S4   high     Under a long stall an end-of-CPI report overtakes, or     Each partition sends a marker through its report buffer; the  ``stall_order``
                 follows, reports of the wrong CPI                         merge passes a barrier only when every live partition's
                                                                           marker has arrived
   ==== ======== ========================================================= ============================================================= ==============================

2.5 Found in implementation
---------------------------

Two further faults were found while the design was implemented and
signed off.

.. table:: Found in implementation

   ==== ======== ========================================================= ============================================================= ==============================
   ID   Severity Failing case                                              Fix                                                           Covered by
   ==== ======== ========================================================= ============================================================= ==============================
   G1   medium   Gate-level runs from a random start: a partition whose    Partition clock gates also open in settle, giving 16 edges    Sign-off gate-level runs
                 reset is low from time 0 sees no reset edge and no clock  with the reset held and the clamps closed
                 until release, so a random report valid passed into the
                 merge when the clamps opened
   G2   medium   A partition that comes back while skip is above 0 can     The partition's stream waits while skip is above 0, so its    ``power_cycle``
                 send a marker that the stage takes for the current        markers meet only the barriers they belong to
                 barrier, which then waits for ever
   ==== ======== ========================================================= ============================================================= ==============================

2.6 Read after the first sign-off
---------------------------------

The faults below were found by reading the design as first signed
off, with the failing check that led to each change after the RTL
freeze.

.. table:: Read after the first sign-off

   ==== ======== ========================================================= ============================================================= ==============================
   ID   Severity Failing case                                              Fix                                                           Covered by
   ==== ======== ========================================================= ============================================================= ==============================
   R1   high     A fall of ``pwr_mtd_ok`` shorter than a clock period      A reset synchronizer with ``pwr_mtd_ok`` as its reset catches ``power_glitch``
                 closes and reopens the clamps between two edges, the      the fall and holds it for two edges ahead of the
                 synchronizer can miss it, and a half-clamped report       synchronizer, so the domain always runs the power-down
                 leaves as a valid report                                  sequence and the report is dropped
   R2   medium   Beyond four end markers waiting in a stalled partition,   Such markers carry the lost flag (bit 46), which the merge    ``markers_lost``, partition
                 later markers carry azimuth 0, a real azimuth, so the     ORs into the end-of-CPI report; a report with the flag at 0   ``markers_lost``
                 end-of-CPI report names the wrong CPI                     carries the true azimuth
   R3   medium   Every clock gate's test enable was ``test_mode``, so in   The test enable of every gate of both levels is ``scan_en``   Sign-off gate-level runs,
                 capture every gate was open and no enable was tested                                                                    own scan shift check
   R4   low      ``make test`` ran the benches on the open simulator by    ``make test`` and CI run the four-state simulator; Verilator  ``make test``
                 default                                                   runs only when named
   R5   low      The partition's global route passed only with its         Recorded in the partition's route overflow run record         Partition layout
                 overflow limit raised from 10 to 30 tracks
   P1   high     The idle-power check failed at 27.2% against 15%: the     Activity and load gates on those banks (specification,        Workload idle window, own idle
                 top's segment stages, isolation registers, merge stages,  section 3.9), and the per-partition banks placed under their   power check
                 port and beam select clocked every cycle when blanked     partition
   P2   medium   Shift hold into the partitions' chain heads missed by     Lockup latches on the top's clock between each scan input     Sign-off shift mode, own scan
                 3.7 ps: a chain head is clocked through two trees, its    and its partition chain, open while the clock is low          shift check
                 data comes straight from a port
   ==== ======== ========================================================= ============================================================= ==============================

2.7 Review of the idle clocking change
--------------------------------------

Before it was built, the change of P1, R1 and P2 was reviewed by
working cases through it: entering and leaving a blanked sector in mid
CPI, a report in flight at the sector edge, a domain cut and a short
power-good fall while the gates are closed, a ring load, a core reset
and a partition going live while gated, scan shift and capture, and
backpressure. Entering and leaving a blanked sector, a report in
flight, the glitch during a report burst, reset while gated, scan,
backpressure and the lost flag were found sound. The findings are
listed below.

.. table:: Review of the idle clocking change

   ==== ======== ========================================================= ============================================================= ==============================
   ID   Severity Failing case                                              Fix                                                           Covered by
   ==== ======== ========================================================= ============================================================= ==============================
   C1   medium   The partition's port description still said that every    Interface section 6.3 gives ``lost`` at bit 46                Partition ``markers_lost``
                 bit of a marker but kind and azimuth is 0
   C2   low      A domain cut while a partition's isolation gate is        The partition status fields read 0 while ``isolated`` is 1    ``power_cycle``, ``power_glitch``
                 closed leaves the old ready, learning and dropped values
                 in the isolation registers for three more edges, which a
                 ring load can read
   C3   medium   Entry and skid gates hung below the stage gate put their  Every gate takes the free clock; only the stage's control     Sign-off hold, flat timing
                 registers two trees from the trunk, later than the        registers sit below the stage gate
                 isolation registers that feed them (a hold hazard)
   C4   low      The 36 lockup latches would toggle every cycle, and the   The latches sit behind a gate that opens in ``test_mode``;    Workload idle window
                 active settings gate still opens at every pulse 0         the specification names the active settings gate as the one
                                                                           that opens in a blanked CPI
   C5   low      A fall of ``pwr_mtd_ok`` narrower than the catcher's      The interface asks for falls of at least 2 ns                 Interface section 9
                 minimum reset pulse can pass the clamps uncaught
   C6   low      The specification cited a design review section that      The citation names sections 2.6 and 2.7                       \-
                 did not exist
   ==== ======== ========================================================= ============================================================= ==============================

2.8 Review of the test-mode clock change
----------------------------------------

The ring tree's delay in test mode was changed to balance the holding
registers against the core's shadow registers at the fast corner, and
hold repair was added in the capture mode. The change was reviewed
against the constraints and sign-off limits by working the path
classes that touch the ring tree in both test modes at both corners
on a trial layout: holding to shadow, status to ring status, ring
status to ring configuration, the ring ports, scan hops between the
trees, lockup latches, both synchronizers, resets held by case
analysis, port skew, pulse width and clock slew. Ring status to ring
configuration, ``ring_out``, the lockup latches, the request
synchronizer, the held resets, the spread within a bank (0.04 ns),
pulse width and clock slew (49.8 ps against 150 ps) were found sound.
The findings are listed below.

.. table:: Review of the test-mode clock change

   ==== ======== ========================================================= ============================================================= ==============================
   ID   Severity Failing case                                              Fix                                                           Covered by
   ==== ======== ========================================================= ============================================================= ==============================
   T1   high     Eleven delay cells leave the ring's status registers      The delay loop stops before the estimated skew of the status  Sign-off clocks, port skew in
                 0.119 ns under the 1.5 ns port skew limit at the slow     registers would pass 1.30 ns                                  shift and capture
                 corner, and a 29 ps drift of the estimate adds a twelfth,
                 which gave 1.509 ns in a trial
   T2   medium   The loop compares early arrivals, while hold compares     None: a hold-slack target needs three more cells, which T1's  Sign-off hold;
                 the launch's early with the capture's late arrival, and   cap forbids, so the shift stage's cells stay on these paths   ``make cell-report``
                 the derates take 0.154 ns of the lead. The shift stage
                 still put about 420 delay cells on shadow D pins that
                 the final layout does not need (+0.172 ns without them)
   T3   medium   The placement estimate puts the core trunk 0.23 ns late   The routed test-mode repairs (``5_4_shift``, ``5_5_capture``) Sign-off hold in shift and
                 and the ring 0.07 ns late against the final layout. Were  work on extracted wires with a 0.10 ns margin; the bias is    capture
                 the bias reversed, every holding bit would miss hold by   recorded in run record ``top_capture``
                 about 0.15 ns until the routed repair
   T4   medium   With the ring later, paths into the ring bind at the      Section 6.4 of the physical design now names paths into the   Sign-off hold, slow corner
                 slow corner (``ring_en`` to ring status -1.18 ns before   ring as the ones that need cells
                 repair), and the physical design still called hops into
                 the ring safe
   T5   medium   Sign-off hold is +0.026 ns on ``scan_in[7]`` to a         None beyond the routed repair: the same trunk bias moves the  Sign-off hold
                 holding register's scan input, where the flow read at     reference of the port budgets; the path passes
                 least 0.100 ns
   T6   medium   The shift stage counts port budgets from the mean before  Tried: reading the SDC again after the delay moved the pads   Run record ``top_capture``
                 the ring delay, and the capture stage padded 45 of 48     into the shift stage, added 433 instances and cost 0.3 ns of
                 ``rpt_data`` bits, so the functional output setup on      functional setup, so it was not kept and the pads stay
                 ``rpt_data`` fell from 5.02 to 4.53 ns
   T7   low      Shift and capture gave the same worst slacks in all 24    Kept: the capture stage found 51 endpoints that shift had not Sign-off hold in capture
                 sign-off figures, so the capture repair stages seemed to  repaired, output ports whose clock-to-output arc is faster
                 add nothing                                               with the scan enable low
   ==== ======== ========================================================= ============================================================= ==============================

2.9 Review of the area recovery change
--------------------------------------

The layout flow of release 1.2 changed the scan order at the top, the
clocks of the banks that launch into the partitions or copy into
another bank, the ring tree's delay and its status registers' tap, the
SRAM clocks and ties of the partition, the test-mode hold stages and
the hold margins. The change was read against the requirements and
the sign-off limits on a trial layout of the whole flow (build int2,
flow at commit ec4a764), with its stage reports and a sign-off run of
slack, clocks and electrical at both levels, a scan shift flush of all
44 chains and flat timing in 8 modes and corners. Found sound: the
via resistances, which are the technology LEF's and sign-off's; the
chains (8 of 711 flops, none inverted, none crossing into a partition,
none ending on a first synchronizer stage); test-mode hold (+0.078 ns
fast, +0.255 ns slow) and port skew (1.168 ns against 1.5 ns); the
launch banks, with at least 4.11 ns of setup into the partitions and
5.48 ns into the next segment, no hold cell into the settings banks
and the gates' enables at +0.352 ns of hold or more; the status tap,
with the ring's functional port skew at 0.971 ns against 1.2 ns and
the holding-to-shadow crossing at +0.245 ns without a cell; the SRAM
paths (setup into the SRAMs +6.60 ns or more, ``A_DOUT`` +1.321 ns);
and the shared ties (at most 8 loads, every net within 60 um). No
finding fails a sign-off limit on the trial. The findings are listed
below.

.. table:: Review of the area recovery change

   ==== ======== ========================================================== ========================================================== ==============================
   ID   Severity Failing case                                               Fix                                                        Covered by
   ==== ======== ========================================================== ========================================================== ==============================
   R1   low      The scan order is set behind the clock tree, before the    None in release 1.2: the hop costs 4 delay cells; listed   Sign-off hold in shift and
                 ring delay and the status tap. The status group leads the  in the physical design, section 11                         capture, release 1.2
                 ring's part of chain 6 and clocks 0.474 ns (fast) before
                 the ring configuration bank that follows, so that hop
                 takes 4 delay cells, and ``scan_order.rpt`` gives the
                 arrivals behind the tree, not those of the layout
   R2   low      The ring delay count was judged with the status registers  Count and tap are chosen together and the cap is judged on Sign-off clocks, port skew in
                 on the mux output. The tap then moved them, and the kept   the kept layout (commit 5c06de5). The cap moved to 1.55 ns shift and capture, release 1.2
                 layout read 1.436 ns of estimated port skew, over the 1.40 on the estimate, which read 0.27 ns above sign-off in two
                 ns cap, unchecked                                          trials
   R3   low      The map SRAMs' lead buffers sat 865 to 924 um from their   A second buffer beside each pin; the lead is measured      Partition electrical and
                 ``A_CLK`` pins: leads of 0.263 to 0.332 ns against 0.35 ns after the tree, the tap moves up while it is more than 20  slack, release 1.2; ``FLOW-
                 asked, unchecked, and 152 to 162 ps of slew at the slow    ps short, and the run stops where no net helps; 0.30 ns    CLOCK`` lines of 4_cts
                 corner, where the register clock pins have 55 to 60 ps     asked (commit 40df76f)
   R4   low      The partition's setup repair keeps 0.30 ns for the reset   Basis stated in the physical design, section 6.2: the      Partition sign-off slack,
                 recovery paths, but neither run shows that loss from       first trial without the margin signed off at +0.402 ns of  recovery, release 1.2
                 global route to sign-off (+0.593 to +0.748 ns in the       recovery, where the repair changed nothing, and at +1.325
                 trial)                                                     ns with it
   R5   low      The top's global route overflowed by 36 tracks, and the    Kept at 40 and recorded in the physical design, section    5_1_grt overflow check and
                 limit rose from 30 to 40. The new chain order doubles the  8.1, and in run record ``area_recovery``; the routed       router markers, release 1.2
                 scan hop wire (114,770 to 225,570 um), and the incremental stages after them are checked for router markers
                 routes of the test-mode stages meet no limit
   R6   low      The physical design described the flow before the change   Sections 1, 2.6, 5.1, 6 and 8 rewritten, section 6.5 added Document review against the
                 (serpentine order, ring delay on placement, 1.30 ns cap,                                                              flow
                 top overflow limit 30) and none of the new steps
   ==== ======== ========================================================== ========================================================== ==============================

After this review the first release run (commit 40df76f) missed the
full-load power target, through the long clock wires of R3's fix to
the map SRAMs. Their lead was replaced by delay behind the clock gates
of the banks that write them, and that change was read against the
same limits on its trial before the release layout. Its only finding,
the partition's port skew (write registers 0.95 ns after the mean
arrival against 0.5 ns), was fixed by a cap of 0.40 ns on the
estimate (commit c0b1e3a), and the trial's sign-off slack and clocks
passed at both levels.

2.10 Read after release 1.2
---------------------------

These findings come from reading release 1.2 (commit c0b1e3a) and its
records. Release 1.3 is an engineering change on that release's routed
top, so the two findings that change the base layout stay open.

.. table:: Findings on release 1.2

   ==== ======== ========================================================== ========================================================== ==============================
   ID   Severity Failing case                                               Fix                                                        Covered by
   ==== ======== ========================================================== ========================================================== ==============================
   X1   low      The top's pending row quotes release 1.1's mutant figure   The row gives the latest release run's figure and names    Pending list of the release
                 (24 of 30) where release 1.2's run gave 25 of 30           it                                                         1.3 run
   X2   low      Chains ordered by clock group doubled the scan hop wire    Open: it changes the base layout. Listed in the README's   Global route overflow and scan
                 (114,770 to 225,570 um), and the top's global route leaves known weaknesses                                           wire in the run table
                 21 to 36 tracks of overflow against a limit raised to 40
   X3   medium   The flow's routed slacks use the nominal extraction at     The ECO stage is timed before and after as sign-off        Slack table of run record
                 both corners, where sign-off scales capacitance by 1.12    extracts it (``rc_timing.tcl``), each in a run of its own  ``eco_sticky_clear``
                 slow and 0.88 fast, so a change judged by the flow alone
                 is judged optimistically
   X4   low      Neither level holds spare cells, so a change must place    Open: it changes the base layout. Listed in the README's   Frozen check of the ECO top
                 new cells into the routed layout                           known weaknesses
   X5   low      The README's picture shows little but the TopMetal2        The picture is drawn from the GDS with the cells, macros   The picture of the release
                 straps                                                     and pins in front and no supply wiring                     run
                                                                            (``picture_cells.py``)
   ==== ======== ========================================================== ========================================================== ==============================

2.11 Review of the sticky-error change
--------------------------------------

The change of release 1.3 (specification, section 3.7.1) was read
against the requirements before its layout run, with its RTL patch,
the ECO stage, the sign-off configuration and the specification text.
Resets and loads were worked cycle by cycle in a throwaway bench of the
patched units: ring and core resets at their minimum lengths swept in
steps of 0.5 ns over a load's handshake, errors in the 20 core cycles
around the snapshot, refused loads, shifts during the handshake, and
random soaks at ring clock periods of 5.3 to 40 ns with each crossing
resolved a cycle late at random. Every case kept each error in exactly
one completed load's report, apart from the findings below, and copies
without the clear or without the restore failed those runs.

.. table:: Findings on the sticky-error change

   ==== ======== ========================================================== ========================================================== ==============================
   ID   Severity Failing case                                               Fix                                                        Covered by
   ==== ======== ========================================================== ========================================================== ==============================
   E1   medium   A request refused as busy in the ring cycle of the         Outcome priority is frozen with the other fields.          Interface 5.3; the bench's
                 previous load's completion leaves ``load_status`` at 3,    Interface 5.3 and specification 3.7.1 state that the       refused-load run
                 while the snapshot, errors included, is in the ring and    report stands under the 3, and that a host waiting the 12
                 the core has cleared the bits; a host that reads no status cycles of a load never meets the case
                 after a 3 loses them
   E2   medium   The first trial of the stage rerouted 62 nets against the  The router stops after its first repair pass (50 nets in   Frozen check and goals of the
                 goal of 55: 26 nets that the change did not touch, four    the next trial, no clock net); the stage lists every net   release run
                 clock trunk nets among them                                whose wire moved, with its type
   E3   low      The core reads the record in cycle A+1, which needs the    The stage measures the skew at the slow corner and fails   ``FLOW-ECO`` line of the ECO
                 record to reach its synchronizer less than about one core  above half a core period (0.469 ns in the trial)           stage
                 period after the request's fall; the crossing's limit
                 allows a full period, so an early restore could report an
                 error twice
   E4   low      The configuration held a placeholder for the bench's new   Filled in with the runs of the bench patch                 CI's sign-off run of the
                 runs and could not be read                                                                                            configuration
   ==== ======== ========================================================== ========================================================== ==============================

2.12 Review of the release 2.0 plan
-----------------------------------

The plan of release 2.0 (spare cells at both levels, the top's scan
order along the placement with lockup latches, and the top's global
route without overflow) was read against its requirements and the
sign-off limits, with the physical design (sections 3, 5, 8, 12 and
13), the flow scripts and checks, and the build at commit ``3d66084``
(top final layout at 15:15, partition at 15:30) beside release 1.3's.
Three cases were worked. Release 1.3's change was mapped onto spares
alone at its own places: the configuration end on group g00 and the
timing end on g03, with the clock leaves counted from the final DEFs.
The timing end fits g03 with every AOI21, inverter and NOR2 used and
one AND-OR made of three NAND2s, the 1.8 mm nets take the ``buf_4``
spares (0.59 ns of slew at the slow corner against 2.507 ns), and g00
has 73 free core and 6 free ring loads on ungated leaves within reach.
On the final top, ``scan_lockup_5`` closes 0.197 ns after its launch
flop in shift at the fast corner (launch 1.341 ns early, latch 1.538
ns late, 0.117 ns back from reconvergence) and holds by +0.334 ns with
its two hold cells, about +0.05 ns without them. Through the latch the
capture flop keeps +25.1 ns of hold and about 25 ns of setup, and in
capture the latch's D is timed the same way, since both clock muxes
pass ``scan_clk``. A cut of the spine at x = 3,900 um was recomputed.
The rows give about 468 horizontal tracks in release 1.3 and 593 now
(Metal3, Metal5 and TopMetal1 after the reserve, less about 6.6
tracks for each VSS via stack), against 552 and 462 nets whose pins
span the cut, the rest of which route in the strip below the rows. The own checks
``check_floorplan.py`` (spares) and ``scan_hops.py`` were run on the
final DEFs, and timing sessions on copies of the final top's netlist
and parasitics at the fast and typical corners, with the flow's nominal
extraction. No layout flow, global route trial, sign-off run or
equivalence check was run, and the spare-only change was worked by
hand. The chains are balanced (711 to 712 and 695 to 696 flops), none
crosses the domain, the spare share is 1.03% at the top and 0.81% in
the partition, and every cell lies within 400 um of a group (393.5 and
389.0 um). The findings are listed below.

.. table:: Review of the release 2.0 plan

   ==== ======== ========================================================== ========================================================== ==============================
   ID   Severity Failing case                                               Fix                                                        Covered by
   ==== ======== ========================================================== ========================================================== ==============================
   Y1   high     The four registers of the sticky-error clear were on no    They are scan flops of the base layout, on the top's       Scan shift check
                 scan chain in release 1.3                                  chains like every other register
   Y2   high     The mix holds 3 registers, but release 1.3's change added  Each group holds 4 registers (flow/LEVEL/spares.tcl)       Spare checks of
                 4 within 33 um of each other at the configuration bank                                                                check_floorplan.py (mix),
                 (physical design, section 12.2). Group g00 at (304.08,                                                                release 2.0 run
                 156.87) lends 3. The fourth comes from g01 at x = 902.64,
                 464 um from the place of ``sync_stage1``, past the 400 um
                 reach, and it splits a synchronizer or the record from its
                 partner by about 600 um
   Y3   medium   The hold fix of a metal-only change is a spare buffer or   Each group holds one sg13g2_dlygate4sd3_1 (0.26 ns at the  Spare checks of
                 an inverter pair. At the fast corner a ``sg13g2_buf_4``    fast corner)                                               check_floorplan.py (mix),
                 gives 0.057 to 0.067 ns and a pair of ``sg13g2_inv_1``                                                                release 2.0 run
                 0.058 ns, both short of release 1.3's 0.081 ns miss into
                 ``sync_stage1``. After the change g00 has no buffer and 2
                 inverters left, so the fix needs a ``mux2`` and an
                 inverter pair (about 0.14 ns) or NAND2s with joined inputs
   Y4   medium   The reach rests on ``sg13g2_nor2_1`` as the weakest        The reach stays 400 um, set by NOR2 and AOI21; a change    Spare reach of
                 output, but the rising output of ``sg13g2_o21ai_1`` (A1)   that drives more than 350 um from an OAI21 takes a spare   ``check_floorplan.py`` at both
                 reaches 1.344 ns at 400 um (88.7 fF, input slew 0.33 ns,   buf_4 (physical design 13.2)                               levels
                 slow corner) against the 1.25 ns criterion, where NOR2
                 gives 1.139 ns. Its longest wire within the criterion is
                 365 um, so the steps of 50 um give 350 um. The distance is
                 also taken from the group centre, while a member can stand
                 26 um from it
   Y5   high     A lockup latch takes the nearest leaf with a free load     A latch takes a leaf of its group only within 150 um of    ``make check-scan-hops-top``
                 whatever the distance, and stands at its launch flop.      it; a head latch stands at its leaf                        and sign-off hold in shift,
                 ``scan_lockup_5`` stands at (282.24, 94.50) on                                                                        release 2.0 run
                 ``clknet_leaf_29_u_config__0025_``, whose driver is at
                 (1422.72, 177.66): 1,224 um of clock wire, latch 1.489 ns
                 against launch 1.267 ns on the estimate (0.02 ns allowed).
                 The clock stage's hold repair put ``hold6426``
                 (``sg13g2_dlygate4sd3_1``) and a buffer on the hop.
                 ``scan_lockup_56`` (+0.221 ns, about 1,100 um) and
                 ``scan_lockup_11`` (+0.092 ns, about 610 um) fail the same
                 way. On the final top ``scan_hops.py`` finds 43 delay
                 cells on 43 hops
   Y6   high     Same cause as Y5. The 610 um leaf wire of                  As Y5                                                      Clock slew check of the sign-
                 ``scan_lockup_11`` gives its ``GATE_N`` 0.153 ns of slew                                                              off scripts, release 2.0 run
                 at the typical corner in the functional mode, over the 150
                 ps clock slew limit, and the leaf's 7 clamp registers read
                 0.142 ns (nominal extraction of the final top)
   Y7   medium   The plan covers hops between flops, but the shift repair   Port hops are outside the rule, which counts hops between  ``make check-scan-hops-top``,
                 pads the port hops: ``hold7563`` on ``scan_in[1]`` into    two scan elements; their cells are listed in the release   release 2.0 run
                 the head latch ``scan_lockup_4``, two more head latches,   run record
                 and one cell on each of the 36 partition chain inputs into
                 ``u_lockupN.u_latch``. These 39 cells count against the
                 rule of no delay cell on a scan hop
   Y8   high     The budget of 100,000 placed instances other than spares   Open. Latch ties are shared (8 a tie), the store SRAM's    ``make cell-report``, release
                 is broken: 19,708 in the top and 4 x 20,335 in the         clock lead is kept (reach 550 um) and the tree rule stays  2.0 run
                 partition give 101,048, and with release 1.3's partition   on the roots; the release run's count is in the README
                 (20,255) still 100,728. The top grew by 981 over release
                 1.3: 663 buffers and inverters, mostly on the new hops,
                 198 delay cells, 58 latches with 54 tie cells, and the
                 clear's 8 cells
   Y9   medium   Spare groups are placed in the floorplan stage, before the The top's spare step keeps off the VSS strap columns       Spare checks of
                 soft blockages beside the VSS straps exist, so 7 of the    (strap width plus 2.5 um each side)                        ``check_floorplan.py``; global
                 top's 11 groups overlap a strap column. Group g06 puts 15                                                             route of the spare-only trial
                 of its 30 cells (3 registers, 2 buffers, 4 inverters) at x
                 = 3873.6 to 3925.4 um, y = 151.2 to 162.5 um, round the
                 strap at 3896.96 um, the gcell column and rows of release
                 1.3's worst edge (3888.0 to 3895.2, 158.4 to 165.6). A
                 change that uses them ends wires there with every cell
                 locked
   Y10  medium   Zero overflow has a margin of about one track on the hot   The gate reads the router's last pass; the release run's   Global route at seeds 1 to 3,
                 edges. The trials with all three changes gave 0, 1 and 0   route is 0. Seeds 2 and 3 were not run on the release      release 2.0 run
                 tracks at seeds 1 to 3, and the main run reached 0 only at netlist
                 the fourth extra iteration (101, 20, 5, 3, 0), with the
                 tightest area at 96% of what detailed routing can fill.
                 The gate fails on any overflow, so another seed or a small
                 netlist change can stop the build
   Y11  low      The ring's status registers end the ring's part of its     The status group ends the ring's part of its chain by rule Sign-off hold in shift;
                 chain only because their group has the largest mean x                                                                 ``scan_order.rpt``
                 (2,412 um, against 1,389 to 1,467 um for the other ring
                 groups). No rule keeps them last. A hop from the status
                 group that skips its latch on the estimate (capture 0.05
                 ns or more earlier) would capture after the ring delay, as
                 R1 did
   Y12  low      A spare register taken into use keeps its ``spare_`` name, Physical design 13.3: a change renames the spares it uses  Scan shift check of the spare-
                 and the chain checks of the order step, ``scan_hops.py``   and stitches its registers                                 only trial
                 and ``check_floorplan.py`` pass such flops by name. A
                 change's registers therefore stay off the chains unseen,
                 as Y1 was. Stitching one costs its SCE on a ``scan_en``
                 net with a free load and its SCD cut into a hop of its own
                 clock group (711 to 712 flops, within the 5% balance)
   Y13  low      The documents lag the plan: section 3.1 of the physical    Sections brought to the release run; the congestion report Document review against the
                 design gives a spine of 223.02 um with 38 rows where the   is written anew at each global route                       release 2.0 run
                 floorplan now has 260.82 um and 48 rows, section 13.2
                 gives the top's farthest cell at 374.6 um (393.5 um in the
                 build), and section 5.1 claims 60 latches and no delay
                 cell on a hop (58 and 43 on the final top). The build's
                 congestion report is older than its global route log and
                 lists the 12 edges and 16 tracks of an earlier run
   ==== ======== ========================================================== ========================================================== ==============================

2.13 Review of the release 2.1 change
-------------------------------------

The release 2.1 change was read against the requirements with its RTL
patch, the specification (sections 3.7 to 3.7.2), the interface
(sections 5.1 to 5.3), the physical design (sections 13 and 14),
``ring_eco.tcl`` and the reports of its trial at commit ``139c9ee``.
Its cases were worked cycle by cycle, in a throwaway bench of the
patched ring and core sides, by a SAT proof of the spare cells against
the patched RTL and by ``scan_hops.py`` on the routed DEF. No layout
flow, sign-off run, equivalence run or run of the patched testbench
was made. The findings are listed below.

.. table:: Review of the release 2.1 change

   ==== ========================================================== ======== ========================================================== ==============================
   ID   Failing case                                               Severity Fix or reason                                              Cover
   ==== ========================================================== ======== ========================================================== ==============================
   F1   ``scan_hops.py``, which the changed top's own checks run   medium   The chain and spare checks read the change's list of used  ``check-scan-hops-top`` on the
        as ``check-scan-hops-top``, fails on the trial's routed             spares (``7_ring_spares.rpt``), hold each listed flop to   release 2.1 DEF, and a bad
        DEF with 2 spare flops on chains (``spare_g02_flop_0`` and          exactly one chain and every other spare off the chains.    case with a listed spare left
        ``spare_g02_flop_1`` on chain 7). The used spares keep              The pending entry gives the changed top's hop wire         off its chain
        their names for the frozen check, and the check knows a
        spare by its name alone (Y12). The base top fails on hop
        wire only, which the pending list carries (173,735 um,
        173,836 um after the change)
   F2   Physical design 14.3 says that paths from the two          low      Section 14.3 states the loss and names ``hold6603`` as     Hold through the change at the
        registers into the later port leaves gain the skew. For             the cell that the margin rests on. The step's failure on   fast corner in the four modes,
        hold they lose it. ``deferred`` launches at 0.84 ns on              a negative routed slack stays the guard                    release run
        ``clknet_leaf_0__2301_`` and ``req`` captures at 1.33 ns
        on its port leaf, so the worst hold through the change
        (+0.16 ns at the fast corner in every mode) rests on
        release 2.0's ``hold6603`` (0.24 ns) at req's D and
        would miss by about 0.08 ns without it
   F3   Interface 5.1 says that the holding register is not        low      Interface 5.1 says that the holding register stays still   The bench's check that the
        changed until the handshake is over, and the core's                 from the rise of ``req`` until ``ack`` rises, and that     holding register is still from
        comment says that it stays still while the request is               the copy (``req`` seen with ``ack`` at 0) qualifies the    the rise of ``req`` to the
        high. A request at C rewrites it on the edge at which               crossing. The core's comment stays with the frozen RTL     core's copy
        ``req`` falls, about two core cycles before the core sees
        the fall, and while ``ack`` is high. This is safe only
        because the core copies with ``ack`` at 0
   F4   Physical design 14.6 derives the rerouted-net bound from   low      The count is corrected. The total of 38 and the goal of    Documents against the release
        20 start nets and 18 new ones. The trial's route report             46 stand                                                   run's route report
        lists 19 of each, with ``deferred_n`` and
        ``ring_en_local`` among the new nets beside the 18 spares
   ==== ========================================================== ======== ========================================================== ==============================

No fault was found in the other areas. A request in each ring cycle
from C to F and at F, with a ring or core reset in each of those
cycles, requests in flight with and without a shift, a shift at the
first edge of a core reset and a core reset during an issued load
kept the three rules of interface section 5.3, apart from the losses
to resets that it states. In random soaks of 200,000 ring cycles at a
random clock phase, with both resets and core clock stops of up to
30 us, the holding register stayed still from the rise of ``req`` to
the core's copy and every snapshot was either taken by one completion
or set again in cycle A+1, while copies of the patch that captured in
flight or let the ring reset clear the record failed. The next states
of ``req``, the outcome, ``deferred``, ``same_config`` and the record,
the ring's three gate enables and the new registers' resets and scan
enables equal the patched RTL for every value of their leaf registers
and ports, reachable or not, in the plan and routed netlists. Fanout
(8 on ``ack_seen`` behind ``hold6602``), the reach (92.9 um), the
route's layers (Metal1 to Metal3 with Via1 and Via2) and the chain
order (``snapshot_taken``, ``deferred``, ``same_config``, then the ring
reset synchronizer) match the plan.

All four were mended before the layout run of the release. F1:
``scan_hops.py`` takes the change's list of used spares
(``--used-spares``), holds each listed flop to a chain and every other
spare flop off the chains, and ``make check-scan-hops-bad`` shows a
listed spare off its chain caught (``tests/cases/scan_hops``). On the
trial's DEF the check then fails on the hop wire alone. F2, F3 and F4:
physical design 14.3 and 14.6 and interface 5.1 were corrected.

2.14 Review of the release 3.0 plan and fold
--------------------------------------------

The fold of release 2.1's change into the RTL, model, testbench, test
cases and sign-off configuration was read against the change's patches
at commit ``a5b9105``, and the release 3.0 plan against the
requirements and the locked limits, with physical design sections 5.1,
5.2, 6.1, 6.2, 6.4, 8.1 and 15, the flow changes, the run record
``scan_order_3_0`` and the trial outputs of the clock-structure and
seed trials (sign-off's ``slack`` and ``clocks`` report of trial t8,
the global-route logs and the seed list of trial t12). The patch of
release 2.1 was applied to the ring of ``HEAD`` and compared with the
folded file, and the model and bench patches likewise. The top
testbench's run ``reset_ring`` was run once in the default simulator
with the planted fault ``ring_issue_early`` in a copy of the tree. The
same run on the unchanged tree was not made. No layout flow, sign-off
run, equivalence run or fault check of sign-off was run. The findings
are listed below.

.. table:: Review of the release 3.0 plan and fold

   ==== ======== ========================================================== ========================================================== ==============================
   ID   Severity Failing case                                               Fix                                                        Covered by
   ==== ======== ========================================================== ========================================================== ==============================
   AB1  high     The top's global route still has no margin at three seeds. The reserve stays at 0.35, as section 8.1 required, and    ``make grt-seeds`` in the
                 With the Metal2 reserve at 0.30 the seed list of trial t12 the overflow is removed at its cause under the middle of   release 3.0 run, with the
                 reads overflow 0, 0 and 1 at seeds 1, 2 and 3 (fullest     the spine, or else Y10 stays open and the three seeds'     fullest area of each seed
                 area 92, 96 and 94%), and later trials with other reserves figures go into the pending list before the run. Section
                 and launch-cell places overflowed by 1 or 2 tracks at the  15.4 and the comment in ``global_route.tcl`` give the
                 first seed. Section 15.4 says that 0.30 cleared seeds 1    measured seeds
                 and 2, and the comment in ``global_route.tcl`` says seeds
                 1 to 3. ``grt-seeds`` exits 1 on any overflow, so it fails
                 in the release run as planned. Lowering the reserve also
                 drops the rule of section 8.1 that the reserve is not
                 lowered to meet the overflow, with no reason given for
                 detailed routing at 96%
   AB2  medium   ``make check-scan-hops-top`` fails on the planned order.   A hop between groups takes a latch when its rise on the    ``make check-scan-hops-top``
                 Section 15.3 keeps a rise of 0.02 ns between groups, and   estimate plus the 0.10 ns spread exceeds what the          on the release 3.0 final DEF
                 trial t11 leaves a delay cell on the hop into              equal-arrival slack leaves over the shift repair's margin
                 ``u_config.status[42]`` (2 in trial 6 of the run record).  (about 0.08 ns), or the miss is listed in the pending list
                 The check fails on any delay cell on a hop. The same       with its figure before the run
                 section assumes, for lent leaves, that another group's
                 tree moves up to 0.10 ns against the launch's from the
                 estimate to the routes. Equal-arrival hops keep 0.152 ns
                 at least against the repair's 0.07 ns, so a rise of 0.02
                 ns on the estimate can become a hold cell
   AB3  medium   Section 15 takes its figures from the run record           The record is written with t8's and t11's reports, or the  Documents against ``runs/``
                 ``top_hold_cause``, which is not in the tree, and the t11  figures cite the records that hold them                    before the release 3.0 run
                 row of section 15.3 is not in ``scan_order_3_0`` either,
                 which ends at trial 7 and says it ran on the release 2.1
                 build where section 15.3 says release 2.0's netlist. The
                 t8 figures of section 15.2 match sign-off's report of that
                 trial (port skew 0.381, 1.057 and 1.079 ns, func setup
                 +3.478 ns, hold +0.044 ns, shift setup +0.005 ns)
   AB4  low      The launch-bank step of ``clock.tcl`` counts hold cells in Section 6.1 states that the step judges the functional     Hold-repair cells by class and
                 the functional SDC alone, where the holding to shadow      mode alone, and the release run gives the test-mode cells  mode in the release 3.0 run
                 crossing is not timed. The cell that it puts on the shadow by class beside t8's 45
                 bank makes that crossing's hold worse in shift and
                 capture, where ring and core share ``scan_clk``. The ring
                 delay step runs later and judges the crossing, and t8 kept
                 the holding bank 0.168 ns after the shadow, so the plan
                 holds on this trial only
   AB5  low      At placement seed 3 an earlier trial stopped the clock     ``grt-seeds`` lists a seed that stops before the global    ``make grt-seeds`` in the
                 stage with ``FLOW-FAIL: 1 hop(s) need a lockup latch and   route as a failed seed with its stage, and the release     release 3.0 run
                 find no leaf for it`` (the hop from                        record gives the order's result at each seed
                 ``u_power.hold_count[1][3]`` into ``u_config.status[39]``
                 had no free leaf). The later t12 seeds passed that stage,
                 but the order stops hard on such a hop, so a seed can fail
                 before any overflow is read
   AB6  low      The fold leaves names of the removed change. The pending   The pending row is rewritten for the top and the tools     A search of the tree for
                 row ``mtd_top_eco:mutants`` names                          README drops the target                                    ``eco-layout`` and
                 ``signoff/mtd_top_eco.toml``, which is removed, and the                                                               ``mtd_top_eco``
                 tools README names ``make eco-layout``, which no longer
                 exists
   ==== ======== ========================================================== ========================================================== ==============================

No fault was found in the other areas. ``rtl/mtd_ring.v`` is exactly
release 2.1's patched file, no other file in ``rtl/`` differs from
``HEAD``, and ``model/make_cases.py`` is exactly the patched model.
The bench is the patched bench with the directed trials added and the
case folder moved to ``tests/cases``. The directed trial issues its
request at the completion edge C and at the edge after it, fails
unless the model's synchronizer holds ``ack_seen`` at 1 at the request
and the edge after it, and runs inside ``reset_ring``, which
sign-off's bench runs, so the five fault tables apply to it. With
``issue`` equal to ``deferred`` the request raises ``req`` at the edge
after the deferral, while ``ack_seen`` is 1, and the next edge
completes a load that the core never copied, so each of the two trials
sees the fault at a fixed edge. In the run with the planted fault both
directed trials failed (``directed trial 145, request at C+0: FAILED``
and the same at C+1), beside two window trials, with 15 errors in 18.1
s. The deferral, issue, busy and reset refusals, the outcome priority
and the rules of specification section 3.7.2 and interface section 5.3
agree with the RTL. In the plan, the status buffer beside the ring
mux, the event leaves' cells ahead of their leaf buffers (clock slew
138.5 ps at the typical corner in t8, against 150 ps), the tail rule
for synchronizer first stages and the lent-leaf lead of 0.10 ns were
read without a failing case. The port skew of t8 at the slow corner
stays within the locked limits with 0.12, 0.14 and 0.42 ns to spare.

Before the release run the findings were met as follows, on the folded
netlist at placement seeds 1 to 3 (trial ``r30f``, run record
``top_hold_cause``). AB1: the global route's last overflows sat on
vertical Metal2 edges that the launch-delay links crossed twice, since
each link inherited the tree root's double-spacing rule. The links now
take the default rule, and the Metal2 reserve is 0.25. All three seeds
route with 0 overflow (fullest areas 86, 94 and 91%), and seed 1 routed
in detail with no marker. Section 8.1 states the lowered reserve and
its reason, and the margin stays listed as one gcell of a few tracks.
AB2: the order was run with a lent leaf taken only 0.10 ns early, then
the launch's own leaf within twice the reach, then a climb that avoids
delay-cell nets and, first, nets slower than the leaf. The hop check
still finds 4 delay cells on hops at seed 1, so the miss stands for
the release run with its figure. AB3: the run record
``top_hold_cause`` holds the trials of sections 15.2 and 15.4, and
section 15.3 names the build of each row. AB4: the hold-repair cells
by class and mode of the release run are given in its record. AB5: no
seed stopped before its global route in ``r30f``, and ``grt-seeds``
names the stage that stops a seed. AB6: the pending row was removed
with the fold (commit ``ea83765``), and the tools README no longer
names the target (commit ``bf46995``).

The fold is release 3.0's only RTL change. Its reason is E1 of section
2.11, which release 2.1 mended in metal on release 2.0's layout
(section 2.13), and ``rtl/mtd_ring.v`` now carries that change
unchanged.

2.15 Review of the fast-grade plan and RTL change
-------------------------------------------------

The fast grade was read against the requirements, the architecture,
section 12, and findings AD1 to AD5: the locked limits of
``mtd_part_fast`` and ``mtd_top_fast``, their sign-off configurations
and design descriptions, ``constraints/fast/`` against
``constraints/``, the fast branch of ``rtl/mtd_sram.v``, the wrapper
testbench with its bad case and ``tb/run_bench.sh``, specification
section 8, interface section 10, the run record ``fast_budgets``,
``flow/mtd_part_fast/``, ``scripts/check_floorplan.py``, the grade
plumbing of the Makefile, ``flow/``, ``scripts/checks.mk`` and
``tools/``, and the fast lines of ``.ci/run``, up to commit
``2d6a3e6``, which merged physical design section 16 (path budgets,
constraints and the partition floorplan). That section was read with
the trial layouts in ``build/fast``: the partition through its final
stage and the top through its global route, with the halo and seed
trials. The runs below were made on 27 December 2026 between 09:38 and
09:56 UTC in copies of the tree in build folder ``h6`` under
``/var/cache/gunwale-mtd``, on 4 threads (8 for the layout stage), and
nothing was run in the tree's own build folder.

* ``make synth-part synth-top`` at commits ``1008edb`` and
  ``3d3f63f``. Each level's netlist is byte-identical at both commits
  (md5 ``afe6e991`` for the partition, ``b35a7df2`` for the top) and
  equal to the one in ``build/``.
* ``BENCH_GRADE=fast BENCH_RTL=COPY bash tb/run_bench.sh verilator
  part``, and the same with ``top``, with ``select_every_access.v`` as
  the copy's ``mtd_sram.v``: 7 of 7 partition runs and 20 of 20 top
  runs pass (AE1). The partition's ``workload`` run with a counter in
  the wrapper and a print of the lane's operands and magnitudes, once
  with each wrapper, gave the figures of AE1.
* ``scripts/check_xstate.py --test reset`` on the fast design
  descriptions: pass, no bit unknown of 5,790 watched to 34.3 us.
* ``make GRADE=fast equiv-part``: synthesis at 9.803 ns (16,151 cells,
  met by 0.18 ns on its estimate), floorplan and placement (the
  floorplan check passes, 54.9% utilization, 187 pins, 9 chains), and
  the equivalence checker's verdict EQUIVALENT with the 10 macros
  compared at their pins.
* The pins of the trial top DEFs were compared by a short script, and
  the clock nets of the snapshot registers were read from the trial
  top's clock-tree netlist.

No sign-off run, flat timing, scan shift, gate-level simulation,
mutant check or layout stage past placement was run. The findings are
listed below.

.. table:: Review of the fast-grade plan and RTL change

   ==== ======== ========================================================== ========================================================== ==============================
   ID   Severity Failing case                                               Fix                                                        Covered by
   ==== ======== ========================================================== ========================================================== ==============================
   AE1  medium   The select rule of AD2 cannot be seen at the ports. With   Specification section 8.3 says that the schedule hides the The wrapper testbench and
                 the bad wrapper, whose select loads on every access, the   rule at the ports and that the wrapper testbench is its    ``sram_select_bad``, and the
                 partition and top testbenches pass all 7 and 20 runs on    only test. The wrapper testbench joins the fast grade's    review runs with the bad
                 the fast RTL. Each delay-line burst reaches ``u_bank1`` 2, sign-off bench, or a surviving mutant of the select names  wrapper
                 3 and 4 cycles after the slot's first pulse-store read in  it as its test. AD2's cover names the wrapper testbench
                 ``u_bank0`` (462 bursts in ``workload``) and switches the  alone
                 read data, but that read is pulse 0, and the operands it
                 spoils (phases 11 and 12, pulse 0 times the diagonal
                 weight) are used by no filter: 924 operand loads differ
                 and all 4,224 magnitudes are equal. AD2's case (write at
                 phase 7, operands 10 to 12) is one cycle early, and a
                 burst one cycle earlier would spoil pulse 0's Q times w,
                 which every filter uses. The sign-off benches of both fast
                 levels, and their mutants, cannot see the rule
   AE2  medium   The fast top has no committed pin plan. Its pins come from A pin plan of the fast top, written once from the group    The pin comparison of each
                 the base floorplan step's group regions, whose bounds      rules and read by its floorplan step, which stops on       later layout and seed against
                 follow the partition halo and the die. Commit 207b8b2,     another die. Later layouts and seeds of both levels are    the plan
                 which stops the rows 12 um below the partitions instead of compared with their plans, and a pin that moves has its
                 4 um, moves 156 of the 232 top pins, by up to 113.4 um     reason in a run record
                 (``clk`` from 130.20 to 115.08 um), against the trial
                 layouts at 4 um (``build/fast/trial_fill``, each seed
                 alike). That is AC2's fault again, against the
                 architecture, section 12.3. The partition keeps its plan
                 (187 of 187 pins in place in the trial's final DEF), but
                 no check compares a layout's pins with it
   AE3  medium   The fast top's global route is clear at one seed only.     The overflow at seed 3 is removed at its cause, or the     ``make grt-seeds GRADE=fast``
                 Commit 207b8b2 gives 0 tracks of overflow at seed 1, but   three seeds' figures go into the pending list before the
                 the halo trial's run ``s3`` in ``build/fast/trial_halo``,  release run
                 with the same floorplan and pins and before the commit's
                 change of the scan order, stops its global route with 1
                 track of overflow (runs ``s1`` and ``s2`` read 0). Unless
                 the scan order mends it, ``make grt-seeds GRADE=fast``
                 fails as AB1 did on the base. AD3's cover asks for three
                 seeds
   AE4  low      Fast targets reach base files and values. The fast place   Each of these takes the grade's file or value              ``make own-checks GRADE=fast``
                 step stitches with the base ``scan.tcl`` through                                                                      and a search of
                 ``$flow_block_dir`` (the same today, since the fast file                                                              ``flow/*_fast`` for
                 adds only the swap's regions). ``check_floorplan.py``                                                                 ``$flow_block_dir``
                 takes the grade from the DEF for the partition alone, so
                 the fast top is checked against the base limits and setup.
                 ``TOP_SPINE_CROP`` is the base die width (6594.24 um),
                 which cuts the east 345.6 um off the fast top's picture.
                 ``tb/own/xstate_tb.sv`` runs the fast RTL at 11.347 ns
   AE5  low      Physical design section 16.3 says that both macro columns  The derivation names the rounding of rows, the column text Documents against ``runs/``
                 are flush with the core edges, but the core is 0.32 um     gives the 0.32 um at the east core edge, and sections      and the placed DEF
                 wider than two macros and the gap (1694.88 against 1694.56 16.11 and 16.12 name the runs that now exist
                 um), so the east die margin is 10.56 um, not 10.24 um.
                 Step 5 of section 16.7 gives 1,024,377 um2 of rows with
                 the table's floors, where the placed DEF holds 1,027,769
                 um2, because rows are cut in whole rows. Section 16.11
                 says that the top outline comes from no run, and section
                 16.12 that the partition was not routed, while
                 ``build/fast`` holds a top of exactly that die and a
                 partition through its final stage
   AE6  low      The snapshot cap of 3.7 ns leaves 1.2 ns to the leaves'    The top's clock step or flat timing reports the leaf nets  That report on every fast top
                 skew only while each pair stays on one leaf, and nothing   of the two pairs and fails when a pair is split            layout
                 checks that on a fast layout. In the trial top both pairs
                 do share a leaf net (``u_ring.req`` and
                 ``u_ring.snapshot_taken``, and the first stages of
                 ``u_config.u_req_sync`` and ``u_config.u_taken_sync``)
   AE7  low      AD4 is tracked by nothing. The fast limits carry a comment A pending row for the outline goal of each fast level      The pending list and the
                 only, the pending list has no row, and the trial outlines  until the goals join the locked limits                     locked limits at closure
                 are 4,084,930 um2 for the partition and 18,913,701 um2 for
                 the top, 13.2% and 12.1% above the base's, so the grade
                 could reach closure at any size
   AE8  low      CI runs the fast top testbench twice, in sign-off's bench  One of the two runs stays, and the release record gives    CI's time in the next release
                 (371 s with its build) and again in ``make test            CI's time with the fast lines                              record
                 GRADE=fast``, on RTL that differs from the base in
                 ``mtd_sram`` alone, whose select the testbenches cannot
                 see (AE1). AC4 asks a new level to add to CI only what the
                 base does not cover
   ==== ======== ========================================================== ========================================================== ==============================

No fault was found in the other areas. The limits differ from the
base's in the period, the setup uncertainty (3% of 9.803 ns is 0.294
ns, so 0.295 ns), the crossing limit and the outline goal alone. The
fast constraints differ from the base's in the period, uncertainty,
partition port share (0.6 x 9.803 = 5.882 ns, leaving the partition
3.921 ns), crossing and asynchronous limits and the snapshot cap (half
of 9.803 ns is 4.90 ns, less 3.7 ns leaves 1.20 ns against the base's
1.17 ns and a measured bound of 0.611 ns). The partition's sign-off
port budgets equal its SDC's, and the top times the partition pins
through its Liberty views, so the two shares cannot disagree. The
reset recovery into the clutter map loses 0.565 ns rather than 1.5 ns
(run record ``fast_budgets``), since its input delay is a share of the
period. The sample and report paths keep 4.41 and 5.01 ns inside the
top. The kit's slow Liberty gives 7.345 ns from clock to ``A_DOUT``
for the 1024-word macro and 9.065 ns for the 2048-word one at 0.050 ns
slew and 20 fF, 7.712 and 9.518 ns derated, as section 16.1 says,
and every SRAM read of the trial partition keeps at least +0.73 ns at
its final stage (the flow's extraction). The floorplan's heights add
up to the 2373.84 um core, the aspect is 1.40, the gap of 125.60 um
holds 261 tracks on Metal2 and on Metal4 at 0.48 um (378 after the
reserve, against 328 nets at global route), and the gap formula gives
125.44 um for 319 nets. ``read_bank`` has no reset, as in the
specification. The read data of a wrapper is unknown until its first
read in both grades, the four-state reset run of the fast RTL finds
nothing unknown, the placement check finds all 6,261 flops stitched,
the five ``read_bank`` among them, and the equivalence checker proves
the placed fast partition. The fast grade's sign-off benches run at
9.803 ns, as the command lines of a sign-off bench run of
``mtd_top_fast`` show, because sign-off passes the design's period.
The specification's figures at 9.803 ns (report latency 8.75 to 8.82
us, clear sweep 20.1 us, saturating stall 1.306 s) hold, and every
count in the RTL is specified in cycles, so none needs scaling.

Findings AD1 to AD5 now stand as listed below.

.. table:: Findings AD1 to AD5 on the fast grade

   ==== ================================================================== ==================================================
   ID   Now covered by                                                     Still missing
   ==== ================================================================== ==================================================
   AD1  Run record ``fast_budgets`` and physical design section 16.1       Sign-off timing of a fast layout
        (release 3.0 at the fast constraints: only the doppler MAC misses,
        by 0.260 ns), and the trial partition synthesized at 9.803 ns,
        whose final stage reads +0.46 ns worst setup at the flow's
        extraction (reset recovery), with no doppler path among its ten
        worst
   AD2  The select rule in ``mtd_sram``, specification section 8.3, the    A cover in sign-off (AE1)
        wrapper testbench in ``make test`` and its bad case in
        ``own-checks-bad``
   AD3  Physical design section 16.5's gap count (319 nets planned, 328 at The top's global route at three seeds (AE3)
        global route, 378 tracks after the reserve) and zero overflow at
        placement seeds 1 to 3 of the trial partition
   AD4  The limits' comment                                                The goals themselves, or a pending row (AE7)
   AD5  The 3.7 ns cap in ``constraints/fast/mtd_top.ports.sdc``, its      Flat timing of the fast grade, and a check of the
        derivation in physical design section 16.2, and one leaf for each  leaves on later layouts (AE6)
        pair in the trial top
   ==== ================================================================== ==================================================

The findings were met as listed below before and during the first
full pass (run record ``fast_first_pass``).

.. table:: Responses to AE1 to AE8

   ==== ========================================================================================
   ID   Response
   ==== ========================================================================================
   AE1  The fault ``sram_select_every_access`` of ``mtd_part_fast`` plants the select that
        follows every access, and the wrapper test must catch it in sign-off's fault check
        (caught in the first pass). Three more faults cover the wrapper's mutant survivors
        of the pass: ``sram_read_bit_stuck`` (the top's, behind the bank multiplexer) and
        ``sram_bank0_always`` and ``sram_bank1_always`` (the partition's, a bank enabled on
        every access). The locked benches stay blind to them, as the pending row of the
        top's mutants says.
   AE2  The fast top places its 229 signal pins from a committed plan
        (``flow/mtd_top_fast/pins.tcl``), and its floorplan step fails on a missing or unknown
        pin or on another die or spine top. The first pass placed 0 pins away from the plan.
   AE3  With the plan, the rows 12 um below the partitions and the scan order's search of the
        whole order, ``make grt-seeds GRADE=fast`` routed seeds 1, 2 and 3 without overflow
        (fullest 82, 84 and 83%).
   AE4  The picture crop follows the grade's die. The fast partition's placement step still
        stitches with the base's scan step, which it does not override, and the four-state
        bench still runs at 11.347 ns, which a zero-delay run does not feel.
   AE5  Physical design sections 16.3, 16.5, 16.11 and 16.12 were corrected against the built
        layouts.
   AE6  Still open, listed in physical design section 16.14.
   AE7  The pending row ``outline_fast`` holds the outlines derived at the freeze.
   AE8  CI runs the fast top bench once, in sign-off's bench check, and no longer runs
        ``make test`` a second time on the fast grade.
   ==== ========================================================================================
