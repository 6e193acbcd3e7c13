# ============================================================
# budgets.mk : path budgets of a layout at a grade's constraints
# ============================================================

# inputs
# Each may point at an earlier layout, for example the base's, to be
# timed at this grade's constraints. The SRAM is the one that layout holds.
BUDGET_PART_NETLIST ?= $(BUILD)/mtd_part/final/mtd_part.v
BUDGET_TOP_NETLIST  ?= $(BUILD)/mtd_top/final/mtd_top.v
BUDGET_PART_SPEF    ?= $(SIGNOFF_RUNS)/$(PART_NAME)/parasitics
BUDGET_TOP_SPEF     ?= $(SIGNOFF_RUNS)/$(TOP_NAME)-peak/parasitics
BUDGET_SRAM         ?= $(SRAM_MACRO)
BUDGET_CONSTRAINTS  ?= $(CONSTRAINTS)
BUDGETS             ?= $(BUILD)/checks/budgets

# The margin is 5% of the grade's core period.
BUDGET_MARGIN ?= $(if $(GRADE_SUFFIX),0.490,0.567)

BUDGET_PART_MODES := func shift capture
BUDGET_CHIP_MODES := func standby
BUDGET_CORNERS    := slow fast

# sign-off's names of the corners, cells then SRAM
BUDGET_CELLS_slow := slow_1p08V_125C
BUDGET_CELLS_fast := fast_1p32V_m40C
BUDGET_SRAM_slow  := slow_1p08V_125C
BUDGET_SRAM_fast  := fast_1p32V_m55C

.PHONY: budgets budgets-part budgets-chip

# $(call budget_run,LEVEL,MODE,CORNER,TOP,NETLISTS,SPEF,PARTS,SDC)
define budget_run
mkdir -p $(BUDGETS)/$(1)/$(2)/$(3)
cd $(BUDGETS)/$(1)/$(2)/$(3) && \
    BUDGET_ROOT=$(CURDIR) BUDGET_TOP=$(strip $(4)) BUDGET_NETLISTS="$(abspath $(5))" BUDGET_MACROS=$(BUDGET_SRAM) \
    BUDGET_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(BUDGET_CELLS_$(3)).lib $(PLATFORM_DIR)/lib/$(BUDGET_SRAM)_$(BUDGET_SRAM_$(3)).lib" \
    BUDGET_SPEF=$(abspath $(6))/$(BUDGET_CELLS_$(3)).spef BUDGET_PARTS="$(strip $(7))" BUDGET_PART_SPEF=$(abspath $(BUDGET_PART_SPEF))/$(BUDGET_CELLS_$(3)).spef \
    BUDGET_SDC=$(strip $(8)) BUDGET_MODE=$(2) BUDGET_CORNER=$(BUDGET_CELLS_$(3)) BUDGET_ROLE=$(3) \
    BUDGET_MARGIN=$(BUDGET_MARGIN) BUDGET_OUT=$(abspath $(BUDGETS)/$(1)/$(2)/$(3)) \
    sta -no_splash -no_init -threads $(THREADS) -exit $(CURDIR)/scripts/budget_paths.tcl > sta.log 2>&1 || true
grep -qx "BUDGET PATHS DONE" $(BUDGETS)/$(1)/$(2)/$(3)/sta.log || \
    { echo "FAIL budgets: $(1) $(2) $(3) did not finish, see $(BUDGETS)/$(1)/$(2)/$(3)/sta.log"; exit 2; }

endef

budgets: budgets-part budgets-chip

# partition alone, at its own port budgets
budgets-part:
	$(foreach mode,$(BUDGET_PART_MODES),$(foreach corner,$(BUDGET_CORNERS),$(call budget_run,part,$(mode),$(corner),\
	    mtd_part,$(BUDGET_PART_NETLIST),$(BUDGET_PART_SPEF),,$(BUDGET_CONSTRAINTS)/mtd_part.$(mode).sdc)))
	python3 scripts/budget_classes.py --margin $(BUDGET_MARGIN) \
	    $(foreach mode,$(BUDGET_PART_MODES),$(addprefix $(BUDGETS)/part/$(mode)/,$(BUDGET_CORNERS)))

# top and partitions as one netlist, at the top's constraints
budgets-chip:
	$(foreach mode,$(BUDGET_CHIP_MODES),$(foreach corner,$(BUDGET_CORNERS),$(call budget_run,chip,$(mode),$(corner),\
	    mtd_top,$(BUDGET_PART_NETLIST) $(BUDGET_TOP_NETLIST),$(BUDGET_TOP_SPEF),u_part0 u_part1 u_part2 u_part3,\
	    $(BUDGET_CONSTRAINTS)/mtd_top.$(mode).sdc)))
	python3 scripts/budget_classes.py --margin $(BUDGET_MARGIN) \
	    $(foreach mode,$(BUDGET_CHIP_MODES),$(addprefix $(BUDGETS)/chip/$(mode)/,$(BUDGET_CORNERS)))
