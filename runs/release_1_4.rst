Release 1.4 run
===============

The fifth release run is ``make signoff`` in a fresh clone of the repository at ``a34106e``, with ``build/`` a link to an empty folder, on this machine with the flows' pinned four threads (eight in detailed routing) and four threads a sign-off. It carries the changes made after release 1.3: each level of the partition trunk in an M6 gcell row of its own (``d71118a``), hold repair in the top's ECO sessions with the session's setup margin (``17ea922``), the copy of the first delay buffer ahead of the trunk while the partitions end early (``b026151``), its bound of half a step and the last hold session without a setup margin (``62fad6a``, review rows C18 and C19). The commits after ``a34106e`` change records, documents and a report script, none a stage's input.

The clone was made and ``make signoff`` started at 22:10 on 2026-12-27. For part of the first hour the machine also ran the CI script on a clean clone of the repository.

Partition
---------

The partition's route ended with no violation at 23:39, and its post-route ECO had nothing to repair (one cell resized for two spacing faults found in its tiles)::

  eco before: SS setup WNS 49.1 ps TNS 0.0 ps, hold WNS 21.8 ps TNS 0.0 ps
  eco before: FF setup WNS 209.2 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps
  eco after: SS setup WNS 49.1 ps TNS 0.0 ps, hold WNS 21.7 ps TNS 0.0 ps
  eco after: FF setup WNS 209.5 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps
  eco after: 0 slew, 0 capacitance violations

