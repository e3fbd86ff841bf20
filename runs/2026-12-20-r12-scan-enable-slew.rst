R12 Slew on the scan enable tree
================================

The whole runs R11a and R11b failed only ``electrical``, on the tree that carries ``scan_en`` to 6,421
scan enables and on two scan outputs without a buffer. The flow's repair leaves ``scan_en`` alone,
because both modes' SDC in the flow hold it by case analysis, so the tree is built by hand in the
scan stitch. Each layout below was rebuilt with ``make ci-flow final`` and checked with
``signoff run --only slack,electrical`` (``slack`` passed 45 of 45 every time).

.. list-table:: Slew limit 1.5 ns at ss
   :header-rows: 1

   * - Run
     - Tree
     - Pins over
     - Worst
   * - R11a
     - leaves of 40 (buf_4), branches of 8 (buf_16), trunks of 8 (buf_16), port drives the trunks
     - 6
     - 1.837 ns at a repair buffer on the root net
   * - R11b
     - as R11a, a root buf_16 beside the pin; scan output gates at the chain ends on the root net
     - 20, and ``scan_out[0:1]`` without a buffer
     - 2.616 ns at ``scan_out_gate_3/B``
   * - R12a
     - root at the trunks' centre; gates and a port buffer beside each scan pin, on the root net
     - 13
     - 1.894 ns at ``scan_out_gate_7/B``
   * - R12b (990f8c5)
     - as R12a, the gates fed by the nearest leaf buffer
     - 10
     - 1.854 ns at ``scan_en_buffer_2_0/A``

The port-buffer miss is gone from R12a on. The remaining misses are the trunk buffers' inputs, at the
ends of the root buffer's wires across the die. Next: lay out the upper levels as a small H-tree from
the die centre, or let the flow repair the net by giving it an SDC without the case analysis on
``scan_en``. The miss stands in ``signoff/pending`` with its figure.

Worst slack of R12b from the sign-off: setup +0.862 ns, hold +0.056 ns.
