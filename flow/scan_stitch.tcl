# SCAN STITCH BY LOCATION
# Six chains on dclk, one on fclk and one on pclk. The gclk registers close the last dclk chain behind a
# lockup latch, which holds the data of the last dclk flop through the high phase of the clock.
set chain_plan {dclk {0 1 2 3 4 5} fclk {6} pclk {7}}
set ::scan_gap_gates *u_gap_gate*
array unset ::clock_memo
set row_bin 30.0
set lockup_master sky130_fd_sc_hd__dlxtn_1
set leaf_buffer sky130_fd_sc_hd__buf_4
set branch_buffer sky130_fd_sc_hd__buf_16
set leaf_fanout 40
set branch_fanout 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc ::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_$pin"]
  }
  $iterm getNet
}

# CLOCK OF EACH FLOP
# From the clock pin back to a port, through buffers, inverters and clock gates: {port gap inverted}.
proc ::clock_source {net} {
  global clock_memo scan_gap_gates
  if {[info exists clock_memo($net)]} {
    return $clock_memo($net)
  }
  foreach bterm [$net getBTerms] {
    return [set clock_memo($net) [list [$bterm getName] 0 0]]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp_* $master]} {
    lassign [clock_source [[$inst findITerm CLK] getNet]] port gap inverted
    set gap [expr {$gap || [string match $scan_gap_gates [$inst getName]]}]
  } elseif {[regexp {__((clk)?buf_\d+|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$} $master]} {
    lassign [clock_source [[$inst findITerm A] getNet]] port gap inverted
  } elseif {[regexp {__((clk)?inv_\d+|bufinv_\d+)$} $master]} {
    lassign [clock_source [[$inst findITerm A] getNet]] port gap inverted
    set inverted [expr {!$inverted}]
  } else {
    error "clock net [$net getName] is driven by $master ([$inst getName])"
  }
  set clock_memo($net) [list $port $gap $inverted]
}

# FIRST STAGES OF SYNCHRONIZERS
# A flop whose data comes from another clock, or a constant flop released by a reset port. No chain ends on
# one, because its scan output would then leave the block before the second stage.
proc ::first_stage {inst port} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] == 0}]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {__((clk)?buf_\d+|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$} $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[string match *__conb_* $master]} {
      return 1
    }
    set clock [$source findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return [expr {[lindex [clock_source [$clock getNet]] 0] ne $port}]
    }
    return 0
  }
  return 1
}

# FLOPS BY DOMAIN
set domains {}
set falling {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__se?df([a-z]+)_\d+$} $master -> kind]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port gap inverted
  if {![dict exists $chain_plan $port]} {
    error "[$inst getName] is clocked from $port, which has no chain"
  }
  set edge_falling [expr {[string index $kind end] eq "n" ? !$inverted : $inverted}]
  lassign [inst_centre $inst] x y
  dict lappend domains $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $gap \
    $edge_falling]
}

# Serpentine through rows of the given height, north to south. Falling-edge flops lead, so that each one
# passes its bit to a rising-edge flop.
proc ::serpentine {flops row_bin} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y gap falling
    set row [expr {int(-$y / $row_bin)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {!$falling}] $row $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] { lindex $item 3 }
}

# CHAINS
set chains {}
dict for {port numbers} $chain_plan {
  if {![dict exists $domains $port]} {
    error "no flops on $port"
  }
  set plain {}
  set gated {}
  foreach flop [dict get $domains $port] {
    if {[lindex $flop 3]} {
      lappend gated $flop
    } else {
      lappend plain $flop
    }
  }
  set count [llength $numbers]
  set total [expr {[llength $plain] + [llength $gated]}]
  set target [expr {double($total) / $count}]

  # Strips of equal length from west to east; the last chain keeps room for the gap-gated registers.
  set plain [lsort -real -index 1 $plain]
  set start 0
  foreach number $numbers {
    set index [lsearch $numbers $number]
    if {$index == $count - 1} {
      set end [llength $plain]
    } else {
      set end [expr {min([llength $plain], int(round(($index + 1) * $target)))}]
    }
    set members [serpentine [lrange $plain $start [expr {$end - 1}]] $row_bin]
    set start $end
    set tail {}
    if {$index == $count - 1 && [llength $gated]} {
      set tail [serpentine $gated $row_bin]
    }
    set list [lmap flop $members { lindex $flop 0 }]
    set gated_list [lmap flop $tail { lindex $flop 0 }]
    # The chain must not end on the first stage of a synchronizer.
    set last [expr {[llength $gated_list] ? [lindex $gated_list end] : [lindex $list end]}]
    if {[first_stage $last $port]} {
      if {[llength $gated_list]} {
        set work $gated_list
      } else {
        set work $list
      }
      for {set i [expr {[llength $work] - 2}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $work $i] $port]} {
          set work [concat [lreplace $work $i $i] [list [lindex $work $i]]]
          break
        }
      }
      if {[llength $gated_list]} {
        set gated_list $work
      } else {
        set list $work
      }
    }
    dict set chains $number [dict create port $port plain $list gated $gated_list]
  }
}

