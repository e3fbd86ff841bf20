R23: the lane-loss ECO on release 1.0's layout
================================================

Release 1.1 adds ERROR.LANE_LOST as an ECO on release 1.0's final database (commit afc6f79, run R21).
These runs built the ECO step by step in a working tree, each ECO layout from a fresh copy of that
database, and judged it with ``signoff run signoff/kilgore_jtl_eco.toml --only ...`` and the project's
own scripts. The placement is frozen: no cell of release 1.0 moves, and the layout carries no spare
cells, so this is a base-layer ECO.

Finding the changed registers
-----------------------------

The patched RTL synthesizes to 67,157 cells against release 1.0's 67,409, because synthesis rebuilt
unchanged logic in other gates. A structural comparison of the two synthesized netlists called 4,540
registers changed, most of them in the crossbars. Comparing by function (every net simulated on 4,096
random patterns of registers, ports and macro outputs) called only ``apb_irq`` changed: the new read
data of bits 23 to 16 shows only when the address decodes ERROR or IRQ_ENABLE, which random addresses
rarely do. With the register addresses enumerated, and any net that depends on a new register kept
apart from the old ones whatever its signature, the plan found the 40 new registers and 9 changed ones
(``apb_irq``, ``apb_prdata`` bits 23 to 16) and 126 cells to copy.

The first layouts took the old nets by their synthesis names. Sign-off's equivalence check then failed
13 registers (``apb_prdata`` bits and the new ``u_cfg_cdc.events`` bits): release 1.0's layout repair had
rewired nets that kept their synthesis names, so ``_007314_`` no longer carried the snapshot's take
signal. The plan now compares the patched RTL's netlist with release 1.0's final netlist. With the test
inputs held at 0 in that comparison, the new flops' resets joined a synchronizer's own output, which
carries scan data in test mode, and the scan shift failed on chains 5 and 7 (241 and 230 of 512 bits
back). The test inputs now take random values too, and the resets join the nets behind the bypass muxes.

Layout runs
-----------

- The released registers' names hold escaped brackets in the database (``u_apb_regs.error\[10\]``), which
  the first sibling search missed.
- Repair moved a released tie cell (``gen_lane[7].u_lane_buffer.u_sram.u_macro_76``) although every
  released cell was held. The stage puts such a cell back before legalizing.
- The placement check failed on padding between that tie cell and a buffer that abuts it in release 1.0
  already. The check runs without the tie-cell padding.
- ``electrical`` failed ``port_buffers`` on ``apb_pwdata[23:16]``, whose new loads hung on the port nets.
  New loads of an input port now go behind its port buffer.
- ``clocks`` failed the clock slew at typical, 152.87 ps at ``u_apb_regs.irq_enable[18]/CLK`` against
  150 ps, when all 24 new ``pclk`` flops hung on their siblings' leaf. Each new flop now takes, of the six
  leaves of its sibling's clock root nearest to the sibling, the one with the fewest sinks.
- The floorplan and scan check was written for the placed layout, and on a routed one it stopped at
  repair's inverter pairs, ``bufbuf`` cells and swapped scan output gates. It now traces through them, and
  passes on release 1.0's placed and final layouts and on the ECO's.
- A hand-off of the ECO with ``RESULTS`` set to its folder rebuilt the ECO from its own output and
  deleted it, since the ECO rules named release 1.0's results through ``RESULTS``. They now name the
  layout's own folder.

The stage as it stands (last working-tree layout, before the final run):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Plan
     - 40 registers added, 9 rewired, 125 cone cells copied
   * - Edit
     - 49 dead gates swept; 295 nets routed again
   * - Repair, before
     - setup 8 failing (worst -5.60 ns, the lane-loss wires across the die), slew 158, capacitance 29
   * - Repair, after one round
     - no violation; worst setup +1.20 ns, hold +0.08 ns on the stage's own extraction

The figures of the final ECO layout are those of run R24.
