# ============================================================
# eco.mk : release 2.1 change on the release 2.0 top
# ============================================================

# The change is made on the frozen release: rtl/, tb/ and model/ stay as
# they are, and each patch applies to a copy under the build folder.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v tb/*.sh model/*.py tests/cases/top_*.hex)) design.json

# top cases that the patched model writes again
ECO_TOP_CASES := top_reset_ring top_ring_deferred


.PHONY: eco-sources eco-bench

eco-sources: $(ECO_SRC)/done

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py,eco sources $(ECO_TOP_CASES))

# The patched model writes its cases into the copy's own tests/cases,
# which the patched bench reads.
$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/cases/top_*.hex $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	$(if $(ECO_TOP_CASES),python3 $(ECO_SRC)/model/make_cases.py $(ECO_TOP_CASES))
	python3 scripts/eco_design.py design.json $(ECO_SRC) --out $(ECO_DESIGN)
	touch $@

# The patched top bench, for work on the change. It runs from the
# project's root, as sign-off runs it, on the copy's RTL, bench and cases.
eco-bench: $(ECO_SRC)/done
	BENCH_ROOT=$(CURDIR) BENCH_TB=$(ECO_SRC)/tb BENCH_RTL=$(ECO_SRC)/rtl BENCH_WORK=$(BUILD)/eco/bench \
	    BENCH_PLUSARGS=+cases=$(ECO_SRC)/tests/cases bash $(ECO_SRC)/tb/run_bench.sh $(BENCH_SIMULATOR) top $(ECO_RUNS)

# ------------------------------------------------------------
# Equivalence reference
# ------------------------------------------------------------

# The patched RTL is synthesized afresh, as sign-off's reference for
# the changed top.
ECO_SYNTH := $(BUILD)/eco/synth
ECO_RTL    = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/done

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/done FORCE
	$(call stamp,$@,$(ECO_RTL) $(SYNTH_INPUTS),mtd_top $(ECO_RTL) $(SYNTH_VERSION) $(THREADS))

$(ECO_SYNTH)/done: $(ECO_SYNTH)/inputs.sha256
	$(call synthesize,mtd_top,$(ECO_RTL))

# ------------------------------------------------------------
# Change on the routed top
# ------------------------------------------------------------

ECO_LAYOUT := $(BUILD)/mtd_top_eco/layout
ECO_FINAL  := $(BUILD)/mtd_top_eco/final
ECO_MODES  := func standby shift capture
ECO_RUN     = $(TOP_LATE) FLOW_CLOCKS_BUILT=1 FLOW_FINAL=$(ECO_FINAL) \
              FLOW_SCAN_REPORT=$(TOP_LAYOUT)/scan_chains.rpt FLOW_LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.PHONY: eco-plan eco-layout

# $(call eco_timing,FROM,TAG,SPEF_PREFIX,PLAN) times every mode at both
# corners, one run each, two threads a run, and prints the table.
define eco_timing
for mode in $(ECO_MODES); do for corner in slow fast; do \
    env FLOW_BLOCK=mtd_top FLOW_OUT=$(ECO_LAYOUT) FLOW_STAGE=none FLOW_FROM=$(1) FLOW_STEPS="setup ring_timing" \
        FLOW_THREADS=2 FLOW_SDC=constraints/mtd_top.$$mode.sdc FLOW_CORNER=$$corner FLOW_VIEWS=$(PART_VIEWS) \
        FLOW_CLOCKS_BUILT=1 FLOW_MODE=$$mode FLOW_RC_TAG=$(2) FLOW_SPEF=$(3)_$$corner.spef FLOW_ECO_PLAN=$(4) \
        $(let THREADS,2,$(call layout_run,flow/run.tcl)) > $(ECO_LAYOUT)/$(2)_$${mode}_$$corner.log 2>&1 & \
done; done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
head -q -n 2 $(foreach mode,$(ECO_MODES),$(foreach corner,slow fast,$(ECO_LAYOUT)/$(2)_$(mode)_$(corner).rpt)) \
    | tee $(ECO_LAYOUT)/$(2)_slack.rpt; \
if [ $$failed -ne 0 ]; then grep -h FLOW-FAIL $(ECO_LAYOUT)/$(2)_*.log; exit 1; fi
endef

