# SYNTHESIS: gatesyn
SYNTH_TOOL := gatesyn
SYNTH_THREADS ?= 8
SYNTHESIZE = DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(SRAM_VIEWS) \
  SYNTH_THREADS=$(SYNTH_THREADS) UNPACK_SOURCES=$(UNPACK_SOURCES) RTL_FILES="$(RTL_FILES)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT: the stock flow on laypnr
# laypnr takes OpenROAD's commands, but the openroad binary can't read its databases, so stages pass DEF
# to other tools. The synthesis results are marked old, or the flow would rerun every stage on each call.
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
LAYOUT_RESULTS = $(FLOW_WORK)/results/sky130hd/$(DESIGN)/base
LAYOUT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(NETLIST) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Any laypnr session on a saved stage, for the project's own checks.
LAYOUT_SHELL = $(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS)
