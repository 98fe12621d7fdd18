First placement of scu on the depth-8 partition
===============================================

Run: ``make scu-report`` at commit ``d34249c``, with the early views of ``scu_bank`` from its first placement (LEF and Liberty at SS, TT and FF, each written in a session of its own, before the partition's clock tree). Four threads. Clocks are ideal and parasitics are placement estimates, so slack figures are estimates, and the partition's arcs rest on its pre-tree views.

.. image:: scu_first_placement.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 901.800 x 180.360 um (5:1), partitions 100.656 x 132.840 um, channels 10.368 um, bands 23.760 um
   * - Top's own cells
     - 15,107 synthesized, 16,138 placed (5,619 flip-flops, 73 clock gates, 3,295 buffers and inverters), 12,352 taps and end caps
   * - SLVT share of the top's cells
     - 0.1%
   * - Setup at SS (WNS, TNS)
     - +113.0 ps, 0
   * - Hold at FF (WNS, TNS)
     - +10.2 ps, 0

Report lines (``build/scu/place.rpt``)::

  SS  setup WNS    113.0 ps  TNS        0.0 ps   hold WNS     28.4 ps  TNS        0.0 ps
  FF  setup WNS    244.4 ps  TNS        0.0 ps   hold WNS     10.2 ps  TNS        0.0 ps
  g_merge[2].u_stage.out_data[73]_reg/D (SDFHx1_ASAP7_75t_L)  845.26  732.23  113.03 (MET)
  u_intake.pin_data[2]_reg/D (SDFHx1_ASAP7_75t_L)    9.39   19.61   10.22 (MET)

The first top placement used a partition view of 124.4 um width (an earlier synthesis at depth 16), which forced 43.2 um bands to keep the outline at 5:1. At depth 8 the partition is 100.656 um wide, and the bands shrink to 23.76 um. That is still wider than the planned 17 um because the partition came out wider than planned (100.7 um against 94 um, at the planned height of about 133 um), so the row is 888 um long and the 5:1 outline needs 180 um of height.

The worst path at SS ends in a merge node, and the worst hold at FF is at the ``lk_data`` pin registers. Not run: clock trees, routing, IR drop and timing in ``shift``.
