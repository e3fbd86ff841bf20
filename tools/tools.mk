# SYNTHESIS: gatesyn
SYNTH_TOOL := gatesyn
SYNTH_THREADS ?= 8
SYNTHESIZE = DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(SRAM_VIEWS) \
  SYNTH_THREADS=$(SYNTH_THREADS) UNPACK_SOURCES=$(UNPACK_SOURCES) RTL_FILES="$(RTL_FILES)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" $(SYNTH_TOOL) tools/synth.tcl

# gatesyn's note that it relaxed a clock for one far-missed path (FLOW-040), shown after each synthesis
SYNTH_NOTES = grep -h "FLOW-040"

# LAYOUT: the stock flow on laypnr
# laypnr takes OpenROAD's commands, but the openroad binary can't read its databases, so stages pass DEF
# to other tools. The synthesis results are marked old, or the flow would rerun every stage on each call.
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
# The placer's own start is the pinned one; LAYOUT_SEED=N gives laypnr's placer another draw, on which
# floorplans are judged too.
LAYOUT_SEED ?=
LAYOUT_RESULTS = $(FLOW_WORK)/results/sky130hd/$(DESIGN)/base
LAYOUT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
  $(if $(LAYOUT_SEED),GLOBAL_PLACEMENT_ARGS="-random_seed $(LAYOUT_SEED)") SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  $(if $(POWER_TEST_VCD),POWER_TEST_TCL=tools/power_test.tcl POWER_AREA_PER_POWER=$(POWER_AREA_PER_POWER)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Tree options of laypnr's own: no tree is delayed for hold, since the trunk balances the regions by measured
# delay, leaves aim at 0.22 ns of slew at the slow corner (fewer levels over the wide south regions), and
# with no skew limit on purpose timing repair keeps the tree as built.
LAYOUT_CTS_ARGS = -no_tree_balance -max_slew 0.22 -max_skew 0

# Any laypnr session on a saved stage, for the project's own checks.
LAYOUT_SHELL = $(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS)

# laypnr opens every file it writes with a line that names itself and its build ("generated-by: laypnr 0.25.0
# source=..."). The handoff views that the project commits take their own line in its place.
LAYOUT_STAMP = generated-by:

# laypnr only warns of a constraint that matches nothing: an object not found (STA-0349 to STA-0366,
# STA-0101) or an exception with an empty list (STA-0470 to STA-0479). The stage logs are searched for them.
LAYOUT_LOGS = $(FLOW_WORK)/logs/sky130hd/$(DESIGN)/base
LAYOUT_UNMATCHED = grep -H -E '\[WARNING STA-(03(49|51|53|61|63|66)|047[0-9]|0101)\]'

include tools/equiv.mk
include tools/sim.mk
include tools/mutant_proofs.mk
