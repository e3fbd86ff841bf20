Kilgore-JTL ports and registers
===============================

Kilgore-JTL takes eight lanes of decoded JESD204B octets from the link layer, holds each lane in an
elastic buffer until the SYSREF-aligned release point, and presents the samples as rows of 24 slots on
a gapped clock. This document gives what is seen at the ports and in the registers. Sizes, the
pipeline and the legal modes are derived in the specification (:doc:`specification`), whose
definitions of frame order, read lead, read advance and candidate positions are used here.

Cycles are counted on ``dclk``: cycle *n* is the period that follows rising edge *n*, and a register
loaded in cycle *n* shows its new value in cycle *n* + 1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 10 54

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``dclk``
     - 1
     - in
     -
     - device and link clock, 80 MHz
   * - ``drst_n``
     - 1
     - in
     - async
     - reset of the ``dclk`` and ``gclk`` logic, active low
   * - ``lane_data``
     - 256
     - in
     - dclk
     - lane *p* word in ``lane_data[32p+31:32p]``, first octet in bits 31 to 24
   * - ``lane_valid``
     - 8
     - in
     - dclk
     - lane *p* word is valid
   * - ``lane_somf``
     - 8
     - in
     - dclk
     - lane *p* word is the first word of a multiframe
   * - ``sysref``
     - 1
     - in
     - dclk
     - SYSREF, at least two cycles wide
   * - ``smp_data``
     - 384
     - out
     - gclk
     - slot *s* in ``smp_data[16s+15:16s]``, slot 0 the earliest sample
   * - ``smp_fstart``
     - 1
     - out
     - gclk
     - the row on ``smp_data`` is the first row of a multiframe
   * - ``smp_gclk_en``
     - 1
     - out
     - dclk
     - the rising ``dclk`` edge that ends this cycle is a ``gclk`` edge
   * - ``fclk``
     - 1
     - in
     -
     - pass-through clock, 90 MHz
   * - ``frst_n``
     - 1
     - in
     - async
     - reset of the pass-through, active low
   * - ``pt_in_data``, ``pt_in_valid``
     - 160, 1
     - in
     - fclk
     - pass-through input
   * - ``pt_out_data``, ``pt_out_valid``
     - 160, 1
     - out
     - fclk
     - pass-through output, three ``fclk`` cycles later
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - APB control
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - 32 each
     - in, out
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - pclk
     - APB response
   * - ``apb_irq``
     - 1
     - out
     - pclk
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     -
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     -
     - scan chains

Every output is driven from a register (``smp_gclk_en`` from the gap enable register, the APB
outputs from the response registers).

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its own clock.
The synchronized reset rises at the second rising edge after the port rises, so the registers behind it
first load at the third. In test mode the synchronizers are bypassed.

``drst_n`` alone
  The lane, buffer, crossbar, multiframe timer and sample logic return to reset. The active mode
  returns to its reset value (link disabled, every lane disabled), the pending set is cleared,
  SYSREF arming and capture are cleared, ``smp_gclk_en`` is 0 and ``smp_data`` and ``smp_fstart``
  are 0. The LMFC restarts with count 0 in the first cycle after the synchronizer releases. The APB
  registers keep their values. STATUS.DCLK_RESET rises at the second ``pclk`` edge after ``drst_n``
  falls and falls at the fourth ``pclk`` edge after the ``dclk`` synchronizer releases, in each case
  one edge later when the change meets an edge's setup and hold window. It shows every reset pulse,
  however short, and covers the ``dclk`` synchronizer. Software must commit a mode again after the
  reset.

``presetn`` alone
  The APB registers return to their reset values (including ERROR and IRQ_ENABLE). The active mode,
  a pending set already delivered to ``dclk``, SYSREF arming and the data path are not affected. A
  commit or arm that is in flight when ``presetn`` falls is either delivered whole, with the values
  written before the commit, or not at all. A snapshot that is taken on ``dclk`` in the few cycles
  before or after ``presetn`` falls can be lost with its events, while events that are only gathered
  when it falls set their ERROR bits after the reset. Software therefore reads LANE_STATUS after
  ``presetn`` rather than relying on ERROR for events near the reset. STATUS.DCLK_RESET reads 1 after
  ``presetn`` until the ``dclk`` reset state has crossed, two ``pclk`` edges after the APB logic leaves
  reset.

