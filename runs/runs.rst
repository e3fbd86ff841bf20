Runs
====

One row per run that decided something. Slack is the worst setup slack on ``dclk`` at the slow corner
with 5% OCV and 3% uncertainty; hold is the worst at the fast corner. Area is standard-cell area
without the SRAMs. Records: ``2026-12-20-rN-*.rst``, ``2026-12-21-rN-*.rst`` and ``2026-12-22-rN-*.rst``.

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
   * - R6
     - 484beeb (bit columns), in a private build
     - global route (trial with congestion allowed)
     - +0.886 at placement, +1.819 after the tree
     - 0
     - not run
     - 106,555 tracks at 40 candidates (227,700 before)
     - not run
     - 0.525
     - keep the bit columns, without fences
   * - R7
     - ad3e933
     - CI stage (global placement, scan stitched)
     - not timed
     - 
     - 
     - 
     - 
     - 0.525
     - size, structure, crossings, equivalence, RTL match and gate-level simulation pass on that netlist
   * - R8
     - bc5abe2
     - RTL checks
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants 29 of 30 and 17 of 20, coverage 100% of lines and 99.68% of branches
   * - R9
     - ad3e933
     - detailed placement
     - +0.898
     - 0
     - not run
     - not run
     - not run
     - 0.525
     - placed timing with the bit columns: ``gclk`` +2.750, ``fclk`` +3.809, ``pclk`` +5.867; core
       2,988.6 x 1,496.0 um, 49.0% placed
   * - R10
     - 4351371 floorplan, d72c4e0 flow
     - GDS
     - +1.152 (flow's own extraction)
     - 0
     - +0.062
     - 2,970 tracks at global route, none left after detailed routing
     - 0
     - 0.525
     - the floorplan for routing works; core 41.6% by the netlist; insertion 4.035 ns
   * - R11a
     - f950906
     - GDS and a whole sign-off run
     - pass (slack 45 of 46: recovery in shift missed before the reset bounds followed the mode)
     - 0
     - pass
     - none left
     - 0 (router); sign-off DRC not finished
     - 0.525
     - everything passes but slew on the scan_en tree; IR drop 0.57%; LVS passes
   * - R11b
     - fc118cf
     - GDS and a whole sign-off run with ``--record``
     - pass (45 of 45); flow report +1.139
     - 0
     - +0.101 (flow report, ff)
     - none left
     - 0 (router)
     - 0.525
     - every check passes but electrical (scan_en root slew, two unbuffered scan outputs); insertion
       3.877 ns
   * - R12
     - 990f8c5
     - GDS; sign-off slack and electrical only
     - +0.862
     - 0
     - +0.056
     - none left
     - 0 (router)
     - 0.525
     - scan_en tree: 10 trunk inputs still over the slew limit (1.854 ns); port buffers in place
   * - R13a
     - 9c4aceb (rebuild)
     - GDS; clock report, sign-off slack and electrical
     - +0.862
     - 0
     - +0.056
     - none left
     - 0 (router)
     - 0.525
     - insertion 3.689 ns: the trees below the lane and south-band gates span the die (up to 2.66 ns)
   * - R13b
     - fdcc729
     - as R13a
     - +1.095
     - 0
     - +0.065
     - none left
     - 0 (router)
     - not read
     - ``scan_en`` free in the flow's constraints: its tree meets the slew limit; antenna repeaters now miss
   * - R13c, R13d
     - fdcc729 and gate copies (working tree)
     - as R13a
     - +1.170 (R13d)
     - 0
     - +0.062 (R13d)
     - none left
     - 0 (router)
     - not read
     - gate copies at taps with six or more registers: insertion 3.377 ns, skew 0.577 ns; the equivalence checker gives no
       answer on the copies, so they move after the CI stage
   * - R14a
     - eb9243a
     - as R13a
     - +1.100
     - 0
     - +0.063
     - none left
     - 0 (router)
     - not read
     - copies before the trunk and repair 20% under the slew limit: one antenna repeater at 1.501 ns
   * - R14b
     - 007094a
     - as R13a
     - +1.076
     - 0
     - +0.063
     - none left
     - 0 (router)
     - not read
     - slew repaired after the antenna repeaters: electrical and clock report pass
   * - R15
     - 24c5a5d
     - GDS and a whole sign-off run with ``--record``, in a fresh clone, and the own scripts
     - pass (45 of 45); +1.076
     - 0
     - +0.063
     - none left
     - 0 (router and sign-off)
     - 0.671 (the sign-off's cell area)
     - ``SIGNOFF PASS``; own scripts pass; insertion 3.363 ns, skew 0.547 ns
   * - R16
     - 24c5a5d
     - bench and mutants; survivors applied by hand and bounded proofs on a scratch copy
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - the five survivors cannot show at the ports under legal use; bench unchanged, gap listed
   * - R17
     - 24c5a5d (R15's layout)
     - clock report with OCV on the sign-off's extractions; no layout built
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``dclk`` and ``gclk`` miss both targets with OCV: insertion 3.676 ns, skew 0.884 ns less CRPR
       (3.501 and 0.609 midway); ``fclk``, gate enables and gated share pass
   * - R18
     - 24c5a5d (R15's layout)
     - final netlist proved against the CI stage, ``scan_en`` and ``test_mode`` free
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - the 95 gate copies and their test enables are proved equal to their originals; ``make
       equiv-final`` joins ``make signoff``
   * - R19
     - 484beeb (frozen RTL); flow commits cb12aef, 634da20, 6a95076, and trial A3 not kept
     - global route on three placer draws, detailed route on A2 and A2b
     - not read
     - not read
     - not read
     - A2b: 837, 1,876 and 1,749 tracks, no edge short (A1 up to 28,734, A3 28,711)
     - 0 (router), every A2 and A2b draw
     - 0.528 (netlist)
     - 46% outline kept: trial A2b (met4 straps at 108.56 um, router margins 0.30); die 4,558,544 um2
   * - R20
     - 484beeb; flow commits f5e2350 to e20f152
     - GDS, clock report (runs a to h)
     - +1.223 (ECO stage, run h)
     - 0
     - +0.054 (ECO stage, run h)
     - 733 tracks, no edge short (run h)
     - 0 (router)
     - 0.670 (run b, sign-off's cell area)
     - the ECO stage balances the clock regions on openroad's extraction, and three registers keep a
       gate copy: 3.272 and 0.508 ns with OCV (3.770 and 0.858 at worst before)
   * - R21
     - 484beeb; release commit afc6f79
     - whole ``make signoff`` from a fresh clone, with ``--record``
     - +1.224
     - 0
     - +0.077
     - 733 tracks, no edge short
     - 0 (router and KLayout deck)
     - 0.668
     - release 1.0: ``SIGNOFF PASS`` (30 passed) and every own script passes; clock report 3.272 and
       0.508 ns with OCV; die 4,558,544 um2
   * - R22
     - 484beeb; release commit afc6f79
     - ``signoff run --release`` on R21's build
     - +1.224
     - 0
     - +0.077
     - as R21
     - 0 (KLayout deck)
     - 0.668
     - release bars pass: ``SIGNOFF PASS`` (31 passed, ``record`` within R21's figures)
   * - R23
     - patch in ``eco/`` on 484beeb
     - release 1.1's ECO on release 1.0's final layout, built step by step, each checked with
       ``signoff --only`` and the own scripts
     - +1.206 (stage's extraction)
     - 0
     - +0.078 (stage's extraction)
     - incremental, none reported
     - 0 (router)
     - 0.668 and the ECO's 240 cells
     - cones found by simulation signatures against release 1.0's final netlist; what failed on the
       way: equivalence of 13 and then 5 registers, scan shift on chains 5 and 7, clock slew 152.9 and
       168.3 ps, port buffers, a deleted ECO folder
   * - R24
     - 484beeb and the patch; release 1.1 commit 998f2e0
     - whole ``make signoff`` from a fresh clone with ``--record``: release 1.0 and the ECO of release
       1.1, side by side; the ECO's sign-off run killed for memory, its rerun cut off with the machine
     - 1.0: +1.224
     - 0
     - 1.0: +0.077
     - as R21; ECO incremental
     - 0 (KLayout deck), release 1.0
     - 0.668; ECO 240 cells added, 52 removed
     - release 1.0 ``SIGNOFF PASS`` again (30 passed) and every own script; release 1.1: 16 checks
       passed before the kill, no verdict; every own script of the ECO passes
   * - R25
     - 484beeb and the patch; release 1.1 commit 2ab43d8
     - whole ``make signoff`` from a fresh clone with ``--record``, empty build folder: release 1.0,
       then the ECO of release 1.1 (96 minutes)
     - 1.0: +1.224; 1.1: +1.205
     - 0
     - 1.0: +0.077; 1.1: +0.077
     - as R21; ECO incremental, 1,483 nets routed again
     - 0 (KLayout deck), both
     - 0.668; ECO 237 cells added (and 3 diodes), 52 removed, 0 moved, 0 resized
     - release 1.0 ``SIGNOFF PASS`` (30 passed); release 1.1 ``SIGNOFF PASS`` (31 passed, frozen and
       goals included); every own script of both passes (ECO clock report 3.278 and 0.512 ns)
   * - R26
     - release 1.1 commit 2ab43d8
     - ``signoff run signoff/kilgore_jtl_eco.toml --release`` on R25's build
     - as R25
     - 0
     - as R25
     - as R25
     - 0 (KLayout deck)
     - as R25
     - release bars pass: ``SIGNOFF PASS kilgore_jtl_eco`` (32 passed, ``record`` within R25's
       figures, ``frozen`` and goals held)
   * - R27
     - release 1.1 (2ab43d8), R25's sign-off
     - power breakdown by unit, net class and register (``scripts/power_breakdown.py``)
     - as R25
     - 0
     - as R25
     - as R25
     - as R25
     - 0.668
     - where release 1.1's 178.2 mW go: staged words no select takes (19 mW), the read bus on the
       SRAM side of its registers (7.2 mW), the clock (25.4 mW); levers with estimates
   * - R28
     - release 1.1's netlist and release 1.2's patch, seven layouts
     - GDS, ``--only power`` and ``--only slack,electrical`` on each
     - last layout (E2): +0.873 in the flow
     - 0
     - E2: +0.093 in the flow
     - E2: 1,007 tracks at global routing, none after detailed routing
     - 0 (router); the KLayout deck not run
     - 0.695 (E2)
     - 176.2 mW for a new layout of release 1.1, 169.4 with the power pricing, 155.7 with the patch and
       the read registers at their SRAMs; test_mode freed in the flow, select decoder registered
   * - R29
     - release 1.2 commit f3cf2d1
     - whole ``make signoff`` from a fresh clone with ``--record``; stopped by a restart of the machine
       during release 1.2's views, build folder lost
     - 1.0: +1.224; 1.1: +1.205
     - 0
     - 1.0: +0.077; 1.1: +0.077
     - as R25
     - 0 (KLayout deck), releases 1.0 and 1.1
     - as R25
     - releases 1.0 and 1.1 ``SIGNOFF PASS`` again with R25's figures and every own script; release 1.2
       laid out (its DEF equal to R28's E2), not signed off
   * - R30
     - release 1.2 commit f3cf2d1
     - whole ``make signoff`` from a fresh clone with ``--record``, empty build folder: releases 1.0,
       1.1 and 1.2 to GDS, each signed off with its own scripts (4 h 30 min)
     - 1.0: +1.224; 1.1: +1.205; 1.2: +0.873
     - 0
     - 1.0: +0.077; 1.1: +0.077; 1.2: +0.103
     - 1.2: 912 gcell edges at global routing, none after detailed routing
     - 0 (KLayout deck) for 1.0 and 1.1; 14 markers of ct.1_b for 1.2
     - 1.2: 0.695
     - releases 1.0 and 1.1 ``SIGNOFF PASS`` (30 and 31 passed); release 1.2 ``SIGNOFF FAIL`` on DRC
       alone (30 passed; 155.74 mW, frozen kept), every own script of all three passes; the router's
       contact beside an unlisted one at ``sdfstp_1``'s ``SET_B`` pin
   * - R31
     - release 1.2's flow (00fcc01) with a run-time cell LEF listing 18 unlisted contacts
     - layout to GDS; ``--only slack,electrical,power`` and ``--only drc``
     - +0.964
     - 0
     - +0.054
     - not read
     - 0 (KLayout deck; only the pending row left)
     - not read
     - the router's contacts no longer overlap the cells' unlisted ones; 155.72 mW; the fix for release
       1.2's DRC, not yet in its flow
   * - R32
     - release 1.2 commit 6fb1cc2
     - whole ``make signoff`` from a fresh clone with ``--record``, empty build folder: releases 1.0,
       1.1 and 1.2 to GDS, each signed off with its own scripts (3 h 46 min)
     - 1.0: +1.224; 1.1: +1.205; 1.2: +0.964
     - 0
     - 1.0: +0.077; 1.1: +0.077; 1.2: +0.054
     - 1.2: 1,226 gcell edges at global routing, none after detailed routing
     - 0 (KLayout deck), all three releases
     - 1.2: 0.697
     - ``SIGNOFF PASS`` for releases 1.0, 1.1 and 1.2 (30, 31 and 31 passed; 1.2 at 155.72 mW, frozen
       kept), every own script of all three passes; release 1.2's layout is R31's
   * - R33
     - release 1.2 commit 6fb1cc2
     - ``signoff run signoff/kilgore_jtl_lp.toml --release`` on R32's build
     - as R32
     - 0
     - as R32
     - as R32
     - 0 (KLayout deck)
     - as R32
     - release bars pass: ``SIGNOFF PASS kilgore_jtl_lp`` (32 passed, ``record`` within R32's figures,
       ``frozen`` and goals held)
   * - R34
     - release 1.3, first RTL patch (5f70639)
     - ``make r13-layout`` and ``make handoff-r13`` in the working build and in a trial clone (identical
       final DEFs); ``signoff --only slack,electrical`` and ``--only power,ir``
     - +1.127
     - 0
     - +0.092
     - not read
     - 0 (router)
     - not read
     - 155.97 mW, IR drop 0.67%; the bench's ``resets`` run failed on this RTL, so it was not signed off
   * - R35
     - release 1.3 (3d2b545)
     - ``make r13-layout``, ``make r13-picture``, ``make handoff-r13`` in the working build (13 min 26 s);
       ``signoff --only slack,electrical``
     - +0.340
     - 0
     - +0.068
     - 1,497 gcell edges at global routing, none after detailed routing
     - 0 (router)
     - 0.701
     - the request decided on the reset state that a read at the same edge returns; ``resets`` passes;
       views committed in aad94f5
   * - R36
     - release 1.3 commit aad94f5
     - whole ``make signoff`` from a fresh clone with ``--record``, empty build folder: releases 1.2 and
       1.3 laid out, release 1.3 signed off with its own scripts (49 min 29 s)
     - +0.340
     - 0
     - +0.068
     - as R35
     - 0 (KLayout deck)
     - 0.701
     - ``SIGNOFF PASS kilgore_jtl_r13`` (31 passed; 156.05 mW, ``frozen`` kept), every own script passes;
       the layout is R35's byte for byte
   * - R37
     - release 1.3 commit e6b7e5c
     - whole ``make signoff`` from a fresh clone with ``--record``, with the bench runs ``capture_short`` and
       ``depths`` (50 min 31 s)
     - +0.340
     - 0
     - +0.068
     - as R35
     - 0 (KLayout deck)
     - 0.701
     - ``SIGNOFF PASS kilgore_jtl_r13``, every own script passes; mutants 21 and 22 caught, 5 still survives
       (it mutates position 29 alone), 108 unproved with CI beside it
   * - R38
     - release 1.3 commit 3bdbb7a
     - whole ``make signoff`` from a fresh clone with ``--record``, ``depths`` with an eight-lane mode for
       position 29 (40 min 54 s)
     - +0.340
     - 0
     - +0.068
     - as R35
     - 0 (KLayout deck)
     - 0.701
     - release 1.3 signed off: ``SIGNOFF PASS kilgore_jtl_r13`` (31 passed), every own script passes,
       mutants 96.7% and 90%, survivors 24, 90 and 95 (never reset); the layout is R35's byte for byte
