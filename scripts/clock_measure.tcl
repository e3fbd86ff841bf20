# INPUTS FROM THE ENVIRONMENT
# One corner and one mode a session. A session that cannot finish leaves no results file.
proc ::fail {message} {
  puts "FAIL setup: $message"
  exit 1
}

foreach name {CLOCK_CORNER CLOCK_MODE CLOCK_RESULTS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CLOCK_DEF CLOCK_SDC CLOCK_SPEF CLOCK_LIBS TECH_LEF CELL_LEF SRAM_LEF} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
  foreach file $env($name) {
    if {![file isfile $file]} {
      fail "$name names $file, which is missing"
    }
  }
}
set corner $env(CLOCK_CORNER)
set mode $env(CLOCK_MODE)
if {$corner ni {ss ff}} {
  fail "CLOCK_CORNER is $corner, not ss or ff"
}
file delete $env(CLOCK_RESULTS)
set started [clock milliseconds]

# DESIGN, CONSTRAINTS AND PARASITICS
foreach lib $env(CLOCK_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $env(CLOCK_SPEF)

set results [dict create corner $corner mode $mode def $env(CLOCK_DEF) sdc $env(CLOCK_SDC) \
  spef $env(CLOCK_SPEF) libs $env(CLOCK_LIBS)]

# Drivers without parasitics, so that a clock net missing from the SPEF is caught below.
set unannotated_file [file rootname $env(CLOCK_RESULTS)].unannotated
report_parasitic_annotation -report_unannotated > $unannotated_file
set unannotated {}
set stream [open $unannotated_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  }
}
close $stream

# CELL KINDS
array set kind_of_ref {}
proc ::cell_kind {cell} {
  set ref [get_property $cell ref_name]
  if {[info exists ::kind_of_ref($ref)]} {
    return $::kind_of_ref($ref)
  }
  set lib_cell [get_lib_cells -quiet */$ref]
  set kind other
  if {![llength $lib_cell]} {
    set kind unknown
  } elseif {[get_property $lib_cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
    set kind macro
  } elseif {[get_property $lib_cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $lib_cell is_buffer]} {
    set kind buffer
  }
  set ::kind_of_ref($ref) $kind
}

proc ::number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $property at [get_full_name $pin] ($value)"
  }
  return $value
}

# ARRIVAL OF THE RISING SOURCE EDGE
# Below an odd number of inverters the rising edge of the port arrives as a fall.
proc ::arrivals {pin sense} {
  set edge [expr {$sense ? "fall" : "rise"}]
  list [number $pin arrival_max_$edge] [number $pin arrival_min_$edge]
}

# TREE WALK
# Every pin from the port down to the sinks becomes a node with its parent, its late and early arrival
# and, for a sink, the region that it belongs to. A region starts at the innermost clock gate, ungated
# group buffer or trunk buffer above it; SRAM clock pins are regions of their own.
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
array set parent {}
array set late {}
array set early {}
array set children {}
set sinks {}
set regions {}

proc ::add_node {name parent_name times} {
  set ::parent($name) $parent_name
  lassign $times ::late($name) ::early($name)
  set ::children($name) {}
  if {$parent_name ne ""} {
    lappend ::children($parent_name) $name
  }
}

proc ::walk_net {driver_name net sense region trunk levels group} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    # The router's antenna diodes load a clock net and clock nothing.
    if {[string match *__diode_* [get_property $cell ref_name]] && \
        ![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} {
      continue
    }
    add_node $name $driver_name [arrivals $pin $sense]
    set kind [cell_kind $cell]
    if {[dict exists $::registers $name] || $kind eq "macro"} {
      set sink_region $region
      if {$kind eq "macro"} {
        set sink_region $name
        dict set ::regions $name [list sram $group $trunk]
      }
      dict set ::sinks $name [list $group $sink_region $kind $levels]
      continue
    }
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1 || $kind ni {buffer inverter gate}} {
      fail "clock tree of $group reaches $name ([get_property $cell ref_name]), which is no register, buffer, inverter or clock gate"
    }
    if {$kind eq "gate" && [get_property $pin lib_pin_name] ne "CLK"} {
      fail "clock tree of $group reaches the enable $name"
    }
    set out_name [get_full_name $output]
    set out_sense [expr {$kind eq "inverter" ? !$sense : $sense}]
    add_node $out_name $name [arrivals $output $out_sense]
    set next_region $region
    set next_trunk $trunk
    set next_levels [expr {$levels + 1}]
    if {$kind eq "gate"} {
      set next_region $cell_name
      set next_levels 0
      dict set ::regions $cell_name [list gate $group $trunk]
    } elseif {[string match clock_free_* $cell_name]} {
      set next_region $cell_name
      set next_levels 0
      dict set ::regions $cell_name [list tap $group $trunk]
    } elseif {[string match clock_trunk_* $cell_name]} {
      set next_region $cell_name
      set next_trunk [regsub {^clock_trunk_} $cell_name {}]
      set next_levels 0
      dict set ::regions $cell_name [list trunk $group $next_trunk]
    }
    set out_net [get_nets -quiet -of_objects $output]
    if {![llength $out_net]} {
      continue
    }
    if {[dict exists $::unannotated $out_name]} {
      fail "clock net [get_full_name $out_net] has no parasitics in the SPEF"
    }
    walk_net $out_name $out_net $out_sense $next_region $next_trunk $next_levels $group
  }
}

