source $::env(FLOORPLAN_PLAN)

proc ::bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  if {![llength $bits]} {
    error "no port matches $pattern"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Spreads the ports evenly from start to end along one edge of the die, in the order given. An empty name
# keeps its place free.
proc ::place_along {edge names start end} {
  lassign [dict get $::floorplan die] x0 y0 x1 y1
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]
  set layer [expr {$edge in {north south} ? "met2" : "met3"}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    incr index
    if {$name eq {}} {
      continue
    }
    switch $edge {
      north { set location [list $along $y1] }
      south { set location [list $along $y0] }
      west { set location [list $x0 $along] }
      east { set location [list $x1 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

lassign [dict get $::floorplan core] core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set macro_w [dict get $::floorplan macro width]
lassign [dict get $::floorplan bands mid] mid_y0 mid_y1
set mid_y [expr {($mid_y0 + $mid_y1) / 2.0}]

# NORTH: LANES ABOVE THEIR SRAM COLUMN, LINK CLOCK AT THE CENTRE
# Lanes of the north row take the write-data half of the column, lanes of the south row the half next to
# the vertical channel that their wires run down.
set lane_data [bus_bits "lane_data\[*\]"]
set width [expr {[llength $lane_data] / [llength [dict get $::floorplan slots]]}]
foreach slot [dict get $::floorplan slots] {
  set lane [dict get $slot lane]
  set x [dict get $slot x]
  set names [lrange $lane_data [expr {$width * $lane}] [expr {$width * $lane + $width - 1}]]
  lappend names "lane_valid\[$lane\]" "lane_somf\[$lane\]"
  if {[dict get $slot row] == 0} {
    place_along north $names [expr {$x + 100.0}] [expr {$x + 300.0}]
  } else {
    place_along north $names [expr {$x + 310.0}] [expr {$x + $macro_w - 10.0}]
  }
}
place_along north {drst_n dclk sysref} [expr {$centre_x - 10.0}] [expr {$centre_x + 10.0}]

# SOUTH: SAMPLES BY BIT COLUMN OVER THE MIDDLE OF THE EDGE
# Bit k of every nibble comes from bit column k, so each column's bits sit together in slot order at the
# part of the span nearest to it, and no sample bit runs along the edge past the other columns.
set samples [bus_bits "smp_data\[*\]"]
set columns [dict get $::floorplan columns]
foreach column $columns {
  set index [dict get $column column]
  set names [lmap name $samples {
    regexp {\[(\d+)\]$} $name -> bit
    expr {$bit % [llength $columns] == $index ? $name : [continue]}
  }]
  if {$index == 0} {
    set names [concat smp_gclk_en smp_fstart $names]
  }
  lassign [dict get $column pins] x0 x1
  set pitch [expr {($x1 - $x0) / [llength $names]}]
  place_along south $names [expr {$x0 + $pitch / 2.0}] [expr {$x1 - $pitch / 2.0}]
}

# WEST: PASS-THROUGH INPUTS AND FCLK AT MID-CHANNEL HEIGHT, SCAN BELOW
set pass_in [bus_bits "pt_in_data\[*\]"]
set half [expr {[llength $pass_in] / 2}]
set names [concat [lrange $pass_in 0 [expr {$half - 1}]] fclk frst_n [lrange $pass_in $half end] pt_in_valid]
place_along west $names [expr {$mid_y - 250.0}] [expr {$mid_y + 250.0}]
set names [concat scan_en test_mode [bus_bits "scan_in\[*\]"] [bus_bits "scan_out\[*\]"]]
place_along west $names [expr {$mid_y - 300.0 - 5.0 * ([llength $names] - 1)}] [expr {$mid_y - 300.0}]

# EAST: PASS-THROUGH OUTPUTS FACING THE INPUTS, APB AND PCLK BELOW
set pass_out [bus_bits "pt_out_data\[*\]"]
set names [concat [lrange $pass_out 0 [expr {$half - 1}]] {{} {}} [lrange $pass_out $half end] pt_out_valid]
place_along east $names [expr {$mid_y - 250.0}] [expr {$mid_y + 250.0}]
set names [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_bits "apb_paddr\[*\]"] \
  [bus_bits "apb_pwdata\[*\]"] [bus_bits "apb_prdata\[*\]"] apb_pready apb_pslverr apb_irq]
place_along east $names [expr {$mid_y - 300.0 - 4.0 * ([llength $names] - 1)}] [expr {$mid_y - 300.0}]

# Every port must have a place, so that a port added to the RTL shows up here.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$bterm getName] was not placed"
  }
}
