DESIGN = kilgore_jtl
UNPACK_SOURCES ?= 40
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
# The netlist that the layout takes; release 1.2 lays out its own.
LAYOUT_NETLIST ?= $(NETLIST)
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
$(NETLIST): $(RTL_FILES) tools/synth.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_common.sdc $(SRAM_VIEWS)/.done
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_NOTES) $(SYNTH_DIR)/synth.log || true
$(SYNTH_DIR)/units.rpt: $(NETLIST)
	$(SYNTHESIZE) units > $(SYNTH_DIR)/units.log 2>&1 || (tail -20 $(SYNTH_DIR)/units.log; exit 1)
	cat $@

# FLOORPLAN
# Every stage saves its database and a DEF. A new netlist or new constraints clear the layout, because the
# flow takes the synthesis results as given; after a change to the flow's own scripts, run clean or stage-%.
# FLOORPLAN_CORE gives the core's width and height in um, in place of the utilization target's.
FLOORPLAN_CORE ?=
$(FLOW_WORK)/floorplan.mk: flow/floorplan.py $(LAYOUT_NETLIST) $(SRAM_VIEWS)/.done
	python3 flow/floorplan.py --netlist $(LAYOUT_NETLIST) --liberty $(CELL_LIBERTY) \
	  --macro-lef $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef --out $(FLOW_WORK) \
	  $(if $(FLOORPLAN_CORE),--core $(FLOORPLAN_CORE))
