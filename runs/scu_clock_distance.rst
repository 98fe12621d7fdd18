Top clock buffer distance
=========================

The development top of ``a23cd37`` passed sign-off's slack, electrical, clocks and IR checks, but flat timing read 106.0 ps of core clock skew at SS against the 100 ps limit, and setup at SS fell to +10.7 ps (record 'Release 1.0'). Two causes were found, one in the tree stage and one in the post-route trim, and a third change comes from the release run's kit-update ECO. All three are in ``78e8e48``.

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
