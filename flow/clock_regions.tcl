# REGIONS BELOW THE TRUNK
# A region starts at a regional gate, at the buffer of an ungated group or at the last trunk buffer of a
# clock that has no gates (the fclk legs). Its delay is set at the input of that cell.
set ::balance_rounds 8
set ::balance_tolerance 0.05

# DELAY CELLS
# Each delay is the mean of that cell in front of a gate at ss on the routed layout of R20 (0.15, 0.40,
# 0.65 and 1.00 before, which overshot every gap).
set ::delay_cells {
  sky130_fd_sc_hd__buf_1 0.21
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.60
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.93
  sky130_fd_sc_hd__dlygate4sd3_1 1.14
}

proc ::is_clock_gate {inst} {
  string match *dlclkp_* [[$inst getMaster] getName]
}

proc ::is_clock_buffer {inst} {
  regexp {__(clk)?(bufinv|inv|buf|invlp)_\d+$|__clkdlybuf|__dlygate|__dlymetal} [[$inst getMaster] getName]
}

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register and SRAM clock pins below a net, through buffers and inverters only. The SRAMs' pins count as
# sinks of their region like its registers.
proc ::sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      continue
    }
    if {[is_clock_buffer $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[sinks_below $next]
      }
      continue
    }
    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $sinks
}

proc ::region_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_clock_gate $inst] || [string match clock_free_* $name]} {
      lappend roots $inst
    } elseif {[string match clock_trunk_* $name]} {
      set leaf 1
      foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_clock_gate $load] || [string match clock_* [$load getName]])} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend roots $inst
      }
    }
  }
  return $roots
}

