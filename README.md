# Kilgore-JTL

Kilgore-JTL is the JESD204B receive transport layer of a satellite receiver ASIC, built in sky130hd.
Eight lanes of decoded octets enter eight 256 x 32 SRAM elastic buffers and are released together at
the SYSREF-aligned point; an octet crossbar restores frame order and a nibble crossbar unpacks 24
sample slots of 16 bits onto a gapped clock. A 160-bit pass-through bus with three register stages
crosses the block on its own clock, and APB holds the mode registers. The design is one flat level,
`kilgore_jtl`, at about 67,000 synthesized cells and eight SRAM macros, with an 80 MHz link clock.

![Layout of release 1.1, with the cells of its ECO marked in red over release 1.0's placement (run R25)](runs/layout_final_r25_eco.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration are in
[doc/integration.rst](doc/integration.rst), and the reviews are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Release 1.1 adds ERROR.LANE_LOST, a lane-loss event and interrupt, as an ECO on release 1.0's routed
layout. Figures are from run R25 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
2ab43d8, which builds release 1.0 and the ECO of release 1.1 to GDS, signs off both and runs the
project's own scripts on both), recorded in [runs/](runs/runs.rst). Figures that rest on the SRAM's
typical-only view are marked as estimates.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Throughput, sustained eight-lane workload | at least 20.48 Gb/s | 20.48 Gb/s | 20.48 Gb/s |
| Lane port to sample port beyond the release delay | at most 7 cycles, same in every mode | 5 cycles in all 12 bench runs, RTL and routed netlist | 5 cycles in all 15 bench runs (3 lane-loss runs added), RTL and routed netlist |
| Setup and hold, `func` and `shift`, every corner, extracted, 5% OCV | no negative slack | 45 of 45 items; setup +1.224 ns, hold +0.077 ns | 45 of 45 items; setup +1.205 ns, hold +0.077 ns |
| `dclk` and `gclk` insertion, ss, OCV, SRAM clock pins included | at most 3.5 ns | 3.272 ns (3.116 ns midway) | 3.278 ns (3.122 ns midway) |
| `dclk` and `gclk` skew, ss, OCV less CRPR, SRAM clock pins included | at most 0.6 ns | 0.508 ns (0.249 ns midway), partly an estimate | 0.512 ns (0.253 ns midway), partly an estimate |
| `fclk` insertion and skew, ss, OCV | at most 3.0 and 0.5 ns | 2.130 and 0.214 ns | 2.131 and 0.215 ns |
| `dclk` registers behind a clock gate | at least 85% | 88.7% (4,921 of 5,550) | 88.4% (4,921 of 5,566) |
| Regional gate enables met in both modes | every enable | 186 gates and copies | 186 gates and copies |
| Outline | about 2:1, 46%, die at most 4,561,000 um2 | core 2,988.62 x 1,493.28 um, 46.03%; die 4,558,544 um2 | unchanged (frozen) |
| Signal and grid layers | met1 to met4; grid met4 and met5 | as required | as required |
| Static IR drop, 5 mW per SRAM, fed at the met5 pins | at most 2.5% per rail | 0.695%; estimate | 0.696%; estimate |
| Power on the workload | recorded | 177.9 mW at tt; estimate | 178.2 mW at tt; estimate |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 items | 19 of 19 items |
| DRC and LVS | no violation | 0 markers; LVS clean | 0 markers; LVS clean |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 90% | 96.7% and 85% |
| Coverage of lines and branches | at least 90% | 100% and 99.68% | 100% and 99.68% |
| Scan shift, four-state reset | every chain; no unknown control output | 8 chains, 6,421 flops; pass | 8 chains, 6,461 flops; pass |

ECO targets of release 1.1 (its own goals in `signoff/kilgore_jtl_eco.toml`, derived from the patch's
166 cells in the specification's section "Release 1.1: lane-loss interrupt"):

| Target | Limit | Measured (R25) |
|---|---|---|
| No released cell moved (`cells_moved`) | 0 | 0 |
| Released cells resized (`cells_resized`) | 0 | 0 |
| Cells added (`cells_added`) | at most 332 (twice the patch's 166) | 237 by the sign-off's count (the ECO stage counts 240, its 3 antenna diodes included) |
| Cells removed (`cells_removed`) | at most 60 (the old cones of the 9 rewired registers) | 52 |
| Nets routed again (`nets_rerouted`) | at most 1,720 (four a touched net) | 1,483 |

## Status

Release 1.1 is signed off: in R25, `make signoff` from a clean checkout built release 1.0 and the ECO to
GDS, and the sign-off gave `SIGNOFF PASS kilgore_jtl_eco` (31 checks passed, `frozen` and the ECO's goals
among them; levels, faults and record not applicable), with every own script of the ECO passing. `signoff
run signoff/kilgore_jtl_eco.toml --release` on the same build (run R26) gave `SIGNOFF PASS` with 32
checks passed, the figures within their bands of R25's. Release 1.0 stays signed off: in the same run its
sign-off gave `SIGNOFF PASS` (30 checks passed; frozen, levels, faults and record not applicable) with
R21's figures but for the control mutants (90% against 85%, as this sign-off sets mutant 98 aside by its
rule), and every own script passed. `signoff/pending` is empty.

Closed for release 1.1:
- ERROR.LANE_LOST and its interrupt: interface, specification and reference model first, the RTL patch
  in `eco/`, a review of the change by a reviewer with no part in it (design review ER1 to ER7), and a
  bench patch by another author with three lane-loss runs and the new bits in every check of ERROR,
  IRQ_ENABLE and `apb_irq`.
- The ECO on release 1.0's routed database (`flow/eco_cones.py`, `flow/functional_eco.tcl`): 40 flops
  and 129 cone cells added, 52 dead gates removed, no released cell moved or resized; new flops on a
  near leaf of their siblings' clocks and in their siblings' scan chains; incremental routing, repair
  on both extractions, antennas, fill and GDS. Records R23 (how it was built, and what failed on the
  way), R24 and R25.
- Its own sign-off configuration with the locked limits, a `[frozen]` table from release 1.0's final
  DEF with the removed gates and added flops as exceptions, and the ECO's targets as goals.
- Every own script on the ECO's layout: hand-off views and their read-back (and the read-back's
  self-test on these views), the proof of the final netlist against the cone copy's with the test pins
  free, scan shift, four-state reset, clock report, floorplan and scan check, and latency in all 15
  bench runs.

Open:
- Run R24 did not end in one piece: with both sign-off runs side by side (`SIGNOFF_JOBS=2`) the
  machine's 48 GB ran out and the ECO's run was killed; its rerun was cut off when the machine was shut
  down. `SIGNOFF_JOBS=2` is therefore not safe on 48 GB with the decks of both runs open together; the
  default runs them one after the other, as R25 did.
- Surviving mutants: 22, 90 and 113 of release 1.0's draw in R25 (96, 98, 105 and 107 set aside by the
  sign-off's own rule), and 22, 90, 107 and 113 of the ECO's draw (96 and 105 set aside); none of the
  new logic's mutants survives. Proofs from reset with the equivalence checker ended undecided on 22,
  90, 98, 107 and 113 within 240 to 552 s (also on mutant 0, which the bench catches), and no input
  sequence was found that tells them apart, so no test was added. They stay listed, not proved
  equivalent (`make mutant-proofs` fails).
- Capture mode has no constraint mode and no test patterns, and no `[[fault]]` is planted, so the
  sign-off's fault check is not applicable.
- The power, the IR drop and the slack of paths through the SRAMs rest on the SRAM's typical-only view
  and are estimates.
- CI takes about 3.5 minutes more for the ECO's bench checks: 21 minutes for `.ci/run` on a clean
  clone of commit 2ab43d8 with an empty HOME and 4 threads, beside a sign-off run (19 for release 1.0's
  landing).

## Release 1.1

Release 1.1 is commit 2ab43d8: release 1.0's layout with ERROR.LANE_LOST added by ECO. Its sign-off is
run R25 ([record](runs/2026-12-21-r25-release-1.1-signoff.rst)), `make signoff SIGNOFF_FLAGS=--record` in
a fresh clone of that commit, and its release bars are run R26
([record](runs/2026-12-21-r26-release-1.1-bars.rst)), `SIGNOFF PASS` with 32 checks passed. R24
([record](runs/2026-12-21-r24-release-1.1-signoff.rst)) was an earlier try on commit 998f2e0 that lost
the ECO's sign-off run to memory.

Changes since release 1.0:

- ERROR and IRQ_ENABLE bits 23 to 16 (LANE_LOST), set when a lane of the active set leaves sync
  ("Kilgore-JTL ports and registers", section "Lane input"); nothing else at the ports or registers.
- 40 flops and their cones in the layout; views in `views/release-1.1/`; the scan chains hold 6,461
  flops, and chains 5 and 7 are 16 and 24 flops longer. [doc/integration.rst](doc/integration.rst)
  lists which views change.

Later commits change records and documents, not the design, the flow or CI.

## Release 1.0

Release 1.0 is commit afc6f79. Its `make signoff SIGNOFF_FLAGS=--record` from a fresh clone is run R21
([record](runs/2026-12-20-r21-release-signoff.rst)), which gave `SIGNOFF PASS` with every own script
passing. `signoff run signoff/kilgore_jtl.toml --release` on the same build is run R22
([record](runs/2026-12-20-r22-release-bars.rst)): `SIGNOFF PASS` with 31 checks passed (frozen, levels
and faults not applicable), the run's figures within their bands of R21's recorded ones. Its RTL,
bench and scripts stay as they are, and `make signoff` still builds and signs it off (runs R24 and R25).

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
