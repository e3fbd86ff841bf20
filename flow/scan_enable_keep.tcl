# SCAN ENABLE TREE KEPT
# Timing repair after the clock tree would take the scan_en tree apart and rebuild it from inverter pairs,
# 17 levels deep on release 1.0's final layout, although the tree meets its one-period limit as built. The
# tree from the port down to the SCE pins, with what repair_design added to it for slew, is kept through
# that repair (scan_enable_keep 1) and freed after it (scan_enable_keep 0), so that the slew repair after
# global routing can still buffer a wire of it.
set block [ord::get_db_block]
set tree_nets {}
set tree_cells {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || !([string match *buf_* $master] || [string match *inv_* $master])} {
      continue
    }
    lappend tree_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set nets [lmap net $tree_nets { get_nets [$net getName] }]
set cells [lmap inst $tree_cells { get_cells [$inst getName] }]
if {$scan_enable_keep} {
  set_dont_touch $nets
  set_dont_touch $cells
  puts "scan_en tree kept: [llength $tree_cells] buffers and [llength $tree_nets] nets"
} else {
  unset_dont_touch $nets
  unset_dont_touch $cells
  puts "scan_en tree freed: [llength $tree_cells] buffers and [llength $tree_nets] nets"
}
