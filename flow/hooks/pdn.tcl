source flow/stage.tcl
source flow/supply_pins.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage_def 2_4_floorplan_pdn