# The stamp stands beside the stage's folder, which the plan empties.
$(ECO_LAYOUT).sha256: $(TOP_LAYOUT)/6_final.odb FORCE
	$(call stamp,$@,$(TOP_FINAL)/mtd_top.odb $(TOP_LAYOUT)/scan_chains.rpt $(LAYOUT_HOOKS) $(call stage_files,mtd_top,setup ring_eco ring_extract ring_timing) $(foreach mode,$(ECO_MODES),constraints/mtd_top.$(mode).sdc),7_ring $(ECO_RUN) $(LAYOUT_THREADS))

# The plan: the edit alone, timed on the start's extraction with the new
# wires estimated, before anything is routed.
$(ECO_LAYOUT)/plan.done: $(ECO_LAYOUT).sha256
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)
	cp $(TOP_FINAL)/mtd_top.odb $(ECO_LAYOUT)/6_start.odb
	$(call layout_stage,mtd_top,$(ECO_LAYOUT),none,6_start,setup ring_extract,start_extract,\
	    $(ECO_RUN) FLOW_RC_TAG=start)
	$(call layout_stage,mtd_top,$(ECO_LAYOUT),none,6_start,setup ring_eco,7_ring_plan,$(ECO_RUN) FLOW_ECO_PLAN=1)
	$(call eco_timing,7_ring_plan,plan,$(ECO_LAYOUT)/start,1)
	touch $@

# The change itself, then its timing as sign-off extracts it.
$(ECO_LAYOUT)/7_ring.odb: $(ECO_LAYOUT)/plan.done
	$(call layout_stage,mtd_top,$(ECO_LAYOUT),none,6_start,setup ring_eco,7_ring,$(ECO_RUN)) \
	    || { grep -h FLOW-FAIL $(ECO_LAYOUT)/7_ring.log; exit 1; }
	grep -h "FLOW-ECO\|FLOW-CHECK" $(ECO_LAYOUT)/7_ring.log | tail -n 12
	$(call layout_stage,mtd_top,$(ECO_LAYOUT),none,7_ring,setup ring_extract,final_extract,\
	    $(ECO_RUN) FLOW_RC_TAG=final)
	$(call eco_timing,7_ring,final,$(ECO_LAYOUT)/final,0)
	$(call layout_picture,$(TOP_LEFS),$(ECO_FINAL)/mtd_top.def,$(ECO_LAYOUT)/7_ring.png)

$(ECO_FINAL)/mtd_top.gds: $(ECO_LAYOUT)/7_ring.odb $(PART_FINAL)/mtd_part.gds flow/gds.py
	$(call stream_gds,$(ECO_FINAL)/mtd_top.def,$(TOP_LEFS),$(TOP_GDS_CELLS),mtd_top,$@)

eco-plan: $(ECO_LAYOUT)/plan.done
eco-layout: $(ECO_FINAL)/mtd_top.gds

# ------------------------------------------------------------
# Hand-off views of the changed top
# ------------------------------------------------------------

ECO_VIEWS     := $(BUILD)/mtd_top_eco/views
ECO_SIGNOFF   := $(BUILD)/signoff/mtd_top_eco-peak
ECO_CHECKS    := $(BUILD)/checks/eco
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/mtd_top_$(corner).lib)
ECO_HANDOFF   := $(ECO_VIEWS)/abstract.done $(ECO_VIEWS)/mtd_top.gds $(ECO_VIEWS)/mtd_top.v \
                 $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/mtd_top_$(corner).spef) \
                 $(addprefix $(ECO_VIEWS)/constraints/,$(notdir $(TOP_VIEW_SDC)))

.PHONY: eco-views eco-lef-compare eco-own-checks

eco-views: $(ECO_HANDOFF) eco-lef-compare
	python3 scripts/check_clamps.py --netlist $(ECO_VIEWS)/mtd_top.v --part-ports $(PART_VIEWS)/mtd_part.v \
	    --upf upf/mtd_top.upf --list $(ECO_VIEWS)/mtd_top.clamps.tsv

$(ECO_VIEWS)/mtd_top.gds: $(ECO_FINAL)/mtd_top.gds
	$(call view_copy,$<,$@)

$(ECO_VIEWS)/mtd_top.v: $(ECO_LAYOUT)/7_ring.odb
	$(call view_copy,$(ECO_FINAL)/mtd_top.v,$@)

$(ECO_VIEWS)/mtd_top_%.spef: $(ECO_SIGNOFF)/report.json $(ECO_LAYOUT)/7_ring.odb
	$(call signoff_spef,$(ECO_SIGNOFF),$(ECO_FINAL)/mtd_top.def,$*,$@)

