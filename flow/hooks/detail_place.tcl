source flow/stage.tcl
write_stage_def 3_5_place_dp
write_def $::env(RESULTS_DIR)/3_place.def
report_stage_slack 3_5_place_dp
