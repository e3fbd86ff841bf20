read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(DESIGN)]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$::env(ABSTRACT_LEF) has no macro $::env(DESIGN)"
}
if {[$master getType] ne "BLOCK"} {
  error "$::env(DESIGN) is of class [$master getType], not BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]
set signal_layers $::env(SIGNAL_LAYERS)
set supply_layer $::env(SUPPLY_LAYER)

# PINS BY SIDE
# Every signal pin must touch the boundary, and every supply pin must lie on the supply layer alone.
set sides {north 0 south 0 west 0 east 0}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $boxes]} {
    error "pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        error "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    lappend supplies "$name ([llength $boxes] shapes)"
    continue
  }
  set side ""
  foreach box $boxes {
    if {[$box yMax] == $height} {
      set side north
    } elseif {[$box yMin] == 0} {
      set side south
    } elseif {[$box xMin] == 0} {
      set side west
    } elseif {[$box xMax] == $width} {
      set side east
    }
  }
  if {$side eq ""} {
    error "pin $name does not reach the boundary"
  }
  dict incr sides $side
}
if {[llength $supplies] < 2} {
  error "supply pins: $supplies"
}

# OBSTRUCTIONS
# Each signal layer is blocked over the whole block, and the supply layer not at all.
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq $supply_layer} {
    error "obstruction on the supply layer $supply_layer"
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer
  }
}
foreach layer $signal_layers {
  if {$layer ni $blocked} {
    error "$layer is not blocked over the whole block"
  }
}

puts "$::env(DESIGN): [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, pins by side: $sides"
puts "supply pins on $supply_layer: [join $supplies {, }]; blocked: $blocked"
