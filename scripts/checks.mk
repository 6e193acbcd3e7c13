# ============================================================
# checks.mk : own checks that the sign-off does not make
# ============================================================

CHECKS := $(BUILD)/checks

# inputs, each one a path that may point at a later netlist or layout
SCAN_PART_NETLIST ?= $(BUILD)/mtd_part/final/mtd_part.v
SCAN_PART_REPORT  ?= $(BUILD)/mtd_part/layout/scan_chains.rpt
SCAN_TOP_NETLIST  ?= $(BUILD)/mtd_top/final/mtd_top.v
SCAN_TOP_REPORT   ?= $(BUILD)/mtd_top/layout/scan_chains.rpt
HOPS_PART_DEF     ?= $(BUILD)/mtd_part/final/mtd_part.def
HOPS_TOP_DEF      ?= $(BUILD)/mtd_top/final/mtd_top.def
HOPS_TOP_USED_SPARES ?=
XSTATE_NETLIST    ?= $(BUILD)/mtd_top/final/mtd_top.v
CLAMP_NETLIST     ?= $(BUILD)/mtd_top/final/mtd_top.v
CLAMP_PART_PORTS  ?= $(BUILD)/mtd_part/synth/mtd_part.v
TM2_DEF           ?= $(BUILD)/mtd_top/final/mtd_top.def
TM2_LEFS          ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(BUILD)/mtd_part/views/mtd_part.lef
POWER_TOP_FULL    ?= $(SIGNOFF_RUNS)/$(TOP_NAME)-peak/power/instances.tsv
POWER_TOP_IDLE    ?= $(SIGNOFF_RUNS)/$(TOP_NAME)-idle/power/instances.tsv
POWER_PART        ?= $(SIGNOFF_RUNS)/$(PART_NAME)/power/instances.tsv
FLAT_TOP_NETLIST  ?= $(BUILD)/mtd_top/final/mtd_top.v
FLAT_PART_NETLIST ?= $(BUILD)/mtd_part/final/mtd_part.v
FLAT_TOP_SPEF     ?= $(SIGNOFF_RUNS)/$(TOP_NAME)-peak/parasitics
FLAT_PART_SPEF    ?= $(SIGNOFF_RUNS)/$(PART_NAME)/parasitics

.PHONY: own-checks own-checks-bad \
        check-scan-part check-scan-top check-scan-bad \
        check-scan-hops-part check-scan-hops-top check-scan-hops-bad \
        check-xstate-reset check-xstate-standby check-xstate-netlist \
        check-xstate-reset-bad check-xstate-standby-bad \
        check-clamps check-clamps-bad check-tm2 check-tm2-bad \
        check-idle-power check-idle-power-bad flat-timing flat-timing-bad check-bench-bad

# check-idle-power stays out until the sign-off power runs exist.
own-checks: check-scan-part check-scan-top check-scan-hops-part check-scan-hops-top \
            check-xstate-reset check-xstate-standby \
            check-xstate-netlist check-clamps check-tm2 flat-timing

own-checks-bad: check-scan-bad check-scan-hops-bad check-xstate-reset-bad check-xstate-standby-bad \
                check-clamps-bad check-tm2-bad check-idle-power-bad flat-timing-bad \
                check-bench-bad compare-views-bad

# A bad input passes only when its check ran and found the fault (exit 1);
# exit 0 is a missed fault and exit 2 a check that could not run.
# $(call expect_fault,NAME,COMMAND)
expect_fault = status=0; $(2) || status=$$?; \
    if [[ $$status -ne 1 ]]; then echo "FAIL $(1): bad input not caught (exit $$status)"; exit 1; fi; \
    echo "PASS $(1): bad input caught"

# Options that only a grade other than the base passes, such as its
# SRAM, constraints and sign-off runs, so that the base's commands keep
# the scripts' defaults.
# $(call grade_options,OPTIONS)
grade_options = $(if $(GRADE_SUFFIX),$(1))

# ------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------

SCAN_GRADE := $(call grade_options,--sram $(SRAM_MACRO))

check-scan-part:
	python3 scripts/check_scan_shift.py --level part --netlist $(SCAN_PART_NETLIST) \
	    --report $(SCAN_PART_REPORT) --work $(CHECKS)/scan_part --threads $(THREADS) $(SCAN_GRADE)

check-scan-top:
	python3 scripts/check_scan_shift.py --level top --netlist $(SCAN_TOP_NETLIST) \
	    --report $(SCAN_TOP_REPORT) --part-netlist $(SCAN_PART_NETLIST) --part-report $(SCAN_PART_REPORT) \
	    --work $(CHECKS)/scan_top --threads $(THREADS) $(SCAN_GRADE)

