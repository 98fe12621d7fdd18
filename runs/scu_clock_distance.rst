Top clock buffer distance
=========================

The development top of ``a23cd37`` passed sign-off's slack, electrical, clocks and IR checks, but flat timing read 106.0 ps of core clock skew at SS against the 100 ps limit, and setup at SS fell to +10.7 ps (record 'Release 1.0'). Two causes were found, one in the tree stage and one in the post-route trim (``78e8e48``). The kit-update ECO gets a trim of its own (``5e8db00``, ``566d22a``) and a larger hold margin in its hold pass (``78e8e48``).

Late leaves at the ends of the partition row
--------------------------------------------

The tree stage of ``a23cd37`` left three leaves late after the redrive onto clock gate inputs: the reset pipe registers ``u_reset_pipe.bank_rst_n[0]``, ``[6]`` and ``[7]`` and four output registers of the east spine, at the west and east ends of the partition row (x = 112 um and 725 to 790 um). The builder reached the east ones through a chain of buffers from the centre channel whose nets spanned 173 um (``max_length4502``, eight loads) and 171 um (``max_length4501``). On the placement estimates these two stages took 102 ps and 89 ps at SS, against 20 to 30 ps for a short stage. No clock gate input within the 100 um feed reach was early enough, so they stayed 75 ps after the trim target, at 783 ps.

The builder takes a distance between buffers. At 80 um its wires gain buffers where they were 150 to 175 um long. The stage was run on copies of the same placement (``build/scu/place.odb`` of ``a23cd37``, ``SCU_BUILD_DIR``), changing only that:

.. list-table::
   :header-rows: 1

   * - 
     - builder's own spacing
     - ``-distance_between_buffers 80``
     - ``repair_clock_nets -max_wire_length 80`` after the builder
   * - top registers before the trim
     - 573.5 to 783.3 ps
     - 526.7 to 668.6 ps
     - 570.5 to 789.2 ps
   * - late leaves left with no gate input in reach
     - 3 of 11
     - 0 of 10
     - 4 of 10
   * - trim buffers
     - 729
     - 752
     - 1,689
   * - balance buffers at the port
     - 7
     - 3
     - 6
   * - flat skew estimate, SS / FF
     - 93.9 / 77.7 ps
     - 69.3 / 44.6 ps
     - 219.1 / 136.3 ps
   * - setup WNS at SS, hold WNS at FF
     - +30.6 / +4.2 ps
     - +36.7 / +6.9 ps
     - +21.0 / -9.6 ps

``repair_clock_nets`` after the builder left the late leaves as late and unbalanced the tree. The tree stage now passes ``-distance_between_buffers 80``.

Trim window after routing
-------------------------

The post-route ECO balances on the extracted arrivals at SS within a window below the latest register. With a window of 90 ps, the development top's trim ended with the top's registers at 635.7 to 719.2 ps and the partitions' registers at 647.2 to 725.6 ps on its own measure (midway between early and late). Flat timing on the finished layout read, with 5% OCV::

  arrival SS top 5459 late 676.5 776.5 early 585.2 679.9 spread 100.0
  arrival SS u_bank1 7421 late 738.9 782.5 early 642.5 678.3 spread 43.6
  FAIL clock_skew SS: 106.0 ps over 64827 clk flip-flops (latest 782.5 ps at u_bank1/g_subbank[1].u_subbank.u_rmw.read_word[1]_reg/CLK, earliest 585.2 ps at g_merge[4].u_stage.out_data[79]_reg/CLK)

The late spread is 1.05 times the window plus 11.5 ps, the excess coming from the partitions' latest registers, which lie later in the flat design than the insertion of their view says. The window is now 75 ps, for a late spread of about 90 ps.

A top built with ``78e8e48`` on the development build (``make scu-final`` from the tree stage, on the same placement and partition views) reached the post-route ECO with the top's registers at 506.7 to 607.8 ps and the partitions' registers at 526.1 to 606.3 ps on the extraction, against 558.9 to 719.2 ps and 610.4 to 703.7 ps with the builder's own spacing. The trim then needed 49 buffers instead of 770::

  eco trim: start, top registers 506.7 to 607.8 ps, partition pins 349.0 to 361.7 ps, their registers 526.1 to 606.3 ps
  eco trim: partition pins, top registers 506.7 to 607.8 ps, partition pins 372.6 to 379.0 ps, their registers 549.7 to 623.6 ps
  eco trim: leaves, round 1, 5 early below 548.6 ps, top registers 548.6 to 607.8 ps, partition pins 372.6 to 379.0 ps, their registers 549.7 to 623.6 ps
  eco repaired: SS setup WNS 47.9 ps TNS 0.0 ps, hold WNS 17.6 ps TNS 0.0 ps

