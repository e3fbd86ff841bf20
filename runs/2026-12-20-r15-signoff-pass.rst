R15 Whole sign-off on the layout of R14b
========================================

Commit 24c5a5d in a fresh clone beside the project's locked limits, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10``: synthesis, the layout to GDS, the whole ``signoff``
run in both modes, then the project's own scripts. The target ended with exit 0 after 63 min 48 s,
of it about 59 min in the sign-off, whose DRC ran for 58 min beside the other checks. The routed
netlist is the same file as R14b's (equal checksums), so the flow repeats from committed files.

Verdict::

  SIGNOFF PASS kilgore_jtl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the run's 16 figures to ``runs/signoff.csv`` in place of R11b's.

.. list-table:: Main figures
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 45 of 45; worst setup +1.076 ns (func, ss), worst hold +0.063 ns (func, ff); slack on paths
       through the SRAMs at ss and ff is an estimate, since the SRAM has a typical-only view
   * - electrical
     - 19 of 19; no slew, capacitance or fanout miss at any corner
   * - clocks
     - 28 of 28; latency 3.335 ns (``gclk``, ss), skew 0.608 ns as the sign-off measures it, port
       skew 0.329 ns, clock slew 129 ps at tt
   * - equiv, rtl
     - every register's next state, clock, reset and output proved equal to the synthesized
       netlist; against the RTL 32 of 6,475 register inputs rest on 64 random runs of 20,000 cycles
   * - gatesim
     - the twelve bench runs pass on the synthesized and the final netlist from three random starts
       and from all ones
   * - power
     - 180.5 mW on the workload at tt, of it 63.2 mW in the SRAMs and 26.6 mW in the clock network;
       an estimate, since the SRAM's power rests on its typical-only view
   * - ir
     - VDD 0.525% (9.45 mV), VSS 0.519% (9.33 mV) against 2.5%, fed at the met5 pins, 5 mW per SRAM;
       an estimate, resting on the power above
   * - placement
     - die 5.033 mm2, core 4.934 mm2, 45.6% of the core in cells, taps and SRAMs
   * - routing, antenna, drc, lvs
     - no router violation, no open or short, 0 DRC markers over 236 rules, LVS clean over
       489,859 instances
   * - bench, coverage, mutants
     - 17 of 17 items; lines 100%, branches 99.68%; 29 of 30 and 17 of 20 mutants caught

Own scripts, in the same target::

  SCAN PASS 8 chains
  RESET X PASS
  PASS dclk   slow       3.363    0.547  3.5/0.6
  PASS fclk   slow       1.991    0.020  3.0/0.5
  PASS gated share of dclk registers 88.7% (4936 of 5565, at least 85%)
  PASS utilization            44.8% of the core in cells, taps and macros (target 46% at synthesis, 4 points allowed)
  LATENCY PASS build/flow/results/sky130hd/kilgore_jtl/base/6_final.v: 2 runs at 5 cycles

Two clock skew figures stand side by side. The project's clock report takes each register's arrival
midway between the early and late edge and gives 0.547 ns; the sign-off's ``clocks`` check, which
sets no skew limit, reads 0.608 ns over its own pins. The 0.6 ns budget of the specification is
judged by the clock report, and the sign-off's figure is above it by 8 ps.

Not closed by this run: the outline's 46% target is missed by the synthesized netlist (41.6%), and
stays in ``signoff/pending``. Mutant survivors of this draw: 22 and 90 (never-reset registers), 98
and 107 in control logic; two more were set aside by the tool's rule.
