source flow/stage.tcl
source flow/regions.tcl
write_stage_def 2_2_floorplan_macro
