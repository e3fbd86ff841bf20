# DEF AT THE END OF EACH STAGE
# Other tools read the layout as DEF, so every stage leaves one beside its database.
proc ::write_stage_def {stage} {
  write_def $::env(RESULTS_DIR)/$stage.def
}

# WORST SETUP SLACK PER PATH GROUP
# One group per capture clock, plus recovery (asynchronous) and the bounded crossings (path delay), at the slow
# corner with the derates and uncertainty of the constraints and wires estimated from the placement.
proc ::report_stage_slack {stage} {
  estimate_parasitics -placement
  set report [open $::env(REPORTS_DIR)/$stage.slack.rpt w]
  puts $report [format "%-14s %10s %10s %10s" group wns_ns tns_ns failing]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 -corner slow]
    if {![llength $worst]} {
      continue
    }
    set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0 -corner slow]
    set total [tcl::mathop::+ 0.0 {*}[lmap path $failing { get_property $path slack }]]
    puts $report [format "%-14s %10.3f %10.3f %10d" $group [get_property [lindex $worst 0] slack] $total \
      [llength $failing]]
  }
  close $report
  report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/$stage.paths.rpt
}

# SETUP AND HOLD PER PATH GROUP AND CORNER
# Worst slack and total negative slack of each group at both corners, with the parasitics already in the
# session (placement estimates, global routes or an extraction).
proc ::report_stage_timing {stage} {
  set report [open $::env(REPORTS_DIR)/$stage.timing.rpt w]
  puts $report [format "%-14s %-5s %-5s %10s %10s %8s" group corner check wns_ns tns_ns failing]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
          continue
        }
        set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 \
          -corner $corner]
        if {![llength $worst]} {
          continue
        }
        set failing [find_timing_paths -path_delay $delay -path_group [list $group] \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -corner $corner]
        set total [tcl::mathop::+ 0.0 {*}[lmap path $failing { get_property $path slack }]]
        puts $report [format "%-14s %-5s %-5s %10.3f %10.3f %8d" $group $corner $check \
          [get_property [lindex $worst 0] slack] $total [llength $failing]]
      }
    }
  }
  close $report
  report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/$stage.paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/$stage.hold_paths.rpt
}
