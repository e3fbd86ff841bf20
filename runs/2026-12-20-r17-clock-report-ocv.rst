R17 Clock targets of R15 with OCV
=================================

The clock report was rewritten to judge the targets of the specification ("Kilgore-JTL
specification", section "Clock trunk") as they are stated: insertion and skew of ``dclk`` and
``gclk`` together at ss, with the SDC's derates, over every register clock pin and the 16 SRAM
clock pins. It was then run on the routed layout of R15 (commit 24c5a5d), which was not rebuilt.

What was run, on R15's DEF:

- ``signoff run signoff/kilgore_jtl.toml --only parasitics -j 4`` into the build folder's own
  sign-off output, which passed (3 of 3 items, 580 s) and left one SPEF per corner under
  ``parasitics/``. The ss file is extracted with the kit's maximum RC rules and the ff file with
  the minimum ones.
- ``make clock-report LAYOUT_THREADS=4``: four layout tool sessions (ss and ff, each in ``func``
  and ``shift``) of 7 to 8 s each, and the report itself, 29 s in all and 0.9 GB at most.
- The same target on the flow's own ``6_final.spef`` for both corners, to compare with the old
  report, and once with the ff SPEF missing.

How the figures are made
------------------------

Each session walks the tree from the clock port through buffers, inverters and clock gates down to
the sinks, and reads the late and early arrival of the port's rising edge at every pin. Insertion
is the latest late arrival at a sink. Skew is the largest late(i) - early(j) over all pairs of
sinks, less late(c) - early(c) at their last common pin c, which is the pessimism that the timer
removes. At every branch point the latest sink of one branch is paired with the earliest of
another, so all pairs are covered in one pass. A brute-force search over all 31 million ordered pairs of
``dclk`` and ``gclk`` sinks, made once outside the project, found the same pair and 0.884167 ns.
The midway figures of the old report (mean of early and late) are printed next to them.

The tree's pessimism was compared with the timer's own on 12 register paths at each corner, with
common pins from the trunk root down to leaf buffers. All 24 agree within 1 ps. The timer's
``report_checks`` on one of them::

   0.5337   13.4550 ^ clock_trunk_dclk_mid_east/X (sky130_fd_sc_hd__buf_16)
   ...
   0.1005   15.1108   clock reconvergence pessimism

and the report's row for the same common pin reads 0.1005 (timer) and 0.1005 (tree). Paths
launched by an SRAM are left out of this comparison. The SRAM launches its read data on the
falling edge of ``clk1``, where the timer takes the pessimism of that edge, and on such paths at ff
the two differed by up to 10 ps. Insertion and skew use the rising edge at every sink, SRAMs
included.

Results
-------

.. list-table:: ``dclk`` and ``gclk``, ss (ns)
   :header-rows: 1

   * - Report and extraction
     - Insertion
     - Skew
     - Verdict
   * - old report, midway, flow's ``6_final.spef``
     - 3.363
     - 0.547
     - pass
   * - new report, midway, flow's ``6_final.spef``
     - 3.363
     - 0.547
     - not judged
   * - new report, OCV less CRPR, flow's ``6_final.spef``
     - 3.532
     - 0.810
     - fail
   * - new report, OCV less CRPR, sign-off's maximum-RC SPEF
     - 3.676
     - 0.884
     - fail (the report's verdict)

The report on the sign-off's extractions::

  FAIL dclk+gclk insertion at ss with OCV 3.676 ns, at most 3.5 (midway 3.501)
  FAIL dclk+gclk skew at ss with OCV less CRPR 0.884 ns, at most 0.6 (midway 0.609)
  PASS fclk insertion at ss with OCV 2.302 ns, at most 3.0 (midway 2.193)
  PASS fclk skew at ss with OCV less CRPR 0.283 ns, at most 0.5 (midway 0.144)
  PASS gated share of dclk registers 88.7% (4921 of 5550), at least 85%
  PASS CRPR of the tree within 0.000 ns of the timer's on 24 register paths at ss and ff, at most 0.001
  PASS clock gate enables of 131 gates and copies, worst slack ss_func +4.718, ss_shift +31.393, ff_func +0.607, ff_shift +0.607
  CLOCK REPORT FAIL: 5 of 7 checks passed

At ff the same tree gives 1.306 ns insertion and 0.303 ns skew, and ``fclk`` 0.873 and 0.108 ns.

The latest sink is ``gen_lane[7].u_lane_buffer.staged_data[31]`` in the staging region of lane 7
(gate ``gen_lane[7].u_gate_stage.u_cell`` on the south-east branch, four levels below the gate,
3.676 ns). The earliest is ``gen_lane[0].u_lane_in.port_data[27]`` below the lane 0 write gate on
the north-west branch (2.748 ns). The two part at the first trunk buffer, so only 0.044 ns of
pessimism is removed. Both gates stand behind delay cells that the balance added (four in front of
the staging gate, three in front of the write gate), and each of them adds to the late-early spread
as well as to the delay. The balance aims at the midway arrival, which reads 3.501 ns at the latest
sink on the sign-off's extraction against 3.363 ns on the flow's. A layout that meets the targets
needs about 0.18 ns less at the latest regions and 0.28 ns less spread. The SRAM clock pins lie
between 2.797 and 3.501 ns and are neither the latest nor the earliest sinks.

Two counts changed. The old report meant to leave out the SRAMs, but its filter asked for Liberty
macros, and the SRAM's Liberty cell is a memory, so its 16 clock pins were timed and counted as
registers (4936 of 5565). The new report counts them as sinks and regions of their own. Its
registers are the flops and the scan lockup latch (4921 of 5550), and the share is 88.7% either way.

Seen to fail
------------

With ``CLOCK_SPEF_FAST`` naming a missing file, both ff sessions stopped before reading anything,
the report named them and the target ended with exit 2::

  FAIL setup: CLOCK_SPEF names build/signoff/kilgore_jtl/parasitics/missing_ff.spef, which is missing
  FAIL clock session ff_func did not finish (see its log in build/flow/clock-missing)
  FAIL clock session ff_shift did not finish (see its log in build/flow/clock-missing)
  CLOCK REPORT FAIL: 4 of 9 checks passed

On R15 itself the report fails on the two ``dclk`` and ``gclk`` targets, as shown above. Its
passing branch was checked only with the two limits raised in a scratch copy of the script.

Not done
--------

- No layout was rebuilt, and the trunk balance still aims at the midway arrival.
- The regions are given with the trunk branch that feeds them, not the tap, because taps are
  points on a branch's wire and not cells.
- The report needs the sign-off's SPEFs, so it no longer runs on a layout right after the clock
  tree, before routing, as it did in R3.
- The SRAM views are the flow's run-time copies (``*_slow.lib``, ``*_fast.lib``). The sign-off
  times the kit's typical view, which changes only the SRAM's own arcs and pin loads.
