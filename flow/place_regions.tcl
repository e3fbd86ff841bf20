source $::env(FLOORPLAN_PLAN)

# READ PATH AND CONTROL REGIONS
# Each bit column gets its registers, the lane read and stage bits that feed it (bits k and k + 4 of every
# byte, so bit b of a lane word belongs to column b % 4) and its own select copies. The select generator
# and the control units get their own registers. Gates keep no module name in the netlist, so they are
# found by tracing forward from these registers to the next ones: a gate that only one group reaches joins
# that group, and a gate that two reach stays free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::placement_group {name} {
  if {[regexp {u_frame_path\.u_column_(\d+)\.} $name -> column]} {
    return column_$column
  }
  if {[info exists ::env(READ_AT_SRAM)] && [regexp {gen_lane\\?\[(\d+)\\?\]\.u_lane_buffer\.read_data} $name -> lane]} {
    return lane_$lane
  }
  if {[regexp {u_lane_buffer\.(staged|read)_data\\?\[(\d+)\\?\]} $name -> kind bit]} {
    return column_[expr {$bit % 4}]
  }
  if {[string match u_frame_path.u_select_gen.* $name]} {
    return select
  }
  if {[regexp {^u_(lmfc|cfg_cdc|apb_regs)\.} $name]} {
    return control
  }
  return {}
}

set seeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set group [placement_group [$inst getName]]
    if {$group ne {}} {
      dict lappend seeds $group $inst
    }
  }
}

# FORWARD TRACE TO THE NEXT REGISTERS
# A lane's read registers feed the crossbar gates of every column, so their strip takes no gates.
set reached {}
dict for {group queue} $seeds {
  if {[string match lane_* $group]} {
    continue
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach sink [$net getITerms] {
          set load [$sink getInst]
          set master [$load getMaster]
          if {![$sink isInputSignal] || [$master isSequential] || [$master isBlock]} {
            continue
          }
          set name [$load getName]
          if {[dict exists $reached $name] && $group in [dict get $reached $name]} {
            continue
          }
          dict lappend reached $name $group
          lappend next $load
        }
      }
    }
    set queue $next
  }
}

# REGIONS
# The regions only steer global placement, and the global placement hook removes them again.
set boxes {}
foreach group {select control} {
  dict set boxes $group [list [dict get $::floorplan $group]]
}
foreach column [dict get $::floorplan columns] {
  dict set boxes column_[dict get $column column] [dict get $column boxes]
}

# With READ_AT_SRAM, each lane's read register stands in a strip along its SRAM's read edge, so that the
# long wire to the bit columns starts behind the register, whose output changes half as often as the
# SRAM's read data.
set read_strip 40.0
if {[info exists ::env(READ_AT_SRAM)]} {
  set halo [dict get $::floorplan macro halo]
  set width [dict get $::floorplan macro width]
  foreach slot [dict get $::floorplan slots] {
    set x0 [dict get $slot x]
    set x1 [expr {$x0 + $width}]
    set y1 [expr {[dict get $slot y] - $halo}]
    set y0 [expr {$y1 - $read_strip}]
    # The strip stops short of a pass-through stage region in the mid channel.
    foreach stage [dict get $::floorplan stages] {
      lassign [dict get $stage box] stage_x0 stage_y0 stage_x1 stage_y1
      if {$stage_y1 <= $y0 || $stage_y0 >= $y1 || $stage_x1 <= $x0 || $stage_x0 >= $x1} {
        continue
      }
      if {$stage_x0 + $stage_x1 > $x0 + $x1} {
        set x1 [expr {$stage_x0 - $halo}]
      } else {
        set x0 [expr {$stage_x1 + $halo}]
      }
    }
    dict set boxes lane_[dict get $slot lane] [list [list $x0 $y0 $x1 $y1]]
  }
}
set members {}
dict for {group queue} $seeds {
  dict set members $group $queue
}
dict for {name groups} $reached {
  if {[llength $groups] == 1} {
    dict lappend members [lindex $groups 0] [$block findInst $name]
  }
}
dict for {group group_boxes} $boxes {
  if {![dict exists $members $group]} {
    error "placement group $group: no register found"
  }
  set region [odb::dbRegion_create $block place_$group]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $group_boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  }
  set db_group [odb::dbGroup_create $region place_$group]
  set area 0.0
  foreach inst [dict get $members $group] {
    $db_group addInst $inst
    set area [expr {$area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
  }
  puts [format "region place_%s: %d cells, %.0f um2 in %.0f um2 (%.1f%%)" $group \
    [llength [dict get $members $group]] $area $box_area [expr {100.0 * $area / $box_area}]]
}
set shared [llength [lsearch -all -regexp [dict values $reached] { }]]
puts "placement groups: $shared gates reached from more than one"
