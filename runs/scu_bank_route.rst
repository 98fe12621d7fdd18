Partition to GDS and its first whole sign-off
=============================================

Run: ``make scu_bank-final scu_bank-views`` at commit ``3014ab2``, then ``signoff run signoff/scu_bank.toml -j 4 --out build/signoff/scu_bank``. Eight threads in detailed routing, four elsewhere. SRAM paths rest on its typical-only view, so their slack is an estimate.

The partition went from synthesis through the clock tree, repair, global and detailed routing, fill and the GDS stream in one make run. The clock tree builder left the registers behind some clock gates about 45 ps ahead of the median, so early leaves are now padded with a buffer after their driver (267 buffers in three rounds). Reordering the two scan chains along the tree's leaves removed 4 link buffers, and the repair after the tree inserted 149 hold buffers.

A first route of the same flow, before the pin change below, ended with 11 router markers after 24 iterations. A trial sign-off of that database failed only routing and drc, at signal pins on the south edge that stood 12 to 36 nm from an M5 strap (``M5.S.2``, ``Lef58SpacingEndOfLine``). Pin and strap are both fixed shapes, so the router could not mend them. Pin placement now skips tracks within 0.1 um of a strap, and the grid stage stops when a pin is closer. The second route converged to no marker in 7 iterations (10,318, 1,476, 983, 22, 4, 2, 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - This run
   * - Router markers at the end
     - 11
     - 0
   * - Sign-off routing, drc
     - fail (M5 pin to strap spacing)
     - pass
   * - Setup WNS at global route (SS, estimate)
     - +1.1 ps
     - +0.7 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup slack at SS, sign-off
     - pass
     - +40.0 ps
   * - Hold slack at FF, sign-off
     - pass
     - +3.3 ps
   * - Clock-pin slew at TT
     - pass
     - 71.7 ps on 26 pins, limit 60

Sign-off figures (``build/signoff/scu_bank/report.json``)::

  setup_slack_func_SS_ns=0.039962 hold_slack_func_FF_ns=0.003292
  clock_latency_ns=0.2514 clock_skew_ns=0.0439 port_skew_ns=0.0074 clock_slew_ps=71.686
  placed_cells=28798 cell_area_um2=4741 utilisation_pct=57.1 wire_length_um=172306
  power_mw=29.87 (macros 22.40) ir_drop_pct=0.507 drc_violations=0 router_violations=0
  SIGNOFF FAIL scu_bank (not signed off): 26 passed; failed: clocks, record

.. image:: scu_bank_route.png
   :width: 40%

The worst setup path at SS runs from a coalescing entry's valid register through the record-queue scheduling logic to the enable of a record-queue clock gate. Its launching register hangs from a trim buffer (``BUFx4``) that drives 30 registers, and that buffer's output slew (70 ps at SS) is the clocks failure: 26 register clock pins see 71.7 ps at TT against the 60 ps limit. The trim buffer is the next change, to the master of the leaf's own driver. The record check failed because ``runs/signoff.csv`` has no row yet. The partition insertion delay written to the Liberty views is 198.6 to 265.3 ps at SS.

The own scan shift simulation passed on the signed-off netlist: two chains of 3,711 and 3,710 flops, no mismatch in 7,825 bits.
