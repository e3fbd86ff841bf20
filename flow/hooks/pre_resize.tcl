# WORKLOAD POWER
if {[info exists ::env(POWER_TEST_TCL)]} {
  source $::env(POWER_TEST_TCL)
}
