Kilgore-JTL specification
=========================

Kilgore-JTL is the JESD204B receive transport layer of the satellite receiver. It takes eight lanes of
decoded octets from the link layer, holds each lane in its own elastic buffer until the SYSREF-aligned
release point, restores frame order with an octet crossbar, unpacks the samples with a nibble
crossbar, and presents 24 sample slots of 16 bits on a gapped clock. A 160-bit pass-through bus on its
own clock crosses the block from west to east. The block is one flat level, ``kilgore_jtl``, in
sky130hd with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros and about 67,000 standard cells.

The ports, resets, registers and the rules where requests meet are in :doc:`interface`. This document
defines the behaviour behind them, derives the main sizes, and gives the floorplan, the clock trunk and
the power grid. The design review of this plan is kept in :doc:`design_review`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Registers
     - Use
   * - ``dclk``
     - port, north centre
     - 12.5 ns
     - about 4,100
     - link clock, lanes, buffers, crossbars, both SRAM ports
   * - ``gclk``
     - gap gates on ``dclk``
     - 12.5 ns
     - 385
     - sample output registers, at most 8 of 9 edges
   * - ``fclk``
     - port, west
     - 11.111 ns
     - 483
     - pass-through only
   * - ``pclk``
     - port, east
     - 20 ns
     - about 400
     - APB

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. ``gclk`` is a divide-by-one
generated clock of ``dclk`` defined on the outputs of the five gap gates, so every ``dclk`` edge is
checked and ``dclk`` to ``gclk`` paths are single-cycle paths. The consumer learns which edges carry
data from ``smp_gclk_en``, the registered gap enable that also drives the gates. ``fclk`` and
``pclk`` are asynchronous to ``dclk`` and to each other.

In ``shift`` every clock runs at 40 ns, ``scan_en`` and ``test_mode`` are 1, every clock gate is held
open through its test enable, each reset synchronizer passes its port, and the SRAMs are deselected.
In ``func`` both test inputs are 0.

Crossings
~~~~~~~~~

- ``pclk`` to ``dclk``, commit and arm. The commit copies the mode registers into transfer registers
  that ``presetn`` does not clear, then raises a request level that crosses a two-flop synchronizer.
  The ``dclk`` side copies the transfer registers while the request is up and raises its acknowledge
  level, which returns through a synchronizer that ``presetn`` sets to 1. Each side lowers only its
  own level. The transfer registers load only while the request and the synchronized acknowledge are
  both low, so they are stable whenever ``dclk`` can copy them. A ``presetn`` in the middle of a
  commit therefore delivers either the whole new set or nothing, and a reset of either side alone
  creates no request and loses no acknowledge.
- ``dclk`` reset state to ``pclk``. The synchronized ``dclk`` reset also drives a reset synchronizer
  on ``pclk``, which asserts at once and releases two ``pclk`` edges after the ``dclk`` logic leaves
  reset, so that no reset pulse is missed. Its output asserts asynchronously, so the ``pclk`` logic
  takes it as data only through a two-flop synchronizer that ``presetn`` sets to the reset state. The
  commit and arm handshakes, the status copy and STATUS.DCLK_RESET all read that synchronizer, and
  every ``pclk`` register sees the state change at the same edge. While it shows reset, a commit or
  arm is withdrawn and answered with ``apb_pslverr``, so no request is left standing to be replayed
  when ``dclk`` leaves reset. A request also needs the state from before the edge that took it, one
  more register behind the synchronizer, so that it is refused whenever a read taken at that edge
  returns DCLK_RESET at 1.
- ``dclk`` to ``pclk``, status. A continuous four-phase snapshot loop carries the status, the active
  set and the events accumulated since the previous snapshot. The held words are stable while the
  synchronized acknowledge qualifies them.
- ``fclk`` shares nothing with the other clocks. Each reset has its own synchronizer.

Modes of the link
-----------------

A mode is L, M, F, S, N' and K, with the lane map, the lane set, the release buffer delay (RBD), the
read lead and the per-lane read advance. The block accepts every JESD204B set within these bounds:

- 1 to 8 lanes, M up to 16, S up to 32, N' of 12 or 16, F up to 256.
- Exact packing when M x S x N' is a multiple of 8L. Then F = M x S x N' / (8L) and samples are packed
  back to back across the frame, so a sample may straddle two lanes.
