Partition repair against the merge-loop budget and the setup reserve
====================================================================

Run: ``make scu_bank-report`` at commit ``f10db67`` plus the repair change of the next commit, ``COALESCE_DEPTH`` 8, four threads. Clocks are ideal and parasitics are placement estimates, and SRAM paths rest on its typical-only view, so the figures are estimates.

The first placement left two misses. The merge loop arrived at 802 ps against its budget of 700 ps, and the worst slack at SS was +23.6 ps against the 25 ps that the plan keeps for the kit update. The worst path then ran from ``u_rmw.stage5`` into a record-slot clock-gate enable, and the merge loop sat just behind it. Repair had run with a 25 ps margin and stops working on a path once it meets that margin, so the loop, at +28 ps, was left as it was.

Repair now runs with a 75 ps margin and then takes the loop alone under a 700 ps bound from the hit and delta registers to the delta registers and their clock gates. The bound stays in place for hold repair, because removing it took longer than the whole repair at depth 24. The margin is the 25 ps reserve plus about 50 ps that the clock tree and routing usually take from a placement estimate on this kit. The SLVT cells rose from 22 to 250.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - Setup WNS at SS
     - +23.6 ps
     - +72.6 ps
   * - Hold WNS at FF
     - +10.8 ps
     - +10.8 ps
   * - Merge loop arrival at SS
     - 802 ps
     - 633.8 ps
   * - SLVT cells
     - 22 (0.1%)
     - 250 (0.9%)
   * - Placed cells
     - 26,879
     - 26,984
   * - Utilization after repair
     - 54.4%
     - 54.5%

Report lines (``build/scu_bank/place.rpt``)::

  SS           72.6          0.0       36.6          0.0
  FF          264.1          0.0       10.8          0.0
  Merge loop at SS (ps, budget 700)
    arrival                633.8
  g_port[1].u_queue.read_pointer[2]_reg/D (SDFHx3_ASAP7_75t_L)  858.88  786.33   72.55 (MET)

.. image:: scu_bank_placement.png
   :width: 40%

The worst path is now the read pointer of the destination port queue. The same flow at ``COALESCE_DEPTH=24`` (``build/scu_bank/depth24``, a study only) gives a 150.768 um wide core, 49,095 placed cells, 3.5% SLVT, WNS +60.2 ps at SS and +12.8 ps hold at FF, and the merge loop at 697.5 ps, just inside its 700 ps budget with nothing left for the clock tree and routing. Not run: clock tree and routing.
