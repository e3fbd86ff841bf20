R2 First floorplan and placement
================================

The flow through detailed placement on the full RTL as it stood before commit 5fdb989 (link units
not yet committed, ``UNPACK_SOURCES`` 48), with scan flops swapped after the floorplan and stitched
by location after global placement. Command: ``make synth floorplan place check``, eight threads.

.. list-table:: Floorplan
   :header-rows: 1

   * - Item
     - Value
   * - Netlist
     - 63,154 cells, 5,301 registers, 0.495 mm2 of standard cells
   * - Die
     - 2,984.94 x 1,504.16 um
   * - Core
     - 2,964.70 x 1,482.40 um (2.00:1)
   * - Utilization, netlist over core (own script)
     - 46.0%
   * - Utilization after placement (cells, taps, macros)
     - 49.7%
   * - North band, mid channel, south band
     - 112.5, 202.8, 372.1 um
   * - End margins
     - 402.5 um each
   * - SRAMs
     - two rows of four, mirrored (writes from the north), columns 80 um apart, 10 um halos
   * - Scan
     - 8 chains: five of 739 on ``dclk``, one of 354 ``dclk`` and 385 ``gclk`` behind a lockup latch,
       485 on ``fclk``, 383 on ``pclk``

.. list-table:: Worst setup slack after detailed placement, slow corner, ideal clocks, 5% OCV, 3% uncertainty
   :header-rows: 1

   * - Group
     - Slack (ns)
   * - ``dclk``
     - +0.027
   * - ``gclk``
     - +2.453
   * - ``fclk``
     - +3.958
   * - ``pclk``
     - +6.265
   * - recovery
     - +4.021
   * - crossing bounds
     - +0.743

The worst ``dclk`` path ran from the read-schedule select in ``u_lmfc`` through an eight-bit ripple
adder to a lane's first-read flag. Placed timing is within about 5% of the period on every clock (no worse than -0.63 ns on ``dclk``)
on every clock. Two placements of the same netlist gave byte-identical DEFs.

The floorplan and scan check (15 items) passed. It was seen to fail on a copy of the DEF with one
SRAM turned from FS to N (``FAIL sram_placement ... R0``) and on a missing DEF.

Not done in this run: clock tree, hold, routing, IR drop.