# FLOW_SDC names the constraints that the layout flow reads.
FLOW_SDC ?= constraints/$(DESIGN)_flow.sdc
$(RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(wildcard constraints/*.sdc)
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
	cp $(LAYOUT_NETLIST) $@
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
floorplan: $(FLOW_WORK)/floorplan.mk $(RESULTS)/1_2_yosys.v
	$(LAYOUT) floorplan

# PLACEMENT
place: floorplan
	$(LAYOUT) place

# One stage again from its saved input, as stage-3_3_place_gp
stage-%:
	$(LAYOUT) do-$*

# CHECKS
# The placed design against the floorplan and scan targets; CHECK_DEF names another layout, and
# CHECK_STAGE=global one that is not legalized yet.
CHECK_DEF ?= $(RESULTS)/3_place.def
CHECK_STAGE ?= detailed
check:
	CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) SYNTH_NETLIST=$(LAYOUT_NETLIST) FLOORPLAN_PLAN=$(FLOW_WORK)/floorplan.tcl FLOW_CONFIG=flow/config.mk \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  SRAM_LEF=$(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl

# CI STAGE
# Synthesis, floorplan and global placement with the scan stitch and the guards of its hook, then the DEF
# and netlist of that stage, both written from its saved database. The layout flow decides whether the
# stage is out of date, so its database is always handed to it. A constraint that matches nothing is only
# a warning in the logs of the stages, so ci-flow fails on those lines.
.PHONY: ci-flow equiv ci-early ci-check FORCE
CI_DIR = $(BUILD)/ci
CI_ODB = $(RESULTS)/3_3_place_gp.odb
CI_DEF = $(CI_DIR)/$(DESIGN).gp.def
CI_NETLIST = $(CI_DIR)/$(DESIGN).gp.v
CI_LOGS = $(foreach stage,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp,$(LAYOUT_LOGS)/$(stage).log)
ci-flow: $(CI_DEF) $(CI_NETLIST)
	$(LAYOUT_UNMATCHED) $(CI_LOGS); test $$? -eq 1
$(CI_ODB): $(FLOW_WORK)/floorplan.mk $(RESULTS)/1_2_yosys.v FORCE
	$(LAYOUT) $@
$(CI_DEF) $(CI_NETLIST) &: $(CI_ODB) flow/write_stage.tcl
	mkdir -p $(CI_DIR)
	STAGE_ODB=$(CI_ODB) STAGE_DEF=$(CI_DEF) STAGE_NETLIST=$(CI_NETLIST) TAP_CELL=sky130_fd_sc_hd__tapvpwrvgnd_1 \
	  $(LAYOUT_SHELL) flow/write_stage.tcl
FORCE:

# The netlist of the CI stage against the RTL; EQUIV_NETLIST names another netlist, EQUIV_DIR another folder.
EQUIV_NETLIST ?= $(CI_NETLIST)
EQUIV_DIR ?= $(CI_DIR)/equiv
equiv: $(EQUIV_NETLIST) $(RTL_FILES) $(SRAM_VIEWS)/.done
	$(EQUIVALENCE)

# Constraints and taps of the CI stage, then its floorplan and scan targets.
ci-early: $(CI_DEF)
	signoff run signoff/$(DESIGN).toml -j 8 --early $(CI_DEF) --out $(CI_DIR)/early
ci-check: $(CI_DEF)
	$(MAKE) --no-print-directory check CHECK_DEF=$(CI_DEF) CHECK_STAGE=global

# PICTURE
# A small and a large PNG of a placed layout; PICTURE_DEF names another one.
PYTHON_EXE ?= python3
PICTURE_DEF ?= $(RESULTS)/3_place.def
PICTURE_MARK ?=
PICTURE_DIR = $(BUILD)/pictures
PICTURE_NAME = $(PICTURE_DIR)/$(basename $(notdir $(PICTURE_DEF)))
.PHONY: picture
picture: $(PICTURE_DEF)
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DEF) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --tap-cell sky130_fd_sc_hd__tapvpwrvgnd_1 --floorplan $(FLOW_WORK)/floorplan.json $(if $(PICTURE_MARK),--mark $(PICTURE_MARK)) \
	  --png $(PICTURE_NAME).png 1200 --png $(PICTURE_NAME)_large.png 4800

# The global router's congestion report of the last routing over the floorplan.
CONGESTION_REPORT ?= $(FLOW_WORK)/reports/sky130hd/$(DESIGN)/base/congestion.rpt
.PHONY: congestion-map
congestion-map: $(CONGESTION_REPORT)
	mkdir -p $(PICTURE_DIR)
	python3 scripts/congestion_map.py $(CONGESTION_REPORT) --floorplan $(FLOW_WORK)/floorplan.json \
	  --png $(PICTURE_DIR)/congestion_global_route.png

clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(SRAM_VIEWS)
	rm -rf $(CI_DIR) $(PICTURE_DIR) $(SIM_DIR) $(EQUIV_FINAL_DIR) $(HANDOFF_DIR) $(HANDOFF_WORK)
	rm -f $(FLOW_WORK)/floorplan.*
	find $(SYNTH_DIR) -maxdepth 1 -type f -delete

# CLOCK TREE, ROUTING AND FINAL LAYOUT
# Each stage starts from the saved result of the one before, and stage-% runs one of them again
# (stage-4_1_cts, stage-5_1_grt, stage-5_2_route, stage-5_3_fillcell, stage-finish).
.PHONY: cts route final clock-report
cts: place
	$(LAYOUT) cts
route: cts
	$(LAYOUT) route
final: route
	$(LAYOUT) finish gds

# CLOCK REPORT
# Insertion and skew with OCV against the clock targets, the regions, the clock gate enables and the gated
# share. Each corner and mode is a session of its own on the sign-off's extractions (maximum RC at ss, minimum
# RC at ff), so make signoff runs it after the sign-off. CLOCK_DEF, CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST name
# another layout and its extractions.
CLOCK_DEF ?= $(RESULTS)/6_final.def
CLOCK_SPEF_SLOW ?= $(BUILD)/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef
CLOCK_SPEF_FAST ?= $(BUILD)/signoff/$(DESIGN)/parasitics/ff_n40C_1v95.spef
CLOCK_LIBS_SLOW = $(CELL_LIBERTY) $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_slow.lib
CLOCK_LIBS_FAST = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_fast.lib
CLOCK_DIR = $(FLOW_WORK)/clock
CLOCK_REPORT = $(FLOW_WORK)/clock_report.txt

# One session: corner, mode, extraction, libraries. A session that fails shows the end of its log.
define clock_session
CLOCK_CORNER=$(1) CLOCK_MODE=$(2) CLOCK_SDC=constraints/$(DESIGN)_$(2).sdc CLOCK_SPEF=$(3) CLOCK_LIBS="$(4)" \
  CLOCK_DEF=$(CLOCK_DEF) CLOCK_RESULTS=$(CLOCK_DIR)/$(1)_$(2).results \
  TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  SRAM_LEF=$(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(LAYOUT_SHELL) scripts/clock_measure.tcl > $(CLOCK_DIR)/$(1)_$(2).log 2>&1 || \
  { echo "clock session $(1) $(2) failed:"; tail -5 $(CLOCK_DIR)/$(1)_$(2).log; };
endef

clock-report:
	@rm -rf $(CLOCK_DIR) $(CLOCK_REPORT)
	@mkdir -p $(CLOCK_DIR)
	@$(call clock_session,ss,func,$(CLOCK_SPEF_SLOW),$(CLOCK_LIBS_SLOW)) \
	$(call clock_session,ss,shift,$(CLOCK_SPEF_SLOW),$(CLOCK_LIBS_SLOW)) \
	$(call clock_session,ff,func,$(CLOCK_SPEF_FAST),$(CLOCK_LIBS_FAST)) \
	$(call clock_session,ff,shift,$(CLOCK_SPEF_FAST),$(CLOCK_LIBS_FAST)) \
	CLOCK_DIR=$(CLOCK_DIR) CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	  tclsh scripts/clock_report.tcl > $(CLOCK_REPORT); \
	  status=$$?; sed -n '/^TARGETS/,$$p' $(CLOCK_REPORT); \
	  grep -q '^CLOCK REPORT PASS' $(CLOCK_REPORT) || status=1; \
	  echo "$(CLOCK_REPORT)"; exit $$status

# NETLIST SIMULATIONS
# Scan shift and the reset check take the netlist of the CI stage, the latency runs the routed netlist. A
# NETLIST given on the command line replaces all three, and SCAN_CHAINS another listing of the chains.
.PHONY: scan-sim reset-sim latency-check
SIM_DIR = $(BUILD)/sim
sim_netlist = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(1))
SCAN_NETLIST = $(call sim_netlist,$(CI_NETLIST))
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
RESET_NETLIST = $(call sim_netlist,$(CI_NETLIST))
LATENCY_NETLIST = $(call sim_netlist,$(RESULTS)/6_final.v)

# The kit's SRAM model prints every access, so the runs take a quiet copy of it.
SIM_SRAM_MODEL = $(SIM_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.v
$(SIM_SRAM_MODEL): $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.tmp
	grep -q 'parameter VERBOSE = 0 ;' $@.tmp
	mv $@.tmp $@

# A run passes only on a clean exit and the bench's own verdict line. Without a verdict the log's end is shown.
define sim_verdict
status=$$?; grep -E '$(2)' $(1); \
  grep -q -E '^$(3) (PASS|FAIL)' $(1) || grep -v warning $(1) | tail -20; \
  if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(1); then echo "$(1): exit $$status"; exit 1; fi
endef

scan-sim: $(SIM_SRAM_MODEL)
	@mkdir -p $(SIM_DIR)/scan
	python3 scripts/scan_bench.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SIM_DIR)/scan/scan_shift_tb.sv
	$(SIMULATE_NETLIST) $(SIM_SRAM_MODEL) $(SCAN_NETLIST) $(SIM_DIR)/scan/scan_shift_tb.sv --top scan_shift_tb \
	  > $(SIM_DIR)/scan/sim.log 2>&1; $(call sim_verdict,$(SIM_DIR)/scan/sim.log,^(chain|SCAN),SCAN)

reset-sim: $(SIM_SRAM_MODEL)
	@mkdir -p $(SIM_DIR)/reset
	python3 scripts/reset_bench.py --netlist $(RESET_NETLIST) --out $(SIM_DIR)/reset/reset_x_tb.sv
	$(SIMULATE_NETLIST) $(SIM_SRAM_MODEL) $(RESET_NETLIST) $(SIM_DIR)/reset/reset_x_tb.sv --top reset_x_tb \
	  > $(SIM_DIR)/reset/sim.log 2>&1; $(call sim_verdict,$(SIM_DIR)/reset/sim.log,\] ERROR|unknown|known at|^RESET,RESET X)

# The project's bench on the RTL, every run that design.json lists, in the four-state simulator.
.PHONY: bench-sim
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB ?= tb/$(DESIGN)_tb.sv
bench-sim: $(SIM_SRAM_MODEL)
	@mkdir -p $(SIM_DIR)/bench
	@rm -f $(SIM_DIR)/bench/*.log
	status=0; for run in $(BENCH_RUNS); do \
	  $(SIMULATE_RTL) $(SIM_SRAM_MODEL) $(BENCH_RTL) $(BENCH_TB) --top $(DESIGN)_tb +test=$$run \
	    > $(SIM_DIR)/bench/$$run.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS$$' $(SIM_DIR)/bench/$$run.log \
	    || grep -q 'BENCH FAIL' $(SIM_DIR)/bench/$$run.log; then status=1; \
	    grep -v warning $(SIM_DIR)/bench/$$run.log | tail -20; echo "$$run: exit $$code, FAIL"; \
	  else echo "$$run: BENCH PASS"; fi; \
	done; exit $$status

# LATENCY ON THE ROUTED NETLIST
# Every run of the bench on the routed netlist, LATENCY_JOBS at a time, from the project's root, where the
# bench finds its cases. Each run leaves its log and its exit code with its seconds, and the script reads
# them all. A run without lane traffic prints no latency figure, so it must be listed in LATENCY_NO_TRAFFIC
# with a reason in LATENCY_REASON_<run>. Every run of the bench carries traffic now.
LATENCY_RUNS ?= $(BENCH_RUNS)
LATENCY_NO_TRAFFIC ?=
LATENCY_JOBS ?= 4
LATENCY_DIR = $(SIM_DIR)/latency
LATENCY_BENCH ?= tb/$(DESIGN)_tb.sv
# The latency count of a row, from "Kilgore-JTL ports and registers", section "Sample output"
LATENCY_CYCLES = 5

latency-check: $(SIM_SRAM_MODEL)
	@test -f $(LATENCY_NETLIST) || { echo "missing $(LATENCY_NETLIST)"; exit 1; }
	@mkdir -p $(LATENCY_DIR)
	@rm -f $(LATENCY_DIR)/*.log $(LATENCY_DIR)/*.exit
	@$(MAKE) --no-print-directory -j $(LATENCY_JOBS) $(foreach run,$(LATENCY_RUNS),$(LATENCY_DIR)/$(run).log)
	python3 scripts/latency_check.py --cycles $(LATENCY_CYCLES) --netlist $(LATENCY_NETLIST) \
	  $(foreach run,$(LATENCY_NO_TRAFFIC),--no-traffic '$(run)=$(LATENCY_REASON_$(run))') \
	  $(foreach run,$(LATENCY_RUNS),$(LATENCY_DIR)/$(run).log)

# The runs took 4 to 12 s each on the routed netlist of R15, four side by side on a loaded machine, so a run
# still going after two minutes is taken as hung. A time-out is recorded as its exit code and fails the check.
$(LATENCY_DIR)/%.log: SIM_THREADS = 2
$(LATENCY_DIR)/%.log: SIM_TIME_LIMIT_S = 120
$(LATENCY_DIR)/%.log: FORCE
	@echo "latency run $*"
	@start=$$(date +%s); \
	  $(SIMULATE_NETLIST) $(SIM_SRAM_MODEL) $(LATENCY_NETLIST) $(LATENCY_BENCH) --top $(DESIGN)_tb +test=$* \
	    > $@ 2>&1; \
	  echo "exit $$? seconds $$(($$(date +%s) - start))" > $(LATENCY_DIR)/$*.exit

# CONTINUOUS INTEGRATION
# The lock, the bench, its mutants and its coverage on the RTL (coverage since the RTL freeze), the bench
# again in the four-state simulator, the reference model's enumeration and generated files, then the flow
# through global placement with its equivalence proof, early sign-off and floorplan check.
.PHONY: ci model-test bench-check
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_THREADS ?= 8

model-test:
	python3 -m unittest discover -s tests -p 'test_model*.py'

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/bench

# The mutants of release 1.0 take most of the time, so they run beside the rest, in a make of their own,
# since the layout flow must not run under make -j. Their log follows the rest's.
.PHONY: ci-mutants ci-rest
ci: model-test
	mkdir -p $(BUILD)/ci
	$(MAKE) --no-print-directory ci-mutants > $(BUILD)/ci/mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) --no-print-directory ci-rest; rest=$$?; \
	wait $$mutants; status=$$?; cat $(BUILD)/ci/mutants.log; \
	echo "ci: release 1.0's bench, mutants and coverage exit $$status, the rest exit $$rest"; \
	test $$status -eq 0 && test $$rest -eq 0
ci-mutants: bench-check
ci-rest: bench-sim ci-flow equiv ci-early ci-check eco-bench-check lp-bench-check lp-compare r13-bench-check

# FINAL NETLIST AGAINST THE CI STAGE
# With scan_en and test_mode free, so that the proof takes in the scan paths and every copy of a regional clock
# gate. EQUIV_FINAL_NETLIST names another netlist and EQUIV_FINAL_GOLDEN another netlist of the CI stage.
.PHONY: equiv-final
EQUIV_FINAL_NETLIST ?= $(RESULTS)/6_final.v
EQUIV_FINAL_GOLDEN ?= $(CI_NETLIST)
EQUIV_FINAL_DIR ?= $(BUILD)/equiv_final
equiv-final: $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_GOLDEN) $(SRAM_VIEWS)/.done
	$(EQUIVALENCE_FINAL)

# SIGN-OFF
# From a clean checkout: the layout to GDS, the handoff views, which the sign-off compares with the
# committed ones, the whole sign-off run, then the project's own scripts on the same layout, the proof of
# its final netlist against the CI stage and the simulations on its routed netlist. Every step runs even
# after a failure, and the target fails if any step did. SIGNOFF_FLAGS=--record writes the run's figures
# to runs/signoff.csv.
# SIGNOFF_RELEASES names the releases to sign off, release 1.3 alone by default and all four with
# SIGNOFF_RELEASES="1.0 1.1 1.2 1.3". A sign-off also reads the layout that its frozen start comes from:
# release 1.3 starts from release 1.2's final layout, release 1.2 from release 1.1's, and the ECO of
# release 1.1 runs on release 1.0's. The inputs of the layouts are built one at a time, then the layouts
# run side by side, each a make of its own with no job server between them (the layout flow failed under
# make -j 2). Release 1.0's runs in the foreground, and releases 1.2 and 1.3 write their logs to
# $(BUILD)/lp-layout.log and $(BUILD)/r13-layout.log. The sign-offs then run one after the other, in
# release order. SIGNOFF_JOBS=2 runs two side by side, each then with fewer SIGNOFF_THREADS, but two
# sign-offs at six threads each ran out of memory on 48 GB (run R24).
.PHONY: signoff signoff-base
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 1
SIGNOFF_RELEASES ?= 1.3
signoff_target_1.0 = signoff-base
signoff_target_1.1 = signoff-eco
signoff_target_1.2 = signoff-lp
signoff_target_1.3 = signoff-r13
signoff_chosen = $(filter $(1),$(SIGNOFF_RELEASES))
SIGNOFF_TARGETS = $(strip $(foreach release,1.0 1.1 1.2 1.3,$(if $(call signoff_chosen,$(release)),$(signoff_target_$(release)))))
SIGNOFF_UNKNOWN = $(filter-out 1.0 1.1 1.2 1.3,$(SIGNOFF_RELEASES))

# Layouts and inputs of the chosen releases
# signoff-eco makes the ECO's layout itself, so it is laid out here only for release 1.2 without 1.1.
SIGNOFF_BASE_LAYOUT = $(call signoff_chosen,1.0 1.1 1.2)
SIGNOFF_ECO_LAYOUT = $(if $(call signoff_chosen,1.1),,$(call signoff_chosen,1.2))
SIGNOFF_LP_LAYOUT = $(call signoff_chosen,1.2 1.3)
SIGNOFF_R13_LAYOUT = $(call signoff_chosen,1.3)
SIGNOFF_INPUTS = $(strip $(if $(SIGNOFF_BASE_LAYOUT),$(NETLIST)) $(SRAM_VIEWS)/.done \
  $(if $(SIGNOFF_LP_LAYOUT),$(LP_NETLIST) $(POWER_TEST_VCD_FILE) $(LP_CELL_LEF)) \
  $(if $(call signoff_chosen,1.1 1.2),eco-bench) $(if $(SIGNOFF_R13_LAYOUT),$(R13_NETLIST) r13-bench))

define background_layout
{ $(MAKE) $(1) > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }; } & layouts="$$layouts $$!";
endef

signoff:
	@test -n "$(SIGNOFF_TARGETS)" && test -z "$(SIGNOFF_UNKNOWN)" \
	  || { echo "SIGNOFF_RELEASES=\"$(SIGNOFF_RELEASES)\": name one or more of 1.0 1.1 1.2 1.3"; exit 1; }
	status=0; layouts=; \
	$(MAKE) $(SIGNOFF_INPUTS) || status=1; \
	$(if $(SIGNOFF_LP_LAYOUT),$(call background_layout,lp-layout)) \
	$(if $(SIGNOFF_R13_LAYOUT),$(call background_layout,r13-layout)) \
	$(if $(SIGNOFF_BASE_LAYOUT),$(MAKE) final $(if $(SIGNOFF_ECO_LAYOUT),eco-layout) || status=1;) \
	for layout in $$layouts; do wait $$layout || status=1; done; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) $(SIGNOFF_TARGETS) || status=1; \
	exit $$status

signoff-base: final
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	$(MAKE) equiv-final || status=1; \
	$(MAKE) scan-sim NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) reset-sim NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check CHECK_DEF=$(RESULTS)/6_final.def || status=1; \
	$(MAKE) latency-check || status=1; \
	exit $$status

# HANDOFF
# The views that chip integration reads, all from the final layout, in one folder with a manifest. Each view
# is then read back by the tool that would use it, and the manifest is written only after every read-back
# has passed. HANDOFF_RUN names the run that made the layout.
.PHONY: handoff handoff-views handoff-check handoff-selftest
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff-work
HANDOFF_RUN ?= unrecorded
HANDOFF_MODE = func
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MAX_RC_CORNER = ss_100C_1v60
MIN_RC_CORNER = ff_n40C_1v95
HANDOFF_SIGNAL_LAYERS = met1 met2 met3 met4
HANDOFF_SUPPLY_LAYER = met5
HANDOFF_JOBS ?= 3
FINAL_ODB = $(RESULTS)/6_final.odb
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
TIMER = sta -no_splash -no_init -exit

# Liberty of each corner. The SRAM has a typical view only, so the flow's slow and fast copies of it stand in
# at the other corners.
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
sram_liberty_ss_100C_1v60 = $(SRAM_VIEWS)/$(SRAM)_slow.lib
sram_liberty_tt_025C_1v80 = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
sram_liberty_ff_n40C_1v95 = $(SRAM_VIEWS)/$(SRAM)_fast.lib
corner_liberty = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(sram_liberty_$(1))

HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_MODE)_$(corner).lib)
HANDOFF_SDC = $(foreach mode,func common shift,$(HANDOFF_DIR)/constraints/$(DESIGN)_$(mode).sdc) \
  $(HANDOFF_DIR)/$(DESIGN)_chip_clocks.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN).v \
  $(HANDOFF_DIR)/$(DESIGN).pg.v $(HANDOFF_DIR)/$(DESIGN).max.spef $(HANDOFF_DIR)/$(DESIGN).min.spef $(HANDOFF_SDC)

handoff: handoff-check
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --design $(DESIGN) --run "$(HANDOFF_RUN)" \
	  --notes views/handoff_notes.txt --out $(HANDOFF_DIR)/manifest.txt
handoff-views: $(HANDOFF_VIEWS)

# Parasitics
# Sign-off's own extraction leaves one SPEF a corner: maximum RC at ss, nominal at tt and minimum at ff.
# The timing models take each corner's, and the handoff the two extremes.
HANDOFF_EXTRACTION = $(HANDOFF_WORK)/signoff
$(HANDOFF_EXTRACTION)/.done: $(RESULTS)/6_final.def $(SIGNOFF_CONFIG)
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(HANDOFF_JOBS) --out $(HANDOFF_EXTRACTION)
	for corner in $(HANDOFF_CORNERS); do test -s $(HANDOFF_EXTRACTION)/parasitics/$$corner.spef || exit 1; done
	touch $@
$(HANDOFF_DIR)/$(DESIGN).max.spef: $(HANDOFF_EXTRACTION)/.done
	mkdir -p $(@D)
	cp $(HANDOFF_EXTRACTION)/parasitics/$(MAX_RC_CORNER).spef $@
$(HANDOFF_DIR)/$(DESIGN).min.spef: $(HANDOFF_EXTRACTION)/.done
	mkdir -p $(@D)
	cp $(HANDOFF_EXTRACTION)/parasitics/$(MIN_RC_CORNER).spef $@

# Timing models
# The mode's constraints without set_driving_cell, which would count the input driver into every arc.
MODEL_SDC = $(HANDOFF_WORK)/sdc/$(DESIGN)_$(HANDOFF_MODE).sdc
$(MODEL_SDC): constraints/$(DESIGN)_$(HANDOFF_MODE).sdc constraints/$(DESIGN)_common.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/$(DESIGN)_common.sdc > $(@D)/$(DESIGN)_common.sdc
	sed 's#constraints/$(DESIGN)_common.sdc#$(@D)/$(DESIGN)_common.sdc#' $< > $@
	grep -q '^source $(@D)/$(DESIGN)_common.sdc' $@
	! grep -H set_driving_cell $@ $(@D)/$(DESIGN)_common.sdc

# One session a corner, with only that corner's Liberty loaded.
$(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_MODE)_%.lib: $(FINAL_ODB) $(HANDOFF_EXTRACTION)/.done $(MODEL_SDC) \
  scripts/handoff_model.tcl scripts/handoff_view_header.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	FINAL_ODB=$(FINAL_ODB) MODEL_LIBERTY="$(call corner_liberty,$*)" MODEL_SDC=$(MODEL_SDC) \
	  MODEL_SPEF=$(HANDOFF_EXTRACTION)/parasitics/$*.spef MODEL_LIBRARY=$(DESIGN)_$(HANDOFF_MODE)_$* \
	  MODEL_MODE=$(HANDOFF_MODE) MODEL_LIB=$@ DESIGN=$(DESIGN) LAYOUT_STAMP="$(LAYOUT_STAMP)" \
	  $(LAYOUT_SHELL) scripts/handoff_model.tcl > $(HANDOFF_WORK)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/model_$*.log; rm -f $@; exit 1; }

# Abstract, netlists, GDS and constraints
$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL_ODB) scripts/handoff_lef.tcl scripts/handoff_view_header.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	FINAL_ODB=$(FINAL_ODB) ABSTRACT_LEF=$@ LAYOUT_STAMP="$(LAYOUT_STAMP)" \
	  $(LAYOUT_SHELL) scripts/handoff_lef.tcl > $(HANDOFF_WORK)/logs/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/lef.log; rm -f $@; exit 1; }
$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pg.v &: $(FINAL_ODB) scripts/handoff_netlist.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	FINAL_ODB=$(FINAL_ODB) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v PG_NETLIST=$(HANDOFF_DIR)/$(DESIGN).pg.v \
	  $(LAYOUT_SHELL) scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/logs/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/netlist.log; exit 1; }
$(HANDOFF_DIR)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN)_chip_clocks.sdc: constraints/$(DESIGN)_chip_clocks.sdc
	mkdir -p $(@D)
	cp $< $@

# Read-back
# The abstract with the kit's technology LEF in the layout tool, each model as a block in the timer, each
# SPEF on the final netlist, and the netlist with supply pins and the chip's clock definitions linked
# against the cell and SRAM Liberty.
CHECK_LEF = TECH_LEF=$(TECH_LEF) DESIGN=$(DESIGN) SIGNAL_LAYERS="$(HANDOFF_SIGNAL_LAYERS)" \
  SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) $(LAYOUT_SHELL) scripts/handoff_check_lef.tcl
CHECK_LIBERTY = DESIGN=$(DESIGN) CHECK_DIR=$(HANDOFF_WORK)/check $(TIMER) scripts/handoff_check_liberty.tcl
CHECK_NETLIST = DESIGN=$(DESIGN) $(TIMER) scripts/handoff_check_netlist.tcl
CHECK_CLOCKS = DESIGN=$(DESIGN) CHECK_DIR=$(HANDOFF_WORK)/check CHECK_LIBERTY="$(call corner_liberty,$(MAX_RC_CORNER))" \
  $(TIMER) scripts/handoff_check_clocks.tcl
handoff-check: handoff-views
	@rm -f $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $(HANDOFF_WORK)/check
	ABSTRACT_LEF=$(HANDOFF_DIR)/$(DESIGN).lef $(CHECK_LEF)
	for lib in $(HANDOFF_LIBS); do MODEL_LIB=$$lib $(CHECK_LIBERTY) || exit 1; done
	CHECK_LIBERTY="$(call corner_liberty,$(MAX_RC_CORNER))" NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN).max.spef $(CHECK_NETLIST)
	CHECK_LIBERTY="$(call corner_liberty,$(MIN_RC_CORNER))" NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN).min.spef $(CHECK_NETLIST)
	CHECK_LIBERTY="$(call corner_liberty,$(MAX_RC_CORNER))" NETLIST=$(HANDOFF_DIR)/$(DESIGN).pg.v $(CHECK_NETLIST)
	NETLIST=$(HANDOFF_DIR)/$(DESIGN).v CHIP_CLOCKS=$(HANDOFF_DIR)/$(DESIGN)_chip_clocks.sdc $(CHECK_CLOCKS)

# Each read-back once on a broken copy of its view: it must fail, and with the message given.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest
define expect_failure
if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then echo "$(1): the read-back passed a broken view"; exit 1; fi; \
  grep -q -e '$(3)' $(HANDOFF_SELFTEST)/$(1).log \
    || { tail -5 $(HANDOFF_SELFTEST)/$(1).log; echo "$(1): failed for another reason"; exit 1; }; \
  echo "$(1): fails: $$(grep -m1 -e '$(3)' $(HANDOFF_SELFTEST)/$(1).log)"
endef
handoff-selftest: handoff-views
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST) $(HANDOFF_WORK)/check
	awk '/^  PIN / && !moved { pin = 1 } pin && !moved && /^ +RECT / { sub(/RECT.*/, "RECT 100 100 101 101 ;"); moved = 1 } \
	  { print }' $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_SELFTEST)/pin_inside.lef
	@$(call expect_failure,lef,ABSTRACT_LEF=$(HANDOFF_SELFTEST)/pin_inside.lef $(CHECK_LEF),does not reach the boundary)
	@for lib in $(HANDOFF_LIBS); do head -n -1 $$lib > $(HANDOFF_SELFTEST)/$$(basename $$lib); done
	@$(foreach lib,$(notdir $(HANDOFF_LIBS)),$(call expect_failure,$(lib),MODEL_LIB=$(HANDOFF_SELFTEST)/$(lib) \
	  $(CHECK_LIBERTY),syntax error);)
	awk '/^\*D_NET/ && !dropped { skipping = 1 } !skipping { print } skipping && /^\*END/ { skipping = 0; dropped = 1 }' \
	  $(HANDOFF_DIR)/$(DESIGN).max.spef > $(HANDOFF_SELFTEST)/net_dropped.max.spef
	awk '/^\*D_NET/ && !dropped { skipping = 1 } !skipping { print } skipping && /^\*END/ { skipping = 0; dropped = 1 }' \
	  $(HANDOFF_DIR)/$(DESIGN).min.spef > $(HANDOFF_SELFTEST)/net_dropped.min.spef
	@$(call expect_failure,max.spef,CHECK_LIBERTY="$(call corner_liberty,$(MAX_RC_CORNER))" NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  CHECK_SPEF=$(HANDOFF_SELFTEST)/net_dropped.max.spef $(CHECK_NETLIST),loaded nets without parasitics)
	@$(call expect_failure,min.spef,CHECK_LIBERTY="$(call corner_liberty,$(MIN_RC_CORNER))" NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  CHECK_SPEF=$(HANDOFF_SELFTEST)/net_dropped.min.spef $(CHECK_NETLIST),loaded nets without parasitics)
	for netlist in $(DESIGN).v $(DESIGN).pg.v; do \
	  sed '0,/sky130_fd_sc_hd__inv_2 /s//sky130_fd_sc_hd__inv_unknown /' $(HANDOFF_DIR)/$$netlist > $(HANDOFF_SELFTEST)/$$netlist; \
	done
	@$(foreach netlist,$(DESIGN).v $(DESIGN).pg.v,$(call expect_failure,$(netlist),CHECK_LIBERTY="$(call \
	  corner_liberty,$(MAX_RC_CORNER))" NETLIST=$(HANDOFF_SELFTEST)/$(netlist) $(CHECK_NETLIST),inv_unknown not found);)
	sed 's/u_gap_gate/u_gap_gates/' $(HANDOFF_DIR)/$(DESIGN)_chip_clocks.sdc > $(HANDOFF_SELFTEST)/$(DESIGN)_chip_clocks.sdc
	@$(call expect_failure,chip_clocks.sdc,NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  CHIP_CLOCKS=$(HANDOFF_SELFTEST)/$(DESIGN)_chip_clocks.sdc $(CHECK_CLOCKS),no gap gate output)

