R26 Release 1.1: the release bars
=================================

``signoff run signoff/kilgore_jtl_eco.toml --release -j 8 --out build/signoff/kilgore_jtl_eco_release``
on the build of R25 (commit 2ab43d8), in the same clone, with R25's ``runs/signoff.csv`` in place. At a
release nothing may stand open, and the run's figures are compared with the recorded ones. It ended with
exit 0 after 41 min 7 s. The run's summary lines::

  PASS  rebuilt      4 of 4 items passed, 6 s
  PASS  frozen       7 of 7 items passed, 449 s
  PASS  electrical   19 of 19 items passed, 510 s
  PASS  slack        45 of 45 items passed, 514 s
  PASS  mutants      2 of 2 items passed, 1625 s
  PASS  lvs          10 of 10 items passed, 1644 s
  PASS  drc          3 of 3 items passed, 2451 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS kilgore_jtl_eco: 32 passed; not applicable: levels, faults
  figures: bench_throughput_gbps=20.48 bench_cycles=5 synth_cells=67149 die_area_um2=4.5585e+06 core_area_um2=4.4628e+06 cell_area_um2=6.7052e+05 wire_length_um=7.4172e+06 power_mw=178.2 period_ns=12.5 setup_slack_ns=1.2054 hold_slack_ns=0.076926 timed_endpoints=32138 exceptions=14 excepted_endpoints=5060 max_delays_ns=83.611 latency_spread_cycles=0

Every check of R25's ECO sign-off passed again with the same figures (setup +1.205 ns, hold +0.077 ns,
178.2 mW), ``frozen`` kept its 0 changes, the ECO's goals held (237 cells added, 52 removed, 0 moved, 0
resized, 1,483 nets routed again), and ``record`` passed: every figure lies within its band of R25's.
The mutant check drew again and passed (96.7% and 85%); its survivors were 22 (all), and 90, 107 and
113 (control), with 96, 98 and 105 set aside by the sign-off's rule. The checks not quoted above passed
too (32 in all).

Not run: fault planting (no ``[[fault]]`` is listed), timing in capture mode, and ATPG. The project's own
scripts are not part of this command; they ran in R25 on the same build.
