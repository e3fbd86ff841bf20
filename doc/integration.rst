Kilgore-JTL integration notes
=============================

Kilgore-JTL is the JESD204B receive transport layer of the satellite receiver, one flat block
``kilgore_jtl`` in sky130hd with eight SRAM macros. Eight lanes from the link layer enter on the north
edge, 24 sample slots leave on the south edge on the gapped clock ``gclk``, a 160-bit pass-through bus
on ``fclk`` crosses from west to east, and APB on ``pclk`` enters on the east edge. Ports, registers
and the rules of operation are in "Kilgore-JTL ports and registers", and the design is derived in
"Kilgore-JTL specification". These notes give what the chip needs to connect, constrain and test it.

The figures come from the release run R21, the whole ``make signoff`` with ``--record`` on commit
afc6f79, unless another run is named. The mean clock insertion was derived for these notes from R21's
layout and extractions (see Clocks).

Outline and pins
----------------

The block is a rectangle with its long edges north and south. R21's die is 3,008.86 x 1,515.04 um
(4,558,544 um2, within the limit of 4,561,000 um2), and its core of 2,988.62 x 1,493.28 um (2.00:1)
leaves a margin of 10.12 um on the west and east edges and 10.88 um on the north and south edges.

.. list-table:: Pin groups
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order along the edge
   * - North
     - met2
     - Each lane's ``lane_data`` word, ``lane_valid`` and ``lane_somf`` above that lane's SRAM column.
       ``drst_n``, ``dclk`` and ``sysref`` together at the centre.
   * - South
     - met2
     - ``smp_data`` over the middle of the edge in four groups by bit column, west to east. Group *k*
       holds bit *k* of every nibble (``smp_data`` bits with index mod 4 = *k*), in slot order.
       ``smp_gclk_en`` and ``smp_fstart`` come first, at the west end of group 0.
   * - West
     - met3
     - ``pt_in_data`` and ``pt_in_valid`` at mid-channel height, with ``fclk`` and ``frst_n`` between
       the two halves of the bus. Below them ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
       ``scan_out[7:0]``.
   * - East
     - met3
     - ``pt_out_data`` and ``pt_out_valid`` at the same heights as the inputs. Below them ``pclk``,
       ``presetn`` and the APB ports (``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``).

Note that the sample pins are not in plain slot order. The sample consumer's pins should follow the
same grouping, or the chip's wires between the two will run along the whole span.

Supply pins are ``VDD`` and ``VSS`` on met5, on the west and east edges only. Every met5 strap of the
grid runs out to both edges, and each strap end is a pin as long as the die margin. The straps
alternate ``VDD`` and ``VSS``, so the chip can join its met5 grid at any strap end on either edge. The
block has no other supply and no pin on met4 or met5 for signals.

.. list-table:: Outline and pin positions, R21
   :header-rows: 1

   * - Item
     - R21 (um)
   * - Die
     - 3,008.86 x 1,515.04, origin at the south-west corner
   * - Core
     - 10.12, 10.88 to 2,998.74, 1,504.16 (2,988.62 x 1,493.28)
   * - North, lanes 0 to 3 (x)
     - 524.63 to 724.73, 1,084.45 to 1,284.55, 1,644.27 to 1,844.37, 2,204.09 to 2,404.19
   * - North, lanes 4 to 7 (x)
     - 734.39 to 894.47, 1,294.21 to 1,454.29, 1,854.03 to 2,014.11, 2,413.85 to 2,573.93
   * - North, ``drst_n``, ``dclk``, ``sysref`` (x)
     - 1,494.31, 1,504.43, 1,514.55
   * - South, ``smp_gclk_en``, ``smp_fstart`` (x)
     - 505.77, 508.07
   * - South, sample groups 0 to 3 (x)
     - 510.83 to 753.25, 758.31 to 1,500.75, 1,508.11 to 2,250.55, 2,255.61 to 2,503.09
   * - West, pass-through inputs (y)
     - 732.02 to 1,231.82, ``fclk`` at 978.86, ``frst_n`` at 982.26
   * - West, scan and test (y)
     - 596.70 to 681.70
   * - East, pass-through outputs (y)
     - 732.02 to 1,231.82
   * - East, ``pclk``, ``presetn`` and APB (y)
     - 349.86 to 681.70
   * - Supply pins (y, both edges)
     - 54 ``VDD`` from 38.08 to 1,479.68 and 55 ``VSS`` from 24.48 to 1,493.28, 1.6 um wide at a
       27.2 um pitch, 10.12 um long

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Period in ``shift``
     - Setup / hold uncertainty
   * - ``dclk``
     - port, north centre, from the link layer
     - 12.5 ns (80 MHz)
     - 40 ns
     - 0.375 / 0.05 ns
   * - ``gclk``
     - inside the block, ``dclk`` through five gap gates at the south taps
     - 12.5 ns, at most 8 of 9 edges
     - 40 ns, every edge
     - 0.375 / 0.05 ns
   * - ``fclk``
     - port, west, at mid-channel height
     - 11.111 ns (90 MHz)
     - 40 ns
     - 0.334 / 0.05 ns
   * - ``pclk``
     - port, east
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 / 0.05 ns

