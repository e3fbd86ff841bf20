R18 Final netlist against the CI stage, scan enable and test mode free
======================================================================

The layout flow copies each regional clock gate to every trunk tap that holds six or more of its
registers (36 gates and 95 copies in R15). The CI stage's netlist, before the copies, is proved
against the RTL with ``scan_en`` and ``test_mode`` held at 0, and so are the sign-off's ``equiv`` and
``rtl`` checks. The copies' test enables were therefore in no proof, and only the scan shift
simulation used them.

R13 found that the equivalence checker gives no answer on a netlist with copies when it compares it
with the RTL, where registers can't be paired one to one because the lockup latch has no partner.
Against the CI stage's netlist, which holds the same registers, chains and latch, the registers pair
by name, and the checker's setting for cloned gates then pairs each copy with its original. The
copy's CLK, GATE and SCE become compare points of their own (285 more than in the CI stage, three for
each copy). Without that setting the same job ends as exit 2, with the 95 copies listed as registers
without a partner. ``make equiv-final`` runs this proof with no input held.

We ran it on R15's files: the CI stage's netlist written from R15's saved global placement database
by ``flow/write_stage.tcl``, and R15's final netlist, with four threads. The proof of the same CI
netlist against the RTL (``make equiv``) was run beside it, so that the chain from the RTL to the
final netlist is closed for R15's layout.

.. list-table::
   :header-rows: 1

   * - Proof
     - Inputs held
     - Result
     - Wall time
   * - CI stage against the RTL (``make equiv``)
     - ``scan_en``, ``test_mode`` at 0
     - equivalent, exit 0
     - 18.6 s, with the reference's synthesis
   * - Final against the CI stage (``make equiv-final``)
     - none
     - equivalent, exit 0; 6,458 registers paired, 95 copies paired with their originals
     - 4.3 s, 400 MB

The checker's verdict line is quoted in the tools' README, section "Equivalence".

Bad inputs
----------

Each change was made by hand to a copy of R15's final netlist and run through ``make equiv-final``
against the same CI netlist. The copy is ``gen_lane[0].u_gate_lane_read.u_cell_mid_2``, whose SCE
comes from ``test_mode`` through four inverters.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - Wall time
   * - SCE of the copy moved to ``scan_en``
     - exit 2, the copy first among the suspects, 9 registers differ
     - 80 s
   * - SCE of the copy tied to 0
     - exit 2, the copy first among the suspects, 9 registers differ
     - 55 s
   * - GATE of the copy moved to the lane's write enable
     - exit 2, the copy first among the suspects, 9 registers differ
     - 58 s
   * - ``gen_lane[0].u_lane_buffer.read_address[0]`` moved from the copy's tree to a leaf of a
       write gate copy (``clknet_leaf_0__000533__mid_0``)
     - exit 2, that register named as the suspect
     - 71 s
   * - SCE of the copy moved to another ``test_mode`` buffer (``net16192``)
     - equivalent, exit 0, as it should be
     - 5 s

A wrong copy ends as exit 2 (no answer) rather than exit 1, because a copy that differs loses its
partner, but the diagnosis still names it. The target fails on any exit but 0, and a missing netlist
stops make before the checker runs.

Not covered
-----------

- The proof takes each copy's latch to power up as its original's does.
- Glitches and clock crossings are not signed off by this proof. The checker's control rule is only a
  best-effort guard, and the SRAMs are compared at their pins.
- No whole ``make signoff`` has run with the new step yet. The figures above are from R15's files,
  not from a new layout.
