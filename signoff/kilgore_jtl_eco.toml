include = "signoff/kilgore_jtl.limits.toml"
design = "eco/design.json"
name = "kilgore_jtl_eco"

# Release 1.1: the lane-loss ECO on release 1.0's routed layout. The synthesized netlist is that of the
# patched RTL, from which the ECO copies the changed registers' cones.
[files]
synth = "build/eco/synth/kilgore_jtl.synth.v"
def = "build/flow/results/sky130hd/kilgore_jtl/eco/6_final.def"
gds = "build/flow/results/sky130hd/kilgore_jtl/eco/6_final.gds"

# FROZEN
# Release 1.1 is a base-layer ECO of release 1.0's routed layout. New cells go into free sites, no
# released cell moves, and the clock tree keeps its cells and places.
[frozen]
start = "build/flow/results/sky130hd/kilgore_jtl/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the lane-loss ECO removes the gates of the old read data and interrupt cones that no longer drive anything, and adds 40 registers, which hang on leaves of their siblings' clocks"
except = [
  # gates of the old read data and interrupt cones that the rewired registers no longer load
  "_068685_", "_068686_", "_068687_", "_068688_", "_069001_", "_069002_",
  "_069004_", "_069005_", "_069006_", "_069007_", "_069008_", "_069009_",
  "_087590_", "_087591_", "_087592_", "_087594_", "_087595_", "_087596_",
  "_099887_", "_099889_", "_099890_", "_099891_", "_099892_", "_099893_",
  "_099894_", "_099895_", "_099896_", "_099897_", "_099898_", "_099899_",
  "_099900_", "_099901_", "_099902_", "_099903_", "_099904_", "_099905_",
  "_099906_", "_099907_", "_099908_", "_099909_", "_099910_", "_099911_",
  "_099912_", "_099913_", "_099914_", "_099915_", "_099916_", "_099917_",
  "_099918_", "_099919_", "_099920_", "rebuffer14191",
  # the new registers, on leaves of their siblings' clocks
  "u_apb_regs.error[11]$_DFF_PP0_",
  "u_apb_regs.error[12]$_DFF_PP0_",
  "u_apb_regs.error[13]$_DFF_PP0_",
  "u_apb_regs.error[14]$_DFF_PP0_",
  "u_apb_regs.error[15]$_DFF_PP0_",
  "u_apb_regs.error[16]$_DFF_PP0_",
  "u_apb_regs.error[17]$_DFF_PP0_",
  "u_apb_regs.error[18]$_DFF_PP0_",
  "u_apb_regs.irq_enable[11]$_DFFE_PP0P_",
  "u_apb_regs.irq_enable[12]$_DFFE_PP0P_",
  "u_apb_regs.irq_enable[13]$_DFFE_PP0P_",
  "u_apb_regs.irq_enable[14]$_DFFE_PP0P_",
  "u_apb_regs.irq_enable[15]$_DFFE_PP0P_",
  "u_apb_regs.irq_enable[16]$_DFFE_PP0P_",
  "u_apb_regs.irq_enable[17]$_DFFE_PP0P_",
  "u_apb_regs.irq_enable[18]$_DFFE_PP0P_",
  "u_cfg_cdc.events[11]$_DFFE_PP0P_",
  "u_cfg_cdc.events[12]$_DFFE_PP0P_",
  "u_cfg_cdc.events[13]$_DFFE_PP0P_",
  "u_cfg_cdc.events[14]$_DFFE_PP0P_",
  "u_cfg_cdc.events[15]$_DFFE_PP0P_",
  "u_cfg_cdc.events[16]$_DFFE_PP0P_",
  "u_cfg_cdc.events[17]$_DFFE_PP0P_",
  "u_cfg_cdc.events[18]$_DFFE_PP0P_",
  "u_cfg_cdc.events_gathered[11]$_DFF_PP0_",
  "u_cfg_cdc.events_gathered[12]$_DFF_PP0_",
  "u_cfg_cdc.events_gathered[13]$_DFF_PP0_",
  "u_cfg_cdc.events_gathered[14]$_DFF_PP0_",
  "u_cfg_cdc.events_gathered[15]$_DFF_PP0_",
  "u_cfg_cdc.events_gathered[16]$_DFF_PP0_",
  "u_cfg_cdc.events_gathered[17]$_DFF_PP0_",
  "u_cfg_cdc.events_gathered[18]$_DFF_PP0_",
  "u_cfg_cdc.events_hold[11]$_DFFE_PP_",
  "u_cfg_cdc.events_hold[12]$_DFFE_PP_",
  "u_cfg_cdc.events_hold[13]$_DFFE_PP_",
  "u_cfg_cdc.events_hold[14]$_DFFE_PP_",
  "u_cfg_cdc.events_hold[15]$_DFFE_PP_",
  "u_cfg_cdc.events_hold[16]$_DFFE_PP_",
  "u_cfg_cdc.events_hold[17]$_DFFE_PP_",
  "u_cfg_cdc.events_hold[18]$_DFFE_PP_",
]

