source flow/stage.tcl
source flow/clock_balance.tcl

# PORT BUDGETS AGAINST THE TREE
# The constraints are read again with the tree in place, so that port delays count from the registers'
# mean clock arrival, and repair then works to those.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
if {[info exists ::env(SCAN_ENABLE_KEEP)]} {
  set scan_enable_keep 0
  source flow/scan_enable_keep.tcl
}

estimate_parasitics -placement
write_stage_def 4_1_cts
report_stage_timing 4_1_cts
