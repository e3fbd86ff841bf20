# CLOCKS
create_clock -name dclk -period 12.5 [get_ports dclk]
create_clock -name fclk -period 11.111 [get_ports fclk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# The gap gates pass dclk on at most 8 of 9 edges, so gclk is timed on every dclk edge.
create_generated_clock -name gclk -source [get_ports dclk] -divide_by 1 [get_pins *u_gap_gate*/GCLK]

set_clock_uncertainty -setup 0.375 [get_clocks {dclk gclk}]
set_clock_uncertainty -setup 0.334 [get_clocks fclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: scan shift off and every clock gate and reset synchronizer in normal use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/kilgore_jtl_common.sdc
