Top setup reserve
=================

The plan keeps 25 ps of setup at SS at both levels for the kit update. Release 1.3's signed-off top has +3.4 ps, and flat timing reads the same path.

Worst path
----------

Only four endpoints of ``clk`` lie below 40 ps at SS on release 1.3's top sign-off netlist and SPEF (``sta`` with the partition views, the flat check's loading), all from ``u_intake.skid_count[0]_reg`` into ``u_decoder.dst_op``::

    3.4  u_intake.skid_count[0]_reg/QN   u_decoder.dst_op[4]_reg/D    hold6018
    5.3  u_intake.skid_count[0]_reg/QN   u_decoder.dst_op[15]_reg/D   hold6009
    5.7  u_intake.skid_count[0]_reg/QN   u_decoder.dst_op[14]_reg/D   hold6039
    6.0  u_intake.skid_count[0]_reg/QN   u_decoder.dst_op[6]_reg/D    hold6024

Each of them ends in a hold buffer. On the path to ``dst_op[4]``, the launch clock arrives at 638.7 ps behind four trim buffers of the tree stage, the capture clock at 548.5 ps, and the data path takes 832.8 ps, of which 89.6 ps are ``hold6018`` (``HB4xp67``) ahead of the D pin. ``hold6018`` is not in the routed database ahead of the post-route ECO (``route.odb``), so the ECO's hold repair put it there. At FF, the shortest path into ``dst_op[4]`` (from ``u_intake.g_skid[0].entry_flit[4]_reg``) has +42.8 ps of hold, of which ``hold6018`` gives 34.9 ps. Without it, that path would have had about 7.9 ps, under the ECO's hold margin of 10 ps. The repair bought about 2 ps of hold at FF with 89.6 ps of setup at SS, because ``repair_timing -hold`` was given no setup margin and only kept setup above zero.

Untrim alone
------------

Commit ``029a047`` lets the post-route ECO take a trim buffer out ahead of a leaf that launches a path below the setup margin. The ECO of ``64e88bd`` (with that change, and without the hold fix below) was run in a clone on a copy of release 1.3's build from its route, with the stamps of the tree stage kept, and signed off there. It took out one tree trim, not on the ``skid_count`` leaf (section Why the untrim passed over the leaf). The ECO put ``hold6018`` in the same place again:

.. list-table::
   :header-rows: 1

   * - Setup at SS
     - Release 1.3
     - Untrim alone
   * - ECO, after its repairs, on estimates
     - +7.9 ps
     - +7.9 ps
   * - ECO, first session routed and extracted
     - +4.1 ps
     - +6.7 ps
   * - ECO, last session
     - +3.4 ps
     - +6.2 ps
   * - Sign-off, worst path
     - +3.4 ps (``dst_op[4]``)
     - +6.2 ps (``dst_op[4]``)

Fix
---

Hold repair in every session of both top ECOs now keeps the session's setup margin, 25 ps in the post-route ECO and 10 ps in the kit-update ECO (``17ea922``). The trial below ran with it.

Trial with the trunk rows
-------------------------

A second clone, at ``b026151``, was run on a copy of release 1.3's build from the top's route stage on, with the trunk levels in rows of their own (``d71118a``, record 'Top trunk mirror branches'), the delay copy ahead of the trunk (``b026151``), the untrim and hold repair with the setup margin. Its ECO was stopped once after its trims at ``17ea922``, which had no delay copy yet, and started again at ``b026151`` on the same route. The figures below are the ECO's own readings: the trim step's on the route's extraction before repair, the repair's on estimates, and the later ones on the extraction of each session's route.

.. list-table::
   :header-rows: 1

   * - Post-route ECO of the top
     - Release 1.3
     - Trunk rows and hold margin
   * - Partitions' registers after the trunk step, at SS
     - 561.7 to 643.5 ps (one delay buffer taken out)
     - 562.5 to 633.4 ps (two copied, from 511.1 to 581.9 ps)
   * - Setup at SS, after repair (estimates)
     - +7.9 ps
     - +39.6 ps
   * - Setup at SS, first session routed
     - +4.1 ps
     - +47.9 ps
   * - Hold at FF, first session routed
     - +7.3 ps
     - +5.8 ps
   * - Clock window, first session routed
     - 80.9 ps
     - 78.5 ps
   * - Hold sessions
     - one, 53 cells
     - one, 57 cells
   * - Setup at SS and hold at FF, last session
     - +3.4 ps, +9.5 ps
     - +46.9 ps, +9.4 ps

On the trial's sign-off netlist and SPEF no ``clk`` endpoint lies below 40 ps at SS, and the paths from ``u_intake.skid_count[0]_reg`` into ``u_decoder.dst_op`` have 92.7 ps or more, with no hold buffer. The sign-off of the trial is in section Trial sign-off.

Trial sign-off
--------------