``frst_n`` alone
  The pass-through valid flags return to 0. The pass-through data registers have no reset and keep
  loading. Nothing else is affected.

No port accepts a transfer while the logic behind it is in reset. Lane words and SYSREF edges are
ignored while the ``dclk`` logic is in reset. ``pt_in_valid`` is ignored while the pass-through is in
reset. An APB access is not completed (``apb_pready`` stays 0) while the APB logic is in reset, and
an access whose setup phase falls in reset completes once the reset has been released. The APB master
must end a transfer that is in progress when ``presetn`` falls, as AMBA requires: the slave cannot
tell an access held across the reset from a new one, and would perform it again after the reset
(a commit would then deliver the reset values).

Lane input
----------

Lane *p* delivers one 32-bit word in each cycle in which ``lane_valid[p]`` is 1. Its octets are in
lane order, first octet in bits 31 to 24. ``lane_somf[p]`` marks the first word of a multiframe and
is only read with ``lane_valid[p]``.

A lane is written into its buffer only while it belongs to the pending or the active set, for one
multiframe after it leaves the active set, and as long as the old read schedule still reads it. A lane enters sync at a valid start-of-multiframe word,
which is written at address 0, and each following valid word is written at the next address. A cycle
with ``lane_valid[p]`` at 0 takes the lane out of sync, and words are ignored until the next valid
start-of-multiframe word. LANE_STATUS shows the sync state of the lanes whose write gate is open
(see below), and 0 for the others.

From release 1.1 a lane of the active set that leaves sync is reported in ERROR.LANE_LOST. Lane *p*
leaves sync in cycle *a* when it is in sync and ``lane_valid[p]`` is 0 in cycle *a*. The loss counts
when the lane belongs to the active set with ENABLE at 1 in cycle *a* + 1, the cycle in which the
lane's port register holds the word. At a mode change the new set is the active one from cycle B on,
so a loss in cycle B - 1 counts for the lanes of the new set. Cases that users meet:

- A lane that leaves the active set at a mode change reports no loss from cycle B - 1 on, although it is
  still written for one multiframe. A lane that joins the active set at B reports a loss only if it is
  in sync and then leaves sync. A set with ENABLE at 0 has no lanes, so after a change to it no loss
  is reported.
- A link drop on every lane in one cycle reports each lane of the active set that was in sync, and
  only those, with the same snapshot.
- A mode change whose empty multiframe is a relink gap drops the lanes of the old set while that set
  is still active, so each of them that was in sync reports a loss. Software that changes modes this
  way clears bits 23 to 16 of IRQ_ENABLE before the commit, and clears ERROR.LANE_LOST once
  STATUS.SCHEDULED has fallen.
- A lane out of sync stays out of sync until its next valid start-of-multiframe word, so a loss is
  reported once for each time the lane was in sync. ``drst_n`` takes every lane out of sync without
  a loss, since the active set returns to its reset value (ENABLE 0).
- The snapshot that carries a loss can still show the lane in sync in LANE_STATUS, when the loss falls
  in the cycle in which the snapshot is taken on ``dclk``. The next snapshot shows it out of sync, so
  software that reads LANE_STATUS on the interrupt reads it again 8 ``pclk`` cycles later.

A lane's sync state is kept only while its write gate is open. A lane that leaves the sets keeps the
state it had when its gate closed, and takes it up again when the gate reopens in the pending set. A
stale state can therefore show in LANE_STATUS until the lane's next start-of-multiframe word, which
arrives long before the lane can join the active set. LANE_STATUS shows a lane while its write gate is
open, which includes the multiframe after it leaves the active set.

A word presented in cycle *a* is written into the buffer at the end of cycle *a* + 1 and read at the
end of the cycle in which its read address is loaded plus one. The release delay of a word is the
number of cycles from its write to its read. Each lane is read from its first read cycle onwards
(the cycle in which read index -advance is presented, see the specification). The start-of-multiframe
word of each multiframe must give a release delay of 1 to W - 1 cycles. In terms of first read cycles
this is the lane error rule:

- While a lane is in sync, exactly one valid start-of-multiframe word must be presented strictly
  between two consecutive first read cycles of that lane.
- A start-of-multiframe word presented in a first read cycle, two of them between consecutive first
  read cycles, or none between two first read cycles of a lane that stayed in sync, sets that lane's
  bit in ERROR.LANE_SKEW. The window looks back at most one multiframe and never past the lane's
  previous first read, so a lane that was idle for a while, or a multiframe that grew at a change, is
  not flagged for old words.
- A multiframe with two start-of-multiframe words in its window delivers no word, and the second
  start word also ends the delivery of the lane's multiframe that is still being read, so its rows
  stop at that point.
- The rule cannot tell a lane that arrives 1 to W - 1 cycles too late from one that arrives W - 1 to 1
  cycles early for the next multiframe: such a lane is read one multiframe late with no error. The link
  layer's lane alignment must keep every lane within the residence window.

A word is delivered only when it was received valid and in sync, in the multiframe that the read
expects, and not in an empty multiframe of a mode change. A frame word is valid when every lane word
that it takes octets from is delivered. Row *r* of a multiframe is delivered exactly when every frame
word of that multiframe from 0 to z_r is valid, so from the first row that is not delivered no later row
of the multiframe is, and ``gclk`` has no edge for them. A frame word can take octets from a lane word
that carries none of the row's own octets, so this rule is stricter than one on the row's octets alone.
Every row that is delivered leaves exactly once.

SYSREF and the LMFC
-------------------

``sysref`` is registered at the pad. A rising edge of SYSREF is a cycle *a* in which ``sysref`` is 1
on the port after a cycle in which it was 0.

After ``drst_n`` the LMFC count is 0 in the first cycle out of reset and counts modulo W of the active
mode. A cycle with count 0 is an LMFC boundary.

Arming is a one-shot capture, the programmable capture described in the reference article on
JESD204B subclass 1 and subclass 2 deterministic latency, section "SYSREF capture options". Writing
CONTROL.ARM arms the capture. The next rising edge of SYSREF, at cycle *a*, is captured: the LMFC
count becomes 0 in cycle *a* + 2, so that cycle and every W cycles after it are boundaries, the
capture disarms, and STATUS.CAPTURED is set. Arming while armed has no further effect. A capture also
restarts the cycle count used for mode changes (below).

A capture that falls on an existing boundary restarts the count and moves nothing. A capture that moves
the LMFC restarts the read schedule at the new boundaries from read index -3, as at a mode change. The
restarted schedule shows index -3 in cycle *a* + 2 + RBD - LEAD - 3, with RBD and LEAD of the set that
is active after the capture. When RBD - LEAD is below 3, it waits for the first new boundary whose
index -3 falls in cycle *a* + 2 or later. The old schedule reads on until the restarted one shows index
-3, so only the rows of the multiframe that it is reading then can be lost. A second capture before
that cycle moves the start again by the same rule, unless it falls on the first capture's boundaries,
and the old schedule reads on until the new start.

A capture whose count-zero cycle *a* + 2 is at or before the boundary B of a scheduled change cancels
the schedule, and the set stays pending and is scheduled again on the new count. The old schedule then
reads on through the multiframe that the change would have left empty. If it has already ended there,
or if the new set's schedule has already started (when RBD - LEAD of the new set is below 3), the
active set's schedule restarts as above, also for a capture on an existing boundary, and a schedule
already started for the cancelled set reads nothing after cycle *a* + 1. A capture with *a* + 2 after B
completes the change, and if it moves the LMFC, restarts the schedule with the new set. The old set's
schedule then still ends after index 0 of its empty multiframe.

