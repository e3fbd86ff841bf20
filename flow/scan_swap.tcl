# SCAN FLOP SWAP
# Every flop becomes its scan twin (dfrtp to sdfrtp, edfxtp to sedfxtp). The instance is made again under
# the same name, because the twin has two pins more and the database can't swap masters of unlike pins.
# SCD and SCE stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$} $master -> library base]} {
    continue
  }
  set twin [$db findMaster ${library}s${base}]
  if {$twin eq "NULL"} {
    error "no scan flop for $master ([$inst getName])"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  dict incr swapped $master
}
dict for {master count} $swapped {
  puts "scan swap: $count $master"
}
puts "scan swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops"
