R20 Clock targets on the 46% floorplan
======================================

The floorplan of R19 (A2b) taken to GDS on the pinned placer start, eight threads, in steps. Runs a to
d were judged by the clock report on the flow's own extraction (one SPEF for both corners), runs e to
h on the sign-off's maximum-RC extraction or on one that equals it. The clock report is the one of R17:
insertion is the latest late-derated arrival at any sink, skew the largest late-minus-early pair over
every sink of ``dclk`` and ``gclk`` less the common-path pessimism, SRAM clock pins included.

Causes and fixes
----------------

- **South legs.** One leg buffer beside the hub drove all the west (or east) south taps, about 2 mm of
  wire: its output slew was 1.0 ns and its regions arrived 0.4 ns after the others once routed. Each
  south leg now drives two buffers in the band, one for the outer and one for the inner half of its
  taps (commit f5e2350).
- **Balance ratchet and delay table.** The balance raised its target to every region that a delay
  cell took past it, so every ``dclk`` region ended with a delay cell, about 380 in A2. The cells'
  delays in its table were also 12 to 33% under their real ones at ss (buf_1 0.21 ns against 0.15,
  clkdlybuf4s25_1 0.60 against 0.40). The targets now stay fixed and the table holds measured delays
  (commits f693aa0 and 42cf700).
- **Estimates.** Balanced on placement estimates, the routed regions still spread by 0.58 ns
  midway. A second balance on the global routes' estimates made it worse (run c below), so it was
  taken out again. The ECO stage now balances on the extraction: the target of each clock is the latest
  arrival that a region would have without its delay cells, and cells are swapped for smaller ones,
  removed or added to meet it within 0.05 ns, in two rounds with only the touched nets routed again
  (commit 03c0ace).

.. list-table:: Clock report at ss on the flow's extraction (ns)
   :header-rows: 1

   * - Run
     - Layout
     - dclk and gclk insertion (midway)
     - dclk and gclk skew (midway)
     - fclk skew
   * - a
     - A2 of R19, pinned start, trunk and balance of R15
     - 3.669 (3.494)
     - 0.829 (0.546)
     - 0.197
   * - b
     - A2b, south legs in two stages, fixed targets (commit f5e2350)
     - 3.463 (3.298)
     - 0.846 (0.584)
     - 0.504
   * - c
     - b with a second balance on global-route estimates (commit 60a0cdb)
     - 3.770 (3.591)
     - 0.858 (0.567)
     - 0.495
   * - d
     - balance on the extraction in the ECO stage (commit 03c0ace)
     - 3.243 (3.089)
     - 0.497 (0.269)
     - 0.187

Run d's ECO report::

  clock round 1: 177 delay cells added, swapped or removed, 77 cells new or changed, 174 nets routed again
  clock round 2: 17 delay cells added, swapped or removed, 7 cells new or changed, 16 nets routed again
  before    setup 0 (worst 1.017 ns)  hold 0 (worst 0.079 ns)  slew 0  capacitance 0  fanout 0
  no violation: nothing repaired

The target of ``dclk`` was 2.983 ns midway in round 1. The earliest sinks are now the SRAM write clock
of lane 3 and a staging region at 2.68 to 2.71 ns early-derated; the latest are lane 0's read and
staging regions at 3.21 to 3.24 ns late-derated. OCV alone gives about 0.3 ns of the 0.497 ns, since
the common path of the far regions ends at the root buffer.

Extraction
----------

Run d passed on the flow's own extraction, but the sign-off's maximum-RC extraction of the same kind
of layout read 3.533 ns of insertion and 0.627 ns of skew (run e). Two differences were found:

- The platform gives via3 and via4 a tenth and a hundredth of the kit's nominal resistances (0.377
  against 3.41 ohm, 0.0058 against 0.38). The ECO stage now takes the vias from the kit's technology
  LEF and the rules from the kit's maximum and minimum RC files (commits 0ba506c and d3c01e5).
- With the same rules and vias, the layout tool's own extractor still read the clock 0.14 ns earlier
  than openroad's extraction of the same layout, which equals the sign-off's to the picosecond (3.572
  and 0.618 ns both, run f). The ECO stage now writes a DEF and extracts in openroad (commit af6ba62).

On that extraction the balance's target, the latest region without delay cells, was 3.343 ns midway:
the lane 0 read gate, whose 15 registers and SRAM clock pin were spread over 750 um because its loads
split into groups of fewer than six per tap and the gate stayed whole. With three as the least group
that keeps a copy, that gate stands as three compact regions, the 36 gates as 186, and the target fell
to 3.029 ns (commit e20f152).

.. list-table:: Clock report at ss on the sign-off's extraction, or on openroad's, which equals it (ns)
   :header-rows: 1

   * - Run
     - Layout
     - dclk and gclk insertion (midway)
     - dclk and gclk skew (midway)
     - fclk skew
   * - e
     - d with the ECO stage on the kit's maximum RC in the layout tool's extractor (commit 0ba506c)
     - 3.533 (3.365)
     - 0.627 (0.347)
     - not read
   * - f
     - e with the kit's via resistances (commit d3c01e5)
     - 3.572 (3.402)
     - 0.618 (0.333)
     - 0.168
   * - g
     - f with the ECO stage's extraction in openroad (commit af6ba62)
     - 3.577 (3.407)
     - 0.533 (0.244)
     - not read
   * - h
     - g with three registers as the least group for a gate copy (commit e20f152)
     - 3.272 (3.116)
     - 0.508 (0.249)
     - 0.214

Run h's ECO report::

  clock round 1: 95 delay cells added, swapped or removed, 36 cells new or changed, 122 nets routed again
  clock round 2: 10 delay cells added, swapped or removed, 10 cells new or changed, 18 nets routed again
  before    setup 0 (worst 1.223 ns)  hold 0 (worst 0.054 ns)  slew 0  capacitance 0  fanout 0
  no violation: nothing repaired

In run f the ECO stage's repair branch ran: after the clock rounds it found 1 hold miss (-0.001 ns) and 2
slew misses, and one round of repair with 283 changed cells and 537 nets routed again left none. The
global routing of run h ended with 733 tracks of overflow and no edge short of tracks; detailed
routing and the ECO stage's routing ended with no violation.

Not settled here: the whole sign-off, the own scripts and the fast corner on run h's layout, which
the whole run of R21 gives.
