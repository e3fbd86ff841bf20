R6 Read path in four bit columns
================================

The crossbars of R4 split into four bit columns with their own select copies (commit 484beeb, before
it in a private build), judged at global route. Eight threads, ``make BUILD=build/xbar ... route``;
the flow stops at global routing on overflow, so these are trial routes with congestion allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Candidates
     - Overflow (tracks)
     - Tightest gcell
     - Wire (m)
   * - crossbars as in R4
     - 48 / 40
     - 207,029 / 227,700
     - 1,278% / 1,479%
     - 9.35
   * - bit columns, no fences
     - 48 / 40
     - 103,745 / 106,555
     - 171%
     - 9.0 / 8.8
   * - fences holding registers only
     - 48
     - 411,822
     - 2,759%
     - 16.8
   * - fences holding registers and traced logic, whole band width
     - 48
     - 168,766 to 172,684
     - 455 to 593%
     - 10.5
   * - the same with inner columns 1.35 times wider
     - 48
     - 169,046
     - 488%
     - 10.6
   * - the same fences, south band 531 um (die 9% larger)
     - 48
     - 90,336
     - 203%
     - 10.9
   * - no fences, placement density 0.45
     - 48
     - 143,254
     - 289%
     - 13.4
   * - no fences, south band 531 um
     - 48
     - 217,887
     - 1,258%
     - 14.4

Fences that hold only the registers shut the multiplexers out, because the placer keeps every other
cell out of a fence and only registers keep their names in the netlist. Without fences the placer
separates the four columns by itself at a density of 0.55; lower density or a taller band without
fences scatters them.

What still overflows: the two inner columns, crossed by the 368 select bits going to the outer
columns and by each outer column's 96 sample bits running along the 2,000 um pin span in slot order;
and the logic inside each column, two thirds of whose wire is the octet crossbar's. About 61% of the
overflow is on met1, where the decode trees' many-pin gates (14,300 ``o22ai_1`` and 6,900
``a221oi_1``) crowd the pins. A synthesis with those gates barred gave ``a221o`` and ``a22o`` trees
of the same pin count and 10% more area, not mux4 trees.

.. list-table:: Slow-corner setup slack on ``dclk`` at 40 candidates (ns)
   :header-rows: 1

   * - Stage
     - Before
     - Bit columns
   * - after placement
     - +0.115
     - +0.886
   * - after the clock tree
     - +1.313
     - +1.819

Cells went from 60,054 to 66,248 (+10.3%), registers from 5,320 to 6,420, cell area from 475,225 to
524,682 um2, and the die from 2,970 x 1,499 to 3,006 x 1,515 um. Each column gate now drives 508
registers, and mean regional insertion after the tree rose from 2.82-2.96 to 3.13-3.27 ns.

Function: the bench's nine runs and the frame-path harness (all 14 cases, 288 random modes at 40 and
at 48 candidates) pass. The equivalence checker proves the new RTL against its own placed netlist; the old netlist
against the new RTL stayed undecided after 1,200 s, since nothing ties the single select registers of
the old design to their four copies.

Kept: the bit columns, without fences. Next: pins grouped by column, the select copies held in their
columns, and more room where the map asks for it.
