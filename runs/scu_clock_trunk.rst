Top clock trunk study
=====================

Study: a trunk version of the clock-tree stage and of the clock part of the global-route stage, run on a copy of the top's ``place.odb`` from the scu route run, with the partition views of the partition route record. Its detailed routing (four threads, on a loaded machine) was still in its second iteration after 80 minutes and was stopped, so every figure below is a placement or global-route estimate. The flow did not take the trunk (see Decision), so its scripts, the calibration generator and the trunk mirror check are not in the repository. Sign-off was not run on this layout. Partition paths rest on the Liberty views and the SRAM on its typical-only view, so their slack is an estimate.

Cause
-----

In the scu route run the tree builder made one tree over the top's registers in both bands, so a leaf in the north band could hang on a branch of the south band, and the partition trunk was balanced against it by delay buffers at the port on placement estimates. After extraction the west partitions' registers arrived about 90 ps after the east ones' at SS, the top's own registers spread from 586 to 706 ps, and the flat skew was 172.8 ps at SS and 141.4 ps at FF. The placement estimates used 19 ohm/um and 0.17 fF/um for every clock wire, while the extracted long clock nets had 0.13 to 0.14 fF/um and 24 to 30 ohm/um.

Structure
---------

The trunk is now built from the floorplan. A feed buffer at the clock port drives the root in the centre channel, and the root drives one band buffer in each band. Each band carries the same comb of halves, pairs and column buffers, with a repeater in the middle of each 222 um branch to a half, and every level has one buffer type and one branch length. The column buffers in the north band drive the partition clock pins. Sixteen taps, one for each band and partition column, drive the top's registers and clock gates of that column through one level of buffers, and the tree builder makes only the trees behind the clock gates. A chain of delay buffers, the same at every tap, brings the top's window onto the partitions' window. The trunk nets are routed globally on M6 and M7 and then in detail before all other nets. The redrive of late leaves, the trim of early leaves and the balance loop at the port are gone.

Calibration
-----------

