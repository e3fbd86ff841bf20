R21 Release 1.0: whole sign-off on the 46% layout
==================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10 LAYOUT_THREADS=8 HANDOFF_RUN=R21`` in a fresh
clone of commit afc6f79, the release commit, beside the locked limits: synthesis, the layout to GDS
with its ECO stage, the hand-off views, the whole ``signoff`` run in both modes, then the project's own
scripts. It ended with exit 0 after 76 min 51 s. The routed netlist and DEF are bit-identical to those
of the step-by-step build of R20's run h, so the committed views equal the ones just built.

Verdict::

  SIGNOFF PASS kilgore_jtl: 30 passed; not applicable: frozen, levels, faults, record
  figures: bench_throughput_gbps=20.48 bench_cycles=5 synth_cells=67401 die_area_um2=4.5585e+06 core_area_um2=4.4628e+06 cell_area_um2=6.6824e+05 wire_length_um=7.3738e+06 power_mw=177.93 period_ns=12.5 setup_slack_ns=1.2237 hold_slack_ns=0.07689 timed_endpoints=31898 exceptions=14 excepted_endpoints=4964 max_delays_ns=83.611 latency_spread_cycles=0

``record`` is not applicable because the run wrote its figures to ``runs/signoff.csv`` (``--record``).

.. list-table:: Sign-off checks
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 45 of 45; worst setup +1.224 ns (func, ss), worst hold +0.077 ns (ff); slack on paths through the
       SRAMs is an estimate, since the SRAM has a typical-only view
   * - clocks
     - 28 of 28; port skew of ``dclk`` 0.100 ns, ``gclk`` 0.085 ns, ``fclk`` 0.037 ns, ``pclk`` 0.007 ns
       at ss; clock slew at most 134 ps at tt
   * - electrical
     - 19 of 19; worst slew 0.874 ns at ss (an SRAM address pin, held to the SDC's 1.5 ns)
   * - power, ir
     - 177.9 mW on the workload at tt; static drop VDD 0.695% (12.5 mV), VSS 0.642% (11.6 mV) against
       2.5%, fed at the met5 pins with 5 mW per SRAM. Both are estimates, since the SRAM's power rests
       on its typical-only view
   * - placement, goals
     - die 4,558,544 um2 against at most 4,561,000; throughput 20.48 Gb/s, latency 5 cycles, spread 0
   * - routing, antenna, drc, lvs
     - 0 opens, shorts and rule violations over 83,370 nets; no antenna violation; 0 markers over the
       236 rules of the KLayout deck (3,190 s); LVS clean, the SRAMs as the kit's black boxes
   * - equiv, rtl, gatesim, structure, crossings
     - 6,441 of 6,441 registers proved against the synthesized netlist; against the RTL 6,441 of 6,473
       by proof and the rest over random cycles; the twelve bench runs pass on the synthesized and final
       netlists from three random starts and from all ones
   * - bench, coverage, mutants
     - 17 of 17; lines 100%, branches 99.68%; mutants 29 of 30 and 17 of 20 (survivors 22, 90, 98 and
       113, all examined in R16; 96, 105 and 107 set aside by the check's rule)
   * - rebuilt
     - the committed abstract LEF equals the one just built, and 0 entries differ in each of the three
       timing models

Own scripts of ``make signoff``, all passing:

- ``make handoff``: every view built and read back (manifest with commit afc6f79 and run R21). Each
  read-back was seen to fail on a broken copy of its view by ``make handoff-selftest``, run on R15's
  views when the target was written, not on R21's.
- ``make equiv-final``: the final netlist equals the CI stage's with ``scan_en`` and ``test_mode``
  free, each of the 150 gate copies paired with its original (exit 0).
- Scan shift on the routed netlist: ``SCAN PASS 8 chains`` (925, 925, 925, 924, 925, 925 with 540 +
  385 behind the lockup latch, 485 and 387 flops). Four-state reset: ``RESET X PASS``.
- Clock report on the sign-off's extractions: ``CLOCK REPORT PASS: 7 of 7 checks passed``.
- Floorplan and scan check: ``PASSED: 0 of the checks failed``, 46.03% utilization.
- Latency on the routed netlist: ``runs 12, with traffic 12, rows 10389, latency 5 cycles``.

.. list-table:: Clock report of R21 (ns, ss on the maximum-RC extraction, with OCV; midway in brackets)
   :header-rows: 1

   * - Clocks
     - Insertion (limit)
     - Skew less CRPR (limit)
   * - ``dclk`` and ``gclk``, 5,566 sinks with 16 SRAM clock pins
     - 3.272 (3.5); 3.116
     - 0.508 (0.6); 0.249
   * - ``fclk``, 485 sinks
     - 2.130 (3.0); 2.028
     - 0.214 (0.5); 0.096

Gated share 88.7% (4,921 of 5,550); the enables of all 186 gates and copies meet setup in ``func``
(worst +1.942 ns) and ``shift`` (+28.617 ns) at ss and hold at ff (+0.558 ns). The whole report, with
regions at ss and ff, is ``runs/2026-12-20-r21-clock-report.txt``: ``make clock-report`` run again on
R21's build with the report script of commit 23acd4e, which adds the ff regions and the midway columns;
its verdicts equal those printed inside R21. The skew's earliest sink is an SRAM clock pin, so the skew
rests partly on the SRAM's typical-only view. Pictures of the layout: ``runs/layout_placed_r21.png``,
``runs/layout_final_r21.png`` and ``runs/congestion_global_route_r21.png``.

Not run here: fault planting (no ``[[fault]]`` is listed), timing in capture mode, and ATPG.
