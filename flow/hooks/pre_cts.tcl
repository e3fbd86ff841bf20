# A tie cell that abuts some cells breaks npc.2, so every legalization keeps a site free on both its sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Regional gates move to their taps, with a copy at each further tap that holds enough of their
# registers, before the trunk joins them; the netlist of the CI stage keeps the gates of the RTL.
source flow/clock_gates.tcl
source flow/clock_trunk.tcl

# WORKLOAD POWER
if {[info exists ::env(POWER_TEST_TCL)]} {
  source $::env(POWER_TEST_TCL)
}

# SCAN ENABLE TREE
if {[info exists ::env(SCAN_ENABLE_KEEP)]} {
  set scan_enable_keep 1
  source flow/scan_enable_keep.tcl
}
