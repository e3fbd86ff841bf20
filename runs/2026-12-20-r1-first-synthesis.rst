R1 First synthesis and the choice of UNPACK_SOURCES
===================================================

Synthesis of the full RTL (commit 32d9b45, before the default was changed) at the slow corner, once
flat and once with every module kept for the count by module, at four settings of
``UNPACK_SOURCES``. Command: ``make synth BUILD=build/size_uN UNPACK_SOURCES=N``.

.. list-table:: Flat netlist
   :header-rows: 1

   * - ``UNPACK_SOURCES``
     - Cells
     - Registers
     - Cell area (um2)
     - Modes covered
   * - 40
     - 60,291
     - 5,321
     - 475,834
     - 8,857 of 9,180
   * - 48
     - 62,429
     - 5,321
     - 491,727
     - 9,131
   * - 56
     - 63,578
     - 5,321
     - 503,975
     - 9,157
   * - 64
     - 66,344
     - 5,345
     - 519,283
     - 9,179

Cell area excludes the eight SRAMs (1,525,790 um2 together).

.. list-table:: Cells by module at 40 candidates (modules kept)
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Area (um2)
   * - ``jtl_octet_xbar``
     - 1
     - 26,747
     - 182,058
   * - ``jtl_unpack_xbar``
     - 1
     - 17,700
     - 119,368
   * - ``jtl_select_gen``
     - 1
     - 7,575
     - 58,180
   * - ``jtl_lane_buffer``
     - 8
     - 3,177
     - 41,477
   * - ``jtl_lmfc``
     - 1
     - 2,346
     - 24,101
   * - ``jtl_lane_in``
     - 8
     - 1,356
     - 15,723
   * - ``jtl_apb_regs``, ``jtl_cfg_cdc``
     - 2
     - 1,181
     - 19,043
   * - ``jtl_pt_stage``
     - 3
     - 483
     - 9,684
   * - ``jtl_sample_out``
     - 1
     - 385
     - 9,634
   * - others (gates, synchronizers, gap generator, SRAM wrappers, top)
     - 
     - 226
     - 3,357 and the SRAMs' 1,525,790
   * - total
     -
     - 61,176
     - 2,008,416

The count is dominated by the two crossbars. Synthesis builds their 128-way and 40-way choices from
AOI222 and NAND decode trees, about twice the cells of mux4 trees for about 40% less area (a mux4 is
26.3 um2, an AOI222 10.0 um2). The plan's 34,000 cells assumed mux4 trees; its area estimate (0.62 mm2
of cells) was above what synthesis gives (0.48 mm2).

Decision: ``UNPACK_SOURCES`` = 40, the setting nearest to 34,000 cells. It still covers every
exact-packing mode, and 96.48% of all legal modes. Even at 40 the count is 60,291, so the planned size
in the specification is corrected to about 60,000 cells rather than padding or cutting function. The
locked ceiling of 68,000 cells (1.5 times that for the synthesized netlist) still holds.
