# GCLK AT THE CHIP
# For chip timing with the block's netlist and parasitics. Before this file is read, the chip sets
# jtl_instance to the block's instance and jtl_dclk to the chip clock that reaches its dclk port. The
# Liberty models need none of it, because their sample output arcs start at dclk.
set jtl_gap_gates [get_pins $jtl_instance/*u_gap_gate*/GCLK]
if {![llength $jtl_gap_gates]} {
  error "no gap gate output under $jtl_instance"
}

# The gap gates pass dclk on at most 8 of 9 edges, so gclk is timed on every dclk edge. Its phase leaves
# the block as smp_gclk_en, the registered gap enable: a gclk edge ends exactly those dclk cycles in
# which smp_gclk_en is 1, and launches the row on smp_data and smp_fstart.
create_generated_clock -name gclk -source [get_pins $jtl_instance/dclk] -master_clock $jtl_dclk \
  -divide_by 1 $jtl_gap_gates
