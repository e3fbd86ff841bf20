R7 Logic checks on the placed netlist
=====================================

Commit ad3e933 (the bit columns of 484beeb), the CI stage
(``make ci-flow``: synthesis, floorplan, global placement, scan swap and stitch), and then
``signoff run --only size,gatesim,equiv,rtl,structure,crossings`` with ``files.def`` pointed at the
CI stage's DEF in a private copy of the configuration, four threads. No routed layout exists, so this
is the netlist after global placement, not the final one.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - size
     - pass, ``synth_cells`` 67,401
     -
   * - structure
     - pass; the lockup latch and six unread APB inputs are listed
     -
   * - crossings
     - 8 of 8 pass
     - 68 s
   * - equiv
     - 6 of 6 pass, scan inputs at 0
     - 70 s
   * - rtl
     - 6 of 6 pass
     - 305 s
   * - gatesim
     - 18 of 18 pass: all nine bench runs on the synthesized and the placed netlist, from three random
       starts and from all ones
     - 319 s

Not run here: everything that needs a routed layout (timing with parasitics, routing, antennas,
power, IR drop, DRC, LVS).
