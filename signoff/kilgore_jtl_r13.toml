include = "signoff/kilgore_jtl_r13.limits.toml"
design = "r13/design.json"
name = "kilgore_jtl_r13"

# Release 1.3: release 1.2 with the read schedule's restart at SYSREF captures and the pclk copy of the dclk
# reset state mended, laid out anew with release 1.2's flow settings on the same outline and pins.
[vars]
flow = "flow-r13"

[files]
synth = "build/r13/synth/kilgore_jtl.synth.v"
def = "build/$flow/results/sky130hd/kilgore_jtl/base/6_final.def"
gds = "build/$flow/results/sky130hd/kilgore_jtl/base/6_final.gds"

# FROZEN
# Release 1.3 takes release 1.2's place on the chip, so its ports, pins, pin order and outline are those of
# release 1.2's final layout. Placement and clock tree are new.
[frozen]
start = "build/flow-lp/results/sky130hd/kilgore_jtl/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

# The reset synchronizer on pclk asserts asynchronously, so its output is taken as data only by the two-flop
# synchronizer u_drst_state_sync. That is a reset-domain crossing inside pclk, which this check does not
# judge: the bench's resets run checks its timing.
[[crossing]]
scheme = "reset"
from = ["u_drst_sync.sync_stage2"]
modes = ["func"]
reason = "the synchronized dclk reset drives a reset synchronizer on pclk, which asserts at once so that no reset pulse is missed and releases after the dclk logic has left reset; the commit, arm and status logic on pclk read its state only through the two-flop synchronizer u_drst_state_sync, reset by the synchronized presetn, so that every pclk register sees the state change at the same edge"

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
# The committed abstract and timing models of release 1.3 equal the ones that make handoff builds from its
# layout.
[[rebuilt]]
committed = "views/release-1.3/kilgore_jtl.lef"
built = "build/handoff-r13/kilgore_jtl.lef"

[[rebuilt]]
committed = "views/release-1.3/kilgore_jtl_func_*.lib"
built = "build/handoff-r13/kilgore_jtl_func_*.lib"

# LANE LOSS AND CAPTURE RUNS
# design.json holds twelve runs at most, so the runs of ERROR.LANE_LOST, of the read schedule at SYSREF
# captures and of the staging depths in use stand here.
[[extra_bench]]
top = "kilgore_jtl_tb"
files = ["build/r13/tb/kilgore_jtl_tb.sv"]
plusargs = ["+test=lost_lanes", "+test=lost_change", "+test=lost_resets", "+test=capture_change", "+test=capture_move",
  "+test=capture_rbd3", "+test=capture_again", "+test=capture_cancel", "+test=capture_short", "+test=depths"]
