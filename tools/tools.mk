# ============================================================
# tools.mk : tool commands for synthesis, layout, checks
# ============================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Scripts outside this folder find the tools by these names.
export GATESYN LAYPNR POPPY EQCHECK

# The layout tool by the name that make files outside this folder use
LAYOUT_TOOL  := $(LAYPNR)

SYNTH_VERSION := $(shell $(GATESYN) --version)

KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACRO    := $(if $(filter fast,$(GRADE)),RM_IHPSG13_1P_1024x64_c2_bm_bist,RM_IHPSG13_1P_2048x64_c2_bm_bist)
LIB_SLOW      := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib

# synthesis
# A grade other than the base passes its SRAM and its design's defines.
# $(call synth_run,LEVEL,OUT_DIR,SDC,RTL_FILES,DEFINES)
synth_run = env $(if $(filter fast,$(GRADE)),SYNTH_SRAM=$(SRAM_MACRO)) SYNTH_DEFINES="$(5)" \
    $(GATESYN) --run-record $(2)/run.json tools/synth.tcl \
    $(1) $(2) $(3) $(THREADS) $(4) > $(2)/synth.log 2>&1

# $(call synth_summary,OUT_DIR) prints the result and self-check lines of the log.
synth_summary = grep -hE '^Note: \[(FLOW-040|PROOF-001)\]' $(1)/synth.log

# layout
# $(call layout_run,SCRIPT) runs a layout script to its end with the flow's thread count.
layout_run = $(LAYPNR) -threads $(THREADS) -exit $(1)

# equivalence
# $(call equiv_reference,TOP,OUT_FILE,RTL_FILES,REMOVED_OUTPUTS[,DEFINES])
equiv_reference = $(GATESYN) ref --top $(1) --lib $(LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
    --threads $(THREADS) $(foreach port,$(4),--remove-port $(port)) $(foreach define,$(5),-D $(define)) \
    --findings $(2).found -o $(2) $(3)

# $(call equiv_job,TOP,CLOCKS,REFERENCE,WALL_S) writes the job file to standard output.
# Where the reference's findings show an x, an unset value or a case without a default,
# an x of the RTL may take any value in the netlist; else the netlist must match every value.
# Each clock name and library goes in quotes, as the job's list form wants.
equiv_job = golden_x=free; \
    if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(3).found; then golden_x=dont_care; fi; \
    sed -e 's|@TOP@|$(1)|g' \
    -e "s|@LIBS@|'$(LIB_SLOW)', '$(SRAM_LIB_SLOW)'|" \
    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(2),'$(clock)'))|" \
    -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@WALL@|$(4)|' -e 's|@THREADS@|$(THREADS)|' tools/equiv.job.in

# $(call equiv_run,DIR) runs the job in DIR, which must be a real folder.
equiv_run = (cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1)

# outputs that the RTL does not drive and the netlist does
# $(call drop_outputs,TOP,IN,OUT,PORTS)
drop_outputs = python3 tools/drop_outputs.py $(1) $(2) $(3) $(4)

# simulation
# make test runs both benches on the four-state simulator (simulate.sh).
# Verilator runs them only when its mode is named to the bench script.
BENCH_SIMULATOR := fourstate

comma := ,
space := $(subst ,, )
