# CLOCKS
create_clock -name dclk -period 40.0 [get_ports dclk]
create_clock -name fclk -period 40.0 [get_ports fclk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# The gap gates are held open through their test enable, so gclk follows dclk on every edge.
create_generated_clock -name gclk -source [get_ports dclk] -divide_by 1 [get_pins *u_gap_gate*/GCLK]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: every flop loads its scan input, clock gates are held open and reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/kilgore_jtl_common.sdc
