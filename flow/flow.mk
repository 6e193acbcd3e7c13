OPENROAD       ?= openroad
KLAYOUT        ?= klayout
LAYOUT_THREADS := 8

PART_LAYOUT := $(BUILD)/mtd_part/layout
PART_VIEWS  := $(BUILD)/mtd_part/views
PART_FINAL  := $(BUILD)/mtd_part/final
TOP_LAYOUT  := $(BUILD)/mtd_top/layout
TOP_FINAL   := $(BUILD)/mtd_top/final

PART_NETLIST ?= $(PART_SYNTH)/mtd_part.v
TOP_NETLIST  ?= $(TOP_SYNTH)/mtd_top.v
PART_LAYOUT_SDC ?= $(CONSTRAINTS)/mtd_part.func.sdc
TOP_LAYOUT_SDC  ?= $(CONSTRAINTS)/mtd_top.func.sdc
TOP_SHIFT_SDC   ?= $(CONSTRAINTS)/mtd_top.shift.sdc
TOP_CAPTURE_SDC ?= $(CONSTRAINTS)/mtd_top.capture.sdc

# Placement stages hash the scripts that they run; each later stage
# hashes its own step and the common files (stage_files). A grade's own
# folder, flow/BLOCK_GRADE, holds the steps that differ from the base's.
FLOW_COMMON     := flow/lib.tcl flow/run.tcl
PLACE_STEPS     := setup floorplan scan pdn spares place
# $(call step_file,BLOCK,STEP)
step_file = $(firstword $(wildcard flow/$(1)$(GRADE_SUFFIX)/$(2).tcl) flow/$(1)/$(2).tcl)
# $(call stage_files,BLOCK,STEPS)
stage_files = $(FLOW_COMMON) $(foreach step,$(2),$(call step_file,$(1),$(step)))
PART_PROCS      := $(call step_file,mtd_part,ties)
# A grade's steps may source the base's, so both folders count.
PART_FLOW_FILES := $(sort $(call stage_files,mtd_part,$(PLACE_STEPS)) $(PART_PROCS) $(wildcard flow/mtd_part/*.tcl flow/mtd_part$(GRADE_SUFFIX)/*.tcl))
TOP_FLOW_FILES  := $(sort $(call stage_files,mtd_top,$(PLACE_STEPS)) $(wildcard flow/mtd_top/*.tcl flow/mtd_top$(GRADE_SUFFIX)/*.tcl))

# The flow platform's views of the kit are those that sign-off reads.
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PART_LEFS      := $(PLATFORM_LEFS) $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
TOP_LEFS       := $(PLATFORM_LEFS) $(PART_VIEWS)/mtd_part.lef
CELL_GDS       := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
PART_GDS_CELLS := $(CELL_GDS) $(PLATFORM_DIR)/gds/$(SRAM_MACRO).gds
TOP_GDS_CELLS  := $(CELL_GDS) $(PART_FINAL)/mtd_part.gds

# Repair after the tree runs at the slow and fast corners together.
REPAIR_CORNERS := slow fast

# The placed, scan-stitched partition is what equivalence and the early
# sign-off judge.
PART_CI_NETLIST := $(PART_LAYOUT)/3_place.v
PART_CI_DONE    := $(PART_LAYOUT)/3_place.done
PART_EARLY      := $(PART_LAYOUT)/3_place.def

.PHONY: floorplan-part gpl-part place-part cts-part grt-part route-part eco-part final-part \
        abstract-part layout-part floorplan-top place-top cts-top grt-top route-top eco-top \
        final-top layout-top check-floorplan check-floorplan-bad

# ------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------

# Layout runs take their own thread count, which leaves the synthesis
# stamps alone.
# $(call layout_stage,BLOCK,OUT_DIR,STAGE,FROM,STEPS,LOG,SETTINGS)
layout_stage = mkdir -p $(2) && env FLOW_BLOCK=$(1) FLOW_GRADE=$(GRADE_SUFFIX) FLOW_OUT=$(2) FLOW_STAGE=$(3) FLOW_FROM=$(4) \
    FLOW_STEPS="$(5)" FLOW_THREADS=$(LAYOUT_THREADS) $(7) \
    $(let THREADS,$(LAYOUT_THREADS),$(call layout_run,flow/run.tcl)) > $(2)/$(6).log 2>&1 \
    || { grep -E 'FLOW-|ERROR|Error' $(2)/$(6).log | tail -n 30; exit 1; }

# $(call layout_picture,LEFS,DEF,PNG[,UM_PER_PIXEL])
layout_picture = env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(1)" FLOW_DEF=$(2) FLOW_IMAGE=$(3) \
    $(if $(4),FLOW_IMAGE_RESOLUTION=$(4)) \
    $(OPENROAD) -threads $(LAYOUT_THREADS) -exit flow/picture.tcl > $(3:.png=.picture.log) 2>&1 \
    || { tail -n 20 $(3:.png=.picture.log); exit 1; }

# $(call stream_gds,DEF,LEFS,CELL_GDS,TOP,GDS)
# The LEF/DEF reader finds relative LEF paths from the DEF's folder, so
# every path is made absolute.
stream_gds = $(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(1) -rd lefs="$(abspath $(2))" -rd layouts="$(abspath $(3))" \
    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd top=$(4) -rd out=$(5) > $(5:.gds=.gds.log) 2>&1 \
    || { tail -n 20 $(5:.gds=.gds.log); exit 1; }

# ------------------------------------------------------------
# Partition
# ------------------------------------------------------------

floorplan-part: $(PART_LAYOUT)/2_floorplan.odb
gpl-part:       $(PART_LAYOUT)/3_1_global.done
place-part:     $(PART_CI_DONE)
cts-part:       $(PART_LAYOUT)/4_cts.odb
grt-part:       $(PART_LAYOUT)/5_1_grt.odb
route-part:     $(PART_LAYOUT)/5_2_route.odb
eco-part:       $(PART_LAYOUT)/5_3_eco.odb
final-part:     $(PART_FINAL)/mtd_part.gds
abstract-part:  $(PART_VIEWS)/done
layout-part:    final-part abstract-part

$(PART_LAYOUT)/inputs.sha256: $(PART_SYNTH)/done FORCE
	$(call stamp,$@,$(PART_NETLIST) $(SDC_FILES) $(PART_FLOW_FILES) flow/picture.tcl,mtd_part $(PART_NETLIST) $(PART_LAYOUT_SDC) $(LAYOUT_THREADS))

$(PART_LAYOUT)/2_floorplan.odb: $(PART_LAYOUT)/inputs.sha256
	$(call layout_stage,mtd_part,$(PART_LAYOUT),2_floorplan,none,setup floorplan scan pdn spares,2_floorplan,\
	    FLOW_NETLIST=$(PART_NETLIST) FLOW_SDC=$(PART_LAYOUT_SDC))

# The path that CI takes ends here when only global placement is asked.
$(PART_LAYOUT)/3_1_global.done: $(PART_LAYOUT)/2_floorplan.odb
	$(call layout_stage,mtd_part,$(PART_LAYOUT),3_1_global,2_floorplan,setup place,3_1_global,\
	    FLOW_SDC=$(PART_LAYOUT_SDC) FLOW_PLACE_UNTIL=global)
	touch $@

$(PART_CI_DONE): $(PART_LAYOUT)/2_floorplan.odb
	$(call layout_stage,mtd_part,$(PART_LAYOUT),3_place,2_floorplan,setup place,3_place,\
	    FLOW_SDC=$(PART_LAYOUT_SDC))
	$(call layout_picture,$(PART_LEFS),$(PART_LAYOUT)/3_place.def,$(PART_LAYOUT)/3_place.png)
	python3 scripts/check_floorplan.py --block mtd_part --layout $(PART_LAYOUT)
	touch $@

# Stages after placement, each with its own stamp.
PART_LATE = FLOW_SDC=$(PART_LAYOUT_SDC) FLOW_CORNERS="$(REPAIR_CORNERS)"

$(PART_LAYOUT)/%.sha256: FORCE
	$(call stamp,$@,$(call stage_files,mtd_part,setup $(PART_STEP_$*)),$* $(PART_LATE) $(LAYOUT_THREADS))

PART_STEP_4_cts     := clock
PART_STEP_5_1_grt   := global_route
PART_STEP_5_2_route := route
PART_STEP_5_3_eco   := eco
PART_STEP_6_final   := final

$(PART_LAYOUT)/4_cts.odb: $(PART_CI_DONE) $(PART_LAYOUT)/4_cts.sha256
	$(call layout_stage,mtd_part,$(PART_LAYOUT),4_cts,3_place,setup clock,4_cts,$(PART_LATE))
	$(call layout_picture,$(PART_LEFS),$(PART_LAYOUT)/4_cts.def,$(PART_LAYOUT)/4_cts.png)

$(PART_LAYOUT)/5_1_grt.odb: $(PART_LAYOUT)/4_cts.odb $(PART_LAYOUT)/5_1_grt.sha256
	$(call layout_stage,mtd_part,$(PART_LAYOUT),5_1_grt,4_cts,setup global_route,5_1_grt,\
	    $(PART_LATE) FLOW_CLOCKS_BUILT=1)

$(PART_LAYOUT)/5_2_route.odb: $(PART_LAYOUT)/5_1_grt.odb $(PART_LAYOUT)/5_2_route.sha256
	$(call layout_stage,mtd_part,$(PART_LAYOUT),5_2_route,5_1_grt,setup route,5_2_route,\
	    $(PART_LATE) FLOW_CLOCKS_BUILT=1)

$(PART_LAYOUT)/5_3_eco.odb: $(PART_LAYOUT)/5_2_route.odb $(PART_LAYOUT)/5_3_eco.sha256
	$(call layout_stage,mtd_part,$(PART_LAYOUT),5_3_eco,5_2_route,setup eco,5_3_eco,\
	    $(PART_LATE) FLOW_CLOCKS_BUILT=1)

# The final step writes its database before extraction, so the runner
# saves nothing after it.
$(PART_LAYOUT)/6_final.odb: $(PART_LAYOUT)/5_3_eco.odb $(PART_LAYOUT)/6_final.sha256
	$(call layout_stage,mtd_part,$(PART_LAYOUT),none,5_3_eco,setup final,6_final,\
	    $(PART_LATE) FLOW_CLOCKS_BUILT=1 FLOW_FINAL=$(PART_FINAL))
	$(call layout_picture,$(PART_LEFS),$(PART_FINAL)/mtd_part.def,$(PART_LAYOUT)/6_final.png)

$(PART_FINAL)/mtd_part.gds: $(PART_LAYOUT)/6_final.odb flow/gds.py
	$(call stream_gds,$(PART_FINAL)/mtd_part.def,$(PART_LEFS),$(PART_GDS_CELLS),mtd_part,$@)

# Each corner's timing view is written in a run of its own, from the
# SDC without its driving cell.
$(PART_VIEWS)/done: $(PART_LAYOUT)/6_final.odb flow/mtd_part/abstract.tcl
	for corner in slow typ fast; do \
	    $(call layout_stage,mtd_part,$(PART_LAYOUT),none,6_final,setup abstract,abstract_$$corner,\
	        FLOW_SDC=$(PART_LAYOUT_SDC) FLOW_CORNER=$$corner FLOW_CLOCKS_BUILT=1 FLOW_NO_PORT_DRIVERS=1 \
	        FLOW_VIEWS=$(PART_VIEWS)); \
	done
	touch $@

# ------------------------------------------------------------
# Top
# ------------------------------------------------------------

floorplan-top: $(TOP_LAYOUT)/2_floorplan.odb
place-top:     $(TOP_LAYOUT)/3_place.done
cts-top:       $(TOP_LAYOUT)/4_cts.odb
grt-top:       $(TOP_LAYOUT)/5_1_grt.odb
route-top:     $(TOP_LAYOUT)/5_2_route.odb
eco-top:       $(TOP_LAYOUT)/5_5_capture.odb
final-top:     $(TOP_FINAL)/mtd_top.gds
layout-top:    final-top

PART_VIEW_FILES := $(PART_VIEWS)/mtd_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS)/mtd_part_$(corner).lib)

# The top's placement seed; the release is built at seed 1.
TOP_PLACE_SEED ?= 1

$(TOP_LAYOUT)/inputs.sha256: $(TOP_SYNTH)/done $(PART_VIEWS)/done FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(PART_VIEW_FILES) $(SDC_FILES) $(TOP_FLOW_FILES),mtd_top $(TOP_NETLIST) $(TOP_LAYOUT_SDC) $(LAYOUT_THREADS) seed $(TOP_PLACE_SEED))

$(TOP_LAYOUT)/2_floorplan.odb: $(TOP_LAYOUT)/inputs.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),2_floorplan,none,setup floorplan scan pdn spares,2_floorplan,\
	    FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_LAYOUT_SDC) FLOW_VIEWS=$(PART_VIEWS))

$(TOP_LAYOUT)/3_place.done: $(TOP_LAYOUT)/2_floorplan.odb
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),3_place,2_floorplan,setup place,3_place,\
	    FLOW_SDC=$(TOP_LAYOUT_SDC) FLOW_VIEWS=$(PART_VIEWS) FLOW_PLACE_SEED=$(TOP_PLACE_SEED))
	$(call layout_picture,$(TOP_LEFS),$(TOP_LAYOUT)/3_place.def,$(TOP_LAYOUT)/3_place.png)
	python3 scripts/check_floorplan.py --block mtd_top --layout $(TOP_LAYOUT) --views $(PART_VIEWS)
	touch $@

TOP_LATE = FLOW_SDC=$(TOP_LAYOUT_SDC) FLOW_CORNERS="$(REPAIR_CORNERS)" FLOW_VIEWS=$(PART_VIEWS)

$(TOP_LAYOUT)/%.sha256: FORCE
	$(call stamp,$@,$(call stage_files,mtd_top,setup $(TOP_STEP_$*)),$* $(TOP_LATE) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) $(LAYOUT_THREADS))

TOP_STEP_4_cts     := clock scan_order
TOP_STEP_5_1_grt   := global_route
TOP_STEP_5_1_shift   := ring_delay test_hold
TOP_STEP_5_1_capture := test_hold
TOP_STEP_5_2_route := route
TOP_STEP_5_3_eco   := eco
TOP_STEP_5_4_shift   := test_eco
TOP_STEP_5_5_capture := test_eco
TOP_STEP_6_final     := final

$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/3_place.done $(TOP_LAYOUT)/4_cts.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),4_cts,3_place,setup clock,4_cts,$(TOP_LATE))
	$(call layout_picture,$(TOP_LEFS),$(TOP_LAYOUT)/4_cts.def,$(TOP_LAYOUT)/4_cts.png)

$(TOP_LAYOUT)/5_1_grt.odb: $(TOP_LAYOUT)/4_cts.odb $(TOP_LAYOUT)/5_1_grt.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),5_1_grt,4_cts,setup global_route,5_1_grt,\
	    $(TOP_LATE) FLOW_CLOCKS_BUILT=1)

# Each test mode gets a run of its own on global routes, on that mode's
# SDC: shift first with the ring tree's delay, then capture.
$(TOP_LAYOUT)/5_1_shift.odb: $(TOP_LAYOUT)/5_1_grt.odb $(TOP_LAYOUT)/5_1_shift.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),5_1_shift,5_1_grt,setup $(TOP_STEP_5_1_shift),5_1_shift,\
	    $(TOP_LATE) FLOW_SDC=$(TOP_SHIFT_SDC) FLOW_CLOCKS_BUILT=1 FLOW_ESTIMATE=global_routing)

$(TOP_LAYOUT)/5_1_capture.odb: $(TOP_LAYOUT)/5_1_shift.odb $(TOP_LAYOUT)/5_1_capture.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),5_1_capture,5_1_shift,setup $(TOP_STEP_5_1_capture),5_1_capture,\
	    $(TOP_LATE) FLOW_SDC=$(TOP_CAPTURE_SDC) FLOW_CLOCKS_BUILT=1 FLOW_ESTIMATE=global_routing)

$(TOP_LAYOUT)/5_2_route.odb: $(TOP_LAYOUT)/5_1_capture.odb $(TOP_LAYOUT)/5_2_route.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),5_2_route,5_1_capture,setup route,5_2_route,\
	    $(TOP_LATE) FLOW_CLOCKS_BUILT=1)

$(TOP_LAYOUT)/5_3_eco.odb: $(TOP_LAYOUT)/5_2_route.odb $(TOP_LAYOUT)/5_3_eco.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),5_3_eco,5_2_route,setup eco,5_3_eco,\
	    $(TOP_LATE) FLOW_CLOCKS_BUILT=1)

# Hold and limits in each test mode are repaired once more on the
# routed database, in runs of their own on the test modes' SDCs.
$(TOP_LAYOUT)/5_4_shift.odb: $(TOP_LAYOUT)/5_3_eco.odb $(TOP_LAYOUT)/5_4_shift.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),5_4_shift,5_3_eco,setup $(TOP_STEP_5_4_shift),5_4_shift,\
	    $(TOP_LATE) FLOW_SDC=$(TOP_SHIFT_SDC) FLOW_CLOCKS_BUILT=1)

$(TOP_LAYOUT)/5_5_capture.odb: $(TOP_LAYOUT)/5_4_shift.odb $(TOP_LAYOUT)/5_5_capture.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),5_5_capture,5_4_shift,setup $(TOP_STEP_5_5_capture),5_5_capture,\
	    $(TOP_LATE) FLOW_SDC=$(TOP_CAPTURE_SDC) FLOW_CLOCKS_BUILT=1)

$(TOP_LAYOUT)/6_final.odb: $(TOP_LAYOUT)/5_5_capture.odb $(TOP_LAYOUT)/6_final.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),none,5_5_capture,setup final,6_final,\
	    $(TOP_LATE) FLOW_CLOCKS_BUILT=1 FLOW_FINAL=$(TOP_FINAL))
	$(call layout_picture,$(TOP_LEFS),$(TOP_FINAL)/mtd_top.def,$(TOP_LAYOUT)/6_final.png)

$(TOP_FINAL)/mtd_top.gds: $(TOP_LAYOUT)/6_final.odb $(PART_FINAL)/mtd_part.gds flow/gds.py
	$(call stream_gds,$(TOP_FINAL)/mtd_top.def,$(TOP_LEFS),$(TOP_GDS_CELLS),mtd_top,$@)

# ------------------------------------------------------------
# Global route at more placement seeds
# ------------------------------------------------------------

# The release is built at TOP_PLACE_SEED. Each other seed is placed and
# routed globally in a folder of its own, where the stage fails on any
# overflow, and every seed's overflow and fullest area is listed.
TOP_SEEDS ?= 2 3

.PHONY: grt-seeds
grt-seeds: $(TOP_LAYOUT)/5_1_grt.odb
	failed=0; for seed in $(TOP_SEEDS); do \
	    $(MAKE) --no-print-directory grt-top TOP_PLACE_SEED=$$seed TOP_LAYOUT=$(BUILD)/mtd_top_seed$$seed/layout \
	        || failed=1; \
	done; \
	for layout in $(TOP_LAYOUT) $(foreach seed,$(TOP_SEEDS),$(BUILD)/mtd_top_seed$(seed)/layout); do \
	    if [[ -f $$layout/5_1_grt.log ]]; then \
	        echo "$$layout: $$(grep -h 'FLOW-CHECK: \(overflow\|tightest_area\)' $$layout/5_1_grt.log | cut -c13- | tr -s ' ' | paste -sd ',')"; \
	    else \
	        echo "$$layout: stopped before the global route: $$(grep -h 'FLOW-FAIL' $$layout/*.log | head -n 1)"; \
	    fi; \
	done | tee $(BUILD)/grt_seeds.txt; \
	exit $$failed

# ------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------

check-floorplan: $(PART_CI_DONE)
	python3 scripts/check_floorplan.py --block mtd_part --layout $(PART_LAYOUT)

# The bad cases must fail: the first one's exit status is inverted
# here, and the spare case must be caught by the spare checks alone.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --block mtd_part --layout tests/cases/floorplan_bad
	$(call expect_fault,floorplan_spares,python3 scripts/check_floorplan.py --block mtd_part \
	    --layout tests/cases/spares_bad --checks spares)

# ------------------------------------------------------------
# Congestion maps
# ------------------------------------------------------------

# The top's spine after stage 4_cts, routed again as in stage 5_1, for
# the before and after figures of the global-route record. The earlier
# build and its constraints are given as CONGESTION_BEFORE (a build
# folder) and CONGESTION_BEFORE_SDC.
CONGESTION_OUT     ?= $(BUILD)/congestion
CONGESTION_THREADS ?= 4

# $(call congestion_map,NAME,BUILD_DIR,SDC,TITLE,PNG)
congestion_map = mkdir -p $(CONGESTION_OUT)/$(1) \
    && ln -sf $(abspath $(2))/mtd_top/layout/4_cts.odb $(CONGESTION_OUT)/$(1)/4_cts.odb \
    && env FLOW_SETUP=flow/mtd_top/setup.tcl FLOW_OUT=$(CONGESTION_OUT)/$(1) FLOW_FROM=4_cts \
    FLOW_VIEWS=$(2)/mtd_part/views FLOW_SDC=$(3) FLOW_CORNERS="$(REPAIR_CORNERS)" FLOW_CLOCKS_BUILT=1 \
    FLOW_THREADS=$(CONGESTION_THREADS) \
    $(let THREADS,$(CONGESTION_THREADS),$(call layout_run,flow/congestion_map.tcl)) \
    > $(CONGESTION_OUT)/$(1)/route.log 2>&1 \
    && python3 flow/congestion_map.py --def $(2)/mtd_top/layout/4_cts.def \
    --segments $(CONGESTION_OUT)/$(1)/segments.txt --report $(CONGESTION_OUT)/$(1)/congestion.rpt \
    --log $(CONGESTION_OUT)/$(1)/route.log --title "$(4)" --out $(5)

.PHONY: congestion-maps
congestion-maps:
	@test -n "$(CONGESTION_BEFORE)" -a -n "$(CONGESTION_BEFORE_SDC)" \
	    || { echo "give CONGESTION_BEFORE and CONGESTION_BEFORE_SDC"; exit 1; }
	$(call congestion_map,before,$(CONGESTION_BEFORE),$(CONGESTION_BEFORE_SDC),\
	    Release 1.3 top spine - global route of stage 5_1 by the layout flow's router,doc/images/top_congestion_1_3.png)
	$(call congestion_map,after,$(BUILD),$(TOP_LAYOUT_SDC),\
	    Release 2.0 top spine - global route of stage 5_1 by the layout flow's router,doc/images/top_congestion_2_0.png)