# RELEASE 1.1: THE LANE-LOSS ECO
# The RTL and bench of release 1.0 stay as they are. The ECO's patches are applied to copies under
# build/eco, whose synthesis gives the netlist that the ECO's sign-off compares with its final layout.
.PHONY: eco-rtl eco-bench eco-synth
ECO_DIR = $(BUILD)/eco
ECO_RTL_PATCH = eco/lane_lost_rtl.patch
ECO_BENCH_PATCH = eco/lane_lost_bench.patch
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).synth.v

eco-rtl: $(ECO_DIR)/rtl/.done
$(ECO_DIR)/rtl/.done: $(RTL_FILES) $(ECO_RTL_PATCH)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	touch $@

eco-bench: $(ECO_DIR)/tb/.done
$(ECO_DIR)/tb/.done: tb/$(DESIGN)_tb.sv $(ECO_BENCH_PATCH)
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/tb
	cp tb/$(DESIGN)_tb.sv $(ECO_DIR)/tb/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	touch $@

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_DIR)/rtl/.done tools/synth.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_common.sdc \
  $(SRAM_VIEWS)/.done
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_NOTES) $(SYNTH_DIR)/synth.log || true

# ECO LAYOUT
# The plan lists the cells to copy and the registers to add or rewire, from release 1.0's final netlist and
# the patched RTL's synthesized netlist. These rules name release 1.0's results by the layout's own folder,
# since the ECO's hand-off and checks run with RESULTS set to the ECO's folder.
# The stage runs on a copy of release 1.0's final database and leaves 6_1_fill.odb, from which the flow's
# last steps write the final database, DEF, netlist and GDS as for any layout.
.PHONY: eco-plan eco-layout eco-picture
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/$(DESIGN)/eco
ECO_PLAN = $(ECO_DIR)/plan.tcl
ECO_LAYOUT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco \
  SYNTH_NETLIST_FILES=$(NETLIST) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

