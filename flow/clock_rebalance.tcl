source flow/clock_regions.tcl

# BALANCE ON GLOBAL ROUTES
# The balance at the tree measures wires estimated from the placement, and after routing the long trunk
# legs and the trees came out up to 0.35 ns off from it (run R20). With the global routes in place, every
# delay cell comes out and the regions are padded again on the routes' parasitics.
set removed [remove_pads]
set padded [pad_regions -global_routing]
puts "clock balance on global routes: $removed delay cells removed, $padded inserted"
report_regions $::env(REPORTS_DIR)/clock_regions_grt.rpt -global_routing
