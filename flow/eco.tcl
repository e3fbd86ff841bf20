# ECO ON THE ROUTED DATABASE
# Runs after detailed routing on every build. The routed wires are extracted, and only a layout with a
# setup, hold, slew, capacitance or fanout violation at either corner is changed: repair on the extracted
# wires, legalization of the new and resized cells alone, then routing of the nets they touch. A clean
# layout leaves the stage as it came.
set block [ord::get_db_block]
set eco_rounds 2
set eco_slew_margin 20
set eco_hold_margin 0.05
set report [open $::env(REPORTS_DIR)/eco.rpt w]

proc ::eco_violations {} {
  set counts {}
  foreach {check delay corner} {setup max slow hold min fast} {
    set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -corner $corner]
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
    dict set counts $check [list [llength $failing] $worst]
  }
  dict set counts slew [list [sta::max_slew_violation_count] 0.0]
  dict set counts capacitance [list [sta::max_capacitance_violation_count] 0.0]
  dict set counts fanout [list [sta::max_fanout_violation_count] 0.0]
  return $counts
}

# The extraction reaches timing through a SPEF, once for each corner.
proc ::eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  read_spef -corner slow $::env(RESULTS_DIR)/5_2_eco.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_2_eco.spef
}

proc ::eco_total {counts} {
  set total 0
  dict for {check figures} $counts {
    incr total [lindex $figures 0]
  }
  return $total
}

proc ::eco_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc ::eco_print {report label counts} {
  set line [format "%-8s" $label]
  dict for {check figures} $counts {
    lassign $figures count worst
    append line [format "  %s %d" $check $count]
    if {$check in {setup hold}} {
      append line [format " (worst %.3f ns)" $worst]
    }
  }
  puts $report $line
  puts "eco: $line"
}

eco_extract
set counts [eco_violations]
eco_print $report before $counts

set round 0
while {[eco_total $counts] > 0 && $round < $eco_rounds} {
  incr round
  set before [eco_snapshot]

  # REPAIR ON EXTRACTED WIRES
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -hold_margin $eco_hold_margin

  # LEGALIZE ONLY WHAT CHANGED
  # Unchanged cells are locked, so that the legalizer moves only new and resized cells and their wires
  # stay valid.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # REROUTE THE TOUCHED NETS
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts $report [format "round %d: %d cells new or changed, %d nets routed again" $round [llength $changed] \
    [dict size $nets]]

  eco_extract
  set counts [eco_violations]
  eco_print $report after $counts
}
if {$round == 0} {
  puts $report "no violation: the layout is unchanged"
}
close $report
