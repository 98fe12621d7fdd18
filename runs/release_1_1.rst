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

The top's tree stage read ``flow/scu/clock.tcl`` at ``d30f8bd``. The later changes to that file touch only the pin trim procedure, which the tree stage does not call. The top-level make read the ``Makefile`` of ``bf29414``, which no later commit changed, and each sub-make read the make files of ``d30f8bd`` or later, where they equal those of ``3c0cd44``.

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
   * - top post-route ECO, second session (clock window 119.9 ps)
     - running at 00:10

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

The partitions' registers alone span 68.6 ps of insertion, so with the pins 18.1 ps apart the window is 86.7 ps on the trim's own measure, over its 75 ps.
