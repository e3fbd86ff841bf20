# FUNCTIONAL ECO ON THE RELEASED LAYOUT
# Starts from a copy of the released final database. The plan from flow/eco_cones.py adds the new
# registers and the copied cone cells and rewires the changed registers; the gates that no longer drive
# anything are swept. No cell of the released layout moves: they are locked while the new cells are
# legalized into free sites near their logic, and only the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source flow/stage.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/functional_eco.rpt w]
fconfigure $report -buffering line
set cell_prefix eco_
set scan_prefix sky130_fd_sc_hd__s

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# RELEASED CELLS
# Everything placed now belongs to the released layout, fill aside, which is taken out so that the new
# cells find free sites and is put back at the end.
remove_fillers
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts $report "released cells without fill: [dict size $released]"

# PLAN
set plan_cells {}
set plan_registers {}
set plan_rewires {}
proc eco_add_cell {name master pins} {
  lappend ::plan_cells [list $name $master $pins]
}
proc eco_add_register {name master pins} {
  lappend ::plan_registers [list $name $master $pins]
}
proc eco_rewire_register {name pins} {
  lappend ::plan_rewires [list $name $pins]
}
proc eco_remove_register {name} {
  error "the plan removes register $name, which this stage does not do"
}
source $::env(ECO_PLAN)
puts $report "plan: [llength $plan_cells] cone cells, [llength $plan_registers] registers added,\
  [llength $plan_rewires] registers rewired"

# REGISTER SIBLINGS
# A new register takes its clock leaf, scan enable, chain and place from the released register of the same
# name with the highest index, which holds the neighbouring bits of the same word.
set siblings {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\\\[(\d+)\\\](\$.*)$} $name -> base index suffix]} {
    set key $base$suffix
    if {![dict exists $siblings $key] || [lindex [dict get $siblings $key] 0] < $index} {
      dict set siblings $key [list $index $inst]
    }
  }
}
proc sibling_of {name} {
  if {![regexp {^(.*)\\\[(\d+)\\\](\$.*)$} $name -> base index suffix] || ![dict exists $::siblings $base$suffix]} {
    error "no released register beside $name"
  }
  return [lindex [dict get $::siblings $base$suffix] 1]
}

# NETS
# Old nets are found by their synthesis names, which the released database keeps. New nets take the
# prefix, except the outputs of new registers, which keep their register names.
set new_nets {}
proc plan_net {kind name} {
  set block [ord::get_db_block]
  if {$kind eq "old"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the released netlist is not in the database"
    }

    # An input port reaches the logic through its port buffer, so new loads go behind that buffer.
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[string match "sky130_fd_sc_hd__buf_*" [[$buffer getMaster] getName]]} {
          foreach output [$buffer getITerms] {
            if {[$output isOutputSignal]} {
              return [$output getNet]
            }
          }
        }
      }
      error "input port $name has no port buffer"
    }
    return $net
  }
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set net_name $name
  if {![string match "u_*" $name] || [$block findNet $name] ne "NULL"} {
    set net_name $::cell_prefix$name
  }
  set net [odb::dbNet_create $block $net_name]
  dict set ::new_nets $name $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

global_route -start_incremental

# CONE CELLS
set added_cells {}
foreach item $plan_cells {
  lassign $item name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin connection} $pins {
    connect $inst $pin [plan_net {*}$connection]
  }
  lappend added_cells $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK LEAVES
# Each leaf net that clocks registers is traced back through buffers and inverters to its root, the
# clock port or a clock gate. A new register takes the leaf of its sibling's root whose nearest sink is
# nearest to the sibling, and no leaf takes more than three new registers: with eight on one leaf, or
# with a leaf chosen by its driver's place, the clock slew at typical went over 150 ps.
set leaf_added_max 3
proc is_clock_buffer {inst} {
  regexp {__(clk)?(buf|inv|invlp|dlybuf\w*|dlygate\w*)_\d+$} [[$inst getMaster] getName]
}
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    if {![is_clock_buffer $driver]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match "sky130_fd_sc_hd__s*df*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock getNet]
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    dict set leaves $name [dict create net $net root [clock_root $net] sinks {} added 0]
  }
  dict with leaves $name {
    lappend sinks [inst_center $inst]
  }
}
proc leaf_for {sibling} {
  set root [dict get $::leaves [[[$sibling findITerm CLK] getNet] getName] root]
  lassign [inst_center $sibling] x y
  set near {}
  dict for {name leaf} $::leaves {
    if {[dict get $leaf root] ne $root || [dict get $leaf added] >= $::leaf_added_max} {
      continue
    }
    set distance {}
    foreach place [dict get $leaf sinks] {
      lassign $place sink_x sink_y
      lappend distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    }
    lappend near [list [tcl::mathfunc::min {*}$distance] $name]
  }
  if {![llength $near]} {
    error "no leaf of $root left for a register beside [$sibling getName]"
  }
  set best [lindex [lsort -integer -index 0 $near] 0 1]
  dict with ::leaves $best {
    incr added
  }
  return [dict get $::leaves $best net]
}

