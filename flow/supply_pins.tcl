# SUPPLY PINS
# Each met5 strap that reaches the west or east edge of the die gets a pin there, as long as the die margin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set pin_length [expr {[[$block getCoreArea] xMin] - $die_x0}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
        continue
      }
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      foreach {edge x0 x1} [list west $die_x0 [expr {$die_x0 + $pin_length}] east [expr {$die_x1 - $pin_length}] $die_x1] {
        if {($edge eq "west" && [$wire xMin] == $die_x0) || ($edge eq "east" && [$wire xMax] == $die_x1)} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met5 $x0 $y0 $x1 $y1
          $bpin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
  if {$pins == 0} {
    error "$name has no met5 strap at the west or east edge"
  }
  puts "$name: $pins supply pins on met5"
}
