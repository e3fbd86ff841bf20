source $::env(FLOORPLAN_PLAN)

# PASS-THROUGH STAGE REGIONS
# Each stage of the bus is kept in its own region; other cells may share it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach stage [dict get $::floorplan stages] {
  set pattern [dict get $stage pattern]
  set name [regsub -all {[^A-Za-z0-9_]} [string trimright $pattern ".*"] {}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value [dict get $stage box] { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance matches $pattern"
  }
  puts "region $name: $members cells"
}
