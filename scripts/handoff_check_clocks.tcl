foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)

# CHIP WITH THE BLOCK
set top $::env(CHECK_DIR)/chip_top.v
set file [open $top w]
puts $file "module chip_top (dclk);\n  input dclk;\n  $::env(DESIGN) u_block (.dclk(dclk));\nendmodule"
close $file
read_verilog $top
link_design chip_top

# The period plays no part: the check is that gclk reaches the registers behind the gap gates.
create_clock -name chip_dclk -period 10 [get_ports dclk]
set jtl_instance u_block
set jtl_dclk chip_dclk
read_sdc $::env(CHIP_CLOCKS)

set gclk [get_clocks -quiet gclk]
if {![llength $gclk]} {
  error "$::env(CHIP_CLOCKS) defines no gclk"
}
set sources [llength [get_property $gclk sources]]
set registers [llength [all_registers -clock gclk]]
puts "gclk: $sources gap gate outputs, $registers registers"
if {$registers == 0} {
  error "gclk reaches no register"
}
