# ============================================================
# Makefile : synthesis, layout, checks and sign-off
# ============================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := ci
THREADS       := 4

export TMPDIR := /tmp

# grade
# The base is release 3.0 at 88.128 MHz. GRADE=fast builds the 102 MHz
# grade from the same sources, with its own design descriptions,
# constraints, sign-off configurations and build folder.
GRADE ?= base
ifeq ($(GRADE),base)
GRADE_SUFFIX :=
TOP_DESIGN   := design.json
CONSTRAINTS  := constraints
BUILD        := build
else ifeq ($(GRADE),fast)
GRADE_SUFFIX := _fast
TOP_DESIGN   := designs/mtd_top_fast.json
CONSTRAINTS  := constraints/fast
BUILD        := build/fast
# The top's global route leaves 1 track of overflow at seed 2, and 99%
# and 93% of the tracks in the fullest gcell at seeds 1 and 3. The grade
# is built at seed 3, the one with the most margin.
TOP_PLACE_SEED ?= 3
TOP_SEEDS      ?= 1 2
else
$(error GRADE must be base or fast, not $(GRADE))
endif
PART_NAME    := mtd_part$(GRADE_SUFFIX)
TOP_NAME     := mtd_top$(GRADE_SUFFIX)
PART_DESIGN  := designs/$(PART_NAME).json
PART_CONFIG  := signoff/$(PART_NAME).toml
TOP_CONFIG   := signoff/$(TOP_NAME).toml
SIGNOFF_RUNS := build/signoff
IMAGES       := doc/images$(if $(GRADE_SUFFIX),/fast)

