R37 and R38: make signoff of release 1.3 with the runs against surviving mutants
=================================================================================

Both are ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10 LAYOUT_THREADS=8`` in a fresh clone
beside the locked limits, with an empty build folder and ``SIGNOFF_RELEASES`` at its default (release 1.3
alone). R36 (its own record) had signed off commit aad94f5 and left six surviving mutants. The RTL,
constraints and layout scripts are those of R36. Only the bench patch ``r13/capture_bench.patch`` and the
extra bench of ``signoff/kilgore_jtl_r13.toml`` changed, so the layout came out byte for byte as R35's
and R36's in both runs, and ``rebuilt`` passed 4 of 4.

Runs added
----------

- ``capture_short`` (commit e6b7e5c): captures off the boundaries where RBD - LEAD - 3 is 16 - W, in
  ``l1_m2_np16`` at RBD 6 (W 24) and in the six-lane mode of ``capture_move`` at RBD 0 (W 20). The
  restarted schedule must wait for the first new boundary. Written against mutant 22 (bit 4 of
  ``old_length`` stuck at 0 in the comparison that starts a restart in the capture cycle).
- ``depths`` (commit e6b7e5c): modes in which a lane's deepest staged word is taken only by octets 0 to
  3 of a frame word (six lanes with F = 8, ``l2_k24`` moved to lanes 2 and 3), and ``l8_m16_np12`` moved
  up one lane, where a lane takes depth 1 and nothing deeper. Written against mutants 5 and 21 in the
  select generator's learning of the depths taken.
- ``depths`` extended (commit 3bdbb7a) with ``l8_f5_k12`` (L 8, F 5, K 12), where lane 2 takes its depth
  2 word only in octet 2 of a frame word. R37 showed that the sign-off's mutant 5 changes the comparison
  of position 29 alone, which the first version of ``depths`` did not reach.

Each run was first seen to fail on a hand-made copy of the RTL with the mutant and to pass on release
1.3's RTL, in the four-state simulator and, for ``depths``, in a two-state build as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Verdict
     - Mutants caught (all; control), by the sign-off's figure
     - Survivors
   * - R36
     - aad94f5
     - 49 min 29 s
     - ``SIGNOFF PASS``, 31 passed
     - 86.7%; 90%
     - 5, 21, 22, 24; 90, 95
   * - R37
     - e6b7e5c
     - 50 min 31 s
     - ``SIGNOFF PASS``, 31 passed
     - 93.3%; 85%
     - 5, 24; 90, 95, 108
   * - R38
     - 3bdbb7a
     - 40 min 54 s
     - ``SIGNOFF PASS``, 31 passed
     - 96.7%; 90%
     - 24; 90, 95

In R37, mutant 108 (``u_lmfc.at_b`` stuck at 0 in ``tracker_low``) was reported as surviving. R36 and R38
proved it equivalent (R36's proof ended in 28.6 s), while R37's proof stopped with the property still
open. ``.ci/run`` ran beside R37 and not beside R38.

In R38 every own script passed on the same layout as R36: the proof of the final netlist against release
1.3's CI stage (exit 0), ``SCAN PASS 8 chains`` (6,678 flops), ``RESET X PASS``, the clock report 7 of 7,
the floorplan and scan check, and the latency of 5 cycles in all 22 runs of the bench on the routed
netlist (15,041 rows). Timing, power, IR drop, clock and area figures equal R36's to the last digit, so
``runs/signoff.csv`` did not change. The console summaries are ``runs/2026-12-22-r37-signoff-r13-summary.txt``
and ``runs/2026-12-22-r38-signoff-r13-summary.txt``.

``.ci/run`` passed on a clean clone of e6b7e5c with an empty HOME in 15 min 45 s, beside R37, and on a
clean clone of 3bdbb7a in 11 min 12 s after R38.

Not settled here
----------------

Mutants 24 (``u_lmfc.south_enable`` never reset), 90 (``u_lmfc.read_index`` never reset) and 95 (lane
4's ``second_age`` never reset) survive. We found by reasoning, not by proof, that none can show at the
ports under legal input. ``south_enable`` clears at the first ``dclk`` edge in reset, and the one extra
load it can pass is overwritten when the next schedule starts. Every reader of ``read_index`` is qualified
by ``read_run``, which is reset. ``second_age`` is loaded from ``somf_age`` at the lane's first
start-of-multiframe word, before it can count. No run was added for them.
