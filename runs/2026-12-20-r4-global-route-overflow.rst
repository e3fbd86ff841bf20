R4 Global routing overflows in the crossbars
============================================

The tree of R3 taken to global routing with the layer adjustments 0.45, 0.35, 0.1 and 0.1 on met1 to
met4. The router stopped with GRT-0116; a trial with congestion allowed gave the figures below. No
detailed routing was started.

.. list-table:: Experiments judged at global route
   :header-rows: 1

   * - Change
     - Overflow (tracks)
   * - flow adjustments (0.45, 0.35, 0.1, 0.1)
     - 220,865
   * - adjustment 0.2 on every layer
     - 160,780
   * - adjustment 0 on every layer
     - 59,629
   * - placement density 0.35
     - 208,663
   * - placement density 0.40 with two sites of padding
     - 222,187
   * - south band 910 um tall
     - 254,018

The overflow sat in the south band over the octet and unpack crossbars (x 1,350 to 2,550 um, y 0 to
380 um), at about four times the capacity of met1 to met4, with the peak (1,472%) at the mouth of the
south channel between SRAM columns 2 and 3. The crossbars' cells were packed to about 55% there.
Spreading them (lower density, taller band) thinned the peak but did not lower the total, because in
an unstructured placement of an all-to-all choice every net spans the whole region.

Diagnosis: the crossbars need structure, not room. Bit *b* of every frame-word octet only takes bit
*b* of a source octet, and bit *k* of every output nibble only takes bit *k* of a window nibble, so
the path from the staging words to the sample registers splits into four independent bit columns,
each fed by a quarter of the staging bits and with its own copy of the select registers. Next step:
restructure the crossbars into these columns, fence them across the south band, and judge again at
global route.
