# SIMULATION: Poppy in four states, on netlists with the kit's functional cell models
# The kit's flops switch 0.1 ns after their clock edge (UNIT_DELAY), and everything else has no delay, so
# every register, latch and SRAM model behind a clock tree or gate takes the value from before the edge.
SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIME_LIMIT_S ?= 300
SIM_CELL_MODELS = $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIMULATE_NETLIST = timeout $(SIM_TIME_LIMIT_S) $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed $(SIM_SEED) -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#0.1 $(SIM_CELL_MODELS)


# The bench on the RTL: the same simulator in four states, with the kit's models for the clock gate cells.
SIMULATE_RTL = timeout $(SIM_TIME_LIMIT_S) $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed $(SIM_SEED) -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#0.1 $(SIM_CELL_MODELS)

# A run's waveforms, for the layout's pricing of power
SIM_VCD_OPTION = -vcd
