R32: make signoff of releases 1.0, 1.1 and 1.2
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10 LAYOUT_THREADS=8 HANDOFF_RUN=R32 ECO_HANDOFF_RUN=R32
LP_HANDOFF_RUN=R32`` in a fresh clone of commit 6fb1cc2, beside the locked limits, with an empty build
folder. Since commit 6d59557 release 1.2's flow reads a run-time copy of the cell LEF that also lists the
contacts which the cells' GDS has inside a pin and the kit's LEF leaves out (``scripts/lef_cell_contacts.py``,
record R31), and ``make signoff`` lays out release 1.2 beside release 1.0, each a make of its own, before
the three sign-offs run one after the other. It ran from 18:54 to 22:40 UTC, 3 h 46 min, and ended with
exit 0: both layouts were done at 19:10, release 1.0's sign-off run ended at 20:20, release 1.1's at 21:35
and release 1.2's at 22:39. The sign-off runs wrote their figures to ``runs/signoff.csv``. Release 1.2's
release bars ran next on the same build, as run R33 (its own record).

Release 1.2's views (``views/release-1.2/``, commit 6fb1cc2) were written before this run by ``make
lp-layout`` and ``make handoff-lp`` of commit 6d59557 in the working build, whose final DEF equals R31's
byte for byte; this run rebuilt the layout from scratch and ``rebuilt`` compares its views with those.

Verdicts
--------

- Release 1.0: ``SIGNOFF PASS kilgore_jtl: 30 passed; not applicable: frozen, levels, faults, record``.
- Release 1.1: ``SIGNOFF PASS kilgore_jtl_eco: 31 passed; not applicable: levels, faults, record``.
- Release 1.2: ``SIGNOFF PASS kilgore_jtl_lp: 31 passed; not applicable: levels, faults, record``, with
  ``PASS drc 3 of 3 items passed`` (no marker; the pending row of R30 was removed in commit 6d59557, and
  ``signoff/pending`` is empty). Console summary in ``runs/2026-12-21-r32-signoff-lp-summary.txt``.
- Every own script of the three releases passed (below).

Releases 1.0 and 1.1 gave R25's and R30's figures to the last digit (``runs/signoff.csv`` has no change
in their rows): setup +1.224 and +1.205 ns, hold +0.077 ns, 177.93 and 178.2 mW, ``rebuilt`` 4 of 4 each.

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R25, R30, R32)
     - Release 1.2, R30's layout (not signed off)
     - Release 1.2 (R32)
   * - Power on the workload, tt, 5 mW per SRAM
     - 178.2 mW
     - 155.74 mW
     - 155.72 mW (goal at most 160)
   * - Setup slack, worst, every mode and corner, 5% OCV
     - +1.205 ns
     - +0.873 ns
     - +0.964 ns (``func``, ss)
   * - Hold slack, worst
     - +0.077 ns
     - +0.103 ns
     - +0.054 ns (ff, ``func`` and ``shift``)
   * - ``dclk`` and ``gclk`` insertion at ss with OCV (midway)
     - 3.278 ns (3.122)
     - 3.399 ns (3.237)
     - 3.377 ns (3.216)
   * - ``dclk`` and ``gclk`` skew at ss with OCV less CRPR (midway)
     - 0.512 ns (0.253)
     - 0.511 ns (0.240)
     - 0.538 ns (0.269)
   * - ``fclk`` insertion and skew
     - 2.131 and 0.215 ns
     - 2.173 and 0.201 ns
     - 2.140 and 0.335 ns
   * - Gated share of ``dclk`` registers
     - 88.4% (4,921 of 5,566)
     - 88.8% (5,135 of 5,780)
     - 88.8% (5,135 of 5,780)
   * - Static IR drop, worst rail
     - 0.696%
     - 0.615%
     - 0.603%
   * - Cell area without SRAMs; wire length
     - 0.671 mm2; 7.417 m
     - 0.695 mm2; 7.872 m
     - 0.697 mm2; 7.882 m
   * - Timed endpoints
     - 32,138
     - 34,472
     - 34,478
   * - Mutants caught, all and control
     - 96.7% and 85%
     - 90% and 80%
     - 90% and 80% (the same survivors)
   * - Coverage of lines and branches
     - 100% and 99.68%
     - 100% and 99.7%
     - 100% and 99.69%
   * - ``frozen``
     - 7 of 7 (release 1.0's start)
     - 4 of 4
     - 4 of 4: ports, pins, pin order, outline of release 1.1's final DEF
   * - DRC; LVS
     - 0 markers; clean
     - 14 markers of ct.1_b; clean
     - 0 markers; clean
   * - Scan enable tree
     - 17 levels, widest net 49 pins
     - 9 levels, widest net 35 pins
     - 9 levels, widest net 35 pins

The layout is R31's (its final DEF equals R31's byte for byte): the same synthesized netlist and flow as
R30's, with the cells' pin shapes changed by the listed contacts, which moved the global placement. The
power and the gated share are R30's within 0.02 mW; the setup slack rose by 0.09 ns and the hold slack
fell by 0.05 ns, still positive at every corner; the insertion fell by 0.02 ns and the ``dclk`` skew rose
by 0.03 ns, 0.06 ns inside its limit; ``fclk`` skew rose to 0.335 ns, 0.165 ns inside its limit.

