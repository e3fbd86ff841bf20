R30: make signoff of releases 1.0, 1.1 and 1.2
===============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10 LAYOUT_THREADS=8 HANDOFF_RUN=R30 ECO_HANDOFF_RUN=R30
LP_HANDOFF_RUN=R30`` in a fresh clone of commit f3cf2d1, beside the locked limits, with an empty build
folder. It builds release 1.0 to GDS and signs it off, then release 1.1's ECO on release 1.0's final
database, then release 1.2's patched RTL, its synthesis and its layout to GDS, each with its hand-off
views, its ``signoff`` run and the project's own scripts, one after the other. It ran from 12:10 to
16:40 UTC, 4 h 30 min, of which release 1.2's layout took 18 min (see below). The sign-off runs wrote
their figures to ``runs/signoff.csv``.

An earlier start of the same command on the same commit, run R29, was stopped by a restart of the machine
while it wrote release 1.2's views, after releases 1.0 and 1.1 had passed with the figures below; its
build folder was lost with it, so R30 began again from an empty build folder.

Verdicts
--------

- Release 1.0: ``SIGNOFF PASS kilgore_jtl: 30 passed; not applicable: frozen, levels, faults, record``.
- Release 1.1: ``SIGNOFF PASS kilgore_jtl_eco: 31 passed; not applicable: levels, faults, record``.
- Release 1.2: ``SIGNOFF FAIL kilgore_jtl_lp (not signed off): 30 passed; failed: drc; not applicable:
  levels, faults, record``. The one failing check::

    FAIL  drc          3 of 4 items passed, 3926 s
            fail rule/ct.1_b: 14 of 'ct.1_b : maximum length of mcon : 0.17um' at (2904.79, 1053.91) in
            kilgore_jtl, (2683.75, 1209.12) in kilgore_jtl, (2860.17, 923.36) in kilgore_jtl and 11 more
- Every own script of the three releases passed; ``make signoff`` ended with exit 2 from release 1.2's
  sign-off run alone.

Releases 1.0 and 1.1 gave R25's figures to the last digit (setup +1.224 and +1.205 ns, hold +0.077 ns,
177.93 and 178.2 mW), and their layouts and views are R25's (``rebuilt`` 4 of 4 each, ``frozen`` 7 of 7
with 0 changes for 1.1). Release 1.0's floorplan and scan check now reads its final DEF: "6421 of 6421
SCE pins through 17 buffer levels, widest net 43 pins", and passes.

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R25, R30)
     - Release 1.2 (R30)
   * - Power on the workload, tt, 5 mW per SRAM
     - 178.2 mW
     - 155.74 mW (goal at most 160)
   * - Setup slack, worst, every mode and corner, 5% OCV
     - +1.205 ns
     - +0.873 ns
   * - Hold slack, worst
     - +0.077 ns
     - +0.103 ns
   * - ``dclk`` and ``gclk`` insertion at ss with OCV (midway)
     - 3.278 ns (3.122)
     - 3.399 ns (3.237)
   * - ``dclk`` and ``gclk`` skew at ss with OCV less CRPR (midway)
     - 0.512 ns (0.253)
     - 0.511 ns (0.240)
   * - ``fclk`` insertion and skew
     - 2.131 and 0.215 ns
     - 2.173 and 0.201 ns
   * - Gated share of ``dclk`` registers
     - 88.4% (4,921 of 5,566)
     - 88.8% (5,135 of 5,780)
   * - Static IR drop, worst rail
     - 0.696%
     - 0.615%
   * - Cell area without SRAMs; wire length
     - 0.671 mm2; 7.417 m
     - 0.695 mm2; 7.872 m
   * - Synthesized cells; timed endpoints
     - 67,149; 32,138
     - 67,705; 34,472
   * - Mutants caught, all and control
     - 96.7% and 85%
     - 90% and 80%
   * - Coverage of lines and branches
     - 100% and 99.68%
     - 100% and 99.7%
   * - ``frozen``
     - 7 of 7 (release 1.0's start)
     - 4 of 4: ports, pins, pin order, outline of release 1.1's final DEF
   * - ``rebuilt`` (views against ``views/``)
     - 4 of 4
     - 4 of 4 against ``views/release-1.2/``
   * - DRC; LVS
     - 0 markers; clean
     - 14 markers of ct.1_b; clean
   * - Scan enable tree
     - 17 levels, widest net 49 pins
     - 9 levels, widest net 35 pins

Release 1.2's layout is that of E2 in record R28: R29 found its DEF equal to E2's byte for byte, and in
R30 its views equal those committed from E2 and its sign-off figures are E2's, so R28's power breakdown
by class is this layout's. The power fell by 22.5 mW, all of it in the cells: the staged
words that no select takes, the read registers at their SRAMs and the priced placement and repair. The
setup slack fell by 0.33 ns, and that is the price of the read registers at their SRAMs: the worst path
now runs from a read register across the die into another column's octet crossbar (lane 0's
``read_data[26]`` to column 2, position 9), where release 1.1 had the long wire ahead of the register.
0.87 ns (7% of the period) is left. The insertion rose by 0.12 ns and stays 0.10 ns inside its limit;
skew and IR drop did not rise. Release 1.2 is not signed off: see "Release 1.2's DRC markers".

