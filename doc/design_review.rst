Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second time later on the same basis. Each finding below is a case worked through the plan that
broke it. The table gives the case, its severity, the fix now in :doc:`specification` and
:doc:`interface` (or the reason for none), and the test or run that covers it. Bench runs are named
by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A row needs ceil(3N' / 4L) frame words. L = 8, M = 8, N' = 16 completes row 0 five cycles
       after release, L = 4 six, L = 1 seventeen, so ``smp_fstart`` moves when L changes.
     - serious
     - A read lead per mode (z_0, 0 to 11) so row 0 completes in the same cycle in every mode; each
       row leaves a fixed time after its completing frame word; latency counted on that word (5
       cycles).
     - bench runs ``workload`` and ``modes`` (L of 1, 4, 8, N' of 12, 16) print ``FIGURE cycles``;
       the locked goal holds their spread at 0; ``change_gap`` checks the ``smp_fstart`` offset
       across changes
   * - DR2
     - The rule min(F, 4L) <= 16 admits L = 4, F = 32 (advance 6) and L = 8, F = 15 (five words of
       one lane in one frame word).
     - serious
     - A mode is legal only when the model shows an advance of at most 3 and depths 0 to 3 in every
       frame word; refused modes are listed with the reason.
     - model enumeration test; bench run ``modes`` with an F = 16 mode at advance 3
   * - DR3
     - L = 8, M = 16, N' = 12 reads lane 0 one word ahead; a lane arriving exactly at release reads
       the previous multiframe with no error, and an arrival one multiframe early reads and writes
       one address in one cycle.
     - serious
     - Each lane is checked against its own first read (index -adv); the start-of-multiframe must
       fall strictly between consecutive first reads (residence 1 to W - 1).
     - bench runs ``skew`` (at and one cycle beyond both limits in that mode) and ``lanes`` (extra and
       missed start words on every lane)
   * - DR4
     - A toggle commit: ``presetn`` alone clears the toggle and applies the default shadow; after
       ``drst_n`` alone a commit made during reset is lost.
     - serious
     - Four-phase levels, each side lowers only its own; the ``dclk`` reset state in ``pclk`` refuses
       commits and arms with ``apb_pslverr``; ``drst_n`` returns the active mode to disabled.
     - bench run ``resets``, including a commit and an arm in flight when ``drst_n`` falls
   * - DR5
     - L = 2, M = 8, F = 8 from K = 24 (48 cycles) to K = 18 (36 cycles) at the next boundary starts
       12, 24 or 0 cycles off the transmitter's LMFC, and every later SYSREF is out of window.
     - serious
     - A change of multiframe length takes effect at an old boundary whose count since the capture
       is a multiple of the new length.
     - bench runs ``change_gap`` (committed at three phases, SYSREF in window), ``schedule``
       (changes back to back, a capture that cancels a scheduled change) and ``restart`` (captures in
       running traffic, a cancelled change with traffic through its empty multiframe, and captures
       between B and the start of the new schedule)
   * - DR6
     - L = 8, M = 8, F = 2 straight to L = 8, M = 16, F = 3, N' = 12: lane 0 must read the last old
       word and new word 0 in one cycle.
     - serious
     - Every change needs one empty multiframe; valid data in it is dropped and flagged.
     - bench runs ``change_gap`` (clean) and ``change_nogap`` (DROPPED, no corrupted row)
   * - DR7
     - L from 4 to 8 with lane 7 early: its write gate opens at the boundary, too late; L from 8 to 4:
       lane 7's read gate closes with ten old words unread.
     - serious
     - Write gate opens on entry to the pending set and closes a multiframe after leaving the active
       set; later gates follow the mode of the multiframe at their stage.
     - bench run ``change_gap`` (4 to 8 and back with early and late lanes)
   * - DR8
     - Regions by function: a lane write region 0.81 ns below its gate against 1.96 ns for the select
       generator spread over 1.8 mm, 1.2 ns of skew against 0.6.
     - serious
     - Regions sized by spread (at most about 250 registers, two buffer levels), one gate per south
       tap for spread functions, taps balanced by measured delay.
     - the project's clock report on every layout from the first clock tree on; R15: 3.363 ns
       insertion and 0.547 ns skew at ss at the midway arrival, with the gates copied to their taps;
       with OCV on the sign-off's extraction, 3.676 ns and 0.884 ns, both missed (R17)
   * - DR9
     - The cells were under-estimated: the crossbars and scan flops alone take about 0.52 mm2; the
       south band would run at 52%.
     - minor
     - Core re-derived at about 3,060 x 1,530 um, south band about 430 um, mid channel at least
       200 um.
     - cell count per unit at the first synthesis; utilization and local density from the project's
       floorplan check
   * - DR10
     - K = 24 needs F <= 42; L = 1, M = 5, S = 5, N' = 16 (F = 50) has no legal K.
     - minor
     - The model's enumeration decides and lists the formats with no legal K.
     - model enumeration test

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR11
     - Validity was not stored with the buffered words. When the link drops for two multiframes,
       the release keeps reading the last good multiframe and repeats its rows with ``smp_fstart``.
     - serious
     - A valid extent per lane and multiframe (two entries per lane) travels with the reads; the gate
       stays closed from the first row that is not delivered to the end of the multiframe.
     - bench runs ``relink`` and ``lanes`` (a drop on each physical lane at every depth)
   * - DR12
     - A 32-bit count since SYSREF wraps after 54 s; then a change from 12 to 9 cycles never finds a
       boundary, and 12 to 10 changes at the wrong phase.
     - serious
     - 64-bit count; on loading a set, its remainder modulo the new length by serial division, then
       tracked by a counter.
     - bench runs ``change_gap`` and ``schedule`` for the rule; the wrap itself is out of reach of
       simulation and rests on the count's width
   * - DR13
     - ``presetn`` just before the ``dclk`` copy of a commit returns the shadow asynchronously to its
       defaults, so ``dclk`` copies a default or mixed set.
     - serious
     - Transfer registers that ``presetn`` does not clear, loaded only with request and synchronized
       acknowledge low; acknowledge synchronizer resets to 1.
     - bench run ``resets`` (``presetn`` during a commit: whole set or none)
   * - DR14
     - The plan did not say which multiframe is empty at a change; with the first new one empty, a
       120-cycle to 12-cycle change needs two reads per cycle for about 76 cycles.
     - serious
     - The last multiframe of the old length is empty, counted on each lane from its own
       start-of-multiframe; the specification gives the condition under which the two read schedules
       do not overlap, and the model checks it.
     - bench run ``change_gap`` (the 120 to 12 cycle change); model test
   * - DR15
     - A commit completed early in a ``dclk`` reset, before its synchronized copy is set, leaves the
       request standing and is replayed when ``drst_n`` releases; the same for an arm.
     - serious
     - The ``dclk`` reset drives a reset synchronizer on ``pclk`` that asserts at once; a commit or
       arm waits for the answer and is refused while that copy is set.
     - bench run ``resets`` (commit and arm during ``drst_n``)
   * - DR16
     - Legal frames with tail bits were refused (L = 8, M = 8, S = 1, N' = 12 has F = 2 with four tail
       bits a lane), and the row length 3N' is wrong for them.
     - serious
     - Tail packing is accepted; rows, read lead, gap pattern and candidate lists follow the actual
       frame layout (one tail nibble after every n samples). With exact packing alone 15 candidates a
       slot would do; tail packing needs up to 65, which is what ``UNPACK_SOURCES`` now chooses among.
     - bench run ``modes`` (tail-packed modes); model enumeration and coverage test

Changes after the reviews
-------------------------

The split of the read path into four bit columns, each with its own copy of the select registers,
followed from the global-route overflow of run R4, not from a review. It keeps the function, the
latency and the candidate lists, and the bench and the frame-path checks pass on it. Since the bit
columns, one lane or south-band gate reaches registers across the whole die, so the trees below the
gates grew to 2.7 ns and the insertion missed 3.5 ns (runs R11 to R13a). The layout now copies each
gate to every tap that holds three or more of its registers (six until run R20), which is the rule of
DR8 applied after placement; the RTL keeps its 36 gates.

Review of the bit columns and gate copies
-----------------------------------------

Both changes were reviewed once, on the same basis as the plan, with the requirements, the
specification, the clock scripts and runs R6 to R16, and nothing run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR1
     - The clock report took each register's arrival midway between early and late, which removes
       OCV: R15's 3.363 ns is about 3.53 ns late-derated, and the skew late minus early less the
       common path about 0.71 to 0.81 ns. SRAM clock pins were left out of the balance, and both
       corners read one extraction.
     - serious
     - The clock report judges insertion as the latest late-derated arrival and skew as the largest
       late-minus-early pair over every sink of ``dclk`` and ``gclk`` less the timer's common-path
       pessimism, with the SRAM clock pins as regions, on the sign-off's maximum-RC extraction at ss
       and minimum-RC extraction at ff; the balance counts the SRAM pins. Until met, the targets
       stand in ``signoff/pending`` with their OCV figures.
     - run R17 (R15's layout: 3.676 and 0.884 ns), the clock report in ``make signoff`` (run R21)
   * - LR2
     - The five south taps covered only the sample span, so columns 0 and 3 and the margin boxes had
       no tap, and with no cap taps 0, 2 and 4 took 415 to 479 registers of one gate.
     - serious
     - South taps at the centre of every read-path region (two in each wide inner column, one in
       each margin box), and a gate's group at one tap split into copies of at most 250 registers.
     - runs R19 and R20 (clock report regions table)
   * - LR3
     - The floorplan check passed utilization within four points of 46% on the placed layout.
     - minor
     - It judges the synthesized netlist's cells and SRAMs over the core against 46%, within one row
       and one site; the limits also bound the die area.
     - run R19 (fails on R15's floorplan at 41.63%, passes at 46.03%); CI
   * - LR4
     - The bit columns were said to use up the cell ceiling (67,401 of 68,000).
     - wrong
     - None: the limits' cells figure is the planned size, and the sign-off allows the synthesized
       netlist 1.5 times it.
     - sign-off ``size`` check
   * - LR5
     - The kept floorplan routed on some placer draws only (R10: 2,970 and 2,648 tracks on two draws,
       19,530 and 17,681 on two others).
     - minor
     - A floorplan is accepted only when global routing converges on the pinned draw and on two
       others, and detailed routing ends clean on each.
     - run R19 (A2b on three draws)
   * - LR6
     - The gate copies were made after the CI stage, and the final netlist's proof held ``scan_en``
       and ``test_mode`` at 0, so the copies' test enables were in no proof; the specification said
       each copy was proved equal.
     - minor
     - The final netlist is proved against the CI stage's with ``scan_en`` and ``test_mode`` free
       (``make equiv-final`` in ``make signoff``), each copy paired with its original; the
       specification says so.
     - run R18, and ``make signoff`` (run R21)

Release 1.1 review
------------------

The lane-loss change (ERROR.LANE_LOST) was reviewed on the same basis before its ECO: the requirements,
the change as requested, :doc:`interface` and the RTL patch, by a reviewer with no part in it, and the
model's author reported the cases that the interface left open. Each case was worked through, and the
reviewer's were simulated on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER1
     - Release 1.0's bench on the patched RTL fails every run with lane drops (``relink``: ERROR
       0x00ff0000, ``change_gap``: 0x00030000 after each change, ``registers``: IRQ_ENABLE reads
       0x00ffff07), and no run tests the new bits.
     - serious
     - The bench patch extends every ERROR, IRQ_ENABLE and ``apb_irq`` check to bits 23 to 16 with
       the losses that each run causes, and adds runs for losses.
     - bench runs ``lost_lanes``, ``lost_change`` and ``lost_resets`` (the four-state simulator in CI
       and on the ECO's routed netlist in ``make signoff``), the twelve runs of release 1.0 in the
       ECO's sign-off, its mutants and coverage
   * - ER2
     - A loss in the cycle in which the snapshot is taken on ``dclk`` reaches ERROR with a LANE_STATUS
       that still shows the lane in sync, since the sync register falls at the end of that cycle (3 of
       40 drops at shifting phases).
     - minor
     - None in the RTL, so that LANE_STATUS keeps its release 1.0 timing. The interface says that the
       next snapshot, 8 ``pclk`` cycles later, shows the lane out of sync.
     - worked through; reviewer's simulation (no bench check: the bench's reference does not model
       LANE_STATUS against the snapshot phase)
   * - ER3
     - ``presetn`` falling just after the ``dclk`` side took a snapshot loses the snapshot's events (a
       loss 10.5 ns after the fall was never reported), while events gathered later are reported after
       the reset. This holds for every ERROR bit since release 1.0.
     - minor
     - None in the RTL, which would need a take indication back to ``dclk``. The interface says that
       events near ``presetn`` can be lost.
     - reviewer's simulation; bench run ``lost_resets`` checks a loss in the first cycle after
       ``presetn`` ends
   * - ER4
     - A mode change whose empty multiframe is a relink gap drops the old set's lanes while that set is
       active, so every such change sets LANE_LOST (0x000f0004 for a change from four to eight lanes).
     - minor
     - This is the requested rule. The interface says so and gives the software step (mask the bits
       before the commit, clear them once SCHEDULED has fallen).
     - bench runs ``change_gap`` and ``lost_change``
   * - ER5
     - LANE_STATUS shows a lane for one multiframe after it leaves the active set (0xFF at B + 10 after a
       change from eight to four lanes), where the text said pending or active set only.
     - minor
     - Text only: LANE_STATUS follows the write gate, which the interface now says.
     - reviewer's simulation
   * - ER6
     - A lane whose write gate is closed keeps a stale sync state, and shows it when the gate reopens in
       the pending set, until its next start-of-multiframe word. The text did not say when sync is kept.
     - minor
     - Text only: sync is kept while the write gate is open. The stale state cannot reach the active
       set, which comes at least 77 + 4 W cycles after the commit.
     - model test of the sync rule; worked through
   * - ER7
     - The text said a ``dclk`` reset clears events "not yet carried", which left open a snapshot taken
       on ``dclk`` but not yet on ``pclk``: the reset drops its acknowledge and it is lost.
     - minor
     - Text only: such a snapshot is lost with the reset.
     - model test of ``drst_n``; bench run ``lost_resets``

Release 1.2 review
------------------

The low-power patch (staging depths in use, :doc:`specification`, "Staging depths in use") was reviewed
before its layout by a reviewer with no part in it, against the requirement that every port behaves
exactly as in release 1.1: the specification, :doc:`interface`, release 1.1's RTL and the patch. Each
case was worked through on the RTL, and the patched RTL ran beside release 1.1's in one top that compares
every output in every cycle (``make lp-compare``), for all fifteen runs of release 1.1's bench, built as
in the sign-off's bench check and in the four-state simulator. A copy with ``depth_use`` held at 0 fails
8 runs of the bench in each simulator, and the comparison reports mismatches in those 8 and in
``registers``, which the bench passes (464 mismatches in outputs that it does not check).

In the table, frame word *x* is the one whose read index is presented in cycle *x*, and *s* is the cycle
in which index -3 is presented.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP1
     - Alignment. Frame word *x* is assembled in cycle *x* + 3 from the read register and from staged
       words loaded at the stage edges that end cycles *x*, *x* + 1 and *x* + 2. Its selects and
       ``present_b`` are both in stage B (cycle *x* + 2), and ``depth_use`` follows one south edge after
       ``depth_seen``. With learning cleared in cycle *s* (the fixed patch of LP2), ``depth_use`` is all
       ones from *s* + 2 until two whole multiframes have passed. The previous schedule's set is still
       out in *s* and *s* + 1, where the negative index forces every load.
     - holds
     - None needed.
     - comparison, all runs
   * - LP2
     - Margin at the schedule start. As reviewed, learning cleared at the end of *s* + 1, so the new
       ``depth_use`` (all ones) first reached edge *s* + 3, the first edge that the negative index no
       longer covers: no margin. One more register on ``depth_use`` would leave that edge to the old
       set, and after a change from a mode that takes no staged word of a lane to one whose frame word 0
       takes depth 3 of it, row 0 of the first new multiframe would take a stale word. A copy with that
       register passed all runs.
     - minor
     - Learning now clears in the cycle of index -3 itself, so ``depth_use`` is all ones from *s* + 2,
       a cycle before the lanes stop forcing their loads. A first fix that forced the loads up to index 2
       also forced them at the start of every multiframe and cost 2.5 mW (run R28); it was replaced.
     - worked through; comparison, all runs, on the fixed patch
   * - LP3
     - Repetition of the selects. The selects of frame word *z* depend only on 4Lz and the position, so
       they repeat every F / gcd(4, F) frame words, which divides W whenever K x F is a multiple of 4,
       for every lane map, advance and tail packing. The wrap from W - 1 to 0 steps on without a
       reload, and the empty multiframe's index 0 is an ordinary frame word.
     - holds for every legal mode
     - None needed.
     - comparison, runs ``modes`` (14 modes, L of 1 to 8, tail packing, a lane map, advance 3),
       ``change_gap``, ``change_nogap``
   * - LP4
     - Sets outside the legal set. With K x F not a multiple of 4 the selects can repeat over more frame
       words than the two multiframes learnt: L = 8, F = 9, K = 2 with advance 1 on every lane takes a
       depth in its ninth frame word that the first eight do not, so release 1.2 can hold a word that
       release 1.1 loads. Sets with more than one lane and F of 32 or more were not examined.
     - minor
     - None in the RTL. The interface leaves the rows of such a set undefined and now says that the
       releases can give different rows for it.
     - enumeration of the frame order only; not simulated
   * - LP5
     - Set changes without index -3. At B the active and pending registers swap in the same edge as
       ``read_select`` toggles, so the set read does not change. A commit is refused while SCHEDULED. A
       set with ENABLE at 0 starts no run, and its lanes are not read. A capture that restarts the
       schedule stops the run, and the new run starts at index -3.
     - holds
     - None needed.
     - comparison, runs ``change_gap``, ``change_nogap``, ``schedule``, ``sysref``, ``restart`` and
       ``lost_change``
   * - LP6
     - Resets and start states. The select generator has no reset. ``drst_n`` clears the run, so every
       lane loads until the next schedule, whose index -3 clears the learning. An unknown or all-ones
       start of the learning registers gives every depth in use until then.
     - holds
     - None needed.
     - comparison, runs ``resets`` and ``lost_resets``, from zeros and from X; the gate-level runs from
       random and all-ones starts in the sign-off
   * - LP7
     - Lanes and the lane map. ``depth_seen`` is indexed by the physical lane of the select, as lane
       buffer *p* is. A lane that leaves the set is not read and loads every depth. A lane that joins
       loads every depth until the learning ends.
     - holds
     - None needed.
     - comparison, runs ``modes``, ``lanes``, ``relink``, ``lost_lanes``
   * - LP8
     - Clocks. ``depth_use`` is loaded on ``clk_south[2]`` and used on each lane's staging clock. The
       south enable is 1 in every cycle in which a lane is read at index 0 or above, so the value is
       current whenever it gates a load.
     - holds
     - None needed.
     - comparison, all runs
   * - LP9
     - Positions from 4L to 31 take no part in learning. They never reach a row, and their validity
       comes from ``stage_valid``, which the patch does not gate.
     - holds
     - None needed.
     - comparison, runs with fewer than eight lanes
   * - LP10
     - Scan. In shift the scan path bypasses the new load enables. With ``test_mode`` at 1 and
       ``scan_en`` at 0 the staging words load as ``depth_load`` says, where release 1.1's load on every
       edge, so a capture differs from one of release 1.1's netlist.
     - minor
     - None in the RTL. Test patterns must come from release 1.2's netlist, which :doc:`integration`
       says.
     - scan shift of release 1.2's routed netlist in ``make signoff``; capture is not simulated