Power by class
--------------

``scripts/power_breakdown.py`` on this run's sign-off folder of release 1.2 (``build/signoff/kilgore_jtl_lp``)
with its final DEF and netlist, against release 1.1 in R25 (record R27) and R30's layout (E2 of record
R28):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1, R25, mW
     - R30's layout, mW
     - R32, mW
   * - crossbar distribution and SRAM read bus, switching
     - 28.0
     - 10.2
     - 10.2
   * - clock trunk, tree and gates, switching and internal
     - 25.4
     - 22.2
     - 22.3
   * - register clock pins, internal (fitted)
     - 19.4
     - 20.6
     - 20.6
   * - unpack crossbar, switching
     - 10.2
     - 10.2
     - 10.2
   * - pass-through bus, switching
     - 7.5
     - 7.6
     - 7.6
   * - sample output, switching
     - 6.2
     - 6.2
     - 6.0
   * - SRAM clock pins, internal
     - 22.9
     - 22.9
     - 22.9
   * - instances in all
     - 138.2
     - 115.7
     - 115.7

The 40 mW SRAM allowance comes on top of the instances in each column. The script's output is the same
on R31's sign-off folder of the same layout.

Pictures
--------

``runs/layout_final_r32_lp.png`` is release 1.2's final DEF with its placement regions
(``scripts/layout_picture.py``), and ``runs/congestion_global_route_r32_lp.png`` is its global router's
congestion report over the floorplan (``scripts/congestion_map.py``): 1,226 gcell edges over capacity, 2
of them by four tracks or more, against R30's 912 and none; the detailed router left none of it (DRC
clean). Both were drawn from the working build's layout, whose DEF equals this run's.

Own scripts
-----------

All passed on each release, in this order after its sign-off run:

- Proof of the final netlist against the CI stage, with ``scan_en`` and ``test_mode`` free: ``Verdict:
  EQUIVALENT`` for releases 1.0, 1.1 and 1.2 (release 1.2 against its own CI stage).
- Scan shift: ``SCAN PASS 8 chains``; four-state reset: ``RESET X PASS``; each of the three.
- Clock report: ``CLOCK REPORT PASS: 7 of 7 checks passed``, each of the three. Release 1.2's: the
  targets above, and the clock gate enables of 159 gates and copies with worst slack +2.825 ns (ss,
  ``func``), +29.500 (ss, ``shift``), +0.485 (ff, both). Whole report in
  ``runs/2026-12-21-r32-clock-report-lp.txt``.
- Floorplan and scan check on the final DEF: ``PASSED: 0 of the checks failed`` each. Release 1.0 "6421
  of 6421 SCE pins through 17 buffer levels, widest net 43 pins", release 1.1 "6461 of 6461 ... 17 ...
  49", release 1.2 "6675 of 6675 SCE pins through 9 buffer levels, widest net 35 pins", 46.58% of the given
  core, chains of 963 963 964 963 963 963 485 411 flops.
- Latency: ``LATENCY PASS`` at 5 cycles, 12 runs (release 1.0) and 15 runs (releases 1.1 and 1.2) on the
  routed netlists.

The hand-off views were written before each sign-off run, and ``rebuilt`` found their LEF and models equal
to the committed ones (4 of 4 each; release 1.2 against ``views/release-1.2/``). ``make
handoff-selftest-lp LP_HANDOFF_RUN=R32`` ran from 22:49 to 23:02 on the working build's views of the same
layout (not in this run's clone, whose build the release bars were reading) and ended with exit 0: each
read-back failed on its broken copy (a pin moved inside the LEF, a cut Liberty file at each corner, a
net dropped from each SPEF, an unknown cell in each netlist, and a renamed gate in the chip clocks).

Running side by side
--------------------

While this run's two layouts ran (18:57 to 19:08), a ``make picture`` in the working build, given another
``FLOW_WORK`` on its command line, rebuilt release 1.2's layout there as a third layout at 8 threads
(the picture's DEF has a make rule of its own). It wrote nothing in this run's clone, and its DEF, from
which the pictures are drawn, equals this run's. CI's ``.ci/run`` on commit 6fb1cc2 ran in another
clone from 19:10 to 19:30 beside release 1.0's sign-off and ended with exit 0.

Not run: fault planting (no ``[[fault]]`` is listed), timing in capture mode, and ATPG. Glitch power is
left out of the power figure, as the sign-off's note says.
