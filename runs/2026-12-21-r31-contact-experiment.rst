R31: release 1.2 routed with the cells' unlisted contacts known
================================================================

An experiment after R30, on what would clear release 1.2's DRC markers. Not a sign-off of release 1.2,
and nothing of the release changed.

What R30 found: the kit's GDS of some cells has contacts (mcon) inside a pin's li1 port that the kit's
LEF leaves out, so the router cannot see them; where it puts its own contact partly over one, the two
make a contact longer than rule ct.1_b allows. ``scripts/lef_cell_contacts.py`` lists every such contact
of the library: 18, on ``RESET_B`` of the ``dfr*`` and ``sdfr*`` flops, ``SET_B`` of ``sdfs*`` flops and
``CLK`` of ``dlclkp_2``. ``scripts/contact_access.py`` finds the router's contacts that overlap one of
them without covering it exactly. On R30's final DEFs it finds 7 in release 1.2, at the very pins of the
14 DRC markers, and none in release 1.0, whose DRC is clean.

The run: ``make lp-layout LAYOUT_THREADS=8`` in a clone of commit 00fcc01 (release 1.2's flow, that of
f3cf2d1) with ``SC_LEF`` set to the run-time copy that ``scripts/lef_cell_contacts.py`` writes, from R30's
synthesized netlist and workload waveforms. The layout ran again from the floorplan, since the cell
views enter the database there; global placement came out different (the pins' shapes moved their
centres), so this is a new layout.

Results, with ``signoff run signoff/kilgore_jtl_lp.toml`` on the new layout, ``--only
slack,electrical,power`` and ``--only drc`` side by side:

- ``scripts/contact_access.py`` on the new final DEF: "1769 hidden contacts placed, 325384 router
  contacts, 0 exactly on one, 0 partly over one".
- ``PASS slack 45 of 45``, ``PASS electrical 19 of 19``, ``PASS power 5 of 5``; figures: power 155.72 mW,
  setup +0.964 ns, hold +0.054 ns (R30's layout: 155.74 mW, +0.873 and +0.103 ns).
- DRC: ``FAIL drc 3 of 4 items passed``, whose one failure is ``fail pending/rule/ct.1_b: nothing fails
  under the pending row kilgore_jtl_lp:drc:rule/ct.1_b: remove the row``: no ct.1_b marker and no other
  DRC marker on this layout.

Not run on this layout: every other check of the sign-off, the clock report, the project's own scripts,
and the views. To make it release 1.2, the run-time LEF must enter release 1.2's flow in a commit, the
views be written again, and ``make signoff`` run whole.
