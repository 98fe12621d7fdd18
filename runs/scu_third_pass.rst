Top, third pass
===============

Run: the top flow of commit ``55e531a`` on the partition views of the record 'Partition, spacing faults mended after routing', from global placement on (``make scu-final`` with the partition's views marked as up to date, and ``make scu-final-report``). The post-route ECO stage ran as of commit ``bcc9b02`` with the shared ECO procedures of ``1cab71a``. Sign-off: ``signoff run signoff/scu.toml -j 8 --record --out build/signoff/scu`` at commit ``f11c2e3``, and ``make -k -j3 checks``. Partition paths rest on the Liberty views and the SRAM on its typical-only view, so their slack is an estimate.

Changes since the second pass
-----------------------------

- Wide leaves. The tree builder gave the registers behind one clock gate a single leaf buffer when they were no more than a cluster, however far apart: ``clknet_leaf_9_clk_regs`` spanned 254 um with 30 registers and reached 199.8 ps of clock-pin slew at TT. The tree stage now cuts every leaf that spans more than the 60 um cluster diameter into equal pieces, each with a copy of the leaf's driver (20 buffers).
- Post-route trim. The tree is balanced on placement estimates, and the routed design disagreed with them by up to 160 ps. The ECO stage now reads the extracted arrivals at SS and, in three steps, brings the partition clock pins to the latest one, takes out delay buffers ahead of the partition trunk while the partitions end after the top, and delays early leaves of the top's registers into a 90 ps window (plan, section Clock structure). A first version, which delayed the whole trunk in each round, ran away to 5,910 new cells and was stopped.
- The ECO's ``repair_design`` works to a fifth below the slew limit.
- The clock nets' non-default rule comes off at the start of the ECO session, and nets whose guides do not reach their pins get guides over all their pins (record 'Partition, spacing faults mended after routing').

Clock
-----

.. list-table:: Clock arrival at SS (ps)
   :header-rows: 1

   * - Point
     - Partition pins
     - Partition registers (pin plus view insertion)
     - Top's registers
   * - Tree stage, estimate
     -
     - 661.5 to 729.9
     - 670.8 to 726.6
   * - Routed, before the trim
     - 445.2 to 497.5
     - 623.1 to 742.1
     - 545.9 to 669.4
   * - After the trim (extracted wires, estimates on new nets)
     - 442.4 to 449.1
     - 620.3 to 693.7
     - 603.7 to 669.4

The partition clock pins spread over 52 ps once routed, where the study copy of the same flow on the earlier placement had 9 ps. The early partitions got 8 buffers in all ahead of their pin buffers, two of the five delay buffers that the tree stage had put ahead of the partition trunk came out, and early leaves got 364 buffers in three rounds (307, 51 and 6). The final report, on the extracted layout, gives the top's registers at 596.0 to 663.5 ps and the partitions' registers at 577.4 to 660.6 ps at SS (86.0 ps in all), and 72.3 ps at FF.

Routing
-------

The ECO routed 8,173 nets. Its first route stopped with DRT-1231 on ``g_merge[0].u_stage.out_data[70]_reg/D``, and the second ended with 213 markers that stayed the same from the 4th to the 64th iteration, in the port regions of both long edges. Sign-off's routing check, on the LEF's rules, found none of them. The route now stops after 24 iterations and routes the nets at any marker left once more (commit ``61f1ce6``, not yet run).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Setup WNS at SS (sign-off)
     - +37.7 ps
     - +45.8 ps
   * - Hold WNS at FF (sign-off)
     - +2.5 ps
     - +3.6 ps
   * - Clock-pin slew at TT
     - 199.8 ps, 141 pins over 60 ps
     - passes (sign-off clocks, 16 of 16)
   * - Data slew at SS
     - 5 pins over 320 ps
     - 1 pin, ``clkbuf_split_8/A`` at 327.2 ps
   * - Flat skew, SS and FF (flow's report)
     - 153.0 and 109.6 ps
     - 86.0 and 72.3 ps
   * - Flat skew, SS and FF (``make checks``, every ``clk`` flip-flop)
     - 162.9 and 116.9 ps
     - 71.2 and 72.6 ps
   * - Flat timing (``make checks``, 6 sessions)
     - setup +37.7 ps, hold +2.5 ps
     - setup +45.8 ps, hold +3.6 ps
   * - Static IR drop, VDD and VSS
     - 1.60% and 1.93%
     - 1.95% and 2.21% (limit 2.0%)
   * - Wire length, power
     - 273,712 um, 243.8 mW
     - 290,247 um, 244.1 mW

Sign-off at commit ``f11c2e3`` (``--record``): SIGNOFF FAIL, 27 checks passed, failed ir, open electrical (pending). Clocks, routing, LVS, DRC, slack at every corner and mode, levels (the partition's run is SIGNOFF PASS), mutants and gatesim passed. The drop rose on both rails, and the worst point of each lies in the centre channel (``max_length4533`` for VDD and ``clkbuf_1_1_2_clk_regs`` for VSS, both at x = 454.1 um), where the clock trunk runs down from the port (picture). The breakdown of the second pass was not repeated, so the share of the 392 new clock buffers in it is not known. The own checks passed: flat timing, skew, SLVT, scan shift, reset and floorplan (``make -k -j3 checks``).
