source flow/stage.tcl
source flow/clock_gates.tcl
source flow/scan_stitch.tcl
source flow/guards.tcl
write_stage_def 3_3_place_gp
report_stage_slack 3_3_place_gp