# design sources
# File lists and defines come from the design descriptions, in their order.
json_files   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
json_defines = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(1))
TOP_RTL     := $(call json_files,$(TOP_DESIGN))
PART_RTL    := $(call json_files,$(PART_DESIGN))
TOP_DEFINES := $(call json_defines,$(TOP_DESIGN))
PART_DEFINES := $(call json_defines,$(PART_DESIGN))
SDC_FILES   := $(sort $(wildcard $(CONSTRAINTS)/*.sdc constraints/*.sdc)) /opt/signoff/sdc.tcl

# build folders
# The equivalence checker refuses paths through the build link, so it gets the real path.
BUILD_REAL  = $(realpath $(BUILD))
PART_SYNTH := $(BUILD)/mtd_part/synth
TOP_SYNTH  := $(BUILD)/mtd_top/synth
PART_EQUIV := $(BUILD)/mtd_part/equiv

# content stamps
# $(call stamp,STAMP,FILES,WORDS) writes the hash of the files' contents and the words into
# STAMP, but only when it differs from the one there, so a stage reruns on a change of
# content and never on a date alone.
define stamp
@mkdir -p $(dir $(1))
@hash=$$({ sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum | cut -c1-64); \
    if [[ ! -f $(1) || "$$(< $(1))" != "$$hash" ]]; then echo "$$hash" > $(1); fi
endef

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
include scripts/budgets.mk

# The layout flow may point these at its placed, scan-stitched partition.
PART_CI_NETLIST ?= $(PART_SYNTH)/mtd_part.v
PART_CI_DONE    ?= $(PART_SYNTH)/done
PART_EARLY      ?= $(PART_SYNTH)/mtd_part.v

.PHONY: ci synth-part synth-top equiv-part early early-part early-top test signoff picture \
        layout timing-part timing-top FORCE

ci: place-part equiv-part early

# ------------------------------------------------------------
# synthesis
# ------------------------------------------------------------

synth-part: $(PART_SYNTH)/done
synth-top:  $(TOP_SYNTH)/done

SYNTH_INPUTS := $(SDC_FILES) tools/synth.tcl tools/tools.mk

$(PART_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$@,$(PART_RTL) $(SYNTH_INPUTS),mtd_part $(PART_RTL) $(PART_DEFINES) $(SYNTH_VERSION) $(THREADS))

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$@,$(TOP_RTL) $(SYNTH_INPUTS),mtd_top $(TOP_RTL) $(TOP_DEFINES) $(SYNTH_VERSION) $(THREADS))

# $(call synthesize,LEVEL,RTL_FILES,DEFINES)
define synthesize
rm -rf $(@D)/stages $(@D)/constraints $@
$(call synth_run,$(1),$(@D),$(CONSTRAINTS)/$(1).func.sdc,$(2),$(3)) || { tail -n 40 $(@D)/synth.log; exit 1; }
mkdir -p $(@D)/constraints
cp $(CONSTRAINTS)/*.sdc $(@D)/constraints/
$(call synth_summary,$(@D))
touch $@
endef

$(PART_SYNTH)/done: $(PART_SYNTH)/inputs.sha256
	$(call synthesize,mtd_part,$(PART_RTL),$(PART_DEFINES))

$(TOP_SYNTH)/done: $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,mtd_top,$(TOP_RTL),$(TOP_DEFINES))

# ------------------------------------------------------------
# equivalence of the partition netlist with its RTL
# ------------------------------------------------------------
# scan_en is held at 0 and the scan outputs, which the RTL ties to 0, are taken off both sides.

equiv-part: $(PART_EQUIV)/done

EQUIV_WALL_S := 3600

$(PART_EQUIV)/inputs.sha256: $(PART_CI_DONE) FORCE
	$(call stamp,$@,$(PART_RTL) $(PART_CI_NETLIST) tools/equiv.job.in tools/drop_outputs.py tools/tools.mk,$(PART_RTL) $(PART_DEFINES) $(PART_CI_NETLIST) $(EQUIV_WALL_S) $(THREADS))

$(PART_EQUIV)/done: $(PART_EQUIV)/inputs.sha256
	rm -rf $(@D)/ref $(@D)/net $(@D)/stages $@
	mkdir -p $(@D)/ref $(@D)/net
	$(call equiv_reference,mtd_part,$(@D)/ref/mtd_part.ref.v,$(PART_RTL),scan_out,$(PART_DEFINES)) > $(@D)/ref/ref.log 2>&1 \
	    || { tail -n 20 $(@D)/ref/ref.log; exit 1; }
	$(call drop_outputs,mtd_part,$(PART_CI_NETLIST),$(@D)/net/mtd_part.v,scan_out)
	cp -r $(PART_SYNTH)/stages $(@D)/stages
	$(call equiv_job,mtd_part,clk,$(@D)/ref/mtd_part.ref.v,$(EQUIV_WALL_S)) > $(@D)/job.yaml
	$(call equiv_run,$(BUILD_REAL)/mtd_part/equiv) || { tail -n 30 $(@D)/run.log; exit 1; }
	tail -n 3 $(@D)/run.log
	touch $@

# ------------------------------------------------------------
# early sign-off: constraints of every level
# ------------------------------------------------------------

early: early-part early-top

early-part: $(PART_CI_DONE)
	signoff run $(PART_CONFIG) --early $(PART_EARLY)

early-top: $(TOP_SYNTH)/done
	signoff run $(TOP_CONFIG) --early $(TOP_SYNTH)/mtd_top.v

# ------------------------------------------------------------
# benches and sign-off
# ------------------------------------------------------------

test:
	BENCH_GRADE=$(GRADE) bash tb/run_bench.sh $(BENCH_SIMULATOR)

layout: layout-part layout-top

# Timing of each level's final layout, the part of sign-off that layout work is judged by.
SIGNOFF_CORES := 8

# The top's spine, x and y of its north-east corner in um, for the
# spare picture.
TOP_SPINE_CROP := $(if $(GRADE_SUFFIX),6939.84,6594.24),300

timing-part: layout-part
	signoff run $(PART_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff/part_timing -j $(SIGNOFF_CORES)

timing-top: layout-top
	signoff run $(TOP_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff/top_timing -j $(SIGNOFF_CORES)

# The README's picture of the routed top, about 760 pixels wide, drawn
# from its GDS with the cells in front and no supply wiring, the
# partition's for the physical design document, about 540 wide, and
# both levels' placement with the spare groups marked, the top's spine
# cut into four strips.
picture: layout-top flow/picture_cells.py flow/picture_spares.py
	$(KLAYOUT) -zz -r flow/picture_cells.py -rd gds=$(TOP_FINAL)/mtd_top.gds -rd out=$(IMAGES)/mtd_top.png \
	    -rd width=760 > $(TOP_LAYOUT)/picture.log 2>&1 || { tail -n 20 $(TOP_LAYOUT)/picture.log; exit 1; }
	$(call layout_picture,$(PART_LEFS),$(PART_FINAL)/mtd_part.def,$(IMAGES)/mtd_part.png,3.0)
	$(KLAYOUT) -zz -r flow/picture_spares.py -rd def=$(PART_FINAL)/mtd_part.def \
	    -rd lefs="$(filter-out %tech.lef,$(PART_LEFS))" -rd out=$(IMAGES)/mtd_part_spares.png -rd width=540 \
	    > $(PART_LAYOUT)/picture_spares.log 2>&1 || { tail -n 20 $(PART_LAYOUT)/picture_spares.log; exit 1; }
	$(KLAYOUT) -zz -r flow/picture_spares.py -rd def=$(TOP_FINAL)/mtd_top.def \
	    -rd lefs="$(filter-out %tech.lef,$(TOP_LEFS))" -rd out=$(IMAGES)/mtd_top_spares.png -rd width=760 \
	    -rd crop=0,0,$(TOP_SPINE_CROP) -rd strips=4 \
	    > $(TOP_LAYOUT)/picture_spares.log 2>&1 || { tail -n 20 $(TOP_LAYOUT)/picture_spares.log; exit 1; }

# The whole sign-off: the partition first, since the top's levels check
# reads its verdict, then the top over the peak window and, for the idle
# check, over the blanked sector, then the own checks, views, maps,
# pictures, the cell report and the global route at the other placement
# seeds. The own checks keep going past a miss, so that every one
# reports, and the run still ends in failure.
# SIGNOFF_FLAGS=--record renews the rows of runs/signoff.csv after a
# change that moves the main figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff-tops signoff-top-base

signoff: layout
	signoff run $(PART_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) signoff-tops
	$(MAKE) -k own-checks check-idle-power views check-views ir-maps picture cell-report grt-seeds

signoff-tops: signoff-top-base

signoff-top-base:
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_CORES) --only power \
	    -D window=idle -D window_from=idle_from_ns -D window_to=idle_to_ns

FORCE:
