Post-route ECO stage
====================

The ECO stage sits between detailed routing and fill at both levels. It reads ``route.odb`` with extracted parasitics at SS, TT and FF, repairs slew, setup and hold, legalizes only the new and resized cells, routes only the nets that they touch and writes ``eco.odb``, which the final stage then reads. The procedures are shared by both levels (``flow/common/eco.tcl``), and each level's ``eco.tcl`` sets its corners, constraints, routing layers and margins, so that the kit-update ECO can call the same procedures with its own rules file and views.

Run: the stage scripts of the working tree on top of commit ``cfa0c01``, on copies of the last routed databases (the partition of the scu_bank route record and the top of the scu route record), with ``SCU_BANK_BUILD_DIR`` and ``SCU_BUILD_DIR`` set to a scratch folder and the top on the partition views of the same partition run. Four threads throughout, routing included. Paths through the SRAM and the partition views rest on typical-only or abstracted timing, so their slack is an estimate.

Cause of the earlier full reroute
---------------------------------

The first post-route hold pass on the top extracted parasitics in the same session, before detailed routing. Extraction rewrites the wire of every routed net as ordered paths and drops the router's patches, so the router then found violations on nearly every net and routed the whole top again. It inserted one hold buffer and released 429 nets, and was stopped at::

  eco: 217 hold buffers, 429 nets routed again
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 47032 violations.
      Completing 70% with 510077 violations.
      Completing 80% with 527804 violations.

A window of the routed partition (1,599 cells and 1,229 nets, everything else removed) shows the effect alone. Routed again as it stands, 1,217 nets kept their wires exactly and the router ended with no marker in 85 s. After ``extract_parasitics`` in the same session, all 1,229 nets had changed wires in the DEF, the first iteration ended with 22,039 markers, and the router stopped with ``[ERROR DRT-0206] checkConnectivity error``.

The other suspects were ruled out on the partition. ``global_route -start_incremental`` and ``-end_incremental`` around one inserted buffer changed the guides of one net and added one, out of 29,163. The resizer drops the wire of every net that it splits, and no other wire is lost unless the script destroys it. The route database holds guides and wires for every signal net. This ``detailed_route`` has no incremental option, and in a fresh session its first iteration works through every routing window, whatever the size of the change (see Weaknesses).

The stage therefore extracts ``route.odb`` in a session of its own before the ECO session reads it, and extracts ``eco.odb`` only after it has been written.

Steps
-----

1. Extraction of ``route.odb`` in a child session, with the kit's rules and one process corner, as sign-off does (``eco_input.spef``).
2. Liberty at SS, TT and FF, the functional SDC with ``scan_en`` (and ``test_mode`` at the top) left free so that shift paths get hold repair, and the global-route layer adjustments of the global route stage.
3. ``remove_fillers``, ``global_route -start_incremental``, placement estimates, then the extracted SPEF read for each corner. The SPEF replaces the estimate on every routed net, and nets that the repairs create or change are estimated from placement.
4. ``repair_design``, ``repair_timing -setup`` to a 25 ps margin and ``repair_timing -hold`` to the level's hold margin (10 ps).
5. Every cell that kept its master is set ``LOCKED``, ``detailed_placement`` places the new and resized ones, and the earlier status is restored.
6. Wires are destroyed only on nets whose pins changed, that reach a new, moved or resized cell, or that reach a standard cell within 1 um of one in its own row or the rows above and below. ``global_route -end_incremental`` then routes the changed nets globally.
7. ``detailed_route`` with ``-save_guide_updates`` on eight threads, as in the route stage, then ``eco.odb``.
8. Extraction of ``eco.odb`` and the timing per corner after the ECO, for the log only.

Global-route estimates cannot serve in step 3. The routes that ``-start_incremental`` rebuilds from the router's saved guides miss pins (``EST-0026``), and ``repair_design`` then stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes``.

The stage's extraction equals sign-off's. On ``route.odb`` it gives the same total capacitance and resistance as sign-off's ``parasitics/SS.spef`` (read from ``final.odb``) on every net, 29,161 nets in the partition and 21,332 at the top (26.9567 pF and 70.6973 pF in all). The timing before repair matches sign-off within 1 ps on every figure checked, except the top's TT hold, which reads -8.8 ps against -9.8 ps, because ``scan_en`` and ``test_mode`` are free here.

Results
-------

Timing is read in the stage's session, on the extracted SPEF, with the functional SDC and scan free. After the repairs the new nets carry placement estimates. Slack is in ps.

.. list-table:: Partition (``scu_bank``)
   :header-rows: 1

   * - Figure
     - Before (``route.odb``)
     - After repair, before routing
     - After routing
   * - Setup WNS at SS, TT, FF
     - +40.0, +165.8, +205.5
     - +40.0, +165.8, +205.5
     - not finished
   * - Hold WNS at SS, TT, FF
     - +18.8, +10.9, +3.3
     - +26.4, +15.6, +10.0
     - not finished
   * - Slew and capacitance violations
     - 0, 0
     - 0, 0
     - not finished
   * - Cells added, resized
     -
     - 191 hold buffers (``HB4xp67``), 0 resized
     -
   * - Nets routed again
     -
     - 191 new nets and the nets that the buffers split
     -
   * - Router markers
     -
     -
     - 657 after the first iteration, 440 after the second, then DRT-1231 (first run)
   * - Run time
     - extraction 7 s
     - 23 s
     - 23 min for the first iteration (1 h 10 min of CPU time), about 20 min for the second (first run)