After a capture, every later rising edge of SYSREF is monitored against the LMFC, as in the same
article's valid window around the LMFC. The edge's phase is the LMFC count in cycle *a* + 2, recorded
in SYSREF_STATUS.PHASE. The edge is in the window when the phase is at most WINDOW or at least
W - WINDOW. An edge outside the window sets ERROR.SYSREF_WINDOW. Monitoring never moves the LMFC.
SYSREF_STATUS.EDGES counts the edges seen since the last capture, not counting the captured edge,
saturating at 65,535. Edges before the first capture are ignored.

Sample output
-------------

A row is 24 samples in frame order, slot 0 the earliest. A 16-bit sample fills its slot, most
significant bit in bit 15. A 12-bit sample is aligned to bit 15, with bits 3 to 0 at 0. Tail bits are
never output.

``gclk`` is ``dclk`` passed by the output gate. It has a rising edge at the end of cycle *c* exactly
when ``smp_gclk_en`` is 1 in cycle *c*, and that edge launches one row onto ``smp_data``, where it
stays until the next ``gclk`` edge. ``smp_fstart`` is 1 with the first row of each multiframe and 0
with the others. The row of a multiframe at LMFC boundary B that completes with frame word z is on the
port from cycle B + RBD - lead + z + 5, so the first row of every multiframe is on the port from cycle
B + RBD + 5 in every mode. In each multiframe the pattern of ``gclk`` edges is the same, and its duty
is 4L / (3N') for exact packing.

The latency count of a row is the cycle in which it is first on the port, less the cycle in which a
lane word read in its completing cycle was presented, less that word's release delay. It is 5 in
every mode.

Pass-through
------------

``pt_in_data`` and ``pt_in_valid`` pass three ``fclk`` registers and appear on ``pt_out_data`` and
``pt_out_valid`` three ``fclk`` cycles later, unchanged. The pass-through shares nothing with the
other clocks. ``pt_out_data`` is undefined after power-up until the first word has passed.

APB access
----------

The register file follows APB (AMBA 3). Every output is registered. The response of an access is
computed at the end of the first cycle in which ``apb_psel`` is 1 and no response is being given, so
an ordinary access completes in its first access cycle, without a wait state. A write takes effect,
and a read samples its register, at that same edge.

- A write to CONTROL with COMMIT or ARM at 1 waits (``apb_pready`` 0) until the request has been
  answered by the ``dclk`` side, then completes. ``apb_pslverr`` is 1 if the request was refused. With
  80 and 50 MHz clocks this takes six wait states.
- ``apb_penable`` is not needed by this rule and is not read.
- An access to an address outside the map completes with ``apb_pslverr`` 1 and has no effect.
- Writes to read-only registers and reserved bits are ignored. Reserved bits read 0.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Address
     - Register
     - Access
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x4A544C01
   * - 0x004
     - CONTROL
     - WO
     - reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x00000000, DCLK_RESET as the ``dclk`` reset state
   * - 0x00C
     - ERROR
     - W1C
     - 0x00000000
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x00000000
   * - 0x014
     - LANE_STATUS
     - RO
     - 0x00000000
   * - 0x018
     - SYSREF_STATUS
     - RO
     - 0x00000000
   * - 0x020
     - MODE_FRAME
     - RW
     - 0x00010107
   * - 0x024
     - MODE_MULTIFRAME
     - RW
     - 0x01000017
   * - 0x028
     - MODE_TAIL
     - RW
     - 0x00000000
   * - 0x02C
     - MODE_LANES
     - RW
     - 0x00FAC688
   * - 0x030
     - MODE_ADVANCE
     - RW
     - 0x00000000
   * - 0x034
     - MODE_WINDOW
     - RW
     - 0x00000001
   * - 0x040 to 0x054
     - ACTIVE_FRAME, ACTIVE_MULTIFRAME, ACTIVE_TAIL, ACTIVE_LANES, ACTIVE_ADVANCE, ACTIVE_WINDOW
     - RO
     - the active set, laid out as MODE_FRAME to MODE_WINDOW; 0x00000000 while the ``dclk`` logic is
       in reset and before the first status snapshot. The active set's own reset value is 0x00010107,
       0x01000017, 0x00000000, 0x00FAC688 (ENABLE 0), 0x00000000, 0x00000001.

CONTROL
  Bit 0 COMMIT: 1 delivers the mode registers (MODE_FRAME to MODE_WINDOW) to the ``dclk`` side as the
  pending set. Bit 1 ARM: 1 arms the SYSREF capture. With both bits at 1, both requests are made and
  the access completes when both are answered.

STATUS
  Bit 0 DCLK_RESET, bit 1 ARMED, bit 2 CAPTURED, bit 3 PENDING (a set waits to become active), bit 4
  SCHEDULED (its boundary has been chosen; it stays 1 until the later of B and the start of the new
  read schedule in cycle B + RBD_new - LEAD_new - 3), bit 5 RUNNING (the active set has ENABLE
  at 1).

ERROR
  Bit 0 SYSREF_WINDOW, bit 1 UNPACK_MISS (a delivered row needed a position outside a slot's
  candidate list; that slot is output as 0 and the other slots are unchanged), bit 2 DROPPED (valid data in the empty multiframe of a mode change),
  bits 15 to 8 LANE_SKEW, one per physical lane, bits 23 to 16 LANE_LOST, one per physical lane (a
  lane of the active set left sync, see "Lane input"; release 1.1 on, reserved and 0 in release 1.0).
  Each bit is set by its event and cleared by writing 1. Events reach ERROR with a status snapshot, so
  a snapshot that arrives at the clearing write's edge leaves its bits set, and an event that happened
  on ``dclk`` shortly before the write but arrives with a later snapshot sets its bit again after the
  clear. A snapshot carries every event since the previous one, so events of one cycle, such as a
  link drop on every lane, set their bits at the same ``pclk`` edge.

IRQ_ENABLE
  The same bits as ERROR, LANE_LOST included. ``apb_irq`` is 1 while any enabled ERROR bit is 1, one ``pclk`` cycle after
  the bits change.

LANE_STATUS
  Bits 7 to 0: lane in sync, one per physical lane.

SYSREF_STATUS
  Bits 7 to 0 PHASE of the last monitored edge, bits 31 to 16 EDGES.

MODE_FRAME
  Bits 2 to 0 L - 1, bit 8 NP16 (1 for N' = 16, 0 for N' = 12), bits 23 to 16 F - 1.

MODE_MULTIFRAME
  Bits 4 to 0 K - 1, bits 15 to 8 RBD in cycles, bits 27 to 24 LEAD in cycles.

MODE_TAIL
  Bits 7 to 0 N, the samples in one lane's frame when frames carry tail bits, 0 for exact packing.

MODE_LANES
  Bits 23 to 0 LANE_MAP, the physical lane of logical lane *l* in bits 3l+2 to 3l. Bit 31 ENABLE.

MODE_ADVANCE
  Bits 15 to 0, the read advance of physical lane *p* in bits 2p+1 to 2p.

MODE_WINDOW
  Bits 7 to 0 WINDOW, the SYSREF window half-width in cycles.

The mode registers hold the values to be committed, and are not checked by the hardware. LEAD,
the advances and N are derived from L, M, S, N', F and K as the specification says, and the reference
model computes them. M and S reach the hardware only through F, N and LEAD. A mode outside the legal
set gives undefined rows. In a legal mode that the candidate lists do not cover, each slot whose
position is missing is output as 0 and sets UNPACK_MISS, and the other slots are unchanged. Rows of a
set outside the legal set can differ between releases 1.1 and 1.2, since release 1.2 learns from the
selects which staged words a mode takes (design review LP4).

Status crossing
  STATUS (but DCLK_RESET), LANE_STATUS, SYSREF_STATUS, ACTIVE_* and the events behind ERROR reach the
  APB side as one snapshot, refreshed continuously by a four-phase handshake. A read returns the last complete snapshot, so a read that races an update returns the
  snapshot before or after it, never a mixture. While STATUS.DCLK_RESET is 1 these registers read 0,
  and after it they read 0 until the first snapshot, so a read returns either a whole snapshot or
  zeros with DCLK_RESET at 1 or just fallen. Events are never lost or counted twice, except that a
  ``dclk`` reset clears events that the ``pclk`` side has not yet taken (a snapshot already taken on
  ``dclk`` but not yet on ``pclk`` is lost with them), and except near ``presetn`` (see "Resets"). The
  snapshot repeats every 8 ``pclk`` cycles. With the clocks at 80 and 50 MHz, an event in ``dclk``
  cycle *c* sets its ERROR bit at a ``pclk`` edge from the second to the eighteenth after the end of
  cycle *c*, which covers one snapshot missed by a cycle and the synchronizers on both ways.

Commits and mode changes
------------------------

A commit delivers the mode registers as one set over a four-phase handshake. The values are copied at
the commit into transfer registers that ``presetn`` does not clear, and the ``dclk`` side copies them
only while the request is up. Outcomes where requests meet:

- A commit while no set is scheduled replaces the pending set, whether or not one was pending.
- A commit while a set is SCHEDULED is refused (``apb_pslverr``) and has no effect. SCHEDULED lasts
  until the new read schedule has started, so that a second change cannot overtake the first one's
  switch of schedules.
- A commit or an arm is refused and has no effect when a STATUS read set up at the same ``pclk`` edge
  would return DCLK_RESET at 1, when STATUS.DCLK_RESET is 1 as the request would start, or when
  STATUS.DCLK_RESET rises before the ``dclk`` side's answer has reached ``pclk``. Nothing is
  replayed when the reset ends. For a request left unanswered when ``drst_n`` falls, ``apb_pready``
  and ``apb_pslverr`` rise at the fourth ``pclk`` edge after the fall, or at the fifth when the fall
  meets an edge's setup and hold window.
- An arm while armed completes normally and changes nothing.
- A second commit or arm waits until the handshake of the previous one has returned to idle. After
  ``presetn`` a new request also waits four ``pclk`` cycles before it starts or is refused, so that an
  acknowledge still on its way for a withdrawn request is not taken as the answer to the next one, and
  the ``dclk`` reset state has crossed.
- A commit answered just before the ``dclk`` logic enters reset may complete with or without
  ``apb_pslverr``; either way the reset discards the set.
- The ``dclk`` side decides on SCHEDULED one cycle before it takes the set. A commit that arrives in
  the cycle in which a boundary D is chosen is taken: the schedule is cancelled and the new set is
  scheduled on its own count.
- D is not chosen while a schedule start from an earlier change or a capture is still to come, so a
  commit just after a capture can be scheduled one or more qualifying boundaries later.

A pending set becomes active at an LMFC boundary of the active mode. First the cycle count since the
last capture (or since the ``dclk`` reset, before any capture) is reduced modulo the new multiframe
length W_new, which takes 77 cycles from the set's arrival on ``dclk`` and starts again at each capture
while the set is pending. The set is then scheduled at the first boundary D of the
active mode at which D + 4 W_old has a count that is a multiple of W_new, and becomes active at
B = D + 4 W_old. The count is 64 bits wide and never wraps in practice. The transmitter's LMFC and
ours therefore stay aligned across a change of multiframe length.

Every change needs one empty multiframe: the last multiframe of the old length, counted on each lane
from its own start-of-multiframe. This is the multiframe that the old schedule would read from lane
*p*'s first read cycle B - W_old + RBD_old - LEAD_old - advance_old[p]. A relink gives such a gap. Its
words are never delivered, and a valid start-of-multiframe received for it sets ERROR.DROPPED. The read
schedule of the new mode starts three cycles before B + RBD_new - LEAD_new, and the old schedule ends
there. The specification states when the two schedules do not overlap, and the reference model checks
it for a given pair of modes.

A lane's write gate opens when it enters the pending set, and closes one multiframe after it leaves
the active set. The read, staging and crossbar stages each use the mode of the multiframe that they
hold, so a change moves through the pipeline with its data and the latency does not change when RBD
does not.

Test ports
----------

In functional operation ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1 every clock gate
is open, every reset synchronizer passes its port, and both SRAM ports are deselected. The scan chains
run from ``scan_in[c]`` to ``scan_out[c]`` while ``scan_en`` is 1, and ``scan_out`` is 0 while
``scan_en`` is 0 (in the RTL, before the chains are stitched, it is always 0).
