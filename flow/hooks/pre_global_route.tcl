# ROUTING RESOURCES
# Lower layers keep more room for the pins, which eases detailed routing near the SRAMs. At 0.45 and 0.35
# on met1 and met2 global routing kept 5,000 to 13,000 tracks of overflow on three placer draws of the 46%
# floorplan, which detailed routing then cleared in about a minute with no violation (trial A2): the
# global router was holding back more of these layers than pin access needs.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# Tie cells keep a free site on both sides, as in the clock tree step.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# WORKLOAD POWER
if {[info exists ::env(POWER_TEST_TCL)]} {
  source $::env(POWER_TEST_TCL)
}
