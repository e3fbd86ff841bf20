R27 Release 1.1: where the power goes
=====================================

``python3 scripts/power_breakdown.py`` on the sign-off folder of release 1.1 in R25 (commit 2ab43d8,
``build/signoff/kilgore_jtl_eco``) with the ECO's final DEF and netlist, 18 s. The script reads the
sign-off's ``power/instances.tsv`` (every instance at tt on the workload's activity), its
``activity/activity.tcl`` and the routed DEF, and splits the power by unit, by net class and by register.
Written before any change for release 1.2.

R25 reported 178.2 mW. Of this, 40.0 mW is the SRAM allowance (5 mW a macro, not an instance figure),
22.9 mW is the SRAMs' clock-pin power from their Liberty, and 115.3 mW is standard cells, of which
75.2 mW is switching. The goal of 160 mW therefore asks for 18.2 mW, or 16%, of the standard cells.

By net class
------------

Switching is counted on each net's driver, internal power on the driving cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Switching mW
     - Internal mW
     - Wire mm
   * - crossbar distribution (read and staging registers to the octet crossbars)
     - 5,143
     - 20.8
     - 2.3
     - 1,311
   * - clock trunk, tree and gates
     - 1,517
     - 17.3
     - 8.1
     - 240
   * - unpack crossbar
     - 24,821
     - 10.2
     - 4.1
     - 1,315
   * - pass-through bus
     - 1,549
     - 7.5
     - 1.0
     - 501
   * - SRAM read bus (read data to the read registers)
     - 989
     - 7.2
     - 0.5
     - 294
   * - sample output
     - 4,303
     - 6.2
     - 0.7
     - 644
   * - octet crossbar
     - 32,770
     - 2.8
     - 2.7
     - 1,783
   * - control, lane input, scan
     - 11,966
     - 3.3
     - 1.2
     - 1,169
   * - register clock pins (6,462 flops, fitted)
     -
     -
     - 19.4
     -
   * - SRAM clock pins
     -
     -
     - 22.9
     -

By unit the largest are the clock network (25.4 mW), the eight lane buffers (5.4 to 5.8 mW each, 44.4 mW
together), the four octet crossbars (23.5 mW), the four unpack crossbars (17.6 mW), the pass-through
stages (10.3 mW) and the sample output (7.7 mW). The multiframe timer, the register file and the select
generator draw under 2 mW each.

Causes
------

- Crossbar distribution, 20.8 mW. Each of the 1,024 read and staging bits feeds the 32 octet positions
  of its bit column, spread over a column of about 850 x 420 um, so each bit's tree is 1.28 mm on average.
  The bits switch at 0.43 per cycle, as random data do. In the workload's mode (L = 8, F = 2, advance 0)
  every octet comes from depth 0, so the three staged words of each lane (768 bits) shift every cycle
  into wires that no select takes: 16.0 mW of switching on their outputs and repair trees (821 mm of
  wire, 3,212 repair cells), and 3.0 mW of their registers' internal power.
- Clock, 25.4 mW. 595 leaf drivers (mostly clkinv_16, buf_12 and clkbuf_16) carry 7.6 mW of switching and
  draw 4.8 mW. The trunk is 1.0 mW and the 186 gates 1.1 mW.
- SRAM read bus, 7.2 mW on 294 mm. The read registers stand near the die centre, not along their SRAM's
  read edge, so the long wire (1.15 mm on average) carries the SRAM's read data, which changes 71.8
  million times a second, twice as often as the register's output. The 25 costliest nets outside the
  clock are all of this kind.
- Repair buffers. The placer's timing repair inserted 11,864 buffers and inverters, which drive 36.8 mW
  of switching (49%) and draw 2.3 mW. Most of that switching is the wire they drive, which would be
  there without them.
- Registers that hold their data. 3,161 of 6,462 flops change in under 5% of their clock cycles and draw
  9.7 mW: the select copies of the columns (3.9 mW) and the select generator (1.2 mW), which the regional
  gates clock with the data path, and the multiframe timer and register file (3.3 mW), which have no gate.
- Pass-through bus, 7.5 mW on 501 mm. The bus crosses the die by specification, 30% over the straight
  length, and its data change whenever it runs.

Levers
------

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimate
     - Taken in release 1.2
   * - Staged words that no select of the mode takes hold their value
     - up to 19 mW in the workload
     - yes, by an RTL patch
   * - Read registers along their SRAM's read edge
     - 3.5 to 4 mW
     - yes, by a placement region
   * - Placement and repair that price the workload's power
     - not estimated
     - yes
   * - Smaller leaf clock drivers
     - 2 to 3 mW, against skew and insertion
     - no
   * - Gates on the quiet timer and register file flops
     - about 3 mW
     - no
   * - Gates on the select copies
     - up to 5 mW in this workload, less where the selects change
     - no

Not checked: no layout was changed for these figures. The clock-pin share of a flop's internal power is a
least-squares fit by flop master, not a figure of the power report. The activity is the one workload
mode, so the quiet-register figures hold for it alone.
