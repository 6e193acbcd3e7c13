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
   C1   medium   The partition's port description still said that every   Interface section 6.3 gives ``lost`` at bit 46                Partition ``markers_lost``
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
   C6   low      The specification cited a design review section that     The citation names sections 2.6 and 2.7                       \-
                 did not exist
   ==== ======== ========================================================= ============================================================= ==============================
