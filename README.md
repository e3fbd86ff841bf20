# Kilgore-JTL

Kilgore-JTL is the JESD204B receive transport layer of a satellite receiver ASIC, built in sky130hd.
Eight lanes of decoded octets enter eight 256 x 32 SRAM elastic buffers and are released together at
the SYSREF-aligned point; an octet crossbar restores frame order and a nibble crossbar unpacks 24
sample slots of 16 bits onto a gapped clock. A 160-bit pass-through bus with three register stages
crosses the block on its own clock, and APB holds the mode registers. The design is one flat level,
`kilgore_jtl`, at about 60,000 cells and eight SRAM macros, with an 80 MHz link clock.

![Placed layout, run R9](runs/layout_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from the runs named, recorded in [runs/](runs/runs.rst). R8 and R9 are of the current RTL (commits bc5abe2 and ad3e933, the same RTL); R3 and R5 of earlier RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained eight-lane workload | at least 20.48 Gb/s | 20.48 Gb/s | R8, bench `workload` |
| Lane port to sample port beyond the release delay | at most 7 cycles, same in every mode | 5 cycles in all eleven bench runs | R8, bench |
| Setup slack after placement, slow corner, 5% OCV, 3% uncertainty | no worse than -0.63 ns on `dclk` | `dclk` +0.898, `gclk` +2.750, `fclk` +3.809, `pclk` +5.867 ns (ideal clocks) | R9 |
| `dclk` and `gclk` insertion, ss | at most 3.5 ns | 3.558 ns (placement wires, earlier netlist) | R3 |
| `dclk` and `gclk` skew, ss | at most 0.6 ns | 0.399 ns | R3 |
| `fclk` insertion and skew, ss | at most 3.0 and 0.5 ns | 2.472 and 0.055 ns | R3 |
| `dclk` registers behind a clock gate | at least 85% | 85.9% | R3 |
| Regional gate enables met in both modes | every enable | not yet measured after a routed tree | none |
| Outline | about 2:1, long edges north and south, 46% | core 2,988.6 x 1,496.0 um (2.00:1), 46% by the netlist, 49.0% placed | R9 |
| Signal and grid layers | met1 to met4; grid met4 and met5 | signals met1 to met4 at placement; grid met1 rails, met4 and met5 straps | R9 |
| Static IR drop, 5 mW per SRAM | at most 2.5% per rail | not run | none |
| Cells | about 34,000 planned | 60,291 synthesized at `UNPACK_SOURCES` = 40 (R1), 67,401 with the bit columns (R7); plan corrected | R1, R7 |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 85% | R8 |
| Coverage of lines and branches | at least 90% | 100% and 99.68% | R8 |
| Latency invariant on the routed netlist | holds | not run (no routed netlist) | none |

## Status

Not signed off. No run of `signoff` has given `SIGNOFF PASS`, and no whole run has been made, because
routing does not complete yet.

Closed:
- Specification, interface, design review (DR1 to DR16), reference model with its enumeration test
  (9,180 legal modes), RTL of every unit at full size, and the self-checking bench, whose nine runs pass
  in Verilator under `signoff` and in Poppy.
- Constraints for `func` and `shift`, synthesis, floorplan, scan swap and stitch (eight chains), and
  placement, with placed setup met on every clock at the slow corner; the CI stage's netlist is proved
  equal to the RTL, and `signoff run --early` passes on its DEF.
- Mutants and coverage above their bars; size, structure, crossings, equivalence, RTL match and
  gate-level simulation pass on the placed netlist (R7); the scan shift and four-state reset
  simulations pass on it, and the latency check passes on the placed netlist.

Open (each with its figure in `signoff/pending` or above):
- Routing: global routing overflows over the crossbars, about 106,000 tracks with the read path in
  four bit columns (R6; 227,700 before, R4). Pins by column, held select copies and more room are next.
- Two control mutants survive that may be visible (98, 113 in R8).
- Clock tree: `dclk` insertion 58 ps over 3.5 ns (R3).
- Routed timing, power, IR drop, DRC and LVS have not run; coverage is not in CI yet (it joins at the
  RTL freeze, which has not been declared).
- The latency check has run only on the placed netlist, not on a routed one.

## Building and testing

Required tools: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` is signed
off), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst)
with their versions and the step each one runs, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A
kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), Verilator 5, KLayout's Python module for
pictures, and Python 3.11 with its standard library.

The test command, which CI runs, is:

    make ci

It runs the lock, design, bench and mutant checks of `signoff` on the RTL, the reference model's
enumeration test, and the flow through global placement (synthesis, floorplan, scan swap, global
placement, scan stitch) with its guards, the equivalence proof of that netlist against the RTL,
`signoff run --early` on its DEF, and the floorplan and scan check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis and the cell count by module |
| `make floorplan place check` | floorplan, detailed placement, floorplan and scan check |
| `make cts route final` | clock trunk and tree, routing, final layout (routing does not complete yet) |
| `make clock-report` | insertion and skew by region at both corners, and the gated share |
| `make picture` | PNGs of a placed layout |
| `make model-test` | the reference model's tests |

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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | floorplan, layout hooks, scan, trunk, checks and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, pictures |
