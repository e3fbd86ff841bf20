source $::env(FLOORPLAN_PLAN)

# REGIONAL CLOCK GATES AT THEIR TAPS
# Before the clock trunk is built, the loads of each regional gate are grouped by their nearest trunk
# tap. Since the read path was split into bit columns, one gate's registers can lie under taps across
# the whole die, and the tree below such a gate spanned up to 2.9 mm and took up to 2.7 ns at ss (run
# R13a). So a gate is cloned once for each further tap that holds at least clone_min of its loads;
# smaller groups join the nearest tap that keeps a copy, and a gate with no such group stays whole at
# the tap nearest its loads' centre. Every copy takes the gate's clock, enable and test enable, drives
# only its own group, and stands at its tap, so that the trunk carries the clock across the die and no
# tree below a gate spans more than one tap's area. Gates that share a tap stand in a small block beside
# it, and detailed placement legalizes them.
# A group of three or more keeps a copy: at six, gates whose loads split into small groups stayed whole,
# and one such gate drove 15 registers and an SRAM over 750 um through four levels of tree, the one
# region that every other was padded up to (run R20).
set clone_min 3
set group_max 250
set block_columns 6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]

proc ::nearest_tap {x y names} {
  set found {}
  set best 1e30
  foreach tap [dict get $::floorplan taps] {
    if {[llength $names] && [dict get $tap name] ni $names} {
      continue
    }
    set distance [expr {hypot([dict get $tap x] - $x, [dict get $tap y] - $y)}]
    if {$distance < $best} {
      set best $distance
      set found [dict get $tap name]
    }
  }
  return $found
}

set tap_place {}
foreach tap [dict get $::floorplan taps] {
  dict set tap_place [dict get $tap name] [list [dict get $tap x] [dict get $tap y]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp_* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}

set report [open $::env(REPORTS_DIR)/clock_gates.rpt w]
puts $report [format "%-52s %6s %9s %9s %-8s" gate sinks centre_x centre_y tap]
set at_tap {}
set clones 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set net [[$inst findITerm GCLK] getNet]
  # {tap {iterm x y} ...}: every load by its nearest tap.
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend groups [nearest_tap $x $y {}] [list $iterm $x $y]
  }
  if {![dict size $groups]} {
    continue
  }
  # The taps that keep a copy: those with clone_min loads or more, or else the one nearest the centre.
  set kept {}
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {tap loads} $groups {
    if {[llength $loads] >= $clone_min} {
      lappend kept $tap
    }
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
      incr count
    }
  }
  if {![llength $kept]} {
    set kept [list [nearest_tap [expr {$sum_x / $count}] [expr {$sum_y / $count}] {}]]
  }
  set merged {}
  dict for {tap loads} $groups {
    foreach load $loads {
      lassign $load iterm x y
      dict lappend merged [expr {$tap in $kept ? $tap : [nearest_tap $x $y $kept]}] $load
    }
  }
  # A group of more than group_max loads is split west to east into equal parts, each with its own copy
  # at the same tap, so that no tree below a gate needs more than two levels of buffers.
  set parts {}
  set part_tap {}
  dict for {tap loads} $merged {
    set count [expr {int(ceil([llength $loads] / double($group_max)))}]
    set loads [lsort -real -index 1 $loads]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set name [expr {$part == 0 ? $tap : "${tap}_[expr {$part + 1}]"}]
      dict set parts $name [lrange $loads [expr {$part * $size}] [expr {$part * $size + $size - 1}]]
      dict set part_tap $name $tap
    }
  }
  set merged $parts

  # The gate itself serves the largest group, and each other group gets a copy of its own.
  set order [lsort -decreasing -command [list apply {{groups a b} {
    expr {[llength [dict get $groups $a]] - [llength [dict get $groups $b]]}
  }} $merged] [dict keys $merged]]
  foreach tap $order {
    set loads [dict get $merged $tap]
    if {$tap eq [lindex $order 0]} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$tap"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_$tap"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr clones
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set place_tap [dict get $part_tap $tap]
    dict incr at_tap $place_tap
    set slot [expr {[dict get $at_tap $place_tap] - 1}]
    lassign [dict get $tap_place $place_tap] tap_x tap_y
    set width [[$inst getMaster] getWidth]
    set x [expr {round($tap_x * $dbu) + ($slot % $block_columns) * ($width + 4 * $site_w)}]
    set y [expr {round($tap_y * $dbu) + ($slot / $block_columns) * 2 * $row_h}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_h) * $row_h}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts $report [format "%-52s %6d %9.1f %9.1f %-8s" [$copy getName] [llength $loads] \
      [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] $tap]
  }
}
close $report
puts "clock gates: [llength $gates] regional gates and $clones copies at their taps"
