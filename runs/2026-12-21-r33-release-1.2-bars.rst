R33 Release 1.2: the release bars
=================================

``signoff run signoff/kilgore_jtl_lp.toml --release -j 8 --out build/signoff/kilgore_jtl_lp_release``
on the build of R32 (commit 6fb1cc2), in the same clone, with R32's ``runs/signoff.csv`` in place, after
``make signoff`` had ended. At a release nothing may stand open (``signoff/pending`` is empty), and the
run's figures are compared with the recorded ones. It started at 22:48 and ended with exit 0 after
61 min 46 s (22:48:28 to 23:50:14 UTC). The run's summary lines::

  PASS  rebuilt      4 of 4 items passed, 14 s
  PASS  frozen       4 of 4 items passed, 671 s
  PASS  electrical   19 of 19 items passed, 911 s
  PASS  slack        45 of 45 items passed, 914 s
  PASS  power        5 of 5 items passed, 1764 s
  PASS  lvs          10 of 10 items passed, 2295 s
  PASS  mutants      2 of 2 items passed, 2316 s
  PASS  drc          3 of 3 items passed, 3684 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_throughput_gbps=20.48 bench_cycles=5 synth_cells=67705 die_area_um2=4.5585e+06 core_area_um2=4.4628e+06 cell_area_um2=6.9657e+05 wire_length_um=7.882e+06 power_mw=155.72 period_ns=12.5 setup_slack_ns=0.96429 hold_slack_ns=0.054167 timed_endpoints=34478 exceptions=14 excepted_endpoints=5064 max_delays_ns=83.611 latency_spread_cycles=0
  SIGNOFF PASS kilgore_jtl_lp: 32 passed; not applicable: levels, faults

Every check of R32's sign-off of release 1.2 passed again with the same figures (155.72 mW, setup +0.964
ns, hold +0.054 ns), ``frozen`` kept release 1.1's ports, pins, pin order and outline, DRC had no marker,
and ``record`` passed: every figure lies within its band of R32's. The mutant check drew again and passed
(90% and 80%, which bind at a release); its survivors were 5, 21 and 23 (all) and 90, 96, 105 and 107
(control), as in R30 and R32. The RTL check again notes 33 of 21,123 compare points that rest on random
cycles rather than a proof. The checks not quoted above passed too (32 in all).

Not run: fault planting (no ``[[fault]]`` is listed), timing in capture mode, and ATPG. The project's own
scripts are not part of this command; they ran in R32 on the same build.