$(ECO_VIEWS)/constraints/%.sdc: constraints/%.sdc
	$(call sdc_copy,$<,$@)

# Each corner's timing view in a run of its own, as for the base top.
$(ECO_VIEWS)/abstract.done: $(ECO_LAYOUT)/7_ring.odb flow/mtd_top/abstract.tcl $(TOP_NO_DRIVERS)/done \
                            $(PART_VIEWS)/done
	for corner in $(VIEW_CORNERS); do \
	    $(call layout_stage,mtd_top,$(ECO_LAYOUT),none,7_ring,setup abstract,abstract_$$corner,\
	        FLOW_SDC=$(TOP_NO_DRIVERS)/mtd_top.func.sdc FLOW_CORNER=$$corner FLOW_CLOCKS_BUILT=1 \
	        FLOW_VIEWS=$(PART_VIEWS) FLOW_ABSTRACT_DIR=$(ECO_VIEWS)); \
	done
	touch $@

# The change keeps the outline, pins and upper metals, so its LEF must
# equal release 2.0's; the Liberty views are compared by their arcs in
# the run record.
eco-lef-compare: $(ECO_VIEWS)/abstract.done $(TOP_VIEWS)/abstract.done
	diff $(TOP_VIEWS)/mtd_top.lef $(ECO_VIEWS)/mtd_top.lef > $(ECO_VIEWS)/lef.diff \
	    && echo "PASS eco_lef: the changed top's LEF equals release 2.0's" \
	    || { echo "FAIL eco_lef: the LEFs differ, see $(ECO_VIEWS)/lef.diff"; exit 1; }

# ------------------------------------------------------------
# Sign-off of the changed top and its own checks
# ------------------------------------------------------------

# The base's own checks run again on the changed top's netlist, layout
# and sign-off runs; the RTL's four-state runs read the patched copy.
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) \
    SCAN_TOP_NETLIST=$(ECO_FINAL)/mtd_top.v SCAN_TOP_REPORT=$(ECO_LAYOUT)/scan_chains.rpt \
    HOPS_TOP_DEF=$(ECO_FINAL)/mtd_top.def HOPS_TOP_USED_SPARES=$(ECO_LAYOUT)/7_ring_spares.rpt \
    XSTATE_NETLIST=$(ECO_FINAL)/mtd_top.v \
    CLAMP_NETLIST=$(ECO_FINAL)/mtd_top.v TM2_DEF=$(ECO_FINAL)/mtd_top.def \
    POWER_TOP_FULL=$(ECO_SIGNOFF)/power/instances.tsv \
    POWER_TOP_IDLE=$(BUILD)/signoff/mtd_top_eco-idle/power/instances.tsv \
    FLAT_TOP_NETLIST=$(ECO_FINAL)/mtd_top.v FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics

# Each part is a target of its own, so that make -k runs every one past
# a miss of another.
.PHONY: eco-own-checks-netlist eco-xstate-rtl eco-check-views eco-ir-maps

eco-own-checks: eco-own-checks-netlist eco-xstate-rtl eco-check-views eco-ir-maps

eco-own-checks-netlist: $(ECO_SRC)/done
	$(MAKE) check-scan-top check-scan-hops-top check-xstate-netlist check-clamps check-tm2 flat-timing \
	    check-idle-power $(ECO_CHECK_VARS)

eco-xstate-rtl: $(ECO_SRC)/done
	python3 scripts/check_xstate.py --test reset --design $(ECO_DESIGN) --work $(ECO_CHECKS)/xstate_rtl --threads $(THREADS)
	python3 scripts/check_xstate.py --test standby --design $(ECO_DESIGN) --work $(ECO_CHECKS)/xstate_rtl --threads $(THREADS)

eco-check-views:
	python3 scripts/check_views.py --lef $(ECO_VIEWS)/mtd_top.lef $(addprefix --liberty ,$(ECO_VIEW_LIBS)) \
	    --plan doc/interface.rst --taps doc/integration.rst --signoff signoff/mtd_top_eco.toml \
	    --report $(ECO_CHECKS)/check_views.txt

eco-ir-maps:
	$(or $(PYTHON_EXE),python3) scripts/ir_maps.py --run mtd_top=$(ECO_SIGNOFF) --run mtd_part=$(PART_SIGNOFF) \
	    --rail VDD_MTD=VDD --out $(ECO_CHECKS)/ir_maps
