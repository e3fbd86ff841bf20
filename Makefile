DESIGN = kilgore_jtl
UNPACK_SOURCES ?= 48
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_WORK = $(BUILD)/flow
SRAM_VIEWS = $(FLOW_WORK)/sram
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CELL_LIBERTY = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

include tools/tools.mk

NETLIST = $(SYNTH_DIR)/$(DESIGN).synth.v
RESULTS = $(LAYOUT_RESULTS)

.PHONY: all synth views floorplan place check clean
all: place check

# SRAM VIEWS FOR THE FLOW
views: $(SRAM_VIEWS)/.done
$(SRAM_VIEWS)/.done: flow/sram_views.py
	python3 flow/sram_views.py --out $(SRAM_VIEWS)
	touch $@

# SYNTHESIS
synth: $(NETLIST) $(SYNTH_DIR)/units.rpt
$(NETLIST): $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(SRAM_VIEWS)/.done
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
$(SYNTH_DIR)/units.rpt: $(NETLIST)
	$(SYNTHESIZE) units > $(SYNTH_DIR)/units.log 2>&1 || (tail -20 $(SYNTH_DIR)/units.log; exit 1)
	cat $@

# FLOORPLAN
# Every stage saves its database and a DEF. A new netlist or new constraints clear the layout, because the
# flow takes the synthesis results as given; after a change to the flow's own scripts, run clean or stage-%.
$(FLOW_WORK)/floorplan.mk: flow/floorplan.py $(NETLIST) $(SRAM_VIEWS)/.done
	python3 flow/floorplan.py --netlist $(NETLIST) --liberty $(CELL_LIBERTY) \
	  --macro-lef $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef --out $(FLOW_WORK)
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(wildcard constraints/*.sdc)
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $@
	cp constraints/$(DESIGN)_func.sdc $(RESULTS)/1_2_yosys.sdc
floorplan: $(FLOW_WORK)/floorplan.mk $(RESULTS)/1_2_yosys.v
	$(LAYOUT) floorplan

# PLACEMENT
place: floorplan
	$(LAYOUT) place

# One stage again from its saved input, as stage-3_3_place_gp
stage-%:
	$(LAYOUT) do-$*

# CHECKS
# The placed design against the floorplan and scan targets; CHECK_DEF names another layout.
CHECK_DEF ?= $(RESULTS)/3_place.def
check:
	CHECK_DEF=$(CHECK_DEF) FLOORPLAN_PLAN=$(FLOW_WORK)/floorplan.tcl FLOW_CONFIG=flow/config.mk \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  SRAM_LEF=$(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl

clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(SRAM_VIEWS)
	rm -f $(FLOW_WORK)/floorplan.*
	find $(SYNTH_DIR) -maxdepth 1 -type f -delete