eco-plan: $(ECO_PLAN)
$(ECO_PLAN): $(LAYOUT_RESULTS)/6_final.v $(ECO_NETLIST) flow/eco_cones.py
	python3 flow/eco_cones.py --old $(LAYOUT_RESULTS)/6_final.v --new $(ECO_NETLIST) --liberty $(CELL_LIBERTY) --out $@.tmp \
	  2> $(ECO_DIR)/plan.log || { cat $(ECO_DIR)/plan.log; exit 1; }
	grep -v '^changed' $(ECO_DIR)/plan.log
	mv $@.tmp $@

eco-layout: $(ECO_RESULTS)/6_final.def
$(ECO_RESULTS)/6_final.def: $(LAYOUT_RESULTS)/6_final.odb $(ECO_PLAN) flow/functional_eco.tcl flow/eco_scan.tcl \
  flow/eco_repair.tcl flow/eco_extract.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	for name in 6_0_start 5_route 6_1_fill; do cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/$$name.sdc; done
	ECO_PLAN=$(ECO_PLAN) ECO_START_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt $(ECO_LAYOUT) run \
	  RUN_SCRIPT=flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	test -f $(ECO_RESULTS)/6_1_fill.odb || { grep -B2 -A8 -m3 -E '^\[?ERROR|^Error' \
	  $(FLOW_WORK)/logs/sky130hd/$(DESIGN)/eco/6_0_eco.log; exit 1; }
	@# one call a step: under make -j they would start together, and GDS would find no final DEF yet
	$(ECO_LAYOUT) do-6_final.sdc
	$(ECO_LAYOUT) do-6_report
	$(ECO_LAYOUT) do-gds

