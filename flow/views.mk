# ============================================================
# views.mk : hand-off views of both levels
# ============================================================

TOP_VIEWS     := $(BUILD)/mtd_top/views
VIEW_CORNERS  := slow typ fast
PART_SIGNOFF  ?= $(SIGNOFF_RUNS)/$(PART_NAME)
TOP_SIGNOFF   ?= $(SIGNOFF_RUNS)/$(TOP_NAME)-peak
VIEW_CHECKS   := $(BUILD)/checks/views

# sign-off's names of the corners
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Each level is handed over with its mode SDCs and the shared files
# that they source.
SHARED_SDC    := $(filter-out $(CONSTRAINTS)/mtd_%,$(wildcard $(CONSTRAINTS)/*.sdc))
PART_VIEW_SDC := $(wildcard $(CONSTRAINTS)/mtd_part.*.sdc) $(SHARED_SDC)
TOP_VIEW_SDC  := $(wildcard $(CONSTRAINTS)/mtd_top.*.sdc) $(SHARED_SDC)

# The timing views are written from a copy of the top's constraints in
# which drive.sdc sets nothing.
TOP_NO_DRIVERS := $(TOP_VIEWS)/no_drivers

.PHONY: views views-part views-top check-upf check-upf-bad check-views check-views-bad ir-maps ir-maps-bad

views: views-part views-top

# ------------------------------------------------------------
# Copies
# ------------------------------------------------------------

# $(call view_copy,SOURCE,TARGET)
view_copy = mkdir -p $(dir $(2)) && cp $(1) $(2).part && mv $(2).part $(2)

# $(call sdc_copy,SOURCE,TARGET)
sdc_copy = mkdir -p "$$(dirname $(2))" && \
    { echo "\# Generated copy of $(1) (sha256 $$(sha256sum < $(1) | cut -c1-16)), written by"; \
      echo "\# make views (flow/views.mk). Edit the source, never this copy."; \
      echo; cat $(1); } > $(2)

# A SPEF copy is taken only from a sign-off run that read this DEF.
# $(call signoff_spef,RUN,DEF,CORNER,TARGET)
define signoff_spef
hash=$$(sha256sum < $(2) | cut -c1-64); \
    grep -q "\"$$hash\"" $(1)/report.json || { echo "$(1) did not read $(2); run sign-off again"; exit 1; }
$(call view_copy,$(1)/parasitics/$(SIGNOFF_CORNER_$(3)).spef,$(4))
endef

# ------------------------------------------------------------
# Partition
# ------------------------------------------------------------

PART_HANDOFF := $(PART_VIEWS)/done $(PART_VIEWS)/mtd_part.gds $(PART_VIEWS)/mtd_part.v \
                $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/mtd_part_$(corner).spef) \
                $(addprefix $(PART_VIEWS)/constraints/,$(notdir $(PART_VIEW_SDC)))

views-part: $(PART_HANDOFF)

$(PART_VIEWS)/mtd_part.gds: $(PART_FINAL)/mtd_part.gds
	$(call view_copy,$<,$@)

$(PART_VIEWS)/mtd_part.v: $(PART_LAYOUT)/6_final.odb
	$(call view_copy,$(PART_FINAL)/mtd_part.v,$@)

$(PART_VIEWS)/mtd_part_%.spef: $(PART_SIGNOFF)/report.json $(PART_LAYOUT)/6_final.odb
	$(call signoff_spef,$(PART_SIGNOFF),$(PART_FINAL)/mtd_part.def,$*,$@)

$(PART_VIEWS)/constraints/%.sdc: $(CONSTRAINTS)/%.sdc
	$(call sdc_copy,$<,$@)

# ------------------------------------------------------------
# Top
# ------------------------------------------------------------

TOP_HANDOFF := $(TOP_VIEWS)/abstract.done $(TOP_VIEWS)/mtd_top.gds $(TOP_VIEWS)/mtd_top.v \
               $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/mtd_top_$(corner).spef) \
               $(addprefix $(TOP_VIEWS)/constraints/,$(notdir $(TOP_VIEW_SDC)))

views-top: $(TOP_HANDOFF) check-upf

$(TOP_VIEWS)/mtd_top.gds: $(TOP_FINAL)/mtd_top.gds
	$(call view_copy,$<,$@)

$(TOP_VIEWS)/mtd_top.v: $(TOP_LAYOUT)/6_final.odb
	$(call view_copy,$(TOP_FINAL)/mtd_top.v,$@)

$(TOP_VIEWS)/mtd_top_%.spef: $(TOP_SIGNOFF)/report.json $(TOP_LAYOUT)/6_final.odb
	$(call signoff_spef,$(TOP_SIGNOFF),$(TOP_FINAL)/mtd_top.def,$*,$@)

$(TOP_VIEWS)/constraints/%.sdc: $(CONSTRAINTS)/%.sdc
	$(call sdc_copy,$<,$@)

$(TOP_NO_DRIVERS)/done: $(wildcard $(CONSTRAINTS)/*.sdc)
	rm -rf $(@D)
	for file in $(filter-out $(CONSTRAINTS)/drive.sdc,$^); do \
	    $(call sdc_copy,$$file,$(@D)/$${file#$(CONSTRAINTS)/}); \
	done
	echo "# Driving cells are left out of the timing views." > $(@D)/drive.sdc
	touch $@

# Each corner's timing view is written in a run of its own, from the
# SDC without its driving cell.
$(TOP_VIEWS)/abstract.done: $(TOP_LAYOUT)/6_final.odb flow/mtd_top/abstract.tcl $(TOP_NO_DRIVERS)/done \
                            $(PART_VIEWS)/done
	for corner in $(VIEW_CORNERS); do \
	    $(call layout_stage,mtd_top,$(TOP_LAYOUT),none,6_final,setup abstract,abstract_$$corner,\
	        FLOW_SDC=$(TOP_NO_DRIVERS)/mtd_top.func.sdc FLOW_CORNER=$$corner FLOW_CLOCKS_BUILT=1 \
	        FLOW_VIEWS=$(PART_VIEWS) FLOW_ABSTRACT_DIR=$(TOP_VIEWS)); \
	done
	touch $@

# ------------------------------------------------------------
# Power intent against the final netlist
# ------------------------------------------------------------

# The clamp list of the hand-off is written by the clamp check itself.
check-upf: $(TOP_VIEWS)/mtd_top.v $(PART_VIEWS)/mtd_part.v
	python3 scripts/check_clamps.py --netlist $(TOP_VIEWS)/mtd_top.v --part-ports $(PART_VIEWS)/mtd_part.v \
	    --upf upf/mtd_top.upf --list $(TOP_VIEWS)/mtd_top.clamps.tsv

check-upf-bad: $(TOP_VIEWS)/mtd_top.v $(PART_VIEWS)/mtd_part.v
	mkdir -p $(VIEW_CHECKS)
	sed -f tests/cases/views/switched_isolation_supply.sed upf/mtd_top.upf > $(VIEW_CHECKS)/switched_isolation_supply.upf
	$(call expect_fault,upf,python3 scripts/check_clamps.py --netlist $(TOP_VIEWS)/mtd_top.v \
	    --part-ports $(PART_VIEWS)/mtd_part.v --upf $(VIEW_CHECKS)/switched_isolation_supply.upf \
	    --list $(VIEW_CHECKS)/switched_isolation_supply.tsv)

# ------------------------------------------------------------
# Top views against the pin plan and port budgets
# ------------------------------------------------------------

TOP_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/mtd_top_$(corner).lib)

# The supply taps follow the outline, so a grade other than the base
# reads a tap table of its own in the integration guide.
VIEW_TAPS := $(call grade_options,--tap-table "Fast grade supply taps")

check-views: $(TOP_VIEWS)/abstract.done
	python3 scripts/check_views.py --lef $(TOP_VIEWS)/mtd_top.lef $(addprefix --liberty ,$(TOP_VIEW_LIBS)) \
	    --plan doc/interface.rst --taps doc/integration.rst --signoff $(TOP_CONFIG) \
	    --report $(VIEW_CHECKS)/check_views.txt $(VIEW_TAPS)

# Each bad view is the current one with a fault written in by sed.
check-views-bad: $(TOP_VIEWS)/abstract.done
	mkdir -p $(VIEW_CHECKS)
	sed -f tests/cases/views/moved_pin.sed $(TOP_VIEWS)/mtd_top.lef > $(VIEW_CHECKS)/moved_pin.lef
	sed -f tests/cases/views/slow_output.sed $(TOP_VIEWS)/mtd_top_slow.lib > $(VIEW_CHECKS)/slow_output.lib
	$(call expect_fault,views_lef,python3 scripts/check_views.py --lef $(VIEW_CHECKS)/moved_pin.lef \
	    $(addprefix --liberty ,$(TOP_VIEW_LIBS)) --plan doc/interface.rst --taps doc/integration.rst \
	    --signoff $(TOP_CONFIG) --report $(VIEW_CHECKS)/moved_pin.txt $(VIEW_TAPS))
	$(call expect_fault,views_liberty,python3 scripts/check_views.py --lef $(TOP_VIEWS)/mtd_top.lef \
	    --liberty $(VIEW_CHECKS)/slow_output.lib --plan doc/interface.rst --taps doc/integration.rst \
	    --signoff $(TOP_CONFIG) --report $(VIEW_CHECKS)/slow_output.txt $(VIEW_TAPS))

# ------------------------------------------------------------
# IR drop maps
# ------------------------------------------------------------

ir-maps:
	$(or $(PYTHON_EXE),python3) scripts/ir_maps.py --run mtd_top=$(TOP_SIGNOFF) --run mtd_part=$(PART_SIGNOFF) \
	    --rail VDD_MTD=VDD --out $(IMAGES)

# A run whose far corner sags 30 mV, so the scaled sum breaks the limit.
ir-maps-bad:
	$(call expect_fault,ir_maps,$(or $(PYTHON_EXE),python3) scripts/ir_maps.py --run mtd_top=tests/cases/views/ir_bad \
	    --out $(VIEW_CHECKS)/ir_bad)

# ------------------------------------------------------------
# Views against an earlier release
# ------------------------------------------------------------

# The top's LEF (size, pins, taps) and its Liberty arcs that moved by
# more than 0.05 ns, against the views folder of an earlier release
# given as VIEWS_BEFORE. The bad case is a LEF without its size.
.PHONY: compare-views compare-views-bad
compare-views:
	@test -n "$(VIEWS_BEFORE)" || { echo "give VIEWS_BEFORE, an earlier release's views folder"; exit 1; }
	python3 scripts/compare_views.py --lef $(VIEWS_BEFORE)/mtd_top.lef $(TOP_VIEWS)/mtd_top.lef \
	    $(foreach corner,slow typ fast,--liberty $(VIEWS_BEFORE)/mtd_top_$(corner).lib $(TOP_VIEWS)/mtd_top_$(corner).lib) \
	    | tee $(TOP_VIEWS)/compare_views.txt

compare-views-bad:
	! python3 scripts/compare_views.py --lef tests/cases/compare_views/no_size.lef $(TOP_VIEWS)/mtd_top.lef