check-scan-bad:
	python3 scripts/mutate_netlist.py --netlist $(SCAN_PART_NETLIST) \
	    --edits tests/cases/scan_shift/broken_link.edit --output $(CHECKS)/scan_bad/mtd_part.v
	$(call expect_fault,scan_shift,python3 scripts/check_scan_shift.py --level part --netlist $(CHECKS)/scan_bad/mtd_part.v \
	    --report $(SCAN_PART_REPORT) --work $(CHECKS)/scan_bad --threads $(THREADS) $(SCAN_GRADE))

# ------------------------------------------------------------
# Scan hops
# ------------------------------------------------------------

# Hop wire, lockup latches and the cells on every hop of the final
# layouts; no delay cell on a hop, chains within 5%, and at the top at
# most 130,000 um of hop wire.
HOPS_CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

check-scan-hops-part:
	python3 scripts/scan_hops.py --def $(HOPS_PART_DEF) --lef $(HOPS_CELL_LEF) \
	    --lef $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef --report $(CHECKS)/scan_hops/mtd_part.tsv

# A changed top names the spares that it took into use, whose flops
# must be on the chains.
check-scan-hops-top:
	python3 scripts/scan_hops.py --def $(HOPS_TOP_DEF) --lef $(HOPS_CELL_LEF) \
	    --lef $(PART_VIEWS)/mtd_part.lef --max-hop-wire 130000 --report $(CHECKS)/scan_hops/mtd_top.tsv \
	    $(if $(HOPS_TOP_USED_SPARES),--used-spares $(HOPS_TOP_USED_SPARES))

# The used-spare layout passes with its spare listed, and fails with the
# list naming the other spare, which is on no chain.
check-scan-hops-bad:
	$(call expect_fault,scan_hops,python3 scripts/scan_hops.py --def tests/cases/scan_hops/delay_on_hop.def \
	    --lef $(HOPS_CELL_LEF) --max-hop-wire 100)
	python3 scripts/scan_hops.py --def tests/cases/scan_hops/used_spare.def --lef $(HOPS_CELL_LEF) \
	    --used-spares tests/cases/scan_hops/used_spares_good.rpt
	$(call expect_fault,scan_hops_used_spare,python3 scripts/scan_hops.py --def tests/cases/scan_hops/used_spare.def \
	    --lef $(HOPS_CELL_LEF) --used-spares tests/cases/scan_hops/used_spares_bad.rpt)

# ------------------------------------------------------------
# Four-state reset and standby
# ------------------------------------------------------------

# The RTL runs take the grade's defines from its design description.
XSTATE_GRADE := $(call grade_options,--design $(TOP_DESIGN) --partition $(PART_DESIGN))

check-xstate-reset:
	python3 scripts/check_xstate.py --test reset --work $(CHECKS)/xstate_rtl --threads $(THREADS) $(XSTATE_GRADE)

check-xstate-standby:
	python3 scripts/check_xstate.py --test standby --work $(CHECKS)/xstate_rtl --threads $(THREADS) $(XSTATE_GRADE)

check-xstate-netlist:
	python3 scripts/check_xstate.py --test reset --netlist $(XSTATE_NETLIST) \
	    --work $(CHECKS)/xstate_netlist --threads $(THREADS)
	python3 scripts/check_xstate.py --test standby --netlist $(XSTATE_NETLIST) \
	    --work $(CHECKS)/xstate_netlist --threads $(THREADS)

check-xstate-reset-bad:
	$(call expect_fault,xstate_reset,python3 scripts/check_xstate.py --test reset \
	    --patch tests/cases/xstate_reset/unreset_count.patch --work $(CHECKS)/xstate_reset_bad --threads $(THREADS) \
	    $(XSTATE_GRADE))

check-xstate-standby-bad:
	$(call expect_fault,xstate_standby,python3 scripts/check_xstate.py --test standby \
	    --patch tests/cases/xstate_standby/no_async_clamp.patch --work $(CHECKS)/xstate_standby_bad --threads $(THREADS) \
	    $(XSTATE_GRADE))

# ------------------------------------------------------------
# Clamps
# ------------------------------------------------------------

check-clamps:
	python3 scripts/check_clamps.py --netlist $(CLAMP_NETLIST) --part-ports $(CLAMP_PART_PORTS) \
	    --upf upf/mtd_top.upf --list $(CHECKS)/clamps/clamp_list.tsv

