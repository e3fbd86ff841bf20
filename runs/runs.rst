Runs
====

One row per run that decided something. Slack is the worst setup slack on ``dclk`` at the slow corner
with 5% OCV and 3% uncertainty; hold is the worst at the fast corner. Area is standard-cell area
without the SRAMs. Records: ``2026-12-20-rN-*.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Decided
   * - R1
     - 32d9b45
     - synthesis, four settings
     - +0.45 (estimate at 11.11 ns)
     - 0
     - not run
     - not run
     - not run
     - 0.476 at 40
     - ``UNPACK_SOURCES`` = 40; planned size corrected to about 60,000 cells
   * - R2
     - working tree before 5fdb989, 48 candidates
     - detailed placement
     - +0.027
     - 0
     - not run
     - not run
     - not run
     - 0.495
     - floorplan and scan accepted; placed timing within the bound
   * - R3
     - working tree at about 06:29, 48 candidates
     - clock tree
     - +1.674
     - 0
     - +0.100
     - not run
     - not run
     - about 0.5
     - trunk works; ``dclk`` insertion 3.558 ns misses 3.5 by 58 ps
   * - R4
     - as R3
     - global route (failed)
     - -0.160 (on an overflowing route)
     - -0.160
     - +0.132
     - 220,865 tracks
     - not run
     - about 0.5
     - crossbars need bit columns, not room
   * - R5
     - 89a470c, 40 candidates
     - detailed placement (CI stage and ``make place``)
     - +0.878
     - 0
     - not run
     - not run
     - not run
     - 0.476
     - placed timing on every clock: ``gclk`` +2.588, ``fclk`` +4.149, ``pclk`` +5.910; equivalence,
       early sign-off and floorplan check pass
