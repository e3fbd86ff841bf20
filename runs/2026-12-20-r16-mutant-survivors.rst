R16 Mutant survivors against the frozen RTL
===========================================

The mutant draws of R8 and R15 left five survivors between them. Each was applied by hand to a
scratch copy of the RTL under ``build/`` (switched by a plusarg, with monitors on the state that
the mutation changes), and all twelve bench runs were run on each. Every run passed on every
mutant, and the monitors never fired on the real RTL. For the two ``u_lmfc`` mutants, properties of
``jtl_lmfc`` were proved by k-induction (SymbiYosys, SMT engine) under the assumption that the top
level gives, that no commit arrives while a set is scheduled; a deliberately false assertion failed
at step 10, so the proof is not vacuous. Neither the scratch copy nor the properties are part of the
project's checks, and the bench was left as it is.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it under legal use
   * - 107, ``at_b`` stuck at 0 in the remainder tracker
     - At every boundary the tracker is ready and idle (proved; seen at 77 boundaries in the bench),
       so the mutant only leaves the tracker's phase running on. That phase is read only when a set
       is scheduled, and the next commit restarts the tracker in both designs.
   * - 113, ``restart_schedule || cancel`` stuck at 0 for the empty-multiframe timer
     - A commit is never taken while a set is scheduled, so every cancel is a restart (proved), and
       the schedule does not read while a restart waits for its start (proved); the start clears the
       stale timer before reading resumes. The bench reaches that state four times.
   * - 98, ``present_pipe[2]`` stuck at 1 in row delivery
     - ``row_complete`` already implies the present bit, except after ``drst_n`` while the select
       generator holds a stale value (1,875 cycles in run ``resets``); the row's validity is then 0
       until the new schedule has refreshed it.
   * - 90, ``read_index`` never reset
     - Every reader is gated by ``read_run``, which is reset, and the index is loaded on the edge
       that raises it.
   * - 22, ``south_enable`` never reset
     - The south gates may stay open during a reset, so registers without a reset load again, but
       the output registers are reset and clocked by the reset gap enable, and the restarted
       schedule overwrites the others before a row can leave.

Direct proofs of mutant against original for 107 and 113 ran for 15 minutes without an answer, so
these five stay listed as survivors that no test at the ports can catch, not as proved equivalent.

Found on the way, and left as they are:

- The commit term of the schedule's cancel can never be true, because the top level does not take
  a commit while a set is scheduled. At the ports this matches the interface's rule where a commit
  meets a scheduled change.
- No bench run makes a capture after the boundary and before the new set's schedule starts, a case
  that "Kilgore-JTL ports and registers", section "SYSREF and the LMFC", describes ("A capture after
  B completes the change and restarts the schedule with the new set"). It was a gap in the bench, and
  no mutant above depends on it. Run ``restart`` has covered it since: captures 1 and 27 cycles after
  B, before the new schedule starts at B + 32, with the new set kept and its rows on the capture's
  boundaries (bench 17 of 17 items, ``make bench-sim`` passes).

Checks after the analysis, on commit 24c5a5d: ``signoff run --only lock,design,bench`` passed (17 of
17 bench items), ``make bench-sim`` passed all twelve runs, and ``--only mutants`` passed with 29 of
30 and 17 of 20 caught, survivors 22, 90, 98 and 107.
