Release 1.0 run
===============

The release run is ``make signoff`` in a fresh clone of the repository, with ``build/`` a link to an empty folder, run on this machine from 11:34 to 17:43 on 2026-12-26 with the flows' pinned four threads (eight in detailed routing) and four threads a sign-off. It builds both levels from RTL to GDS, the kit-update ECO of both, runs the four sign-off configurations with ``--record`` and then the project's own checks on the signed-off design and on its ECO (``make checks``, ``make checks-eco``).

Commit
------

The clone started at ``390c97d``. While it ran, it was fast-forwarded six times (the table joins two), each time before any step had read a file that the pull changed, so the run stands for a clean ``make signoff`` at ``77355bd``:

.. list-table::
   :header-rows: 1

   * - Pulled
     - Changed
     - Read first by
   * - ``b8d2065``
     - ``Makefile``: sign-offs with ``--record``
     - the sign-off steps (from 13:02)
   * - ``c7912f7``
     - ``signoff/pending`` (hold row of the partition's ECO removed), a record
     - the partition ECO's sign-off (14:24)
   * - ``922e9f1``, ``4c4253f``
     - ``flow/scu/eco.tcl`` and ``flow/scu/kit_eco.tcl``: hold pass on the extracted result
     - the top's post-route ECO (13:58) and the top's kit-update ECO (14:24)
   * - ``40856d3``
     - ``signoff/pending`` (the top's slew and drop rows removed), records
     - the top's sign-off (14:24)
   * - ``77355bd``
     - ``flow/scu/kit_eco.tcl``: the second session also repairs slew
     - the top's kit-update ECO (14:24)

The partition stages had been read at ``390c97d``, where their files equal those of ``77355bd``, and the top-level make had read the ``Makefile`` of ``390c97d``, whose ``signoff`` recipe is the same; each step's own make read the later one. Fixes written after the run, from its results, are at the end.

Steps
-----

From the files' dates in the run's build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - partition synthesis
     - 11:35
   * - partition detailed route
     - 12:40
   * - partition GDS (after the post-route ECO) and views
     - 13:02
   * - top tree stage
     - 13:13
   * - partition sign-off (parallel with the top's build)
     - 13:29
   * - partition kit-update ECO, GDS and views
     - 13:38
   * - top detailed route
     - 13:58
   * - top post-route ECO and GDS
     - 14:24
   * - partition ECO sign-off
     - 14:51
   * - top sign-off
     - 15:54
   * - top kit-update ECO and GDS
     - 16:14 (its hold pass routed for 75 minutes)
   * - top ECO sign-off
     - 17:42
   * - own checks of both
     - 17:43

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Failed or open
   * - ``scu_bank``
     - SIGNOFF FAIL, 26 passed
     - clocks: clock-pin slew 63.2 ps at TT on 10 of 7,421 pins (limit 60), worst ``g_subbank[1].u_subbank.u_coalesce.g_entry[4].u_entry.waiting_reg/CLK``
   * - ``scu``
     - SIGNOFF FAIL, 26 passed
     - electrical: 3 pins over 320 ps at SS, worst ``clkbuf_split_7/A`` 357.8 ps (``clkbuf_split_6/A`` 331.3 ps); levels: the partition's run failed
   * - ``scu_bank_eco``
     - SIGNOFF OPEN, 27 passed
     - frozen logic, open as a fault of the tool (pending row)
   * - ``scu_eco``
     - SIGNOFF FAIL, 25 passed
     - electrical: ``clkbuf_split_7/A`` 337.0 ps at SS; slack: hold -0.8 ps at SS on ``g_merge[2].u_stage.out_data[39]_reg`` to ``g_merge[2].u_stage.g_entry[1].entry_record[57]_reg/SI``; open: frozen logic (tool row) and levels (the partition ECO's run is OPEN, which levels lists at the block's level)

``lock`` reads N/A in all four, because the clone's parent folder holds no locked copy to compare. ``make checks``, run on the release build before the verdict step and again in it: flat timing PASS (setup +41.3 ps at SS, hold +3.4 ps at FF, 6 sessions), clock skew FAIL at SS (105.0 ps over 64,827 flip-flops, latest ``u_reset_pipe.bank_rst_n[7]_reg`` at 747.9 ps, earliest ``g_merge[6].u_stage.g_entry[2].entry_record[19]_reg`` at 553.8 ps; 85.3 ps at FF), SLVT PASS (1.5% and 0.0%), scan shift PASS (18 chains at the top), reset PASS, floorplan PASS; ``make checks-eco`` in the verdict step: flat timing FAIL on hold at SS (-0.8 ps, the endpoint of the top ECO's slack miss; setup +9.8 ps at SS), clock skew PASS (88.1 ps at SS, 82.1 ps at FF), SLVT PASS (1.3% and 0.0%), no banned cell at either level, SRAMs and partitions in place, ECO logic PASS (28,300 and 21,480 instances kept by name, 423 and 191 split). ``make signoff`` ended with status 2.

Figures
-------

Slack in ps, setup at SS and hold at FF with 5% OCV; paths through the SRAM rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scu_bank``
     - ``scu``
     - ``scu_bank_eco``
     - ``scu_eco``
   * - setup slack
     - +38.7
     - +58.2
     - +9.8
     - +17.1
   * - hold slack
     - +4.0
     - +3.4
     - +4.4
     - -0.8 at SS (+1.5 at FF)
   * - clock-pin slew at TT
     - 63.2 ps (over)
     - 39.7 ps
     - 53.9 ps
     - 43.2 ps
   * - static drop, worst rail
     - 0.51%
     - 1.46% (VDD 1.46%, VSS 1.46%)
     - 0.51%
     - 1.49% (VDD 1.49%, VSS 1.49%)
   * - placed cells
     - 28,296
     - 21,472 own, 213,816 at all levels
     - 28,817
     - 21,868 own, 217,391 at all levels
   * - wire length
     - 171,786 um
     - 272,318 um
     - 172,260 um
     - 272,649 um
   * - power
     - 29.8 mW
     - 244.2 mW
     - 30.1 mW
     - 246.6 mW
   * - router markers, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0 (the stage's router kept 79 markers, which sign-off's routing check does not find)

The top's drop, 2.21% on VSS in the third pass, is 1.46% with the clock root set apart (record 'Top clock root spread').

Kit-update ECO
--------------

Per level, from the stage's log and sign-off's frozen figures:

.. list-table::
   :header-rows: 1

   * - 
     - ``scu_bank``
     - ``scu``
   * - banned instances replaced
     - 7,863 (7,440 swapped, 423 split)
     - 5,211 (5,020 swapped, 191 split)
   * - cells added, resized (sign-off)
     - 521, 7,873
     - 396, 5,227
   * - nets rerouted (sign-off)
     - 23,682
     - 16,280
   * - setup at SS before repair, after
     - -30.5 ps, +9.8 ps
     - -3.0 ps, +17.1 ps
   * - hold at FF before repair, after
     - +4.6 ps, +4.4 ps
     - +5.1 ps, +1.5 ps (-0.8 ps at SS)
   * - static drop before, after
     - 0.51%, 0.51%
     - 1.46%, 1.49%

Causes and what changed after the run
--------------------------------------

- Partition clock-pin slew. The run's partition is not the signed-off one: from the same tree database its timing stage placed one cell differently (HPWL 140,543.2 um against 140,543.1 um), and routing diverged from there; setup came out at +38.7 ps against +49.1 ps, and 10 leaf pins at 63.2 ps. The post-route ECO now sizes up clock drivers slower than 55 ps at TT, as the kit-update ECO did (``cca6b51``). That stage, run on a copy of this run's routed partition in the development build, sized 3 drivers, and the partition's whole sign-off then gave SIGNOFF PASS, 29 checks passed, with setup +37.7 ps, hold +4.0 ps and clock-pin slew 54.3 ps (recorded in ``runs/signoff.csv``).
- Top split-buffer slew. The tree stage hung the pieces of a split leaf on a feed buffer, but the pieces then arrived late and the redrive of late leaves moved them onto a clock gate's input net driven 249 um away. The redrive now only uses a gate input net driven within 100 um (``0b110f2``). On this run's placement the tree stage then left the pieces in place and the worst clock buffer input read 243.4 ps at SS on placement estimates, against 322.2 ps. Not routed or signed off.
- The top's post-route ECO and its kit-update ECO run the hold pass from the make rule, in a session of its own, because the second session held the design in memory beside the first (29.5 GB).

A top was then built on the development build from global placement to GDS with these fixes (``a23cd37``), on the views of the fixed partition above: detailed route 0 violations; post-route ECO hold -5.3 ps at FF and one slew pin on the extracted wires, then the hold pass from the make rule: hold +2.4, +3.3 and +0.7 ps at SS, TT and FF, 0 slew pins. Sign-off with ``--only slack,electrical,clocks,ir,parasitics``: all five passed (setup +10.7 ps at SS, hold +0.7 ps at FF, every pin within 320 ps). ``make check-flat-timing``: PASS (setup +9.9 ps, hold +0.7 ps). ``make check-clock-skew``: FAIL, 106.0 ps at SS (87.2 ps at FF). The setup reserve fell from +58.2 ps to +10.7 ps, under the plan's 25 ps: the tree stage's skew estimate was 93.9 ps at SS against 72.9 ps in the release run, because the redrive now leaves 3 late leaves late. The redrive limit therefore trades the split buffers' slew for skew and setup, and the skew at the top is open in both runs.
