Top to GDS, its first whole sign-off and the flat checks
========================================================

Run: ``make scu-final`` on the routed partition's views (``build/scu_bank/views``, from the partition route record), at commit ``49f1d46``; the clock-tree stage ran before commit ``7d07fa1`` changed the reset input delays, and global and detailed routing after it. Then ``signoff run signoff/scu.toml -j 8 --out build/signoff/scu`` and ``make -k checks``. Partition paths rest on the Liberty views and the SRAM on its typical-only view, so their slack is an estimate.

Clock tree. The tree builder makes one tree over the top's registers and clock gates with the partition clock pins taken off, and the partitions get a trunk straight from the clock port. Early leaves were padded toward the 90th percentile (453 buffers), and delay buffers at the port centre the partitions' window on the top's. The first attempt of that centring delayed whichever branch was early at each step and alternated for 40 steps, which took the insertion to 1.1 ns at SS; it now delays only the early branch (3 buffers). The estimate after the tree was 97.4 ps of flat skew at SS and 86.3 ps at FF, with the top's registers at 611 to 708 ps at SS.

Routing. Global route had no overflow (6.7% of the resources used). Detailed route converged in five iterations (7,040, 734, 413, 11, 0 markers). A post-route hold pass was tried on an earlier top with stand-in views: its incremental detailed route restarted the whole routing with 510,077 markers at 70% of the first iteration and was stopped, so hold is repaired only at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimate)
     - Global route (estimate)
     - Sign-off
   * - Setup WNS at SS, ``clk``
     - -284 ps, reset paths under the old input delay
     - -38.9 ps
     - +12.1 ps
   * - Hold WNS at FF
     - +9.2 ps
     - -2.5 ps
     - -29.9 ps, 32 endpoints
   * - ``mgmt_clk`` setup at SS
     -
     -
     - +366.5 ps

Sign-off (``build/signoff/scu``) failed these checks:

- ``slack``: hold -29.9 ps at FF from ``u_spine_west.dst_op_out[26]_reg`` to ``u_bank2/dst_op[26]`` (32 endpoints), and -9.8 ps at TT from ``scan_in[7]`` to ``u_bank3/scan_in[1]`` (6 endpoints).
- ``clocks``: clock-pin slew 193.6 ps at TT at ``u_reset_pipe.spine_rst_n[0]_reg/CLK``, 131 of 5,619 pins over 60 ps.
- ``electrical``: 71 pins over the 320 ps slew limit at SS, worst 388.5 ps.
- ``ir``: 5.03% on VDD at ``u_bank4`` and 5.93% on VSS at ``u_bank2``, limit 2.0%. The worst points lie at the middle of the partitions, between the top's feed points.
- ``crossings`` and ``structure`` failed for want of entries (2,178 crossings, 8 unread inputs). With the entries added in commit ``ba70cf6``, both pass on this layout (8 and 7 items).

- ``levels``: the partition's whole run says FAIL (clocks).
- ``record``: ``runs/signoff.csv`` had no row for the top; the rows were recorded afterwards from the same layout.

It passed lock, design, bench, coverage (100% of lines, 99.6% of branches), mutants (86.7%), gatesim, size, equiv, rtl, placement, grid, macros, routing, lvs, drc (on 346 of 1,729 windows; 107,929 markers in 17 rules that stock blocks break too), corners, parasitics, constrained, exceptions, sdc, power and goals.

Sign-off figures (``build/signoff/scu/report.json``)::

  setup_slack_ns=0.012063 hold_slack_ns=-0.029915 clock_latency_ns=0.5857 clock_skew_ns=0.1092 port_skew_ns=0.0292
  die_area_um2=162648.648 placed_cells=20562 utilisation_pct=68.8 all_levels_cells=216064 router_violations=0 drc_violations=0
  power_mw=244.48 ir_drop_pct=5.93 lines_percent=100.0 branches_percent=99.6 mutants_percent=86.7 bench_throughput_pct=100
  SIGNOFF FAIL scu (not signed off): 22 passed; failed: structure, crossings, ir, slack, clocks, electrical, levels, record

The project's checks on the sign-off netlists and SPEF (``make -k checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ``func`` at SS
     - FAIL: setup -8.5 ps (1 path), hold +14.4 ps
   * - Flat timing, ``func`` at FF
     - FAIL: hold -31.7 ps, 27 paths
   * - Flat timing, ``shift``
     - SS pass; FF hold -26.8 ps, 3 paths
   * - Core clock skew over 64,827 ``clk`` flops
     - FAIL: 172.8 ps at SS, 141.4 ps at FF
   * - SLVT share
     - PASS: 1.0% in ``scu_bank``, 3.5% in ``scu``, no SLVT sequential cell
   * - Scan shift
     - PASS: 2 chains in ``scu_bank``; 18 chains at the top (16 of 3,710 or 3,711, 5,439 and 144 flops), no mismatch in 134,471 bits
   * - Four-state reset simulation
     - PASS
   * - Each check on a broken input (``make -k checks-bad``)
     - Flat timing: the top's SLVT ``BUFx12f`` swapped for ``BUFx2`` reads -236.8 ps against -8.5 ps clean. Skew: a ``BUFx2`` at ``u_bank3``'s clock pin reads 206.6 ps against 172.8 ps. SLVT: combinational cells moved to SLVT read 70.1%. Scan: an open scan input and a flop held out of shift both fail. Reset: the export offer register without its reset fails.
   * - Floorplan checks on the final databases
     - PASS after the wire-decoder fix of the top check, which first stopped on the routed wires

The skew is the top's largest miss. Per partition the registers spread by 51 ps, but the west partitions' registers arrive at 676 to 758 ps and the east ones' at 604 to 668 ps at SS: the two halves of the trunk differ by about 90 ps after extraction, which the placement estimate did not show. The top's own registers spread by 120 ps (586 to 706 ps late). The tree was balanced on placement estimates, which overstate long clock wires on M4 to M7 and understate the resistance of short leaf wires (measured on this layout: 0.13 to 0.14 fF/um and 24 to 30 ohm/um on clock nets over 50 um, against 0.17 fF/um and 19 ohm/um estimated). The hold misses at the partition inputs follow from the same skew. The next pass balances the trunk and trims the leaves on extracted parasitics.

.. image:: scu_route.png
   :width: 100%
