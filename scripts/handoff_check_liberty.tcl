source scripts/handoff_read.tcl

read_quietly read_liberty $::env(MODEL_LIB)
set cell [lindex [get_lib_cells -quiet */$::env(DESIGN)] 0]
if {$cell eq ""} {
  error "$::env(MODEL_LIB) has no cell $::env(DESIGN)"
}

# BLOCK IN A NETLIST OF ITS OWN
# Every port of the model is a port of a one-instance top, so that the timer has to use its arcs.
set ports {}
set connections {}
set clocks {}
foreach pin [get_lib_pins [get_name [$cell liberty_library]]/[get_name $cell]/*] {
  if {[$pin is_bus_bit]} {
    continue
  }
  set name [get_name $pin]
  set range ""
  if {[$pin is_bus]} {
    set bits {}
    set members [$pin member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[lindex $bits 0]:[lindex $bits end]\] "
  }
  set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
  lappend ports "  $direction $range$name;"
  lappend connections ".$name\($name\)"
  if {[get_property $pin is_clock]} {
    lappend clocks $name
  }
}
set top $::env(CHECK_DIR)/model_top.v
set file [open $top w]
puts $file "module model_top ([join [lmap port $ports {lindex [split [string trim $port " ;"]] end}] {, }]);"
puts $file [join $ports "\n"]
puts $file "  $::env(DESIGN) block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_quietly read_verilog $top
read_quietly link_design model_top

# The period only has to exist: the question is whether paths through the model are timed.
if {![llength $clocks]} {
  error "the model has no clock pin"
}
foreach clock $clocks {
  create_clock -name $clock -period 100 [get_ports $clock]
}
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] in $clocks ? [continue] : $port}}]
set_input_delay -clock [lindex $clocks 0] 0 $data_inputs
set_output_delay -clock [lindex $clocks 0] 0 [all_outputs]

foreach delay {max min} {
  with_output_to_variable report [list report_checks -path_delay $delay -format end -group_path_count 100000]
  set count [regexp -all -line {\((MET|VIOLATED)\)$} $report]
  puts "$delay: $count endpoints timed"
  if {$count == 0} {
    error "no $delay path through the model is timed"
  }
}
puts "[get_name $cell]: [llength [get_ports *]] ports, clocks $clocks"