In ``shift`` the setup uncertainty is 1.2 ns on every clock. ``fclk`` and ``pclk`` are asynchronous
to ``dclk`` and to each other, and the block needs no phase relation between them. The lane inputs
and ``sysref`` must be launched on ``dclk``.

``gclk`` is not a port. Each ``gclk`` edge is a ``dclk`` edge, and ``smp_gclk_en`` (on ``dclk``) is 1
in the cycle whose ending edge is a ``gclk`` edge. A consumer on ``dclk`` registers ``smp_gclk_en``
and loads ``smp_data`` and ``smp_fstart`` at the next edge while its registered copy is 1.

Every port budget counts from the block's own clock arrival (see Port budgets), so the link layer's
tree should deliver ``dclk`` to its lane launch registers at about the mean insertion below, and the
sample consumer's tree its ``dclk`` at about the mean ``gclk`` insertion. Any difference comes out of
the budget.

.. list-table:: Clock insertion and skew, R21 (ns)
   :header-rows: 1

   * - Clocks
     - Corner
     - Sinks
     - Insertion with OCV (midway)
     - Skew with OCV less CRPR (midway)
     - Earliest arrival
   * - ``dclk`` and ``gclk``
     - ss
     - 5,566
     - 3.272 (3.116)
     - 0.508 (0.249)
     - 2.724
   * - ``dclk`` and ``gclk``
     - ff
     - 5,566
     - 1.200 (1.143)
     - 0.235 (0.145)
     - 0.948
   * - ``fclk``
     - ss
     - 485
     - 2.130 (2.028)
     - 0.214 (0.096)
     - 1.836
   * - ``fclk``
     - ff
     - 485
     - 0.814 (0.776)
     - 0.099 (0.056)
     - 0.683

These figures are from R21's clock report. Each corner is timed with the derates of the constraints on
the sign-off's extraction, maximum RC at ss and minimum RC at ff. Insertion is the latest late-derated
arrival of the port's rising edge at any sink. Skew is the largest late arrival at one sink less the
early arrival at another, less the common-path pessimism of the two. The midway figures take each sink's
arrival halfway between its early and late edge, without OCV. The sinks of ``dclk`` and ``gclk`` are
5,550 register clock pins and the 16 SRAM clock pins. The targets at ss are 3.5 and 0.6 ns for ``dclk``
and ``gclk`` and 3.0 and 0.5 ns for ``fclk``, and R21 meets all four. The worst pair of ``dclk`` and
``gclk`` at ss runs from a register in bit column 0 (3.272 ns late) to the clock pin of lane 6's SRAM
(2.724 ns early).

Of the 5,550 registers on the ``dclk`` tree, 4,921 (88.7%) are behind a clock gate, against a target of
at least 85%. The sign-off's own clock check on R21 read 3.003 ns latency on ``gclk`` and 0.567 ns skew
over its own pins.

.. list-table:: Mean insertion at the registers, R21 (ns)
   :header-rows: 1

   * - Clock
     - Registers
     - ss mean
     - ff mean
   * - ``dclk`` and ``gclk``
     - 5,550
     - 2.986
     - 1.070
   * - ``gclk`` alone
     - 385
     - 3.003
     - 1.051
   * - ``fclk``
     - 485
     - 1.992
     - 0.755
   * - ``pclk``
     - 387
     - 0.997
     - 0.392

The mean is each register's midway arrival averaged over the registers of the clock, that is the flops
and the scan lockup latch, with the SRAM clock pins left out. The clock report does not print it, so
it was taken for these notes from a timing session of the ``func`` constraints on R21's final layout,
with the same libraries and extractions as the clock report. The largest midway arrival and the
midway spread of that session agree with the clock report's to the picosecond.

