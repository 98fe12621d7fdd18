Static IR drop at the top
=========================

The top's sign-off in the scu route record failed its ``ir`` check with 5.03% on VDD and 5.93% on VSS against the 2.0% limit. Both worst points are partition supply nodes at y = 90.18 um, the middle of the partitions::

  fail drop/VDD: 5.0324 % (at most 2), 35.2 mV at u_bank4 (506.069, 90.18)
  fail drop/VSS: 5.9307 % (at most 2), 41.5 mV at u_bank2 (284.011, 90.18)

Each partition is loaded with the 29.87 mW of its own run (42.7 mA at 0.7 V), which makes 239 of the 244.5 mW of the top.

Breakdown
---------

``scripts/ir_breakdown.py`` reads the sign-off's ``ir`` folder (``NET.current.csv``, ``NET.voltage.csv``, and the sheet and cut resistances and feed points in ``NET.tcl``) and the analysed database. It gives every segment current on M5 to M9 the resistance of its strap or via array in the layout and adds up the drop from the feed points. Via arrays are taken whole, their current over their cuts, because the solver splits an array into pieces of its own. The rebuilt drop at each partition's pins must agree with the sign-off's node voltage within 0.5 mV, or the script stops. On the runs below it agreed within 0.2 mV. The script also stops on a missing file, column, layer or via, as it did on a copy of ``VDD.current.csv`` whose ``Current`` column was renamed.

Highest drop at each level over the worst partition of the last sign-off, from ``openroad -python -no_splash -exit scripts/ir_breakdown.py build/signoff/scu/ir build/signoff/scu/layout/final.odb``, in mV:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD, ``u_bank4``
     - VSS, ``u_bank2``
   * - Feed points (bumps)
     - 0
     - 0
   * - M9 over the partition
     - 10.8
     - 19.1
   * - M8 over the partition
     - 11.2
     - 21.1
   * - Across one via stack, M8 to M5
     - 7.9
     - 6.4
   * - Partition M5 at the stacks
     - 16.6
     - 26.2
   * - Partition pin node
     - 35.2
     - 41.4
   * - Sign-off node voltage
     - 35.2
     - 41.5
   * - Stacks onto the partition
     - 209
     - 209
   * - Stacks that carry 90% of the current
     - 53
     - 70
   * - Largest current in one stack
     - 1.74 mA
     - 1.35 mA

Cause
-----

The solver loads a hardened block at one node, which it ties to the middle of each shape of the block's supply pin. The partition's pin held its 19 M5 straps of each rail as whole shapes from 0.26 to 132.58 um, so the whole 42.7 mA entered at y = 66.42 um in the partition's frame. The nearest M8 crossings lie 3.42 um (VDD, at 63 um) and 2.58 um (VSS, at 69 um) of 0.12 um M5 away. The VDD piece of strap is 13.2 ohm and carries up to 1.95 mA, and the two rows of stacks next to the middle take most of the current, up to 1.8 mA in a stack of six cuts a level. The piece of strap between the middle and the crossings (18.6 mV of VDD) is counted at the top although the partition's own analysis, fed at the crossings, already holds it. The concentrated load also drops 10.8 mV (VDD) and 19.1 mV (VSS) on M9.

The top's grid cannot take this away. VDD and VSS straps have the same middle, and 1.6 um M8 straps need 1 um of spacing, so every M8 placement leaves one rail at least 1.3 um of strap (5 ohm) from its pin middle. The cuts of a stack are held to six a level by the 0.12 um strap and the 640 nm M6 width. Tripling the M9 straps (study A below) left 4.7%.

VSS is worse than VDD at the middle row. In the solver's model some pad points of a bump feed no current, because their nodes are not joined to the rest of the strap. At ``u_bank2`` the VSS point at (270.864, 94.68) next to the hot row is one of them, while the VDD row at 86.76 um lies beside a live point.

Fix
---

In the partition's final stage (``flow/scu_bank/final.tcl``), after routing, the M5 straps go into the supply pins in pieces that meet halfway between the M8 crossings, so each piece is centred on a crossing (the pieces at the strap ends are 1.2 to 1.8 um off). The metal is unchanged, the pin has 209 M5 shapes a rail in place of 19, and the partition's feed points are unchanged. The top's grid, its feed points and the M8 pitch are unchanged.

Results
-------

The studies ran on a copy of the routed top (``build/scu/final.odb`` of the scu route record) with its power grid removed and rebuilt by ``flow/scu/pdn.tcl``, then ``signoff run --only ir`` with the same workload power (244.5 mW) and the same 171 feed points a rail. The partition's new pin was modelled by cutting the shapes of the ``scu_bank`` master in that copy in the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - Last sign-off (scu route)
     - 5.03%, 35.2 mV at ``u_bank4``
     - 5.93%, 41.5 mV at ``u_bank2``
   * - Study A: M9 of each rail every 8 um, pins as before
     - 4.71%, 32.9 mV at ``u_bank3``
     - 4.79%, 33.6 mV at ``u_bank4``
   * - Study B: pins in pieces, top grid as before (the fix)
     - 1.39%, 9.73 mV at ``clkbuf_bank_root`` (451.5, 168.8)
     - 1.43%, 10.0 mV at ``clkbuf_1_1_1_clk`` (454.1, 90.2)
   * - Study C: pins in pieces, M9 every 8 um
     - 1.25%, 8.77 mV at ``wire6078`` (454.0, 105.6)
     - 1.35%, 9.44 mV at ``clkbuf_1_1_1_clk`` (454.1, 90.2)

In study B the partitions' pin nodes drop 3.9 to 4.3 mV (VDD) and 4.6 to 4.9 mV (VSS), 153 to 158 stacks carry 90% of each partition's current, and no stack carries more than 0.97 mA. The worst points are now cells of the top in the north band and in the channel between ``u_bank3`` and ``u_bank4``. Study C gains 0.14 and 0.08 points over B for three times the M9 straps and V8 arrays, and was not taken. The grid check passed on the study B and C databases (7 of 7 items each). The partition's ``ir`` and ``grid`` checks on its routed database with the pins cut the same way gave 0.51% on both rails, as before.

Not checked
-----------

- The partition was not rerun through its flow with the new pins. Its next run writes the LEF with 209 M5 rectangles a rail, and the top must then be rebuilt on that view.
- The partition's other checks, and the top's ``macros`` check, which compares the partition's LEF with its layout, were not run on the cut pins.
- DRC was not run. The fix adds no metal.
- The study databases keep the old signal routing.
- Current density is not judged (ASAP7 has no limit in its LEF). The largest stack current falls from 1.8 to 0.97 mA.
