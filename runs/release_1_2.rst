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
