Top trunk mirror branches
=========================

The partition trunk of the top runs from ``clkbuf_bank_root`` at the clock port to a buffer in each half (``clkbuf_bank_west``, ``clkbuf_bank_east``), a buffer between each pair of partitions and one above each partition clock pin. Halves, pairs and pins stand at equal distances from the buffer that feeds them (pairs 111.024 um from their half buffer, pins 55.512 um from their pair buffer), so mirror branches are meant to have the same wire. ``make check-trunk-mirror`` (``scripts/trunk_mirror.tcl``) reads the top's sign-off netlist with the partition views and the sign-off SPEF, one corner a session, and compares the clock arrival at each trunk buffer with its mirror. Halves and pairs must agree within 10 ps. The pin buffers are reported apart, since the post-route ECO puts trim buffers ahead of them on purpose.

Result
------

Run on release 1.1's sign-off outputs (commit ``3c0cd44``), the check fails at both corners::

  SS half  clkbuf_bank_west/A    182.5  clkbuf_bank_east/A    215.1  difference  +32.6 ps
  SS pair  clkbuf_bank_pair0/A   246.3  clkbuf_bank_pair2/A   252.3  difference   +6.0 ps
  SS pair  clkbuf_bank_pair4/A   299.9  clkbuf_bank_pair6/A   283.4  difference  -16.5 ps
  SS pair  clkbuf_bank_pair0/Y   276.0  clkbuf_bank_pair2/Y   285.2  difference   +9.2 ps
  SS pair  clkbuf_bank_pair4/Y   334.3  clkbuf_bank_pair6/Y   312.8  difference  -21.5 ps
  FAIL trunk_mirror SS: 3 of 5 mirror pairs over 10 ps, widest 32.6 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  FAIL trunk_mirror FF: 3 of 5 mirror pairs over 10 ps, widest 32.0 ps at clkbuf_bank_west/A and clkbuf_bank_east/A

Below the trims the pins agree within 6.9 ps at SS (pins 2 and 3, four trim buffers above each). On release 1.2's signed-off top (commit ``2955007``, built before the change below) the same check reads the halves 47.4 ps apart at SS and 46.6 ps at FF, the pairs 16.6 ps, and the pins below their trims within 7.5 ps::

  FAIL trunk_mirror SS: 3 of 5 mirror pairs over 10 ps, widest 47.4 ps at clkbuf_bank_west/A and clkbuf_bank_east/A; 4 pin pairs below trims, widest 7.5 ps at clkbuf_bank_pin2/A and clkbuf_bank_pin3/A, not judged

Cause
-----

The two branches of ``clknet_bank_root`` have about the same capacitance (12.4 fF each way in the SPEF) but 2,621 ohm to the west and 4,014 ohm to the east. In the routed DEF, the west run of 221 um lies on M6 and the east run of 223 um on M4, which is narrower. The clock nets are routed on M4 to M7 with the signal nets, so the router chose each branch's layer by congestion. The pair level differs for the same reason.

Not done
--------

The trunk is not yet routed on named layers ahead of the signal nets. The post-route trim at the pin buffers absorbs the difference (the flat skew of release 1.1 is 88.2 ps at SS), but the mirror target of 10 ps is missed. The check is outside ``make checks``. It was seen to fail on a SPEF of the partition in place of the top's, on a missing SPEF, on a netlist whose trunk buffers were renamed and on one whose root input was tied low.

Trunk guides on M6
------------------

The route stage now replaces the global router's guides of the seven trunk nets (``clknet_bank_root``, the two halves' and the four pairs' nets) with guides on M1 to M6 over each pin's cell and one guide on M6 along the run. It was tried on release 1.2's global route (commit ``2955007`` with the change), routed to 0 violations, extracted with the kit's rules and timed at SS on the partition views, against release 1.2's own route of the same global route:

.. list-table::
   :header-rows: 1

   * - Clock arrival at SS
     - Release 1.2 route
     - Trunk on M6
   * - ``clkbuf_bank_west/A``, ``clkbuf_bank_east/A``
     - 244.1, 295.9 ps (51.8 apart)
     - 291.2, 295.4 ps (4.2 apart)
   * - ``clkbuf_bank_pair0/A``, ``pair2/A``
     - 310.8, 310.4 ps (0.4 apart)
     - 368.8, 374.2 ps (5.4 apart)
   * - ``clkbuf_bank_pair4/A``, ``pair6/A``
     - 391.8, 373.8 ps (18.0 apart)
     - 380.3, 373.9 ps (6.4 apart)
   * - pin buffer inputs, eight
     - 350.3 to 441.7 ps (91.4)
     - 410.0 to 433.1 ps (23.1)