# dclk and gclk share one tree from the dclk port; fclk has its own.
foreach {group port} {dclk+gclk dclk fclk fclk} {
  set port_object [get_ports $port]
  add_node $port "" [list [number $port_object arrival_max_rise] [number $port_object arrival_min_rise]]
  walk_net $port [get_nets -of_objects $port_object] 0 $port port 0 $group
}

# Every register that the SDC clocks by these clocks must have been reached.
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
  foreach {group members} {dclk+gclk {dclk gclk} fclk {fclk}} {
    foreach clock $clocks {
      if {$clock in $members && (![dict exists $sinks $name] || [lindex [dict get $sinks $name] 0] ne $group)} {
        fail "$name is clocked by $clock but lies outside the walked tree of $group"
      }
    }
  }
}

# The SDC's derates make every late arrival exceed the early one; equal ones mean no OCV was applied.
dict for {name sink} $sinks {
  if {$late($name) <= $early($name)} {
    fail "late and early arrival at $name are equal ($late($name) ns): no derates in force"
  }
}

# FIGURES OF EACH CLOCK
# Skew with OCV: the largest late(i) - early(j) over sinks i and j, less late(c) - early(c) at their last
# common pin c. A pair's common pin is the node where their paths part, so each node pairs the latest
# sink of one child's subtree with the earliest of another's.
proc ::subtree {node} {
  if {![llength $::children($node)]} {
    if {![dict exists $::sinks $node]} {
      return {}
    }
    return [list $::late($node) $node $::early($node) $node]
  }
  set parts {}
  foreach child $::children($node) {
    set part [subtree $child]
    if {[llength $part]} {
      lappend parts $part
    }
  }
  if {![llength $parts]} {
    return {}
  }
  if {[llength $parts] > 1} {
    set crpr [expr {$::late($node) - $::early($node)}]
    set by_late [lsort -real -decreasing -index 0 $parts]
    set by_early [lsort -real -increasing -index 2 $parts]
    foreach launch [lrange $by_late 0 1] {
      foreach capture [lrange $by_early 0 1] {
        if {$launch eq $capture} {
          continue
        }
        set skew [expr {[lindex $launch 0] - [lindex $capture 2] - $crpr}]
        if {$skew > [lindex $::worst_pair 0]} {
          set ::worst_pair [list $skew [lindex $launch 1] [lindex $launch 0] [lindex $capture 3] \
            [lindex $capture 2] $node $crpr]
        }
      }
    }
  }
  set latest [lindex [lsort -real -decreasing -index 0 $parts] 0]
  set earliest [lindex [lsort -real -increasing -index 2 $parts] 0]
  list [lindex $latest 0] [lindex $latest 1] [lindex $earliest 2] [lindex $earliest 3]
}

foreach {group port} {dclk+gclk dclk fclk fclk} {
  set ::worst_pair [list 0.0 {} 0.0 {} 0.0 {} 0.0]
  lassign [subtree $port] insertion latest_sink earliest earliest_sink
  set count 0
  set registers_count 0
  set gated 0
  set mid_max -1e30
  set mid_min 1e30
  dict for {name sink} $sinks {
    lassign $sink sink_group region kind
    if {$sink_group ne $group} {
      continue
    }
    incr count
    set mid [expr {($late($name) + $early($name)) / 2.0}]
    set mid_max [expr {max($mid_max, $mid)}]
    set mid_min [expr {min($mid_min, $mid)}]
    if {$kind ne "macro"} {
      incr registers_count
      if {[dict exists $regions $region] && [lindex [dict get $regions $region] 0] eq "gate"} {
        incr gated
      }
    }
  }
  if {!$count} {
    fail "no sinks found below the $port port"
  }
  dict set results figures $group [dict create sinks $count registers $registers_count gated $gated \
    insertion $insertion latest_sink $latest_sink earliest $earliest earliest_sink $earliest_sink skew [lindex $::worst_pair 0] \
    pair [lrange $::worst_pair 1 end] mid_insertion $mid_max mid_skew [expr {$mid_max - $mid_min}]]
}

