Kit-update ECO
==============

The kit update bans every xp33 cell and every SLVT flip-flop, latch and clock gate, and raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7. The ECO stage takes it on a copy of each level's signed-off database (plan, section Kit update). This record covers the partition's ECO, which ran six times on the signed-off partition of the record 'Partition, spacing faults mended after routing', and what each run showed.

Runs: ``make scu_bank-kit-eco scu_bank-kit-views`` (with ``-o build/scu_bank/final.odb`` from the third on) with the stage of commits ``4d1aa11`` (A), ``ed62ddf`` (B), ``55e531a`` (C), ``ce10a23`` (D) and ``6276ed0`` (E), the stage of ``eb7b09b`` (F) on a copy in a scratch folder, ``signoff run signoff/scu_bank_eco.toml`` with ``--only`` on A and B, and the whole sign-off with ``--record`` on E. Paths through the SRAM rest on its typical-only view, so their slack is an estimate.

Replacement list
----------------

``make kit-swap`` writes 94 replacements, one for every banned cell of the update. Of the 61 xp33 cells, 25 have a larger drive of the same function and 36 (18 functions in LVT and SLVT) have none and are split into two to four allowed gates, each split checked against the banned cell's truth table. The 33 SLVT sequential cells become their LVT twins.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Banned instances in the signed-off partition
     - 7,863: 7,792 xp33, 71 SLVT flip-flops
   * - Swapped, split
     - 7,440 swapped, 423 split with 423 cells added
   * - Cells added, resized (ECO log, run C)
     - 437 added (423 split cells, 14 repair buffers), 7,871 resized
   * - Nets routed again
     - 25,574 of 29,096, because the swapped cells are spread over the whole partition and their neighbours' nets go too
   * - Router markers at the end, tiled check
     - 0, 0 faults in 42 tiles
   * - Banned instances left
     - 0

.. list-table:: Partition slack (ps), runs C and E
   :header-rows: 1

   * - Figure
     - Signed off, released kit
     - Start: swapped, updated capacitance
     - After the ECO
   * - Setup WNS at SS
     - +49.1
     - -35.2 (TNS -109.8)
     - +7.5
   * - Hold WNS at SS, TT, FF
     - +21.8, +12.6, +4.4
     - +22.2, +12.6, +4.8
     - +11.2, +5.3, -2.6
   * - Slew violations
     - 0
     - 109
     - 0

The start figure is the signed-off wires extracted on the updated rules, with the replaced cells and estimates for the nets inside split gates. It loses 84 ps of setup at SS, more than the 25 ps reserve, because the raised capacitance and the loss of the xp33 drives fall together on the coalescing and RMW paths.

What each run found
-------------------

- A: sign-off's frozen check read 15,187 changes, every swapped instance as removed, because the start database's banned cells have no entry in the updated Liberty, and its equiv and size checks stopped on the banned cells of the synthesized netlist. The ECO configurations now read the synthesized netlist with the same replacements (``scripts/kit_swap_netlist.py``), and ``make check-eco-logic`` stands in for frozen logic (listed in ``signoff/pending`` as a fault of the tool).
- B, sign-off with ``--only equiv,slack,electrical,clocks,corners,parasitics,frozen``: equiv, slack (setup +9.7 ps, hold +1.5 ps), electrical and corners passed. 170 of the 423 nets inside split gates had no wire, because the incremental global route gave them no guide, and the clock pins read 62.7 ps of slew at TT on 10 pins against 60 ps. The stage now gives guides to new nets that have none, and sizes up clock drivers slower than 55 ps at TT.
- C: the sizing ran after hold repair, and two clock drivers were sized up. Hold read -2.6 ps at FF after routing (table above).
- D: with the sizing ahead of the repairs, repair stopped with EST-0104, because the sizing edits the netlist after the parasitics are read. The stage now estimates and reads the SPEF again after it.
- E: the same figures as C after routing, so the hold miss does not come from the order of the sizing. Repair had left +2.0 ps at FF on placement estimates for the new nets, and extraction took 4.6 ps of it. Hold is now repaired to 5 ps (F).
- F, on a copy: setup +9.0 ps at SS and hold +14.6, +6.8 and -0.1 ps at SS, TT and FF after routing (ECO log, not signed off). A margin of 5 ps still loses all of it to extraction on one path, so the next run needs more, or a hold pass on the extracted wires.
- G (stage of ``390c97d``, hold repaired to 10 ps, with the ECO route of ``61f1ce6`` that stops at 24 iterations): 520 cells added, 7,871 resized, 25,509 of 26,029 routed nets rerouted, 0 router markers. Repaired on estimates: setup +10.9 ps at SS, hold +10.0 ps at FF. After routing and extraction: setup +7.1 ps at SS, hold +22.9, +14.1 and +4.5 ps at SS, TT and FF (``kit_eco.log``). Sign-off with ``--only slack,frozen,clocks,electrical`` (signoff 1.6d): setup +7.1 ps at SS and hold +4.5 ps at FF, the pending hold row now has nothing under it (removed); clocks and electrical passed; frozen read the same 15,187 changes as in A, so the tool row stays.

Sign-off of run E (``signoff run signoff/scu_bank_eco.toml -j 4 --record``, commit ``eb7b09b``): SIGNOFF FAIL, 27 checks passed, failed slack, open frozen (pending, fault of the tool). Equiv, routing, LVS, DRC, IR, clocks (clock-pin slew now within 60 ps at TT), electrical, mutants and gatesim passed. The slack check failed on hold at FF in both modes, 2 of 15,291 endpoints, -2.6 ps from ``g_subbank[2].u_subbank.u_rmw.sram_chip_enable_reg`` to the SRAM's ``ce_in`` (an estimate, on the SRAM's typical-only view). Setup was +7.5 ps at SS, wire length 172,230 um and power 30.1 mW against 171,703 um and 29.8 mW signed off.

The top's ECO ran first on a development top (its own log: setup -3.8 ps at SS at the start, +22.5 ps after, hold +5.9 ps at FF; sign-off with ``--only``: slack, clocks and IR passed, one data pin at 390.8 ps at SS, which led to the slew repair in the stage's second session), and then, with both levels' ECOs, in the release run (record 'Release 1.0 run').
