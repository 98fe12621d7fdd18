Release 1.1 run
===============

The second release run is ``make signoff`` in a fresh clone of the repository, with ``build/`` a link to an empty folder, started on this machine at 19:04 on 2026-12-26 with the flows' pinned four threads (eight in detailed routing) and four threads a sign-off. It carries the fixes written after the first release run (record 'Release 1.0'): the partition's post-route sizing of slow clock drivers, the top tree's redrive limit and buffer distance, the post-route trim window of 75 ps, the partition pin trim, the trims of the top's kit-update ECO and the hold pass margin of 10 ps (record 'Top clock buffer distance').

Commit
------

The clone started at ``bf29414``. While it ran, it was fast-forwarded four times, each time before any step had read a file that the pull changed in a way that mattered to it, so the run stands for a clean ``make signoff`` at ``3c0cd44``:

.. list-table::
   :header-rows: 1

   * - Pulled at
     - Up to
     - Changed
     - Read first by
   * - 19:16
     - ``78e8e48``
     - ``flow/scu/cts.tcl``, ``flow/scu/eco.tcl``, ``flow/scu/kit_eco.tcl``
     - the top's tree stage (20:30)
   * - 20:10
     - ``d30f8bd``
     - ``flow/scu.mk``, ``flow/kit_eco.mk``, ``flow/scu/clock.tcl``, scripts and documents
     - the second sub-make (20:21), the top's tree stage
   * - 21:25
     - ``566d22a``
     - ``flow/scu/clock.tcl`` (pin trim), ``flow/scu/kit_eco.tcl``
     - the top's post-route ECO
   * - 21:38
     - ``3c0cd44``
     - ``flow/scu/eco.tcl``, ``flow/scu/clock.tcl`` (pin trim)
     - the top's post-route ECO (21:39)

The top's tree stage read ``flow/scu/clock.tcl`` at ``d30f8bd``. The later changes to that file touch only the pin trim procedure, which the tree stage does not call, but the file is in the tree stage's stamp. The third sub-make (``scu-kit-eco``, ``signoff-scu``, ``signoff-scu_bank_eco``) started at 00:53, found the tree stage's stamp changed and began to build the top again from its tree stage. That rule was therefore broken for this file, and the run is not a clean ``make signoff`` past the top's GDS. The tree stage was stopped at 00:54, before it wrote anything. The partition ECO's sign-off went on within that sub-make, and the top's sign-off was started at 00:54 by the Makefile's own command (``signoff run signoff/scu.toml -j 4 --record --out build/signoff/scu``) on the top built before. The top's kit-update ECO, its sign-off and the own checks of ``make signoff`` were not run. The top-level make read the ``Makefile`` of ``bf29414``, which no later commit changed, and each sub-make read the make files of ``d30f8bd`` or later, where they equal those of ``3c0cd44``.

Steps
-----