Its detailed route was stopped by the memory guard of the development build while the release run routed two designs, so this top has no sign-off. The release run of this record's commits gives the routed figures.

Partition clock pins after the post-route ECO
---------------------------------------------

The trim balances the partition clock pins on the extraction of the routed top, with placement estimates for the nets that it and the repairs change. The finished top of ``a23cd37``, extracted again, had its pins at 463.2 to 491.3 ps at SS, while the trim had left them at 470.1 to 481.0 ps. The spread of 28.1 ps adds directly to the flat skew: its latest register lay in ``u_bank1`` and its earliest partition registers in ``u_bank6``.

The post-route ECO's second session now also runs when the clock window on the extraction of its routed result is wider than the trim's window plus half a step (87.5 ps), and trims the pins and the leaves again on that extraction before its repairs (``40d26d2``). In the release run of ``3c0cd44`` the first session's trim left the pins at 364.4 to 378.1 ps on its own measure, and the routed result read 354.3 to 405.6 ps (clock window 119.9 ps). The four pins that had taken four buffers each ahead of their pin buffers came out 20 to 30 ps late, and the pins with none or one came out as planned::

  u_bank0 388.0: clkbuf_bank_pin0 < clkbuf_eco_trim_17 < clkbuf_eco_trim_9 < clkbuf_eco_trim_5 < clkbuf_eco_trim_1 < clkbuf_bank_pair0
  u_bank2 405.6: clkbuf_bank_pin2 < clkbuf_eco_trim_16 < clkbuf_eco_trim_11 < clkbuf_eco_trim_7 < clkbuf_eco_trim_3 < clkbuf_bank_pair2
  u_bank4 367.4: clkbuf_bank_pin4 < clkbuf_bank_pair4
  u_bank7 354.3: clkbuf_bank_pin7 < clkbuf_eco_trim_12 < clkbuf_bank_pair6

A buffer inserted ahead of a pin buffer takes that buffer's place on the long net from the pair buffer, and its input has no node in the extraction that the trim reads, so the trim sees no wire delay to it. Buffers between the pin buffer and the partition's clock pin avoid that, but a ``BUFx4`` there drives the partition's clock pin: tried on the kit-update ECO of the development top, it moved every pin about 50 ps later in four rounds, and it was not kept. The second session's trim on the routed result is the correction in use.

Kit-update ECO
--------------

Nothing balanced the clock after the kit update, which sizes clock drivers and raises wire capacitance. The top's kit-update ECO now trims the partition clock pins and then the leaves, to the same window, on the extraction with the updated rules. Both trims are procedures in ``flow/scu/clock.tcl``. A ``BUFx4`` ahead of a pin buffer adds 24 to 27 ps, against the 25 ps step. With the latest pin read again in each round, each buffer's overshoot raised the target, and every pin moved 46 ps later in four rounds. With the latest pin read once (``566d22a``), the development top of ``78e8e48`` went from 349.0 to 361.7 ps to 350.0 to 372.6 ps, since a pin just under half a step from the target stays and one just over it overshoots by 11 ps. The pin trim (``3c0cd44``) now gives the k earliest pins one more buffer each, for the k that leaves the least spread, while that narrows the spread, and reads the pins again after each round. On the pins of the finished top of ``a23cd37`` (463.2 to 491.3 ps) it plans four buffers for a spread of 13.5 ps, and on 349.0 to 361.7 ps none. On the development top of ``a23cd37``, with the version of ``566d22a`` (tried to the end of the trim, not routed)::

  eco trim: start, top registers 623.6 to 738.5 ps, partition pins 473.7 to 502.3 ps, their registers 664.8 to 760.5 ps
  eco trim: partition pins, top registers 623.6 to 738.5 ps, partition pins 496.5 to 513.3 ps, their registers 687.6 to 771.6 ps
  eco trim: leaves, round 2, 105 early below 696.6 ps, top registers 696.6 to 738.5 ps, partition pins 496.5 to 513.3 ps, their registers 687.6 to 771.6 ps
  eco trim: 1204 buffers added

That top had been trimmed to a 90 ps window, so most of its leaves lay below the new one.

Hold pass margin
----------------

In the release run, the top's kit-update ECO left hold at +5.9 ps at SS and ran its hold pass for two slew pins. The pass repaired hold to 5 ps, so it did not touch that path, and the routing of its changed nets (79 markers kept through three routes) moved one scan input to -0.8 ps at SS. The hold pass of both the post-route ECO and the kit-update ECO now repairs to 10 ps.

