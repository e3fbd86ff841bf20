source $::env(FLOORPLAN_PLAN)

# CLOCK TRUNKS
# The trunks of dclk and fclk are built here by hand. The tree builder then works only below the regional
# gates, the groups of ungated registers and the pass-through stages, which are the nets that it is given.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_h [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set ::trunk_master [$db findMaster sky130_fd_sc_hd__buf_16]
set ::group_master [$db findMaster sky130_fd_sc_hd__buf_8]
set ::clock_trunk_cells {}
set ::clock_trunk_nets {}

proc ::snapped {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  list $x $y
}

proc ::trunk_cell {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[snapped $x $y]
  $inst setPlacementStatus PLACED
  if {$input ne {}} {
    [$inst findITerm A] connect $input
  }
  # A net may not share its cell's name, or the written netlist declares the name twice.
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::clock_trunk_cells $name
  lappend ::clock_trunk_nets ${name}_clk
  return $net
}

proc ::nearest {places x y} {
  set found {}
  set best 1e30
  dict for {name place} $places {
    lassign $place place_x place_y
    set distance [expr {hypot($place_x - $x, $place_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set found $name
    }
  }
  return $found
}

proc ::centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A node is {name x y children}: a buffer at x y that drives the wire to its children. A child {tap NAME}
# is a place where the loads in the dict tap_loads join that wire. Branches without loads are left out.
proc ::branch_used {node tap_loads} {
  if {[lindex $node 0] eq "tap"} {
    return [dict exists $tap_loads [lindex $node 1]]
  }
  foreach child [lindex $node 3] {
    if {[branch_used $child $tap_loads]} {
      return 1
    }
  }
  return 0
}

proc ::build_branch {clock node input tap_loads} {
  lassign $node name x y children
  if {$name eq "tap"} {
    if {[dict exists $tap_loads $x]} {
      foreach iterm [dict get $tap_loads $x] {
        $iterm connect $input
      }
    }
    return
  }
  if {![branch_used $node $tap_loads]} {
    return
  }
  set net [trunk_cell clock_trunk_${clock}_$name $::trunk_master $input $x $y]
  foreach child $children {
    build_branch $clock $child $net $tap_loads
  }
}

# Takes every load off a clock port's net and returns the net and the loads.
proc ::port_loads {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  foreach iterm $loads {
    $iterm disconnect
  }
  list $net $loads
}

proc ::is_gate {inst} {
  string match *dlclkp_* [[$inst getMaster] getName]
}

lassign [dict get $::floorplan core] core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set north_y [expr {$core_y1 - 4 * $row_h}]
lassign [dict get $::floorplan bands mid] mid_y0 mid_y1
set mid_y [expr {($mid_y0 + $mid_y1) / 2.0}]
set taps {}
foreach tap [dict get $::floorplan taps] {
  dict set taps [dict get $tap name] [list [dict get $tap x] [dict get $tap y]]
}
proc ::tap_x {taps name} { lindex [dict get $taps $name] 0 }
set west_channel [expr {([tap_x $taps mid_0] + [tap_x $taps mid_1]) / 2.0}]
set east_channel [expr {([tap_x $taps mid_2] + [tap_x $taps mid_3]) / 2.0}]

# DCLK: NORTH CENTRE, CENTRAL CHANNEL, H-TREE FROM THE MIDDLE OF THE MID CHANNEL
# Each regional gate joins the trunk at the tap where it was placed. The registers without a gate are
# grouped by their nearest tap under a buffer of their own, which stands in the place of a gate.
lassign [port_loads dclk] dclk_net dclk_loads
set tap_loads {}
set ungated {}
foreach iterm $dclk_loads {
  set inst [$iterm getInst]
  set tap [nearest $taps {*}[centre_um $inst]]
  if {[is_gate $inst]} {
    dict lappend tap_loads $tap $iterm
  } else {
    dict lappend ungated $tap $iterm
  }
}
set roots {}
dict for {tap iterms} $ungated {
  lassign [dict get $taps $tap] x y
  set net [trunk_cell clock_free_dclk_$tap $::group_master {} [expr {$x - 10.0}] [expr {$y - $row_h}]]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict lappend tap_loads $tap [[$block findInst clock_free_dclk_$tap] findITerm A]
  lappend roots [$net getName]
}

# The branch buffers stand at the start of their wires, so that every leg from the hub is one stage. The
# south taps go to the west, centre and east legs by their side of the centre line. The west and east legs
# each run down to two buffers in the band, one for the outer and one for the inner half of their taps:
# a single buffer for all of them left 1.0 ns of slew on the leg and made its regions 0.4 ns later than
# the others after routing (trial A2), which the balance then padded everywhere else.
array set south_taps {west {} centre {} east {}}
foreach tap [dict get $::floorplan taps] {
  if {[dict get $tap band] ne "south"} {
    continue
  }
  set offset [expr {[dict get $tap x] - $centre_x}]
  set side [expr {$offset < -50.0 ? "west" : ($offset > 50.0 ? "east" : "centre")}]
  lappend south_taps($side) [list [dict get $tap name] [dict get $tap x] [dict get $tap y]]
}

proc ::band_buffers {side taps} {
  set xs [lmap tap $taps { lindex $tap 1 }]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set halves {outer {} inner {}}
  foreach tap $taps {
    set outer [expr {$side eq "west" ? [lindex $tap 1] < $middle : [lindex $tap 1] > $middle}]
    dict lappend halves [expr {$outer ? "outer" : "inner"}] $tap
  }
  set nodes {}
  dict for {half members} $halves {
    if {![llength $members]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap tap $members { lindex $tap 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap tap $members { lindex $tap 2 }]] / [llength $members]}]
    lappend nodes [list south_${side}_$half $x $y [lmap tap $members { list tap [lindex $tap 0] }]]
  }
  return $nodes
}

