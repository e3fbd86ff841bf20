R34 and R35: layouts of release 1.3
===================================

Both are ``make r13-layout`` and ``make handoff-r13`` in the working build, with release 1.2's layout
settings, core, pins and cell LEF, on the netlist of release 1.3's RTL (``r13/capture_rtl.patch`` on
release 1.2's RTL). Neither is a sign-off: run R36 signs off R35's layout from a fresh clone.

R34: RTL of commit 5f70639
--------------------------

The first RTL patch of release 1.3 (the read schedule's restart at SYSREF captures, and the ``dclk``
reset state on ``pclk`` through the two-flop synchronizer ``u_drst_state_sync``). The layout was built
twice, in the working build and in a trial clone, and the two final DEFs were identical.

- Synthesis: 68,016 cells, 6,677 of them registers.
- The flow's final report: setup +1.009 ns, hold +0.130 ns; the router left no DRC marker.
- ``signoff run signoff/kilgore_jtl_r13.toml --only slack,electrical``: setup +1.127 ns, hold +0.092 ns,
  electrical pass. ``--only power,ir``: 155.97 mW on the workload, static IR drop 0.67% (900 s and
  1,206 s).
- Views committed in 81164f4.

Left behind: the bench's ``resets`` run failed on this RTL with 2 errors. A commit set up at the fourth
``pclk`` edge after the ``dclk`` synchronizer releases, where a STATUS read set up at the same edge still
returns DCLK_RESET = 1, was accepted, since the RTL decided the request on the copy after its setup edge.

R35: RTL of commit 3d2b545
--------------------------

The request is now decided also on the ``dclk`` reset state from before the edge that took it (one
register behind ``u_drst_state_sync``), so that a commit or arm is refused whenever a read set up at the
same edge returns DCLK_RESET = 1. With that RTL, ``make r13-bench-check`` passed (lock 3 of 3, design 14
of 14, bench 17 of 17, the eight extra runs in the four-state simulator) and all 20 runs of release 1.3's
bench passed in the four-state simulator (``make r13-bench-sim``, 15 s).

``make r13-layout``, ``make r13-picture`` and ``make handoff-r13 R13_HANDOFF_RUN=R35`` took 13 min 26 s
with 8 threads, the ECO stage and the hand-off's extraction included.

- Synthesis: 67,640 cells, 6,678 of them registers.
- Global routing: 1,529 tracks of overflow on 1,497 gcell edges after its last pass, none after detailed
  routing; the router left no DRC marker.
- The ECO stage: the clock balance added, swapped or removed 85 and then 2 delay cells. Before repair,
  setup had no miss (worst +1.041 ns by the stage's own extraction) and hold one endpoint at -0.002 ns.
  ``repair_design`` mended 7 slew and 1 capacitance misses, and the hold repair, with its margin, found 8
  endpoints and inserted 148 hold buffers and resized 195 cells: 318 cells new or changed and 575 nets
  routed again. Setup then read +0.337 ns and hold +0.076 ns.
- The flow's final report: worst setup +0.243 ns (``dclk``, slow corner), worst hold +0.093 ns (``fclk``,
  fast corner). The worst setup path runs from the select generator's ``lanes_m1_b[1]`` through adders
  to ``u_frame_path.u_column_3.octet_select_q[115]``, with 1.77 ns in an ``inv_2`` and a ``buf_6`` that
  the repair left at the end.
- ``signoff run signoff/kilgore_jtl_r13.toml --only slack,electrical`` (2 min 50 s, 8 threads): ``PASS
  slack 45 of 45``, ``PASS electrical 19 of 19``, setup +0.34015 ns, hold +0.068386 ns.
- The abstract LEF has release 1.2's pins (1,089 pins, equal rectangles) and die size.
- Views committed in aad94f5; picture ``runs/layout_final_r35_r13.png``.

Setup fell by about 0.7 ns from R34 in the ECO stage's hold repair. It stays positive at sign-off; the ECO
stage is shared with releases 1.0 to 1.2, whose layouts it would change, and was left as it is.
