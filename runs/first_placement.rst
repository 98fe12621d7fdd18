First placement of scu_bank at depth 8
======================================

Run: ``make scu_bank-report`` at commit ``5ecc0d3`` (``COALESCE_DEPTH`` 8), four threads. Synthesis at SS with LVT mapping, scan swap, floorplan at 53% starting utilization, power grid, global placement, chain stitching, repair at SS and FF, detailed placement. Clocks are ideal and parasitics are placement estimates, and the SRAM's figures rest on its typical-only view, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps apart)
     - 26,879 (1,644 taps)
   * - Scan flip-flops, clock gates
     - 7,421 in two chains of 3,711 and 3,710, 153
   * - SLVT cells
     - 22 (0.1%)
   * - Core
     - 100.656 x 132.300 um, 52.9% at floorplan, 54.4% after repair
   * - Setup at SS (WNS, TNS)
     - +23.6 ps, 0
   * - Hold at FF (WNS, TNS)
     - +10.8 ps, 0

Report lines (``build/scu_bank/place.rpt``)::

  corner  setup WNS    setup TNS   hold WNS     hold TNS
  SS           23.6          0.0       40.0          0.0
  FF          264.1          0.0       10.8          0.0
  g_subbank[2].u_subbank.u_records.g_slot[0].u_slot.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)  835.17  811.54   23.63 (MET)
  g_subbank[1].u_subbank.u_coalesce.entry_bytes[223]_reg/D (SDFHx1_ASAP7_75t_L)  830.61  802.18   28.43 (MET)
  g_subbank[2].u_subbank.u_rmw.u_sram.u_ram/addr_in[7] (fakeram_256x64)   58.00   68.76   10.76 (MET)

The worst path runs from ``u_rmw.stage5`` (the k+5 sum and its wrap flags) through the record decision to the enable of a record-slot clock gate, whose setup check is earlier than a flip-flop's. The merge loop (``u_coalesce.merge_hit`` to ``entry_bytes``) arrives at 802 ps, within the period but over the plan's 700 ps budget for that loop. The worst hold is at the SRAM inputs, where the 50 ps hold requirement is met by delay cells.

Open after this run: the merge loop budget, and the 25 ps setup reserve that the plan keeps at SS for the kit update (1.4 ps short). Neither the clock tree nor routing was run.