Pictures
--------

``runs/layout_final_r30_lp.png`` is release 1.2's final DEF with its placement regions
(``scripts/layout_picture.py``), and ``runs/congestion_global_route_r30_lp.png`` is its global router's
congestion report over the floorplan (``scripts/congestion_map.py``): 912 gcell edges over capacity, none
by four tracks or more, along the read columns south of the SRAMs and in the east control region; the
detailed router left none of it.

Own scripts on release 1.2
--------------------------

All passed, in this order after the sign-off run:

- Proof of the final netlist against the netlist of release 1.2's own CI stage (global placement), with
  ``scan_en`` and ``test_mode`` free: ``Verdict: EQUIVALENT``.
- Scan shift: ``SCAN PASS 8 chains``. Four-state reset: ``RESET X PASS``.
- Clock report on the sign-off's extractions: ``CLOCK REPORT PASS: 7 of 7 checks passed``; the clock gate
  enables of 157 gates and copies have worst slack +3.281 ns (ss, func), +29.956 (ss, shift), +0.580 (ff,
  func and shift). Excerpt in ``runs/2026-12-21-r30-clock-report-lp.txt``.
- Floorplan and scan check on the final DEF: ``PASSED: 0 of the checks failed``; 46.58% of the given core,
  chains of 963 963 964 963 963 963 485 411 flops, ``6675 of 6675 SCE pins through 9 buffer levels,
  widest net 35 pins``.
- Latency: ``LATENCY PASS``, 15 runs of release 1.1's bench at 5 cycles on the routed netlist.

The hand-off views were written before the sign-off run, and ``rebuilt`` found their LEF and models equal
to the committed ones in ``views/release-1.2/``. After the run, ``make handoff-selftest-lp`` ran on them
and ended with exit 0: each read-back failed on its broken copy (a pin moved inside the LEF, a cut
Liberty file at each corner, a net dropped from each SPEF, an unknown cell in each netlist, and a renamed
gate in the chip clocks). ``make handoff-lp`` then wrote the manifest again, since the self-test's make
of the layout had copied the GDS anew (see below).

Release 1.2's layout
--------------------

To keep cores busy while release 1.1's DRC ran on one thread, release 1.2's layout was started by hand in
the same clone at 15:02 with ``make lp-layout LAYOUT_THREADS=8``, the same target and thread count that
``make signoff`` uses, and ``make signoff`` was held (stopped) until it ended at 15:20. ``make signoff``
then found every stage up to date and went on with the views and the sign-off run. The layout's views
equal those committed from record R28's layout E2 (``rebuilt`` 4 of 4), and its figures are E2's.

A ``make handoff-selftest-lp`` started at 15:42, during the sign-off run, made the GDS merge of the layout
flow run again, which rewrote ``6_final.gds`` at 15:42:50 from the same DEF; it was stopped at once. The
sign-off run's DRC copy of the GDS is dated 15:50, after the rewrite ended, so DRC and LVS read a whole
file. The GDS merge runs again on every make of the layout (its rule has a forced prerequisite), so a
make of the layout or its views must not run beside a sign-off of the same build.

Release 1.2's DRC markers
-------------------------

The 14 markers are 7 contacts, each reported at its two long edges: 0.295 to 0.3 um long and 0.17 um
high, at the ``SET_B`` pin of 7 ``sky130_fd_sc_hd__sdfstp_1`` flops in the east control region (four
``u_lmfc.active`` and ``u_apb_regs.shadow`` registers, two ``u_cfg_cdc`` synchronizers and one
``first_age`` register of lane 4), all on reset nets driven by repair buffers. The kit's GDS of
``sdfstp_1`` has two contacts on ``SET_B``, at x = 6.64 to 6.81 um and 8.94 to 9.11 um; its LEF lists only
the second. The router reached the pin's west li1 shape with its own contact centred 0.12 um east of
the unlisted one, and the two merge into one contact longer than ct.1_b allows. The router's own check
cannot see it, since the LEF does not hold the shape. Releases 1.0 and 1.1 have no such access.

The fix is to let the router know the contact, with a run-time copy of the cell LEF that lists it, then
route release 1.2 again and sign it off whole. It was not made in this run.

Not run: release 1.2's release bars (``signoff run signoff/kilgore_jtl_lp.toml --release``), since its
sign-off failed; fault planting (no ``[[fault]]`` is listed), timing in capture mode, and ATPG. Glitch
power is left out of the power figure, as the sign-off's note says.
