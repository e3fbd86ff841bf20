# The layout flow's constraints: functional mode with scan_en left free. The flow then repairs the slew
# of the scan_en tree and the hold of the shift paths, which case analysis would hide from it. Sign-off
# times each mode with scan_en held by case analysis (kilgore_jtl_func.sdc, kilgore_jtl_shift.sdc).
source constraints/kilgore_jtl_func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, with the clocks stopped or in shift, and reaches flops
# of every clock. It is launched on dclk so that its paths are timed, and the bound of one dclk period,
# which replaces every clock relation on them, keeps its tree within a functional cycle; hold does not
# apply to it.
set_input_delay -clock dclk 0.0 [get_ports scan_en]
set_max_delay -ignore_clock_latency [get_property [get_clocks dclk] period] -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
