Release 1.2 run
===============

The third release run is ``make signoff`` in a fresh clone of the repository, with ``build/`` a link to an empty folder, started on this machine at 02:57 on 2026-12-27 with the flows' pinned four threads (eight in detailed routing) and four threads a sign-off. It carries the changes made after release 1.1 (record 'Release 1.1 run'): the tree stage spreads every group of at least four clock buffers within 12 um (``cd8aa40``), the top's post-route ECO and kit-update ECO repeat their hold pass up to three times while hold on the extraction lies below 6 ps, a detailed route is not repeated for markers that the router kept unchanged, and clock nets that are only neighbours of a change keep their wires (record 'Top hold passes').

Commit
------

The clone started at ``b6ddfb9``. While it ran, it was fast-forwarded twice, each time before any step had read a file that the pull changed, and no pulled file was in the stamp of a finished stage, so the run stands for a clean ``make signoff`` at ``2955007``:

.. list-table::
   :header-rows: 1

   * - Pulled at
     - Up to
     - Changed
     - Read first by
   * - 03:56
     - ``bd72282``
     - ``flow/scu/eco.tcl``, ``flow/scu/kit_eco.tcl``, ``flow/scu/eco_wires.tcl`` (new), ``flow/scu.mk``, ``flow/kit_eco.mk``, ``flow/checks.mk``, scripts and documents
     - the second sub-make (04:17), the top's post-route ECO (05:21)
   * - 04:44
     - ``2955007``
     - ``flow/scu/eco_wires.tcl`` (a message)
     - the top's post-route ECO (05:21)

Steps
-----