.. list-table:: Top (``scu``)
   :header-rows: 1

   * - Figure
     - Before (``route.odb``)
     - After repair, before routing
     - After routing
   * - Setup WNS at SS, TT, FF
     - +12.1, +138.4, +184.7
     - +13.1, +138.4, +184.7
     - not finished
   * - Hold WNS at SS, TT, FF
     - +14.4, -8.8, -29.9
     - +14.4, +13.8, +10.0
     - not finished
   * - Hold TNS at TT, FF
     - -24.4, -380.2
     - 0, 0
     - not finished
   * - Slew violations (320 ps), capacitance violations
     - 74, 0
     - 1, 0
     - not finished
   * - Cells added, resized
     -
     - 141 added (37 slew buffers on 25 nets, 40 hold buffers), 8 resized
     -
   * - Nets routed again
     -
     - 295, of which 154 lost their wires in the stage
     -
   * - Legalization
     -
     - 149 cells moved, at most 27.2 um
     -
   * - Run time
     - extraction 9 s
     - 32 s
     - not finished

The partition's first run released only the nets of the 191 buffers. Its router stopped in the third iteration, 68 minutes in::

  [ERROR DRT-1231] Pin g_subbank\[0\].u_subbank.u_rmw.checked_data\[25\]_reg/D does not have access point
  [ERROR DRT-1231] Pin g_subbank\[0\].u_subbank.u_rmw.sram_address\[3\]_reg/SE does not have access point

Neither flop was moved or resized. The stage now also releases the nets of the standard cells beside every new or resized cell (step 6), which was not yet proven when this record was written. Both levels were started again with it. The repairs came out as before, and the release grew to 2,903 nets in the partition (1,357 cells beside the new ones) and 1,949 at the top (792 cells), of which 2,521 and 1,808 lost their wires in the stage.

The top's setup repair found 14 endpoints under the 25 ps margin and moved the worst from +12.1 to +13.1 ps with four resized cells. The setup reserve at the top is still open.

The first top run was ended by the kernel's out-of-memory killer at the start of the first routing iteration, while other runs held most of the machine's memory. It was started again with its out-of-memory score raised, so that it is the first to go if memory runs out again.

In the flow
-----------

The stage went into both levels' flows with two additions. The partition's finished layout is checked in tiles of 20 um with the router's own checker (``drt::check_drc``), and the nets of every spacing fault or short between two objects lose their wires. One check over the whole partition took 32 GB, a 20 um tile 11 s and 2.3 GB. The top skips this check, which would take about 400 tiles. When the router stops with ``DRT-1231``, the named pin's net loses its wire and the router runs again, at most three times. The error carries only its number, so the pin is read from the router's output through ``tee``.

On the partition's second pass the check found the two M1 faults that sign-off's routing check had reported, and no other. The detailed route then stopped with ``DRT-1231`` at pins that no change had touched, first with four hold buffers added (5 ps hold margin) and then three more times with no cell changed and only the two nets released. Each retry started with more markers (421, 842, 1,263), and each took 20 to 25 minutes on a loaded machine. The partition's final stage reads the routed database again, and the partition's ECO stage stays a target of its own (record 'Partition, second pass on the kit as released').

On the top's second pass the stage met its targets before sign-off (record 'Top, second pass'). On the extracted parasitics of the routed top it read hold -24.5, -23.6 and -26.9 ps at SS, TT and FF and 109 pins over the 320 ps slew limit. It added 255 cells and resized 8, released 3,006 nets, and its detailed route ended at no marker after 33 minutes. After the ECO, hold was +22.4, +14.5 and +2.5 ps, setup at SS +37.7 ps (+43.7 before), and 5 pins were still over the slew limit, inputs of buffers on long dispatch nets that the repair had judged on placement estimates. Sign-off's slack check then passed at every corner and mode. The first run of the stage on that database ended at no marker too, but stopped on the missing report file of a router that ends clean, so the marker count is now read from the router's output. In that run and the second one, ``tee`` was given the router command in braces, so the router's report went to a file literally named ``$drc_report`` in the working folder. The command is now built as a list, which changes only where the report is written.

Weaknesses
----------

- The router's first iterations still sweep every routing window. The ECO's first iteration on the partition took 1 h 10 min of CPU time, as much as the first iteration of the partition's full route (1 h 11 min), and its second took about as long again. The ECO route keeps most existing wires and has far fewer markers than a full route (657 against 10,318 after the first iteration), but it costs about as much as the first iterations of a full route.
- Repairs run in one mode, the functional SDC with scan free. Both sign-off modes are judged afterwards only.
- New and split nets are repaired on placement estimates, so their slack after routing can differ from the figures before routing.
- The release of the neighbours' nets against ``DRT-1231`` rests on one failure, and it is not known whether 1 um is enough. If the error comes back, the named pins' nets must be released as well and the route run again.
- The 64 of the top's 141 new cells that are neither slew nor hold buffers come from the setup pass or from port buffering and were not identified in this run.

Not checked
-----------

- The routed results of both levels, their sign-off timing per mode and corner (planned with OpenSTA on ``eco.odb`` and ``eco.spef``, one corner a session, both modes), and any ``signoff run``.
- DRC by sign-off's deck, antennas, IR drop, the flat timing and skew checks, and the clock-pin slew.
- The top with partition views written after a partition ECO. The partition gains 191 hold buffers, so its views change.
- The stage through make. The rules are not yet in ``flow/*.mk``.
