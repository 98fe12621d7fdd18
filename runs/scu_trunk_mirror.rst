Top trunk mirror branches
=========================

The partition trunk of the top runs from ``clkbuf_bank_root`` at the clock port to a buffer in each half (``clkbuf_bank_west``, ``clkbuf_bank_east``), a buffer between each pair of partitions and one above each partition clock pin. Halves, pairs and pins stand at equal distances from the buffer that feeds them (pairs 111.024 um from their half buffer, pins 55.512 um from their pair buffer), so mirror branches are meant to have the same wire. ``make check-trunk-mirror`` (``scripts/trunk_mirror.tcl``) reads the top's sign-off netlist with the partition views and the sign-off SPEF, one corner a session, and compares the clock arrival at each trunk buffer with its mirror. Halves and pairs must agree within 10 ps. The pin buffers are reported apart, since the post-route ECO puts trim buffers ahead of them on purpose.

Result
------

Run on release 1.1's sign-off outputs (commit ``3c0cd44``), the check fails at both corners::

  SS half  clkbuf_bank_west/A    182.5  clkbuf_bank_east/A    215.1  difference  +32.6 ps
  SS pair  clkbuf_bank_pair0/A   246.3  clkbuf_bank_pair2/A   252.3  difference   +6.0 ps
  SS pair  clkbuf_bank_pair4/A   299.9  clkbuf_bank_pair6/A   283.4  difference  -16.5 ps
  SS pair  clkbuf_bank_pair0/Y   276.0  clkbuf_bank_pair2/Y   285.2  difference   +9.2 ps
  SS pair  clkbuf_bank_pair4/Y   334.3  clkbuf_bank_pair6/Y   312.8  difference  -21.5 ps
  FAIL trunk_mirror SS: 3 of 5 mirror pairs over 10 ps, widest 32.6 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  FAIL trunk_mirror FF: 3 of 5 mirror pairs over 10 ps, widest 32.0 ps at clkbuf_bank_west/A and clkbuf_bank_east/A

Below the trims the pins agree within 6.9 ps at SS (pins 2 and 3, four trim buffers above each). On release 1.2's signed-off top (commit ``2955007``, built before the change below) the same check reads the halves 47.4 ps apart at SS and 46.6 ps at FF, the pairs 16.6 ps, and the pins below their trims within 7.5 ps::

  FAIL trunk_mirror SS: 3 of 5 mirror pairs over 10 ps, widest 47.4 ps at clkbuf_bank_west/A and clkbuf_bank_east/A; 4 pin pairs below trims, widest 7.5 ps at clkbuf_bank_pin2/A and clkbuf_bank_pin3/A, not judged

Cause
-----

The two branches of ``clknet_bank_root`` have about the same capacitance (12.4 fF each way in the SPEF) but 2,621 ohm to the west and 4,014 ohm to the east. In the routed DEF, the west run of 221 um lies on M6 and the east run of 223 um on M4, which is narrower. The clock nets are routed on M4 to M7 with the signal nets, so the router chose each branch's layer by congestion. The pair level differs for the same reason.

Not done
--------

The trunk is not yet routed on named layers ahead of the signal nets. The post-route trim at the pin buffers absorbs the difference (the flat skew of release 1.1 is 88.2 ps at SS), but the mirror target of 10 ps is missed. The check is outside ``make checks``. It was seen to fail on a SPEF of the partition in place of the top's, on a missing SPEF, on a netlist whose trunk buffers were renamed and on one whose root input was tied low.

Trunk guides on M6
------------------

The route stage now replaces the global router's guides of the seven trunk nets (``clknet_bank_root``, the two halves' and the four pairs' nets) with guides on M1 to M6 over each pin's cell and one guide on M6 along the run. It was tried on release 1.2's global route (commit ``2955007`` with the change), routed to 0 violations, extracted with the kit's rules and timed at SS on the partition views, against release 1.2's own route of the same global route:

.. list-table::
   :header-rows: 1

   * - Clock arrival at SS
     - Release 1.2 route
     - Trunk on M6
   * - ``clkbuf_bank_west/A``, ``clkbuf_bank_east/A``
     - 244.1, 295.9 ps (51.8 apart)
     - 291.2, 295.4 ps (4.2 apart)
   * - ``clkbuf_bank_pair0/A``, ``pair2/A``
     - 310.8, 310.4 ps (0.4 apart)
     - 368.8, 374.2 ps (5.4 apart)
   * - ``clkbuf_bank_pair4/A``, ``pair6/A``
     - 391.8, 373.8 ps (18.0 apart)
     - 380.3, 373.9 ps (6.4 apart)
   * - pin buffer inputs, eight
     - 350.3 to 441.7 ps (91.4)
     - 410.0 to 433.1 ps (23.1)

Every mirror pair of the trunk then lies within 10 ps, and the partition clock pins start 68 ps closer together before the post-route trim, at a later mean arrival (the west half no longer has the faster wire). The change was not carried through the post-route ECO or sign-off, and ``make check-trunk-mirror`` has not been run on a sign-off SPEF with it.

Release 1.3
-----------

Release 1.3 carries the M6 guides and puts the pin trims behind the pin buffers, so the check now follows a pin buffer's net through such trim buffers to its partition. The same script on release 1.2's sign-off outputs still reads 47.4 ps. Run by hand on release 1.3's top sign-off netlist and SPEF (``49fd104``), the halves lie 13.2 ps apart at SS and 12.6 ps at FF, and all nine pairs are judged, since no pin buffer sits below a trim any more::

  SS half  clkbuf_bank_west/A    265.8  clkbuf_bank_east/A    252.6  difference  -13.2 ps
  SS pair  clkbuf_bank_pair4/Y   379.1  clkbuf_bank_pair6/Y   364.1  difference  -15.1 ps
  SS pin   clkbuf_bank_pin6/A    372.3  clkbuf_bank_pin7/A    368.5  difference   -3.8 ps
  FAIL trunk_mirror SS: 3 of 9 mirror pairs over 10 ps, widest 15.1 ps at clkbuf_bank_pair4/Y and clkbuf_bank_pair6/Y
  FAIL trunk_mirror FF: 3 of 9 mirror pairs over 10 ps, widest 13.5 ps at clkbuf_bank_pair4/Y and clkbuf_bank_pair6/Y

The 10 ps target is still missed, by 5.1 ps, against 37.4 ps in release 1.2. The east half arrives 13.2 ps before the west one, and ``clkbuf_bank_pair6`` drives its pin buffers 15.1 ps before ``clkbuf_bank_pair4``. The wires of those nets were not read.

