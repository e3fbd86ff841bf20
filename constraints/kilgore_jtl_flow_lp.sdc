# Release 1.2's layout flow: the flow's constraints with test_mode free as well. Case analysis held the
# test_mode tree constant, so repair never saw its slew, and the power-priced repair left 26 clock gate
# test enables at 1.7 ns at ss (run R28). Sign-off times test_mode in shift mode by case analysis.
source constraints/kilgore_jtl_flow.sdc

# test_mode changes only with the clocks stopped, as scan_en does, and takes the same bound of one dclk
# period on its tree.
unset_case_analysis [get_ports test_mode]
set_input_delay -clock dclk 0.0 [get_ports test_mode]
set_max_delay -ignore_clock_latency [get_property [get_clocks dclk] period] -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
