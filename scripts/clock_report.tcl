# INPUTS FROM THE ENVIRONMENT
# CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST are optional; without them wires are estimated from the placement.
foreach name {CLOCK_DEF CLOCK_SDC TECH_LEF CELL_LEF SRAM_LEF SLOW_LIBS FAST_LIBS RC_TCL} {
  if {![info exists env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  foreach file $env($name) {
    if {![file exists $file]} {
      puts "FAIL setup: $name names $file, which is missing"
      exit 1
    }
  }
}
define_corners slow fast
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $env(RC_TCL)
if {[info exists env(CLOCK_SPEF_SLOW)] && [info exists env(CLOCK_SPEF_FAST)]} {
  read_spef -corner slow $env(CLOCK_SPEF_SLOW)
  read_spef -corner fast $env(CLOCK_SPEF_FAST)
} else {
  estimate_parasitics -placement
}

# TARGETS
# Insertion and skew at the slow corner, in ns, by the source port of the clock.
set limits {dclk {3.5 0.6} fclk {3.0 0.5}}
set gated_share_min 0.85

# REGION OF EACH REGISTER
# {port region gated}: the nearest clock gate above the register, else the trunk tap that feeds its
# group, else the port.
array set region_of_net {}
proc ::net_region {net} {
  global region_of_net
  set name [get_full_name $net]
  if {[info exists region_of_net($name)]} {
    return $region_of_net($name)
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports]} {
    set port [get_full_name [lindex $ports 0]]
    return [set region_of_net($name) [list $port $port 0]]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    return [set region_of_net($name) {none none 0}]
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  set cell_name [get_full_name $cell]
  if {[string match *dlclkp_* [get_property $cell ref_name]]} {
    set port [lindex [net_region [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]] 0]
    return [set region_of_net($name) [list $port [regsub {\.u_cell$} $cell_name {}] 1]]
  }
  set input [get_pins -quiet -of_objects $cell -filter "name == A"]
  if {![llength $input]} {
    return [set region_of_net($name) [list none $cell_name 0]]
  }
  set region [net_region [get_nets -of_objects $input]]
  if {[regexp {^clock_trunk_(\w+)$} $cell_name -> branch]} {
    lset region 1 $branch
  } elseif {[regexp {^clock_free_(\w+)$} $cell_name -> tap]} {
    lset region 1 "$tap ungated"
  }
  set region_of_net($name) $region
}

# LATENCY OF EACH REGISTER
# Midway between the early and the late arrival of the active edge, as the port budgets count it.
proc ::latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $line -> clock early late]} {
      set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
      return [list $clock [expr {($early + $late) / 2.0 - $edge}]]
    }
  }
  return {}
}

set rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  lassign [net_region [get_nets -of_objects $pin]] port label gated
  foreach corner {slow fast} {
    set found [latency $pin $corner]
    if {[llength $found]} {
      lassign $found clock time
      lappend rows [list $port $label $clock $corner $time $gated]
    }
  }
}
if {![llength $rows]} {
  puts "FAIL setup: no register has a propagated clock arrival"
  exit 1
}

# REGIONS
puts [format "%-6s %-36s %-5s %5s %8s %8s %8s" port region clock regs "min" mean "max"]
set by_region {}
foreach row $rows {
  lassign $row port label clock corner time
  dict lappend by_region [list $port $label $clock $corner] $time
}
foreach corner {slow fast} {
  puts "corner $corner"
  foreach key [lsort [dict keys $by_region]] {
    lassign $key port label clock row_corner
    if {$row_corner ne $corner} {
      continue
    }
    set times [dict get $by_region $key]
    puts [format "%-6s %-36s %-5s %5d %8.3f %8.3f %8.3f" $port $label $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }
}

# CLOCKS AGAINST THE TARGETS
# dclk and gclk are judged together, as one tree from the dclk port.
set failures 0
puts ""
puts [format "%-4s %-6s %-5s %10s %8s %8s" "" port corner insertion skew limits]
foreach port [lsort [dict keys $limits]] {
  lassign [dict get $limits $port] insertion_max skew_max
  foreach corner {slow fast} {
    set times {}
    foreach row $rows {
      if {[lindex $row 0] eq $port && [lindex $row 3] eq $corner} {
        lappend times [lindex $row 4]
      }
    }
    if {![llength $times]} {
      puts "FAIL $port has no registers with a clock arrival at $corner"
      incr failures
      continue
    }
    set insertion [tcl::mathfunc::max {*}$times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
    set verdict INFO
    if {$corner eq "slow"} {
      set verdict [expr {$insertion <= $insertion_max && $skew <= $skew_max ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
    }
    puts [format "%-4s %-6s %-5s %10.3f %8.3f %8s" $verdict $port $corner $insertion $skew "$insertion_max/$skew_max"]
  }
}

# GATED SHARE OF DCLK REGISTERS
# gclk registers count too, since the gap gates are clock gates on dclk.
set total 0
set gated 0
foreach row $rows {
  lassign $row port label clock corner time behind_gate
  if {$port ne "dclk" || $corner ne "slow"} {
    continue
  }
  incr total
  incr gated $behind_gate
}
set share [expr {$total ? double($gated) / $total : 0.0}]
set verdict [expr {$share >= $gated_share_min ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
puts [format "%-4s gated share of dclk registers %.1f%% (%d of %d, at least %.0f%%)" $verdict \
  [expr {100 * $share}] $gated $total [expr {100 * $gated_share_min}]]
exit [expr {$failures ? 1 : 0}]
