# Kilgore-JTL

Kilgore-JTL is the JESD204B receive transport layer of a satellite receiver ASIC, built in sky130hd.
Eight lanes of decoded octets enter eight 256 x 32 SRAM elastic buffers and are released together at
the SYSREF-aligned point; an octet crossbar restores frame order and a nibble crossbar unpacks 24
sample slots of 16 bits onto a gapped clock. A 160-bit pass-through bus with three register stages
crosses the block on its own clock, and APB holds the mode registers. The design is one flat level,
`kilgore_jtl`, at about 67,000 synthesized cells and eight SRAM macros, with an 80 MHz link clock.

![Layout of release 1.0, placed, with the placement regions framed (run R21)](runs/layout_placed_r21.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration are in
[doc/integration.rst](doc/integration.rst), and the reviews are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from release run R21 (`make signoff` on commit afc6f79 in a fresh clone: the layout to
GDS, the hand-off views, the whole `signoff` run in both modes, then the project's own scripts), recorded
in [runs/](runs/runs.rst). Figures that rest on the SRAM's typical-only view are marked as estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained eight-lane workload | at least 20.48 Gb/s | 20.48 Gb/s | R21, bench `workload` |
| Lane port to sample port beyond the release delay | at most 7 cycles, same in every mode | 5 cycles in all twelve bench runs on the RTL and on the routed netlist | R21 |
| Setup and hold, `func` and `shift`, every corner, extracted, 5% OCV | no negative slack | 45 of 45 items pass; worst setup +1.224 ns, worst hold +0.077 ns (paths through the SRAMs are estimates) | R21 |
| `dclk` and `gclk` insertion, ss, OCV, SRAM clock pins included | at most 3.5 ns | 3.272 ns (3.116 ns midway) | R21, clock report |
| `dclk` and `gclk` skew, ss, OCV less CRPR, SRAM clock pins included | at most 0.6 ns | 0.508 ns (0.249 ns midway); its earliest sink is an SRAM clock pin, so partly an estimate | R21, clock report |
| `fclk` insertion and skew, ss, OCV | at most 3.0 and 0.5 ns | 2.130 and 0.214 ns | R21, clock report |
| `dclk` registers behind a clock gate | at least 85% | 88.7% | R21, clock report |
| Regional gate enables met in both modes | every enable | 186 gates and copies; worst setup +1.942 ns (`func`) and +28.617 ns (`shift`) at ss, hold +0.558 ns at ff | R21, clock report |
| Outline | about 2:1, long edges north and south, 46% | core 2,988.62 x 1,493.28 um (2.00:1), 46.03% by the synthesized netlist; die 4,558,544 um2 against at most 4,561,000 | R19, R21 |
| Signal and grid layers | met1 to met4; grid met4 and met5 | as required; routing check passes | R21 |
| Static IR drop, 5 mW per SRAM, fed at the met5 pins | at most 2.5% per rail | VDD 0.695% (12.5 mV), VSS 0.642% (11.6 mV); estimate | R21 |
| Power on the workload | recorded | 177.9 mW at tt; estimate | R21 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 items pass | R21 |
| DRC and LVS | no violation | 0 markers over 236 rules; LVS clean | R21 |
| Cells | about 34,000 planned | 67,401 synthesized with the bit columns at `UNPACK_SOURCES` = 40; plan corrected | R1, R7, R21 |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 85% | R21 |
| Coverage of lines and branches | at least 90% | 100% and 99.68% | R21 |

## Status

Signed off: release run R21 gave `SIGNOFF PASS` (30 checks passed; frozen, levels, faults and record
not applicable) on commit afc6f79, and every own script of `make signoff` passed on the same layout:
the proof of the final netlist against the CI stage's with the test pins free, scan shift on all eight
chains, the four-state reset run, the clock report, the floorplan and scan check, and all twelve bench
runs on the routed netlist at 5 cycles. `signoff/pending` is empty. Later commits change records and
documents, and add the regions at ff and the midway columns to the clock report's output.

Closed since the first full pass (R15):
- The 46% outline (R19): the met4 straps stand 108.56 um apart, the global router holds back 0.30 of
  met1 and met2, the north band and mid channel are thinner, and routing converges on three placer
  draws with detailed routing clean on each. The floorplan check judges the synthesized netlist's
  cells and SRAMs against 46% within one row and one site.
- The clock targets with OCV (R17, R20): the clock report judges the latest late-derated arrival and
  the late-minus-early skew less common-path pessimism, SRAM clock pins included, on the sign-off's
  extractions. South taps stand in every read-path region, a gate's group is capped at 250 registers
  and a group of three keeps a copy, the south legs drive two buffers in the band, and the ECO stage
  balances the regions on openroad's extraction of the routed layout.
- The ECO stage after detailed routing (`flow/eco.tcl`) balances the clock and repairs setup, hold,
  slew, capacitance and fanout on the extraction, legalizing only what changed and routing only the
  nets it touched. In R21 it changed 46 cells for the clock and found no violation to repair.
- The gate copies are in a proof with `scan_en` and `test_mode` free (`make equiv-final`, R18, R21).
- Hand-off: `make handoff` builds and reads back the GDS, abstract LEF, `func` timing models at ss, tt
  and ff, netlists with and without supply pins, SPEF at maximum and minimum RC and the SDC, and the
  sign-off compares the committed LEF and models with the ones just built. The integration notes are
  [doc/integration.rst](doc/integration.rst).

Open:
- Mutant survivors of R21's draw: 22 and 90 (never-reset registers), 98 and 113 in control logic
  (107 in the draws of R15 and R22). Hand-applied copies and bounded proofs (R16) found that none of them can show at
  the ports under legal use, so no test catches them; they stay listed, not proved equivalent.
- Capture mode (`scan_en` low, `test_mode` high) has no constraint mode and no test patterns, and no
  `[[fault]]` is planted for the sign-off's fault check, so it is not applicable.
- The power, the IR drop and the slack of paths through the SRAMs rest on the SRAM's typical-only
  view and are estimates.

## Release 1.0

Release 1.0 is commit afc6f79. Its `make signoff SIGNOFF_FLAGS=--record` from a fresh clone is run R21
([record](runs/2026-12-20-r21-release-signoff.rst)), which gave `SIGNOFF PASS` with every own script
passing. `signoff run signoff/kilgore_jtl.toml --release` on the same build is run R22
([record](runs/2026-12-20-r22-release-bars.rst)): `SIGNOFF PASS` with 31 checks passed (frozen, levels
and faults not applicable), the run's figures within their bands of R21's recorded ones. Release 1.0 is
signed off.

## RTL freeze

The RTL is frozen at commit 484beeb (the split of the read path into bit columns), the last change to
`rtl/`; coverage has run in CI since the freeze. The specification's section "RTL freeze" gives the rule
for later changes. Every layout change since then, the 46% floorplan, the gate copies and the ECO stage
among them, leaves the RTL as it is. The outline, sized from the frozen netlist by the floorplan script:

| Item | Value |
|---|---|
| Die | 3,008.86 x 1,515.04 um, 4,558,544 um2 (limit 4,561,000 um2) |
| Core | 2,988.62 x 1,493.28 um, 2.00:1, long edges north and south |
| Utilization by the synthesized netlist | 46.03% (528,344 um2 of cells, 1,525,700 um2 of SRAMs) |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff` on the RTL, the reference
model's tests, the bench in the four-state simulator, and the flow through global placement
(synthesis, floorplan, scan swap, global placement, scan stitch) with its guards, the equivalence proof
of that netlist against the RTL, `signoff run --early` on its DEF, and the floorplan and scan check.

`make signoff` rebuilds everything from a clean checkout: the layout to GDS with its ECO stage, the
hand-off views, the whole `signoff` run, then the project's own scripts on the same layout (the proof
of the final netlist against the CI stage's with the test pins free, scan shift on all eight chains,
the four-state reset run, the clock report, the floorplan and scan check, and every bench run on the
routed netlist). `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`. `make
handoff` builds the views for chip integration from the final layout into `build/handoff/`, reads each
one back, and writes a manifest; the abstract LEF and the timing models are also committed under
`views/`, and the sign-off compares them with the ones just built.

| Target | What it does |
|---|---|
| `make synth` | synthesis and the cell count by module |
| `make floorplan place check` | floorplan, detailed placement, floorplan and scan check |
| `make cts route final` | clock trunk and tree, routing with the ECO stage, final layout and GDS |
| `make signoff` | the layout to GDS, the hand-off views, the whole sign-off run, then the project's own scripts and proof |
| `make handoff` | the views for chip integration, each read back, with a manifest (`HANDOFF_RUN` names the run) |
| `make handoff-selftest` | each read-back of `make handoff` on a broken copy of its view, where it must fail |
| `make equiv-final` | the final netlist against the CI stage's, with `scan_en` and `test_mode` free |
| `make scan-sim reset-sim latency-check` | scan shift, four-state reset, and every bench run on the routed netlist |
| `make bench-sim` | the bench on the RTL in the four-state simulator |
| `make clock-report` | insertion and skew with OCV on the sign-off's extractions, by region, with the clock gate enables and the gated share |
| `make picture` | PNGs of a placed layout with its placement regions |
| `make congestion-map` | a PNG of the global router's congestion report over the floorplan |
| `make model-test` | the reference model's tests |

`build/` holds every result; it may be a link to a larger disk. `signoff/kilgore_jtl.toml` is the
sign-off configuration, with the locked limits of the specification in
`signoff/kilgore_jtl.limits.toml`. Run records and the run table are in [runs/](runs/runs.rst).

## Tools

The `signoff` command is the project's sign-off, and only its `SIGNOFF PASS` is signed off. Synthesis,
layout, simulation and equivalence run on the team's tools, which [tools/README.rst](tools/README.rst)
names with their versions and the step each one runs; everything that names them lives in `tools/`.
Also required: OpenROAD-flow-scripts in `$FLOW_HOME`, openroad (the ECO stage's extraction and the
hand-off read-back), OpenSTA, the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros),
Verilator 5, KLayout's Python module for pictures, Tcl 8.6 (`tclsh`) for the clock report, and Python
3.11 with its standard library.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `jtl_unpack_table_pkg.sv` is written by `model/gen_unpack_table.py` |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the generators of `tests/cases/`, the candidate table and the integration notes' mode table |
| `tests/` | the model's tests and the generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the layout flow's own |
| `flow/`, `scripts/` | floorplan, layout hooks, scan, trunk, ECO stage, checks, hand-off and pictures |
| `views/` | the committed abstract LEF and timing models, written by `make handoff` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures, the recorded clock report |
