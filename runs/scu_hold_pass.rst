Top hold passes
===============

Release 1.1's top failed sign-off on hold at one scan capture in ``g_merge[6]`` (-21.4 ps at FF, -13.4 ps at TT) and on one data pin's slew (``_24406_/A``, 329.4 ps at SS). Both came from the ECO's second session, which trimmed the clock on the extraction, repaired hold to 10 ps on estimates for its changed nets, and routed them with nothing after it. The stage now runs up to three further sessions, each on the extraction of the last, while hold at any corner lies below 6 ps or a pin misses its slew or capacitance limit. Only the first of them trims the clock. The floor is above zero because flat timing read two paths from ``u_bank6`` into the merge stage 5.2 ps worse than the top did on the partition's views.

Trial on release 1.1's result
-----------------------------

One such session (``SCU_ECO_HOLD_PASS=2``, no trim) was run on copies of release 1.1's ``eco.odb`` and ``eco.spef`` at ``b6ddfb9``. It read the sign-off's figures and repaired them with 37 buffers::

  eco hold pass before: TT setup WNS 194.6 ps TNS 0.0 ps, hold WNS -13.4 ps TNS -13.4 ps
  eco hold pass before: FF setup WNS 259.3 ps TNS 0.0 ps, hold WNS -21.4 ps TNS -21.4 ps
  eco hold pass before: 1 slew, 0 capacitance violations
  eco hold pass repaired: FF setup WNS 259.3 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
  eco: 37 cells new, moved or resized, 234 beside them, 625 nets to route, of which 588 lost their wires here
  eco: 72 markers kept over the router's last ten iterations, no new route
  eco hold pass after: SS setup WNS 29.2 ps TNS 0.0 ps, hold WNS 2.2 ps TNS 0.0 ps
  eco hold pass after: TT setup WNS 194.6 ps TNS 0.0 ps, hold WNS 1.3 ps TNS 0.0 ps
  eco hold pass after: FF setup WNS 259.3 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps
  eco hold pass after: 0 slew, 0 capacitance violations

The scan path and the slew pin were mended, but one endpoint, ``u_dispatch.dst_count[27]_reg/D``, fell from 12.4 ps to 0.1 ps at FF, and every other endpoint stayed at 7.3 ps or more. Its launch leaf ``clkbuf_leaf_0_clk_regs`` (30 registers) was routed again because two of its registers stood beside new buffers, and the leaf's delay fell from 106.5 to 94.0 ps at FF with the same load (24.1 fF). The capture clock and the data path did not change. The stage's clock nets released only as neighbours of a change now keep their wires (``flow/scu/eco_common.tcl``, ``eco_wires.tcl`` at ``2955007``), while a clock net whose own pins or cells change is routed again as before. The same trial with that rule was stopped by the machine's memory guard in its second route, while the release run used the memory, so it has no result.

The trial also showed that the session's floor was compared in seconds against a value in ps, so every session would have asked for another. That was corrected before the release run read it.

Routes
------

Each detailed route of the top's ECO spends about ten minutes in each of its first two iterations over the whole die, however few nets changed. In this trial the first route stopped in its third iteration after 21 minutes with DRT-1231 on ``u_crossing.g_entry[14].entry_flit[54]_reg/SE``, a pin of a net that was not changed, and the whole session took 2,735 s of routing. ``pin_access`` run on the routed result found no pin without an access point, so the pin cannot be found ahead of the route that way. In release 1.1 the router kept 343 and 197 markers unchanged from its fourth to its 24th iteration and through two further routes in each session, about 25 minutes each, and sign-off's routing and DRC checks passed on that layout. A new route is no longer started when the count stood still over the router's last ten iterations.