# NEW REGISTERS
# Each is the scan flop of its synthesized cell.
set added_registers {}
foreach item $plan_registers {
  lassign $item name master_name pins
  set sibling [sibling_of $name]
  regsub {^sky130_fd_sc_hd__} $master_name $scan_prefix scan_name
  regsub {_\d+$} $scan_name "" scan_base
  set sibling_master [[$sibling getMaster] getName]
  if {[string match "${scan_base}_*" $sibling_master]} {
    set scan_name $sibling_master
  }
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    error "no scan cell $scan_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin connection} $pins {
    lassign $connection kind net_name
    if {$kind eq "clock"} {
      connect $inst $pin [leaf_for $sibling]
    } else {
      connect $inst $pin [plan_net $kind $net_name]
    }
  }
  connect $inst SCE [[$sibling findITerm SCE] getNet]
  lappend added_registers [list $inst $sibling]
}

# REWIRED REGISTERS
# The pins that take a new cone leave their old nets, whose drivers may then be dead.
set dropped_nets {}
foreach item $plan_rewires {
  lassign $item name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the database"
  }
  foreach {pin connection} $pins {
    lassign $connection kind net_name
    if {$kind eq "clock"} {
      continue
    }
    set net [plan_net $kind $net_name]
    set old [[$inst findITerm $pin] getNet]
    if {$old ne $net} {
      lappend dropped_nets [$old getName]
      connect $inst $pin $net
    }
  }
}

# DEAD GATES
# A combinational cell whose outputs drive nothing is removed, and so are the drivers that it leaves
# without loads. Registers, macros, clock cells, taps and ports are never removed.
set removed_cells {}
set queue $dropped_nets
set swept_nets {}
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {df|dl|clkbuf|clkinv|sram|tap|conb} $master] || [$driver isDoNotTouch]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && $input ne $net} {
      lappend queue [$input getName]
    }
  }
  lappend removed_cells [$driver getName]
  lappend swept_nets $net_name
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts $report "dead gates removed: [llength $removed_cells]"
foreach name $removed_cells {
  puts $report "  removed $name"
}

# PLACES
# Registers start on their siblings. Cone cells start at the mean place of the released cells on their
# nets and then move to the mean of all their neighbours a few times, so that chains of new cells settle
# between the logic that they join.
set places {}
foreach pair $added_registers {
  lassign $pair inst sibling
  dict set places [$inst getName] [inst_center $sibling]
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $places $name]} {
          lassign [dict get $places $name] x y
        } elseif {[dict exists $released $name] && [llength [$net getITerms]] < 40} {
          lassign [inst_center $neighbour] x y
        } elseif {[dict exists $released $name] && [$other isOutputSignal]} {
          lassign [inst_center $neighbour] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } elseif {![dict exists $places [$inst getName]]} {
      dict set places [$inst getName] $center
    }
  }
}
foreach inst [concat $added_cells [lmap pair $added_registers {lindex $pair 0}]] {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN
# Each new flop joins its sibling's chain right after it, so that the chain keeps one clock between
# lockup latches. The listing of the chains follows.
source flow/eco_scan.tcl
set chains [read_chains $::env(ECO_START_CHAINS)]
set last_after {}
foreach pair $added_registers {
  lassign $pair inst sibling
  set after [$sibling getName]
  if {[dict exists $last_after $after]} {
    set after_inst [$block findInst [dict get $last_after $after]]
  } else {
    set after_inst $sibling
  }
  set chains [insert_in_chain $chains [$after_inst getName] $inst]
  dict set last_after $after [$inst getName]
}
write_chains $chains $::env(RESULTS_DIR)/scan_chains.txt

# The netlist as the cone copy leaves it, against which the final netlist is proved with the test
# inputs free.
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_0_cone_copy.v

# LEGALIZE NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTE THE TOUCHED NETS
set touched {}
foreach inst [concat $added_cells [lmap pair $added_registers {lindex $pair 0}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $dropped_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
puts $report "cells added: [expr {[llength $added_cells] + [llength $added_registers]}]\
  ([llength $added_registers] registers), removed: [llength $removed_cells], nets routed again: [dict size $touched]"

# REPAIR ON EXTRACTED WIRES
# The released cells are held, so repair only buffers nets and sizes the new cells.
source flow/eco_repair.tcl
foreach name [dict keys $released] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
eco_repair_rounds $report 3 $released $route_args
foreach name [dict keys $released] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# FILL AND SUPPLIES
# The released layout has tie cells that abut other cells, which the padding for new tie cells would
# report, so the padding is taken off before the placement check.
filler_placement $::env(FILL_CELLS)
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# CHANGES
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "sky130_fd_sc_hd__fill*" [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $released $name]} {
    lappend added $name
  } elseif {[lindex [dict get $released $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[lrange [dict get $released $name] 1 2] ne [$inst getLocation]} {
    error "released cell $name moved"
  }
}
puts $report "final: [llength $added] cells added, [llength $removed_cells] removed, [llength $resized] resized"
foreach name $added {
  puts $report "  added $name [[[$block findInst $name] getMaster] getName]"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_stage_def 6_1_fill
