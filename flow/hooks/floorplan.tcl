source flow/stage.tcl
source flow/scan_swap.tcl
write_stage_def 2_1_floorplan