Every mirror pair of the trunk then lies within 10 ps, and the partition clock pins start 68 ps closer together before the post-route trim, at a later mean arrival (the west half no longer has the faster wire). The change was not carried through the post-route ECO or sign-off, and ``make check-trunk-mirror`` has not been run on a sign-off SPEF with it.

Release 1.3
-----------

Release 1.3 carries the M6 guides and puts the pin trims behind the pin buffers, so the check now follows a pin buffer's net through such trim buffers to its partition. The same script on release 1.2's sign-off outputs still reads 47.4 ps. Run by hand on release 1.3's top sign-off netlist and SPEF (``49fd104``), the halves lie 13.2 ps apart at SS and 12.6 ps at FF, and all nine pairs are judged, since no pin buffer sits below a trim any more::

  SS half  clkbuf_bank_west/A    265.8  clkbuf_bank_east/A    252.6  difference  -13.2 ps
  SS pair  clkbuf_bank_pair4/Y   379.1  clkbuf_bank_pair6/Y   364.1  difference  -15.1 ps
  SS pin   clkbuf_bank_pin6/A    372.3  clkbuf_bank_pin7/A    368.5  difference   -3.8 ps
  FAIL trunk_mirror SS: 3 of 9 mirror pairs over 10 ps, widest 15.1 ps at clkbuf_bank_pair4/Y and clkbuf_bank_pair6/Y
  FAIL trunk_mirror FF: 3 of 9 mirror pairs over 10 ps, widest 13.5 ps at clkbuf_bank_pair4/Y and clkbuf_bank_pair6/Y

The 10 ps target is still missed, by 5.1 ps, against 37.4 ps in release 1.2. The east half arrives 13.2 ps before the west one, and ``clkbuf_bank_pair6`` drives its pin buffers 15.1 ps before ``clkbuf_bank_pair4``. The wires of those nets were read later (section Coupling between trunk runs).

Coupling between trunk runs
---------------------------

