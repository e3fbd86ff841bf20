R25: make signoff of release 1.0 and the ECO of release 1.1
============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10 LAYOUT_THREADS=8 HANDOFF_RUN=R25
ECO_HANDOFF_RUN=R25`` in a fresh clone of commit 2ab43d8, beside the locked limits, with an empty build
folder. It builds release 1.0 to GDS, then signs off release 1.0 and after it release 1.1 (the default
``SIGNOFF_JOBS=1``): for each, its hand-off views, its ``signoff`` run and the project's own scripts; for
release 1.1 first the ECO's synthesis, plan and layout on release 1.0's final database. 96 minutes,
exit 0. The sign-off runs wrote their figures to ``runs/signoff.csv``.

Verdicts
--------

- Release 1.0: ``SIGNOFF PASS kilgore_jtl: 30 passed; not applicable: frozen, levels, faults, record``.
- Release 1.1: ``SIGNOFF PASS kilgore_jtl_eco: 31 passed; not applicable: levels, faults, record``.
- Every own script of both passes (below).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Setup slack, worst of both modes and every corner
     - +1.224 ns
     - +1.205 ns
   * - Hold slack, worst
     - +0.077 ns
     - +0.077 ns
   * - Slack and electrical items
     - 45 of 45; 19 of 19
     - 45 of 45; 19 of 19
   * - Static IR drop, worst rail (estimate)
     - 0.695% (12.5 mV)
     - 0.696% (12.5 mV)
   * - Power on the workload at tt (estimate)
     - 177.9 mW
     - 178.2 mW
   * - DRC and LVS
     - 0 router violations, KLayout deck clean; LVS clean
     - the same; LVS compared 426,062 instances and 83,661 nets
   * - Mutants caught, all and control
     - 96.7% and 90% (survivors 22, 90, 113; 96, 98, 105 and 107 set aside by the sign-off's rule)
     - 96.7% and 85% (survivors 22, 90, 107, 113; 96 and 105 set aside)
   * - Lines and branches covered
     - 100% and 99.68%
     - 100% and 99.68%
   * - ``frozen`` (ports, pins, pin order, outline, placement, clock tree, listed exceptions)
     - not applicable
     - 7 of 7, 0 changes
   * - ECO goals
     - not applicable
     - cells added 237 (at most 332), removed 52 (at most 60), moved 0, resized 0, nets routed again
       1,483 (at most 1,720)
   * - ``rebuilt`` (committed LEF and models against the built views)
     - 4 of 4 (``views/``)
     - 4 of 4 (``views/release-1.1/``)

Release 1.0's control mutant figure is 90% here against R21's 85%: this sign-off sets 98 aside by its rule
where R21 counted it a survivor. The draw and the bench are the same.

Release 1.1: the ECO stage
--------------------------

The ECO stage (``flow/functional_eco.tcl``, report ``functional_eco.rpt``); the report equals R24's line
for line, and the layout picture equals R24's byte for byte:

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
     - 240 cells added (3 antenna diodes among them), 52 removed, 0 resized; the sign-off's
       ``cells_added`` of 237 equals the 240 less the 3 diodes

No cell of release 1.0 moved: the base-layer ECO works with the placement frozen, since release 1.0
carries no spare cells; the sign-off's ``frozen`` check finds 0 changes of placement.

The project's own scripts
-------------------------

Release 1.0: proof of the final netlist against the CI stage (equivalent), ``SCAN PASS 8 chains``,
``RESET X PASS``, ``CLOCK REPORT PASS: 7 of 7``, floorplan and scan check ``PASSED``, ``LATENCY PASS``
in 12 runs at 5 cycles.

Release 1.1, on the ECO's layout:

- ``make handoff`` with the ECO's folders: every view read back; the committed LEF and models of
  ``views/release-1.1/`` equal the built ones (sign-off ``rebuilt``, 4 of 4).
- Proof of the final netlist against the netlist that the cone copy left, with ``scan_en`` and
  ``test_mode`` free: equivalent.
- Scan shift: ``SCAN PASS 8 chains``; chain 5 shifts 941 flops (556 ahead of the lockup latch) and
  chain 7 411.
- Four-state reset: ``RESET X PASS``.
- Clock report on the ECO's extractions (``runs/2026-12-21-r25-clock-report-eco.txt``):

  ==========================================  ===============  ===============  =======
  Target                                      Release 1.0 R25  Release 1.1 R25  Limit
  ==========================================  ===============  ===============  =======
  dclk+gclk insertion, ss, OCV                3.272 ns         3.278 ns         3.5 ns
  dclk+gclk skew, ss, OCV less CRPR           0.508 ns         0.512 ns         0.6 ns
  fclk insertion and skew                     2.130, 0.214 ns  2.131, 0.215 ns  3.0, 0.5
  gated share of dclk registers               88.7%            88.4% (4921 of   85%
                                                               5566)
  regional gate enables                       186 met          186 met          every
  ==========================================  ===============  ===============  =======

- Floorplan and scan check on the ECO's final DEF: ``PASSED``, 6,461 scan flops in 8 chains.
- Latency: ``LATENCY PASS``, 15 runs at 5 cycles (the twelve of release 1.0 and the three lane-loss
  runs) on the ECO's routed netlist.
- ``make handoff-selftest-eco`` on R25's views, after the run in the same clone (59 s, exit 0): every
  read-back fails on its broken copy: the LEF with a pin moved inside (``pin apb_irq does not reach the
  boundary``), each of the three models with a syntax error, each SPEF with a net dropped (46 loaded
  nets without parasitics), both netlists with an unknown cell, and the chip clocks SDC with a renamed
  gap gate.

``signoff run signoff/kilgore_jtl_eco.toml --release`` on this build is run R26.

Scan enable depth
-----------------

The floorplan and scan check reported "6461 of 6461 SCE pins through 17 buffer levels, widest net 49
pins" on the ECO's final DEF, against 6 levels and 34 pins for release 1.0. The two figures are not from
like layouts: ``make signoff`` ran release 1.0's check on its placed DEF (the check's default) and the
ECO's on its final DEF. Traced from the port in both final databases (a later look at R25's build),
release 1.0's own final tree is already 17 levels deep, and the ECO's tree is the same 418 cells on the
same nets. The check on release 1.0's final DEF reads "6421 of 6421 SCE pins through 17 buffer levels,
widest net 43 pins" and passes.

The depth comes from timing repair after the clock tree in release 1.0's flow. The flow's constraints
leave ``scan_en`` free under a one-period ``set_max_delay``, and that repair removed 177 of the 293
buffers of the stitched tree and inserted 299 cells (292 inverters) on it. The deepest path starts at
``rebuffer17416`` (inv_12, beside the port), passes 16 repair cells across the die and back, and ends at
the leaf buffers ``scan_en_buffer_0_68`` and ``scan_en_buffer_0_246``. The ECO added no cell to the tree.
Its 40 new flops took their siblings' SCE nets, 16 of them (``u_apb_regs.error`` and ``irq_enable``) on
``net17468``, which went from 33 to 49 pins, the widest net of the ECO.

From release 1.2 on, ``make signoff`` runs the check on every release's final DEF, and release 1.2 keeps
its stitched tree through the later repairs (``flow/scan_enable_keep.tcl``).
