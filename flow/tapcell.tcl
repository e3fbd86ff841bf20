source $::env(FLOORPLAN_PLAN)

# Rows are cut a halo away from each SRAM, so the halo is the keep-out around it.
set halo [dict get $::floorplan macro halo]
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo
