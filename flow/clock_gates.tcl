source $::env(FLOORPLAN_PLAN)

# REGIONAL CLOCK GATES AT THEIR TAPS
# After global placement each gate moves to the trunk tap nearest to the centre of the registers that it
# drives. Gates that share a tap stand side by side, and detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]
set report [open $::env(REPORTS_DIR)/clock_gates.rpt w]
puts $report [format "%-40s %6s %9s %9s %-8s" gate sinks centre_x centre_y tap]
set at_tap {}
foreach inst [$block getInsts] {
  if {![string match *dlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $sinks / $dbu}]
  set centre_y [expr {$sum_y / $sinks / $dbu}]

  set nearest {}
  set best 1e30
  foreach tap [dict get $::floorplan taps] {
    set distance [expr {hypot([dict get $tap x] - $centre_x, [dict get $tap y] - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $tap
    }
  }
  set tap_name [dict get $nearest name]
  dict incr at_tap $tap_name
  set order [dict get $at_tap $tap_name]
  set width [[$inst getMaster] getWidth]
  set x [expr {round([dict get $nearest x] * $dbu) + ($order - 1) * ($width + 4 * $site_w)}]
  set y [expr {round([dict get $nearest y] * $dbu)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $report [format "%-40s %6d %9.1f %9.1f %-8s" [$inst getName] $sinks $centre_x $centre_y $tap_name]
}
close $report
