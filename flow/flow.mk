# ============================================================
# flow.mk : layout stages of the partition and the top
# ============================================================

OPENROAD    ?= openroad

PART_LAYOUT := $(BUILD)/mtd_part/layout
PART_VIEWS  := $(BUILD)/mtd_part/views
TOP_LAYOUT  := $(BUILD)/mtd_top/layout

PART_NETLIST ?= $(PART_SYNTH)/mtd_part.v
TOP_NETLIST  ?= $(TOP_SYNTH)/mtd_top.v
PART_LAYOUT_SDC ?= constraints/mtd_part.func.sdc
TOP_LAYOUT_SDC  ?= constraints/mtd_top.func.sdc

FLOW_COMMON     := flow/lib.tcl flow/run.tcl flow/flow.mk
PART_FLOW_FILES := $(FLOW_COMMON) $(sort $(wildcard flow/mtd_part/*.tcl))
TOP_FLOW_FILES  := $(FLOW_COMMON) $(sort $(wildcard flow/mtd_top/*.tcl))

KIT_LEFS  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
PART_LEFS := $(KIT_LEFS) $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MACRO).lef
TOP_LEFS  := $(KIT_LEFS) $(PART_VIEWS)/mtd_part.lef

# The placed, scan-stitched partition is what equivalence and the early
# sign-off judge.
PART_CI_NETLIST := $(PART_LAYOUT)/3_place.v
PART_CI_DONE    := $(PART_LAYOUT)/3_place.done
PART_EARLY      := $(PART_LAYOUT)/3_place.def

.PHONY: floorplan-part gpl-part place-part abstract-part floorplan-top place-top \
        check-floorplan check-floorplan-bad

# ------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------

# $(call layout_stage,BLOCK,OUT_DIR,STAGE,FROM,STEPS,LOG,SETTINGS)
layout_stage = mkdir -p $(2) && env FLOW_BLOCK=$(1) FLOW_OUT=$(2) FLOW_STAGE=$(3) FLOW_FROM=$(4) \
    FLOW_STEPS="$(5)" FLOW_THREADS=$(THREADS) $(7) \
    $(call layout_run,flow/run.tcl) > $(2)/$(6).log 2>&1 \
    || { grep -E 'FLOW-|ERROR|Error' $(2)/$(6).log | tail -n 30; exit 1; }

# $(call layout_picture,LEFS,DEF,PNG)
layout_picture = env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(1)" FLOW_DEF=$(2) FLOW_IMAGE=$(3) \
    $(OPENROAD) -threads $(THREADS) -exit flow/picture.tcl > $(3:.png=.picture.log) 2>&1 \
    || { tail -n 20 $(3:.png=.picture.log); exit 1; }

# ------------------------------------------------------------
# Partition
# ------------------------------------------------------------

floorplan-part: $(PART_LAYOUT)/2_floorplan.odb
gpl-part:       $(PART_LAYOUT)/3_1_global.done
place-part:     $(PART_CI_DONE)
abstract-part:  $(PART_VIEWS)/done

$(PART_LAYOUT)/inputs.sha256: $(PART_SYNTH)/done FORCE
	$(call stamp,$@,$(PART_NETLIST) $(SDC_FILES) $(PART_FLOW_FILES) flow/picture.tcl,mtd_part $(THREADS))

$(PART_LAYOUT)/2_floorplan.odb: $(PART_LAYOUT)/inputs.sha256
	$(call layout_stage,mtd_part,$(PART_LAYOUT),2_floorplan,none,setup floorplan scan pdn,2_floorplan,\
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

# Each corner's timing view is written in a run of its own.
$(PART_VIEWS)/done: $(PART_CI_DONE)
	for corner in slow typ fast; do \
	    $(call layout_stage,mtd_part,$(PART_LAYOUT),none,3_place,setup abstract,abstract_$$corner,\
	        FLOW_SDC=$(PART_LAYOUT_SDC) FLOW_CORNER=$$corner FLOW_NO_PORT_DRIVERS=1 FLOW_VIEWS=$(PART_VIEWS)); \
	done
	touch $@

# ------------------------------------------------------------
# Top
# ------------------------------------------------------------

floorplan-top: $(TOP_LAYOUT)/2_floorplan.odb
place-top:     $(TOP_LAYOUT)/3_place.done

$(TOP_LAYOUT)/inputs.sha256: $(TOP_SYNTH)/done $(PART_VIEWS)/done FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(PART_VIEWS)/mtd_part.lef $(PART_VIEWS)/mtd_part_slow.lib $(SDC_FILES) $(TOP_FLOW_FILES),mtd_top $(THREADS))

$(TOP_LAYOUT)/2_floorplan.odb: $(TOP_LAYOUT)/inputs.sha256
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),2_floorplan,none,setup floorplan scan pdn,2_floorplan,\
	    FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_LAYOUT_SDC) FLOW_VIEWS=$(PART_VIEWS))

$(TOP_LAYOUT)/3_place.done: $(TOP_LAYOUT)/2_floorplan.odb
	$(call layout_stage,mtd_top,$(TOP_LAYOUT),3_place,2_floorplan,setup place,3_place,\
	    FLOW_SDC=$(TOP_LAYOUT_SDC) FLOW_VIEWS=$(PART_VIEWS))
	$(call layout_picture,$(TOP_LEFS),$(TOP_LAYOUT)/3_place.def,$(TOP_LAYOUT)/3_place.png)
	python3 scripts/check_floorplan.py --block mtd_top --layout $(TOP_LAYOUT) --views $(PART_VIEWS)
	touch $@

# ------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------

check-floorplan: $(PART_CI_DONE)
	python3 scripts/check_floorplan.py --block mtd_part --layout $(PART_LAYOUT)

# The bad case must fail: its exit status is inverted here.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --block mtd_part --layout tests/cases/floorplan_bad