# ECO SIGN-OFF
# The same steps as for release 1.0, on the ECO's layout: its handoff views, the sign-off run of its own
# configuration, the proof of its final netlist against the netlist that the cone copy left, with the test
# inputs free, the scan shift through its chains, the four-state reset, the clock report on its
# extractions, the floorplan and scan check, and the latency in every run of its bench on its routed netlist.
.PHONY: signoff-eco handoff-eco handoff-selftest-eco
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_eco
ECO_HANDOFF_RUN ?= unrecorded
ECO_SIM_DIR = $(BUILD)/sim-eco
ECO_BENCH_RUNS = $(shell python3 -c "import json, tomllib; \
  runs = json.load(open('eco/design.json'))['bench']['plusargs']; \
  runs += [a for b in tomllib.load(open('$(ECO_SIGNOFF_CONFIG)', 'rb')).get('extra_bench', []) for a in b['plusargs']]; \
  print(' '.join(a.split('=', 1)[1] for a in runs))")
ECO_VIEWS = RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(BUILD)/handoff-eco HANDOFF_WORK=$(BUILD)/handoff-eco-work \
  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) HANDOFF_RUN="$(ECO_HANDOFF_RUN)"

handoff-eco: eco-layout
	$(MAKE) handoff $(ECO_VIEWS)
handoff-selftest-eco: eco-layout
	$(MAKE) handoff-selftest $(ECO_VIEWS)

