# REPAIR ROUNDS OF THE FUNCTIONAL ECO
# Each round extracts the routed layout at both corners (maximum RC at slow, minimum at fast, in openroad
# as flow/eco_extract.tcl does it), counts the violations, and repairs them with the released cells held.
# New and resized cells are legalized with the released ones locked, and only the nets that they touch
# are routed again.
proc eco_extract_corners {} {
  set def $::env(RESULTS_DIR)/6_0_eco.def
  write_def $def
  set ::env(ECO_DEF) $def
  set ::env(ECO_EXTRACTIONS) {}
  foreach {corner rules} [list slow $::env(ECO_RC_MAX) fast $::env(ECO_RC_MIN)] {
    set spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
    file delete $spef
    lappend ::env(ECO_EXTRACTIONS) $rules $spef
  }
  exec openroad -no_init -no_splash -exit flow/eco_extract.tcl > $::env(LOG_DIR)/6_0_eco_extract.log 2>@1
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
    if {![file isfile $spef]} {
      error "no $corner extraction; see $::env(LOG_DIR)/6_0_eco_extract.log"
    }
    read_spef -corner $corner $spef
  }
}

proc eco_count {} {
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

proc eco_line {label counts} {
  set line [format "%-8s" $label]
  set total 0
  dict for {check figures} $counts {
    lassign $figures count worst
    incr total $count
    append line [format "  %s %d" $check $count]
    if {$check in {setup hold}} {
      append line [format " (worst %.3f ns)" $worst]
    }
  }
  return [list $total $line]
}

proc eco_repair_rounds {report rounds released route_args} {
  set block [ord::get_db_block]
  eco_extract_corners
  lassign [eco_line before [eco_count]] total line
  puts $report $line
  for {set round 1} {$round <= $rounds && $total > 0} {incr round} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup_margin 0 -hold_margin 0

    # A released cell that the repair moved goes back to its place before the new cells are legalized.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      if {[dict exists $released $name]} {
        if {[lrange [dict get $released $name] 1 2] ne [$inst getLocation]} {
          puts $report "  $name moved by the repair, put back"
          $inst setLocation {*}[lrange [dict get $released $name] 1 2]
        }
        if {[dict get $before $name] ne $now} {
          lappend changed $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      } elseif {![dict exists $before $name] || [dict get $before $name] ne $now} {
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
    set nets {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
    detailed_route {*}$route_args
    puts $report [format "round %d: %d cells new or changed, %d nets routed again" $round [llength $changed] \
      [dict size $nets]]
    eco_extract_corners
    lassign [eco_line after [eco_count]] total line
    puts $report $line
  }
}
