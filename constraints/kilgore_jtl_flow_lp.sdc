# Release 1.2's layout flow: the flow's constraints with test_mode free as well. Case analysis held the
# test_mode tree constant, so repair never saw its slew, and the power-priced repair left 26 clock gate
# test enables at 1.7 ns at ss (run R28). Its paths are not timed here; sign-off times test_mode in shift.
source constraints/kilgore_jtl_flow.sdc

unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
