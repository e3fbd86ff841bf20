# Release 1.2's layout flow: the flow's constraints with test_mode free as well. Case analysis held the
# test_mode tree constant, so repair never saw its slew, and the power-priced repair left 26 clock gate
# test enables at 1.7 ns at ss (run R28). Sign-off times test_mode in shift mode by case analysis.
source constraints/kilgore_jtl_flow.sdc

# test_mode is static in every mode, so its paths only need a loose bound, the 40 ns of shift. At one dclk
# period its paths through the reset bypass to the asynchronous resets missed by 0.96 ns at global
# routing and drew repair for nothing (run R28).
unset_case_analysis [get_ports test_mode]
set_input_delay -clock dclk 0.0 [get_ports test_mode]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
