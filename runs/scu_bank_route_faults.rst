Partition, spacing faults mended after routing
==============================================

The second pass of the partition failed sign-off on two M1 spacing faults, which the router left while it reported no marker: two patch shapes of net ``_10329_`` at the ``C`` pin of ``_24053_`` (``A2O1A1Ixp33``) lay too close to that cell's output pin, on net ``_10330_``, at (70.457, 15.439) um. The post-route ECO stage found them with its tiled check, but its detailed route never finished. It reported 421 markers in every iteration and stopped with DRT-1231 at the third restart.

Run: the partition chain of commit ``ed62ddf`` (route, post-route ECO, final, views), with ``route.odb`` of the second pass unchanged, and the sign-off run of commit ``a4cd719`` and after with ``--record``.

Cause
-----

A detailed route of ``route.odb`` in a fresh session, with only the two nets' wires destroyed, wrote its markers after the first iteration. All 421 lay between a clock net and a rail::

  violation type: Metal Spacing
    srcs: net:VDD net:clknet_0_g_subbank\[1\].u_subbank.u_rmw.u_checked.gated_clk
    bbox = (25.1590, 17.2440) - (25.2050, 17.2710) on Layer M2

  Viol/Layer          M1     M2     M3
  Metal Spacing       78    342      1

The tree builder gives its 315 nets a non-default rule of double spacing. Read back from the database, their finished wires break that rule against the M1 and M2 rails, and the router cannot mend a wire that it may not move off a pin. Its later iterations rip up the nets around each marker, and one of them took the access point of a pin that no change had touched (DRT-1231). Sign-off holds non-default nets to the LEF's spacing, which these wires meet.

Taking the rule off the clock nets right after ``read_db`` and before the route gave 2 markers after the first iteration and none after the second, in 6 minutes on eight threads. Taking it off later in the ECO session, just before the route, left the 421 markers, because the tiled check that runs first starts the router's session with the rules it reads then.

Fix
---

``eco_clear_rules`` takes the rule off every net at the start of each ECO session, and ``eco_mend`` runs the tiled check again after the route and routes the nets of any fault once more, at most twice. The partition's final stage reads the ECO database again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - This run
   * - Spacing faults, tiled check (42 tiles)
     - 2
     - 0
   * - Router markers at the end
     - 0 (route stage)
     - 0 (ECO, 681 s)
   * - Sign-off routing
     - fail, 2 M1 spacing faults
     - pass
   * - Setup WNS at SS, hold WNS at SS, TT, FF (ps)
     - +49.1, +21.8, +12.6, +4.2
     - +49.1, +21.8, +12.6, +4.4

A second run of the stage from the same ``route.odb`` gave a byte-identical ``eco.odb``, so the final stage and the views were not redone.