proc ::slow_latency {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $pin_name]}
  if {[regexp {\((\S+) \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

# {root {clock mean sinks input_pin}} for every region with registers.
proc ::measure_regions {estimate} {
  if {$estimate ne "-extracted"} {
    estimate_parasitics $estimate
  }
  set regions {}
  foreach root [region_roots] {
    set sinks [sinks_below [output_net $root]]
    set times {}
    set clock {}
    foreach sink $sinks {
      set found [slow_latency $sink]
      if {[llength $found]} {
        lassign $found clock time
        lappend times $time
      }
    }
    if {![llength $times]} {
      continue
    }
    # gclk is timed on the edges of dclk, so both share one target.
    set group [expr {$clock eq "gclk" ? "dclk" : $clock}]
    set input [expr {[is_clock_gate $root] ? "CLK" : "A"}]
    dict set regions [$root getName] [list $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [llength $times] "[$root getName]/$input"]
  }
  return $regions
}

# PADDING BY MEASURED DELAY
# Each round pads every region short of the latest one in its clock with the largest delay cell that fits
# the gap within the tolerance, shortens every region that a pad took past it, then measures again, so
# the cells' delays need only be roughly known beforehand. A region that was shortened is not padded
# again. The targets are the latest regions of the first round and stay fixed, because raising a target
# to every region that a cell took past it padded all the others again and again (about 380 cells in
# trial A2).
# A region's arrival without the delay cells in front of it: its mean less the delay from the input of
# the first cell of that chain to the region's root.
proc ::unpadded_mean {pin mean} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name term_name
  set input $pin
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  while {1} {
    set pad {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq {}} {
      break
    }
    set input "[$pad getName]/A"
    set net [[$pad findITerm A] getNet]
  }
  if {$input eq $pin} {
    return $mean
  }
  expr {$mean - ([lindex [slow_latency $pin] 1] - [lindex [slow_latency $input] 1])}
}

# With the rule "latest" the targets are the latest regions of the first round; with "unpadded" they are
# the latest arrivals that the regions would have without their delay cells, so that padded regions past
# them are shortened too.
proc ::pad_regions {estimate {rule latest}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  set targets {}
  set settled {}
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    set regions [measure_regions $estimate]
    if {$round == 1} {
      dict for {name region} $regions {
        lassign $region group mean count pin
        if {$rule eq "unpadded"} {
          set mean [unpadded_mean $pin $mean]
        }
        if {![dict exists $targets $group] || $mean > [dict get $targets $group]} {
          dict set targets $group $mean
        }
      }
      dict for {group target} $targets {
        puts [format "clock balance target of %s: %.3f ns" $group $target]
      }
    }
    set inserted 0
    set shortened 0
    dict for {name region} $regions {
      lassign $region group mean count pin
      set gap [expr {[dict get $targets $group] - $mean}]
      if {$gap < -$::balance_tolerance} {
        if {[shorten_region $pin]} {
          incr shortened
          if {$rule eq "latest"} {
            dict set settled $name 1
          }
        }
        continue
      }
      if {[dict exists $settled $name]} {
        continue
      }
      set choice {}
      foreach {cell delay} $::delay_cells {
        if {$delay <= $gap + $::balance_tolerance} {
          set choice $cell
        }
      }
      if {$choice eq {}} {
        continue
      }
      set inst [$block findInst [lindex [split $pin /] 0]]
      lassign [$inst getLocation] x y
      # Trunk cells and nets are held, so the hold is lifted for the moment of the insertion.
      set held [list [get_nets -of_objects [get_pins $pin]]]
      if {[string match clock_* [$inst getName]]} {
        lappend held [get_cells -of_objects [get_pins $pin]]
      }
      foreach object $held {
        unset_dont_touch $object
      }
      while {[$block findInst clock_delay_$::clock_delay_count] ne "NULL"} {
        incr ::clock_delay_count
      }
      set buffer [insert_buffer -buffer_cell $choice -load_pins [get_pins $pin] \
        -buffer_name clock_delay_$::clock_delay_count -net_name clock_delay_net_$::clock_delay_count \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      foreach object $held {
        set_dont_touch $object
      }
      set_dont_touch $buffer
      incr ::clock_delay_count
      incr padded
      incr inserted
    }
    puts "clock balance round $round: [dict size $regions] regions, $inserted delay cells, $shortened shortened"
    incr padded $shortened
    if {!$inserted && !$shortened} {
      break
    }
  }
  return $padded
}
set ::clock_delay_count 0
set ::touched_nets {}

# PADS OFF
# A delay cell comes out with its loads back on its input net. The cell, its nets and the trunk cells
# that they reach are held, so the hold is lifted for the edit and put back on what remains.
proc ::remove_pad {inst} {
  set block [ord::get_db_block]
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held net [$net getName]
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load_inst isDoNotTouch]} {
        $load_inst setDoNotTouch 0
        lappend held inst [$load_inst getName]
      }
    }
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  lappend ::touched_nets [$input getName]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach {kind name} $held {
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object ne "NULL"} {
      $object setDoNotTouch 1
    }
  }
}

proc ::remove_pads {} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      lappend pads $inst
    }
  }
  foreach inst $pads {
    remove_pad $inst
  }
  return [llength $pads]
}

# A region past its target by more than the tolerance gets a smaller cell in place of the pad in front
# of it, or loses that pad if it is the smallest. Returns 1 if anything changed.
proc ::shorten_region {pin} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set pad {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal] && [string match clock_delay_* [[$load getInst] getName]]} {
      set pad [$load getInst]
    }
  }
  if {$pad eq {}} {
    return 0
  }
  set smaller {}
  foreach {cell delay} $::delay_cells {
    if {$cell eq [[$pad getMaster] getName]} {
      break
    }
    set smaller $cell
  }
  if {$smaller eq {}} {
    remove_pad $pad
  } else {
    $pad setDoNotTouch 0
    $pad swapMaster [[ord::get_db] findMaster $smaller]
    $pad setDoNotTouch 1
  }
  return 1
}

# LATENCY BY REGION
proc ::report_regions {file estimate} {
  set report [open $file w]
  puts $report [format "%-44s %-5s %6s %8s" region clock sinks mean_ns]
  dict for {name region} [measure_regions $estimate] {
    lassign $region group mean count
    puts $report [format "%-44s %-5s %6d %8.3f" $name $group $count $mean]
  }
  close $report
}
