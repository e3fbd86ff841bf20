# Kilgore-JTL

Kilgore-JTL is the JESD204B receive transport layer of a satellite receiver ASIC, built in sky130hd.
Eight lanes of decoded octets enter eight 256 x 32 SRAM elastic buffers and are released together at
the SYSREF-aligned point; an octet crossbar restores frame order and a nibble crossbar unpacks 24
sample slots of 16 bits onto a gapped clock. A 160-bit pass-through bus with three register stages
crosses the block on its own clock, and APB holds the mode registers. The design is one flat level,
`kilgore_jtl`, at about 67,000 synthesized cells and eight SRAM macros, with an 80 MHz link clock.

![Layout of release 1.1, with the cells of its ECO marked in red over release 1.0's placement (run R24)](runs/layout_final_r24_eco.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration are in
[doc/integration.rst](doc/integration.rst), and the reviews are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Release 1.1 adds ERROR.LANE_LOST, a lane-loss event and interrupt, as an ECO on release 1.0's routed
layout. Figures are from run R24 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
@COMMIT@, which builds release 1.0 and the ECO of release 1.1 to GDS, signs off both and runs the
project's own scripts on both), recorded in [runs/](runs/runs.rst). Figures that rest on the SRAM's
typical-only view are marked as estimates.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
@TABLE@

ECO targets of release 1.1 (its own goals in `signoff/kilgore_jtl_eco.toml`, derived from the patch's
166 cells in the specification's section "Release 1.1: lane-loss interrupt"):

| Target | Limit | Measured (R24) |
|---|---|---|
@ECOTABLE@

## Status

@STATUS@

## Release 1.1

@RELEASE11@

## Release 1.0

Release 1.0 is commit afc6f79. Its `make signoff SIGNOFF_FLAGS=--record` from a fresh clone is run R21
([record](runs/2026-12-20-r21-release-signoff.rst)), which gave `SIGNOFF PASS` with every own script
passing. `signoff run signoff/kilgore_jtl.toml --release` on the same build is run R22
([record](runs/2026-12-20-r22-release-bars.rst)): `SIGNOFF PASS` with 31 checks passed (frozen, levels
and faults not applicable), the run's figures within their bands of R21's recorded ones. Its RTL,
bench and scripts stay as they are, and `make signoff` still builds and signs it off (run R24).

## RTL freeze

The RTL is frozen at commit 484beeb (the split of the read path into bit columns), the last change to
`rtl/`; coverage has run in CI since the freeze. The specification's section "RTL freeze" gives the rule
for later changes. Every layout change since then, the 46% floorplan, the gate copies and the ECO stage
among them, leaves the RTL as it is, and release 1.1 changes it only through the patch in `eco/`. The
outline, sized from the frozen netlist by the floorplan script:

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
of that netlist against the RTL, `signoff run --early` on its DEF, and the floorplan and scan check. For
release 1.1 it also applies the patches in `eco/` and runs the ECO configuration's lock, design and
bench checks on the patched RTL, and the patched bench's three lane-loss runs in the four-state
simulator. The sign-off's bench check runs only the twelve runs of `eco/design.json`; the lane-loss
runs stand in the configuration as an extra bench, which counts for mutants and coverage, so the
simulator run is what passes or fails them in CI. The ECO's mutants and coverage do not fit in CI's
20 minutes and run in `make signoff`.

`make signoff` rebuilds everything from a clean checkout: release 1.0's layout to GDS with its ECO
stage, the hand-off views, the whole `signoff` run, then the project's own scripts on the same layout
(the proof of the final netlist against the CI stage's with the test pins free, scan shift on all eight
chains, the four-state reset run, the clock report, the floorplan and scan check, and every bench run
on the routed netlist); then the same for release 1.1's ECO layout, with its own configuration, the
proof of its final netlist against the netlist that the cone copy left, and every run of its bench on
its routed netlist. `SIGNOFF_JOBS=2` signs off both side by side. `SIGNOFF_FLAGS=--record` writes the
runs' figures to `runs/signoff.csv`. `make handoff` builds the views for chip integration from the
final layout into `build/handoff/`, reads each one back, and writes a manifest; `make handoff-eco` does
the same for release 1.1 into `build/handoff-eco/`. The abstract LEF and the timing models are
committed under `views/` (release 1.0) and `views/release-1.1/`, and each sign-off compares them with
the ones just built.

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
| `make eco-rtl eco-bench eco-synth` | the RTL and bench of release 1.1, patched from `eco/` under `build/eco`, and its synthesis |
| `make eco-plan eco-layout` | the cones to copy, and the ECO on release 1.0's final layout to GDS |
| `make handoff-eco handoff-selftest-eco signoff-eco` | hand-off views, their read-back on broken copies, and the sign-off with the own scripts, of release 1.1 |
| `make eco-bench-sim eco-picture` | every run of release 1.1's bench in the four-state simulator; a picture with the ECO's cells marked |
| `make mutant-proofs` | the proofs from reset of release 1.0's surviving mutants (`tests/mutants/`), which end undecided |

`build/` holds every result; it may be a link to a larger disk. `signoff/kilgore_jtl.toml` is release
1.0's sign-off configuration and `signoff/kilgore_jtl_eco.toml` release 1.1's, both with the locked
limits of the specification in `signoff/kilgore_jtl.limits.toml`. Run records and the run table are in
[runs/](runs/runs.rst).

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
| `eco/` | release 1.1's RTL and bench patches and its design description for the sign-off |
| `model/` | the Python reference model and the generators of `tests/cases/`, the candidate table and the integration notes' mode table |
| `tests/` | the model's tests, the generated bench cases, and release 1.0's surviving mutants as patches |
| `constraints/` | SDC for the `func` and `shift` modes, and the layout flow's own |
| `flow/`, `scripts/` | floorplan, layout hooks, scan, trunk, ECO stage, checks, hand-off and pictures |
| `views/` | the committed abstract LEF and timing models, written by `make handoff` (release 1.1's in `views/release-1.1/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures, the recorded clock report |
