Release 1.7 run
===============

Release 1.7 lays out the top again with the mended formatter and decoder (commit ``5941248``, record 'Record order after a REPORT run and a CLEAR') and judges the kit-update ECOs' frozen item with the banned cells' Liberty and the split exceptions. The partition's RTL, constraints and flow are those of release 1.6.

The clone was made at ``07b56c6`` and ``make signoff`` started at 18:41 on 2026-12-29. It was fast-forwarded to ``e058965`` (RTL change and the banned cells' Liberty) at 18:50 while the partition was placed, to ``f13ba28`` (testbench run ``record_order``) at 19:31, and to ``08a2b86`` (the ``[frozen] except`` lists) at 21:20 while the top was routed. Each step came before any stage that its commit changes, and the stages are stamped by the content of their inputs. The working session ended at 00:40 on 2026-12-30 with the top's sign-off running, and the run's last steps were run in the same clone from 01:05 (section Stop and resumption).

Partition
---------

The partition's route ended at 19:54 with no violation, and its post-route ECO read +49.1 ps of setup at SS and +4.4 ps of hold at FF (release 1.6: +44.7 ps and +2.7 ps). Final database, GDS and views were written by 20:21. Its sign-off gave SIGNOFF PASS at 20:49::

  scu_bank: SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +49.1 ps at SS, hold +4.4 ps at FF, clock-pin slew 53.3 ps, static drop 0.51%, 29.81 mW.

The partition was built again from the same inputs as in release 1.6, as ``make signoff`` does from a clean checkout. Its detailed route differs from release 1.6's, and its sign-off figures are those of release 1.4's partition (+49.1 ps, +4.4 ps, 53.3 ps, data slew 258.3 ps).

Partition kit-update ECO
------------------------

The ECO replaced all 7,863 banned instances (7,440 swapped, 423 split) and routed 26,029 nets in 1,560 s with no violation::

  eco: 0 banned instances left
  eco after: SS setup WNS 9.1 ps TNS 0.0 ps, hold WNS 21.8 ps TNS 0.0 ps
  eco after: FF setup WNS 198.6 ps TNS 0.0 ps, hold WNS 4.3 ps TNS 0.0 ps

The kit update cost the partition 40.0 ps of setup (+49.1 to +9.1 ps), above the plan's 25 ps reserve (release 1.6: 31.6 ps).

With the banned cells' Liberty read as ``extra_lib`` and no exceptions, ``signoff run --only frozen`` on this ECO left 457 changes. The 24 clock gates that ``scripts/frozen_except.py`` first listed matched no change, and the registers they clock were among the 457 (``g_subbank[0].u_subbank.u_records.g_slot[0].u_slot.q[10]_reg (its cell or an input differs)``), since sign-off proves a clock gate as an enable and reports its registers. The script was changed to trace through clock gates, and the list of 2,326 registers, macro inputs and outputs made the item pass::

  PASS  frozen       6 of 6 items passed, 64 s
        note: logic: frozen.except allows 2326 changes

The partition ECO's sign-off in the run (``make signoff``, group 3) gave SIGNOFF PASS at 23:49, the first of this ECO::

  scu_bank_eco: SIGNOFF PASS scu_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +9.1 ps at SS, hold +4.3 ps at FF, clock-pin slew 52.3 ps, static drop 0.51%, 30.08 mW. A whole sign-off of the same ECO in a separate folder, run by hand beside the top's build with the same inputs, had also passed (29 passed, gatesim 22 of 22 in 1,708 s, mutants in 1,629 s).

Top
---

The top's synthesis with the new RTL gave 16,068 instances, 152 of them splits in the kit-swapped netlist. The top was placed and its tree built by 20:30. The route ended at 21:32 with no violation. The post-route ECO read, on its extraction::

  eco before: SS setup WNS 80.6 ps TNS 0.0 ps, hold WNS -33.6 ps TNS -33.6 ps
  eco before: FF setup WNS 274.4 ps TNS 0.0 ps, hold WNS -26.3 ps TNS -197.6 ps
  eco before: 85 slew, 0 capacitance violations

It trimmed leaves, inserted 15 hold buffers, and routed 5,491 nets in 1,768 s. It read hold 5.1 ps at FF, below its 6 ps floor, so a hold pass followed. That pass kept 91 router markers over its last ten iterations and left one slew miss, and a second pass read +92.1 ps of setup at SS and +6.7 ps of hold at FF, with slew and capacitance met. The final database and GDS were written at 23:20 (1 h 47 min for the post-route ECO).

The top's sign-off started at 23:20, and the top's kit-update ECO beside it. The stop at 00:40 ended the sign-off with ``drc``, ``mutants``, ``levels`` and ``goals`` unfinished; it was run again from its start in the resumption (section Top sign-off).

Top kit-update ECO
------------------

The top's kit-update ECO found 5,177 banned instances and replaced them all (5,025 swapped, 152 split with 152 cells added). It started at +41.8 ps of setup at SS and +6.5 ps of hold at FF with 26 slew misses, sized six clock drivers for the 55 ps slew target at TT, trimmed 40 early leaves, and routed 19,266 nets in 2,060 s with no violation::

  eco after: SS setup WNS 49.0 ps TNS 0.0 ps, hold WNS 20.1 ps TNS 0.0 ps
  eco after: FF setup WNS 270.8 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps
  eco after: 2 slew, 0 capacitance violations

A hold pass for the two slew misses added 56 cells, resized 4 and routed 636 nets in 1,584 s with no violation::

  eco hold pass after: SS setup WNS 48.9 ps TNS 0.0 ps, hold WNS 29.3 ps TNS 0.0 ps
  eco hold pass after: FF setup WNS 274.0 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
  eco hold pass after: 0 slew, 0 capacitance violations

Its final database and GDS were written at 00:27 on 2026-12-30, with the stage's completion marker, before the stop.

On the first session's database ``scripts/frozen_except.py`` listed 1,671 registers (no partition input is reached by a split), and ``signoff run --only frozen`` passed the logic item with them::

  FAIL  frozen       6 of 7 items passed, 70 s
        fail pending/logic: nothing fails under the pending row scu_eco:frozen:logic: remove the row
        note: logic: frozen.except allows 1671 changes

The one failure asked for the pending row to be removed, and it was (``6d1a514``), so ``signoff/pending`` is empty.

Stop and resumption
-------------------

At the stop (00:40 on 2026-12-30) the partition's and the partition ECO's sign-offs had passed, and the top and the top's kit-update ECO were built to GDS. The stop ended the top's sign-off; the top ECO's sign-off and the verdict had not started.

At 01:05 the clone was fast-forwarded to ``8ea17a2``. The commits after ``08a2b86`` change the README, the integration notes, ``runs/``, ``signoff/pending`` (the top ECO's row removed) and ``signoff/scu_eco.except.toml``, none of them an input of a build stage or of the partition's sign-offs. The list file was deleted in the clone before the resumption, and make wrote it again from the top ECO's final netlist, with the same content as the committed one::

  PASS frozen_except scu: 152 splits reach 1671 registers and outputs, written to signoff/scu_eco.except.toml

The remaining targets of ``make signoff`` were then started by hand in the same clone: ``make -j2 signoff-scu-checks signoff-scu_eco``, then ``make signoff-verdict``. ``make signoff`` itself would first have run the partition's sign-off and the partition ECO's again (they are phony targets), emptying the folders of their passes, and would have started the top ECO's sign-off only after the top's. Every built stage is stamped by the content of its inputs, so none was built again. The partition's sign-offs that this release counts are those of 20:49 and 23:49 on 2026-12-29, whose inputs are the same at ``8ea17a2``; the top's sign-offs read their reports when they start, for ``levels``.

Top sign-off
------------

The top's sign-off, from 01:05, gave SIGNOFF PASS (28 passed, recorded) at 02:36::

  SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``drc`` ran 258 rules on 346 of the die's 1,729 windows (sign-off's draw) and passed; ``mutants`` took 3,877 s.

.. list-table:: Top sign-off
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Setup at SS
     - +87.7 ps
     - +90.4 ps (``u_core_reset_sync.settled_reg`` to the output ``lk_ready``); between registers +107.5 ps (``u_dispatch.src_count[5]_reg`` to a clock gate's enable in ``u_intake``)
   * - Hold at FF
     - +7.9 ps
     - +6.7 ps (``u_decoder.dropped[1]_reg`` to ``u_decoder.dropped[2]_reg``)
   * - Hold at TT
     - +14.0 ps
     - +17.6 ps (a scan input inside ``g_merge[2]``)
   * - Clock-pin slew at TT
     - 41.4 ps
     - 40.6 ps (0 of 5,620 pins over 60 ps)
   * - Data slew, worst pin at SS
     - 255.0 ps
     - 254.3 ps (``place2692/A``)
   * - Static drop, VDD and VSS
     - 1.37%, 1.28%
     - 1.36%, 1.82% (VSS at ``max_length4483``, x = 558.09 um, y = 91.26 um)
   * - Power at TT
     - 244.1 mW
     - 243.8 mW
   * - Port skew of ``clk`` at SS
     - 10.7 ps over 59 port registers
     - 12.5 ps over 59 port registers (limit 45.5 ps)

The top's VSS drop rose from 1.28% to 1.82% of the 2.0% limit. Its worst point is a BUFx12f buffer (``max_length4483``) in the channel between ``u_bank4`` and ``u_bank5``; the cause of the rise was not studied in this run. With the partition's 0.51% the sum stays within the 3% of the requirements.

Top ECO sign-off
----------------

The top ECO's sign-off, beside the top's from 01:05, gave SIGNOFF PASS (29 passed, recorded) at 02:37, the first pass of the top's kit-update ECO in the release records, since every earlier one left frozen logic open (and 1.4 also failed setup)::

  SIGNOFF PASS scu_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its frozen item passed with the banned cells' Liberty and the 1,671 exceptions::

  PASS  frozen       6 of 6 items passed, 114 s
        note: logic: frozen.except allows 1671 changes

.. list-table:: Kit-update ECO sign-offs
   :header-rows: 1

   * - Figure
     - Partition, 1.6
     - Partition, 1.7
     - Top, 1.6
     - Top, 1.7
   * - Setup at SS
     - +13.1 ps
     - +9.1 ps
     - +44.8 ps
     - +48.9 ps (``u_intake.skid_read_ptr[0]_reg`` to ``u_decoder.dst_op[43]_reg``)
   * - Hold at FF
     - +5.4 ps
     - +4.3 ps
     - +10.1 ps
     - +6.7 ps
   * - Clock-pin slew at TT
     - 56.0 ps
     - 52.3 ps
     - 41.9 ps
     - 42.0 ps
   * - Data slew, worst pin at SS
     - 289.4 ps
     - 309.9 ps
     - 288.9 ps
     - 277.4 ps
   * - Static drop, VDD and VSS
     - 0.51%, 0.51%
     - 0.51%, 0.51%
     - 1.42%, 1.30%
     - 1.41%, 1.90%
   * - Power at TT
     - 30.08 mW
     - 30.08 mW
     - 246.4 mW
     - 246.2 mW
   * - Verdict
     - OPEN: frozen
     - PASS
     - OPEN: frozen, levels
     - PASS

The kit update cost the top 41.5 ps of setup (+90.4 to +48.9 ps) and the partition 40.0 ps (+49.1 to +9.1 ps). The top keeps the plan's 25 ps reserve through the update; the partition's cost exceeds its reserve, though its ECO still meets timing. The top ECO's VSS drop, 1.90%, leaves 0.1 point to the limit.

Own checks
----------

``make -k checks``, which ``signoff-scu-checks`` started as soon as the top's sign-off ended, passed every check at 02:48::

  PASS check-slvt
  PASS check-floorplan
  PASS check-trunk-mirror
  PASS check-scan-shift
  PASS check-clock-skew
  PASS check-flat-timing: setup WNS 49.1 ps (func SS), hold WNS 5.0 ps (func FF), 6 of 6 sessions timed
  PASS check-reset-x

.. list-table:: Own checks of the signed-off design
   :header-rows: 1

   * - Check
     - Release 1.6
     - Release 1.7
   * - Flat setup at SS, hold at FF
     - +44.7 ps, +1.6 ps
     - +49.1 ps (the partition's path), +5.0 ps
   * - Flat clock skew at SS and FF (limit 100 ps)
     - 66.8 ps, 49.5 ps
     - 83.9 ps, 60.0 ps over 64,828 flip-flops (latest at ``u_crossing.g_entry[10].entry_flit[53]_reg``, earliest in ``g_merge[6]``)
   * - Trunk mirror branches at SS and FF (limit 10 ps)
     - 2.3 ps, 2.2 ps
     - 5.7 ps, 4.7 ps (``clkbuf_bank_pin3`` against its image ``clkbuf_bank_pin4``)
   * - SLVT share, partition and top
     - 1.5%, 0.1%
     - 1.5% (436 of 28,295 cells), 0.0% (1 of 21,187)
   * - Scan shift
     - 0 mismatches
     - 0 mismatches: 2 chains in the partition, 18 at the top (134,506 bits)
   * - Reset simulation
     - pass
     - pass: no unknown control output in 600 cycles after each of three resets
   * - Floorplan
     - pass
     - pass: start utilization 52.4%, channels 10.368 um

The flat skew rose by 17 ps at SS and stays within its limit; the mirror branches stay within theirs.

Verdict
-------

``make signoff-verdict`` ran ``make -k checks`` and ``make -k checks-eco`` once more and printed every sign-off's last line at 03:03, and exited with status 0::

  scu_bank: SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  scu: SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  scu_bank_eco: SIGNOFF PASS scu_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  scu_eco: SIGNOFF PASS scu_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``make checks`` gave the same figures as the first run (section Own checks). ``make checks-eco`` passed every check of both ECOs:

- flat timing on the updated Liberty: setup +9.1 ps at SS (the partition ECO's path), hold +5.2 ps at FF, 6 of 6 sessions timed;
- flat clock skew 80.6 ps at SS and 52.8 ps at FF over 64,828 flip-flops;
- SLVT 1.3% in the partition (381 of 28,816 cells) and 0.0% at the top (1 of 21,575), with an empty kit-update work list at both levels;
- no banned cell among 69,919 standard-cell instances of the partition ECO and 204,608 of the top ECO;
- SRAMs and partitions in place (4 and 8, none moved, turned or remastered);
- every logic instance kept by name: 28,300 in the partition with 423 splits and 98 buffers added, 21,196 at the top with 152 splits and 236 buffers added, none removed.

Release 1.7 is signed off at both levels and in both kit-update ECOs, with every own check passing. Sign-off found nothing to compare for ``lock`` in the clone, and gave it as not applicable. ``signoff run --only lock`` on the four configurations in the project's working tree at ``8ea17a2`` passed (2 of 2 items each), so the locked limits that the run read are the specification's.

Pictures
--------

``runs/release_1_7.png`` (the top) and ``runs/release_1_7_scu_bank.png`` (the partition) were drawn in the clone at 01:06 by ``make scu-final-report`` and ``make scu_bank-picture``, which run ``flow/common/image.py`` on each level's ``final.def``. The top's picture shows the eight partitions with their SRAMs, the cells of the two bands and the channels, and the partition trunk in red. The same report gives the top's clock arrivals on the final database::

  clk      SS top registers  5460, arrival  524.5 to  601.3 ps, mean  548.6, spread  76.8
  clk      SS partition pins    8, arrival  339.5 to  346.9 ps, their registers  517.5 to  591.5, flat spread  83.8

Bad inputs and hand-off views
-----------------------------

After the verdict, ``make -k checks-bad`` and ``make -k checks-eco-bad`` ran in the clone on this release's outputs (03:04 to 03:13). Each check failed on its broken input, as it must, and both targets passed::

  PASS check-flat-timing-bad: the top's placement repair buffers (place*, data nets only) made delay cells HB4xp67 fail setup (-966.931 ps, clean 49.145 ps)
  PASS check-clock-skew-bad: a delay cell HB4xp67 at u_bank3's clock pin raises the skew to 217.5 ps (clean 83.9 ps)
  PASS check-slvt-bad: combinational cells moved to SLVT fail the share
  PASS check-scan-shift-bad: an open scan input and a flop held out of shift both fail
  PASS check-reset-x-bad: the export offer register without its reset fails
  PASS check-trunk-mirror-bad: a BUFx2 as the east half's buffer fails the mirror check
  PASS check-banned-bad: an xp33 inverter, an SLVT scan flop and an SLVT clock gate fail
  PASS check-macros-eco-bad: an SRAM moved 1 um east fails
  PASS check-eco-logic-bad: a NAND2 made a NOR2 and a deleted split helper both fail
  PASS check-kit-swap-netlist-bad: banned NAND2xp33 cells without a replacement fail
  PASS frozen-except-bad: a split whose output is left open fails

``make handoff handoff-eco`` then wrote the views of all four databases (03:05 to 03:13), one corner a session and without driving cells. In the top's views the clock tree arcs of ``clk`` read, rising, a minimum of 274.3 ps at SS and 177.4 ps at FF and a maximum of 558.1 ps and 361.7 ps; the top ECO's read a minimum of 465.0 ps and 298.4 ps and a maximum of 560.7 ps and 362.5 ps. The top's registers arrive from 524.5 ps at SS and 321.3 ps at FF (section Pictures).
