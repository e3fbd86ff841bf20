source flow/stage.tcl
write_stage_def 5_2_route
