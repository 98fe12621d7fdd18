Top clock trims behind their driver
===================================

Release 1.2's flat clock skew was 101.6 ps at SS, 1.6 ps over the limit. The flat arrivals of every ``clk`` register were dumped from release 1.2's sign-off netlists and SPEF at SS (the flat check's own loading, in ``sta``). Eight registers stood apart from the rest of the top::

  709.4 g_merge[6].u_stage.rec_credit_reg/CLK   clknet_split_10  BUFx8
  708.2 g_merge[6].u_stage.read_ptr[1]_reg/CLK  clknet_split_10  BUFx8
  ...   (eight registers of g_merge[6], 706.4 to 709.4 ps)
  657.5 g_merge[5].u_stage.write_ptr[1]_reg/CLK clknet_trim_206  BUFx8
  607.8 u_crossing.g_entry[14].entry_flit[60]_reg/CLK (earliest)

Without them, the top's registers spanned 607.8 to 657.5 ps and the flat spread would have been 74.8 ps, set by ``u_bank1``'s latest register at 682.6 ps.

Cause
-----

The leaf ``clknet_split_10`` took three trim buffers in the first hold session (``clkbuf_eco_hold_trim_55``, ``_104`` and ``_106``), each placed ahead of the leaf's driver. The first of them took the driver's input pin on the feed net ``clknet_feed_4``, which lost its wire for the new pin and was routed again. Traced along the path at SS:

.. list-table::
   :header-rows: 1

   * - Pin
     - Late arrival (ps)
     - Slew (ps)
   * - ``clkbuf_feed_4/Y``
     - 506.9
     - 19.1
   * - ``clkbuf_eco_hold_trim_55/A``
     - 564.8
     - 175.5
   * - ``clkbuf_eco_hold_trim_55/Y``
     - 619.7
     - 19.2
   * - ``clkbuf_split_10/Y``
     - 705.7
     - 26.6

The feed net's wire alone cost 57.9 ps, and the trim buffer 54.9 ps behind a 175 ps slew, against the 25 ps step that the trim assumes. On the routed database before the ECO, the path resistance from ``clkbuf_feed_4`` to the driver's pin was 2.0 kohm and the net held 28.8 fF. Routed again, it had 3.1 kohm to the trim buffer's pin and 34.0 fF, and the other three branches of the net grew by 30 to 65% too. The trim's estimate had no way to see this, because it reads the feed net's old extraction.

Fix
---

``d6ed294`` puts each trim buffer behind the driver that it delays. The buffer stands beside the driver, takes over all the driver's loads and has the driver's master, so the feed net keeps its pins and its wire, and only the leaf behind the buffer is routed again. A check on release 1.2's database moved the eight loads of ``clknet_split_10`` to a new ``BUFx8`` beside ``clkbuf_split_10``, and left the feed side unchanged.

The same change bounds the partition clock pin trims. In release 1.2's kit-update ECO the pins started at 384.5 to 404.3 ps and every round moved the earliest pins past the latest, so all eight ended 38 ps later (422.1 to 438.0 ps). That raised the window's top, and 554 of the top's leaves were trimmed in the first round. No pin is now moved past half a step above the latest pin of the first round. On the same start, the pins ended at 394.5 to 408.0 ps and 613 trim buffers were added in all, the leaves in two rounds, against 933 and five rounds.

Every hold session of both top ECOs now also measures the clock window on its extraction. In release 1.2 only the first session's result was measured, and the trim of the first hold session was never checked once routed. A review of the change (the design review, rows C8 to C17) led to ``3fbb187``: the last of the three hold sessions does not trim, a trimming session repaired setup before hold (taken out again when ``repair_timing -setup`` stopped there with RSZ-0074), a trim behind a clock gate is a ``BUFx12f``, and the pin ceiling judges only the pins that move. That commit also called a session above 84.3 ps of window, the flat relation's figure for 100 ps of skew, and ``24204d2`` went back to 87.5 ps after the kit-update ECO's first session (below) read 87.3 ps of window and 77.1 ps of flat skew.

Setup against the tree's trims
------------------------------

Release 1.3's top, with the trims behind their drivers, ended its post-route ECO at +3.4 ps of setup at SS, short of the 25 ps reserve. Flat timing of the ECO's first result read the worst path from ``u_intake.skid_count[0]_reg`` into ``u_decoder.dst_op[4]_reg``, with 4.1 ps. Its launch leaf hangs behind four trim buffers of the tree stage (``clkbuf_trim_323``, ``_603``, ``_751`` and ``_843``, about 24 ps each) and arrives at 638.4 ps, while the capture register sits behind the decoder's clock gate at 548.2 ps. The tree stage balanced that leaf on placement estimates, and once routed it came out near the top of the window.

``029a047`` lets the ECO's first session take out, after its leaf trims, the trim buffer that drives a leaf launching a path below the setup margin, when the buffer has a feed net of its own and the leaf stays inside the window. A session on a copy of release 1.3's ECO result, set up as the stage is, took out ``clkbuf_trim_843`` alone::

  test before: SS setup WNS 4.1, hold FF 7.3, skid_count clk 638.4
  eco trim: setup, round 0, 1 trim buffers taken out ahead of leaves below 25.0 ps, ...
  test after: SS setup WNS 36.3, hold FF -3.9, skid_count clk 608.9

Hold at FF then needs the session's hold repair, which follows. The step has not been through a routed ECO.

