Partition, second pass on the kit as released
==============================================

Run: ``make THREADS=8 scu_bank-final scu_bank-views`` with the partition flow of commit ``c323396`` (unchanged in its content up to ``5bb75ab``), then ``signoff run signoff/scu_bank.toml -j 6 --record --out build/signoff/scu_bank``. Eight threads in detailed routing, four elsewhere. Paths through the SRAM rest on its typical-only view, so their slack is an estimate.

Changes since the first pass
----------------------------

The synthesis now reads the kit as released. The xp33 cells serve synthesis and repair, and the SLVT sequential library is read, so repair may move a flop to SLVT (it moved 71). With the smaller xp33 cells the synthesized area fell from 4,231 to 4,171 um\ :sup:`2`, which would have shrunk the core to 99.792 um. The outline is now fixed at 100.656 x 132.84 um, the die area that the top is built on, and the start utilization is 52.4%. A trim buffer after an early leaf now copies the leaf's driver. The supply pins are cut at the final stage into pieces centred on the top's M8 crossings (record 'Static IR drop at the top'), which leaves the metal as it was.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (scu_bank route)
     - This run
   * - Synthesized cells
     - 24,855 (no xp33)
     - 24,851
   * - Placed cells without taps
     - 28,798
     - 28,296
   * - Setup WNS at SS, ``func``
     - +40.0 ps
     - +49.1 ps
   * - Hold WNS at SS, TT, FF (``func`` and ``shift``)
     - +3.3 ps at FF
     - +21.8, +12.6, +4.2 ps
   * - Clock-pin slew at TT
     - 71.7 ps on 26 pins
     - 56.8 ps, no pin over 60 ps
   * - Clock skew, latency at SS
     - 43.9 ps, 251 ps
     - 39.1 ps, 234 ps
   * - Static IR drop
     - 0.51%
     - 0.507% VDD, 0.506% VSS
   * - Utilization after routing
     - 57.1%
     - 56.6%
   * - Power (workload, TT)
     - 29.9 mW
     - 29.8 mW
   * - Router markers at the end
     - 0
     - 0
   * - Sign-off routing check
     - pass
     - fail, 2 M1 spacing faults

The run passed every sign-off check but routing and record (26 passed)::

  FAIL  routing      4 of 5 items passed
        fail rules/Metal_Spacing/M1: 2 in .../routing/violations.txt: _10329_ and _10330_ at 70.457 15.439 um,
        _10329_ and inst:_24053_ at 70.432 15.434 um

The router ended at no marker, but its own checker, run over the finished layout in a 20 um window around the spot (``drt::check_drc``), finds the same two faults on ``route.odb``. They lie between patch shapes of ``_10329_`` on M1 and a pin of ``_10330_``. The record check failed only because the figures had not been recorded; the ``--record`` run wrote them into ``runs/signoff.csv``.

ECO attempts
------------

The post-route ECO stage was run on this database to route the two nets again (record 'Post-route ECO stage'). Its tiled check found exactly the two faults, and with a 5 ps hold margin it added four hold buffers. The detailed route then stopped with ``DRT-1231`` after about 23 minutes. With the hold margin at zero no cell changed and only the two nets lost their wires, yet the router stopped with ``DRT-1231`` four times in a row, each time at a pin that no change had touched, and each retry released that pin's net and began again with more markers (421, 842, 1,263)::

  [ERROR DRT-1231] Pin g_subbank\[2\].u_subbank.u_rmw.checked_syndrome\[1\]_reg/D does not have access point
  [ERROR DRT-1231] Pin g_subbank\[1\].u_subbank.u_rmw.stage2\[14\]_reg/D does not have access point
  [ERROR DRT-1231] Pin g_subbank\[1\].u_subbank.u_rmw.sram_address\[5\]_reg/SE does not have access point

Each attempt took 20 to 25 minutes on a loaded machine, and the run was stopped after the fourth. The partition's final stage therefore reads the routed database, and the ECO stage stays a target of its own (``make scu_bank-eco``). The two faults stay open in ``signoff/pending``.

Kit-update work list
--------------------

``scripts/slvt_share.tcl`` on the routed netlist (``build/scu_bank/final.v``) counts the cells that the kit update bans: 7,792 xp33 cells, 71 SLVT flip-flops, no SLVT latch and no SLVT clock gate, with 1.5% of the 28,295 standard cells in SLVT.

Not checked
-----------

- Why the ECO session finds no access point on pins that the full route reached. The access points of the first route are not kept in the database, and ``detailed_route -no_pin_access`` was not tried.
- The flat timing of the partition inside the top, which is judged by ``make checks``.
