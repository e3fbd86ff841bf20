R3 Planned clock trunk and tree
===============================

The placed design of a netlist synthesized from the working tree at about 06:29 (``UNPACK_SOURCES``
48), taken through the planned trunk (``flow/clock_trunk.tcl``), the tree builder on the nets below
the regional gates only, and region balancing by measured delay (``flow/clock_balance.tcl``).
Command: ``make cts clock-report``. Wires are estimated from placement.

.. list-table:: Clock report, slow and fast corner
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Limit
   * - ``dclk`` and ``gclk``
     - ss
     - 3.558
     - 0.399
     - 3.5, 0.6: insertion fails by 58 ps
   * - ``dclk`` and ``gclk``
     - ff
     - 1.399
     - 0.202
     -
   * - ``fclk``
     - ss
     - 2.472
     - 0.055
     - 3.0, 0.5: passes
   * - ``fclk``
     - ff
     - 0.986
     - 0.051
     -

Excerpt of the region table at the slow corner (mean and max insertion, ns)::

  dclk   gen_lane[4].u_gate_lane_read    dclk    48    3.445    3.491    3.558
  dclk   gen_lane[5].u_gate_lane_write   dclk    84    3.160    3.192    3.197
  dclk   gen_south[2].u_gate_south       dclk   365    3.313    3.344    3.365
  dclk   gen_south[0].u_gap_gate         gclk    81    3.431    3.454    3.476
  fclk   fclk_east                       fclk   161    2.463    2.467    2.472
  pclk   pclk                            pclk   387    0.892    0.897    0.903

The gated share was 85.9% (3,836 of 4,464 ``dclk`` and ``gclk`` registers). After the tree, with the
SDC read again, slow-corner setup slack was +1.674 ns on ``dclk``, +2.857 on ``gclk``, +4.087 on
``fclk`` and +6.568 on ``pclk``; fast-corner hold was +0.100 or better everywhere.

Cause of the insertion miss: regions spread far from their gate. Lane 4's read region spans 2 mm,
and two south regions hold 327 and 365 registers over about 1.9 x 0.9 mm, which needs trees up to six
levels deep where the plan allows two. Balancing then pads every region up to the slowest. The fix
belongs in placement: keep each gate's registers near its tap. On an earlier netlist the same flow
gave 3.466 and 0.304 ns.

The clock report script was seen to fail on a tree built without balancing (insertion 4.98 ns, skew
2.67 ns) and on a missing DEF.
