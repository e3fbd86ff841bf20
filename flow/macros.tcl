source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set master [dict get $::floorplan macro master]

# SRAMS BY LANE
# The lane of each SRAM is the first number in its instance name (u_lane_buffer_3 or g_lane[3]).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> lane]} {
    error "no lane number in [$inst getName]"
  }
  if {[dict exists $srams $lane]} {
    error "lane $lane has two SRAMs: [dict get $srams $lane] and [$inst getName]"
  }
  dict set srams $lane [$inst getName]
}
if {[dict size $srams] != [llength [dict get $::floorplan slots]]} {
  error "found [dict size $srams] instances of $master for [llength [dict get $::floorplan slots]] slots"
}

# PLACEMENT
foreach slot [dict get $::floorplan slots] {
  set name [dict get $srams [dict get $slot lane]]
  place_macro -macro_name $name -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orient] -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# SOFT BLOCKAGES OVER THE VERTICAL CHANNELS
# The placer would fill the channels between SRAMs with logic, and routing then overflows at their mouths.
set dbu [$block getDbUnitsPerMicron]
foreach channel [dict get $::floorplan channels] {
  lassign [lmap value $channel { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
