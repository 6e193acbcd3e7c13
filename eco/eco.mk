# ============================================================
# eco.mk : patched sources of the sticky-error change
# ============================================================

# The change is made on the frozen release: rtl/, tb/ and model/ stay as
# they are, and each patch applies to a copy under the build folder.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v tb/*.sh model/*.py tests/cases/top_*.hex)) design.json

.PHONY: eco-sources eco-bench

eco-sources: $(ECO_SRC)/done

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py,eco sources)

# The patched model writes the top's cases into the copy's own
# tests/cases, which the patched bench reads.
$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/cases/top_*.hex $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	python3 $(ECO_SRC)/model/make_cases.py $(ECO_TOP_CASES)
	python3 scripts/eco_design.py design.json $(ECO_SRC) --out $(ECO_DESIGN)
	touch $@

# The patched top bench on Verilator, for work on the change. It runs
# from the project's root, as sign-off runs it, on the copy's RTL, bench
# and cases.
eco-bench: $(ECO_SRC)/done
	BENCH_ROOT=$(CURDIR) BENCH_TB=$(ECO_SRC)/tb BENCH_RTL=$(ECO_SRC)/rtl BENCH_WORK=$(BUILD)/eco/bench \
	    BENCH_PLUSARGS=+cases=$(ECO_SRC)/tests/cases bash $(ECO_SRC)/tb/run_bench.sh verilator top

# ------------------------------------------------------------
# Equivalence reference
# ------------------------------------------------------------

# The patched RTL is synthesized afresh, as sign-off's reference for
# the changed top.
ECO_SYNTH := $(BUILD)/eco/synth
ECO_RTL    = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/done FORCE
	$(call stamp,$@,$(ECO_RTL) $(SYNTH_INPUTS),mtd_top $(ECO_RTL) $(SYNTH_VERSION) $(THREADS))

$(ECO_SYNTH)/done: $(ECO_SYNTH)/inputs.sha256
	$(call synthesize,mtd_top,$(ECO_RTL))

# ------------------------------------------------------------
# Change on the routed top
# ------------------------------------------------------------

ECO_LAYOUT := $(BUILD)/mtd_top_eco/layout
ECO_FINAL  := $(BUILD)/mtd_top_eco/final
ECO_VIEWS  := $(BUILD)/mtd_top_eco/views
ECO_CHECKS := $(BUILD)/checks/eco

.PHONY: eco-layout eco-views eco-signoff eco-own-checks eco-picture

eco-layout: $(ECO_FINAL)/mtd_top.gds

# The stage starts from a copy of release 1.2's routed database and
# hashes that database with its own scripts.
$(ECO_LAYOUT)/inputs.sha256: $(TOP_LAYOUT)/6_final.odb FORCE
	$(call stamp,$@,$(TOP_LAYOUT)/6_final.odb $(call stage_files,mtd_top,setup sticky_eco rc_timing),7_sticky $(TOP_LATE) $(LAYOUT_THREADS))

