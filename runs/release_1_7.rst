Release 1.7 run
===============

Release 1.7 lays out the top again with the mended formatter and decoder (commit ``5941248``, record 'Record order after a REPORT run and a CLEAR') and judges the kit-update ECOs' frozen item with the banned cells' Liberty and the split exceptions. The partition's RTL, constraints and flow are those of release 1.6.

The clone was made at ``07b56c6`` and ``make signoff`` started at 18:41 on 2026-12-29. It was fast-forwarded to ``e058965`` (RTL change and the banned cells' Liberty) at 18:50 while the partition was placed, to ``f13ba28`` (testbench run ``record_order``) at 19:31, and to ``08a2b86`` (the ``[frozen] except`` lists) at 21:20 while the top was routed. Each step came before any stage that its commit changes, and the stages are stamped by the content of their inputs. The working session ended before the run did, so this record holds what had finished by then.

Partition
---------

The partition's route ended at 19:54 with no violation, and its post-route ECO read +49.1 ps of setup at SS and +4.4 ps of hold at FF (release 1.6: +44.7 ps and +2.7 ps). Final database, GDS and views were written by 20:21. Its sign-off gave SIGNOFF PASS at 20:49::

  scu_bank: SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +49.1 ps at SS, hold +4.4 ps at FF, clock-pin slew 53.3 ps, static drop 0.51%, 29.81 mW.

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

The top's sign-off started at 23:20, and the top's kit-update ECO beside it. At 00:05 the sign-off had passed 24 items (``slack``, ``equiv``, ``rtl``, ``bench`` and ``gatesim`` among them), and its timing read setup +90.4 ps at SS and hold +6.7 ps at FF. Its ``drc``, ``mutants``, ``levels`` and ``goals`` had not ended when the working session stopped.

The top's kit-update ECO replaced the banned cells of the new top (152 splits) and, after its first session, read hold +7.2 ps at FF with two slew misses, so a hold pass followed. On that first session's database, ``scripts/frozen_except.py`` listed 1,671 registers (no partition input is reached by a split), and ``signoff run --only frozen`` passed the logic item with them::

  FAIL  frozen       6 of 7 items passed, 70 s
        fail pending/logic: nothing fails under the pending row scu_eco:frozen:logic: remove the row
        note: logic: frozen.except allows 1671 changes

The one failure asked for the pending row to be removed, and it was, so ``signoff/pending`` is empty. The top ECO's sign-off, the verdict and ``make checks`` were not run.

Not done
--------

- The top's sign-off, the top's kit-update ECO and its sign-off, and the own checks (``make checks``, ``make checks-eco``) of release 1.7.
- ``runs/signoff.csv`` still holds release 1.6's rows.
