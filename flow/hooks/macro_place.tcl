source flow/stage.tcl
source flow/regions.tcl
source flow/place_regions.tcl
write_stage_def 2_2_floorplan_macro
