source flow/stage.tcl
write_stage_def 3_4_place_resized
