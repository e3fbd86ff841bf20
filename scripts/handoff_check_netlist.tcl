source scripts/handoff_read.tcl

foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_quietly read_verilog $::env(NETLIST)
read_quietly link_design $::env(DESIGN)
puts "$::env(NETLIST): [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# PARASITICS
# A driver without parasitics is accepted only on a net that has no load, such as an unread input or an
# unused carry output.
if {[info exists ::env(CHECK_SPEF)]} {
  read_quietly read_spef $::env(CHECK_SPEF)
  with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "no count of unannotated drivers in:\n$report"
  }
  regexp {unannotated drivers\.\n(.*?)Found} $report -> section
  set names [lmap name [split $section "\n"] {expr {[string trim $name] eq "" ? [continue] : [string trim $name]}}]
  if {[llength $names] != $unannotated} {
    error "[llength $names] names listed for $unannotated unannotated drivers"
  }
  set loaded {}
  foreach name $names {
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      error "unannotated driver $name not found"
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      lappend loaded $name
    }
  }
  puts "$::env(CHECK_SPEF): $unannotated drivers without parasitics, [llength $loaded] of them with a load"
  if {[llength $loaded]} {
    error "loaded nets without parasitics: [lrange $loaded 0 9]"
  }
}
