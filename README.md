# Kilgore-JTL

Kilgore-JTL is the JESD204B receive transport layer of a satellite receiver ASIC, built in sky130hd.
Eight lanes of decoded octets enter eight 256 x 32 SRAM elastic buffers and are released together at
the SYSREF-aligned point; an octet crossbar restores frame order and a nibble crossbar unpacks 24
sample slots of 16 bits onto a gapped clock. A 160-bit pass-through bus with three register stages
crosses the block on its own clock, and APB holds the mode registers. The design is one flat level,
`kilgore_jtl`, at about 67,000 synthesized cells and eight SRAM macros, with an 80 MHz link clock.

![Routed layout, run R15](runs/layout_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from the runs named, recorded in [runs/](runs/runs.rst). R15 is a whole `make signoff` on
commit 24c5a5d in a fresh clone: the layout to GDS, the whole `signoff` run in both modes, then the
project's own scripts. Its verdict is `SIGNOFF PASS` (29 checks passed; frozen, rebuilt, levels,
faults and record not applicable), and every own script passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained eight-lane workload | at least 20.48 Gb/s | 20.48 Gb/s | R15, bench `workload` |
| Lane port to sample port beyond the release delay | at most 7 cycles, same in every mode | 5 cycles in all twelve bench runs, and on the routed netlist | R15 |
| Setup and hold, `func` and `shift`, every corner, extracted, 5% OCV | no negative slack | 45 of 45 items pass; worst setup +1.076 ns, worst hold +0.063 ns | R15 |
| `dclk` and `gclk` insertion, ss, OCV, SRAM clock pins included | at most 3.5 ns | 3.676 ns: missed (3.501 ns midway) | R17, clock report on R15's layout |
| `dclk` and `gclk` skew, ss, OCV less CRPR, SRAM clock pins included | at most 0.6 ns | 0.884 ns: missed (0.609 ns midway); the sign-off's own figure, which has no limit, reads 0.608 ns | R17, R15 |
| `fclk` insertion and skew, ss, OCV | at most 3.0 and 0.5 ns | 2.302 and 0.283 ns | R17, clock report |
| `dclk` registers behind a clock gate | at least 85% | 88.7% | R17, clock report |
| Regional gate enables met in both modes | every enable | gating checks pass within `slack` (45 of 45); worst enable setup +4.718 ns at ss, hold +0.607 ns at ff, by the clock report | R15, R17 |
| Outline | about 2:1, long edges north and south, 46% | core 2,988.6 x 1,651.0 um (1.81:1); 41.6% by the synthesized netlist: missed; 45.6% of the final layout | R10, R15 |
| Signal and grid layers | met1 to met4; grid met4 and met5 | as required; routing check passes | R15 |
| Static IR drop, 5 mW per SRAM, fed at the met5 pins | at most 2.5% per rail | VDD 0.525% (9.45 mV), VSS 0.519% (9.33 mV) | R15 |
| Power on the workload | recorded | 180.5 mW at tt, of it 63.2 mW in the SRAMs | R15 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 items pass | R15 |
| DRC and LVS | no violation | 0 markers over 236 rules; LVS clean | R15 |
| Cells | about 34,000 planned | 67,401 synthesized with the bit columns at `UNPACK_SOURCES` = 40; plan corrected | R1, R7, R15 |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 85% | R15 |
| Coverage of lines and branches | at least 90% | 100% and 99.68% | R15 |

## Status

Not signed off. Run R15 gave `SIGNOFF PASS` on the layout of commit 24c5a5d against the limits of that
time, but that layout misses three targets of the specification as it states them. The outline is sized
at 41.6% starting utilization against 46% (the limits now bound the die at 4,561,000 um2, and R15's die
is 5,033,000 um2). With OCV at ss, on the sign-off's maximum-RC extraction, `dclk` and `gclk` take
3.676 ns of insertion against 3.5 and 0.884 ns of skew against 0.6 (R17); the earlier clock report had
judged both at the midway arrival. All three stand in `signoff/pending` until a layout meets them.

Closed:
- Specification, interface, design review, the reference model with its enumeration test (9,180 legal
  modes), RTL of every unit at full size, frozen at 484beeb, and the self-checking bench (twelve runs),
  passing in Verilator under `signoff` and in the four-state simulator (`make bench-sim`).
- Constraints for `func` and `shift` and the flow's own; synthesis; floorplan; scan swap and stitch
  (eight chains); placement, clock trunk with gate copies at the taps, tree, routing, GDS.