From the files' dates in the run's build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - partition synthesis
     - 19:05
   * - partition detailed route
     - 20:01
   * - partition GDS (after the post-route ECO) and views
     - 20:21
   * - top tree stage
     - 20:33
   * - partition sign-off (parallel with the top's build)
     - 20:51
   * - partition kit-update ECO, GDS and views
     - 21:02
   * - top detailed route
     - 21:38
   * - top post-route ECO, first session (four detailed routes, 343 markers kept)
     - 23:16
   * - top post-route ECO, second session (clock window 119.9 ps, two detailed routes, 197 markers kept)
     - 00:52
   * - top GDS
     - 00:53
   * - partition ECO sign-off (started 00:53)
     - 01:12
   * - top sign-off (started 00:54)
     - 02:13

Partition
---------

``scu_bank`` gave SIGNOFF PASS, 27 checks passed, with its figures written to ``runs/signoff.csv`` by ``--record``::

  SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup WNS at SS
     - +36.3 ps
     - +38.7 ps
   * - hold WNS (FF)
     - +3.5 ps
     - +4.0 ps
   * - clock-pin slew at TT
     - 53.0 ps
     - 63.2 ps (FAIL)
   * - static IR drop
     - 0.51%
     - 0.51%
   * - placed cells, utilization
     - 28,296, 56.6%
     - 28,296, 56.6%
   * - power on the workload
     - 29.8 mW, 22.4 mW in the SRAMs (estimate, typical-only SRAM view)
     - 29.8 mW

Top
---

The tree stage split 20 wide leaves and fed 9 of them through feed buffers, moved 9 late leaves onto clock gate inputs with none left late, and added 765 trim and 3 balance buffers. Its estimate read the top's registers at 636.6 to 669.7 ps and the partitions' at 613.4 to 683.9 ps at SS (flat skew 70.5 ps), setup +39.4 ps at SS. Global route left setup at -0.3 ps at SS after repair, and detailed routing ended with no violation.

The post-route ECO found the partition clock pins at 331.3 to 418.3 ps on the extraction of the routed top and brought them to 413.0 to 426.7 ps, took out two delay buffers ahead of the trunk and trimmed 43 leaves::

  eco before: SS setup WNS 10.6 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps
  eco before: FF setup WNS 287.0 ps TNS 0.0 ps, hold WNS -12.4 ps TNS -81.6 ps
  eco trim: trunk, 2 delay buffers taken out, top registers 536.2 to 618.7 ps, partition pins 364.4 to 378.1 ps, their registers 541.9 to 624.2 ps
  eco after: SS setup WNS 85.8 ps TNS 0.0 ps, hold WNS 11.8 ps TNS 0.0 ps
  eco after: FF setup WNS 285.3 ps TNS 0.0 ps, hold WNS 3.3 ps TNS 0.0 ps
  eco: clock window 119.9 ps at SS on the extracted wires

Its routing kept 343 markers through three routes (165 recheck, 84 end-of-line keep-out, 44 metal spacing, 31 shorts, 19 cut and end-of-line spacing), which sign-off's routing check will judge. The routed result put the pins at 354.3 to 405.6 ps, since the four pins that had taken four buffers each ahead of their pin buffers came out 20 to 30 ps late (record 'Top clock buffer distance'). The second session trimmed again on that extraction::

  eco trim: hold pass start, top registers 553.3 to 617.4 ps, partition pins 354.3 to 405.6 ps, their registers 531.9 to 651.7 ps
  eco trim: partition pins, top registers 553.3 to 617.4 ps, partition pins 398.7 to 416.8 ps, their registers 576.2 to 662.9 ps
  eco trim: leaves, round 3, 2 early below 587.9 ps, top registers 588.0 to 617.4 ps, partition pins 398.7 to 416.8 ps, their registers 576.2 to 662.9 ps
  eco hold pass repaired: SS setup WNS 56.2 ps TNS 0.0 ps, hold WNS 14.1 ps TNS 0.0 ps

The partitions' registers alone span 68.6 ps of insertion, so with the pins 18.1 ps apart the window is 86.7 ps on the trim's own measure, over its 75 ps. The second session's routing (9,888 nets, of which 9,036 lost their wires) lost one route to a pin without an access point and kept 197 markers through its three routes. Its result, extracted::

  eco hold pass after: SS setup WNS 29.0 ps TNS 0.0 ps, hold WNS 0.5 ps TNS 0.0 ps
  eco hold pass after: TT setup WNS 207.3 ps TNS 0.0 ps, hold WNS -13.4 ps TNS -13.4 ps
  eco hold pass after: FF setup WNS 273.9 ps TNS 0.0 ps, hold WNS -21.4 ps TNS -21.4 ps
  eco hold pass after: 1 slew, 0 capacitance violations

The hold miss (-13.4 ps at TT, -21.4 ps at FF) is one scan path inside a merge stage, from ``g_merge[6].u_stage.g_entry[0].entry_record[42]_reg`` to ``g_merge[6].u_stage.rec_credit_reg/SI``, whose capture clock arrives 111.5 ps after its launch clock at TT (422.0 and 533.5 ps): the capture register's leaf took trim buffers in the second session, and they came out later once routed than the session had estimated when it repaired hold to 10 ps. The slew pin is ``_24406_/A`` at 329.4 ps at SS. Nothing repairs after the second session's routing, so a trim there needs a further pass of hold repair on its extraction.

Partition ECO
-------------

The partition's kit-update ECO replaced the 7,863 banned instances (7,440 swapped, 423 split), and its sign-off is OPEN on frozen logic alone, the item listed in ``signoff/pending`` as a fault of the tool (27 passed)::

  eco start: SS setup WNS -40.3 ps TNS -123.9 ps, hold WNS 20.9 ps TNS 0.0 ps
  eco after: SS setup WNS 6.3 ps TNS 0.0 ps, hold WNS 16.2 ps TNS 0.0 ps
  SIGNOFF OPEN scu_bank_eco (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off's figures: setup +6.3 ps at SS, hold +3.6 ps at FF, clock-pin slew 53.1 ps at TT, IR 0.51%, 537 cells added, 7,874 resized, 2,068 moved, 23,771 nets rerouted.

Top sign-off and flat checks
----------------------------

Sign-off of the top, started by its own command as described above at 00:54 and ended at 02:13, gave SIGNOFF FAIL with 25 checks passed, including routing, clocks, DRC and levels (on the partition's passing run)::

  SIGNOFF FAIL scu (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures, written to ``runs/signoff.csv`` by ``--record``: setup +29.0 ps at SS, hold -21.4 ps at FF, clock-pin slew 45.8 ps at TT, 22,111 placed cells of the top's own and 213,816 at all levels, 244.3 mW on the workload. The three failed checks::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst _24406_/A 0.3294 ns (at most 0.32)
  FAIL  slack        32 of 36 items passed
        fail hold/func/FF: -0.021445 ns (at least 0), g_merge[6].u_stage.g_entry[0].entry_record[42]_reg/QN to g_merge[6].u_stage.rec_credit_reg/SI; 1 of 12107 endpoints miss
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 2.0124 % (at most 2), 14.1 mV at max_length4516 (558.09, 91.26)
  PASS  routing      5 of 5 items passed
  PASS  clocks       16 of 16 items passed

The routing check passed, so the 197 markers that the router kept were not faults of the technology rules as sign-off reads them. The drop is 0.012 points over the top's share, at a clock buffer that the builder added in the channel between ``u_bank4`` and ``u_bank5`` (release 1.0 read 1.46%). The project's flat checks, run on that sign-off's netlists and parasitics by ``make check-flat-timing check-clock-skew``::

  PASS clock_skew SS: 88.2 ps over 64827 clk flip-flops (latest 705.6 ps at g_merge[6].u_stage.rec_credit_reg/CLK, earliest 530.7 ps at g_merge[0].u_stage.g_entry[1].entry_record[79]_reg/CLK)
  PASS clock_skew FF: 64.6 ps over 64827 clk flip-flops (latest 438.9 ps at u_bank5/g_subbank[1].u_subbank.u_rmw.read_word[1]_reg/CLK, earliest 324.9 ps at g_merge[5].u_stage.g_entry[0].entry_record[53]_reg/CLK)
  FAIL flat_timing func SS: setup WNS 29.0 ps TNS 0.0 ps (0 failing), hold WNS -5.2 ps TNS -5.2 ps (1 failing)
  FAIL flat_timing func FF: setup WNS 253.0 ps TNS 0.0 ps (0 failing), hold WNS -21.4 ps TNS -27.2 ps (3 failing)

The flat skew is within 100 ps at both corners for the first time in a release run (105.0 ps at SS in release 1.0). Flat setup is +29.0 ps at SS. Flat hold misses on the same scan path and on two paths from ``u_bank6/rec_valid_reg`` into the merge stage's write pointer (-5.2 and -0.6 ps), which time 4 to 6 ps worse flat than on the partition's view.

Not run
-------

The top's kit-update ECO, its sign-off, the own checks other than flat timing and skew (SLVT, scan shift, reset, floorplan) and ``make checks-eco`` were not run, since the third sub-make had to be stopped (see Commit) and a rebuild of the top from its tree stage would not have ended within the session. The hand-off views of release 1.1 were not written. Flat timing of shift mode reads hold WNS of -5.2 ps at SS, -3.5 ps at TT and -5.2 ps at FF.

Picture
-------

``runs/release_1_1.png`` is the top's picture from ``make -o build/scu/final.odb scu-final-report`` in the run's checkout after its GDS: the eight partitions with their SRAMs, the north and south bands, and the partition clock trunk in red. Its report reads the clock at SS on the routed top::

  clk      SS top registers  5459, arrival  575.2 to  662.3 ps, mean  601.5, spread  87.1
  clk      SS partition pins    8, arrival  395.7 to  413.3 ps, their registers  573.3 to  659.4, flat spread  89.0