set dclk_tree [list north $centre_x $north_y [list \
  [list mid_west [expr {$centre_x - 15.0}] $mid_y [list \
    [list north_west $west_channel [expr {$mid_y + 20.0}] {{tap north_0} {tap north_1}}] \
    {tap mid_0} {tap mid_1}]] \
  [list mid_east [expr {$centre_x + 15.0}] $mid_y [list \
    [list north_east $east_channel [expr {$mid_y + 20.0}] {{tap north_2} {tap north_3}}] \
    {tap mid_2} {tap mid_3}]] \
  [list south $centre_x [expr {$mid_y - 2 * $row_h}] [lmap tap $south_taps(centre) { list tap [lindex $tap 0] }]] \
  [list south_west [expr {$centre_x - 15.0}] [expr {$mid_y - 2 * $row_h}] [band_buffers west $south_taps(west)]] \
  [list south_east [expr {$centre_x + 15.0}] [expr {$mid_y - 2 * $row_h}] [band_buffers east $south_taps(east)]]]]
build_branch dclk $dclk_tree $dclk_net $tap_loads

# FCLK: WEST EDGE TO THE DIE CENTRE, THEN WEST AND EAST TO THE THREE STAGES
# Each stage is a tree root on the wire of its own leg from the centre.
lassign [port_loads fclk] fclk_net fclk_loads
set stages {}
set stage_patterns {}
set index 0
foreach stage [dict get $::floorplan stages] {
  lassign [dict get $stage box] x0 y0 x1 y1
  dict set stages stage_$index [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  dict set stage_patterns stage_$index [dict get $stage pattern]
  incr index
}
set stage_loads {}
foreach iterm $fclk_loads {
  set inst [$iterm getInst]
  set found {}
  dict for {stage pattern} $stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      set found $stage
    }
  }
  if {$found eq {}} {
    set found [nearest $stages {*}[centre_um $inst]]
  }
  dict lappend stage_loads $found $iterm
}
set fclk_pin [lindex [[$block findBTerm fclk] getBPins] 0]
set fclk_port_y [expr {[[$fclk_pin getBBox] yMin] / double($dbu)}]
set fclk_y [expr {$mid_y - 3 * $row_h}]
set fclk_tree [list west_edge [expr {$core_x0 + 5.0}] $fclk_port_y [list \
  [list west_half [expr {($core_x0 + $centre_x) / 2.0}] $fclk_y [list \
    [list west [expr {$centre_x - 15.0}] $fclk_y {{tap stage_0}}] \
    [list centre $centre_x $fclk_y {{tap stage_1}}] \
    [list east [expr {$centre_x + 15.0}] $fclk_y {{tap stage_2}}]]]]]
build_branch fclk $fclk_tree $fclk_net $stage_loads
dict for {stage iterms} $stage_loads {
  lappend roots [[[lindex $iterms 0] getNet] getName]
}

# TREE ROOTS
# The gated nets, the ungated groups, the stages and pclk. Nets on the trunk stay as they are.
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend roots [$net getName]
    }
  }
}
lappend roots [[[$block findBTerm pclk] getNet] getName]
set options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
set ::env(CTS_ARGS) [concat [list -clk_nets $roots] $options]

# Trunk cells and the nets between them keep their size and wiring through every repair.
set_dont_touch [get_cells $::clock_trunk_cells]
foreach net $::clock_trunk_nets {
  if {$net ni $roots} {
    set_dont_touch [get_nets $net]
  }
}
puts "clock trunk: [llength $::clock_trunk_cells] cells, [llength $roots] tree roots"
