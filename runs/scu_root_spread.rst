Top clock root spread and split-leaf feeds
==========================================

Two faults of the top's third pass (record 'Top, third pass', sign-off at ``f11c2e3``) lie in the tree stage: the static drop at the clock root and the input slew of one split buffer. Both are changed in ``flow/scu/cts.tcl`` at ``390c97d``.

Drop at the clock root
----------------------

Sign-off's ``ir`` folder of the third pass, mapped in tiles of 40 x 20 um by ``python3 scripts/ir_map.py build/signoff/scu/ir/NET.voltage.csv NET``, holds one hot tile on each rail, the centre channel between ``u_bank3`` and ``u_bank4`` at y = 80 to 100 um::

  ir_map: VSS worst 2.21% at clkbuf_1_1_2_clk_regs (454.09, 91.26), tiles of 40 x 20 um
  ir_map: VDD worst 1.95% at max_length4533 (454.09, 92.07), tiles of 40 x 20 um

No other tile reads over 1.13% on VSS or 1.44% on VDD. In the same run's power list (``ir/VSS.tcl``), of the instances within 12 x 6 um of the worst node, 23 are clock buffers: the roots of both register trees (``clkbuf_0_clk``, ``clkbuf_0_clk_regs``), their first levels (``clkbuf_1_*``), the builder's delay buffers ``delaybuf_72_clk`` to ``delaybuf_79_clk`` and a ``max_length`` buffer, in two columns of 7 rows at x = 447 and 454 um. With their few neighbours they draw 0.26 mW, almost all of it in the clock buffers, which switch at the clock rate. The channel is 10.4 um wide and holds two pairs of M5 straps, so their current shares few rails and stacks. The grid is not the cause, since the same grid reads under 1.2% everywhere else.

The tree stage now sets every clock buffer within 12 um of ``clkbuf_0_clk`` apart along the channel, one every six rows in each of the cluster's two columns, centred where they were, and legalizes. On the third pass's placement (a copy of ``build/scu/place.odb`` run through the new ``cts.tcl`` with ``SCU_BUILD_DIR``), 23 buffers were moved. The project's estimate at the tree stage (``scripts/ir_estimate.tcl``; default activity and feeds on the top straps, so not sign-off's figure and only comparable with itself) gave on VSS::

  before: worst 11.73 mV at clkbuf_1_1_2_clk_regs (454.09, 91.26)
  after:  worst  7.15 mV at max_length4533 (454.09, 99.36)

The same estimate placed the before case at the node where sign-off read 15.5 mV. Sign-off's figure after the change comes from the next routed run.

Split buffer input slew
-----------------------

The sign-off's ``electrical`` check of the third pass found one pin over 320 ps, ``clkbuf_split_8/A`` at 327.2 ps at SS (308.0 ps at TT, 300.5 ps at FF, so mostly wire). Its input net ``clknet_leaf_3_clk``, read from ``build/scu/final.odb``, is driven by a ``BUFx8`` at x = 541.6 um and loads two clock gates, two buffers and the split copies ``clkbuf_split_7`` (x = 725.3 um) and ``clkbuf_split_8`` (x = 789.4 um), 352 um of span. The split placed each copy at the middle of its piece and hung it on the net that feeds the leaf's driver, however far.

When a piece of a split leaf lies more than 100 um from the driver of that net, every piece of the leaf now hangs on one ``BUFx16f`` feed buffer half way between that driver and the pieces' centre (at the pieces' centre if the half-way point falls in a partition). The pieces keep the same depth among themselves. On the same copy the stage split 20 leaves' pieces as before and added 8 feed buffers.

Tree stage on the copy
----------------------

From ``cts.log`` of the copy, against the third pass's own tree stage:

.. list-table::
   :header-rows: 1

   * - 
     - third pass
     - with spread and feeds
   * - trim buffers
     - 743
     - 666
   * - balance buffers at the port
     - 5
     - 6
   * - flat skew estimate, SS
     - 68.5 ps
     - 69.4 ps
   * - flat skew estimate, FF
     - 59.0 ps
     - 64.7 ps
   * - setup WNS, SS
     - +29.5 ps
     - +28.5 ps
   * - hold WNS, FF
     - +7.9 ps
     - +8.1 ps

Routed on the development build
-------------------------------

The top was then run from the tree stage to GDS with the stage of ``390c97d`` (``make scu-final`` with the partition's signed-off files held by ``-o``), on the partition views of its signed-off run. Global route: setup +23.6 ps at SS, hold +4.3 ps at FF. Detailed route: 0 violations. Post-route ECO (``eco.log``): the trim added 52 buffers and took 1 delay buffer out (372 and 2 in the third pass), 414 cells added in all, 3,795 nets rerouted in 1,586 s with 0 router markers; after extraction setup +52.5 ps at SS and hold +11.8, +4.9 and -2.5 ps at SS, TT and FF.

Sign-off of that database with ``--only slack,ir,electrical,clocks`` (signoff 1.6d, not a whole run):

- ir: VDD 1.45% at ``clkbuf_bank_root`` (451.49, 168.21), VSS 1.57% at the root spot (454.09, 99.36), against 2.0%; the third pass read 1.95% and 2.21%.
- electrical: every pin within 320 ps at SS, TT and FF; the pending slew row had nothing under it.
- clocks: 16 of 16 items passed (clock-pin slew at TT).
- slack: setup +52.5 ps at SS; hold -2.5 ps at FF in ``func`` and ``shift`` on one endpoint, ``u_bank4/dst_credit`` to ``u_spine_middle.dst_credit_out[1]_reg/D``.

The post-route ECO therefore gained a hold pass at ``922e9f1``: when a corner misses hold on the extracted result, a second session of the stage reads that extraction for every net, repairs hold alone to 5 ps and routes only the nets it changes. On a copy of this database the pass added 3 buffers, and hold read +7.5 ps at FF on the extracted wires with the new nets estimated; its route was stopped unfinished to free memory for other runs. The pending rows of the top's slew and drop are removed.
