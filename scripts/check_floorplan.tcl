# INPUTS FROM THE ENVIRONMENT
foreach name {CHECK_DEF SYNTH_NETLIST FLOORPLAN_PLAN FLOW_CONFIG TECH_LEF CELL_LEF SRAM_LEF} {
  if {![info exists env($name)] || ![file exists $env($name)]} {
    puts "FAIL setup: $name is not set or its file is missing"
    exit 1
  }
}
# A globally placed design is checked before legalization, CHECK_STAGE=global.
set stage [expr {[info exists env(CHECK_STAGE)] ? $env(CHECK_STAGE) : "detailed"}]
if {$stage ni {global detailed}} {
  puts "FAIL setup: CHECK_STAGE is $stage, not global or detailed"
  exit 1
}
source $env(FLOORPLAN_PLAN)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc ::verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc ::um {value} {
  expr {$value / $::dbu}
}

# UTILIZATION AND OUTLINE
# Utilization is the synthesized netlist's cells and SRAMs over the core, which may miss the target by
# no more than one row of height and one site of width.
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set db [ord::get_db]
set netlist_area 0.0
set netlist_cells 0
set netlist [open $env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(sky130_\w+)\s+\S+\s*\($} $line -> master_name]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    puts "FAIL setup: $master_name in the synthesized netlist has no LEF"
    exit 1
  }
  set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr netlist_cells
}
close $netlist
if {$netlist_cells == 0} {
  puts "FAIL setup: no cell found in $env(SYNTH_NETLIST)"
  exit 1
}
set site [[lindex [$block getRows] 0] getSite]
set target [dict get $::floorplan utilization_target]
set utilization [expr {$netlist_area / ($core_w * $core_h)}]
set snapping [expr {$target * ([um [$site getHeight]] / $core_h + [um [$site getWidth]] / $core_w)}]
if {[dict exists $::floorplan core_given]} {
  # A revision on an earlier release's core takes that core as given, whatever its netlist fills of it.
  lassign [dict get $::floorplan core_given] given_w given_h
  verdict utilization [expr {abs($core_w - $given_w) < 0.001 && abs($core_h - $given_h) < 0.001}] \
    [format "%.2f%% of the given core of %.2f x %.2f um in the synthesized netlist's %d cells and SRAMs" \
      [expr {100 * $utilization}] $given_w $given_h $netlist_cells]
} else {
  verdict utilization [expr {abs($utilization - $target) <= $snapping}] \
    [format "%.2f%% of the core in the synthesized netlist's %d cells and SRAMs (target %.0f%%, %.2f points of snapping allowed)" \
      [expr {100 * $utilization}] $netlist_cells [expr {100 * $target}] [expr {100 * $snapping}]]
}
verdict outline [expr {$core_w > $core_h && abs($core_w / $core_h - 2.0) <= 0.2}] \
  [format "core %.1f x %.1f um, %.2f:1" $core_w $core_h [expr {$core_w / $core_h}]]

# SRAMS
set master_name [dict get $::floorplan macro master]
set halo [dict get $::floorplan macro halo]
set srams [lsearch -all -inline -exact [lmap inst $macros { [$inst getMaster] getName }] $master_name]
verdict sram_count [expr {[llength $srams] == [llength [dict get $::floorplan slots]]}] \
  "[llength $srams] of $master_name"
