source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own arcs get twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# DCLK: LANES AND SYSREF
set dclk_outside [at_mean_arrival dclk]
set lane_inputs [get_ports {lane_data[*] lane_valid[*] lane_somf[*]}]
set_input_delay {*}$dclk_outside -max 5.0 $lane_inputs
set_input_delay {*}$dclk_outside -min 0.0 $lane_inputs
set_input_delay {*}$dclk_outside -max 6.8 [get_ports sysref]
set_input_delay {*}$dclk_outside -min 0.0 [get_ports sysref]

# DCLK AND GCLK: SAMPLES
set_output_delay {*}$dclk_outside -max 5.6 [get_ports smp_gclk_en]
set_output_delay {*}$dclk_outside -min 0.0 [get_ports smp_gclk_en]
set gclk_outside [at_mean_arrival gclk]
set sample_outputs [get_ports {smp_data[*] smp_fstart}]
set_output_delay {*}$gclk_outside -max 5.6 $sample_outputs
set_output_delay {*}$gclk_outside -min 0.0 $sample_outputs

# FCLK: PASS-THROUGH BUS
set fclk_outside [at_mean_arrival fclk]
set pass_inputs [get_ports {pt_in_data[*] pt_in_valid}]
set pass_outputs [get_ports {pt_out_data[*] pt_out_valid}]
set_input_delay {*}$fclk_outside -max 4.4 $pass_inputs
set_input_delay {*}$fclk_outside -min 0.0 $pass_inputs
set_output_delay {*}$fclk_outside -max 5.0 $pass_outputs
set_output_delay {*}$fclk_outside -min 0.0 $pass_outputs

# PCLK: APB
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 5 shift on dclk and chain 5 ends in the gclk registers, chain 6 is on fclk and chain 7 on pclk.
set dclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set dclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$dclk_outside -max 2.5 $dclk_scan_in
set_input_delay {*}$dclk_outside -min 0.0 $dclk_scan_in
set_output_delay {*}$dclk_outside -max 2.5 $dclk_scan_out
set_output_delay {*}$dclk_outside -min 0.0 $dclk_scan_out
set_output_delay {*}$gclk_outside -max 2.5 [get_ports {scan_out[5]}]
set_output_delay {*}$gclk_outside -min 0.0 [get_ports {scan_out[5]}]
set_input_delay {*}$fclk_outside -max 2.5 [get_ports {scan_in[6]}]
set_input_delay {*}$fclk_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$fclk_outside -max 2.5 [get_ports {scan_out[6]}]
set_output_delay {*}$fclk_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$pclk_outside -max 2.5 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 2.5 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Each reset is asserted asynchronously and released through its own synchronizer, so its port has no clock.
# The bound keeps the assertion within one period of its domain in the mode at hand, and removal is left to
# the synchronizer. In shift the synchronizers pass their ports, so the port reaches every flop's reset
# directly, within one 40 ns shift period.
set_max_delay -ignore_clock_latency [get_property [get_clocks dclk] period] -from [get_ports drst_n]
set_false_path -hold -from [get_ports drst_n]
set_max_delay -ignore_clock_latency [get_property [get_clocks fclk] period] -from [get_ports frst_n]
set_false_path -hold -from [get_ports frst_n]
set_max_delay -ignore_clock_latency [get_property [get_clocks pclk] period] -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# PCLK AND DCLK CROSSINGS
# Commit, arm and status cross by four-phase handshakes with two-flop synchronizers, and the held words stay
# stable for several cycles of either clock. The bound of one dclk period keeps every bit of a word ahead of
# its synchronized request, and hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks pclk] -to [get_clocks dclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks dclk]
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks {dclk gclk}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks {dclk gclk}] -to [get_clocks pclk]
