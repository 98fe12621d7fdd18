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

State at this writing
---------------------

At 03:05 the top's sign-off, the top's kit-update ECO and the partition ECO's sign-off were running in the clone. The working session ended before they finished, and a stop ends every run, so they are run again in the same checkout by the remaining steps of ``make signoff``. Every finished stage is stamped by the content of its inputs and is not built again. The partition's routed results differ from release 1.3's although no partition input changed (+49.1 against +37.7 ps of setup, 171,701 against 171,777 um of wire), because the detailed routes do not repeat across sessions.

