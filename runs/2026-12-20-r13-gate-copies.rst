R13 and R14 Clock gate copies, scan enable repair and slew margin
=================================================================

Each layout was built with ``make final`` (eight threads) and measured with ``make clock-report`` and
``signoff run --only slack,electrical``. Figures at ss unless named; clock limits 3.5 ns insertion
and 0.6 ns skew for ``dclk`` and ``gclk``, slew limit 1.5 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``dclk`` insertion / skew (ns)
     - Slew
     - Setup / hold (ns)
   * - R13a
     - rebuild of 9c4aceb (R12's layout)
     - 3.689 / 0.573: fails
     - 10 pins of the ``scan_en`` trunk level, worst 1.854 ns
     - +0.862 / +0.056
   * - R13b
     - the flow times with ``scan_en`` free (fdcc729)
     - 3.961 / 0.541: fails
     - no ``scan_en`` pin over; 10 pins on antenna repeaters, worst 1.807 ns
     - +1.095 / +0.065
   * - R13c
     - and gate copies at taps with 12 or more registers, after global placement
     - 4.715 / 0.760: fails
     - not measured
     - not measured
   * - R13d
     - the same with 6 or more, and a gate without such a group at the tap nearest its centre
     - 3.377 / 0.577
     - pass
     - +1.170 / +0.062
   * - R14a
     - copies made before the trunk instead (df0d218), repair 20% under the slew limit (eb9243a)
     - 3.353 / 0.534
     - 1 pin, ``antbuf19592/A`` 1.501 ns
     - +1.100 / +0.063
   * - R14b
     - repair once more after the antenna repeaters
     - 3.363 / 0.547
     - pass (19 of 19 electrical items)
     - +1.076 / +0.063

Where the insertion went (R13a, from the arrival at each gate's clock pin and at its registers): the
trunk reached every tap within about 1.5 ns, but the trees below the lane staging, lane read and
south-band gates took up to 2.66 ns, because after the bit-column split each of those gates reaches
registers from x = 120 to 2,940 um (``gen_lane[0].u_gate_stage``: 99 registers over 2.8 x 0.8 mm).
The trunk balancer then padded every other region up to that latest one.

In R13c a gate whose registers fell into groups of fewer than 12 under every tap (the lane read
gates) stayed whole at the tap of its largest group, far from most of its registers: its tree took
2.6 ns and set the target for the 99 other regions. With six or more, and the centre rule, the
trees below the gates take 0.6 to 1.6 ns.

Equivalence with the copies (R13d's netlist of global placement, copies made there): the equivalence checker gave
no answer after 1,200 s (exit 2, with the clock gates left as registers without a partner), also
with its setting that allows cloned gates. Sign-off's ``equiv``, ``rtl``, ``structure`` and ``crossings`` passed on
R13d's final layout (``equiv`` 130 s). So from R14a the copies are made before the clock trunk, and
the netlist of the CI stage, which the equivalence checker proves against the RTL, keeps the RTL's 36 gates; the
final netlist with the copies is proved equal to the synthesized one by sign-off's ``equiv``.

R14a gave 36 gates and 95 copies at the taps. Its one slew miss is an antenna repeater: the
router's antenna repair after global routing put 279 repeaters in place of diodes, after the
flow's last repair. R14b repairs slew once more after them (4 buffers on 3 nets), and every
electrical item passes. Global routing of R14a and R14b ends with 2,806 tracks of overflow on 2,627
gcell edges (58 edges short of tracks), and detailed routing clears them: no violation and no
antenna violation.

Clock report of R14b at ss (``make clock-report``)::

  PASS dclk   slow       3.363    0.547  3.5/0.6
  PASS fclk   slow       1.991    0.020  3.0/0.5
  PASS gated share of dclk registers 88.7% (4936 of 5565, at least 85%)

The whole sign-off run on this layout is R15.