The clone's top was signed off with its configuration, and ``make -k checks`` and ``make check-trunk-mirror`` followed. The whole sign-off passed 27 items and failed levels, because the partition's sign-off folder of release 1.3 (the same partition database) was copied into the clone only after the run had started. It also counted the partitions without their power. Levels then passed in a run of its own (``signoff run signoff/scu.toml --only levels``), and power and IR were run again the same way with the partitions' 29.82 mW each. Neither is a SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Trial
   * - Setup at SS (sign-off)
     - +3.4 ps
     - +46.9 ps (``u_format.out_valid_reg`` to ``u_format.u_out_gate.u_icg/ENA``)
   * - Hold at FF (sign-off)
     - +9.5 ps
     - +9.4 ps
   * - Clock-pin slew at TT
     - 47.7 ps
     - 48.8 ps
   * - Data slew, worst pin at SS
     - 272.1 ps (``clkbuf_bank_west/A``)
     - 291.8 ps (``place2188/A``)
   * - Static drop, VDD and VSS
     - 1.48%, 1.82%
     - 1.34%, 1.89%
   * - Flat setup at SS, hold at FF
     - +3.4 ps, +4.0 ps
     - +39.6 ps, +4.0 ps
   * - Flat skew at SS and FF
     - 80.7 ps, 72.5 ps
     - 76.4 ps, 74.1 ps
   * - Trunk mirror, widest pair
     - 15.1 ps
     - 2.4 ps

Every own check of ``make checks`` passed (flat timing in six sessions, skew, SLVT, scan shift, reset, floorplan). The top's setup is now above the 25 ps reserve, and the flat setup of +39.6 ps is a path inside a partition. The partition's own reserve is release 1.3's (+37.7 ps).

Trial kit-update ECO
--------------------

The top's kit-update ECO of ``b026151`` then ran in the clone on the trial's top, with release 1.3's partition ECO and its views, and replaced all 5,207 banned instances (5,016 swapped, 191 split). It started at -0.9 ps of setup at SS, against -65.1 ps in release 1.3, trimmed 109 leaves, routed with no marker, and needed one hold session for eleven slew misses::

  eco start: SS setup WNS -0.9 ps TNS -1.7 ps, hold WNS 15.8 ps TNS 0.0 ps
  eco after: SS setup WNS 12.0 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
  eco after: FF setup WNS 267.0 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps
  eco hold pass after: SS setup WNS 11.1 ps TNS 0.0 ps, hold WNS 21.7 ps TNS 0.0 ps
  eco hold pass after: FF setup WNS 298.7 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
  eco: clock window 79.0 ps at SS on the extracted wires

Its whole sign-off, with release 1.3's partition ECO sign-off folder copied in before it started, gave SIGNOFF OPEN with frozen logic (the same 10,759 changes as in release 1.3) and levels alone, 27 passed: setup +11.1 ps at SS, hold +10.1 ps at FF, clock-pin slew 50.6 ps at TT, data slew 271.2 ps at most, 1.39% of static drop on VDD and 1.87% on VSS. ``make -k checks-eco`` on that sign-off's outputs passed every check: flat setup +10.5 ps (the partition ECO's), flat hold +6.8 ps, flat skew 76.8 ps at SS and 62.1 ps at FF, no banned cell, partitions and SRAMs in place, and the ECO logic check (21,256 instances kept by name, 191 split, 274 buffers added). Before its repair the kit update took 47.8 ps of setup from the trial's top (+46.9 to -0.9 ps), and 68.5 ps from release 1.3's (+3.4 to -65.1 ps), both more than the 25 ps that the plan keeps, and the ECO's repair then met its own 10 ps margin.

Why the untrim passed over the leaf
-----------------------------------

Read on the trial's databases. The trial's final database still has the four trim buffers of the tree stage ahead of the ``skid_count`` leaf (``clkbuf_trim_323``, ``603``, ``751`` and ``843``, the last driving 17 registers), as release 1.3's has, and there the paths from ``u_intake.skid_count[0]_reg`` into ``u_decoder.dst_op`` have 92.7 ps or more at sign-off. The untrim runs in the trim step, before any hold repair, and takes out a trim only ahead of a leaf that launches a path below the setup margin (25 ps). With the same four trims and no hold buffer on it the path reads 92.7 ps at the trial's sign-off, so it lay far above the margin when the untrim ran (its slack at that step is not printed), and the untrim had no cause to take a trim out there. The path's +3.4 ps in release 1.3 came from ``hold6018`` alone, which the hold repair put on it after the trim step; the trims were not its cause. The untrim of ``029a047`` therefore did not act on that path, and the hold repair's setup margin (``17ea922``) did.

The same order explains ``RSZ-0098`` (no setup violations) in the ECO's repair at a reading of +7.9 ps in release 1.3 and +8.0 ps in the trial. The ECO runs ``repair_design`` first, then ``repair_timing -setup`` with the 25 ps margin, then hold repair, and prints slack only after the trims and after the hold repair. In the trial's log the reading after the trims is +8.0 ps with 64 slew misses, ``repair_design`` then repairs 129 slew misses with 188 buffers and 34 resized cells, ``repair_timing -setup`` reports no violation, and the reading after hold repair is +39.6 ps. Hold repair with a setup margin only adds delay, so setup after ``repair_design`` was at least about 39.6 ps: the +8.0 ps path ran through a net that missed its slew limit, and ``repair_design`` mended it before setup repair started. In release 1.3 the reading of +7.9 ps came after hold repair without a margin, which put ``hold6018`` on the path after setup repair had seen none below 25 ps. Setup after ``repair_design`` is not printed, so this is read from the order of the steps and the trial's readings, not measured in release 1.3.

