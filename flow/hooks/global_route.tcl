source flow/stage.tcl

# ANTENNAS
# The margin leaves room for the wires that detailed routing adds to each net.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
write_stage_def 5_1_grt
report_stage_timing 5_1_grt
