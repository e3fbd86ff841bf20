# ECO ON THE ROUTED DATABASE
# Runs after detailed routing on every build. The routed wires are extracted, the clock regions are
# balanced on them, and a layout with a setup, hold, slew, capacitance or fanout violation at either
# corner is repaired on them. Each change is legalized alone and only the nets it touches are routed
# again. A layout whose regions are balanced and whose timing is clean leaves the stage as it came.
set block [ord::get_db_block]
set eco_rounds 2
set eco_clock_rounds 2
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

# EXTRACTION
# The slow corner takes the kit's maximum RC and the fast corner its minimum, each through a SPEF. On the
# flow's own nominal rules the regions balanced within 0.27 ns, and on the maximum ones the same layout
# spread by 0.44 ns, since the long trunk legs gain more than the short ones (run R20). The extraction
# runs in openroad on a DEF of the layout (flow/eco_extract.tcl), because the layout tool's own
# extractor, with the same rules and vias, still put the latest clock regions 0.14 ns earlier than the
# sign-off's extraction does.
proc ::eco_extract {corners} {
  set def $::env(RESULTS_DIR)/5_2_eco.def
  write_def $def
  set ::env(ECO_DEF) $def
  set ::env(ECO_EXTRACTIONS) {}
  foreach corner $corners {
    set spef $::env(RESULTS_DIR)/5_2_eco_$corner.spef
    file delete $spef
    lappend ::env(ECO_EXTRACTIONS) [expr {$corner eq "slow" ? $::env(ECO_RC_MAX) : $::env(ECO_RC_MIN)}] $spef
  }
  exec openroad -no_init -no_splash -exit flow/eco_extract.tcl > $::env(LOG_DIR)/5_2_eco_extract.log 2>@1
  foreach corner $corners {
    set spef $::env(RESULTS_DIR)/5_2_eco_$corner.spef
    if {![file isfile $spef]} {
      error "no $corner extraction; see $::env(LOG_DIR)/5_2_eco_extract.log"
    }
    read_spef -corner $corner $spef
  }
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

# LEGALIZE ONLY WHAT CHANGED, ROUTE WHAT IT TOUCHED
# Unchanged cells are locked, so that the legalizer moves only new and resized cells and the other
# wires stay valid. The nets of changed cells, and the nets that lost a cell, are routed again.
proc ::eco_commit {before extra_nets} {
  set block [ord::get_db_block]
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
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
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
  return [list [llength $changed] [dict size $nets]]
}

# CLOCK REGIONS ON EXTRACTED WIRES
# The balance before routing works on estimated wires, and after routing its regions were up to 0.35 ns
# apart (run R20). Here each region is measured on the extraction, the targets are the latest arrivals
# that the regions would have without their delay cells, and the cells are swapped, removed or added to
# meet them.
source flow/clock_regions.tcl
for {set round 1} {$round <= $eco_clock_rounds} {incr round} {
  eco_extract slow
  set before [eco_snapshot]
  set ::touched_nets {}
  global_route -start_incremental
  set changes [pad_regions -extracted unpadded]
  if {!$changes} {
    global_route -end_incremental
    puts $report "clock round $round: every region within [format %.2f $::balance_tolerance] ns of its target"
    break
  }
  lassign [eco_commit $before $::touched_nets] cells nets
  puts $report [format "clock round %d: %d delay cells added, swapped or removed, %d cells new or changed, %d nets routed again" \
    $round $changes $cells $nets]
}

eco_extract {slow fast}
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
  lassign [eco_commit $before {}] cells nets
  puts $report [format "round %d: %d cells new or changed, %d nets routed again" $round $cells $nets]

  eco_extract {slow fast}
  set counts [eco_violations]
  eco_print $report after $counts
}
if {$round == 0} {
  puts $report "no violation: nothing repaired"
}
close $report