check-clamps-bad:
	python3 scripts/mutate_netlist.py --netlist $(CLAMP_NETLIST) \
	    --edits tests/cases/clamps/removed_clamp.edit --output $(CHECKS)/clamps_bad/mtd_top.v
	$(call expect_fault,clamps,python3 scripts/check_clamps.py --netlist $(CHECKS)/clamps_bad/mtd_top.v \
	    --part-ports $(CLAMP_PART_PORTS) --upf upf/mtd_top.upf --list $(CHECKS)/clamps_bad/clamp_list.tsv)

# ------------------------------------------------------------
# TopMetal2 spacing
# ------------------------------------------------------------

check-tm2:
	python3 scripts/check_tm2_spacing.py --def $(TM2_DEF) $(addprefix --lef ,$(TM2_LEFS)) \
	    --markers $(CHECKS)/tm2/markers.txt

check-tm2-bad:
	$(call expect_fault,tm2_spacing,python3 scripts/check_tm2_spacing.py --def tests/cases/tm2_spacing/planted_strap.def \
	    --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef --markers $(CHECKS)/tm2_bad/markers.txt)

# ------------------------------------------------------------
# Idle power
# ------------------------------------------------------------

check-idle-power:
	python3 scripts/check_idle_power.py --top-full $(POWER_TOP_FULL) --top-idle $(POWER_TOP_IDLE) \
	    --part $(POWER_PART)

check-idle-power-bad:
	$(call expect_fault,idle_power,python3 scripts/check_idle_power.py \
	    --top-full tests/cases/idle_power/top_full.tsv --top-idle tests/cases/idle_power/top_idle.tsv \
	    --part tests/cases/idle_power/part.tsv)

# ------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------

FLAT_GRADE := $(call grade_options,--sdc-dir $(CONSTRAINTS) --sram $(SRAM_MACRO))

flat-timing:
	python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
	    --top-spef $(FLAT_TOP_SPEF) --part-spef $(FLAT_PART_SPEF) --lib-dir $(PLATFORM_DIR)/lib \
	    --work $(CHECKS)/flat_timing --threads $(THREADS) $(FLAT_GRADE)

# The bad case times the base's func mode with a setup uncertainty of
# a whole base period, which fails at every grade.
flat-timing-bad:
	$(call expect_fault,flat_timing,python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) \
	    --part-netlist $(FLAT_PART_NETLIST) --top-spef $(FLAT_TOP_SPEF) --part-spef $(FLAT_PART_SPEF) \
	    --modes func --corners slow --sdc func=tests/cases/flat_timing/no_setup_margin.sdc --lib-dir $(PLATFORM_DIR)/lib \
	    --work $(CHECKS)/flat_timing/bad --threads $(THREADS) $(FLAT_GRADE))
	$(call expect_fault,flat_timing_annotation,python3 scripts/flat_timing.py \
	    --annotation tests/cases/flat_timing/annotation_bad.rpt)

# ------------------------------------------------------------
# Bench checks on bad inputs
# ------------------------------------------------------------

# Each bad case must fail its run: a wrong lost flag at both levels, a
# gated clock that moves in a blanked CPI, and a fast SRAM wrapper whose
# bank select follows every access.
check-bench-bad:
	$(call expect_fault,bench_lost_top,bash tb/run_bench.sh verilator top markers_lost_bad)
	$(call expect_fault,bench_quiet,bash tb/run_bench.sh verilator top quiet_bad)
	$(call expect_fault,bench_lost_part,bash tb/run_bench.sh verilator part markers_lost_bad)
	$(call expect_fault,bench_sram_select,bash tb/run_bench.sh verilator sram sram_select_bad)

# ------------------------------------------------------------
# Cell reports
# ------------------------------------------------------------

# Cell classes, growth and utilization of both levels, the top's delay
# and hold cells by the stage that added them and the pins that they
# serve, and each instance added or removed after synthesis by stage
# and reason. The scripts stop on an input that they cannot read, and
# cell_origin.py also on an instance that it cannot account for.
.PHONY: cell-report cell-report-bad

ORIGIN_SRAM_LEF  ?= $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
ORIGIN_SRAM_LIBS ?= $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib $(SRAM_LIB_SLOW)
ORIGIN_VIEWS      = --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_REPORT_LOGS  = $(CHECKS)/cell_report
CELL_REPORT_STEPS = classes_part classes_top delay_cells origin_part origin_top

CLASSES_PART_GRADE = $(call grade_options,--signoff $(SIGNOFF_RUNS)/$(PART_NAME)/report.json)
CLASSES_TOP_GRADE  = $(call grade_options,--signoff $(SIGNOFF_RUNS)/$(TOP_NAME)-peak/report.json \
                     --part-signoff $(SIGNOFF_RUNS)/$(PART_NAME)/report.json)