Release 1.3's trunk wires were read from its ``route.odb`` and ``final.def``, and each branch's resistance and capacitance from the top's sign-off SPEF, by walking the net's RC tree from its driver. The M6 guides held: 98 to 99.6% of each trunk net lies on M6, and the rest is the climb at the pins and an M4 jog of 0.8 to 1.8 um beside four drivers. The post-route ECO rerouted no trunk net (the seven nets' DEF wires are the same in ``route.odb`` and ``final.odb``), and the check already reads 16.5 ps between the halves on the route's own extraction. Mirror buffers have the same masters (``BUFx16f`` for the root and halves, ``BUFx12f`` for pairs and pins) and stand symmetric about the partition clock pins. The root stands 1.54 um west of the halves' midpoint, which would make the east half later, not earlier.

All seven runs lie in the buffers' gcell row, on three adjacent M6 tracks at y 168.208, 168.272 and 168.336 um. Since the trunk is collinear, each parent's run lies beside the inner branch of its children, and the inner branch of each mirror pair carries more coupling to other trunk nets than the outer one. Static timing counts coupling as grounded capacitance.

.. list-table:: Release 1.3 sign-off SPEF, SS
   :header-rows: 1

   * - Branch
     - M6 run (um)
     - R (ohm)
     - C to ground / coupling (fF)
     - Coupling to trunk nets (fF)
     - Arrival, slew (ps)
   * - root to ``west/A``
     - 220.4
     - 2,783
     - 14.1 / 29.0
     - 26.4 (pair2, west)
     - 265.8, 272.1
   * - root to ``east/A``
     - 222.3
     - 2,814
     - 18.5 / 20.2
     - 15.8 (east, pair4)
     - 252.6, 237.7
   * - east to ``pair4/A``
     - 110.5
     - 1,487
     - 5.2 / 19.7
     - 19.7 (root, pair4)
     - 339.9, 105.8
   * - east to ``pair6/A``
     - 109.5
     - 1,480
     - 8.8 / 6.6
     - 6.6 (pair6)
     - 327.6, 78.1
   * - west to ``pair0/A``
     - 111.9
     - 1,495
     - 4.4 / 6.6
     - 6.5 (pair0)
     - 343.2, 75.8
   * - west to ``pair2/A``
     - 109.3
     - 1,471
     - 3.5 / 13.0
     - 13.0 (root)
     - 348.6, 87.7

Wire length, resistance and loads agree within 2% between mirror branches, and the coupling does not. On the same netlist, with the 26 coupling entries between trunk nets taken out of a copy of the SPEF, the check passes at both corners (widest pair 8.9 ps at SS, 8.6 ps at FF). That copy is not a layout, and signal nets beside a new run may add their own coupling (today 0 to 4.5 fF a branch).

The route stage now gives each trunk level an M6 gcell row of its own (``d71118a``): the root's run two rows above the buffers, the halves' two below and the pairs' four below, with M5 guides from the pins' cells to the run. The stage stops if a run meets the M6 pads of the M8 straps. A trial of the new guides on release 1.3's global route is in section Trunk rows, trial.


Trunk rows, trial
-----------------

The route stage of ``d71118a`` was run in a clone of the repository on a copy of release 1.3's build (its global route, with the stamps of the earlier stages kept), with the flow's eight routing threads. It routed to 0 violations, and the trunk's nets lay in their rows::

  route: clknet_bank_root runs on M6 from 169.29 to 169.86 um
  route: clknet_bank_west runs on M6 from 167.01 to 167.58 um
  route: clknet_bank_pair0 runs on M6 from 165.87 to 166.44 um
  route: 7 trunk nets guided on M6
  route: 0 violations

The check's script, run on a netlist written from that ``route.odb`` and the post-route ECO's extraction of it (``eco_input.spef``), passes at both corners::

  SS half  clkbuf_bank_west/A    235.8  clkbuf_bank_east/A    236.6  difference   +0.7 ps
  SS pair  clkbuf_bank_pair4/Y   323.4  clkbuf_bank_pair6/Y   323.0  difference   -0.3 ps
  SS pin   clkbuf_bank_pin4/A    329.8  clkbuf_bank_pin5/A    328.7  difference   -1.0 ps
  PASS trunk_mirror SS: 0 of 9 mirror pairs over 10 ps, widest 1.0 ps at clkbuf_bank_pin4/A and clkbuf_bank_pin5/A
  PASS trunk_mirror FF: 0 of 9 mirror pairs over 10 ps, widest 1.0 ps at clkbuf_bank_pin4/A and clkbuf_bank_pin5/A

.. list-table:: Trunk on the route's extraction, SS
   :header-rows: 1

   * - Arrival
     - Release 1.3 route
     - Trunk rows
   * - ``clkbuf_bank_west/A``, ``clkbuf_bank_east/A``
     - 288.0, 271.6 ps (16.5 apart)
     - 235.8, 236.6 ps (0.7 apart)
   * - ``clkbuf_bank_pair4/Y``, ``pair6/Y``
     - 397.0, 381.4 ps (15.6 apart)
     - 323.4, 323.0 ps (0.3 apart)
   * - eight pin buffer inputs
     - 385.8 to 417.2 ps (31.4)
     - 327.3 to 329.8 ps (2.5)

Without the coupling the trunk reaches the pin buffers 58 to 88 ps earlier, while the tree stage balanced the top's registers against the slower trunk of its estimates. The post-route ECO of that time only took delay buffers out ahead of the trunk, and the partitions' registers ended 58.6 ps before the top's (581.9 against 640.5 ps at SS). It now also copies the first delay buffer while they end a step early (``b026151``), which put two ``BUFx4`` behind it in this trial and brought the partitions' registers to 562.5 to 633.4 ps, beside the top's 565.5 to 640.5 ps.

The trunk step's figures above are its own reading on the route's extraction, before repair and routing. The ECO then ran its repair, one routed session and one hold session, and the clone's top was signed off (record 'Top setup reserve', section Trial sign-off). ``make check-trunk-mirror`` on that sign-off's netlist and SPEF passes at both corners::

  SS half  clkbuf_bank_west/A    289.7  clkbuf_bank_east/A    292.1  difference   +2.4 ps
  SS pair  clkbuf_bank_pair4/Y   379.7  clkbuf_bank_pair6/Y   379.7  difference   -0.0 ps
  SS pin   clkbuf_bank_pin6/A    385.2  clkbuf_bank_pin7/A    385.0  difference   -0.2 ps
  PASS trunk_mirror SS: 0 of 9 mirror pairs over 10 ps, widest 2.4 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  PASS trunk_mirror FF: 0 of 9 mirror pairs over 10 ps, widest 2.4 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  PASS check-trunk-mirror

The eight pin buffer inputs lie within 3.4 ps at SS (381.8 to 385.2 ps), and the highest data slew of the top is no longer on the trunk (289.5 ps at ``clkbuf_bank_west/A`` in release 1.3's kit-update ECO, 291.8 ps at a data pin in the trial). The halves' 2.4 ps comes in with the ECO (0.7 ps on the route's extraction); its cause is in section Halves after the ECO. The trial is not a release: its partition, floorplan, placement and tree are release 1.3's, and the tree stage's stamp was kept across a change of the clock script that the tree stage does not call.

Halves after the ECO
--------------------

Read on the trial's databases. The check's script on the trial's final netlist with the ECO's own extraction of its result (``eco.spef``, the flow's extraction) gives the same figures as on sign-off's SPEF, to 0.1 ps (west 289.7 ps, east 292.1 ps at SS), so the 1.7 ps that the halves gained between the route's extraction and sign-off's come from the ECO's routing, not from the two extractions.

The root's net ``clknet_bank_root`` keeps its wire through the ECO: the same nodes and resistances in ``eco_input.spef`` and in sign-off's ``SS.spef``, a junction (node 18) and two runs of about 2.6 kohm on M6, node 20 towards ``clkbuf_bank_west`` and node 41 towards ``clkbuf_bank_east``. Its capacitance rose from 42.4 to 46.0 fF:

.. list-table:: ``clknet_bank_root`` at SS, capacitance at the large nodes
   :header-rows: 1

   * - Node
     - Route's extraction
     - Sign-off
   * - 18 (junction)
     - 21.05 fF
     - 22.84 fF
   * - 20 (west run)
     - 10.46 fF
     - 10.95 fF
   * - 41 (east run)
     - 10.67 fF
     - 11.97 fF

The east run took 0.8 fF more than the west run, at the end of 2.65 kohm, about 2.1 ps, which is the 1.7 ps that the halves moved apart. On sign-off's SPEF the east run's coupling entries name nets that the route's extraction did not have beside it, ``u_dispatch.out_dst_op[20]`` and ``u_dispatch.out_src_op[13]``, spine nets of the north band that the ECO routed again. The trunk's nets have a gcell row of M6 to themselves in the guides, but no non-default rule, so a net that the ECO routes again may take a track beside them. Not done: a spacing rule or a blockage beside the trunk runs; at 2.4 ps against the 10 ps target no change was made.


Guard beside the runs
---------------------

The trunk's gcell rows kept the runs apart from each other, but not from signal nets. ``flow/scu/trunk_guard.tcl`` now routes the trunk first, in the stage ``route_trunk`` with every other net's guides set aside, and places obstructions of M6's width on the two tracks either side of each run before the full route and before every ECO route. A net already on those tracks is routed again, and the obstructions are taken off before the database is written. The router reads obstructions only in the first route of a session, so the first version (``d79acbb``), which placed them between the trunk's route and the full route in one session, had no effect on the full route (review row C22). The trunk's route is therefore a stage of its own since ``8b69167``. After each guarded route an audit stops the stage if another net has M6 within the layer's spacing of a strip. On release 1.4's route, made without the guard, the audit stops on ``u_spine_middle.dst_op_out[13]``, which lies on the +1 track of ``clknet_bank_pair4``::

  trunk guard: after the route of release 1.4, 1 other nets on the strips, 0 runs changed
  audit stopped: trunk guard: after the route of release 1.4, nets on the strips beside the trunk: {u_spine_middle.dst_op_out\[13\]}

Release 1.5 (commit ``91e2bd9``) routed its top with the guard to 0 violations::

  trunk guard: clknet_bank_root on M6 at y 169.296 um from 230.828 to 674.476 um
  trunk guard: 7 runs, 28 strips on M6, 0 cuts
  trunk guard: after the route, 0 other nets on the strips, 0 runs changed
  route: 0 violations

The check's script on a netlist written from that ``route.odb`` and the post-route ECO's extraction of it (``eco_input.spef``) puts every mirror pair within 0.4 ps at SS and FF, against 2.4 ps on release 1.4's route, and the eight pin buffer inputs within 1.3 ps at SS::

  SS half  clkbuf_bank_west/A    236.4  clkbuf_bank_east/A    236.0  difference   -0.3 ps
  SS pair  clkbuf_bank_pair4/Y   322.4  clkbuf_bank_pair6/Y   322.0  difference   -0.4 ps
  PASS trunk_mirror SS: 0 of 9 mirror pairs over 10 ps, widest 0.4 ps at clkbuf_bank_pair4/Y and clkbuf_bank_pair6/Y
  PASS trunk_mirror FF: 0 of 9 mirror pairs over 10 ps, widest 0.4 ps at clkbuf_bank_pair0/Y and clkbuf_bank_pair2/Y

The post-route ECO's first session then routed its changed nets with the guard, to 0 violations and again with no other net beside the runs::

  trunk guard: after the route, 0 other nets on the strips, 0 runs changed
  eco after: SS setup WNS 71.2 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps

On a netlist written from that session's ``eco.odb`` and its extraction (``eco.spef``, which gave sign-off's figures to 0.1 ps in earlier runs), every mirror pair lies within 0.9 ps at SS and 0.8 ps at FF, against 10.2 and 9.9 ps after release 1.4's ECO::

  SS half  clkbuf_bank_west/A    262.6  clkbuf_bank_east/A    263.4  difference   +0.9 ps
  PASS trunk_mirror SS: 0 of 9 mirror pairs over 10 ps, widest 0.9 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  PASS trunk_mirror FF: 0 of 9 mirror pairs over 10 ps, widest 0.8 ps at clkbuf_bank_west/A and clkbuf_bank_east/A

The target is judged on sign-off's SPEF of the final top. A hold session, which is guarded too, followed for two slew misses, and release 1.5's sign-off had not run when this was written.

Release 1.6 on sign-off's SPEF
------------------------------

Release 1.5's top was never signed off (record 'Release 1.5 run'). Release 1.6 carries the guard and keeps the trunk's wires in every ECO route (design review, row C23). ``make check-trunk-mirror``, run in its clone on the top sign-off's netlist and SPEF while that sign-off ran its later items, passes at both corners with every mirror pair within 1.8 ps; the ECO's own extraction (``eco.spef``) gives the same figures to 0.1 ps::

  SS half  clkbuf_bank_west/A    266.2  clkbuf_bank_east/A    264.5  difference   -1.8 ps
  PASS trunk_mirror SS: 0 of 9 mirror pairs over 10 ps, widest 1.8 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  PASS trunk_mirror FF: 0 of 9 mirror pairs over 10 ps, widest 1.7 ps at clkbuf_bank_west/A and clkbuf_bank_east/A

This is the first release whose sign-off SPEF meets the target (10.2 ps in release 1.4, 13.2 ps in 1.3, 47.4 ps in 1.2).

Images across the root
----------------------

A broken input was written for the check when it joined ``make checks``: the top sign-off's netlist of release 1.6 with ``clkbuf_bank_east`` as a BUFx2 in place of its BUFx16f. The check as it stood passed that netlist (widest 5.5 ps, at the halves' inputs), because it compared only siblings below one buffer, and a half that is late as a whole delays both of its children alike. The check now also compares each buffer of the west half with its image in the east half (``pair0`` with ``pair6``, ``pair2`` with ``pair4``, ``pin0`` with ``pin7`` and so on), 15 pairs in all. On the broken netlist it fails, 6 of 15 pairs over 10 ps, the widest 67.4 ps at ``clkbuf_bank_pin3/A`` and ``clkbuf_bank_pin4/A`` (``make check-trunk-mirror-bad``). On release 1.6's sign-off SPEF it passes, with the images within 2.3 ps at SS and 2.2 ps at FF::

  SS image clkbuf_bank_pair0/A   322.5  clkbuf_bank_pair6/A   320.4  difference   -2.1 ps
  SS image clkbuf_bank_pin0/A    358.8  clkbuf_bank_pin7/A    356.4  difference   -2.3 ps
  PASS trunk_mirror SS: 0 of 15 mirror pairs over 10 ps, widest 2.3 ps at clkbuf_bank_pin0/A and clkbuf_bank_pin7/A
  PASS trunk_mirror FF: 0 of 15 mirror pairs over 10 ps, widest 2.2 ps at clkbuf_bank_pin0/A and clkbuf_bank_pin7/A

The figures of releases 1.2 to 1.5 above were read with the sibling pairs alone.