The final database was written at 00:06, and the partition's sign-off gave SIGNOFF PASS (27 passed, recorded)::

  SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition sign-off
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS
     - +37.7 ps
     - +49.1 ps (``merge_hit[4]_reg`` to a clock gate's enable in ``g_subbank[2]``)
   * - Hold at FF
     - +4.0 ps
     - +4.4 ps (a scan input in ``g_subbank[0]``'s scheduler)
   * - Clock-pin slew at TT
     - 54.3 ps
     - 53.3 ps
   * - Data slew, worst pin at SS
     - 273.9 ps
     - 258.3 ps
   * - Static drop, VDD and VSS
     - 0.507%, 0.506%
     - 0.507%, 0.506%
   * - Power at TT
     - 29.8 mW
     - 29.81 mW
   * - Placed cells
     - 28,296
     - 28,296

Sign-off's lock item is not applicable in the clone, since the clone has no locked limits beside it; the limits in ``signoff/`` are the repository's, which CI compares with the lock.

The partition's kit-update ECO started at -35.1 ps of setup at SS on the updated views and wires, 84.2 ps below the signed-off +49.1 ps, replaced all 7,863 banned instances (7,440 swapped, 423 split), and routed its 26,029 changed nets with no violation in 1,985 s::

  eco start: SS setup WNS -35.1 ps TNS -109.5 ps, hold WNS 22.2 ps TNS 0.0 ps
  eco repaired: SS setup WNS 10.8 ps TNS 0.0 ps, hold WNS 27.0 ps TNS 0.0 ps
  eco after: SS setup WNS 9.1 ps TNS 0.0 ps, hold WNS 21.8 ps TNS 0.0 ps
  eco after: FF setup WNS 198.6 ps TNS 0.0 ps, hold WNS 4.3 ps TNS 0.0 ps
  eco after: 0 slew, 0 capacitance violations

Top
---

The top's route ended at 01:35 with no violation, each trunk level in its own M6 row::

  route: clknet_bank_root runs on M6 from 169.29 to 169.86 um
  route: clknet_bank_west runs on M6 from 167.01 to 167.58 um
  route: clknet_bank_pair0 runs on M6 from 165.87 to 166.44 um
  route: 7 trunk nets guided on M6
  route: 0 violations

The trunk mirror check's script, run by hand on a netlist written from ``route.odb`` and the post-route ECO's extraction of it (``eco_input.spef``), passes at both corners, with the halves 2.4 ps apart and every other pair within 0.9 ps::

  SS half  clkbuf_bank_west/A    239.2  clkbuf_bank_east/A    241.7  difference   +2.4 ps
  SS pin   clkbuf_bank_pin4/A    336.6  clkbuf_bank_pin5/A    335.7  difference   -0.9 ps
  PASS trunk_mirror SS: 0 of 9 mirror pairs over 10 ps, widest 2.4 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  PASS trunk_mirror FF: 0 of 9 mirror pairs over 10 ps, widest 2.4 ps at clkbuf_bank_west/A and clkbuf_bank_east/A

The post-route ECO copied the first delay buffer twice ahead of the trunk, which brought the partitions' registers from 516.1 to 588.5 ps up to 567.6 to 640.0 ps at SS beside the top's 512.2 to 629.6 ps, trimmed 99 leaves, and took one tree trim out for setup. Its repair reached +46.4 ps on estimates. The detailed route met one pin without access point (``g_merge[5].u_stage.g_entry[0].entry_record[42]_reg/SI``), kept 340 markers over its last ten iterations and took 4,566 s. No hold session followed::

  eco before: SS setup WNS -30.7 ps TNS -49.0 ps, hold WNS -20.3 ps TNS -28.1 ps
  eco before: FF setup WNS 262.2 ps TNS 0.0 ps, hold WNS -35.6 ps TNS -198.5 ps
  eco trimmed: SS setup WNS -8.9 ps TNS -8.9 ps, hold WNS 2.4 ps TNS 0.0 ps
  eco repaired: SS setup WNS 46.4 ps TNS 0.0 ps, hold WNS 12.8 ps TNS 0.0 ps
  eco after: SS setup WNS 32.4 ps TNS 0.0 ps, hold WNS 10.7 ps TNS 0.0 ps
  eco after: FF setup WNS 261.9 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps
  eco after: 0 slew, 0 capacitance violations
  eco: clock window 85.2 ps at SS on the extracted wires
  eco: hold at or above its floor, slew and capacitance met on the extracted wires, no hold pass

The final database was written at 03:00, and the top's sign-off and kit-update ECO started.

Trunk after the ECO
-------------------

The check's script on the final netlist and the ECO's extraction of its result (``eco.spef``; in the trial of ``b026151`` this gave sign-off's figures to 0.1 ps) fails at SS by 0.2 ps and passes at FF by 0.1 ps, on the halves alone::

  SS half  clkbuf_bank_west/A    290.7  clkbuf_bank_east/A    300.9  difference  +10.2 ps
  FAIL trunk_mirror SS: 1 of 9 mirror pairs over 10 ps, widest 10.2 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  FF half  clkbuf_bank_west/A    170.2  clkbuf_bank_east/A    180.1  difference   +9.9 ps
  PASS trunk_mirror FF: 0 of 9 mirror pairs over 10 ps, widest 9.9 ps at clkbuf_bank_west/A and clkbuf_bank_east/A

The root's net ``clknet_bank_root`` keeps its wire through the ECO (the same nodes and resistances, two runs of about 2.6 kohm on M6 from a junction), as in the trial (record 'Top trunk mirror branches', section Halves after the ECO). In the ECO's extraction the east run (node 41) has 4.26 fF of coupling to ``u_dispatch.out_dst_op[4]``, a spine net that the ECO routed again and that the route's extraction did not put beside it, and the west run 0.33 fF to the same net::

  20 *16128:53 *20203:20 0.000328883
  21 *16128:53 *20203:41 0.00426307

With the ground capacitance that the extraction moved into coupling, the east run carries 3.6 fF more than on the route's extraction (15.8 against 12.2 fF at node 41) and the west run 0.1 fF less, at the end of 2.65 kohm each. That accounts for the 7.8 ps by which the halves moved apart. The trunk's guides give each level a gcell row of M6, but nothing keeps a signal net out of that row, and the ECO's incremental global route put this one there. The target therefore needs the trunk rows closed to other nets on M6 in the route stage and in every ECO route, or a spacing rule on the trunk nets. Sign-off's SPEF of this top had not been read when this was written.

Clock tree by band
------------------

``make scu-clock-bands`` on the final database: no leaf drives registers of both bands, and 4 leaves of the north band with 50 registers (behind ``u_spine_west.u_src_gate``) hang below ``wire4518``, a buffer of the gate tree in the south band. The tree builder gives the clock gates, the 71 sinks of its tree for ``clk``, one tree over both bands, and the branch to that gate runs from the centre channel through the south band and up the channel at x = 121 um. The trial of ``b026151`` on release 1.3's placement shows the same 4 leaves. No local tree per tap is built.

Top sign-off
------------

The working session of 2026-12-27 ended at 03:05 with the top's sign-off, the top's kit-update ECO and the partition ECO's sign-off running, and a stop ends every run. On 2026-12-28 the remaining steps of ``make signoff`` were started again in the same checkout at 03:34 (``make -j3 scu-kit-eco signoff-scu-checks signoff-scu_bank_eco``, then ``make signoff-scu_eco`` and ``make signoff-verdict``). Every finished stage is stamped by the content of its inputs and was not built again; the three interrupted steps ran from their start.

The top's sign-off gave SIGNOFF PASS (28 passed, recorded) at 05:53::

  SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS
     - +3.4 ps
     - +32.4 ps (``u_crossing.g_entry[3].entry_flit[62]_reg`` to ``u_export.offer_reg``)
   * - Hold at FF
     - +9.5 ps
     - +7.5 ps (``g_merge[2].u_stage.out_data[14]_reg`` to ``entry_record[6]_reg`` of the same stage)
   * - Clock-pin slew at TT
     - 47.7 ps
     - 55.3 ps
   * - Data slew, worst pin at SS
     - 272.1 ps
     - 315.5 ps (``place2368/A``)
   * - Static drop, VDD and VSS
     - 1.48%, 1.82%
     - 1.39%, 1.55%
   * - Power at TT
     - 244.4 mW
     - 244.3 mW
   * - Placed cells, top
     - not recorded
     - 21,141

The top meets the plan's 25 ps setup reserve for the first time in a release run, and its static drop with the partition's (1.55% and 0.51%) stays within the 3% of the requirements.

``make -k checks``, which ``make signoff`` starts as soon as the top's sign-off ends, passed every check::

  PASS clock_skew SS: 86.4 ps over 64827 clk flip-flops (latest 687.6 ps at u_bank4/g_subbank[2].u_subbank.u_coalesce.g_entry[4].u_entry.pred[1]_reg/CLK, earliest 517.7 ps at g_merge[1].u_stage.g_entry[0].entry_record[28]_reg/CLK)
  PASS clock_skew FF: 68.8 ps over 64827 clk flip-flops (latest 431.9 ps at u_spine_middle.dst_valid_out[0]_reg/CLK, earliest 314.1 ps at g_merge[5].u_stage.g_entry[1].entry_record[55]_reg/CLK)
  PASS check-flat-timing: setup WNS 32.4 ps (func SS), hold WNS 5.0 ps (func FF), 6 of 6 sessions timed
  PASS slvt_share scu_bank: 1.5% SLVT (436 of 28295 standard cells, 5 other instances left out); kit-update work list: 7792 xp33 cells, 71 SLVT flip-flops, 0 SLVT latches, 0 SLVT clock gates
  PASS slvt_share scu: 0.1% SLVT (18 of 21140 standard cells, 9 other instances left out); kit-update work list: 5209 xp33 cells, 3 SLVT flip-flops, 0 SLVT latches, 0 SLVT clock gates
  PASS check-scan-shift
  PASS check-floorplan

``make check-trunk-mirror``, run by hand in the clone after the top's sign-off, reads sign-off's SPEF and gives the figures of the ECO's extraction above to 0.1 ps: the halves 10.2 ps apart at SS and 9.9 ps at FF, every other pair within 0.6 ps::

  SS half  clkbuf_bank_west/A    290.7  clkbuf_bank_east/A    300.9  difference  +10.2 ps
  FAIL trunk_mirror SS: 1 of 9 mirror pairs over 10 ps, widest 10.2 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  PASS trunk_mirror FF: 0 of 9 mirror pairs over 10 ps, widest 9.9 ps at clkbuf_bank_west/A and clkbuf_bank_east/A

Kit-update ECOs
---------------

The partition ECO's sign-off gave SIGNOFF OPEN with frozen logic alone, the item listed as the tool's fault (27 passed, recorded), and the same 15,187 changes as in releases 1.1 to 1.3: setup +9.1 ps at SS (``g_subbank[3].u_subbank.u_rmw.stage5[0]_reg`` to a clock gate's enable), hold +4.3 ps at FF, clock-pin slew 52.3 ps at TT, data slew 309.9 ps at most, 0.51% of static drop on each rail and 30.1 mW.

The top's kit-update ECO started at +10.9 ps of setup at SS on the updated views and wires (21.5 ps below the signed-off +32.4 ps, within the plan's 25 ps reserve), trimmed its partition pins and early leaves with 699 buffers, replaced every banned instance and repaired to +11.6 ps on estimates with its 10 ps setup margin. Once routed (0 violations, 3,344 s) and extracted, setup read -2.8 ps, and one hold session for hold at FF (4.5 ps against its 6 ps floor) and one slew miss ended at -1.5 ps::

  eco start: SS setup WNS 10.9 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps
  eco repaired: SS setup WNS 11.6 ps TNS 0.0 ps, hold WNS 30.0 ps TNS 0.0 ps
  eco after: SS setup WNS -2.8 ps TNS -2.8 ps, hold WNS 22.1 ps TNS 0.0 ps
  eco after: FF setup WNS 293.4 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps
  eco: clock window 74.2 ps at SS on the extracted wires
  eco hold pass after: SS setup WNS -1.5 ps TNS -1.5 ps, hold WNS 29.2 ps TNS 0.0 ps
  eco hold pass after: FF setup WNS 287.4 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps
  eco hold pass 1: hold at or above its floor, slew and capacitance met on the extracted wires, no hold pass

In release 1.3 the same stage repaired to +11.2 ps and read +25.3 ps once routed; here the route took 14.4 ps from the repaired figure.

The top ECO's sign-off gave SIGNOFF FAIL on slack, with frozen logic (10,712 changes, listed as the tool's fault) and levels (which follows from the partition ECO's OPEN) open, 26 passed, recorded::

  fail setup/func/SS: -0.00147 ns (at least 0), u_dispatch.dst_count[0]_reg/QN to u_intake.g_skid[0].u_gate.u_icg/ENA; 1 of 12105 endpoints miss, by 0.00147 ns in all
  SIGNOFF FAIL scu_eco (not signed off): 26 passed; failed: slack; open: frozen, levels; not applicable: lock, antenna, rebuilt, faults, record

The path launches from a 30-register leaf at 674 ps and ends at the enable of a clock gate whose clock arrives at 432 ps, through ``_22199__kit_0``, one of the ECO's splits of a banned gate, behind a buffer of 28 loads. Hold is +9.7 ps at FF, clock-pin slew 43.2 ps at TT, data slew 298.0 ps at most, static drop 1.44% on VDD and 1.64% on VSS, and power 247.0 mW. The kit-update ECO now repairs setup to the post-route ECO's 25 ps margin (``6431adc``), which release 1.5 carries.

Pictures
--------

``runs/release_1_4.png`` (the top) and ``runs/release_1_4_scu_bank.png`` (the partition) were drawn in the clone after the sign-offs by ``make scu-final-report`` and ``make scu_bank-picture``, which run ``flow/common/image.py`` on each level's ``final.def``. The top's picture shows the eight partitions with their SRAMs, the cells of the two bands and the channels, and the partition trunk in red. No partition clock pin took a trim buffer in this release, so every drop of the trunk is drawn.

Verdict
-------

``make signoff-verdict`` ended at 08:13 with an error, on the top kit-update ECO alone. ``make checks`` passed every check of the signed-off design. ``make checks-eco`` failed on flat setup, the same path as the top ECO's sign-off, and passed the rest, with flat skew 66.7 ps at SS and 56.6 ps at FF and no banned cell left::

  FAIL flat_timing func SS: setup WNS -1.5 ps TNS -1.5 ps (1 failing), hold WNS 23.0 ps TNS 0.0 ps (0 failing)
  FAIL check-flat-timing: setup WNS -1.5 ps (func SS), hold WNS 5.2 ps (func FF), 6 of 6 sessions timed
  PASS check-clock-skew
  PASS check-banned
  PASS check-eco-logic
  scu_bank: SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  scu: SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  scu_bank_eco: SIGNOFF OPEN scu_bank_eco (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
  scu_eco: SIGNOFF FAIL scu_eco (not signed off): 26 passed; failed: slack; open: frozen, levels; not applicable: lock, antenna, rebuilt, faults, record

Release 1.4 is signed off at both levels, with every own check passing, and meets the plan's setup reserve at the top. Two targets are missed: the trunk's mirror halves (10.2 ps against 10 ps) and the top kit-update ECO's setup (-1.5 ps).
