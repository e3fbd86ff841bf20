# Kilgore-JTL

Kilgore-JTL is the JESD204B receive transport layer of a satellite receiver ASIC, built in sky130hd.
Eight lanes of decoded octets enter eight 256 x 32 SRAM elastic buffers and are released together at
the SYSREF-aligned point; an octet crossbar restores frame order and a nibble crossbar unpacks 24
sample slots of 16 bits onto a gapped clock. A 160-bit pass-through bus with three register stages
crosses the block on its own clock, and APB holds the mode registers. The design is one flat level,
`kilgore_jtl`, at about 67,000 synthesized cells and eight SRAM macros, with an 80 MHz link clock.

![Layout of release 1.3, with its placement regions (run R35; R36 to R38 rebuilt it byte for byte)](runs/layout_final_r35_r13.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration are in
[doc/integration.rst](doc/integration.rst), and the reviews are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Release 1.3 mends the read schedule's restart at SYSREF captures and the crossing of the `dclk` reset
state to `pclk`, in a new layout with release 1.2's pins and outline. Its figures are from run R38 (`make
signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 3bdbb7a, which lays out releases 1.2 and 1.3
and signs off release 1.3 with the project's own scripts; `SIGNOFF PASS`). Release 1.2 is a low-power
revision of release 1.1: the same function, pins and outline in a new layout, at 12.6% less power on the
workload. The figures of releases 1.0 to 1.2 are from run R32 (`make signoff SIGNOFF_FLAGS=--record` in a
fresh clone of commit 6fb1cc2, which builds releases 1.0, 1.1 and 1.2 to GDS, runs the sign-off of all
three and the project's own scripts on each; `SIGNOFF PASS` for all three). Runs are recorded in
[runs/](runs/runs.rst). Figures that rest on the SRAM's typical-only view are marked as estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|---|
| Power on the workload, tt, 5 mW per SRAM | recorded; at most 160 mW for 1.2 and 1.3 | 177.9 mW; estimate | 178.2 mW; estimate | 155.7 mW; estimate | 156.1 mW; estimate |
| Throughput, sustained eight-lane workload | at least 20.48 Gb/s | 20.48 Gb/s | 20.48 Gb/s | 20.48 Gb/s | 20.48 Gb/s |
| Lane port to sample port beyond the release delay | at most 7 cycles, same in every mode | 5 cycles in all 12 bench runs, RTL and routed netlist | 5 cycles in all 15 bench runs, RTL and routed netlist | 5 cycles in all 15 bench runs, RTL and routed netlist | 5 cycles in all 22 bench runs, RTL and routed netlist |
| Setup and hold, `func` and `shift`, every corner, extracted, 5% OCV | no negative slack | 45 of 45 items; setup +1.224 ns, hold +0.077 ns | 45 of 45 items; setup +1.205 ns, hold +0.077 ns | 45 of 45 items; setup +0.964 ns, hold +0.054 ns | 45 of 45 items; setup +0.340 ns, hold +0.068 ns |
| `dclk` and `gclk` insertion, ss, OCV, SRAM clock pins included | at most 3.5 ns | 3.272 ns (3.116 ns midway) | 3.278 ns (3.122 ns midway) | 3.377 ns (3.216 ns midway) | 3.407 ns (3.245 ns midway) |
| `dclk` and `gclk` skew, ss, OCV less CRPR, SRAM clock pins included | at most 0.6 ns | 0.508 ns (0.249 ns midway), partly an estimate | 0.512 ns (0.253 ns midway), partly an estimate | 0.538 ns (0.269 ns midway), partly an estimate | 0.499 ns (0.228 ns midway), partly an estimate |
| `fclk` insertion and skew, ss, OCV | at most 3.0 and 0.5 ns | 2.130 and 0.214 ns | 2.131 and 0.215 ns | 2.140 and 0.335 ns | 2.068 and 0.251 ns |
| `dclk` registers behind a clock gate | at least 85% | 88.7% (4,921 of 5,550) | 88.4% (4,921 of 5,566) | 88.8% (5,135 of 5,780) | 88.8% (5,135 of 5,780) |
| Regional gate enables met in both modes | every enable | 186 gates and copies | 186 gates and copies | 159 gates and copies | 155 gates and copies |
| Outline | about 2:1, die at most 4,561,000 um2 | core 2,988.62 x 1,493.28 um, 46.03%; die 4,558,544 um2 | unchanged (frozen) | release 1.1's outline, pins and pin order (frozen); 46.58% of the core | release 1.2's outline, pins and pin order (frozen); 46.62% of the core |
| Signal and grid layers | met1 to met4; grid met4 and met5 | as required | as required | as required | as required |
| Static IR drop, fed at the met5 pins | at most 2.5% per rail | 0.695%; estimate | 0.696%; estimate | 0.603%; estimate | 0.634%; estimate |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 items | 19 of 19 items | 19 of 19 items | 19 of 19 items |
| DRC and LVS | no violation | 0 markers; LVS clean | 0 markers; LVS clean | 0 markers; LVS clean | 0 markers; LVS clean |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 90% | 96.7% and 85% | 90% and 80% | 96.7% and 90% |
| Coverage of lines and branches | at least 90% | 100% and 99.68% | 100% and 99.68% | 100% and 99.69% | 100% and 99.69% |
| Scan shift, four-state reset | every chain; no unknown control output | 8 chains, 6,421 flops; pass | 8 chains, 6,461 flops; pass | 8 chains, 6,675 flops; pass | 8 chains, 6,678 flops; pass |
| Every output equal to release 1.1's, every cycle, 15 bench runs | no difference | | | 30 of 30 runs (two simulators; `make lp-compare` in `.ci/run` of commit 6fb1cc2, beside R32) | not applicable: release 1.3 changes the rows at SYSREF captures |

Release 1.2's power by class against release 1.1's (R27 and R32, `scripts/power_breakdown.py`): the
crossbar distribution and SRAM read bus fell from 28.0 to 10.2 mW of switching, the clock network from
25.4 to 22.3 mW, and the instances from 138.2 to 115.7 mW; the SRAMs' clock pins (22.9 mW) and the
allowance of 40 mW stay.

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

Release 1.3 is **signed off**: in R38, `make signoff` from a clean checkout of commit 3bdbb7a laid out
releases 1.2 and 1.3 and gave `SIGNOFF PASS kilgore_jtl_r13` (31 checks passed; levels, faults and record
not applicable), and every own script passed. `signoff/pending` is empty. The release 1.3 figures of
this README come from R38 on commit 3bdbb7a. R36 (commit aad94f5) and R37 (commit e6b7e5c) had also given
`SIGNOFF PASS` on the same layout, with a bench that lacked the runs written against their surviving
mutants.

Closed for release 1.3:
- The read schedule's restart at a SYSREF capture: the bench runs `capture_change`, `capture_move` and
  `capture_rbd3` fail on release 1.2's RTL and pass on release 1.3's, and `capture_again` and
  `capture_cancel` pass on release 1.3's.
- The `dclk` reset state on `pclk`: the synchronizer `u_drst_state_sync` is named in the sign-off's reset
  crossing entry with its reason (`crossings` 8 of 8). The bench's `resets` run, which failed on the
  first patch (R34), passes since a request also reads the state from before the edge that took it.
- The layout (R35, rebuilt in R36 to R38): the power goal (156.05 mW against at most 160 mW), setup and
  hold in both modes at every corner, the clock targets, IR drop, electrical limits, `frozen` against
  release 1.2's layout, DRC and LVS clean, mutants and coverage, and every own script (proof of the final
  netlist with the test pins free, scan shift, four-state reset, clock report, floorplan and scan check,
  latency in all 22 bench runs).
- Views in `views/release-1.3/` from R35's layout, which R38 rebuilt byte for byte (`rebuilt` 4 of 4).
- Surviving mutants 21 and 22 of R36 and 5 of R37 are caught by the runs `capture_short` and `depths`
  (R38). Mutant 108, proved equivalent by the sign-off in R36 and R38, was reported as surviving in R37,
  whose proof of it did not end while CI ran beside it.

Open for release 1.3:
- Surviving mutants of R38: 24 of the draw over all (`u_lmfc.south_enable` never reset), and 90 and 95
  of the control draw (`u_lmfc.read_index` and lane 4's `second_age` never reset). We found that none can
  show at the ports under legal input, by reasoning and not by proof: `south_enable` clears at the first
  `dclk` edge in reset and the one extra load it can pass is overwritten at the next schedule's start;
  every reader of `read_index` is qualified by the reset `read_run`; and `second_age` is loaded from
  `somf_age` at the lane's first start-of-multiframe word before it can count.
- Setup slack is +0.340 ns, against +0.964 ns in release 1.2. The ECO stage's hold repair on this layout
  took it from +1.041 to +0.337 ns by the stage's own extraction (record R35); the stage is shared with
  releases 1.0 to 1.2, whose layouts it would change, and was left as it is.
- `flow/scan_stitch.tcl` does not recognise a synchronizer's first stage whose D input comes through the
  `test_mode` mux, as in `u_drst_state_sync`. In R38 no chain ends there and `crossings` passes, but
  nothing in the stitch prevents it.

Release 1.2 is **signed off**: in R32, `make signoff` from a clean checkout of commit 6fb1cc2 built
releases 1.0, 1.1 and 1.2 to GDS and gave `SIGNOFF PASS` for all three (30, 31 and 31 checks passed), and
every own script of the three passed. Releases 1.0 and 1.1 gave R25's figures to the last digit. Release
1.2 met its power goal (155.7 mW against at most 160 mW, from 178.2 mW) with `frozen` (release 1.1's
ports, pins, pin order and outline) and DRC clean. R30's layout of release 1.2 had failed DRC on 14
markers of rule ct.1_b at 7 `SET_B` pins of `sky130_fd_sc_hd__sdfstp_1`, where the cell's GDS has a
contact that its LEF leaves out and the router dropped its own beside it; since commit 6d59557 release
1.2's flow reads a run-time copy of the cell LEF that lists the kit's 18 such contacts
(`scripts/lef_cell_contacts.py`, found in the experiment R31), and the row left `signoff/pending`, which
is empty. Release 1.2's release bars (`signoff run signoff/kilgore_jtl_lp.toml --release`) on R32's build
are run R33 on R32's build: `SIGNOFF PASS kilgore_jtl_lp`, 32 checks passed, nothing open.

Closed for release 1.2:
- Where release 1.1's power goes, by unit, net class and register, before any change (R27).
- The RTL patch in `lp/` with its specification text, a review by a reviewer with no part in it (design
  review LP1 to LP10), and `make lp-compare`, which finds no output of releases 1.2 and 1.1 that differs
  in any cycle of the 15 bench runs.
- The layout (R28, seven layouts; the final one R32): the power goal with margin (155.7 mW), setup and hold in both modes at
  every corner, the clock targets, IR drop, electrical limits, `frozen`, mutants and coverage, LVS, the
  scan enable tree at 9 levels, and every own script (proof of the final netlist with the test pins free,
  scan shift, four-state reset, clock report, floorplan and scan check, latency in all 15 bench runs).
- DRC of the new layout: no marker (R32), with the cells' unlisted pin contacts known to the router.
- Views in `views/release-1.2/` from R32's layout, compared by `rebuilt` (4 of 4), and the read-back's
  self-test on them (`make handoff-selftest-lp` on the working build of the same layout).

The figures of releases 1.0 and 1.1 and their closed items are unchanged: release 1.1 is signed off in
R25 and R26 (`SIGNOFF PASS`, 31 and 32 checks), release 1.0 in R21 and R22.

Open:
- The sign-off's RTL check notes in all three releases (R30, R32) that 32 compare points, bit 4 of the
  select generator's counters (`g_count[*].count_q[4]`), rest on 20,000 random cycles rather than a proof
  (of 20,361, 20,481 and 21,123 points in releases 1.0, 1.1 and 1.2); in release 1.2's R32 layout a 33rd,
  `u_lmfc.pending[14]`, joins them.
- Release 1.2's surviving mutants: 5 and 21 of the draw over all, in the select generator's learning of the depths taken
  (`depth_seen_next`: a bit of a comparison with the lanes taken, and bit 9 of an OR), and 23
  (`u_lmfc.south_enable` never reset, as release 1.1's 22); 90, 96, 105 and 107 of the control draw, of which
  release 1.1's run set 96 and 105 aside by the sign-off's rule (runs R30 and R32, 90% and 80% caught). The bench is locked for release 1.2, so no test was added.
- Release 1.0's and 1.1's surviving mutants: 22, 90 and 113 of release 1.0's draw in R25 (96, 98, 105 and
  107 set aside by the sign-off's own rule), and 22, 90, 107 and 113 of the ECO's draw (96 and 105 set
  aside). Proofs from reset with the equivalence checker ended undecided on 22, 90, 98, 107 and 113
  within 240 to 552 s (also on mutant 0, which the bench catches), and no input sequence was found that
  tells them apart. They stay listed, not proved equivalent (`make mutant-proofs` fails).
- Capture mode has no constraint mode and no test patterns, and no `[[fault]]` is planted, so the
  sign-off's fault check is not applicable. Release 1.2's patterns must come from its own netlist (design
  review LP10).
- The power, the IR drop and the slack of paths through the SRAMs rest on the SRAM's typical-only view
  and are estimates.
- Release 1.2 learns the staged words that a mode takes over two multiframes. For a set outside the legal
  set (K x F not a multiple of 4) it can give other rows than release 1.1, whose rows are undefined there
  too (design review LP4).
- `SIGNOFF_JOBS=2` is not safe on 48 GB: in run R24 two sign-off runs side by side ran out of memory.
- Bench runs at other `dclk` periods. With the period of `design.json` changed, release 1.0's RTL and
  bench fail some runs. The cause of each is the bench's own timing, not the design, and the bench
  stays as it is:
  - `resets` at 11.111 ns stops with "BENCH SETUP ERROR resets: drst_n fell 15.79 ns after the setup
    edge of the arm". For the arm and commit cases under a long `drst_n`, the bench picks a `pclk` setup
    edge more than 8 ns before the next `dclk` edge and drops `drst_n` 0.5 ns before the second one, which
    falls after the next `pclk` edge only when that distance is at least 21 ns less the period. It also
    predicts the edges from the nominal period, while the simulator runs `dclk` at 11.112 ns.
  - `resets` at 10.0 ns ends at its watchdog. One `pclk` cycle is exactly two `dclk` cycles, so no setup
    edge lies more than 8 ns ahead, and the bench's search for one never ends.
  - `change_gap` at 10.0 ns fails with SCHEDULED still 1 ("register 0x008 reads 0x00000034, expected
    0x00000024"). After a window-only change the bench waits STATUS_LAG from the read that shows the new
    set, but SCHEDULED falls only at B + RBD - LEAD - 3, and the snapshot that carries it arrived at the
    very `pclk` edge at which the bench read STATUS, which the status crossing allows.
  - `lanes` at 10.0 ns fails with ERROR.UNPACK_MISS still set after clearing ("register 0x00c reads
    0x00000002"). The bench clears ERROR as soon as its drain ends, and the last row's event met the
    clearing write on the same `pclk` edge, where the ERROR rule keeps the bit set.

## Release 1.3

Release 1.3 is commit 3bdbb7a: release 1.2's function with the read schedule's restart at SYSREF
captures and the crossing of the `dclk` reset state to `pclk` mended, in a new layout with release 1.2's
settings, pins and outline. Its sign-off is run R38 ([record](runs/2026-12-22-r38-release-1.3-signoff.rst),
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of that commit); R36
([record](runs/2026-12-22-r36-release-1.3-signoff.rst)) and R37 signed off the earlier commits aad94f5 and
e6b7e5c, whose benches lacked the runs added against their surviving mutants. Its layouts are R34, on
the first RTL patch, and R35, on the patch that is released
([record](runs/2026-12-22-r35-release-1.3-layouts.rst)); R36 to R38 rebuilt R35's layout from scratch,
and `rebuilt` found its views equal to the committed ones.

Changes since release 1.2:

- An RTL patch (`r13/capture_rtl.patch`, on release 1.2's RTL), in `jtl_lmfc`, `jtl_cfg_cdc` and the top:
  - At a capture that moves the LMFC, the old read schedule reads on until the restarted one shows read
    index -3, so only the multiframe then in progress can be lost; with RBD - LEAD at 3 the restart starts
    in the capture cycle rather than a multiframe later.
  - A capture at or before the boundary B of a scheduled change cancels it and restarts the schedule only
    where the old schedule has already ended or the new set's has already started, so a capture on an
    existing boundary loses no row.
  - The `pclk` logic reads the `dclk` reset state only through the two-flop synchronizer
    `u_drst_state_sync` behind the reset synchronizer, and a commit or arm is decided also on the state
    from before the edge that took it, so it is refused whenever a STATUS read set up at the same edge
    returns DCLK_RESET at 1.
  - The interface states where the old schedule ends at a capture, a second capture before the restart
    included, and the timing of STATUS.DCLK_RESET and of the refusal ("Kilgore-JTL ports and registers",
    sections "Resets", "SYSREF and the LMFC" and "Commits and mode changes").
- A bench patch (`r13/capture_bench.patch`, on release 1.1's bench) with the runs `capture_change`,
  `capture_move` and `capture_rbd3`, one for each of the three restart defects, which fail on release
  1.2's RTL and pass on release 1.3's, and `capture_again` and `capture_cancel` for a second capture and
  a capture that cancels a change; the `resets` run checks the new reset state timing. Two more runs were
  written against the surviving mutants of R36 and R37: `capture_short` (captures where RBD - LEAD - 3 is 16 - W, with
  W of 24 and 20) and `depths` (modes in which a lane's deepest staged word is taken only by octets 0 to 3
  of a frame word or, with eight lanes, only in octet 2, or a lane takes depth 1 and nothing deeper). The
  workload run and `tests/cases/` are unchanged.
- `signoff/kilgore_jtl_r13.toml` with the locked `signoff/kilgore_jtl_r13.limits.toml` (release 1.2's
  limits, power goal included); its reset crossing entry names `u_drst_state_sync`.
- A new layout of release 1.3's netlist in `build/flow-r13`, and views in `views/release-1.3/`.

Release 1.3 needed no ECO and no metal change, so no such script or patch was written for it.

## Release 1.2

Release 1.2 is commit 6fb1cc2: release 1.1's function in a new layout for less power. Its sign-off is
run R32 ([record](runs/2026-12-21-r32-release-1.2-signoff.rst), `make signoff SIGNOFF_FLAGS=--record` in
a fresh clone of that commit, `SIGNOFF PASS` with 31 checks passed and every own script), and its release
bars are run R33 ([record](runs/2026-12-21-r33-release-1.2-bars.rst)), `SIGNOFF PASS kilgore_jtl_lp` with
32 checks passed on R32's build. Where the power went in
release 1.1 is record R27, the layouts that led to release 1.2 are record R28, and R30
([record](runs/2026-12-21-r30-release-1.2-signoff.rst)) is the sign-off of the earlier candidate, commit
f3cf2d1, which failed DRC alone; R31 ([record](runs/2026-12-21-r31-contact-experiment.rst)) found the
fix.

Changes since release 1.1:

- An RTL patch (`lp/low_power_rtl.patch`, on release 1.1's RTL): a lane's staged words at depths that
  no select of the mode takes hold their value ("Kilgore-JTL specification", section "Staging depths in
  use"); the select generator learns the depths taken over two multiframes after each schedule start.
  Every port behaves as in release 1.1: `make lp-compare` runs both releases side by side under all 15
  runs of release 1.1's bench and finds no output that differs in any cycle. Reviewed by a reviewer with
  no part in it (design review LP1 to LP10).
- A new layout on release 1.0's core with release 1.1's pins: the read registers along their SRAM's read
  edge, placement and repair priced by the workload's power, the scan_en tree kept through the repair
  after the clock tree (9 levels, against 17 in releases 1.0 and 1.1), and `test_mode` visible to the
  flow's repair.
- The cells' LEF in release 1.2's flow is a run-time copy of the kit's that also lists the 18 contacts
  which the cells' GDS has inside a pin and the kit's LEF leaves out (`scripts/lef_cell_contacts.py`), so
  the router keeps clear of them; `scripts/contact_access.py` finds router contacts partly over one in a
  DEF (7 in R30's layout of release 1.2, none in R32's or in release 1.0's).
- Views in `views/release-1.2/`; the scan chains hold 6,675 flops. [doc/integration.rst](doc/integration.rst)
  lists what changes for chip integration.

## Release 1.1

Release 1.1 is commit 2ab43d8: release 1.0's layout with ERROR.LANE_LOST added by ECO. Its sign-off is
run R25 ([record](runs/2026-12-21-r25-release-1.1-signoff.rst)), and its release bars are run R26
([record](runs/2026-12-21-r26-release-1.1-bars.rst)), `SIGNOFF PASS` with 32 checks passed. R24
([record](runs/2026-12-21-r24-release-1.1-signoff.rst)) was an earlier try on commit 998f2e0 that lost
the ECO's sign-off run to memory. Release 1.1 is signed off again in R30 and R32.

- ERROR and IRQ_ENABLE bits 23 to 16 (LANE_LOST), set when a lane of the active set leaves sync
  ("Kilgore-JTL ports and registers", section "Lane input"); nothing else at the ports or registers.
- 40 flops and their cones in the layout; views in `views/release-1.1/`.

## Release 1.0

Release 1.0 is commit afc6f79. Its `make signoff SIGNOFF_FLAGS=--record` from a fresh clone is run R21
([record](runs/2026-12-20-r21-release-signoff.rst)), which gave `SIGNOFF PASS` with every own script
passing, and `signoff run signoff/kilgore_jtl.toml --release` on the same build is run R22
([record](runs/2026-12-20-r22-release-bars.rst)). Its RTL, bench and scripts stay as they are, and
`make signoff` still builds and signs it off (runs R24, R25, R30 and R32). Since release 1.2, `make signoff`
runs its floorplan and scan check on its final DEF rather than its placed one.

## RTL freeze

The RTL is frozen at commit 484beeb (the split of the read path into bit columns), the last change to
`rtl/`; coverage has run in CI since the freeze. The specification's section "RTL freeze" gives the rule
for later changes. Every layout change since then, the 46% floorplan, the gate copies and the ECO stage
among them, leaves the RTL as it is; release 1.1 changes it only through the patch in `eco/`, and
release 1.2 only through the patch in `lp/` on top of that. The outline, sized from the frozen netlist
by the floorplan script:

| Item | Value |
|---|---|
| Die | 3,008.86 x 1,515.04 um, 4,558,544 um2 (limit 4,561,000 um2) |
| Core | 2,988.62 x 1,493.28 um, 2.00:1, long edges north and south |
| Utilization by the synthesized netlist | 46.03% (528,344 um2 of cells, 1,525,700 um2 of SRAMs) |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the lock, design, bench, mutant and coverage checks of `signoff` on release 1.0's RTL, the
reference model's tests, the bench in the four-state simulator, and the flow through global placement of
release 1.0 (synthesis, floorplan, scan swap, global placement, scan stitch) with its guards, the
equivalence proof of that netlist against the RTL, `signoff run --early` on its DEF, and the floorplan
and scan check. For release 1.1 it applies the patches in `eco/` and runs the ECO configuration's lock,
design and bench checks on the patched RTL, and the patched bench's three lane-loss runs in the
four-state simulator. For release 1.2 it applies `lp/low_power_rtl.patch` on top and runs the same three
checks of its own configuration with release 1.1's bench, the lane-loss runs in the simulator, and `make
lp-compare`, which runs releases 1.2 and 1.1 side by side under all 15 bench runs in both simulators and
fails on any output that differs in any cycle. For release 1.3 it applies `r13/capture_rtl.patch` on release
1.2's RTL and `r13/capture_bench.patch` on release 1.1's bench, runs the lock, design and bench checks of
`signoff/kilgore_jtl_r13.toml`, and runs its ten extra runs (the lane-loss, capture and depth runs) in the
four-state simulator (`make r13-bench-check`). The sign-off's bench check runs only the twelve runs of a
design description; the lane-loss runs stand in the configurations as an extra bench, which counts for
mutants and coverage, so the simulator runs are what pass or fail them in CI. The mutants and coverage
of releases 1.1, 1.2 and 1.3, and the layouts, do not fit in CI's 20 minutes and run in `make
signoff`. Release 1.0's mutants run beside the rest, which keeps `.ci/run` under 20 minutes (a clean clone
of commit 3bdbb7a with an empty HOME took 11 min 12 s after R38, and one of commit e6b7e5c 15 min 45 s
beside R37).

`make signoff` rebuilds from a clean checkout what the releases named in `SIGNOFF_RELEASES` need,
and signs them off one after the other: release 1.3 alone by default, all four with
`SIGNOFF_RELEASES="1.0 1.1 1.2 1.3"`. For release 1.3 it lays out release 1.2 (whose final DEF is
release 1.3's frozen start) and release 1.3 side by side, then runs `make signoff-r13`: the hand-off
views, the whole `signoff` run of `signoff/kilgore_jtl_r13.toml`, and the same own scripts as below on
release 1.3's layout, with the latency in all 22 runs of its bench. For the earlier releases: release
1.0's layout to GDS with its ECO
stage, the hand-off views, the whole `signoff` run, then the project's own scripts on the same layout
(the proof of the final netlist against the CI stage's with the test pins free, scan shift on all eight
chains, the four-state reset run, the clock report, the floorplan and scan check on the final DEF, and
every bench run on the routed netlist); then the same for release 1.1's ECO layout, with its own
configuration and the proof of its final netlist against the netlist that the cone copy left; then
release 1.2's layout from its own netlist to GDS and the same steps on it, with the proof of its final
netlist against its own CI stage's. The sign-offs run one after the other; release 1.2's layout runs
beside release 1.0's, each a make of its own (3 h 46 min in all in R32). `SIGNOFF_FLAGS=--record` writes the
runs' figures to `runs/signoff.csv`. `make handoff` builds the views for chip integration from the
final layout into `build/handoff/`, reads each one back, and writes a manifest; `make handoff-eco`,
`make handoff-lp` and `make handoff-r13` do the same for releases 1.1, 1.2 and 1.3. The abstract LEF and the timing models are
committed under `views/` (release 1.0), `views/release-1.1/`, `views/release-1.2/` and
`views/release-1.3/`, and each sign-off compares them with the ones just built.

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
| `make lp-rtl lp-synth lp-vcd` | release 1.2's RTL under `build/lp`, its synthesis, and the workload's port waveforms for the power pricing |
| `make lp-place lp-layout` | release 1.2's layout in `build/flow-lp`, to placement or to GDS |
| `make handoff-lp handoff-selftest-lp signoff-lp` | hand-off views, their read-back on broken copies, and the sign-off with the own scripts, of release 1.2 |
| `make lp-bench-check lp-bench-sim lp-compare` | release 1.2's lock, design and bench checks; its bench runs in the simulator; releases 1.2 and 1.1 side by side |
| `make r13-rtl r13-bench r13-synth` | release 1.3's RTL and bench under `build/r13`, and its synthesis |
| `make r13-place r13-layout r13-picture` | release 1.3's layout in `build/flow-r13` with release 1.2's settings, to placement or to GDS, and its picture |
| `make handoff-r13 handoff-selftest-r13 signoff-r13` | hand-off views, their read-back on broken copies, and the sign-off with the own scripts, of release 1.3 |
| `make r13-bench-check r13-bench-sim` | release 1.3's lock, design and bench checks with its extra runs in the simulator; every run of its bench in the simulator |

`build/` holds every result; it may be a link to a larger disk. `signoff/kilgore_jtl.toml` is release
1.0's sign-off configuration and `signoff/kilgore_jtl_eco.toml` release 1.1's, both with the locked
limits of the specification in `signoff/kilgore_jtl.limits.toml`; `signoff/kilgore_jtl_lp.toml` is
release 1.2's, with `signoff/kilgore_jtl_lp.limits.toml`, which adds the power goal; `signoff/kilgore_jtl_r13.toml`
is release 1.3's, with `signoff/kilgore_jtl_r13.limits.toml`, which holds release 1.2's limits. Run records and the run table are in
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
| `lp/` | release 1.2's RTL patch on release 1.1's RTL and its design description for the sign-off |
| `r13/` | release 1.3's RTL patch on release 1.2's RTL, its bench patch on release 1.1's bench, and its design description |
| `model/` | the Python reference model and the generators of `tests/cases/`, the candidate table and the integration notes' mode table |
| `tests/` | the model's tests, the generated bench cases, and release 1.0's surviving mutants as patches |
| `constraints/` | SDC for the `func` and `shift` modes, and the layout flow's own |
| `flow/`, `scripts/` | floorplan, layout hooks, scan, trunk, ECO stage, checks, hand-off and pictures |
| `views/` | the committed abstract LEF and timing models, written by `make handoff` (releases 1.1 to 1.3 in `views/release-1.1/` to `views/release-1.3/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, pictures, the recorded clock report |
