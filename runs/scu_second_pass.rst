Top, second pass
================

Run: the top flow of commit ``c7f9860`` (the ECO route's marker count from the router's output; the stages before it as in ``101ec40``), on the partition views of the partition's second pass: ``make scu-place``, then ``scu-cts``, ``scu-global-route``, ``scu-route``, ``scu-eco``, ``scu-final`` and ``scu-final-report``, each with the partition's views marked as up to date (``make -o``) while the partition's own ECO was being tried. Then ``signoff run signoff/scu.toml -j 8 --record --out build/signoff/scu`` and ``make -k -j3 checks``. Partition paths rest on the Liberty views and the SRAM on its typical-only view, so their slack is an estimate.

Changes since the first pass
----------------------------

- A new synthesis on the kit as released (xp33 cells and the SLVT sequential library).
- Trim buffers after early leaves copy the leaf's driver, and the delay buffers at the clock port that delay the top's branch are the root buffer. In the first pass a ``BUFx8`` trim buffer drove 30 registers of ``u_reset_pipe`` at 193.6 ps of clock slew at TT.
- The partition's supply pins are cut into pieces centred on the M8 crossings (record 'Static IR drop at the top').
- The post-route ECO stage repairs hold, setup and slew on the extracted parasitics and routes the touched nets again (record 'Post-route ECO stage').

The clock trunk of the clock study (record 'Top clock trunk study') was not taken.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimate)
     - Global route (estimate)
     - Routed, extracted, before the ECO
     - After the ECO
   * - Setup WNS at SS
     - +35.1 ps
     - +22.7 ps
     - +43.7 ps
     - +37.7 ps
   * - Hold WNS at SS, TT, FF
     - +10.8 ps, -, +8.0 ps
     - +15.1 ps, -, -8.1 ps
     - -24.5, -23.6, -26.9 ps
     - +22.4, +14.5, +2.5 ps
   * - Pins over the 320 ps slew limit
     -
     -
     - 109
     - 5
   * - Flat skew by the flow's estimate, SS and FF
     - 86.3, 87.8 ps
     -
     - 153.0, 109.6 ps (final report)
     -

The tree stage added 633 trim buffers and 5 delay buffers at the port, and redrove 5 late leaves. Global route had no overflow. Detailed route ended at no marker. The ECO stage added 255 cells (hold and slew buffers) and resized 8, released 3,006 nets (2,751 lost their wires in the stage), and its detailed route ended at no marker after 33 minutes (5,866, 705, 579 and then fewer markers). Its first run on the same database ended at no marker too, but the stage then stopped on the router's missing report file and wrote no database, so it was run again after the fix.

The five pins still over the slew limit after the ECO are inputs of placement buffers on the dispatch outputs to the spine (``u_dispatch.out_dst_op[45]`` at 366.8 ps, ``out_dst_op[4]``, ``out_src_op[14]`` and two more), driven by logic gates over long nets. The ECO's ``repair_design`` judged the changed nets on placement estimates, and these were left over.

Sign-off
--------

Sign-off (``build/signoff/scu``, with ``--record``) passed 24 checks and ended::

  SIGNOFF FAIL scu (not signed off): 24 passed; failed: ir, slack; open: clocks, electrical, levels

``slack`` and ``ir`` failed only because their rows in ``signoff/pending`` had nothing left to hold, and those rows are removed. Slack passed at every corner and mode, and the drop is 1.60% on VDD and 1.93% on VSS against the 2.0% limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (scu route)
     - This run
   * - Setup WNS at SS, ``func``
     - +12.1 ps
     - +37.7 ps
   * - Hold WNS at SS, TT, FF
     - -29.9 ps at FF, -9.8 ps at TT
     - +22.4, +14.5, +2.5 ps
   * - ``mgmt_clk`` setup at SS
     - +366.5 ps
     - +406.8 ps (read side of the crossing)
   * - Static IR drop, VDD and VSS
     - 5.03%, 5.93%
     - 1.60%, 1.93%
   * - Clock-pin slew at TT
     - 193.6 ps, 131 pins over 60 ps
     - 199.8 ps at ``g_merge[3].u_stage.out_valid_reg``, 141 pins over
   * - Pins over the 320 ps slew limit at SS
     - 71, worst 388.5 ps
     - 5, worst 366.8 ps
   * - Clock latency and skew at SS (sign-off)
     - 585.7 ps, 109.2 ps
     - 599.7 ps, 153.0 ps
   * - Power (workload)
     - 244.5 mW
     - 243.8 mW
   * - Placed cells of the top's own
     - 20,562
     - 20,864
   * - DRC, LVS, routing
     - pass
     - pass
   * - Mutants
     - 86.7%
     - pass (28 of 30 in the survivor record)

The ``levels`` check is open because the partition's run fails its routing check. The clock-pin slew grew, although the trim buffers now copy the leaf's driver, so the weak trim buffer of the first pass was not the cause. The worst pins sit in the merge nodes of the south band, which are also the latest registers of the flat design. Their leaves were not traced in this run.

The project's checks
--------------------

``make -k -j3 checks`` on the sign-off netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ``func`` and ``shift`` at SS, TT and FF
     - PASS: setup +37.7 ps (``func`` SS), hold +2.5 ps (``func`` and ``shift`` FF), 6 of 6 sessions
   * - Flat clock skew
     - FAIL: 162.9 ps at SS and 116.9 ps at FF over 64,827 flops
   * - SLVT share
     - PASS: 1.5% in ``scu_bank``, 0.1% in ``scu``
   * - Scan shift
     - PASS on all 20 chains, after its cell models were given the SLVT sequential library (the first try stopped at ``SDFHx4_ASAP7_75t_SL``, which it had no model for)
   * - Four-state reset
     - PASS
   * - Floorplan
     - PASS, start utilization 52.4%, channels 10.368 um

The flat skew now comes from the top's own registers, which span 484.6 ps (``u_spine_west.dst_valid_out[0]_reg``) to 719.9 ps (``g_merge[3].u_stage.out_valid_reg``) at SS. The partitions' registers lie between 540.2 and 677.8 ps, and the eight partitions are within 10 ps of each other, where the first pass had the west ones 90 ps after the east ones.

Not checked
-----------

- The slow clock leaves of the merge nodes, and why the balance left the top's registers over 235 ps at SS.
- The top's picture shows the partition trunk only. The builder's trees of the top's registers are not drawn.
- The partition was not rebuilt after its ECO attempts, so the top rests on the partition views of the partition's second pass, which are the views that make writes from its final database.
