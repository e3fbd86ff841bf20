R22 Release 1.0: the release bars
=================================

``signoff run signoff/kilgore_jtl.toml --release -j 10`` on the build of R21 (release commit afc6f79),
in the same clone, with R21's ``runs/signoff.csv`` in place. At a release nothing may stand open, and
the run's figures are compared with the recorded ones. It ended with exit 0 after 62 min 9 s::

  PASS  record       18 of 18 items passed, 0 s
  figures: bench_throughput_gbps=20.48 bench_cycles=5 synth_cells=67401 die_area_um2=4.5585e+06 core_area_um2=4.4628e+06 cell_area_um2=6.6824e+05 wire_length_um=7.3738e+06 power_mw=177.93 period_ns=12.5 setup_slack_ns=1.2237 hold_slack_ns=0.07689 timed_endpoints=31898 exceptions=14 excepted_endpoints=4964 max_delays_ns=83.611 latency_spread_cycles=0
  SIGNOFF PASS kilgore_jtl: 31 passed; not applicable: frozen, levels, faults

Every check of R21 passed again with the same figures, and ``record`` passed: every figure lies within
its band of R21's. The mutant check drew again and passed (29 of 30 and 17 of 20); its survivors were
22, 90, 98 and 107, the set of R15's draw, where R21's had 113 in place of 107. All five are the ones
examined in R16. DRC took 3,711 s.

Not run: fault planting (no ``[[fault]]`` is listed), timing in capture mode, and ATPG. The project's
own scripts are not part of this command; they ran in R21 on the same build.
