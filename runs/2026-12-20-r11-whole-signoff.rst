R11 Whole sign-off on the routed layout
=======================================

Two whole ``signoff run signoff/kilgore_jtl.toml`` runs on layouts rebuilt from clean worktrees with
``make final``, ten and twelve threads:

- R11a on commit f950906 (the layout of R10 with net names fixed, scan enable tree in three levels,
  reset bounds by mode), run while its pending list still held rows for every layout check;
- R11b on commit fc118cf (scan outputs gated by ``scan_en``, a root buffer on ``scan_en``), with
  ``--record``, and the pending list holding only the project's own misses.

The first routed layout (R10) had stopped the netlist reader: a trunk cell and its output net were
both named ``clock_free_dclk_mid_1``. That is fixed from R11a on.

.. list-table:: Results by check (R11b unless marked)
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings, rtl
     - pass (equiv 216 s, rtl 672 s)
   * - bench (twelve runs), coverage, gatesim (24 items), mutants
     - pass; coverage 100% of lines and 99.68% of branches (R8)
   * - grid, placement, antenna, macros, parasitics, corners, routing
     - pass
   * - slack
     - 45 of 45 pass, setup and hold in ``func`` and ``shift`` at every corner
   * - power, ir
     - pass; 185.2 mW on the workload (63.3 mW of it the SRAMs); static drop 0.57% (10.3 mV) per rail
       with 5 mW per SRAM, fed at the met5 pins on the west and east edges. The SRAM figures, and the
       power and drop that include them, are estimates: the SRAM has a typical-only view
   * - lvs
     - pass in both runs, the SRAMs compared as the kit's black boxes
   * - goals
     - pass: ``bench_throughput_gbps`` 20.48, ``bench_max_cycles`` 5, spread 0 (R11a)
   * - electrical
     - fails: 20 pins over the 1.5 ns slew limit at ss on the ``scan_en`` root net (worst 2.616 ns,
       ``scan_out_gate_3/B``), and ``scan_out[0]`` and ``[1]`` driven by a gate without a buffer. In
       R11a the limit was missed by 6 pins (1.84 ns) on the same tree's root.
   * - drc
     - pass in both runs: the KLayout deck finds nothing (2,669 s in R11b); density not checked, SRAMs
       as the kit's black boxes

Cause of the electrical misses: the scan output gates stood at the chain ends across the die, so
the root buffer's wire reached every corner, and the two west chains' gates drove their pins
directly. Fix that followed: the gates and a port buffer stand beside each scan output pin, next to
the root buffer, and the chain's last wire, an ordinary data net that the flow repairs, runs to them.

The project's own scripts on the R11b layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation on the routed netlist
     - pass, all eight chains (925, 925, 925, 924, 925, 925, 485, 387 flops)
   * - four-state reset simulation on the routed netlist
     - pass, every control output known from the first sample
   * - latency check on the routed netlist (bench runs ``workload`` and ``modes``)
     - pass, 1,280 and 1,125 rows at 5 cycles
   * - clock report, slow corner
     - ``dclk`` and ``gclk`` insertion 3.877 ns (limit 3.5): fails; skew 0.591 ns (limit 0.6);
       ``fclk`` 1.735 and 0.107 ns; 88.7% of ``dclk`` registers behind a gate
   * - floorplan and scan check
     - 17 of 17 pass; utilization 44.9% placed

Flow's own final report on R11b, worst slack in ns: ``dclk`` setup +1.139 (ss), hold +0.101 (ff);
``gclk`` +2.145 and +0.077.

Verdict of R11b::

  SIGNOFF FAIL kilgore_jtl (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Main figures of R11b, which ``--record`` wrote to ``runs/signoff.csv``: setup slack +1.075 ns and hold
slack +0.066 ns (worst over modes and corners), clock latency 3.851 ns and skew 0.644 ns as the sign-off
measures them, 67,401 synthesized cells, core 4.934 mm2 at 45.75% utilization of the final layout
(cells, taps and macros), 7.80 m of signal wire, no router or DRC violation.

A later fix on the scan enable tree was checked with ``--only slack,electrical`` in run R12.
