R28 Release 1.2: low-power layouts
==================================

Layouts of release 1.1's netlist and of release 1.2's, each to GDS (``make lp-layout`` and variants of it,
4 to 6 threads), judged by ``signoff run signoff/kilgore_jtl_lp.toml --only power`` and ``--only
slack,electrical`` on their final DEF. Each power run simulates the workload on the routed netlist and
takes about 13 minutes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Netlist and changes
     - Power
     - Setup, hold
     - Outcome
   * - A
     - release 1.1's netlist, the flow of release 1.0 on its core
     - 176.16 mW
     - not run
     - the reference for a new layout of release 1.1 (R25's ECO layout: 178.2 mW)
   * - B
     - as A, with the workload's power priced in placement and repair (area per power 3)
     - 169.37 mW
     - not run
     - 6.8 mW from the pricing alone
   * - C1
     - release 1.2's netlist (staged words held), pricing, read registers in strips along their SRAMs,
       scan_en tree kept through the repair after the tree
     - not measured
     - not measured
     - stopped in global routing at 272,648 tracks of overflow (first routes 390,404)
   * - C2
     - C1 with the strips taking no gates
     - 155.25 mW
     - +1.082, +0.052 ns
     - electrical failed: 26 pins over 1.5 ns at ss, and ``scan_in[6]`` without a port buffer
   * - D1
     - C2 with ``test_mode`` free in the flow as a false path, port buffers kept, the scan_en tree freed
       after the repair, forced loads to index 2
     - not measured
     - not measured
     - stopped by the placement guards: 78 clock gate test enables unconstrained
   * - D2
     - D1 with ``test_mode`` timed like ``scan_en``
     - 157.73 mW
     - +1.211, +0.041 ns
     - every check run passed (slack, electrical, IR 0.597%, clock report, floorplan and scan check
       after its fix below); but forcing the loads up to index 2 forced them at the start of every
       multiframe too, and the staged words loaded in 3 of every 12 cycles of the workload
   * - E1
     - D2 with learning cleared in the cycle of index -3, and loads forced only at negative indexes
     - 155.07 mW
     - flow: +0.014 ns after two rounds of the ECO stage's repair (-0.444 ns before it)
     - the decoder of the depths taken lay on the longest path (0.23 ns at global routing), behind the
       selects
   * - E2
     - E1 with the selects registered before the decoder, and ``test_mode`` bounded at 40 ns in the flow
     - 155.74 mW
     - +0.873 ns in the flow's extraction; sign-off slack 45 of 45 items
     - the layout of release 1.2 (``make lp-layout`` at 8 threads, the same DEF as at 6)

Placement regions
-----------------

C1's placement spilled the crossbars over the mid channel and the margins beside the north SRAMs, and
global routing overflowed about four times more than A's. The placement groups take every gate that only
one group's registers reach. With the read registers in their own lane groups, nearly every crossbar gate
was reached from two groups, a lane's and a column's, and so joined none: "placement groups: 8923 gates
reached from more than one", against 74 once the lane groups claim no gates (C2). C2's global routing
ended at 1,686 tracks of overflow, which detailed routing cleared.

Test enables and port buffers
-----------------------------

C2 failed the sign-off's slew check on the ``test_mode`` tree: ``load_slew22458/A 1.699 ns (at most 1.5)``,
26 pins on the net of ``rebuffer13874`` (buf_8), which fans out to 24 clock gate test enables across the
east half of the die. The flow's constraints hold ``test_mode`` at 0, so its tree had no slew for repair
to see, and the priced placement left a weaker tree than release 1.0's. The same run took the port
buffer off ``scan_in[6]``, which ``port_buffers`` requires. Release 1.2's flow constraints
(``constraints/kilgore_jtl_flow_lp.sdc``) free ``test_mode`` and bound it as ``scan_en`` is bound, and
its pricing keeps every port buffer. A false path in place of the bound (D1) left the test enables
unconstrained, which the flow's guards refuse.

Power by net class
------------------

By ``scripts/power_breakdown.py`` on C2 and E2 against R25's release 1.1 (record R27):

.. list-table::
   :header-rows: 1

   * - Class
     - R25, mW
     - C2, mW
     - E2, mW
   * - crossbar distribution and SRAM read bus, switching
     - 28.0
     - 9.9
     - 10.2
   * - clock trunk, tree and gates, switching and internal
     - 25.4
     - 22.4
     - 22.2
   * - register clock pins, internal (fitted)
     - 19.4
     - 20.1
     - 20.6
   * - unpack crossbar, switching
     - 10.2
     - 9.9
     - 10.2
   * - pass-through bus, switching
     - 7.5
     - 7.8
     - 7.6
   * - sample output, switching
     - 6.2
     - 6.6
     - 6.2
   * - SRAM clock pins, internal
     - 22.9
     - 22.9
     - 22.9
   * - instances in all
     - 138.2
     - 115.3
     - 115.7

The held staged words take most of the crossbar distribution: their 768 flops are now quiet (124 of 167
flops a lane buffer), though still clocked. The read registers along their SRAMs leave the SRAM read bus
at 0.3 mW. The clock lost 3 mW with the priced placement, which lines registers up for their clocks. E2's
164 registers of the selects add 0.5 mW, quiet in this mode. The repair buffers drive 23.8 mW of
switching in E2, against 36.8 mW in R25.

In D2 the scan_en tree kept its stitched shape through the repair after the clock tree and reached the
SCE pins through 8 levels, against 17 in releases 1.0 and 1.1 (widest net 34 pins). The floorplan and
scan check failed D2 on utilization: release 1.2's netlist fills 46.68% of release 1.0's core, and the
check held it to the 46% that sized that core. It now holds a revision's core to the given one.

Not run on these layouts: DRC, LVS, the mutants and coverage of the patched RTL, and the project's
proofs and simulations on the routed netlists; ``make signoff`` runs them on E2's layout (run R30).
