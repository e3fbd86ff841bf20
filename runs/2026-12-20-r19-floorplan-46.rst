R19 Floorplan at 46%
====================

The limits now bound the die at 4,561,000 um2, the 46% starting utilization of the frozen netlist
(528,344 um2 of cells and 1,525,700 um2 of SRAMs) over a 2:1 core. R15's floorplan had 41.6%. The
floorplan script now sizes the core from the target alone, to the nearest row and site: core
2,988.62 x 1,493.28 um (2.00:1), die 3,008.86 x 1,515.04 um (4,558,544 um2), 46.03% by the
synthesized netlist. The SRAM field keeps its size, so the 157.8 um of height came out of the bands.
Each trial below ran from the floorplan to global routing with the flow's settings of its commit, on
the placer's pinned start and on other draws of its seed (``LAYOUT_SEED``), eight threads or four
side by side.

Trials
------

- **A1** (commit cb12aef). North band 47.5 um (was 115.5), mid channel 154.5 um (was 202.8), south
  band 496.3 um (was 537.7). The south taps moved into the read path's regions: one at the centre of
  each column box in the band, two in the wide inner columns, one in the select box and one in each
  margin box, nine in all (five evenly over the sample span before). Gate groups are capped at 250
  registers, split west to east into equal parts with a copy each. Cause addressed: the review's
  tap coverage (LR2) and the height taken by the lightly used north band and mid channel.
- **A2** (commit 634da20). A1 with the met4 straps of the core grid at 108.56 um instead of 27.14 um.
  Cause addressed: each met4 strap joins every met1 rail by a via stack, which blocks met2 and met3
  tracks across the crossbars. The rails between straps drop well under a millivolt at the band's
  power density, and met4 was the least used layer (34 to 37%).
- **A2b** (commit 6a95076). A2 with the global router holding back 0.30 of met1 and met2 instead of
  0.45 and 0.35. Cause addressed: in A2 detailed routing cleared every draw's remaining overflow in
  about a minute with no violation, so the global router's margins were stricter than pin access
  needs, and its overflow no longer told whether a floorplan routes.
- **A3** (on a trial branch from 634da20, not kept on main). The south SRAM row turned to R0 and moved onto a 61.6 um south band, so
  that both rows read into one 589 um band between them, with the outer columns in the ends beside
  the south row and each column's sample pins under it. Cause addressed: the crossbars' area, and
  data crossing between columns.

.. list-table:: Global routing (overflow in tracks, edges short of tracks) and detailed routing
   :header-rows: 1

   * - Trial, draw
     - First routes
     - After the router's extra iterations
     - Detailed routing
   * - A1, seed 1 set through the environment
     - 146,265
     - 17,230 on 13,452 edges, 456 short
     - not run
   * - A1, draw 3
     - 160,698
     - 28,734 on 21,656 edges, 823 short
     - not run
   * - A2, pinned
     - 111,739
     - 5,344 on 4,553 edges, 57 short
     - 0 violations, 0 antenna violations, 51 s
   * - A2, draw 2
     - 123,939
     - 12,217 on 9,738 edges, 399 short
     - 0 violations, 0 antenna violations, 61 s
   * - A2, draw 3
     - 122,431
     - 13,161 on 10,561 edges, 570 short
     - 0 violations, 0 antenna violations, 67 s
   * - A2b, pinned
     - 74,969
     - 837 on 786 edges, none short
     - 0 violations, 0 antenna violations, 59 s
   * - A2b, draw 2
     - 84,068
     - 1,876 on 1,804 edges, none short
     - 0 violations, 0 antenna violations, 85 s
   * - A2b, draw 3
     - 80,791
     - 1,749 on 1,700 edges, none short
     - 0 violations, 0 antenna violations, 73 s
   * - A3, pinned
     - 176,445
     - 28,711 on 14,778 edges, 605 short
     - not run
   * - R15's floorplan (for comparison)
     - 118,404
     - 2,806 on 2,627 edges, 58 short
     - 0 violations

In A1 and A2 the overflow gathered in three places on every draw: the mid channel east of lane 3,
where lane 7's write wires, lane 3's read data and the read addresses of the south row meet; column 2
under the read port of lane 7, mostly the octet crossbar's own short nets (4,527 of the 5,457 nets
there are under 200 um); and the east margin box of column 3. A2's thinner grid cut the overflow
of draw 3 from 28,734 to 13,161 tracks. A3 gave the crossbars 19% more band, but 21% more wire in all (11.65 m
against 9.64 m for A2's pinned draw): lane 4 to 7 write data, the south row's read addresses and
the sample wires all had to cross the read band or pass the south row, and the north band filled.

A2b is kept: global routing ends with no gcell edge short of tracks on all three draws, and detailed
routing ends clean on each. Its outline meets the limit (4,558,544 um2 against at most 4,561,000).
The floorplan check now judges the synthesized netlist's cells and SRAMs over the core against 46%,
within one row and one site (0.08 points here); on R15's floorplan it fails, as it should::

  FAIL utilization            41.63% of the core in the synthesized netlist's 67409 cells and SRAMs (target 46%, 0.08 points of snapping allowed)

Not checked here: timing, clock figures and IR drop of the trials (A2b's layout goes on in R20), and
A1 on the placer's pinned start (its first draw ran with the seed set through the environment, which
may or may not equal the pinned start).
