R8 Bench, mutants and coverage on the bit-column RTL
====================================================

The bench of commit bc5abe2, with eleven runs (``lanes`` and ``schedule`` added) on the bit-column RTL,
``make bench-check`` in a clean clone and ``signoff run --only coverage`` in a worktree, eight and
four threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - bench
     - 16 of 16 items (eleven runs), ``bench_throughput_gbps`` 20.48, ``bench_cycles`` 5 in every run
     - 116 s
   * - mutants, all modules
     - 29 of 30 caught, 96.7% (bar 85%)
     - 536 s together
   * - mutants, control logic
     - 17 of 20 caught, 85% (bar 70%), three set aside by rule
     -
   * - coverage
     - lines 100%, branches 99.68% (bar 90%)
     - 131 s

The mutant draw depends on the RTL's text, so it moved when the read path was split into bit
columns. On the earlier RTL the same bench additions took the figures from 22 of 30 and 13 of 20 to
27 of 30 and 16 of 20.

Survivors left::

  survivor 22 (all): rtl/jtl_lmfc.sv:523: u_lmfc.south_enable is never reset
  survivor 90 (control): rtl/jtl_lmfc.sv:457: u_lmfc.read_index is never reset
  survivor 98 (control): rtl/jtl_gap_gen.sv:40: u_frame_path.u_gap_gen.present_pipe[2] stuck at 1 in 'present_pipe[2] && row_complete', in the logic of u_frame_path.u_gap_gen.deliver
  survivor 113 (control): rtl/jtl_lmfc.sv:389: 'restart_schedule || cancel' stuck at 0, in the logic of u_lmfc.empty_armed

22 is a power-saving enable whose first cycle after reset no output shows, and 90 an index that is
loaded before use. 98 and 113 concern a row or an empty multiframe around a schedule restart or a
cancelled change; directed tests for them are being written.
