R10 First routed layout
=======================

The floorplan for routing (commit 4351371: taller south band, bit-column regions, sample pins grouped
by column, control region, placement density 0.32), then ``make final`` at commit d72c4e0 in a clean
worktree: clock tree, global and detailed routing, fill, final report and GDS, eight threads. The
flow reached GDS from the CI stage in about four minutes.

.. list-table:: Floorplan experiments judged at global route (same netlist, seed 1 unless given)
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Hot spot
   * - base
     - bit columns, floorplan of R9
     - 100,895
     - crossbars in the south band
   * - e1
     - pins by column, column and select regions over the band
     - 107,803
     - middle of the inner columns
   * - e2
     - e1 and the outer columns in the margins
     - 98,008
     - inner columns, cells packed in region middles
   * - e3
     - e2 and a 537 um south band
     - 57,760
     - inner columns
   * - e5
     - margins, 537 um band, density 0.32
     - 17,895
     - outer columns' pins under the inner columns
   * - e6
     - e5 with the outer columns' pins at the span ends
     - 13,317
     - mid channel east (control logic)
   * - e8, kept
     - e6 and a control region in the east margin
     - 2,970
     - scattered: column corners at the margins, top of the select box
   * - e8, seeds 2 to 4
     - the same, other placer seeds
     - 19,530, 17,681, 2,648
     - inner column 2
   * - e10
     - e8 with a 468 um band
     - 40,232
     - inner columns
   * - e12
     - e8 without the margin columns
     - 32,005
     - inner columns

Once the crossbars were spread, met1 fell from 62% of the overflow to about 36%; what remains is
wiring inside each column. In the bad seeds the inner columns' window and unpack logic lands at the
top of the column, so the data flow crosses itself. The congestion maps of R6 and of the kept run are
``runs/congestion_global_route_r6.png`` and ``runs/congestion_global_route.png``.

.. list-table:: Kept floorplan
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,008.86 x 1,672.80 um
   * - Core
     - 2,988.62 x 1,651.04 um, 1.81:1
   * - Utilization
     - 41.6% by the netlist, 44.8% placed (target 46%)
   * - Bands
     - north 115.5, mid channel 202.8, south 537.7 um

Routing: global routing left 2,970 tracks of overflow on 2,833 edges with no edge short of tracks,
and detailed routing finished in 22 s with an empty violation report and no antenna violation.

Final report of the flow (its own extraction), worst slack in ns::

  group          corner check     wns_ns     tns_ns  failing
  dclk           slow  setup      1.152      0.000        0
  gclk           slow  setup      1.976      0.000        0
  fclk           slow  setup      3.837      0.000        0
  pclk           slow  setup      6.164      0.000        0
  dclk           fast  hold       0.062      0.000        0
  gclk           fast  hold       0.080      0.000        0
  fclk           fast  hold       0.069      0.000        0
  pclk           fast  hold       0.197      0.000        0

Clock tree on this floorplan (clock report on the tree's DEF, slow corner): ``dclk`` and ``gclk``
insertion 4.035 ns against 3.5, skew 0.391 ns against 0.6. The column regions spread each lane
gate's loads over the taller band and the margins; before this floorplan the same report read 3.678
and 0.449 ns. The layout picture is ``runs/layout_routed.png``.
