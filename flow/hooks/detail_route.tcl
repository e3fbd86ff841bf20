source flow/stage.tcl
source flow/eco.tcl
write_stage_def 5_2_route
