R36: make signoff of release 1.3
================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10 LAYOUT_THREADS=8 R13_HANDOFF_RUN=R36`` in a fresh
clone of commit aad94f5, beside the locked limits, with an empty build folder. ``SIGNOFF_RELEASES`` was
left at its default, release 1.3 alone. The run laid out release 1.2 (the frozen start) and release 1.3
side by side, then ran ``make signoff-r13``. It ran from 15:22 to 16:11 UTC, 49 min 29 s, and ended with
exit 0. ``.ci/run`` ran beside it on a clean clone of the same commit with an empty HOME and passed in
15 min 1 s.

Release 1.3's final DEF is byte for byte R35's, so ``rebuilt`` found the committed views of R35 equal to
the ones just built (4 of 4).

Verdicts
--------

- ``SIGNOFF PASS kilgore_jtl_r13: 31 passed; not applicable: levels, faults, record``. Console summary in
  ``runs/2026-12-22-r36-signoff-r13-summary.txt``, figures in ``runs/signoff.csv``.
- ``frozen`` 4 of 4 against release 1.2's final DEF (ports, pins, pin order, outline), ``crossings`` 8
  of 8 with the reset crossing entry naming ``u_drst_state_sync``, ``drc`` 3 of 3 with no marker, ``lvs``
  10 of 10, ``goals`` 5 of 5 (the power goal among them).
- Own scripts, all passed:

  - proof of the final netlist against release 1.3's CI stage with ``scan_en`` and ``test_mode`` free:
    equivalent (exit 0);
  - scan shift: ``SCAN PASS 8 chains``, lengths 963, 963, 964, 963, 963, 963, 485 and 414, 6,678 flops;
  - four-state reset: ``RESET X PASS``;
  - clock report: 7 of 7 checks;
  - floorplan and scan check on the final DEF: utilization 46.62%, 6,678 scan flops, 9 buffer levels
    on the scan enable;
  - latency: 5 cycles in all 20 runs of release 1.3's bench on the routed netlist, 14,477 rows.

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R32)
     - Release 1.3 (R36)
   * - Power on the workload, tt, 5 mW per SRAM
     - 155.72 mW
     - 156.05 mW (goal at most 160)
   * - Setup slack, worst, every mode and corner, 5% OCV
     - +0.964 ns
     - +0.340 ns (``func``, ss)
   * - Hold slack, worst
     - +0.054 ns
     - +0.068 ns (ff, ``func`` and ``shift``)
   * - ``dclk`` and ``gclk`` insertion at ss with OCV (midway)
     - 3.377 ns (3.216)
     - 3.407 ns (3.245)
   * - ``dclk`` and ``gclk`` skew at ss with OCV less CRPR (midway)
     - 0.538 ns (0.269)
     - 0.499 ns (0.228)
   * - ``fclk`` insertion and skew
     - 2.140 and 0.335 ns
     - 2.068 and 0.251 ns
   * - Gated share of ``dclk`` registers
     - 88.8% (5,135 of 5,780)
     - 88.8% (5,135 of 5,780)
   * - Static IR drop, worst rail
     - 0.603%
     - 0.634%
   * - Cell area without SRAMs; wire length
     - 0.697 mm2; 7.882 m
     - 0.701 mm2; 7.958 m
   * - Synthesized cells; timed endpoints
     - 67,705; 34,478
     - 67,632; 34,486
   * - Mutants caught, all and control draws
     - 90% and 80%
     - 86.7% and 90%
   * - Lines and branches covered
     - 100% and 99.69%
     - 100% and 99.69% (99.3% and 99.1% by the design's own twelve runs)

Setup slack is lower than release 1.2's because of the ECO stage's hold repair on this layout (record
R34 and R35); the worst path is the select generator's into ``u_frame_path.u_column_3``.

Not settled here
----------------

- Surviving mutants: 5, 21, 22 and 24 of the draw over all, 90 and 95 of the control draw (106 set aside
  by the sign-off's rule). Survivor 22 lies in the code that release 1.3 changed (``old_length`` bit 4 in
  the comparison that starts the restart in the capture cycle).
- The RTL check notes that 32 of 21,126 compare points rest on 20,000 random cycles, the select
  generator's ``count_q[4]`` bits, as in release 1.2.
- Power, IR drop and the slack of paths through the SRAMs rest on the SRAM's typical-only view and are
  estimates.