Port budgets
------------

Each budget counts from the rising edge of its clock as it arrives at the block's registers, taken at
the register nearest the mean arrival. An input delay is the time the neighbouring block uses after
that edge, and an output delay is the time it needs before the next edge. The budgets are the same in
``func`` and ``shift``. The locked limits hold the functional ones, and the sign-off configuration
repeats them for ``shift`` and adds the scan ports.

.. list-table:: Port budgets (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max / min
     - Output delay max / min
   * - ``lane_data``, ``lane_valid``, ``lane_somf``
     - ``dclk``
     - 5.0 / 0.0
     -
   * - ``sysref``
     - ``dclk``
     - 6.8 / 0.0
     -
   * - ``smp_gclk_en``
     - ``dclk``
     -
     - 5.6 / 0.0
   * - ``smp_data``, ``smp_fstart``
     - ``gclk``
     -
     - 5.6 / 0.0
   * - ``pt_in_data``, ``pt_in_valid``
     - ``fclk``
     - 4.4 / 0.0
     -
   * - ``pt_out_data``, ``pt_out_valid``
     - ``fclk``
     -
     - 5.0 / 0.0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - 8.0 / 0.0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - ``pclk``
     -
     - 9.0 / 0.0
   * - ``scan_in[5:0]``, ``scan_out[4:0]``
     - ``dclk``
     - 2.5 / 0.0
     - 2.5 / 0.0
   * - ``scan_out[5]``
     - ``gclk``
     -
     - 2.5 / 0.0
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``fclk``
     - 2.5 / 0.0
     - 2.5 / 0.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 2.5 / 0.0
     - 2.5 / 0.0

Every input is timed as driven by a ``sky130_fd_sc_hd__buf_4`` and every output into 10 fF, with a
1.5 ns transition limit and a 5% derate. Long wires on the chip side must be buffered next to the
pins to stay within these.

The reset ports have no clock. Inside the block each one is bounded to one period of its own clock,
to its synchronizer in ``func`` (12.5, 11.111 and 20 ns) and, with the synchronizers bypassed, to
every register behind it in ``shift`` (40 ns). Removal is left to the synchronizers, so the chip can
drive the resets asynchronously. ``scan_en`` and ``test_mode`` are held
constant in each mode and are not timed against a clock at sign-off. The layout bounds the ``scan_en``
tree to one ``dclk`` period (12.5 ns).

Resets
------

Each reset asserts at once and releases through a two-flop synchronizer on its own clock. The
synchronized reset rises at the second rising edge after the port rises, so the registers behind it
load first at the third. The logic behind a synchronizer therefore stays in reset until the second
edge after the port rises, however short the port pulse.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - Clock
     - Returns to reset
     - Keeps
   * - ``drst_n``
     - ``dclk``
     - Lanes, buffers, crossbars, multiframe timer and sample output. The active mode becomes
       disabled, the pending set and SYSREF arming are cleared, and ``smp_*`` read 0.
       STATUS.DCLK_RESET is 1 until four ``pclk`` edges after the ``dclk`` logic leaves reset.
     - The APB registers. A mode must be committed again.
   * - ``frst_n``
     - ``fclk``
     - The pass-through valid flags.
     - The pass-through data registers, which have no reset and keep loading. ``pt_out_data`` is
       undefined after power-up until the first word has passed.
   * - ``presetn``
     - ``pclk``
     - The APB registers, ERROR and IRQ_ENABLE included.
     - The active mode, a set already delivered to ``dclk``, SYSREF arming and the data path.

The resets can be released in any order. At power-up we expect this sequence:

1. Hold ``drst_n``, ``frst_n`` and ``presetn`` low, with ``scan_en`` and ``test_mode`` at 0, and start
   the clocks.
2. Release the resets.
3. Wait until STATUS.DCLK_RESET reads 0. A commit or arm before that is refused with
   ``apb_pslverr``.
4. Write the mode registers with the values that the reference model gives for the mode, commit, then
   arm the SYSREF capture. The link layer then delivers lanes and SYSREF.

The APB master must end a transfer that is in progress when ``presetn`` falls, as AMBA requires. The
block cannot tell a held access from a new one and would perform it again after the reset.

Test
----

The block has two timed modes, ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift`` (both at
1, every clock at 40 ns, 25 MHz). With ``test_mode`` at 1 every clock gate is held open, so ``gclk``
follows ``dclk`` on every edge, every reset synchronizer passes its port straight through, and both
SRAM ports are deselected. ``scan_en`` at 1 makes every scan flop load from its scan input. While
``scan_en`` is 0 every ``scan_out`` reads 0, because each chain leaves through an AND with ``scan_en``
and a port buffer next to its pin.

For test, ``test_mode`` stays at 1 through shift and capture, and ``scan_en`` is 1 to shift and 0 to
capture. Change ``scan_en`` only between shift and capture, with the clocks stopped or at the shift
rate, and leave at least one ``dclk`` period (12.5 ns) before the next edge. The reset ports must be
held at 1 during shift, because the bypassed synchronizers pass them straight to the registers.

Each chain shifts on its own clock, so the three shift clocks need no phase relation. The chains are
stitched by location after placement. Their number and clocks are fixed, and their lengths can change
with a new layout.

.. list-table:: Scan chains, R21
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 1, 2, 4
     - ``dclk``
     - 925 each
   * - 3
     - ``dclk``
     - 924
   * - 5
     - ``dclk``, then ``gclk``
     - 540 on ``dclk``, a lockup latch, 385 on ``gclk``
   * - 6
     - ``fclk``
     - 485
   * - 7
     - ``pclk``
     - 387

The chains hold 6,421 flops. The longest chain takes 925 shift cycles, 37 us per load at 25 MHz.
Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``. The lockup latch in chain 5
(``sky130_fd_sc_hd__dlxtn_1``, open while ``dclk`` is low) holds the last ``dclk`` flop's bit through
the high phase of ``dclk``, so a late ``gclk`` edge cannot take the next bit. It adds no shift cycle.
In R21 the scan shift simulation passed on all eight chains of the routed netlist.

The SRAMs are deselected in test mode and are not tested by scan. The read registers behind them
load from deselected SRAM outputs in capture, so their captured values should be masked.

Power and IR drop
-----------------

The block is fed only at its met5 pins on the west and east edges. Figures are from the sign-off of
R21 at tt on the bench's sustained eight-lane workload.

.. list-table:: Power and static IR drop, R21
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Basis
   * - Power on the workload
     - 177.9 mW
     - recorded
     - estimate, includes the SRAMs below
   * - of it in the SRAMs
     - 63.2 mW
     -
     - estimate, typical SRAM view only
   * - of it in the clock network
     - 25.3 mW
     -
     -
   * - Static IR drop, ``VDD``
     - 0.695% (12.5 mV)
     - 2.5%
     - estimate, typical SRAM power plus 5 mW per SRAM
   * - Static IR drop, ``VSS``
     - 0.642% (11.6 mV)
     - 2.5%
     - estimate, typical SRAM power plus 5 mW per SRAM

Views
-----

``make handoff`` writes the views below from the final layout into one folder, reads each of them back
with the tool that would use it, and only then writes a manifest with the commit, the run and the
SHA-256 of every file. R21's manifest names commit afc6f79 and run R21. The abstract LEF and the three
timing models are committed under ``views/``, and the committed files are the same as R21's, byte for
byte.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``kilgore_jtl.lef``
     - Abstract view, 3,008.86 x 1,515.04 um, with the signal pins of the DEF. Each met5 strap is a
       shape of its supply pin across the whole block. The block is obstructed over its whole area on
       li1 and met1 to met4, and not at all on met5.
   * - ``kilgore_jtl.gds``
     - Layout
   * - ``kilgore_jtl.v``, ``kilgore_jtl.pg.v``
     - Netlist without fill, tap and decap cells, the second with ``VDD`` and ``VSS`` connected.
       Antenna diodes stay, because the SPEF holds their pins.
   * - ``kilgore_jtl_func_ss_100C_1v60.lib``, ``kilgore_jtl_func_tt_025C_1v80.lib``,
       ``kilgore_jtl_func_ff_n40C_1v95.lib``
     - Timing models of ``func``, each from the sign-off's extraction of its corner
   * - ``kilgore_jtl.max.spef``, ``kilgore_jtl.min.spef``
     - The sign-off's extraction at maximum RC (ss) and minimum RC (ff)
   * - ``constraints/``
     - The ``func`` and ``shift`` constraints as signed off
   * - ``kilgore_jtl_chip_clocks.sdc``
     - ``gclk`` for chip timing with the netlist and SPEF. The chip sets ``jtl_instance`` and
       ``jtl_dclk`` before reading it.

The timing models keep the derates of the constraints (5% on every cell, 10% on the SRAM) and leave out
the path exceptions given with ``-through`` or ``-to``, so they can be tighter than the sign-off. Their
sample output arcs start at ``dclk``, so the models need no ``gclk`` definition. The common constraints
call the sign-off tool's port budget procedures, which a reader of those files must provide.

Figures that rest on the SRAM's typical view
--------------------------------------------

The kit has a typical timing and power view of the SRAM only. The layout and sign-off use it at the
ss and ff corners, with a 10% derate on the SRAM's own arcs in place of the 5% used elsewhere. The
following figures are therefore estimates wherever an SRAM is involved:

- setup and hold slack on paths into and out of the SRAMs (R21's worst over the whole block is
  +1.224 ns setup at ss and +0.077 ns hold at ff, both on paths without an SRAM),
- the clock insertion and skew, whose sinks include the 16 SRAM clock pins (R21's earliest sink at
  ss is the clock pin of lane 6's SRAM),
- the timing models of the hand-off views at ss and ff, wherever a figure rests on an SRAM arc,
- the SRAM power and the power total, and the static IR drop,
- the address and mask pin transition of the SRAMs, held to the 1.5 ns limit of the constraints
  because the view's 0.04 ns limit is out of reach of every cell in the library.

Modes for the two quad ADCs
---------------------------

The chip's two quad ADCs give M = 8, or M = 16 where I and Q are both carried. The table lists every
combination of L = 1, 2, 4 and 8, S = 1, 2 and 4 and N' = 12 and 16, with the frame size F, the sample
rate per converter at 80 MHz, the ``gclk`` duty (rows per ``dclk`` cycle), the legal K at the build's
``UNPACK_SOURCES`` and the reason for any refusal. It is computed by the project's reference model and
generated by ``python3 model/gen_mode_table.py``, which reads ``UNPACK_SOURCES`` from the Makefile and
rewrites the section between the two markers below. The model tests run the same script with
``--check`` and fail when the table is not current.

The mode registers are not checked by the hardware, so their values must come from the reference
model (``register_values``), which derives the read lead, the advances and N from the mode. For a
chosen mode and RBD, ``python3 -m model mode -L 8 -M 16 -S 1 --np 12 -K 12 --rbd 6`` prints the read
lead, each lane's advance and the window of cycles, relative to the LMFC boundary, in which each
lane's start-of-multiframe word must arrive. The link layer's lane alignment must keep every lane
inside its window.

.. mode table begins

Of the 48 combinations, 42 are accepted at ``UNPACK_SOURCES`` = 40 and 6 are refused, all by the
staging rule.

M = 8:

=  =  ==  ==  =====  ====  =============  ============================================================================
L  S  N'  F   MS/s   Duty  K              Result
=  =  ==  ==  =====  ====  =============  ============================================================================
1  1  12  12  26.7   1/9   3 to 30 by 3   accepted, exact packing
1  1  16  16  20     1/12  3 to 30 by 3   accepted, exact packing
1  2  12  24  26.7   1/9   3 to 30 by 3   accepted, exact packing
1  2  16  32  20     1/12  3 to 30 by 3   accepted, exact packing
1  4  12  48  26.7   1/9   3 to 21 by 3   accepted, exact packing
1  4  16  64  20     1/12  3 to 15 by 3   accepted, exact packing
2  1  12  6   53.3   2/9   6 to 30 by 6   accepted, exact packing
2  1  16  8   40     1/6   3 to 30 by 3   accepted, exact packing
2  2  12  12  53.3   2/9   3 to 30 by 3   accepted, exact packing
2  2  16  16  40     1/6   3 to 30 by 3   accepted, exact packing
2  4  12  24  53.3   2/9   3 to 30 by 3   accepted, exact packing
2  4  16  32  40     1/6                  refused by the staging rule: lane 0 needs advance 4 (word 7 in frame word 3)
4  1  12  3   106.7  4/9   12, 24         accepted, exact packing
4  1  16  4   80     1/3   6 to 30 by 3   accepted, exact packing
4  2  12  6   106.7  4/9   6 to 30 by 6   accepted, exact packing
4  2  16  8   80     1/3   3 to 30 by 3   accepted, exact packing
4  4  12  12  106.7  4/9   3 to 30 by 3   accepted, exact packing
4  4  16  16  80     1/3   3 to 30 by 3   accepted, exact packing
8  1  12  2   160    2/3   12 to 30 by 6  accepted, tail packing
8  1  16  2   160    2/3   12 to 30 by 6  accepted, exact packing
8  2  12  3   213.3  8/9   12, 24         accepted, exact packing
8  2  16  4   160    2/3   6 to 30 by 3   accepted, exact packing
8  4  12  6   213.3  8/9   6 to 30 by 6   accepted, exact packing
8  4  16  8   160    2/3   3 to 30 by 3   accepted, exact packing
=  =  ==  ==  =====  ====  =============  ============================================================================

M = 16:

=  =  ==  ===  =====  ====  ============  =============================================================================
L  S  N'  F    MS/s   Duty  K             Result
=  =  ==  ===  =====  ====  ============  =============================================================================
1  1  12  24   13.3   1/9   3 to 30 by 3  accepted, exact packing
1  1  16  32   10     1/12  3 to 30 by 3  accepted, exact packing
1  2  12  48   13.3   1/9   3 to 21 by 3  accepted, exact packing
1  2  16  64   10     1/12  3 to 15 by 3  accepted, exact packing
1  4  12  96   13.3   1/9   3 to 9 by 3   accepted, exact packing
1  4  16  128  10     1/12  3, 6          accepted, exact packing
2  1  12  12   26.7   2/9   3 to 30 by 3  accepted, exact packing
2  1  16  16   20     1/6   3 to 30 by 3  accepted, exact packing
2  2  12  24   26.7   2/9   3 to 30 by 3  accepted, exact packing
2  2  16  32   20     1/6                 refused by the staging rule: lane 0 needs advance 4 (word 7 in frame word 3)
2  4  12  48   26.7   2/9                 refused by the staging rule: lane 0 needs advance 6 (word 11 in frame word 5)
2  4  16  64   20     1/6                 refused by the staging rule: lane 0 needs advance 8 (word 15 in frame word 7)
4  1  12  6    53.3   4/9   6 to 30 by 6  accepted, exact packing
4  1  16  8    40     1/3   3 to 30 by 3  accepted, exact packing
4  2  12  12   53.3   4/9   3 to 30 by 3  accepted, exact packing
4  2  16  16   40     1/3   3 to 30 by 3  accepted, exact packing
4  4  12  24   53.3   4/9                 refused by the staging rule: lane 0 needs advance 4 (word 5 in frame word 1)
4  4  16  32   40     1/3                 refused by the staging rule: lane 0 needs advance 6 (word 7 in frame word 1)
8  1  12  3    106.7  8/9   12, 24        accepted, exact packing
8  1  16  4    80     2/3   6 to 30 by 3  accepted, exact packing
8  2  12  6    106.7  8/9   6 to 30 by 6  accepted, exact packing
8  2  16  8    80     2/3   3 to 30 by 3  accepted, exact packing
8  4  12  12   106.7  8/9   3 to 30 by 3  accepted, exact packing
8  4  16  16   80     2/3   3 to 30 by 3  accepted, exact packing
=  =  ==  ===  =====  ====  ============  =============================================================================

.. mode table ends

Release 1.1
-----------

Release 1.1 adds ERROR.LANE_LOST (bits 23 to 16, one per physical lane) and the same bits in
IRQ_ENABLE, so that software learns of a lane that leaves sync while the link runs without polling
LANE_STATUS ("Kilgore-JTL ports and registers", sections "Lane input" and "Register map"). Bits 23 to
16 of both registers read 0 in release 1.0. Software that changes modes with a relink gap clears bits
23 to 16 of IRQ_ENABLE before the commit and clears ERROR.LANE_LOST once STATUS.SCHEDULED has fallen,
because the gap drops the old set's lanes while that set is still active.

Release 1.1 is an ECO of release 1.0's layout with the placement frozen. Ports, pins, pin order,
outline, the released cells' places, the clock tree's cells and the constraints are those of release
1.0, so a chip that integrated release 1.0 keeps its floorplan, pin connections and constraints. These
views change:

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.0
   * - GDS, netlists with and without supply pins, SPEF
     - the ECO's cells and wires (40 flops, the copied cones, repair buffers and diodes)
   * - Abstract LEF
     - same pins and obstructions; the antenna figures of pins whose nets the ECO routed again
   * - ``func`` timing models at ss, tt and ff
     - arc figures of the ports whose paths the ECO touched (``apb_pwdata[23:16]``, ``apb_prdata``,
       ``apb_irq``) and small shifts elsewhere from the new loads on clock leaves
   * - SDC, chip clock definitions
     - none
   * - Scan chains
     - 40 flops more: chain 5 has 556 flops ahead of the lockup latch (941 in all) and chain 7 has
       411, so the longest load takes 941 shift cycles; the chains hold 6,461 flops

The committed LEF and models of release 1.1 are in ``views/release-1.1/``; those of release 1.0 stay
in ``views/``.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function for less power: 160 mW at most on the sustained
eight-lane workload at tt, against 178.2 mW. Ports, registers and their behaviour are those of release
1.1, and so are the pins, their order and places, the outline, the supply pins and the constraints and
port budgets, so the block drops into release 1.1's place. The placement and the clock tree are new.

Inside, the staged words of a lane that no select of the mode takes hold their value ("Kilgore-JTL
specification", section "Staging depths in use"), the read registers stand along their SRAM's read
edge, and placement and repair weigh the workload's power. Test patterns must come from release 1.2's
netlist: with ``test_mode`` at 1 and ``scan_en`` at 0 the staged words load as the mode's selects
require, where release 1.1's loaded on every edge (design review LP10).

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.1
   * - GDS, netlists with and without supply pins, SPEF
     - new placement, clock tree and routing; 82,438 instances in the netlist (run R32)
   * - Abstract LEF
     - same pins, order and outline; new antenna figures of the pins
   * - ``func`` timing models at ss, tt and ff
     - new arc figures at every port from the new tree and placement
   * - SDC, chip clock definitions
     - none
   * - Scan chains
     - stitched anew by location: the ``dclk`` chains 0 to 5 hold 963 or 964 flops each, the ``gclk``
       registers follow the lockup latch in chain 1, and chains 6 (``fclk``) and 7 (``pclk``) hold 485
       and 411; the longest load takes 964 shift cycles, and the chains hold 6,675 flops
   * - Power and IR drop
     - 155.7 mW on the workload at tt, against 178.2 mW; static IR drop 0.603%, against 0.696%

The committed LEF and models of release 1.2 are in ``views/release-1.2/``.

Release 1.3
-----------

Release 1.3 mends the read schedule's restart at a SYSREF capture and the crossing of the ``dclk``
reset state to ``pclk``. Registers, ports and modes are those of release 1.2. What the ports show
changes only here ("Kilgore-JTL ports and registers", sections "SYSREF and the LMFC", "Resets" and
"Commits and mode changes"):

- A capture that moves the LMFC loses at most the rows of the multiframe that the old schedule is
  reading when the restarted one starts, since the old schedule reads on until then. A capture on an
  existing boundary while a change is scheduled cancels the change and loses no row, unless the old
  schedule has already ended or the new set's has already started. With RBD - LEAD at 3 the restart no
  longer waits a multiframe. A system that re-arms a periodic SYSREF around a mode change therefore
  keeps its samples.
- STATUS.DCLK_RESET, the status registers and the refusal of a commit or arm follow one copy of the
  ``dclk`` reset state, synchronized on ``pclk`` for both edges. A commit or arm is refused when a STATUS
  read set up at the same ``pclk`` edge would return DCLK_RESET at 1, so software that waits for
  DCLK_RESET to read 0 before it commits, as the power-up sequence above says, is never refused for the
  reset.

Release 1.3 is a new layout of its own netlist with release 1.2's settings, core, pins, pin order,
outline, supply pins, constraints and port budgets, so the block drops into release 1.2's place.

.. list-table::
   :header-rows: 1

   * - View
     - Change from release 1.2
   * - GDS, netlists with and without supply pins, SPEF
     - new placement, clock tree and routing of release 1.3's netlist
   * - Abstract LEF
     - same pins, order and outline; new antenna figures of the pins
   * - ``func`` timing models at ss, tt and ff
     - new arc figures at every port from the new tree and placement
   * - SDC, chip clock definitions
     - none
   * - Scan chains
     - stitched anew by location: chains 0 to 5 (``dclk``) hold 963 or 964 flops each, and chains 6
       (``fclk``) and 7 (``pclk``) hold 485 and 414, three more on ``pclk`` for the reset state's
       synchronizer and the request's copy of it; the longest load takes 964 shift cycles, and the chains
       hold 6,678 flops
   * - Power and IR drop
     - 156.1 mW on the workload at tt, against 155.7 mW; static IR drop 0.634%, against 0.603%

The committed LEF and models of release 1.3 are in ``views/release-1.3/``.

Sign-off and open items
-----------------------

R21 gave ``SIGNOFF PASS`` with 30 checks passed (frozen, levels, faults and record do not apply), and
every own script of ``make signoff`` passed on the same layout: the proof of the final netlist against
the CI stage with ``scan_en`` and ``test_mode`` free, the scan shift and four-state reset simulations
and the latency check (5 cycles in all twelve bench runs) on the routed netlist, the clock report
(7 of 7 checks) and the floorplan and scan check. The die size and the clock targets with OCV, which
R15's layout missed, are met in R21.

Release 1.1's figures come from run R25, ``make signoff`` from a clean clone of commit 2ab43d8, which
built and signed off release 1.0 again (``SIGNOFF PASS``, R21's timing, power and IR figures) and release
1.1 (``SIGNOFF PASS``, 31 checks passed, ``frozen`` and the ECO's goals among them; setup +1.205 ns, hold
+0.077 ns, IR drop 0.696%, 178.2 mW). Its clock report on the ECO's extractions gives 3.278 ns of
``dclk`` and ``gclk`` insertion and 0.512 ns of skew with OCV, ``fclk`` 2.131 and 0.215 ns, and a gated
share of 88.4%; the sixteen new ``dclk`` flops are ungated, like the other event bits. The other figures
of these notes are release 1.0's; release 1.1 keeps its pins, constraints and port budgets.

Release 1.2's figures come from run R32, ``make signoff`` from a clean clone of commit 6fb1cc2, which
built and signed off releases 1.0 and 1.1 again with R25's figures and release 1.2 (``SIGNOFF PASS``, 31
checks passed, DRC clean and ``frozen`` among them): 155.7 mW on the workload at tt, setup +0.964 ns, hold
+0.054 ns, IR drop 0.603%, LVS clean, and release 1.1's ports, pins, pin order and outline. Its clock
report gives 3.377 ns of ``dclk`` and ``gclk`` insertion and 0.538 ns of skew with OCV, ``fclk`` 2.140
and 0.335 ns, and a gated share of 88.8%. The mean insertions of "Clocks" are release 1.0's; release
1.2's tree is new, so its timing models carry its own latencies, and a chip that balanced its tree to
release 1.1's should time the block again from release 1.2's models. Release 1.2's layout of run R30
(commit f3cf2d1) failed DRC at 7 ``SET_B`` pins, where the router's contact merged with one that the
cell's GDS has and its LEF leaves out; its views were replaced by those of R32's layout, which was routed
with those contacts known.

Release 1.3's figures come from run R38, ``make signoff`` from a clean clone of commit 3bdbb7a, which laid
out release 1.2 as the frozen start and signed off release 1.3 (``SIGNOFF PASS``, 31 checks passed, DRC
clean and ``frozen`` among them): 156.1 mW on the workload at tt, setup +0.340 ns, hold +0.068 ns, IR drop
0.634%, LVS clean, and release 1.2's ports, pins, pin order and outline. Its clock report gives 3.407 ns of
``dclk`` and ``gclk`` insertion and 0.499 ns of skew with OCV, ``fclk`` 2.068 and 0.251 ns, and a gated
share of 88.8%. Its tree is new, so a chip that balanced its tree to release 1.2's should time the block
again from release 1.3's models.

These remain open whatever the verdict:

- Capture (``scan_en`` 0, ``test_mode`` 1) is not timed as a mode of its own, and no test patterns or
  fault coverage figures exist for the block.
- Mutants 22 and 90 (registers that are never reset) and 98 and 113 (control logic) survive R21's draw,
  and 22, 90, 107 and 113 the ECO's (R25). Run R16 found with hand-applied copies and bounded proofs that
  none of them can show at the ports under legal use, so no test catches them. Proofs from reset with the
  equivalence checker ended undecided (``make mutant-proofs``). They stay listed and are not proved
  equivalent.
- Every figure listed under "Figures that rest on the SRAM's typical view".
- Release 1.2's test patterns must be made from its own netlist (design review LP10), and for a set
  outside the legal set its rows can differ from release 1.1's (LP4).
- Release 1.3's mutants 24, 90 and 95 (registers that are never reset) survive R38. We found by reasoning,
  not by proof, that none can show at the ports under legal use. Release 1.3's test patterns must also
  come from its own netlist.
