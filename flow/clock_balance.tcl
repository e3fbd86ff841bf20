source flow/clock_regions.tcl

# BALANCE AT THE TREE
pad_regions -placement

# The tree is held from here on, so that timing repair sizes data paths only.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set net [output_net $inst]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [is_clock_buffer $inst]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
report_regions $::env(REPORTS_DIR)/clock_regions.rpt -placement