signoff-eco: eco-layout eco-bench
	status=0; \
	$(MAKE) handoff $(ECO_VIEWS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) equiv-final EQUIV_FINAL_NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_FINAL_GOLDEN=$(ECO_RESULTS)/6_0_cone_copy.v \
	  EQUIV_FINAL_DIR=$(BUILD)/equiv_final_eco || status=1; \
	$(MAKE) scan-sim NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt SIM_DIR=$(ECO_SIM_DIR) \
	  || status=1; \
	$(MAKE) reset-sim NETLIST=$(ECO_RESULTS)/6_final.v SIM_DIR=$(ECO_SIM_DIR) || status=1; \
	$(MAKE) clock-report CLOCK_DEF=$(ECO_RESULTS)/6_final.def CLOCK_DIR=$(FLOW_WORK)/clock-eco \
	  CLOCK_REPORT=$(FLOW_WORK)/clock_report_eco.txt CLOCK_SPEF_SLOW=$(ECO_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  CLOCK_SPEF_FAST=$(ECO_SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef || status=1; \
	$(MAKE) check CHECK_DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	$(MAKE) latency-check LATENCY_NETLIST=$(ECO_RESULTS)/6_final.v LATENCY_BENCH=$(ECO_DIR)/tb/$(DESIGN)_tb.sv \
	  LATENCY_RUNS="$(ECO_BENCH_RUNS)" SIM_DIR=$(ECO_SIM_DIR) || status=1; \
	exit $$status

# The ECO's final layout with its added cells marked in red
ECO_ADDED = $(ECO_DIR)/added_cells.txt
eco-picture: $(ECO_RESULTS)/6_final.def
	sed -n 's/^  added \([^ ]*\) .*/\1/p' $(FLOW_WORK)/reports/sky130hd/$(DESIGN)/eco/functional_eco.rpt > $(ECO_ADDED)
	$(MAKE) picture PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_MARK=$(ECO_ADDED)

# The ECO's lock, design and bench checks on the patched RTL and bench, in CI, and its lane-loss runs in
# the four-state simulator. The sign-off's bench check runs only the twelve runs of eco/design.json, not
# the lane-loss runs, which its configuration lists as an extra bench, so the simulator run is the one
# that passes or fails them here. Its mutants and coverage run in make signoff. eco-bench-sim runs every
# run of the ECO's bench in the simulator, and ECO_SIM_RUNS names fewer.
.PHONY: eco-bench-check eco-bench-sim
ECO_EXTRA_RUNS = $(filter-out $(BENCH_RUNS),$(ECO_BENCH_RUNS))
ECO_SIM_RUNS ?= $(ECO_BENCH_RUNS)
eco-bench-check: eco-rtl eco-bench
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/eco-bench
	$(MAKE) --no-print-directory eco-bench-sim ECO_SIM_RUNS="$(ECO_EXTRA_RUNS)"
eco-bench-sim: eco-rtl eco-bench
	$(MAKE) --no-print-directory bench-sim BENCH_RUNS="$(ECO_SIM_RUNS)" BENCH_RTL="$(ECO_RTL_FILES)" \
	  BENCH_TB=$(ECO_DIR)/tb/$(DESIGN)_tb.sv SIM_DIR=$(ECO_SIM_DIR)

# RELEASE 1.2: THE LOW-POWER REVISION
# Release 1.1's RTL with the power patch, in a copy under build/lp, and a new layout of its netlist in a
# flow folder of its own, on release 1.0's core, so that the outline and the pins stay where they were.
# Placement and repair price the power of the bench's workload, whose port waveforms come from a run of
# release 1.1's RTL.
.PHONY: lp-rtl lp-synth lp-layout lp-place lp-vcd
LP_DIR = $(BUILD)/lp
LP_RTL_PATCH = lp/low_power_rtl.patch
LP_RTL_FILES := $(addprefix $(LP_DIR)/,$(RTL_FILES))
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_NETLIST = $(LP_SYNTH_DIR)/$(DESIGN).synth.v

lp-rtl: $(LP_DIR)/rtl/.done
$(LP_DIR)/rtl/.done: $(ECO_DIR)/rtl/.done $(LP_RTL_PATCH)
	rm -rf $(LP_DIR)/rtl
	mkdir -p $(LP_DIR)/rtl
	cp $(ECO_RTL_FILES) $(LP_DIR)/rtl/
	patch -p1 -d $(LP_DIR) --no-backup-if-mismatch < $(LP_RTL_PATCH)
	touch $@

lp-synth: $(LP_NETLIST)
$(LP_NETLIST): private SYNTH_DIR = $(LP_SYNTH_DIR)
$(LP_NETLIST): private RTL_FILES = $(LP_RTL_FILES)
$(LP_NETLIST): $(LP_DIR)/rtl/.done tools/synth.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_common.sdc \
  $(SRAM_VIEWS)/.done
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_NOTES) $(SYNTH_DIR)/synth.log || true

LP_FLOW_WORK = $(BUILD)/flow-lp
LP_RESULTS = $(LP_FLOW_WORK)/results/sky130hd/$(DESIGN)/base
LP_CORE = 2988.62 1493.28
POWER_TEST_VCD_FILE = $(BUILD)/sim/workload/workload.vcd
POWER_AREA_PER_POWER ?= 3
# The cells' LEF that release 1.2's flow reads: a copy of the kit's that also lists the contacts which the
# cells' GDS has inside a pin and the kit's LEF leaves out, so that the router does not put its own contact
# partly over one (rule ct.1_b; runs R30 and R31). contacts.txt lists the contacts added.
LP_CELL_LEF = $(LP_DIR)/cells/sky130_fd_sc_hd_contacts.lef
$(LP_CELL_LEF): scripts/lef_cell_contacts.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/lef_cell_contacts.py $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $@.tmp > $(@D)/contacts.txt
	test -s $(@D)/contacts.txt
	mv $@.tmp $@

LP = $(MAKE) --no-print-directory FLOW_WORK=$(LP_FLOW_WORK) SRAM_VIEWS=$(SRAM_VIEWS) LAYOUT_NETLIST=$(LP_NETLIST) \
  SC_LEF=$(CURDIR)/$(LP_CELL_LEF) \
  FLOORPLAN_CORE="$(LP_CORE)" POWER_TEST_VCD=$(POWER_TEST_VCD_FILE) POWER_AREA_PER_POWER=$(POWER_AREA_PER_POWER) \
  READ_AT_SRAM=1 SCAN_ENABLE_KEEP=1 FLOW_SDC=constraints/$(DESIGN)_flow_lp.sdc SDC_FILE=constraints/$(DESIGN)_flow_lp.sdc

lp-vcd: $(POWER_TEST_VCD_FILE)
$(POWER_TEST_VCD_FILE): $(ECO_DIR)/rtl/.done $(ECO_DIR)/tb/.done $(SIM_SRAM_MODEL)
	mkdir -p $(@D)
	$(SIMULATE_RTL) $(SIM_SRAM_MODEL) $(ECO_RTL_FILES) $(ECO_DIR)/tb/$(DESIGN)_tb.sv --top $(DESIGN)_tb +test=workload \
	  $(SIM_VCD_OPTION) $@.tmp > $(@D)/workload.log 2>&1; $(call sim_verdict,$(@D)/workload.log,^BENCH,BENCH)
	mv $@.tmp $@

lp-place: $(LP_NETLIST) $(POWER_TEST_VCD_FILE) $(LP_CELL_LEF)
	$(LP) place

lp-layout: $(LP_RESULTS)/6_final.def
$(LP_RESULTS)/6_final.def: $(LP_NETLIST) $(POWER_TEST_VCD_FILE) $(LP_CELL_LEF) FORCE
	$(LP) final

# RELEASE 1.2 SIGN-OFF
# The same steps as for release 1.0 on the revision's layout: its handoff views, the sign-off run of its own
# configuration, the proof of its final netlist against the netlist of its own CI stage with the test inputs
# free, the scan shift through its chains, the four-state reset, the clock report on its extractions, the
# floorplan and scan check on its final layout, and the latency in every run of release 1.1's bench.
.PHONY: signoff-lp handoff-lp handoff-selftest-lp
LP_SIGNOFF_CONFIG = signoff/$(DESIGN)_lp.toml
LP_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_lp
LP_HANDOFF_RUN ?= unrecorded
LP_SIM_DIR = $(BUILD)/sim-lp
LP_CI_DIR = $(BUILD)/ci-lp
LP_VIEWS = RESULTS=$(LP_RESULTS) HANDOFF_DIR=$(BUILD)/handoff-lp HANDOFF_WORK=$(BUILD)/handoff-lp-work \
  SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) HANDOFF_RUN="$(LP_HANDOFF_RUN)"