- Otherwise tail packing when M x S is a multiple of L. Each lane's frame then holds n = M x S / L
  whole samples followed by tail bits, and F = ceil(n x N' / 8). Tail bits occur only for N' = 12 with
  odd n, as four bits at the end of each lane's frame. Two quad ADCs on eight lanes with N' = 12
  (L = 8, M = 8, S = 1, F = 2) are such a mode.
- K with 17 <= K x F <= 1024, K <= 32, K x F a multiple of 4, and K x M x S a multiple of 24, so that
  every multiframe fills whole output rows and starts in slot 0.
- The staging rule below.

In frame order a frame's octets are logical lane 0's F octets, then lane 1's, up to lane L - 1. Samples
run converter-major within a frame. We number the stream of a multiframe in nibbles. Sample *i*
(counted from the start of the multiframe) has its most significant nibble at

.. math::

   b_i = \frac{N'}{4} i + t \left\lfloor \frac{i}{n} \right\rfloor

with t = 1 for tail packing and 0 for exact packing, because tail packing inserts one nibble after
every n samples. A lane word carries four octets, the first in bits 31 to 24, and lane octet *u* of a
multiframe (u = frame x F + octet in frame) lies in word u div 4.

The multiframe length is W = K x F / 4 cycles, 5 to 256. The SRAM holds 256 words, so one multiframe
of up to 1,024 octets fits each lane's buffer.

Staging rule and read advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame word *z* (0 to W - 1) holds the frame-order octets 4Lz to 4Lz + 4L - 1. Octet *j* comes from
logical lane (j div F) mod L, lane octet u = ((j div F) div L) x F + j mod F. Each physical lane *p*
reads word *i* + adv[p] at read index *i*, and keeps the three words before it in staging registers,
so when frame word *z* is assembled the lane offers words z + adv[p] - d at depth d = 0 to 3. A mode is
legal only when each lane has an advance of at most 3 that places every word it must give to every
frame word of the multiframe at a depth from 0 to 3. The advance of a lane is the smallest such value.
Words with an index of W or more belong to the next multiframe, since the lane stream is continuous.
Because K x F is a multiple of 4, every multiframe holds whole repeats of the pattern, so the rule
depends on L and F alone. The depth limit decides every refusal: a lane's first octet of a frame always
lies at or below the current frame word, so the deepest word a lane gives is at least its advance.

Each extra staged word would add 32 candidates to all 256 output bits of the octet crossbar, so
deeper staging is not offered. The reference model lists the formats that the rule refuses, with
the words each needs. Examples: L = 4, M = 8, S = 8, N' = 16 (F = 32) needs an advance of 6, and
L = 8, M = 12, S = 5, N' = 16 (F = 15) needs five words of lane 1 in frame word 4.

Of the 4,363 frame formats within the bounds above, 362 have no legal K and 2,657 are refused by the
staging rule. The remaining 1,344 formats (203 with tail bits) give 9,180 legal modes with their K.

Rows and read lead
~~~~~~~~~~~~~~~~~~

Row *r* holds samples 24r to 24r + 23. Its end octet is R_r = ceil((b_{24r+23} + N'/4) / 2), one past
the last octet that carries a nibble of the row, and it completes with frame word z_r = (R_r - 1) div
4L. No design can emit a row before its last octet has been read, so we count the latency on the lane
word that completes a row.

The read lead of a mode is z_0, the frame word that completes row 0, from 1 (eight lanes) to 11 (one
lane, N' = 16). A row is at least 36 octets, more than one frame word, so the lead is never 0.
Every lane starts reading that many cycles ahead of the release point, so row 0 of
every multiframe completes in the same cycle in every mode.

Data flow and pipeline
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Register
     - Place
   * - s0
     - a
     - lane input register (word presented in cycle a, loaded at its end)
     - north band, above the lane's SRAM
   * - s1
     - a + 1
     - SRAM write, port 0
     - write edge of the SRAM
   * -
     -
     - residence in the buffer, the release delay d
     -
   * - r0
     - x
     - read address register, read index i presented in cycle x
     - next to port 1
   * - r1
     - x + 1
     - SRAM read latch, data after the falling edge
     - read edge of the SRAM
   * - r2
     - x + 2
     - read register and staging shift
     - south side of the SRAM, staging next to the crossbars
   * - r3
     - x + 3
     - octet crossbar into the frame word register
     - south band centre
   * - r4
     - x + 4
     - unpack crossbar into the output registers on ``gclk``
     - south band, at the sample pins

For the multiframe at LMFC boundary B, the release point is P = B + RBD and read index *i* is
presented in cycle x = P - lead + i. The release delay of a word presented in cycle *a* is
d = (x + 1) - (a + 1), the cycles from its SRAM write to its SRAM read. The row that completes with
frame word *z* is launched by the ``gclk`` edge that ends cycle x + 4 and is on the port from cycle
x + 5. The latency count is therefore (x + 5) - a - d = 5 cycles in every mode, against a bound of 7,
and the first row of every multiframe leaves in cycle B + RBD + 5. The two spare cycles are kept for
the layout.

Residence must be 1 to W - 1 cycles. A lane's first read is the read of its word 0, at read index
-adv[p], so its start-of-multiframe word must be presented in a cycle *a* with
P - lead - adv[p] - (W - 1) <= a <= P - lead - adv[p] - 1. A residence of exactly W would read and
write one address in one cycle. This is the lane error rule of :doc:`interface`, stated on each lane's
own first read.

Octet crossbar and select generator
-----------------------------------

Each of the 32 frame-word octets selects one of 128 candidates: 8 physical lanes, 4 depths and 4 bytes.
The select generator follows the octet positions from one frame word to the next by adding 4L octets
in lane-frame units, with the quotients and remainders of 4L by F and by L prepared when the mode is
loaded, so no division is in the per-cycle path. Octets from 4L to 31 are unused.

Staging depths in use
~~~~~~~~~~~~~~~~~~~~~

In release 1.2 a staged word that no select of the mode takes holds its value, so that its wires to the
crossbars stay still. In the workload's mode (L = 8, F = 2, advance 0) every octet comes from depth 0,
and the three staged words of each lane, 768 bits that fan out to 32 octet positions each, drew 19 mW
of the 178 mW of release 1.1 (run R27).

The selects of a schedule repeat every F / gcd(4, F) frame words, which divides W in every legal mode.
After index -3 of a schedule the select generator marks every depth of every lane in use, and over the
next two whole multiframes it records which (physical lane, depth) pairs the selects of positions below
4L take. From then on lane *p* loads its staged word at depth *d* only if the selects took depth *d* or
deeper of that lane. A lane loads every depth while it is not read and before index 0 of a schedule,
which covers the cycles in which the previous schedule's learning is still in force; learning starts in
the cycle of index -3, a cycle ahead of that. The valid bits
shift on every cycle as before. Every port behaves as in release 1.1; the reviewed cases are in
:doc:`design_review`, "Release 1.2 review".

Bit columns
~~~~~~~~~~~

Bit *b* of every frame-word octet only takes bit *b* of a source octet, and bit *k* of every output
nibble only takes bit *k* of a window nibble, which is bit *k* or *k* + 4 of a frame-word octet. The
path from the staging words to the sample registers therefore splits into four independent bit
columns. Column *k* takes stage bits *k* and *k* + 4 of every byte (256 bits), holds octet bits *k*
and *k* + 4 of the frame word, nibble bit *k* of the window, and bit *k* of every output nibble. Each
column keeps its own registered copy of the octet and unpack selects, so only binary select words
cross between columns and the decoders stay inside them. An unstructured placement of the two
crossbars made every net span the whole crossbar area, and global routing overflowed by about
228,000 tracks; the columns halved that (run records R4 and R6). The copies add about 1,100
registers.

Unpack window and candidates
----------------------------

The unpack stage holds the last 144 nibbles of the stream, ending at the end of the current frame word.
Position *rel* counts back from that end, so the last nibble of frame word *z* is rel = 1 and stream
nibble *b* sits at rel = 8L(z + 1) - b. Slot *s* of row *r* carries sample 24r + s, whose most
significant nibble is at rel_s = 8L(z_r + 1) - b_{24r+s}. A 16-bit sample takes positions rel_s to
rel_s - 3 into bits 15 to 0. A 12-bit sample takes rel_s to rel_s - 2 into bits 15 to 4, and bits 3 to
0 are 0. Over all legal modes rel_s lies between 1 and 144, which fixes the window.

Each slot has an ordered candidate list of at most 64 positions. The list begins with every position
that an exact-packing mode needs, in ascending order, followed by the positions that tail packing
needs, most used first. The unpack crossbar of slot *s* offers the first ``UNPACK_SOURCES`` entries of
its list, or zero. The reference model builds the lists and writes them into the RTL's table package.
Exact packing needs at most 15 positions per slot, so every exact-packing mode is covered at any
setting from 40 to 64. Tail packing needs up to 65 (slot 2), so ``UNPACK_SOURCES`` decides which
tail-packed lane and frame combinations are reached. Throughput never depends on it.

.. list-table:: Legal modes covered, from the reference model
   :header-rows: 1

   * - ``UNPACK_SOURCES``
     - 40
     - 44
     - 48
     - 52
     - 56
     - 60
     - 64
   * - Modes covered
     - 8,857
     - 9,036
     - 9,131
     - 9,151
     - 9,157
     - 9,177
     - 9,179
   * - Share of 9,180
     - 96.48%
     - 98.43%
     - 99.47%
     - 99.68%
     - 99.75%
     - 99.97%
     - 99.99%

One mode is out of reach even at 64: L = 7, M = 7, S = 7, N' = 12, F = 11 (n = 7), K = 24 needs a
65th position in slot 2. The window is exactly tight: the largest position any mode needs is 144.

Gap generator and output
------------------------

The gap generator opens the output gate for each row in cycle x + 4 of the frame word that completes
it, so the pattern follows the data and is the same in every multiframe. Its enable is computed in
cycle x + 3 and registered, because the gates sit at trunk taps and see an early clock. With exact
packing the duty is 4L / (3N'): 8/9 at eight lanes and N' = 12, and 2/3 at N' = 16. One multiframe
gives K x M x S / 24 rows over its W cycles.

Elastic buffer and lane validity
--------------------------------

Word addresses are relative to the multiframe. A lane's write address is 0 at a valid
start-of-multiframe word and advances with each valid word, and its read address is the read index
plus its advance, modulo W into the next multiframe. All lanes share one read schedule, and each lane
is checked against its own first read.

The SRAM's 32 bits all carry data, so validity is kept beside it. For each lane and multiframe we keep
the valid extent, the number of words received valid and in sync from its start-of-multiframe word
onwards. At most two multiframes of a lane are in the buffer at once (residence is below one
multiframe), so two extents per lane are enough, and they follow the alternation of starts and first
reads that the lane error rule requires. A word is delivered only when it lies inside its multiframe's
extent, the multiframe is the one the read expects, and it is not an empty multiframe of a mode
change. Its valid bit travels with it through the read register and staging. A row is delivered only
when every word that carries one of its octets is, and from the first row of a multiframe that is not
delivered the gate stays closed to the end of the multiframe. When the link drops and ``lane_valid``
stays low, each good row therefore leaves exactly once, and no row of stale buffer contents follows.

Multiframe timer
----------------

The SYSREF pad register feeds an edge detector. Arming and the one-shot capture, and the monitoring
of later edges against a programmable window around the LMFC boundary, follow the SYSREF capture
features of the reference article on JESD204B subclass 1 and subclass 2 deterministic latency (its
discussion of arming the capture after the expected edge and of a valid window around the LMFC). The
timings are in :doc:`interface`.

The timer keeps a 64-bit count of cycles since the last capture, or since the ``dclk`` reset before
any capture. At 80 MHz it wraps after about 7,300 years. A 32-bit count would wrap after 54 s, and
since 2^32 is not a multiple of 3, a change from a 12-cycle to a 9-cycle multiframe would then wait
forever, and other pairs would change at the wrong phase.

Mode changes
------------

A pending set becomes active at an LMFC boundary of the active mode. When a set is loaded, a serial
divider reduces the count modulo W_new in about 70 cycles, and a second counter then tracks that
remainder. At each boundary D of the active mode the scheduler tests whether D + 4 W_old has a count
that is a multiple of W_new. If so, the change is scheduled for B = D + 4 W_old. The transmitter's
LMFC and ours then stay aligned. The four multiframes of notice let every lane know which of its
multiframes is the last old one before that multiframe's start can arrive: a lane's first read of
multiframe *n* lies at B_n + RBD - lead - adv[p], no earlier than B_n - W - 2.

Every change needs one empty multiframe, the last one of the old length, counted on each lane from its
own start-of-multiframe. One read port cannot serve the last old words and earlier new words in one
cycle, and the empty multiframe frees the port. Choosing the last old multiframe, not the first new
one, matters when the old multiframe is long. For example, from L = 1, M = 8, S = 1, N' = 16, F = 16,
K = 30 (120 cycles, RBD 100) to L = 1, M = 1, S = 1, N' = 16, F = 2, K = 24 (12 cycles), old reads run
until about 100 cycles after the boundary while new word 0 must be read within 12. With the last old
multiframe empty, old reads end a multiframe earlier.

The new schedule starts three cycles before B + RBD_new - lead_new (for the lanes' advance), and the
old one ends there. The old schedule's last useful frame word, W_old - 1 of the multiframe at
B - 2 W_old, is read in cycle B - W_old + RBD_old - lead_old - 1. The schedules do not overlap when

.. math::

   W_{old} + RBD_{new} - lead_{new} - 3 \ge RBD_{old} - lead_{old}

With equal RBD this needs W_old >= lead_new - lead_old + 3, which every change between the modes
of the test plan meets. The reference model checks it for any pair. The condition takes index -3 for
every lane, whatever its advance, so it is conservative. A change that keeps lead, advance and RBD
would not need the empty multiframe at all, but we keep one rule for every change. Latency is fixed across a change
only when RBD stays the same, because the first row of a multiframe leaves at B + RBD + 5.

A lane's write gate opens when the lane enters the pending set and closes one multiframe after it
leaves the active set. The read, staging and crossbar stages use the mode of the multiframe that they
hold.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Buffer depth
     - 256 words per lane
     - K x F <= 1,024 octets, one multiframe; residence below one multiframe
   * - Staging
     - 3 words per lane plus the read register
     - advance and depth of at most 3 (staging rule)
   * - Octet crossbar
     - 32 outputs of 128 candidates
     - 8 lanes x 4 depths x 4 bytes
   * - Unpack window
     - 144 nibbles
     - largest rel_s over all legal modes
   * - Unpack candidates
     - ``UNPACK_SOURCES`` per slot, 40 to 64
     - exact packing needs 15, tail packing up to 65
   * - Read lead
     - 1 to 11 cycles
     - z_0 = (3N' - 1) div 4L for exact packing
   * - Latency count
     - 5 cycles
     - s0, s1, r1 to r4; bound 7
   * - Mode change notice
     - 4 old multiframes
     - first read at B_n - W - 2 or later
   * - Count since capture
     - 64 bits
     - no wrap in the mission
   * - Throughput
     - 20.48 Gb/s
     - one 256-bit lane word per cycle at 80 MHz

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Lane input (x8)
     - ``jtl_lane_in``
     - dclk, lane write gate
     - port registers, sync, write address, valid extent
   * - Elastic buffer (x8)
     - ``jtl_lane_buffer``, ``jtl_sram_256x32``
     - dclk, lane read and staging gates
     - SRAM, read address, read register, staging, lane error rule
   * - Multiframe timer
     - ``jtl_lmfc``
     - dclk
     - SYSREF capture and window, LMFC, count, mode changes, read schedule, gate enables
   * - Frame path
     - ``jtl_frame_path``
     - dclk, gclk
     - holds the units below, with the crossbars in four bit columns (``jtl_xbar_column``)
   * - Select generator
     - ``jtl_select_gen``
     - dclk, south gate 2
     - octet and unpack selects; each bit column registers its own copy
   * - Octet crossbar
     - ``jtl_octet_xbar``
     - dclk, octet gates
     - 32 frame-word octets in frame order
   * - Unpack crossbar
     - ``jtl_unpack_xbar``
     - dclk, south gates
     - 144-nibble window and 96 output nibbles
   * - Gap generator and output
     - ``jtl_gap_gen``, ``jtl_sample_out``
     - dclk, gclk
     - gate enable, row delivery, output registers, frame start
   * - Registers
     - ``jtl_apb_regs``, ``jtl_cfg_cdc``
     - pclk, dclk
     - APB register file, commit, arm and status crossings, interrupt
   * - Pass-through stage (x3)
     - ``jtl_pt_stage``
     - fclk
     - one register stage of the 160-bit bus and its valid
   * - Wrappers
     - ``jtl_clock_gate``, ``jtl_sync``, ``jtl_reset_sync``
     - any
     - ``sky130_fd_sc_hd__sdlclkp_4``, two-flop synchronizer, reset synchronizer with test bypass

The cell count of each unit at the first synthesis, and the choice of ``UNPACK_SOURCES`` that follows
from it, are recorded in the run records (run R1). The plan's 34,000 cells assumed crossbars of mux4
cells. Synthesis builds the 128-way and 40-way choices from AOI222 and NAND decode trees instead,
which take about twice the cells for about 40% less area, so the design counts 60,291 cells at
``UNPACK_SOURCES`` = 40 (0.476 mm2 of cells) and 66,344 at 64. We set ``UNPACK_SOURCES`` to 40, the
setting nearest the plan, and correct the planned size to about 60,000 cells. Nothing was padded or
cut to reach a size. The bit columns added about 7,000 cells for routability (67,409 at 40), which is
the size planned from then on.

Floorplan
---------

The core is a rectangle with its long edges north and south, sized from the synthesized netlist at
46% utilization, counting standard cells and macros over the core, and 2:1, each side taken to the
nearest row or site: 2,988.62 x 1,493.28 um, 46.03% (run R19). The die adds about 10 um on every side
(3,008.86 x 1,515.04 um, 4,558,544 um2, within the 4,561,000 um2 of the limits). North to south:

- North band (47.5 um): lane pins and lane input registers above their SRAM column, the SYSREF
  register at the centre, and the write wires of lanes 4 to 7 on their way to the channels.
- North row of four SRAMs, mirrored so that writes enter from the north and reads leave south.
- Mid channel (154.5 um): the pass-through bus and its middle stage, read registers of lanes 0 to 3,
  write wires of lanes 4 to 7.
- South row of four SRAMs, mirrored the same way.
- South band (496.3 um): read registers of lanes 4 to 7, staging, the four bit columns side by side
  with the select generator between columns 1 and 2, the gap gates, and the output registers at the
  sample pins. The outer two columns also take the west and east margins beside the south SRAM row,
  and every column gets the same area.
- West margin: the first pass-through stage and the scan pins. East margin: the last pass-through
  stage, APB, and from the mid channel up the multiframe timer, the crossings and the register file.

The crossbars route in the thinner south band because the met4 straps stand 108.56 um apart (see
"Power grid and scan") and the global router holds back 0.30 of met1 and met2 for pin access. Other
arrangements were judged at global routing on three placer draws, among them one with the south row
turned to read north into a single band between the rows, which needed 21% more wire (run R19).

The sample pins lie along the middle 2,000 um of the south edge, grouped by bit column (column *k*
holds bit *k* of every output nibble) and in slot order within each group. The outer columns take
250 um at the ends of the span. With pins in plain slot order, each outer column's 96 output bits ran
along the whole span under the inner columns.

Columns of SRAMs are about 80 um apart and the SRAM field is centred. Soft blockages keep logic out of
the channel mouths between SRAMs. Placement regions hold each bit column's registers, its share of the
lane read and staging registers, the select generator and the control units, with the gates that
only one of them drives; they are lifted after global placement. The floorplan, pin and macro
placement are scripts that find the SRAMs, stages, registers and port groups by name.

Clock trunk
-----------

``dclk`` enters at the north centre and runs down the central channel to the middle of the mid
channel, where the trunk splits west, east and south. Each north and mid tap stands at an SRAM
column. In the south band a tap stands at the centre of every region of the read path: each column's
box (two, at its quarter points, in the wide inner columns), the select box and each margin box, nine
in all. The west and east south legs each run down to two buffers in the band, one for the outer and
one for the inner half of their taps. Regional gates (``sky130_fd_sc_hd__sdlclkp_4``) sit at the taps,
and trees are built only below them. A region covers one tap's neighbourhood, holds at most 250
registers and is at most two buffer levels deep below its gate. The layout applies this to every gate:
before the trunk is built it groups a gate's registers by their nearest tap and clones the gate once
for each further tap that holds at least three of them (smaller groups join the nearest tap that has a
copy), and a group of more than 250 is split west to east into parts with a copy each. Every copy
takes the gate's clock, enable and test enable and drives one part. The 36 gates of the RTL stand as
186 gates at the taps (run R21).

The regions are balanced in two places. After the tree is built, each region short of the latest one
gets delay cells in front of its gate on placement estimates. After detailed routing the ECO stage
measures every region on the extraction, sets the target at the latest arrival that a region would
have without its delay cells, and swaps, removes or adds delay cells to meet it within 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Region
     - Gates
     - Enable
   * - Lane input and write
     - 8
     - lane in the pending or active set, or left it less than a multiframe ago
   * - Lane read capture
     - 8
     - lane in the mode at the read stages
   * - Lane staging
     - 8
     - lane in the mode at the staging stage
   * - Frame word halves
     - 2
     - link running; L > 4 for the upper half
   * - Bit columns and select generator
     - 5 in the RTL: one for each column and one for the select generator
     - link running
   * - Output (``gclk``)
     - 5 gap gates in the RTL
     - gap enable, registered a cycle ahead
   * - Control (LMFC, schedule, crossings)
     - none
     -

Each enable comes straight from a register, because the gates see the tap's early clock while their
enables leave late leaves. ``fclk`` enters on the west edge at the mid-channel height and runs to the
die centre before it splits west and east, so the three stages are balanced. ``pclk`` has a small
tree in the east margin. Budgets at ss, 1.60 V, 100 C, with OCV: ``dclk`` and ``gclk`` insertion at
most 3.5 ns, taken as the latest late-derated arrival at any sink, and skew at most 0.6 ns, taken as the
largest late-minus-early difference over every sink of both clocks together (the SRAM clock pins
included) less the common-path pessimism; ``fclk`` 3.0 ns and 0.5 ns the same way; and at least 85% of
the ``dclk`` registers behind a gate.

Power grid and scan
-------------------

The grid uses met1 rails, met4 straps running north to south outside the macros every 108.56 um, and
met5 straps running east to west over everything every 27.2 um, joined to each SRAM's supply pins.
Each met4 strap joins every rail by a via stack that blocks met2 and met3 tracks, so the straps stand
four times further apart than the met5 straps; the rails between them carry a row's current over at
most 54 um and drop far less than a millivolt. The block is fed at its met5
pins on the west and east edges. Static IR drop must stay within 2.5% of the supply on each rail, with
5 mW for each SRAM on top of its Liberty power. Signals use met1 to met4.

Eight scan chains are built: six on ``dclk`` (the ``gclk`` registers at the end of one, behind a
lockup latch), one on ``fclk`` and one on ``pclk``. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement. No chain ends on a synchronizer's first
stage. Each scan output passes an AND with ``scan_en`` and a port buffer, both beside its pin, so it
reads 0 in functional operation, since many chains end on data flops without a reset. ``scan_en`` reaches the 6,421 scan enables through a
root buffer at the centre of the tree and three levels of buffers in groups of eight and forty. The
layout flow's constraints leave ``scan_en`` free, bounded to one ``dclk`` period, so that the flow's
repair buffers the tree's long wires and fixes the hold of the shift paths; sign-off holds it by case
analysis in each mode.

Timing budget
-------------

At the slow corner a mux4 takes about 1.2 ns. The octet crossbar's 128 candidates need four mux4
levels, about 5 ns, plus up to 1.5 ns of read bus from the read register. The unpack crossbar's
candidates need three levels, about 3.6 ns. Each stage fits in 12.5 ns less 0.375 ns of uncertainty
and 0.6 ns of skew, provided the select registers are replicated near their mux groups. The SRAM read
data arrives about 0.6 ns after the falling edge, leaving roughly 5 ns to the read register. The
pass-through has at least 5.7 ns for each of its four segments.

Verification
------------

The reference model (``model/``) enumerates every legal mode, checks the staging rule, advance and
read lead cycle by cycle, maps lane octets to rows, builds the candidate lists and reports the modes
covered at a given ``UNPACK_SOURCES``. It writes the bench's inputs and expected rows into
``tests/cases/``. The self-checking testbench is written from this specification and
:doc:`interface` by an author other than the RTL's. Its runs and what each covers are listed in
:doc:`design_review` and in the bench itself.

RTL freeze
----------

The RTL is frozen at commit 484beeb, the split of the read path into bit columns, which is the last
change to ``rtl/``. From the freeze on, the coverage check runs in CI beside the bench and its
mutants, and a change to the RTL needs a reason from a report, a review or a failing test, and then
new runs of the bench, mutants, coverage, equivalence and the whole sign-off. Layout work after the
freeze (the flow's constraints for ``scan_en``, clock gate copies at the taps) leaves the RTL as it
is. The netlist of the CI stage, which still has the RTL's 36 gates, is proved equal to the RTL with
``scan_en`` and ``test_mode`` held at 0. The final netlist is proved equal to the CI stage's netlist
with ``scan_en`` and ``test_mode`` free (``make equiv-final``, part of ``make signoff``). In that proof
each gate copy is paired with its original, and its clock, enable and test enable are compared with the
original's; the proof assumes that a copy's latch powers up as its original's does. The scan paths,
which the RTL does not have, are exercised by the scan shift simulation.

The outline, sized from the frozen netlist (run R19):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,008.86 x 1,515.04 um, 4.559 mm2
   * - Core
     - 2,988.62 x 1,493.28 um, 4.463 mm2, 2.00:1, long edges north and south
   * - Utilization by the synthesized netlist
     - 46.03%: 528,344 um2 of cells and 1,525,700 um2 of SRAMs

Release 1.1: lane-loss interrupt
--------------------------------

Release 1.1 adds ERROR.LANE_LOST and the same bits in IRQ_ENABLE (:doc:`interface`, "Lane input" and
"Register map"). The hardware is small. Each lane's port logic already holds the sync state and the
valid flag of the word in its port register, so a lane of the active set that leaves sync is their AND
with the active set's lane mask:

- ``jtl_lane_in`` gives ``sync_lost``, in sync while the port register holds no valid word. The write
  gate is open for every lane of the active set, so the sync register does fall at the next edge.
- ``jtl_lmfc`` gives the active set's lane mask, which is empty with ENABLE at 0.
- The eight pulses join the events that the status snapshot carries, as bits 18 to 11 of the event
  word, so the older bits keep their positions. The crossing and the register file take them like the
  other events, with no change to their logic.

This adds 40 flops: 8 gathered and 8 held event bits on ``dclk`` (ungated, like the other event bits),
and on ``pclk`` 8 event bits of the snapshot copy, 8 ERROR bits and 8 IRQ_ENABLE bits. The read data of
bits 23 to 16 and ``apb_irq`` take the new bits.

The change is made as an ECO on release 1.0's final layout, whose RTL and scripts stay as they are. The
RTL and bench changes are patches in ``eco/`` that ``make`` applies to copies under ``build/eco``. The
patched RTL is synthesized with the release's script. Synthesis rebuilds unchanged logic in other gates,
and the release's layout had already rebuffered and restructured its netlist, so nets that keep a
synthesis name need not keep its function. ``flow/eco_cones.py`` therefore compares the patched RTL's
netlist with release 1.0's final netlist by function: every net of both is simulated on the same random
register, port and macro values (8,192 patterns; the test inputs random too; the register addresses
enumerated in half of the patterns and random in the other half), and a register is changed when one of
its input pins has a new signature or depends on a new register. It finds the 40 new registers and 9
changed ones (``apb_irq`` and ``apb_prdata`` bits 23 to 16), and copies 129 cells of their cones down to
nets that the final netlist already has (runs R24 and R25). The match by signature is not a proof, so the
sign-off's equivalence check of the ECO's final netlist against the patched RTL's netlist decides.

``flow/functional_eco.tcl`` then works on a copy of the released database. The layout carries no spare
cells, so this is a base-layer ECO with the placement frozen:

- Fill is taken out, the cone cells and registers are added and the changed registers rewired. The 52
  gates of the old read data and interrupt cones that no longer drive anything are removed (R24, R25).
- A new register is the scan flop of its synthesized cell. Its sibling is the released register of the
  same word with the highest index, whose scan enable and starting place it takes, and whose scan chain
  it joins right after it. Its clock is the leaf net of the sibling's clock root (the port or gate
  behind the tree's buffers) that is among the six nearest to the sibling and has the fewest sinks, so
  no leaf takes more than a couple of new pins. The new ``dclk`` flops are ungated, like their
  siblings.
- Cone cells start at the mean place of their neighbours. Every released cell is locked while the new
  cells are legalized into free sites, and only the touched nets are routed again.
- Repair runs on extractions at both corners with every released cell held, so it only sizes new cells
  and buffers nets. A released cell that a repair step moves (a tie cell) is put back. Antennas are
  repaired, fill is put back, and the flow's last steps write the final database, netlist and GDS.

The ECO has its own sign-off configuration with the same locked limits. Its frozen items are the ports,
pins, pin order, outline, placement and clock tree of release 1.0, with the removed gates and added
flops listed as exceptions, and its goals bound the cells added, removed, resized and moved and the
nets routed again.

