R9 Placement with the bit columns
=================================

Commit ad3e933 (the read path in bit columns, 40 candidates) in a clean worktree:
``make ci-flow place check picture``, eight threads.

Worst setup slack after detailed placement, slow corner, ideal clocks, 5% OCV, 3% uncertainty::

  group              wns_ns     tns_ns    failing
  dclk                0.898      0.000          0
  fclk                3.809      0.000          0
  pclk                5.867      0.000          0
  gclk                2.750      0.000          0
  asynchronous        4.279      0.000          0
  path delay          0.878      0.000          0

Floorplan and scan check, excerpt::

  PASS utilization            49.0% of the core in cells, taps and macros (target 46% at synthesis, 4 points allowed)
  PASS outline                core 2988.6 x 1496.0 um, 2.00:1
  PASS keepout                0 cells within 10 um of an SRAM
  PASS scan_chains            chains by clock: dclk {0 1 2 3 4 5} fclk 6 pclk 7, lengths 925 925 925 924 925 925 485 387, gclk behind a latch in 1, 0 flops unchained
  PASS scan_enable_tree       6421 of 6421 SCE pins through 2 buffer levels, widest net 27 pins

Against R5 (before the columns) ``dclk`` slack rose from +0.878 to +0.898 ns and the core grew from
2,950.4 x 1,477.0 to 2,988.6 x 1,496.0 um with the 1,100 select copies. The picture in
``runs/layout_placed.png`` is of this run.
