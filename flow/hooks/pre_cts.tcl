# A tie cell that abuts some cells breaks npc.2, so every legalization keeps a site free on both its sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/clock_trunk.tcl
