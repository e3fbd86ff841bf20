read_db $::env(FINAL_ODB)

# Fill, tap and decap cells have no signal pin and no place in a netlist for timing or simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
puts "left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(PG_NETLIST)