- The whole sign-off in both modes (R15), with the `scan_en` tree's slew, which earlier runs missed,
  now met (R13, R14).
- The final netlist, with the gate copies at the taps, is proved equal to the CI stage's netlist with
  `scan_en` and `test_mode` free (`make equiv-final`, part of `make signoff`), so every copy's clock,
  enable and test enable are in a proof. It passed on R15's netlists in run R18, but has not yet run
  inside a whole `make signoff`. The CI stage's netlist is proved against the RTL in CI.

Open (each in `signoff/pending` or listed here):
- Utilization 41.6% by the synthesized netlist against the 46% target: the south band had to grow
  for the crossbars to route on met1 to met4 (runs R4, R6, R10). The final layout has 45.6%.
- Clock insertion and skew of `dclk` and `gclk` with OCV (R17): the trunk balance aims at the midway
  arrival and pads short regions with delay cells, which widen the late-early spread. The latest
  region needs about 0.18 ns less and the spread about 0.28 ns less.
- Mutant survivors of R15's draw: 22 and 90 (never-reset registers), 98 and 107 in control logic,
  and 113 in an earlier draw. Hand-applied copies and bounded proofs (R16) found that none of them
  can show at the ports under legal use, so no test catches them; they stay listed, not proved
  equivalent. The bench gap that R16 found (a capture between a change's boundary and its new
  schedule) is now covered in run `restart`.

## RTL freeze

The RTL is frozen at commit 484beeb (the split of the read path into bit columns), the last change to
`rtl/`; the freeze was declared in the commit that added this section, and coverage has run in CI
since then. The specification's section "RTL freeze" gives the rule for later changes. Frozen outline,
from the floorplan script:

| Item | Value |
|---|---|
| Die | 3,008.86 x 1,672.80 um, 5.033 mm2 |
| Core | 2,988.62 x 1,651.04 um, 4.934 mm2, 1.81:1 |
| Utilization by the synthesized netlist | 41.6% (528,344 um2 of cells, 1,525,700 um2 of SRAMs); 46% was the target |

## Building and testing

Required tools: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` is signed
off), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions and the step each one runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A
kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), Verilator 5, KLayout's Python module for
pictures, Tcl 8.6 (`tclsh`) for the clock report, and Python 3.11 with its standard library.

The test command, which CI runs, is:

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff` on the RTL, the reference model's
enumeration test, and the flow through global placement (synthesis, floorplan, scan swap, global
placement, scan stitch) with its guards, the equivalence proof of that netlist against the RTL,
`signoff run --early` on its DEF, and the floorplan and scan check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis and the cell count by module |
| `make floorplan place check` | floorplan, detailed placement, floorplan and scan check |
| `make cts route final` | clock trunk and tree, routing, final layout and GDS |
| `make signoff` | the layout to GDS, the whole sign-off run, then the project's own scripts and proof |
| `make equiv-final` | the final netlist against the CI stage's, with `scan_en` and `test_mode` free |
| `make scan-sim reset-sim latency-check` | scan shift, four-state reset and routed latency simulations |
| `make bench-sim` | the bench on the RTL in the four-state simulator |
| `make clock-report` | insertion and skew with OCV on the sign-off's extractions, regions, clock gate enables and gated share |
| `make picture` | PNGs of a placed layout |
| `make congestion-map` | a PNG of the global router's congestion report over the floorplan |
| `make model-test` | the reference model's tests |
| `make handoff` | the views for chip integration from the final layout, each read back, into `build/handoff/` with a manifest (`HANDOFF_RUN` names the run) |
| `make handoff-selftest` | each read-back of `make handoff` on a broken copy of its view, where it must fail |

`build/` holds every result; it may be a link to a larger disk. `signoff/kilgore_jtl.toml` is the
sign-off configuration, with the locked limits of the specification in
`signoff/kilgore_jtl.limits.toml`. Run records and the run table are in [runs/](runs/).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `jtl_unpack_table_pkg.sv` is written by `model/gen_unpack_table.py` |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the generators of `tests/cases/` and the candidate table |
| `tests/` | the model's tests and the generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the layout flow's own |
| `flow/`, `scripts/` | floorplan, layout hooks, scan, trunk, checks and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, pictures |
| `views/` | the abstract LEF and `func` timing models that `make handoff` writes, committed for chip integration; the sign-off compares them with those just built |