The calibration script of the study fitted wire resistance and capacitance per layer to the 301 clock nets of 20 um or more of the scu route run (``final.odb`` and sign-off's ``TT.spef``), with the via resistance of the extraction taken off. The median error of the fit on the 54 nets over 50 um was 13.3% of capacitance and 0.2% of resistance. The figures per micron lie within 10% of the platform's on M4 to M6, the layers that carry most clock wire, and M5 agrees with the M5 estimate that the clock stages use (19.3 ohm/um, 0.172 fF/um). The 24 to 30 ohm/um that the scu route record measured on long clock nets therefore come from vias and detours, not from the wire itself.

.. list-table:: Clock wire per layer (scu route run)
   :header-rows: 1

   * - Layer
     - ohm/um
     - fF/um
     - Clock wire (um)
     - Platform ohm/um, fF/um
   * - M2
     - 29.84
     - 0.1519
     - 3,281
     - 46.23, 0.1845
   * - M3
     - 32.38
     - 0.1849
     - 4,169
     - 36.33, 0.1540
   * - M4
     - 18.10
     - 0.1515
     - 8,052
     - 20.31, 0.1894
   * - M5
     - 19.06
     - 0.1658
     - 1,749
     - 19.30, 0.1716
   * - M6
     - 11.91
     - 0.1370
     - 1,405
     - 11.86, 0.1761
   * - M7
     - 12.53 (platform, too little wire to fit)
     - 0.1470
     - 149
     - 12.53, 0.1470

Results
-------

The clock tree as built at this floorplan has 20 trunk buffers, 24 column buffers (8 partition pins and 16 taps), 6 delay stages of ``BUFx4`` at each tap (96 buffers, 26.1 ps a stage at SS by the placement estimate), 20 tap-level buffers, 16 free-register stand-ins with 27 leaf buffers, and the tree builder's trees behind the 73 clock gates.

.. list-table:: Arrival of clk in ps (top: the top's registers; partitions: pin arrival plus the view's 198.6 to 265.3 ps at SS and 125.6 to 164.9 ps at FF)
   :header-rows: 1

   * - Figure
     - scu route run, extracted (flat check)
     - This change, placement estimate after the tree
     - This change, global route estimate after repair
   * - Partition clock pins, SS
     - not in the flat check
     - 182.4 to 182.8
     - 329 to 331
   * - Top registers, SS
     - 586 to 706 (late)
     - 386 to 443
     - 550 to 644
   * - Partition registers, SS
     - 676 to 758 (west), 604 to 668 (east), late
     - 381 to 448
     - 528 to 597
   * - Flat skew, SS
     - 172.8
     - 67.1
     - about 116 (from the two windows)
   * - Flat skew, FF
     - 141.4
     - 46.5
     - about 61 (from the two windows)

The trunk mirror check on the global-route estimate (``estimate_parasitics -global_routing`` written as SPEF, SS) passed, with every checked level within 6.5 ps::

  level band       2 points, 97.0 to 97.1 ps, spread 0.1 ps
  level repeater   4 points, 154.6 to 155.4 ps, spread 0.8 ps
  level half       4 points, 207.6 to 209.3 ps, spread 1.7 ps
  level pair       8 points, 266.5 to 268.7 ps, spread 2.2 ps
  level column    24 points, 313.4 to 318.6 ps, spread 5.2 ps
  level partition  8 points, 350.4 to 352.4 ps, spread 2.1 ps
  level tap       16 points, 335.7 to 342.2 ps, spread 6.5 ps
  PASS trunk_mirror SS: every level's mirror points within 10.0 ps

With ``clkbuf_trunk3_north_0`` swapped for a ``BUFx2`` in the same netlist it failed, the pair level first (98.4 ps) and every level below it. On that estimate the trunk nets were routed on M6 and M7 with mirror branches within 1 um of each other (222 um half branches of 221.2 and 221.5 um of M6, pair branches of 109.4 to 110.9 um).

Global route had no overflow, with 4.25% of M6 and 0.34% of M7 in use. Timing after repair at the placement estimate: SS setup -213.4 ps, hold +29.9 ps, FF setup +52.1 ps, hold +6.4 ps (481 hold buffers). After repair at global route: SS setup -127.2 ps (``lk_ready`` from ``u_core_reset_sync.settled_reg``, and partition inputs ``src_op[22]`` of ``u_bank3`` and ``u_bank4``), hold +10.6 ps, FF setup +21.3 ps, hold +7.4 ps. The scu route run had -38.9 ps of setup at global route.

The clock-pin slew script of the study reproduced sign-off's figure on the scu route run (131 of 5,619 pins over 60 ps at TT, worst 193.6 ps at ``u_reset_pipe.spine_rst_n[0]_reg/CLK``). It has not yet been run on this change.

Decision
--------

The flow keeps the tree builder's tree with the trim and balance of the clock-tree stage. At global route the trunk version had 88 ps less setup slack than the scu route run, and its flat skew estimate of 116 ps at SS was already over the limit. On the worst partition input the launching register in the spine arrived at 657.6 ps at SS (tap at 342 ps, six delay stages, its clock gate and two buffer levels), against 309 ps at the partition pin, so the top's registers on the spine paths arrived about 100 ps after the partition's registers. The delay chain, set once from the placement estimate, was too long for the gated branches, and the spread of the taps' own trees (95 ps) was larger than the window it was to match. The builder's tree, with trim buffers that copy the leaf's driver, gave +22.7 ps of setup at SS at global route in the next run (runs/, record 'scu route, second pass').

Not checked
-----------

- The routed, extracted skew, the clock-pin slew at TT and the trunk mirror check on extracted parasitics. These figures are still open.
- The trunk arrives 150 ps later at global route than at placement (partition pins at 330 against 182 ps at SS). The placement estimate of the long trunk branches is too optimistic, but the trunk is shared by the partitions and the taps, so the chain count does not depend on it.
- At global route the top's registers spread over 95 ps at SS, against 57 ps at placement. The widest are the gated trees of the 25 clock gates in the south centre column, whose registers reach into the next column (up to 644 ps), and the free registers of the sparse north columns 1 and 6 (550 and 562 ps). The flat skew at global route, about 116 ps at SS, is over the limit unless extraction behaves like the placement estimate.
- Hold at the partition inputs was not measured flat.
- Setup at global route is 88 ps worse than in the scu route run. The worst paths were not analysed further.
- The trunk nets carry no non-default rule. The calibration comes from the scu route run's clock nets, which did, so it may understate their capacitance.
- The chain count is set at SS alone. FF was only checked against it.
- A new top placement from a new synthesis has not been tried.