handoff-lp: lp-layout
	$(MAKE) handoff $(LP_VIEWS)
handoff-selftest-lp: lp-layout
	$(MAKE) handoff-selftest $(LP_VIEWS)

signoff-lp: lp-layout eco-bench
	status=0; \
	$(MAKE) handoff $(LP_VIEWS) || status=1; \
	signoff run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_DIR) || status=1; \
	$(LP) $(LP_CI_DIR)/$(DESIGN).gp.v CI_DIR=$(LP_CI_DIR) || status=1; \
	$(MAKE) equiv-final EQUIV_FINAL_NETLIST=$(LP_RESULTS)/6_final.v EQUIV_FINAL_GOLDEN=$(LP_CI_DIR)/$(DESIGN).gp.v \
	  EQUIV_FINAL_DIR=$(BUILD)/equiv_final_lp || status=1; \
	$(MAKE) scan-sim NETLIST=$(LP_RESULTS)/6_final.v SCAN_CHAINS=$(LP_RESULTS)/scan_chains.txt SIM_DIR=$(LP_SIM_DIR) \
	  || status=1; \
	$(MAKE) reset-sim NETLIST=$(LP_RESULTS)/6_final.v SIM_DIR=$(LP_SIM_DIR) || status=1; \
	$(MAKE) clock-report CLOCK_DEF=$(LP_RESULTS)/6_final.def CLOCK_DIR=$(LP_FLOW_WORK)/clock \
	  CLOCK_REPORT=$(LP_FLOW_WORK)/clock_report.txt CLOCK_SPEF_SLOW=$(LP_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  CLOCK_SPEF_FAST=$(LP_SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef || status=1; \
	$(LP) check CHECK_DEF=$(LP_RESULTS)/6_final.def || status=1; \
	$(MAKE) latency-check LATENCY_NETLIST=$(LP_RESULTS)/6_final.v LATENCY_BENCH=$(ECO_DIR)/tb/$(DESIGN)_tb.sv \
	  LATENCY_RUNS="$(ECO_BENCH_RUNS)" SIM_DIR=$(LP_SIM_DIR) || status=1; \
	exit $$status

# RELEASE 1.2 IN CI
# The revision's lock, design and bench checks on its patched RTL with release 1.1's bench, and the
# lane-loss runs in the four-state simulator. Its mutants and coverage run in make signoff.
.PHONY: lp-bench-check lp-bench-sim
LP_SIM_RUNS ?= $(ECO_BENCH_RUNS)
lp-bench-check: lp-rtl eco-bench
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/lp-bench
	$(MAKE) --no-print-directory lp-bench-sim LP_SIM_RUNS="$(ECO_EXTRA_RUNS)"
lp-bench-sim: lp-rtl eco-bench
	$(MAKE) --no-print-directory bench-sim BENCH_RUNS="$(LP_SIM_RUNS)" BENCH_RTL="$(LP_RTL_FILES)" \
	  BENCH_TB=$(ECO_DIR)/tb/$(DESIGN)_tb.sv SIM_DIR=$(LP_SIM_DIR)

# RELEASE 1.2 AGAINST RELEASE 1.1
# A top of the design's name holds release 1.2's RTL and a copy of release 1.1's with every module renamed,
# both on the same inputs, and reports each cycle in which one of their outputs differs, whether the bench
# checks that output then or not. Every run of release 1.1's bench runs on it twice: built by Verilator with
# the options of the sign-off's bench check, and in the four-state simulator. A run passes only with the
# bench's own verdict, the comparison's and a clean exit. COMPARE_RTL names other release 1.2 files,
# COMPARE_RUNS fewer runs and COMPARE_DIR another folder.
.PHONY: lp-compare
COMPARE_DIR ?= $(BUILD)/lp-compare
COMPARE_RTL ?= $(LP_RTL_FILES)
COMPARE_RUNS ?= $(ECO_BENCH_RUNS)
COMPARE_JOBS ?= 4
COMPARE_TB = $(ECO_DIR)/tb/$(DESIGN)_tb.sv
COMPARE_FILES = $$(cat $(COMPARE_DIR)/rtl/files.txt)
COMPARE_BUILD = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module $(DESIGN)_tb -o bench --x-initial unique --x-assign unique --output-groups $(COMPARE_JOBS) \
  --output-split-cfuncs 1000
# Verilator stops at the first $error by default, so the limit is raised and each run counts every mismatch.
COMPARE_RUN = prlimit --fsize=50000000 --core=0 --stack=1000000000 $(COMPARE_DIR)/two_state/obj/bench \
  +verilator+seed+1 +verilator+error+limit+1000000 +period_ns=12.5

define compare_verdict
if [ "$$(tail -1 $(1))" = "exit 0" ] && grep -q '^BENCH PASS' $(1) && grep -q '^COMPARE PASS' $(1); then \
  echo "$(2) $(3): BENCH PASS, $$(grep -m1 '^COMPARE PASS' $(1))"; \
else \
  status=1; grep -m5 -E '^COMPARE|^BENCH' $(1); grep -v -i warning $(1) | tail -5; echo "$(2) $(3): FAIL"; \
fi;
endef

lp-compare: $(LP_DIR)/rtl/.done $(ECO_DIR)/rtl/.done $(ECO_DIR)/tb/.done $(SIM_SRAM_MODEL)
	rm -rf $(COMPARE_DIR)/rtl $(COMPARE_DIR)/two_state $(COMPARE_DIR)/four_state
	mkdir -p $(COMPARE_DIR)/two_state $(COMPARE_DIR)/four_state
	python3 scripts/compare_top.py --real $(COMPARE_RTL) --reference $(ECO_RTL_FILES) --out $(COMPARE_DIR)/rtl \
	  --cell-model $(COMPARE_DIR)/rtl/cell_models.sv
	$(COMPARE_BUILD) --Mdir $(abspath $(COMPARE_DIR))/two_state/obj $(SIM_SRAM_MODEL) $(COMPARE_DIR)/rtl/cell_models.sv \
	  $(COMPARE_FILES) $(COMPARE_TB) > $(COMPARE_DIR)/two_state/build.log 2>&1 \
	  || { tail -20 $(COMPARE_DIR)/two_state/build.log; exit 1; }
	$(MAKE) -s -C $(COMPARE_DIR)/two_state/obj -f Vbench.mk -j $(COMPARE_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(COMPARE_DIR)/two_state/compile.log 2>&1 || { tail -20 $(COMPARE_DIR)/two_state/compile.log; exit 1; }
	@echo $(COMPARE_RUNS) | tr ' ' '\n' | xargs -P $(COMPARE_JOBS) -I RUN sh -c \
	  '$(COMPARE_RUN) +test=RUN > $(COMPARE_DIR)/two_state/RUN.log 2>&1; echo "exit $$?" >> $(COMPARE_DIR)/two_state/RUN.log'
	@status=0; \
	for run in $(COMPARE_RUNS); do $(call compare_verdict,$(COMPARE_DIR)/two_state/$$run.log,two-state,$$run) done; \
	for run in $(COMPARE_RUNS); do \
	  $(SIMULATE_RTL) $(SIM_SRAM_MODEL) $(COMPARE_FILES) $(COMPARE_TB) --top $(DESIGN)_tb +test=$$run \
	    > $(COMPARE_DIR)/four_state/$$run.log 2>&1; echo "exit $$?" >> $(COMPARE_DIR)/four_state/$$run.log; \
	  $(call compare_verdict,$(COMPARE_DIR)/four_state/$$run.log,four-state,$$run) \
	done; exit $$status

# RELEASE 1.3: THE CAPTURE FIXES
# Release 1.2's RTL with the capture patch and release 1.1's bench with the capture runs, in copies under
# build/r13. Its netlist is laid out anew in a flow folder of its own, with release 1.2's settings, core,
# cell LEF and workload waveforms.
.PHONY: r13-rtl r13-bench r13-synth r13-place r13-layout r13-picture
R13_DIR = $(BUILD)/r13
R13_RTL_PATCH = r13/capture_rtl.patch
R13_BENCH_PATCH = r13/capture_bench.patch
R13_RTL_FILES := $(addprefix $(R13_DIR)/,$(RTL_FILES))
R13_BENCH = $(R13_DIR)/tb/$(DESIGN)_tb.sv
R13_SYNTH_DIR = $(R13_DIR)/synth
R13_NETLIST = $(R13_SYNTH_DIR)/$(DESIGN).synth.v

r13-rtl: $(R13_DIR)/rtl/.done
$(R13_DIR)/rtl/.done: $(LP_DIR)/rtl/.done $(R13_RTL_PATCH)
	rm -rf $(R13_DIR)/rtl
	mkdir -p $(R13_DIR)/rtl
	cp $(LP_RTL_FILES) $(R13_DIR)/rtl/
	patch -p1 -d $(R13_DIR) --no-backup-if-mismatch < $(R13_RTL_PATCH)
	touch $@

r13-bench: $(R13_DIR)/tb/.done
$(R13_DIR)/tb/.done: $(ECO_DIR)/tb/.done $(R13_BENCH_PATCH)
	rm -rf $(R13_DIR)/tb
	mkdir -p $(R13_DIR)/tb
	cp $(ECO_DIR)/tb/$(DESIGN)_tb.sv $(R13_DIR)/tb/
	patch -p1 -d $(R13_DIR) --no-backup-if-mismatch < $(R13_BENCH_PATCH)
	touch $@

r13-synth: $(R13_NETLIST)
$(R13_NETLIST): private SYNTH_DIR = $(R13_SYNTH_DIR)
$(R13_NETLIST): private RTL_FILES = $(R13_RTL_FILES)
$(R13_NETLIST): $(R13_DIR)/rtl/.done tools/synth.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_common.sdc \
  $(SRAM_VIEWS)/.done
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_NOTES) $(SYNTH_DIR)/synth.log || true

# R13 is release 1.2's call with another flow folder and netlist after its own. The later setting on make's
# command line wins, so release 1.3 keeps every other setting of release 1.2's layout.
R13_FLOW_WORK = $(BUILD)/flow-r13
R13_RESULTS = $(R13_FLOW_WORK)/results/sky130hd/$(DESIGN)/base
R13 = $(LP) FLOW_WORK=$(R13_FLOW_WORK) LAYOUT_NETLIST=$(R13_NETLIST)

r13-place: $(R13_NETLIST) $(POWER_TEST_VCD_FILE) $(LP_CELL_LEF)
	$(R13) place

r13-layout: $(R13_RESULTS)/6_final.def
$(R13_RESULTS)/6_final.def: $(R13_NETLIST) $(POWER_TEST_VCD_FILE) $(LP_CELL_LEF) FORCE
	$(R13) final

# The picture's make is told not to remake the final DEF (-o), because its rule would run the layout again.
r13-picture: r13-layout
	$(R13) picture PICTURE_DEF=$(R13_RESULTS)/6_final.def PICTURE_DIR=$(BUILD)/pictures-r13 -o $(R13_RESULTS)/6_final.def

# RELEASE 1.3 SIGN-OFF
# The steps of release 1.2's sign-off on release 1.3's layout, with a CI stage of its own for the proof of
# its final netlist, and the latency in every run of release 1.3's bench, the extra runs of its
# configuration included. The frozen check reads release 1.2's final DEF, which make signoff lays out too.
.PHONY: signoff-r13 handoff-r13 handoff-selftest-r13
R13_SIGNOFF_CONFIG = signoff/$(DESIGN)_r13.toml
R13_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_r13
R13_HANDOFF_RUN ?= unrecorded
R13_SIM_DIR = $(BUILD)/sim-r13
R13_CI_DIR = $(BUILD)/ci-r13
R13_DESIGN_RUNS = $(shell python3 -c "import json; \
  print(' '.join(a.split('=', 1)[1] for a in json.load(open('r13/design.json'))['bench']['plusargs']))")
R13_EXTRA_RUNS = $(shell python3 -c "import tomllib; config = tomllib.load(open('$(R13_SIGNOFF_CONFIG)', 'rb')); \
  print(' '.join(a.split('=', 1)[1] for b in config.get('extra_bench', []) for a in b['plusargs']))")
R13_BENCH_RUNS = $(R13_DESIGN_RUNS) $(R13_EXTRA_RUNS)
R13_VIEWS = RESULTS=$(R13_RESULTS) HANDOFF_DIR=$(BUILD)/handoff-r13 HANDOFF_WORK=$(BUILD)/handoff-r13-work \
  SIGNOFF_CONFIG=$(R13_SIGNOFF_CONFIG) HANDOFF_RUN="$(R13_HANDOFF_RUN)"

handoff-r13: r13-layout
	$(MAKE) handoff $(R13_VIEWS)
handoff-selftest-r13: r13-layout
	$(MAKE) handoff-selftest $(R13_VIEWS)

signoff-r13: r13-layout r13-bench
	status=0; \
	$(MAKE) handoff $(R13_VIEWS) || status=1; \
	signoff run $(R13_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(R13_SIGNOFF_DIR) || status=1; \
	$(R13) $(R13_CI_DIR)/$(DESIGN).gp.v CI_DIR=$(R13_CI_DIR) || status=1; \
	$(MAKE) equiv-final EQUIV_FINAL_NETLIST=$(R13_RESULTS)/6_final.v EQUIV_FINAL_GOLDEN=$(R13_CI_DIR)/$(DESIGN).gp.v \
	  EQUIV_FINAL_DIR=$(BUILD)/equiv_final_r13 || status=1; \
	$(MAKE) scan-sim NETLIST=$(R13_RESULTS)/6_final.v SCAN_CHAINS=$(R13_RESULTS)/scan_chains.txt SIM_DIR=$(R13_SIM_DIR) \
	  || status=1; \
	$(MAKE) reset-sim NETLIST=$(R13_RESULTS)/6_final.v SIM_DIR=$(R13_SIM_DIR) || status=1; \
	$(MAKE) clock-report CLOCK_DEF=$(R13_RESULTS)/6_final.def CLOCK_DIR=$(R13_FLOW_WORK)/clock \
	  CLOCK_REPORT=$(R13_FLOW_WORK)/clock_report.txt CLOCK_SPEF_SLOW=$(R13_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  CLOCK_SPEF_FAST=$(R13_SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef || status=1; \
	$(R13) check CHECK_DEF=$(R13_RESULTS)/6_final.def || status=1; \
	$(MAKE) latency-check LATENCY_NETLIST=$(R13_RESULTS)/6_final.v LATENCY_BENCH=$(R13_BENCH) \
	  LATENCY_RUNS="$(R13_BENCH_RUNS)" SIM_DIR=$(R13_SIM_DIR) || status=1; \
	exit $$status

# RELEASE 1.3 IN CI
# The lock, design and bench checks of release 1.3's configuration on its patched RTL and bench, then the
# extra runs of that configuration in the four-state simulator, since the sign-off's bench check runs only
# the twelve of the design description. Its mutants and coverage run in make signoff.
.PHONY: r13-bench-check r13-bench-sim
R13_SIM_RUNS ?= $(R13_BENCH_RUNS)
r13-bench-check: r13-rtl r13-bench
	signoff run $(R13_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/r13-bench
	$(MAKE) --no-print-directory r13-bench-sim R13_SIM_RUNS="$(R13_EXTRA_RUNS)"
r13-bench-sim: r13-rtl r13-bench
	$(MAKE) --no-print-directory bench-sim BENCH_RUNS="$(R13_SIM_RUNS)" BENCH_RTL="$(R13_RTL_FILES)" \
	  BENCH_TB=$(R13_BENCH) SIM_DIR=$(R13_SIM_DIR)