# REGIONS
set region_rows {}
dict for {region info} $regions {
  lassign $info kind group trunk
  set count 0
  set level_min 1000
  set level_max -1
  set first 1e30
  set last -1e30
  set middle_first 1e30
  set middle_last -1e30
  set clocks {}
  dict for {name sink} $sinks {
    lassign $sink sink_group sink_region sink_kind levels
    if {$sink_region ne $region} {
      continue
    }
    incr count
    set level_min [expr {min($level_min, $levels)}]
    set level_max [expr {max($level_max, $levels)}]
    set first [expr {min($first, $early($name))}]
    set last [expr {max($last, $late($name))}]
    set middle [expr {($early($name) + $late($name)) / 2.0}]
    set middle_first [expr {min($middle_first, $middle)}]
    set middle_last [expr {max($middle_last, $middle)}]
    foreach clock [get_property [get_pins $name] clocks] {
      dict set clocks [get_property $clock name] 1
    }
  }
  if {$count} {
    lappend region_rows [list $region $kind $group [join [dict keys $clocks] ,] $trunk $count \
      $level_min $level_max $first $last $middle_first $middle_last]
  }
}
dict set results regions $region_rows

# CRPR AGAINST THE TIMER
# Register-to-register setup paths of dclk and gclk whose clock paths part at different pins; the
# timer's own pessimism removal on each is set beside late(c) - early(c) at the common pin of the tree.
proc ::common_pin {first second} {
  set above {}
  for {set node $first} {$node ne ""} {set node $::parent($node)} {
    dict set above $node 1
  }
  for {set node $second} {$node ne ""} {set node $::parent($node)} {
    if {[dict exists $above $node]} {
      return $node
    }
  }
  return ""
}

# The launching clock pin is the first sink on the path, since an SRAM has two.
proc ::launch_pin {end} {
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {[dict exists $::sinks $name]} {
      return $name
    }
  }
  return ""
}

proc ::clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    set name [get_full_name $candidate]
    if {[dict exists $::sinks $name]} {
      return $name
    }
  }
  return ""
}

set crpr_rows {}
if {$mode eq "func"} {
  set seen_common {}
  set ends [find_timing_paths -path_delay max -from [get_clocks {dclk gclk}] -to [get_clocks {dclk gclk}] \
    -group_path_count 5000 -endpoint_path_count 1]
  foreach end $ends {
    if {[llength $crpr_rows] >= 12} {
      break
    }
    if {![$end is_check]} {
      continue
    }
    set launch [launch_pin $end]
    set capture [clock_pin_of [$end pin]]
    if {$launch eq "" || $capture eq "" || $launch eq $capture} {
      continue
    }
    # The SRAM launches its read data on the falling edge, which has a pessimism of its own.
    if {[lindex [dict get $sinks $launch] 2] eq "macro" || [lindex [dict get $sinks $capture] 2] eq "macro"} {
      continue
    }
    set common [common_pin $launch $capture]
    if {$common eq "" || [dict exists $seen_common $common]} {
      continue
    }
    dict set seen_common $common 1
    set timer [expr {[$end check_crpr] * 1e9}]
    set tree [expr {$late($common) - $early($common)}]
    lappend crpr_rows [list $launch $capture $common $timer $tree]
  }
  if {![llength $crpr_rows]} {
    fail "no register-to-register path of dclk or gclk for the CRPR cross-check"
  }
}
dict set results crpr $crpr_rows

# ENABLES OF THE CLOCK GATES
# Setup at ss, hold at ff, on the enable pin of every integrated clock gate.
set side [expr {$corner eq "ss" ? "max" : "min"}]
set enables {}
foreach cell [get_cells *] {
  if {[cell_kind $cell] ne "gate"} {
    continue
  }
  set name [get_full_name $cell]
  set enable [get_pins -quiet $name/GATE]
  if {![llength $enable]} {
    fail "clock gate $name has no GATE pin"
  }
  set slack [get_property $enable slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack untimed
  }
  dict set enables $name $slack
}
if {![dict size $enables]} {
  fail "no clock gates found"
}
dict set results enables $enables
dict set results seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set stream [open $env(CLOCK_RESULTS).tmp w]
dict for {key value} $results {
  puts $stream [list $key $value]
}
close $stream
file rename -force $env(CLOCK_RESULTS).tmp $env(CLOCK_RESULTS)
puts "clock session $corner $mode: [dict size $sinks] sinks, [dict size $enables] clock gates, [dict get $results seconds] s"
