source $::env(FLOORPLAN_PLAN)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on met1, straps north to south on met4 between the SRAMs, and east to west on met5 over everything,
# run out to the die edge where the supply pins are. The met4 straps stand 108.56 um apart: each one joins
# every met1 rail by a via stack that blocks met2 and met3 tracks, and the crossbars need those tracks,
# while the rails between straps drop well under a millivolt.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.56 -offset 54.28
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRIDS
# The met5 straps that cross an SRAM land on the met4 sides of its supply ring.
set halo [dict get $::floorplan macro halo]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [dict get $::floorplan macro master] \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