From the files' dates in the run's build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - partition detailed route
     - 03:53
   * - partition GDS (after the post-route ECO) and views
     - 04:17
   * - top tree stage
     - 04:31
   * - partition sign-off (parallel with the top's build)
     - 04:49
   * - top detailed route
     - 05:21
   * - top post-route ECO, first session (two routes lost to pins without access points, 575 markers kept)
     - 06:43
   * - top post-route ECO, three hold sessions
     - 08:08
   * - top GDS
     - 08:09
   * - partition ECO sign-off and top sign-off started (third sub-make, beside the top's kit-update ECO)
     - 08:09
   * - partition ECO sign-off
     - 08:33
   * - top's kit-update ECO stopped by a router crash
     - 09:10
   * - top sign-off (its DRC check took 77 minutes)
     - 09:29

Partition
---------

``scu_bank`` gave SIGNOFF PASS, 27 checks passed, with its figures written to ``runs/signoff.csv`` by ``--record``::

  SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - setup WNS at SS
     - +42.8 ps
     - +36.3 ps
   * - hold WNS (FF)
     - +1.6 ps
     - +3.5 ps
   * - clock-pin slew at TT
     - 53.8 ps
     - 53.0 ps
   * - static IR drop
     - 0.51%
     - 0.51%
   * - placed cells, utilization
     - 28,296, 56.6%
     - 28,296, 56.6%
   * - power on the workload
     - 29.8 mW, 22.4 mW in the SRAMs (estimate, typical-only SRAM view)
     - 29.8 mW

The partition's kit-update ECO replaced the 7,863 banned instances (7,440 swapped, 423 split) and routed 26,137 nets with no marker left::

  eco start: SS setup WNS -31.2 ps TNS -114.6 ps, hold WNS 18.2 ps TNS 0.0 ps
  eco start: 120 slew, 0 capacitance violations
  eco after: SS setup WNS 9.9 ps TNS 0.0 ps, hold WNS 22.6 ps TNS 0.0 ps
  eco after: FF setup WNS 201.0 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps

Its sign-off is OPEN on frozen logic alone, the item listed in ``signoff/pending`` as a fault of the tool, with 27 checks passed::

  SIGNOFF OPEN scu_bank_eco (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +9.9 ps at SS, hold +7.5 ps at FF, clock-pin slew 51.7 ps at TT, IR 0.51%, 28,856 placed cells, 58.1% utilization, 30.1 mW on the workload.

Top
---

The tree stage spread 729 clock buffers in 49 groups, and its estimate read the top's registers at 650.9 to 682.4 ps and the partitions' at 638.4 to 708.0 ps at SS (flat skew 69.6 ps). Global route left setup at +29.2 ps at SS after repair, and detailed routing ended with no violation. The routed top then read one endpoint at -78.3 ps of setup at SS, which the post-route ECO repaired. Its first session brought the partition clock pins from 356.5 to 446.1 ps to 366.9 to 379.9 ps, took out three delay buffers ahead of the trunk and trimmed four leaves::

  eco before: SS setup WNS -78.3 ps TNS -78.3 ps, hold WNS 10.0 ps TNS 0.0 ps
  eco before: FF setup WNS 232.9 ps TNS 0.0 ps, hold WNS -17.7 ps TNS -403.1 ps
  eco before: 56 slew, 0 capacitance violations
  eco: 431 cells new, moved or resized, 1920 beside them, 4169 nets to route, of which 3371 lost their wires here
  eco: g_merge\[5\].u_stage.g_entry\[3\].entry_record\[58\]_reg/SI has no access point, _02906_ is routed again
  eco: g_merge\[1\].u_stage.out_data\[12\]_reg/D has no access point, _00434_ is routed again
  eco: 575 markers kept over the router's last ten iterations, no new route
  eco after: SS setup WNS 59.5 ps TNS 0.0 ps, hold WNS 10.5 ps TNS 0.0 ps
  eco after: FF setup WNS 309.9 ps TNS 0.0 ps, hold WNS 0.9 ps TNS 0.0 ps
  eco: clock window 105.6 ps at SS on the extracted wires

Two routes stopped in their third iteration at a pin without an access point, about 20 minutes each, so the session's routing took 4,421 s. The first hold session trimmed the pins to 382.6 to 399.2 ps and the early leaves with 107 buffers on the extraction, and repaired hold to 10 ps on estimates. As in release 1.1, the trim buffers came out later once routed, and the second and third sessions repaired hold without trimming:

.. list-table::
   :header-rows: 1

   * - Session
     - Cells added
     - Routing
     - Hold WNS on its extraction, SS / TT / FF
     - Slew misses
   * - first
     - 400 (431 changed)
     - 4,421 s, two pins without access points
     - +10.5 / +8.7 / +0.9 ps
     - 0
   * - hold 1 (trims)
     - 170
     - 2,620 s, one pin without an access point
     - -18.1 / -20.2 / -22.7 ps
     - 0
   * - hold 2
     - 26
     - 1,163 s
     - +27.1 / +14.7 / +4.2 ps
     - 1
   * - hold 3
     - 4
     - 1,270 s
     - +27.1 / +14.7 / +4.2 ps
     - 0

Setup after the last session is +35.0 ps at SS on the stage's extraction. Hold at FF stayed at 4.2 ps, under the 6 ps floor, and the stage ended after its third hold session as its make rule allows, leaving that figure for sign-off.

Top sign-off and own checks
---------------------------

The top's sign-off gave SIGNOFF PASS, the first at the top from a clean checkout, with its figures written to ``runs/signoff.csv`` by ``--record``::

  SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - setup WNS at SS
     - +35.0 ps
     - +29.0 ps
   * - hold WNS at SS, TT, FF
     - +27.1, +14.7, +4.2 ps
     - +0.5, -13.4, -21.4 ps
   * - data slew over 320 ps
     - none
     - one pin, 329.4 ps
   * - clock-pin slew at TT
     - 43.4 ps
     - 45.8 ps
   * - static IR drop
     - 1.47%
     - 2.012% (over)
   * - placed cells, top's own and all levels
     - 21,279 and 213,816
     - 22,111 and 213,816
   * - utilization
     - 68.8%
     - 
   * - power on the workload
     - 244.4 mW (estimate, typical-only SRAM view)
     - 244.3 mW

The drop fell from 2.012% to 1.47% with the tree stage's spread of stacked clock buffers. The own checks of the signed-off design were started by ``make -k checks`` in the run's checkout at 09:11, once the top's sign-off had written its netlist and parasitics, because the run's make stopped before its verdict step (see below)::

  PASS check-flat-timing: setup WNS 35.0 ps (func SS), hold WNS 2.2 ps (func FF), 6 of 6 sessions timed
  FAIL clock_skew SS: 101.6 ps over 64827 clk flip-flops (latest 709.4 ps at g_merge[6].u_stage.rec_credit_reg/CLK, earliest 523.2 ps at u_crossing.g_entry[14].entry_flit[60]_reg/CLK)
  PASS clock_skew FF: 75.1 ps over 64827 clk flip-flops (latest 447.2 ps at g_merge[6].u_stage.rec_credit_reg/CLK, earliest 322.6 ps at g_merge[5].u_stage.g_entry[2].entry_record[55]_reg/CLK)
  PASS slvt_share scu_bank: 1.5% SLVT (436 of 28295 standard cells, 5 other instances left out); kit-update work list: 7792 xp33 cells, 71 SLVT flip-flops, 0 SLVT latches, 0 SLVT clock gates
  PASS slvt_share scu: 0.1% SLVT (17 of 21278 standard cells, 9 other instances left out); kit-update work list: 5205 xp33 cells, 2 SLVT flip-flops, 0 SLVT latches, 0 SLVT clock gates
  PASS check-scan-shift
  PASS check-reset-x
  PASS check-floorplan

Flat hold passes for the first time in a release (+2.2 ps at FF in func, +4.8 ps in shift). Flat skew misses at SS by 1.6 ps. Its latest register, ``g_merge[6].u_stage.rec_credit_reg``, sits on a leaf that the first hold session trimmed, and its earliest lies in the crossing's entry array, so the spread comes from the trim that came out later once routed, the same register as release 1.1's hold miss.

Top kit-update ECO
------------------

The top's kit-update ECO started from the signed-off top at 08:09. It replaced 5,207 banned instances (5,016 swapped, 191 split), sized 12 clock drivers, trimmed the partition pins and the early leaves with 933 buffers, and repaired setup from -0.4 ps to +22.2 ps at SS on estimates. Its detailed route (20,721 nets) had 5 markers left after its fourth iteration and stopped in the fifth::

  [INFO DRT-0195] Start 4th guides tiles iteration.
  Error: kit_eco.tcl, 210 vector<bool>::_M_fill_insert

The make rule failed, the third sub-make waited for the two sign-offs and the run's make ended with an error, so neither the ECO's sign-off nor ``make checks-eco`` nor the verdict step ran. ``eco_route`` retried only the router's pin access and guide errors, not a crash.

Top kit-update ECO, run again
-----------------------------

On the next day of work the stage was run again in the run's checkout, on the same signed-off databases and the same partition ECO views. Every finished stage's stamp was held by ``make -o``, so the newer commits pulled into the checkout rebuilt nothing before the stage. The code changed between the sessions, as the stage's fixes were made:

.. list-table::
   :header-rows: 1

   * - Session
     - Commit
     - Time
     - Result
   * - first
     - ``d6ed294``
     - 10:27 to 10:56
     - 5,207 replaced (5,016 swapped, 191 split), 613 trim buffers behind their drivers, routed with no marker in 1,533 s
   * - hold pass 1
     - ``3fbb187``
     - 10:56 to 11:19
     - 25 hold buffers; hold at FF +0.1 ps before and 0.0 ps after
   * - hold pass 2
     - ``39e2619``
     - 11:19 to 11:39
     - stopped with RSZ-0074 in a setup repair that ``3fbb187`` had added after the trim
   * - hold pass 2, again
     - ``49fd104``
     - 11:39 to 12:02
     - 6 hold buffers; hold at FF +9.6 ps; no further pass
   * - sign-off
     - ``49fd104``
     - 12:03 to 13:33
     - SIGNOFF OPEN, frozen logic and levels only

``eco_route`` now runs the route once more after a router stop, ending before the iteration that stopped (``ee90cfb``), but this time the router did not stop, and no pin lacked an access point. The trims stand behind the driver that they delay (``d6ed294``, record 'Top clock trims behind their driver'), and the partition pin trims stop half a step above the latest pin, so the pins ended at 394.5 to 408.0 ps instead of 422.1 to 438.0 ps and the trim added 613 buffers instead of 933::

  eco start: SS setup WNS -0.4 ps TNS -0.4 ps, hold WNS 28.9 ps TNS 0.0 ps
  eco start: FF setup WNS 277.3 ps TNS 0.0 ps, hold WNS 4.4 ps TNS 0.0 ps
  eco trim: partition pins, top registers 570.6 to 676.7 ps, partition pins 394.5 to 408.0 ps, their registers 581.8 to 663.9 ps
  eco trim: 613 buffers added
  eco repaired: SS setup WNS 22.8 ps TNS 0.0 ps, hold WNS 21.8 ps TNS 0.0 ps
  eco: 0 routing violations
  eco after: SS setup WNS 25.4 ps TNS 0.0 ps, hold WNS 17.6 ps TNS 0.0 ps
  eco after: FF setup WNS 280.0 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps
  eco: clock window 87.3 ps at SS on the extracted wires

The first hold pass was called by hold at FF alone. Its window limit was then 84.3 ps, so it also asked for a trim in the second pass, which added none. The second pass first stopped in a setup repair placed after the trim, and was run again by hand with the make rule's own command once that repair was taken out. The last session was followed by ``make -o <stamps> signoff-scu_eco`` and ``make -o <stamps> checks-eco``.

The first pass missed one endpoint. Its repair read ``g_merge[1].u_stage.g_entry[3].entry_record[42]_reg/SI`` at +0.1 ps at FF as its worst endpoint and ended at +10.0 ps, yet its result has no buffer on that pin's net, and flat timing of the result read 0.0 ps there. A trial session on a copy of that result, with the same setup, put a buffer on the pin and read +41.9 ps once the extraction was read again. The second pass mended it the same way. Why the first pass's buffer is missing was not found.

Sign-off (``scu_eco``, 27 passed): SIGNOFF OPEN, with two items open. Frozen logic is the tool's row as before (10,759 changes). The levels item follows from the partition ECO's own verdict, which is OPEN on the same tool row, and sign-off lists it open at the block's level. Every other check passed, DRC and routing included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's ECO
     - This run
   * - Setup at SS
     - +17.1 ps
     - +25.5 ps
   * - Hold
     - -0.8 ps at SS
     - +9.3 ps
   * - Clock-pin slew at TT
     - not recorded
     - 40.1 ps
   * - Data slew
     - 337.0 ps at ``clkbuf_split_7/A``
     - 281.9 ps at ``clkbuf_bank_east/A``
   * - Static drop
     - not recorded
     - 1.576% on VDD, 1.483% on VSS
   * - Cells added, resized, moved
     - not recorded
     - 1,069, 5,229, 1,281 (17,146 nets routed again)

Own checks (``make checks-eco``)::

  PASS check-flat-timing: setup WNS 9.9 ps (func SS), hold WNS 7.5 ps (func FF), 6 of 6 sessions timed
  PASS clock_skew SS: 77.0 ps over 64827 clk flip-flops (latest 717.2 ps at g_merge[6].u_stage.rec_credit_reg/CLK, ...)
  PASS clock_skew FF: 64.6 ps over 64827 clk flip-flops
  PASS slvt_share scu: 0.1% SLVT (28 of 22347 standard cells, ...); kit-update work list: 0 xp33 cells, 0 SLVT flip-flops, ...
  PASS banned_cells scu: no banned cell among 205071 standard-cell instances
  PASS macro_places scu: 8 block instances (scu_bank) in place, 8 kept, 0 moved, ...
  PASS eco_logic scu: 21287 logic instances kept by name, 191 split, 878 buffers added, 0 removed
  PASS checks-eco

The latest register is still the ``g_merge[6]`` leaf that release 1.2's post-route ECO trimmed ahead of its driver, whose feed net the kit-update ECO left as it was. Flat setup is +9.9 ps at SS, on the partition ECO's own worst path (``merge_hit[4]_reg`` to a clock gate in ``u_coalesce``), as in the partition ECO's sign-off.

Hand-off
--------

The partition's hand-off views of release 1.2 were written by the project's make rules from the run's databases (``make HANDOFF=<folder> HANDOFF_BANK_FROM=<run>/build/scu_bank <folder>/scu_bank/scu_bank.lef``, and the same for ``scu_bank_eco`` with the run's updated kit): GDS, LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF and SDC per mode. The FF view's clock-to-output is its own (186.8 ps at the smallest load on ``dst_credit``, against 316.7 ps at SS). The top's views were written the same way on the next day of work, with ``make HANDOFF=<folder> handoff`` in the run's checkout and every finished stage's stamp held by ``make -o``, so that the newer commits in that checkout rebuilt nothing: the final report stage extracted the top (``final.spef``), and the views followed in one session a corner (``handoff scu SS: written``, then FF and TT, then the SDC of both modes). The top's FF view also has its own clock-to-output (71.4 ps on ``ex_valid``, against 119.3 ps at SS). The SPEF is the same file at each corner, because the kit has one set of extraction rules. Once the top's kit-update ECO had been run again, ``make HANDOFF=<folder> handoff-eco`` wrote the ECO's views of both levels the same way (``ex_valid`` 72.1 ps at FF and 120.1 ps at SS in the top's). All four folders are written; they are not kept in the repository.

Picture
-------

``runs/release_1_2.png`` is drawn by ``flow/common/image.py`` (the renderer of the top's final report) from the run's ``build/scu/final.def`` and the partition's ``final.def``, with the same clock net pattern as ``make scu-final-report``: the eight partitions with their SRAMs, the cells of the north and south bands, and the partition clock trunk in red. The final report's timing part was not run.