# $(call cell_step,NAME,COMMAND) runs one step into its own log and
# notes a failure, so that the steps after it still run.
cell_step = echo "== $(1)"; $(2) 2>&1 | tee $(CELL_REPORT_LOGS)/$(1).log || failed+=($(1));

# Every step runs even when one before it fails, and the target fails at
# the end when any of them did. The closing summary repeats the result
# lines of each log, which hold the chip's placed count without spares
# and the hold-repair counts.
cell-report:
	@mkdir -p $(CELL_REPORT_LOGS)
	@set -o pipefail; failed=(); \
	$(call cell_step,classes_part,python3 scripts/cell_classes.py --block mtd_part $(BUILD) $(CLASSES_PART_GRADE)) \
	$(call cell_step,classes_top,python3 scripts/cell_classes.py --block mtd_top $(BUILD) $(CLASSES_TOP_GRADE)) \
	$(call cell_step,delay_cells,python3 scripts/delay_cells.py --netlist $(BUILD)/mtd_top/final/mtd_top.v \
	    --layout $(BUILD)/mtd_top/layout --part-lef $(BUILD)/mtd_part/views/mtd_part.lef \
	    --csv $(CHECKS)/delay_cells.csv) \
	$(call cell_step,origin_part,python3 scripts/cell_origin.py --block mtd_part --build $(BUILD) $(ORIGIN_VIEWS) \
	    --macro-lef $(ORIGIN_SRAM_LEF) $(addprefix --sram-liberty ,$(ORIGIN_SRAM_LIBS)) \
	    --signoff $(SIGNOFF_RUNS)/$(PART_NAME)/report.json --csv-dir $(CHECKS)/cell_origin) \
	$(call cell_step,origin_top,python3 scripts/cell_origin.py --block mtd_top --build $(BUILD) $(ORIGIN_VIEWS) \
	    --macro-lef $(BUILD)/mtd_part/views/mtd_part.lef --signoff $(SIGNOFF_RUNS)/$(TOP_NAME)-peak/report.json \
	    --csv-dir $(CHECKS)/cell_origin) \
	echo; echo "== summary"; \
	for step in $(CELL_REPORT_STEPS); do \
	    grep -E '^(PASS|FAIL) |^hold-repair cells |^  added for hold ' $(CELL_REPORT_LOGS)/$$step.log \
	        || echo "FAIL $$step: no result line in $(CELL_REPORT_LOGS)/$$step.log"; \
	done; \
	if (( $${#failed[@]} )); then echo "FAIL cell-report: $${failed[*]}"; exit 1; fi; \
	echo "PASS cell-report: every step passed"

cell-report-bad:
	! python3 scripts/cell_classes.py --block mtd_part $(BUILD) $(CLASSES_PART_GRADE) --final-def tests/cases/cell_classes_bad.def
	! python3 scripts/delay_cells.py --netlist tests/cases/delay_cells_bad.v --layout $(BUILD)/mtd_top/layout \
	    --part-lef $(BUILD)/mtd_part/views/mtd_part.lef
	$(call expect_fault,cell_origin,python3 scripts/cell_origin.py --block mtd_part --module cell_origin_bad \
	    --synth tests/cases/cell_origin_bad/synth.v --layout tests/cases/cell_origin_bad --stages 3_place$(comma)4_cts \
	    --final-netlist tests/cases/cell_origin_bad/4_cts.v $(ORIGIN_VIEWS) --macro-lef $(ORIGIN_SRAM_LEF))

# ------------------------------------------------------------
# Hold estimates
# ------------------------------------------------------------

# Hold slack of every endpoint of the final layouts at the fast corner,
# on each stage's parasitics, and the margin that each hold repair
# needs. The bad case is a run whose extraction list lost its worst
# endpoint.
.PHONY: hold-estimate hold-estimate-bad

HOLD_GRADE := $(call grade_options,--sdc-dir $(CONSTRAINTS) --grade $(GRADE_SUFFIX) \
              --signoff-part $(SIGNOFF_RUNS)/$(PART_NAME) --signoff-top $(SIGNOFF_RUNS)/$(TOP_NAME)-peak)

hold-estimate:
	python3 scripts/hold_estimate.py --build $(BUILD) --tool "$(LAYOUT_TOOL)" --threads $(THREADS) \
	    --work $(CHECKS)/hold_estimate $(HOLD_GRADE)

hold-estimate-bad:
	$(call expect_fault,hold_estimate,python3 scripts/hold_estimate.py --reports tests/cases/hold_estimate_bad \
	    --runs part:func --work $(CHECKS)/hold_estimate_bad)
