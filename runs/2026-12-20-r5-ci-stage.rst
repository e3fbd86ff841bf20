R5 CI stage and placement at 40 candidates
==========================================

Commit 89a470c in a clean worktree, ``make ci`` and then ``make place check picture``, eight threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - model test
     - 21 tests passed
     - 11 s
   * - lock, design, bench
     - 14 of 14 bench items (nine runs), ``bench_throughput_gbps`` 20.48, ``bench_cycles`` 5 in every run
     - 93 s
   * - mutants
     - 22 of 30 over all modules (bar 26), 13 of 20 in control logic (bar 14): fails
     - 425 s
   * - flow to global placement, scan stitched
     - 60,291 cells synthesized; guards passed
     - about 60 s
   * - equivalence of that netlist with the RTL
     - EQUIVALENT (exit 0), scan inputs held at 0, eight SRAMs compared at their pins
     - 13 s
   * - early sign-off on its DEF
     - SIGNOFF PARTIAL: lock, constrained (19), exceptions (3), sdc (22), placement (2) pass
     - 96 s
   * - floorplan and scan check
     - 17 checks pass
     - 1 s

Excerpt of the floorplan and scan check::

  PASS utilization            49.7% of the core in cells, taps and macros (target 46% at synthesis, 4 points allowed)
  PASS outline                core 2950.4 x 1477.0 um, 2.00:1
  PASS sram_placement         fixed, writes north and reads south, top edges on the 6.9 um grid
  PASS scan_chains            chains by clock: dclk {0 1 2 3 4 5} fclk 6 pclk 7, lengths 742 741 742 741 742 741 485 387, gclk behind a latch in 1, 0 flops unchained
  PASS scan_enable_tree       5321 of 5321 SCE pins through 2 buffer levels, widest net 22 pins

Worst setup slack after detailed placement, slow corner, ideal clocks::

  group              wns_ns     tns_ns    failing
  dclk                0.878      0.000          0
  fclk                4.149      0.000          0
  pclk                5.910      0.000          0
  gclk                2.588      0.000          0
  asynchronous        5.863      0.000          0
  path delay          0.978      0.000          0

The worst ``dclk`` path is 40 gates deep inside the select generator (``offset_minus``), 10.77 ns of
arrival. The surviving mutants are listed in ``build/ci/bench/mutants/mutants.csv`` of such a run; they
get directed tests next, and until then the two mutant items stand in ``signoff/pending``.
