R24: make signoff of release 1.0 and the ECO of release 1.1
============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 SIGNOFF_THREADS=6 LAYOUT_THREADS=8`` in a fresh
clone of commit 998f2e0, beside the locked limits. It builds release 1.0 to GDS, then signs off release
1.0 and release 1.1 side by side: the ECO's synthesis, plan and layout on release 1.0's final database,
each release's hand-off views, its ``signoff`` run and the project's own scripts.

What failed on the way
----------------------

- The first try (commit d00715b) stopped in the ECO's last steps: under ``make -j 2`` the flow's report
  and GDS steps started together, and the GDS step found no final DEF. They now run one call each
  (commit ed7adad), and the run was started again from a fresh clone.
- With both sign-off runs side by side, the machine's 48 GB ran out while release 1.0's run had its DRC
  and LVS decks open and the ECO's run reached its decks: the kernel killed the ECO's sign-off process
  after 16 of its checks had passed (``Killed`` after ``macros``). Its own scripts then ran on its layout
  and passed. A rerun of the ECO's sign-off on the same build was cut off when the machine was shut
  down, and the build was lost with it. The ECO's sign-off verdict comes from run R25, which builds both
  releases again from a fresh clone, with the sign-off runs one after the other.

Release 1.0
-----------

``SIGNOFF PASS``: 30 checks passed; ``frozen``, ``levels``, ``faults`` and ``record`` not applicable.
The figures equal R21's (setup +1.224 ns, hold +0.077 ns, power 177.9 mW, IR drop 0.695%, mutants
96.7% and 85%), and every own script passed.

Release 1.1
-----------

The ECO stage (``flow/functional_eco.tcl``, report ``functional_eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Plan from release 1.0's final netlist and the patched RTL's netlist
     - 40 registers added, 9 rewired (``apb_irq``, ``apb_prdata[23:16]``), 129 cone cells copied
   * - Edit
     - 169 cells added (40 flops), 52 dead gates removed, 300 nets routed again; no released cell moved
   * - Before repair (stage's own extraction)
     - setup 8 failing, worst -5.358 ns (the lane-loss wires across the die); slew 157, capacitance 29
   * - After one repair round
     - no violation; worst setup +1.206 ns, hold +0.078 ns; 72 cells new or changed, 139 nets routed
       again; a released tie cell that the repair moved was put back
   * - Final
     - 240 cells added, 52 removed, 0 resized

The ECO's sign-off run: 16 checks passed, the last of them ``macros``, before the process was killed;
the rest did not run in R24.

The project's own scripts on the ECO's layout all passed in R24 (the same results as R25's, which the
record of R25 lists); ``signoff run --release`` was not run on R24's build.