# Timing as sign-off extracts it, before and after the change, each in a
# run of its own so that no extraction touches the database that the
# change starts from or writes.
$(ECO_LAYOUT)/7_sticky.odb: $(ECO_LAYOUT)/inputs.sha256
	rm -f $(ECO_LAYOUT)/*.odb
	cp $(TOP_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_start.odb
	$(call layout_stage,mtd_top,$(ECO_LAYOUT),none,6_start,setup rc_timing,7_before,\
	    $(TOP_LATE) FLOW_CLOCKS_BUILT=1 FLOW_RC_TAG=7_before)
	$(call layout_stage,mtd_top,$(ECO_LAYOUT),none,6_start,setup sticky_eco,7_sticky,\
	    $(TOP_LATE) FLOW_CLOCKS_BUILT=1 FLOW_FINAL=$(ECO_FINAL))
	$(call layout_stage,mtd_top,$(ECO_LAYOUT),none,7_sticky,setup rc_timing,7_after,\
	    $(TOP_LATE) FLOW_CLOCKS_BUILT=1 FLOW_RC_TAG=7_after)
	rm -f $(ECO_LAYOUT)/6_start.odb
	$(call layout_picture,$(TOP_LEFS),$(ECO_FINAL)/mtd_top.def,$(ECO_LAYOUT)/7_sticky.png)

$(ECO_FINAL)/mtd_top.gds: $(ECO_LAYOUT)/7_sticky.odb $(PART_FINAL)/mtd_part.gds flow/gds.py
	$(call stream_gds,$(ECO_FINAL)/mtd_top.def,$(TOP_LEFS),$(TOP_GDS_CELLS),mtd_top,$@)

# ------------------------------------------------------------
# Hand-off views of the changed top
# ------------------------------------------------------------

ECO_SIGNOFF   := $(BUILD)/signoff/mtd_top_eco-peak
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/mtd_top_$(corner).lib)
ECO_HANDOFF   := $(ECO_VIEWS)/abstract.done $(ECO_VIEWS)/mtd_top.gds $(ECO_VIEWS)/mtd_top.v \
                 $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/mtd_top_$(corner).spef) \
                 $(addprefix $(ECO_VIEWS)/constraints/,$(notdir $(TOP_VIEW_SDC)))

eco-views: $(ECO_HANDOFF)

$(ECO_VIEWS)/mtd_top.gds: $(ECO_FINAL)/mtd_top.gds
	$(call view_copy,$<,$@)

$(ECO_VIEWS)/mtd_top.v: $(ECO_LAYOUT)/7_sticky.odb
	$(call view_copy,$(ECO_FINAL)/mtd_top.v,$@)

$(ECO_VIEWS)/mtd_top_%.spef: $(ECO_SIGNOFF)/report.json $(ECO_LAYOUT)/7_sticky.odb
	$(call signoff_spef,$(ECO_SIGNOFF),$(ECO_FINAL)/mtd_top.def,$*,$@)

$(ECO_VIEWS)/constraints/%.sdc: constraints/%.sdc
	$(call sdc_copy,$<,$@)

# Each corner's timing view in a run of its own, as for the base top.
$(ECO_VIEWS)/abstract.done: $(ECO_LAYOUT)/7_sticky.odb flow/mtd_top/abstract.tcl $(TOP_NO_DRIVERS)/done \
                            $(PART_VIEWS)/done
	for corner in $(VIEW_CORNERS); do \
	    $(call layout_stage,mtd_top,$(ECO_LAYOUT),none,7_sticky,setup abstract,abstract_$$corner,\
	        FLOW_SDC=$(TOP_NO_DRIVERS)/mtd_top.func.sdc FLOW_CORNER=$$corner FLOW_CLOCKS_BUILT=1 \
	        FLOW_VIEWS=$(PART_VIEWS) FLOW_ABSTRACT_DIR=$(ECO_VIEWS)); \
	done
	touch $@

# ------------------------------------------------------------
# Sign-off of the changed top and its own checks
# ------------------------------------------------------------

# The base's own checks run again on the changed top's netlist, layout
# and sign-off runs; the RTL's four-state runs read the patched copy.
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) \
    SCAN_TOP_NETLIST=$(ECO_FINAL)/mtd_top.v XSTATE_NETLIST=$(ECO_FINAL)/mtd_top.v \
    CLAMP_NETLIST=$(ECO_FINAL)/mtd_top.v TM2_DEF=$(ECO_FINAL)/mtd_top.def \
    POWER_TOP_FULL=$(ECO_SIGNOFF)/power/instances.tsv \
    POWER_TOP_IDLE=$(BUILD)/signoff/mtd_top_eco-idle/power/instances.tsv \
    FLAT_TOP_NETLIST=$(ECO_FINAL)/mtd_top.v FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics

eco-own-checks: $(ECO_SRC)/done
	$(MAKE) check-scan-top check-xstate-netlist check-clamps check-tm2 flat-timing check-idle-power $(ECO_CHECK_VARS)
	python3 scripts/check_xstate.py --test reset --design $(ECO_DESIGN) --work $(ECO_CHECKS)/xstate_rtl --threads $(THREADS)
	python3 scripts/check_xstate.py --test standby --design $(ECO_DESIGN) --work $(ECO_CHECKS)/xstate_rtl --threads $(THREADS)
	python3 scripts/check_clamps.py --netlist $(ECO_VIEWS)/mtd_top.v --part-ports $(PART_VIEWS)/mtd_part.v \
	    --upf upf/mtd_top.upf --list $(ECO_VIEWS)/mtd_top.clamps.tsv
	python3 scripts/check_views.py --lef $(ECO_VIEWS)/mtd_top.lef $(addprefix --liberty ,$(ECO_VIEW_LIBS)) \
	    --plan doc/interface.rst --taps doc/integration.rst --signoff signoff/mtd_top_eco.toml \
	    --report $(ECO_CHECKS)/check_views.txt
	$(or $(PYTHON_EXE),python3) scripts/ir_maps.py --run mtd_top=$(ECO_SIGNOFF) --run mtd_part=$(PART_SIGNOFF) \
	    --rail VDD_MTD=VDD --out doc/images

# Sign-off of the changed top after the base's: the peak window, then
# its power over the blanked sector, the views and the own checks.
eco-signoff: $(ECO_SRC)/done $(ECO_SYNTH)/done eco-layout
	signoff run signoff/mtd_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/mtd_top_eco.toml -j $(SIGNOFF_CORES) --only power \
	    -D window=idle -D window_from=idle_from_ns -D window_to=idle_to_ns
	$(MAKE) eco-views
	$(MAKE) eco-own-checks eco-picture

# ------------------------------------------------------------
# Picture of the changed top
# ------------------------------------------------------------

# The README's picture, drawn from the changed top's GDS with the cells
# in front and no supply wiring.
eco-picture: $(ECO_FINAL)/mtd_top.gds flow/picture_cells.py
	$(KLAYOUT) -zz -r flow/picture_cells.py -rd gds=$< -rd out=doc/images/mtd_top.png -rd width=760 \
	    > $(ECO_LAYOUT)/picture.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/picture.log; exit 1; }
