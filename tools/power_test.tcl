# WORKLOAD POWER
# Placement and the repairs of this step price the power of the bench's workload, which laypnr plays from
# the waveforms of the ports. The setting ends with the session, so every step that places or repairs
# sources this file.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope kilgore_jtl_tb/dut
set_opt_config -area_per_power $::env(POWER_AREA_PER_POWER)

# Every port keeps its buffer: the pricing took the one of scan_in[6] out, which sign-off requires (R28).
set_opt_config -keep_port_buffers 1