set facing {}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set write_y [[[$inst findITerm clk0] getBBox] yMin]
  set read_y [[[$inst findITerm clk1] getBBox] yMin]
  if {!($write_y > $centre_y && $read_y < $centre_y && [$inst getPlacementStatus] eq "FIRM")} {
    lappend facing "[$inst getName] [$inst getOrient]"
  }
  set top [um [$box yMax]]
  set steps [expr {($top - 0.8) / 6.9}]
  if {abs($steps - round($steps)) > 0.001} {
    lappend facing "[$inst getName] top at $top"
  }
  foreach {edge gap} [list west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
      south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]] {
    if {$gap < 0 || ($gap > 0 && $gap < 14)} {
      lappend facing "[$inst getName] $gap um from the $edge core edge"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict sram_placement [expr {[llength $facing] == 0}] \
  [expr {[llength $facing] ? [join $facing {; }] : "fixed, writes north and reads south, top edges on the 6.9 um grid"}]
set closest 1e9
foreach a $boxes {
  foreach b $boxes {
    lassign $a name_a ax0 ay0 ax1 ay1
    lassign $b name_b bx0 by0 bx1 by1
    if {$name_a eq $name_b} {
      continue
    }
    set gap [um [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]]
    set closest [expr {min($closest, $gap)}]
  }
}
verdict sram_spacing [expr {$closest >= 60}] [format "closest SRAMs %.1f um apart" $closest]

# KEEP-OUTS AND CHANNEL BLOCKAGES
# The rows stop a halo short of each SRAM, which keeps legal cells out. Global placement still lets cells
# into the halo, so there they are only counted.
set reach [expr {round($halo * $dbu)}]
proc ::near_sram {box} {
  foreach sram $::boxes {
    lassign $sram name x0 y0 x1 y1
    if {[$box xMax] > $x0 - $::reach && [$box xMin] < $x1 + $::reach && [$box yMax] > $y0 - $::reach && \
        [$box yMin] < $y1 + $::reach} {
      return 1
    }
  }
  return 0
}
set close_rows {}
foreach row [$block getRows] {
  if {[near_sram [$row getBBox]]} {
    lappend close_rows [$row getName]
  }
}
verdict keepout_rows [expr {[llength [$block getRows]] > 0 && [llength $close_rows] == 0}] \
  "[llength $close_rows] rows within $halo um of an SRAM [lrange $close_rows 0 4]"
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [near_sram [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
if {$stage eq "detailed"} {
  verdict keepout [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $halo um of an SRAM [lrange $intruders 0 4]"
} else {
  puts [format "%-4s %-22s %s" NOTE keepout \
    "[llength $intruders] cells within $halo um of an SRAM before legalization, not judged"]
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set open_channels 0
foreach channel [dict get $::floorplan channels] {
  lassign [lmap value $channel { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set covered 0
  foreach box $soft {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_channels
  }
}
verdict channel_blockages [expr {$open_channels == 0}] \
  "[expr {[llength [dict get $::floorplan channels]] - $open_channels}] of [llength [dict get $::floorplan channels]] channels soft-blocked"

# PINS
set die [$block getDieArea]
set sides {
  north {lane_* sysref dclk drst_n}
  south {smp_*}
  west {pt_in_* fclk frst_n scan_* test_mode}
  east {pt_out_* apb_* pclk presetn}
}
set misplaced {}
set lane_pins {}
set sample_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : \
        [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "met5" || $side ni {west east}} {
          lappend misplaced "$name $layer $side"
        }
        continue
      }
      set expected ""
      dict for {edge patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set expected $edge
          }
        }
      }
      if {$side ne $expected || $layer ni {met1 met2 met3 met4}} {
        lappend misplaced "$name $layer $side"
      }
      if {[regexp {^lane_data\[(\d+)\]$} $name -> bit]} {
        lappend lane_pins [expr {$bit / 32}] $x
      } elseif {[regexp {^lane_(valid|somf)\[(\d+)\]$} $name -> kind lane]} {
        lappend lane_pins $lane $x
      } elseif {[regexp {^smp_data\[(\d+)\]$} $name -> bit]} {
        lappend sample_pins [list $bit $x]
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Lane i enters above the SRAM of lane i.
set columns {}
foreach sram $boxes {
  lassign $sram name x0 y0 x1 y1
  regexp {(\d+)} $name -> lane
  dict set columns $lane [list [um $x0] [um $x1]]
}
set strays 0
foreach {lane x} $lane_pins {
  lassign [dict get $columns $lane] x0 x1
  if {$x < $x0 || $x > $x1} {
    incr strays
  }
}
verdict lane_pins [expr {[llength $lane_pins] > 0 && $strays == 0}] \
  "[expr {[llength $lane_pins] / 2 - $strays}] of [expr {[llength $lane_pins] / 2}] lane pins above their SRAM column"

# Sample bit b comes from bit column b % 4, so the pins are grouped by column and not in slot order: a
# column's 96 bits then stay near it instead of running along the whole edge. Each group keeps slot order
# inside the part of the span that the plan gives it, and the span stays in the middle of the edge.
set centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set span [dict get $::floorplan sample_span]
set groups {}
foreach column [dict get $::floorplan columns] {
  dict set groups [dict get $column column] [dict get $column pins]
}
set strays {}
set previous {}
foreach pin [lsort -integer -index 0 $sample_pins] {
  lassign $pin bit x
  set group [expr {$bit % [dict size $groups]}]
  lassign [dict get $groups $group] x0 x1
  if {$x < $x0 || $x > $x1 || abs($x - $centre) > $span / 2 + 1 || \
      ([dict exists $previous $group] && $x <= [dict get $previous $group])} {
    lappend strays "smp_data\[$bit\] at [format %.1f $x]"
  }
  dict set previous $group $x
}
verdict sample_pins [expr {[llength $sample_pins] > 0 && [llength $strays] == 0}] \
  "[llength $sample_pins] smp_data pins by bit column within the middle $span um, [llength $strays] out of\
  their column's place or slot order [lrange $strays 0 3]"

# SCAN CHAINS
proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc ::is_buffer {inst} {
  regexp {__((clk)?buf_\d+|bufbuf_\d+|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$} [[$inst getMaster] getName]
}
proc ::is_inverter {inst} {
  regexp {__((clk)?inv_\d+|clkinvlp_\d+|bufinv_\d+)$} [[$inst getMaster] getName]
}
proc ::clock_port {net} {
  set gap 0
  while 1 {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gap]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none $gap]
    }
    set inst [$driver getInst]
    if {[string match *dlclkp_* [[$inst getMaster] getName]]} {
      set gap [expr {$gap || [string match *u_gap_gate* [$inst getName]]}]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[[$inst getMaster] getName]" $gap]
    }
  }
}
# Scan loads of a net, through buffers: flop SCD pins, lockup latch D pins and scan output ports.
proc ::scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match *__dlxtn_* [[$inst getMaster] getName]]} {
      lappend found [list latch $inst]
    } elseif {($pin eq "A" && ([is_buffer $inst] || [is_inverter $inst])) || \
      ($pin in {A B} && [string match scan_out_gate_* [$inst getName]])} {
      # The AND with scan_en in front of each scan output passes the chain in shift, on either input
      # once timing repair has swapped them. Repair after placement also drives some scan inputs
      # through inverter pairs, whose polarity the scan shift simulation checks.
      set out [[$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__se?df} $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict scan_swap [expr {[llength $plain_flops] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] flops without scan"

set chain_ports {}
set chain_errors {}
set gclk_chains 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} {
    continue
  }
  set net [$bterm getNet]
  set ports {}
  set count 0
  set seen_gap 0
  set after_latch 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_errors "chain $number forks or stops after $count flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "latch"} {
      set after_latch 1
      set net [[$item findITerm Q] getNet]
      continue
    }
    set name [$item getName]
    if {[dict get $scan_flops $name]} {
      lappend chain_errors "$name is in two chains"
      break
    }
    dict set scan_flops $name 1
    lassign [clock_port [[$item findITerm CLK] getNet]] port gap
    if {$gap} {
      if {!$after_latch} {
        lappend chain_errors "chain $number reaches gclk registers without a lockup latch"
      }
      set seen_gap 1
    } elseif {$seen_gap} {
      lappend chain_errors "chain $number returns from gclk to $port"
    }
    dict incr ports $port
    incr count
    set last $item
    set net [[$item findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$number\]"} {
    lappend chain_errors "chain $number ends at '$end'"
  }
  if {[dict size $ports] != 1} {
    lappend chain_errors "chain $number mixes clocks: $ports"
  }
  # The last flop must not be a synchronizer's first stage: data from another clock, or a constant.
  if {$count > 0} {
    set data [[$last findITerm D] getNet]
    while {$data ne "NULL"} {
      set driver [driver_of $data]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      set data [[[$driver getInst] findITerm A] getNet]
    }
    set source [expr {$data eq "NULL" ? "NULL" : [driver_of $data]}]
    if {$source eq "NULL"} {
      if {$data eq "NULL" || [llength [$data getBTerms]] == 0} {
        lappend chain_errors "chain $number ends on [$last getName], whose data is constant"
      }
    } elseif {[string match *__conb_* [[[$source getInst] getMaster] getName]]} {
      lappend chain_errors "chain $number ends on [$last getName], whose data is constant"
    } elseif {[[$source getInst] findITerm CLK] ne "NULL"} {
      set from [lindex [clock_port [[[$source getInst] findITerm CLK] getNet]] 0]
      if {$from ne [lindex [dict keys $ports] 0]} {
        lappend chain_errors "chain $number ends on the synchronizer stage [$last getName]"
      }
    }
  }
  incr gclk_chains $seen_gap
  dict lappend chain_ports [lindex [dict keys $ports] 0] $number
  lappend lengths $count
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set plan_ok [expr {[llength [dict get $chain_ports dclk]] == 6 && [llength [dict get $chain_ports fclk]] == 1 && \
  [llength [dict get $chain_ports pclk]] == 1 && $gclk_chains == 1}]
verdict scan_chains [expr {$plan_ok && $unchained == 0 && [llength $chain_errors] == 0}] \
  "chains by clock: $chain_ports, lengths $lengths, gclk behind a latch in $gclk_chains, $unchained flops unchained\
  [lrange $chain_errors 0 3]"

# Scan enable: every SCE pin behind buffers only (or the inverter pairs of repair after placement), each
# driving at most 64 pins.
set enable_net [[$block findBTerm scan_en] getNet]
set frontier [list $enable_net]
set levels 0
set reached 0
set widest 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $scan_flops [$inst getName]]} {
        incr reached
      } elseif {[[$iterm getMTerm] getName] eq "A" && [is_buffer $inst]} {
        lappend next [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "A" && [is_inverter $inst]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
  incr levels
}
verdict scan_enable_tree [expr {$reached == [dict size $scan_flops] && $levels >= 3 && $widest <= 64}] \
  "$reached of [dict size $scan_flops] SCE pins through [expr {$levels - 1}] buffer levels, widest net $widest pins"

# LAYERS
set config [open $env(FLOW_CONFIG)]
set settings {}
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
set low [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
set high [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
verdict signal_layers [expr {$low eq "met1" && $high eq "met4"}] "signals on $low to $high"
set grid_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      # Short shapes are the landing pads of via stacks; rails and straps are long.
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 10 * $dbu} {
        dict incr grid_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set layers [lsort [dict keys $grid_layers]]
verdict grid_layers [expr {$layers eq {met1 met4 met5}}] "supply wires on $layers (rails on met1, straps on met4 and met5)"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures of the checks failed"
exit [expr {$failures ? 1 : 0}]
