export DESIGN_NAME = kilgore_jtl
export PLATFORM = sky130hd

# DESIGN
# The netlist comes from synthesis and the constraints from constraints/, both read from the project's root.
export SYNTH_NETLIST_FILES ?= build/synth/kilgore_jtl.synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/kilgore_jtl_flow.sdc

# SRAM VIEWS
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(WORK_HOME)/sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# CORNERS
CELL_LIBS = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEWS)/$(SRAM)_slow.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_VIEWS)/$(SRAM)_fast.lib

# FLOORPLAN
# Die and core come from the floorplan script, which sizes them from the netlist.
export FLOORPLAN_PLAN = $(WORK_HOME)/floorplan.tcl
include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export POST_FLOORPLAN_TCL = flow/hooks/floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/hooks/macro_place.tcl
export POST_TAPCELL_TCL = flow/hooks/tapcell.tcl
export POST_PDN_TCL = flow/hooks/pdn.tcl

# PLACEMENT
# The regions of the read path are about a quarter full. A density just above that spreads the crossbars
# over the whole of their regions, which their routes need; at 0.55 they packed into the middle of each.
export PLACE_DENSITY = 0.32
export PRE_GLOBAL_PLACE_TCL = flow/hooks/pre_global_place.tcl
export PRE_RESIZE_TCL = flow/hooks/pre_resize.tcl
export POST_GLOBAL_PLACE_TCL = flow/hooks/global_place.tcl
export POST_RESIZE_TCL = flow/hooks/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/hooks/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# REPAIR
# Repair aims 20% under each slew limit: routed wires and the antenna buffers added after global routing
# came out slower than the estimates, and left 10 pins over 1.5 ns at ss in run R13b.
export SLEW_MARGIN = 20

# CLOCK TREE
# The trunks are built by hand before the tree, and the tree builder gets only the nets below them. Timing
# repair waits until the constraints are read again with the tree in place.
export PRE_CTS_TCL = flow/hooks/pre_cts.tcl
export POST_CTS_TCL = flow/hooks/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/hooks/global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = flow/hooks/detail_route.tcl

# ECO
# The ECO stage times the slow corner on the kit's maximum RC and the fast corner on its minimum, with
# the kit's nominal via resistances.
export ECO_RC_MAX = $(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_RC_MIN = $(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_VIA_LEF = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export POST_FILLCELL_TCL = flow/hooks/fill.tcl

# FINAL LAYOUT
export POST_FINAL_REPORT_TCL = flow/hooks/final_report.tcl
