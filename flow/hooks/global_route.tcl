source flow/stage.tcl

# ANTENNAS
# The margin leaves room for the wires that detailed routing adds to each net.
repair_antennas -iterations 5 -ratio_margin 30

# SLEW AFTER THE ANTENNA REPEATERS
# The router mends antennas with repeaters as well as diodes, after the flow's last repair, and a
# repeater at the far end of a long wire left its input over the slew limit (run R14a: 1.501 ns against
# 1.5). Repair runs once more on global-route parasitics, and the nets that it changes are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
write_stage_def 5_1_grt
report_stage_timing 5_1_grt
