# DEF AND NETLIST OF A SAVED STAGE
# Tap cells carry no logic, so the netlist leaves them out.
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(STAGE_NETLIST)