# STITCH
proc ::snapped_to_core {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 20 * [$site getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$site getHeight]))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  list $x $y
}

proc ::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [new_net $name]
  }
  $bterm getNet
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set ::scan_out_gates {}
set scan_enables {}
dict for {number chain} $chains {
  set previous [port_net "scan_in\[$number\]"]
  set members [dict get $chain plain]
  set gated [dict get $chain gated]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    lappend scan_enables [$inst findITerm SCE]
    set previous [output_net $inst Q]
  }
  if {[llength $gated]} {
    set last [lindex $members end]
    set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$number"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    lassign [$last getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set previous [output_net $lockup Q]
    foreach inst $gated {
      [$inst findITerm SCD] connect $previous
      lappend scan_enables [$inst findITerm SCE]
      set previous [output_net $inst Q]
    }
  }

  # The scan output leaves its tie cell for the last flop.
  set out [$block findBTerm "scan_out\[$number\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    set tie [net_driver $old]
    if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      if {$tie ne "NULL" && [string match *__conb_* [[[$tie getInst] getMaster] getName]]} {
        set tie_inst [$tie getInst]
        $tie disconnect
        set used 0
        foreach iterm [$tie_inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie_inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  # The output passes an AND with scan_en, so that it reads 0 in functional operation whatever the
  # last flop holds; many chains end on data flops without a reset. The gate and a port buffer stand
  # beside the pin, next to the scan_en root buffer, and the chain's last wire runs to them.
  set pin_box [[lindex [$out getBPins] 0] getBBox]
  set place [snapped_to_core [$pin_box xMin] [$pin_box yMin]]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_$number"]
  $gate setLocation {*}$place
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  lappend ::scan_out_gates $gate
  set gated_out [new_net "scan_out_gated_$number"]
  [$gate findITerm X] connect $gated_out
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "scan_out_buffer_$number"]
  $port_buffer setLocation {*}$place
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $gated_out
  set buffered_out [new_net "scan_out_buffered_$number"]
  [$port_buffer findITerm X] connect $buffered_out
  $out connect $buffered_out

  set names [lmap inst [concat $members $gated] { $inst getName }]
  puts $listing "chain $number [dict get $chain port] [llength $members] [llength $gated]"
  foreach name $names {
    puts $listing "  $name"
  }
}
close $listing

# SCAN ENABLE TREE
# Leaf buffers serve groups of nearby flops, branch buffers groups of leaves, trunk buffers groups of
# branches, and the port drives the trunks. Groups come from halving the set across its longer side, and
# groups of eight keep each branch's wire short. The flow's constraints leave scan_en free, so its repair
# buffers whatever wire of this tree is still too long for the slew limit.
proc ::split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]
}

proc ::buffer_level {items master limit level} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set buffers {}
  set index 0
  foreach group [split_groups $items $limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_en_buffer_${level}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [new_net "scan_en_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend buffers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $buffers
}

set items [lmap iterm $scan_enables { list {*}[inst_centre [$iterm getInst]] $iterm }]
set leaves [buffer_level $items $leaf_buffer $leaf_fanout 0]
set branches [buffer_level $leaves $branch_buffer $branch_fanout 1]
set trunks [buffer_level $branches $branch_buffer $branch_fanout 2]

# Each scan output gate takes scan_en from the nearest leaf buffer, so that no wire of the tree's upper
# levels runs to the pins.
foreach gate $::scan_out_gates {
  lassign [$gate getLocation] gate_x gate_y
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  [$gate findITerm B] connect [[[[lindex $best 2] getInst] findITerm X] getNet]
}

# The port drives one buffer at the centre of the trunks, which drives them; neither the port's own
# driver nor a buffer beside the pin held the slew limit over the whole die.
set trunk_x [expr {[tcl::mathop::+ {*}[lmap trunk $trunks { lindex $trunk 0 }]] / double([llength $trunks])}]
set trunk_y [expr {[tcl::mathop::+ {*}[lmap trunk $trunks { lindex $trunk 1 }]] / double([llength $trunks])}]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] "scan_en_buffer_root"]
$root_buffer setLocation {*}[snapped_to_core [expr {round($trunk_x)}] [expr {round($trunk_y)}]]
$root_buffer setPlacementStatus PLACED
set port_side [port_net scan_en]
set root [new_net "scan_en_root"]
foreach iterm [$port_side getITerms] {
  $iterm disconnect
  $iterm connect $root
}
[$root_buffer findITerm A] connect $port_side
[$root_buffer findITerm X] connect $root
foreach trunk $trunks {
  [lindex $trunk 2] connect $root
}
global_connect
puts "scan: [dict size $chains] chains, [llength $scan_enables] flops, [llength $leaves] leaf,\
  [llength $branches] branch and [llength $trunks] trunk buffers and a root buffer on scan_en"