# ECO TARGETS
# The patch is 166 cells: 126 copied cone cells and 40 flops. Repair may add up to as many again, for the
# eight lane-loss wires that cross from the lane logic to the control region (up to 2.5 mm, a buffer
# every 300 um or so), the slew of the rewired read data and the antennas of the new long wires. The
# removed cells are the old cones of the 9 rewired registers (about five gates each with their buffers).
# No released cell moves or changes size. The router rewires the touched nets (about 430) and the
# neighbours whose wires it moves where new wires pass, allowed at four per touched net.
[[goal]]
figure = "cells_added"
max = 332

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1720

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kilgore_jtl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kilgore_jtl_shift.sdc"]

# MACROS
# Run-time copy of the kit's LEF with antenna gate areas on the inputs, which the kit's view lacks.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAM view limits address and mask pins to a 0.04 ns transition, which no cell of the library meets; the pins are held to the SDC's max_transition instead"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis, in the layout flow"

# PORTS
# Drivers and loads of the neighbouring blocks, and budgets in scan shift, which the limits leave open.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "sysref"
modes = ["shift"]
input_ns = [0.0, 6.8]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["drst_n", "frst_n", "presetn"]
modes = ["func"]
reason = "the three reset ports are asserted asynchronously and released through a two-flop reset synchronizer on their own clock"

[[crossing]]
scheme = "reset"
from = ["u_drst_sync.sync_stage2"]
modes = ["func"]
reason = "the synchronized dclk reset drives a reset synchronizer on pclk, so that the register side sees the dclk reset state at once and its release after the dclk logic has left reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.commit_level", "u_cfg_cdc.arm_level", "u_cfg_cdc.status_level", "u_cfg_cdc.commit_ack", "u_cfg_cdc.arm_ack", "u_cfg_cdc.status_ack"]
reason = "request and acknowledge levels of the four-phase commit, arm and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.commit_transfer"]
reason = "the transfer registers are loaded only while the request and the synchronized acknowledge are low, and dclk copies them only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.commit_verdict"]
reason = "the verdict is loaded as the acknowledge rises and read on pclk only with the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_hold", "u_cfg_cdc.events_hold"]
reason = "the status and event words are held while the snapshot acknowledge is up and taken on pclk only when its synchronized copy rises"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_5"]
reason = "the lockup latch between the last dclk flop and the gclk registers of scan chain 5"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "registers are word aligned, the response rule needs no penable, and no register has bits 30 to 28"

# HANDOFF VIEWS
# The committed abstract and timing models of release 1.1 equal the ones that make handoff builds from the
# ECO's layout.
[[rebuilt]]
committed = "views/release-1.1/kilgore_jtl.lef"
built = "build/handoff-eco/kilgore_jtl.lef"

[[rebuilt]]
committed = "views/release-1.1/kilgore_jtl_func_*.lib"
built = "build/handoff-eco/kilgore_jtl_func_*.lib"

# LANE LOSS RUNS
# design.json holds twelve runs at most, so the runs of ERROR.LANE_LOST stand here.
[[extra_bench]]
top = "kilgore_jtl_tb"
files = ["build/eco/tb/kilgore_jtl_tb.sv"]
plusargs = ["+test=lost_lanes", "+test=lost_change", "+test=lost_resets"]
