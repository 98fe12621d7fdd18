Release 1.5 run
===============

The sixth release run is ``make signoff`` in a fresh clone of the repository, with ``build/`` a link to an empty folder, on this machine with the flows' pinned thread counts. It carries the guard beside the trunk's runs (record 'Top trunk mirror branches', section Guard beside the runs) and the kit-update ECO's 25 ps setup margin at the top (``6431adc``).

The clone was made at ``d79acbb`` and ``make signoff`` started at 03:47 on 2026-12-28. It was fast-forwarded to ``6431adc`` at 06:04, before any top stage that the commit changes had run. At 06:31 the top's route, which had run for 17 minutes with the first version of the guard, was stopped, the clone was fast-forwarded to ``91e2bd9``, and the top was started again from its route (the new stage ``route_trunk``). The commits after ``d79acbb`` change top-level scripts, make rules and documents only, none of the partition's stage inputs, so the run stands for ``make signoff`` at ``91e2bd9``.

Partition
---------

The partition routed with no violation, and its post-route ECO read +40.1 ps of setup at SS and +3.5 ps of hold at FF on its extraction. Its sign-off gave SIGNOFF FAIL on one item, gatesim, 26 passed::

  FAIL  gatesim      21 of 22 items passed, 2520 s
          fail final/test=saturate: fails from seed1, seed3, ones: no verdict after 20 minutes

The three runs were stopped by sign-off's 20-minute limit, not by a wrong result. The fourth run of the same test (seed 2) passed in 1,168 s of wall time for 535 s of CPU, against 639 s of wall time for the same CPU time in release 1.4. For about two hours the machine ran this sign-off beside the top's route, the partition's kit-update ECO, release 1.4's top ECO sign-off and a trial ECO, with a load of up to 33 on 15 cores. Every other item passed: setup +40.1 ps at SS, hold +3.5 ps at FF, clock-pin slew 53.5 ps at TT, 0.51% of static drop and 29.8 mW. The partition's sign-off must be run again on a machine that is not oversubscribed.

The partition's kit-update ECO went from -37.3 to +11.3 ps of setup at SS, with hold +4.6 ps at FF, and left no banned instance.

Top
---

The trunk was routed alone in ``route_trunk`` with no marker, and the full route, with the guard, to 0 violations, with no other net beside the runs::

  trunk guard: 7 runs, 28 strips on M6, 0 cuts
  trunk guard: after the route, 0 other nets on the strips, 0 runs changed
  route: 0 violations

On the route's extraction every mirror pair of the trunk lies within 0.4 ps at SS and FF (section Guard beside the runs of the trunk record). The post-route ECO found setup at +73.0 ps at SS before any repair (-30.7 ps in release 1.4), added one delay copy ahead of the trunk and 4 leaf trims, and repaired hold::

  eco before: SS setup WNS 73.0 ps TNS 0.0 ps, hold WNS -7.3 ps TNS -15.3 ps
  eco before: FF setup WNS 270.9 ps TNS 0.0 ps, hold WNS -33.9 ps TNS -254.7 ps
  eco trim: trunk, 0 delay buffers taken out, 1 added, top registers 530.0 to 618.7 ps, partition pins 361.7 to 363.5 ps, their registers 539.8 to 608.7 ps
  eco repaired: SS setup WNS 73.0 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
  eco repaired: FF setup WNS 270.9 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps

Its first session routed with no violation in 1,833 s, with no other net beside the trunk's runs, and on its extraction setup read +71.2 ps at SS, hold +6.8 ps at FF, the clock window 81.5 ps, and every mirror pair of the trunk lay within 0.9 ps. Two slew misses called a hold session::

  eco after: SS setup WNS 71.2 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
  eco after: FF setup WNS 265.2 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
  eco after: 2 slew, 0 capacitance violations
  eco: clock window 81.5 ps at SS on the extracted wires

The hold session repaired the two slew misses and routed 554 nets, again with no other net beside the runs, and the top's final stage wrote the GDS at 09:00::

  trunk guard: after the hold pass route, 0 other nets on the strips, 0 runs changed
  eco hold pass after: SS setup WNS 69.4 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
  eco hold pass after: FF setup WNS 265.2 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
  eco hold pass after: 0 slew, 0 capacitance violations
  eco: clock window 81.8 ps at SS on the extracted wires

State at this writing
---------------------

At 09:00 the top's GDS was written and its sign-off had not started. A stop ends every run, so the remaining steps run in the same checkout in the next working session: ``make signoff-scu_bank`` again for the gatesim time-outs, then ``make -j3 scu-kit-eco signoff-scu-checks signoff-scu_bank_eco``, ``make signoff-scu_eco`` and ``make signoff-verdict``. Finished stages are stamped by the content of their inputs and are not built again.

End of the run
--------------

The remaining steps were never run. Before the next working session the machine was replaced, and the clone with its ``build/`` folder was gone: the top's final database and GDS, the partition's kit-update ECO and views, and the partition sign-off's recorded row (it was not copied into the repository). Release 1.5 therefore ends here, with no sign-off of its top, its ECOs or the trunk mirror on sign-off's SPEF. Release 1.6 (record 'Release 1.6 run') runs the whole ``make signoff`` again from a clean checkout.