Clock wire estimate against the extraction
------------------------------------------

The tree is balanced on placement estimates with the clock wire of M5 (19.3 ohm/um, 0.172 fF/um). ``scripts/rc_calibrate.py`` fits each layer's clock wire R and C to the extraction of a routed top (``make scu-clock-rc``); the fit from sign-off's SS parasitics of the development top of ``a23cd37``, over 492 clock nets of 20 um or more, is committed in ``flow/scu/clock_rc.tcl``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of clock wire
     - C fitted / kit (fF/um)
     - R fitted / kit (ohm/um)
   * - M2
     - 16.5%
     - 0.114 / 0.185
     - 30.1 / 46.2
   * - M3
     - 22.6%
     - 0.214 / 0.154
     - 34.2 / 36.3
   * - M4
     - 42.4%
     - 0.137 / 0.189
     - 17.9 / 20.3
   * - M5
     - 9.4%
     - 0.111 / 0.172
     - 18.4 / 19.3
   * - M6
     - 9.1%
     - 0.126 / 0.176
     - 11.8 / 11.9

Weighted by share, the clock wire is 23.1 ohm/um and 0.147 fF/um. The capacitance depends on the neighbours more than on the layer: the median is 0.155 to 0.163 fF/um on nets under 100 um, 0.116 fF/um on nets of 100 to 150 um and 0.132 fF/um above, with the 10th to 90th percentiles spanning 0.077 to 0.163 fF/um on the longest nets. One net of 158 um (``net4487``, M5 and M6) reads 13.6 fF, half the estimate.

``scripts/clock_rc_compare.tcl`` (``make scu-clock-rc-compare``) times the top's registers of the same routed top (``route.odb``, before the post-route ECO) on placement estimates and on the extraction (``eco_input.spef``)::

  clock_rc extracted: 5459 registers, 558.9 to 719.2 ps
  clock_rc kit M5 wire: 5459 registers, 691.1 to 784.8 ps, estimate minus extracted mean 87.8 ps, deviation 14.6 ps, 39.2 to 136.4 ps
  clock_rc fitted wire: 5459 registers, 677.2 to 772.2 ps, estimate minus extracted mean 73.8 ps, deviation 14.7 ps, 25.8 to 123.4 ps

The fitted wire moves the mean by 14 ps and leaves the spread of the error unchanged. Along the clock path of the register with the largest error, 29 ps come from the port net ahead of the first delay buffer and 33 ps from each of the long two-pin nets, whose capacitance the estimate doubles. One wire value cannot hold both, so the tree stage keeps the M5 wire, and the balance that counts is made on the extraction after routing. The fit is a record, and no stage reads it. The same comparison on a top built with ``78e8e48`` (out of sample) follows below.

Drop at a cluster of the tree's first level
-------------------------------------------

Release 1.1 read 2.012% of static drop on VSS, over the top's 2.0%, at ``max_length4516`` (558.09, 91.26) in the channel between ``u_bank4`` and ``u_bank5`` (``python3 scripts/ir_map.py build/signoff/scu/ir/VSS.voltage.csv VSS``), where release 1.0 read 1.46% at its worst. Eight strong clock buffers lie there within 1 x 2.5 um: the first level of both register trees (``clkbuf_1_1_0_clk``, ``clkbuf_1_1_0_clk_regs``), four of the builder's delay buffers and two ``max_length`` buffers. With its buffers at most 80 um apart, the builder now places that level in the channel, where the root spread of ``390c97d`` did not reach, since it took only the buffers within 12 um of the root.

The tree stage now spreads every group of at least four clock buffers within 12 um of one of them, in the same way as the root's (``flow/scu/cts.tcl``). On the placement of ``a23cd37`` it moved 726 clock buffers in 50 groups. The project's estimate at the tree stage (``scripts/ir_estimate.tcl``, default activity and the grid fed over its top straps, so comparable only with itself) gave on VSS::

  before: ir_estimate: VSS worst 10.99 mV at max_length4501 (558.0900, 91.2600)
  after:  ir_estimate: VSS worst 10.21 mV at wire3252 (232.2540, 156.6000)

The channel's tile of 40 x 20 um fell from 1.57% to 1.27% of the estimate, and no tile rose by more than 0.17 points. The tree stage's other figures on that placement: flat skew estimate 69.3 ps at SS (69.3 ps before), setup +41.8 ps at SS (+36.7 ps), hold +6.4 ps at FF (+6.9 ps), 880 trim buffers (752). This change has not been routed or signed off.
