Runs
====

Each row is one run of the flow. Slack is in ps, at SS for setup and at FF for hold, with 5% OCV. Runs before the clock tree use ideal clocks and placement parasitics, so their slack is an estimate. Overflow and DRC count stay empty until routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, area
   * - `first_synthesis <first_synthesis.rst>`_
     - ``scu_bank``, depths 8 to 24
     - ``9594cc2``
     - synthesis
     -
     -
     -
     -
     -
     - 25,265 to 45,099 cells
   * - `first_placement <first_placement.rst>`_
     - ``scu_bank``, depth 8
     - ``5ecc0d3``
     - detailed placement
     - +23.6
     - 0
     - +10.8
     -
     -
     - 26,879 cells, 4,385 um2
   * - `top_first_placement <top_first_placement.rst>`_
     - ``scu``
     - ``d34249c``
     - detailed placement
     - +113.0
     - 0
     - +10.2
     -
     -
     - 16,138 own cells, 2,941 um2
   * - `partition_repair_margin <partition_repair_margin.rst>`_
     - ``scu_bank``, depth 8
     - ``f10db67`` and next
     - detailed placement
     - +72.6
     - 0
     - +10.8
     -
     -
     - 26,984 cells, 4,402 um2
   * - `scu_bank_route <scu_bank_route.rst>`_
     - ``scu_bank``, depth 8
     - ``3014ab2``
     - GDS, whole sign-off
     - +40.0
     - 0
     - +3.3
     - 0
     - 0
     - 28,798 cells, 4,741 um2
   * - `scu_route <scu_route.rst>`_
     - ``scu``
     - ``49f1d46``
     - GDS, whole sign-off, own checks
     - +12.1
     - 0
     - -29.9
     - 0
     - 0
     - 20,561 own cells
   * - `reset_port_gate <reset_port_gate.rst>`_
     - ``scu``, RTL
     - ``972c759``
     - bench
     -
     -
     -
     -
     -
     -
   * - `scu_ir_drop <scu_ir_drop.rst>`_
     - ``scu``, grid study
     - ``cfa0c01`` and next
     - sign-off ``ir`` on copies of the scu route layout
     -
     -
     -
     -
     -
     - 1.39% VDD, 1.43% VSS (was 5.03%, 5.93%)
   * - `post_route_eco <post_route_eco.rst>`_
     - both levels, ECO study
     - ``cfa0c01`` and next
     - ECO repair on copies of the first routed layouts
     -
     -
     - +10.0 at the top, before routing
     -
     -
     - 141 cells added at the top
   * - `scu_clock_trunk <scu_clock_trunk.rst>`_
     - ``scu``, clock study
     - ``1b7f522`` and next
     - global route (detailed route stopped)
     - -127.2
     -
     - +7.4
     - 0
     -
     - not taken into the flow
   * - `scu_bank_second_pass <scu_bank_second_pass.rst>`_
     - ``scu_bank``, depth 8
     - ``c323396``
     - GDS, whole sign-off, recorded
     - +49.1
     - 0
     - +4.2
     - 0
     - 0
     - 28,296 cells, 4,685 um2
   * - `mutant_survivors <mutant_survivors.rst>`_
     - both levels, benches and proofs
     - ``2242236``
     - bench, mutants, SBY
     -
     -
     -
     -
     -
     - ``scu`` mutants 28 of 30
   * - `scu_second_pass <scu_second_pass.rst>`_
     - ``scu``
     - ``c7f9860``
     - GDS, whole sign-off, own checks, recorded
     - +37.7
     - 0
     - +2.5
     - 0
     - 0
     - 20,864 own cells, 3,561 um2
   * - `scu_bank_route_faults <scu_bank_route_faults.rst>`_
     - ``scu_bank``, depth 8
     - ``ed62ddf``, sign-off ``0c5287a``
     - GDS, whole sign-off (SIGNOFF PASS), recorded
     - +49.1
     - 0
     - +4.4
     - 0
     - 0
     - 28,296 cells, 4,685 um2
   * - `scu_third_pass <scu_third_pass.rst>`_
     - ``scu``
     - ``55e531a``, sign-off ``f11c2e3``
     - GDS, whole sign-off, own checks, recorded
     - +45.8
     - 0
     - +3.6
     - 0
     - 0
     - flat skew 71.2 ps at SS
   * - `kit_eco <kit_eco.rst>`_
     - ``scu_bank`` kit-update ECO
     - ``4d1aa11`` to ``eb7b09b``
     - GDS, sign-off
     - +7.5
     - 0
     - -2.6
     - 0
     - 0
     - 7,863 banned instances replaced
   * - `scu_root_spread <scu_root_spread.rst>`_
     - ``scu``
     - ``390c97d``
     - GDS on the development build, sign-off with ``--only``
     - +52.5
     - 0
     - -2.5
     - 0
     - 0
     - IR 1.57% VSS, 1.45% VDD
   * - `kit_eco <kit_eco.rst>`_ (run G)
     - ``scu_bank`` kit-update ECO
     - ``390c97d``
     - GDS, sign-off with ``--only``
     - +7.1
     - 0
     - +4.5
     -
     - 0
     - 520 cells added, 7,871 resized
   * - `release_1_0 <release_1_0.rst>`_
     - ``scu_bank``
     - ``77355bd``
     - GDS from a clean checkout, whole sign-off (FAIL: clock-pin slew), recorded in the run
     - +38.7
     - 0
     - +4.0
     - 0
     - 0
     - 28,296 cells, 4,685 um2
   * - `release_1_0 <release_1_0.rst>`_
     - ``scu``
     - ``77355bd``
     - GDS from a clean checkout, whole sign-off (FAIL: data slew, levels), own checks
     - +58.2
     - 0
     - +3.4
     - 0
     - 0
     - 21,472 own cells, IR 1.46%
   * - `release_1_0 <release_1_0.rst>`_
     - ``scu_bank`` kit-update ECO
     - ``77355bd``
     - GDS from a clean checkout, whole sign-off (OPEN: frozen, tool)
     - +9.8
     - 0
     - +4.4
     - 0
     - 0
     - 7,863 banned instances replaced
   * - `release_1_0 <release_1_0.rst>`_
     - ``scu`` kit-update ECO
     - ``77355bd``
     - GDS from a clean checkout, whole sign-off (FAIL: data slew, hold at SS; open: frozen, levels)
     - +17.1
     - 0
     - -0.8
     - 0
     -
     - 5,211 banned instances replaced
   * - `release_1_0 <release_1_0.rst>`_ (partition fix)
     - ``scu_bank``
     - ``cca6b51`` on the release run's routed partition
     - post-route ECO to GDS on the development build, whole sign-off (SIGNOFF PASS), recorded
     - +37.7
     - 0
     - +4.0
     - 0
     - 0
     - clock-pin slew 54.3 ps at TT
   * - `release_1_0 <release_1_0.rst>`_ (top with the fixes)
     - ``scu``
     - ``a23cd37`` on the fixed partition's views
     - GDS on the development build, sign-off with ``--only``, flat checks
     - +10.7
     - 0
     - +0.7
     - 0
     -
     - flat skew 106.0 ps at SS
   * - `scu_clock_distance <scu_clock_distance.rst>`_
     - ``scu``
     - ``78e8e48`` on the development build
     - tree stage on the placement of ``a23cd37`` (estimates), post-route ECO to its first trim
     - +36.7 (tree stage)
     - 0
     - +6.9 (tree stage)
     -
     -
     - flat skew estimate 69.3 ps at SS
   * - `release_1_1 <release_1_1.rst>`_
     - ``scu_bank``
     - ``3c0cd44``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS), recorded
     - +36.3
     - 0
     - +3.5
     - 0
     - 0
     - clock-pin slew 53.0 ps at TT
   * - `release_1_1 <release_1_1.rst>`_
     - ``scu``
     - ``3c0cd44``
     - GDS from a clean checkout, whole sign-off by its own command (SIGNOFF FAIL: slack, electrical, IR; 25 passed), recorded, flat timing and skew
     - +29.0
     - 0
     - -21.4
     - 0
     - 197 router markers kept, sign-off routing passed
     - flat skew 88.2 ps at SS, 64.6 ps at FF
   * - `release_1_1 <release_1_1.rst>`_
     - ``scu_bank`` kit-update ECO
     - ``3c0cd44``
     - GDS, whole sign-off (OPEN: frozen, tool), recorded
     - +6.3
     - 0
     - +3.6
     - 0
     -
     - 7,863 banned instances replaced
   * - `scu_trunk_mirror <scu_trunk_mirror.rst>`_
     - ``scu``
     - ``3c0cd44`` (release 1.1 sign-off outputs)
     - trunk arrivals on the sign-off SPEF
     -
     -
     -
     -
     -
     - mirror halves 32.6 ps apart at SS (limit 10)
   * - `scu_hold_pass <scu_hold_pass.rst>`_
     - ``scu``
     - ``b6ddfb9`` on copies of release 1.1's ECO database
     - one hold session of the post-route ECO, routed and extracted
     - +29.2
     - 0
     - +0.1
     -
     - 72 router markers kept
     - scan hold -21.4 to +10.1 ps, slew pin mended, one counter bit 12.4 to 0.1 ps from a rerouted leaf
   * - `scu_trunk_mirror <scu_trunk_mirror.rst>`_
     - ``scu``
     - ``2955007`` with the trunk guides, on release 1.2's global route
     - detailed route (0 violations), extracted, trunk arrivals at SS
     -
     -
     -
     -
     - 0
     - mirror halves 4.2 ps apart (51.8 without), pin buffers within 23.1 ps (91.4)
   * - `release_1_2 <release_1_2.rst>`_
     - ``scu_bank``
     - ``2955007``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS), recorded
     - +42.8
     - 0
     - +1.6
     - 0
     - 0
     - clock-pin slew 53.8 ps at TT
   * - `release_1_2 <release_1_2.rst>`_
     - ``scu``
     - ``2955007``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS, 28 passed), recorded, own checks
     - +35.0
     - 0
     - +4.2
     - 0
     - 0 (sign-off), 575 router markers kept in the ECO's first session
     - IR 1.47%, flat hold +2.2 ps, flat skew 101.6 ps at SS (over)
   * - `release_1_2 <release_1_2.rst>`_
     - ``scu_bank`` kit-update ECO
     - ``2955007``
     - GDS, whole sign-off (OPEN: frozen, tool), recorded
     - +9.9
     - 0
     - +7.5
     - 0
     -
     - 7,863 banned instances replaced
   * - `release_1_2 <release_1_2.rst>`_
     - ``scu`` kit-update ECO
     - ``2955007``
     - stopped in detailed routing by a router crash
     - +22.2 (estimate)
     -
     -
     -
     - 5 markers at the crash
     - 5,207 banned instances replaced, not routed
   * - `release_1_2 <release_1_2.rst>`_, run again
     - ``scu`` kit-update ECO
     - ``d6ed294`` to ``49fd104``
     - GDS on release 1.2's signed-off databases, whole sign-off (OPEN: frozen and levels, tool), recorded, own checks
     - +25.5
     - 0
     - +9.3
     - 0
     - 0
     - 5,207 banned instances replaced, IR 1.58%, flat skew 77.0 ps at SS
   * - `scu_trim_behind <scu_trim_behind.rst>`_
     - ``scu``
     - ``cb3988a``
     - flat arrivals on release 1.2's sign-off netlists and SPEF
     -
     -
     -
     -
     -
     - eight ``g_merge[6]`` registers 51.9 ps after the rest, from a rerouted feed net
   * - `release_1_3 <release_1_3.rst>`_
     - ``scu_bank``
     - ``49fd104``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS), recorded
     - +37.7
     - 0
     - +4.0
     - 0
     - 0
     -
   * - `release_1_3 <release_1_3.rst>`_
     - ``scu``
     - ``49fd104``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS, 28 passed), recorded, own checks (all pass)
     - +3.4
     - 0
     - +9.5
     - 0
     - 0 (sign-off), 465 router markers kept in the ECO's first session
     - IR 1.82%, flat skew 80.7 ps at SS, flat hold +4.0 ps
   * - `release_1_3 <release_1_3.rst>`_
     - ``scu_bank`` kit-update ECO
     - ``49fd104``
     - GDS from a clean checkout, whole sign-off (OPEN: frozen, tool), recorded
     - +10.5
     - 0
     - +5.9
     - 0
     - 0
     - 7,863 banned instances replaced, IR 0.51%
   * - `release_1_3 <release_1_3.rst>`_
     - ``scu`` kit-update ECO
     - ``49fd104``
     - GDS from a clean checkout, whole sign-off (OPEN: frozen and levels, tool), recorded, own checks (all pass)
     - +24.6
     - 0
     - +10.1
     - 0
     - 0
     - 5,207 banned instances replaced, IR 1.87%, flat skew 78.8 ps at SS
   * - `scu_setup_reserve <scu_setup_reserve.rst>`_
     - ``scu``, untrim alone
     - ``64e88bd``
     - post-route ECO and sign-off on a copy of release 1.3's route (levels failed, partition report copied late)
     - +6.2
     - 0
     - +10.0
     - 0
     - 0
     - the worst path keeps its 89 ps hold buffer
   * - `scu_setup_reserve <scu_setup_reserve.rst>`_, `scu_trunk_mirror <scu_trunk_mirror.rst>`_
     - ``scu``, trunk rows, delay copy, hold margin
     - ``b026151``
     - route, post-route ECO and sign-off on a copy of release 1.3's global route (27 passed, levels failed as the partition report was copied late, then passed alone), own checks (all pass), trunk mirror check (pass)
     - +46.9
     - 0
     - +9.4
     - 0
     - 0 (sign-off), 498 router markers kept in the ECO's first session
     - IR 1.89% (run again with the partitions' power), flat skew 76.4 ps at SS, flat setup +39.6 ps, trunk pairs within 2.4 ps
   * - `scu_setup_reserve <scu_setup_reserve.rst>`_
     - ``scu`` kit-update ECO, on the trial
     - ``b026151``
     - kit-update ECO and whole sign-off (OPEN: frozen and levels, tool), own checks of the ECO (all pass)
     - +11.1
     - 0
     - +10.1
     - 0
     - 0
     - setup -0.9 ps before repair, IR 1.87%, flat skew 76.8 ps at SS
   * - `release_1_4 <release_1_4.rst>`_
     - ``scu_bank``
     - ``a34106e``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS), recorded
     - +49.1
     - 0
     - +4.4
     - 0
     - 0
     - clock-pin slew 53.3 ps, IR 0.51%
   * - `release_1_4 <release_1_4.rst>`_
     - ``scu_bank`` kit-update ECO
     - ``a34106e``
     - kit-update ECO and whole sign-off (OPEN: frozen, tool), recorded
     - +9.1
     - 0
     - +4.3
     - 0
     - 0
     - 7,863 banned instances replaced; -35.1 ps before repair; clock-pin slew 52.3 ps, IR 0.51%
   * - `release_1_4 <release_1_4.rst>`_
     - ``scu``
     - ``a34106e``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS), recorded; own checks (all pass)
     - +32.4
     - 0
     - +7.5
     - 0
     - 0 (route), 340 router markers kept in the ECO's route
     - clock-pin slew 55.3 ps, IR 1.39%/1.55%, flat skew 86.4 ps at SS; trunk halves 10.2 ps apart at SS on sign-off's SPEF (over)
   * - `release_1_4 <release_1_4.rst>`_
     - ``scu`` kit-update ECO
     - ``a34106e``
     - kit-update ECO and whole sign-off (FAIL: slack; OPEN: frozen and levels, tool), recorded
     - -1.5
     - -1.5
     - +9.7
     - 0
     - 0
     - 5,212 banned instances replaced; +10.9 ps before repair, repaired to +11.6 ps with a 10 ps margin; IR 1.64%
   * - `scu_trunk_mirror <scu_trunk_mirror.rst>`_
     - ``scu`` route of release 1.5
     - ``91e2bd9``
     - trunk routed alone, then the guarded full route
     -
     -
     -
     -
     - 0
     - audit: no other net beside the runs; every mirror pair within 0.4 ps on the route's extraction (2.4 ps in 1.4), 0.9 ps after the post-route ECO's first session (10.2 ps in 1.4)
   * - `release_1_5 <release_1_5.rst>`_
     - ``scu_bank``
     - ``91e2bd9``
     - GDS from a clean checkout, whole sign-off (FAIL: gatesim, three runs stopped by the 20-minute limit on an oversubscribed machine), recorded
     - +40.1
     - 0
     - +3.5
     - 0
     - 0
     - clock-pin slew 53.5 ps, IR 0.51%; not run again: the build folder was lost with the machine, and release 1.6 replaces the run
   * - `release_1_6 <release_1_6.rst>`_
     - ``scu_bank``
     - ``29f51a1``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS, twice on the same layout), recorded
     - +44.7
     - 0
     - +2.7
     - 0
     - 0
     - clock-pin slew 53.1 ps, IR 0.51%
   * - `release_1_6 <release_1_6.rst>`_
     - ``scu_bank`` kit-update ECO
     - ``29f51a1``
     - kit-update ECO and whole sign-off (OPEN: frozen, tool), recorded
     - +13.1
     - 0
     - +5.4
     - 0
     - 0
     - 7,863 banned instances replaced; -36.2 ps before repair; clock-pin slew 56.0 ps, IR 0.51%
   * - `release_1_6 <release_1_6.rst>`_
     - ``scu``
     - ``29f51a1``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS on its second run; the first failed levels alone, run beside the partition's), recorded; own checks (all pass)
     - +87.7
     - 0
     - +7.9
     - 0
     - 0 (route and final), 352 router markers kept in the ECO's first route and cleared by its hold session
     - clock-pin slew 41.4 ps, IR 1.37%/1.28%, flat skew 66.8 ps at SS; trunk mirror pairs within 2.3 ps on sign-off's SPEF
   * - `release_1_6 <release_1_6.rst>`_
     - ``scu`` kit-update ECO
     - ``29f51a1``
     - kit-update ECO and whole sign-off (OPEN: frozen and levels, tool), recorded
     - +44.8
     - 0
     - +10.1
     - 0
     - 0
     - 5,211 banned instances replaced; +44.9 ps before repair; clock-pin slew 41.9 ps, IR 1.42%/1.30%
   * - `record_order <record_order.rst>`_
     - ``scu`` RTL
     - ``6005988``
     - testbench run record_order on the RTL before and after the change of ``5941248``
     -
     -
     -
     -
     -
     - worst reply wait in a REPORT run 1,493 to 240 cycles; records after a CLEAR ahead of its clear-done record 5 to 0
   * - `release_1_7 <release_1_7.rst>`_
     - ``scu_bank``
     - ``08a2b86``
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS), recorded
     - +49.1
     - 0
     - +4.4
     - 0
     - 0
     - clock-pin slew 53.3 ps, IR 0.51%, 29.81 mW
   * - `release_1_7 <release_1_7.rst>`_
     - ``scu_bank`` kit-update ECO
     - ``08a2b86``
     - kit-update ECO and whole sign-off (SIGNOFF PASS, frozen judged with the banned cells' Liberty and 2,326 split exceptions), recorded
     - +9.1
     - 0
     - +4.3
     - 0
     - 0
     - 7,863 banned instances replaced (423 split); clock-pin slew 52.3 ps, IR 0.51%
   * - `release_1_7 <release_1_7.rst>`_
     - ``scu``
     - ``8ea17a2`` (built at ``08a2b86``)
     - GDS from a clean checkout, whole sign-off (SIGNOFF PASS, run again from its start after a stop), recorded; own checks (all pass)
     - +90.4
     - 0
     - +6.7
     - 0
     - 0 (route and final), 91 router markers kept in the post-route ECO's first hold pass and cleared by its second
     - clock-pin slew 40.6 ps, IR 1.36%/1.82%, flat skew 83.9 ps at SS; trunk mirror pairs within 5.7 ps on sign-off's SPEF
   * - `release_1_7 <release_1_7.rst>`_
     - ``scu`` kit-update ECO
     - ``8ea17a2`` (built at ``08a2b86``)
     - kit-update ECO and whole sign-off (SIGNOFF PASS, frozen judged with the banned cells' Liberty and 1,671 split exceptions), recorded; own ECO checks (all pass)
     - +48.9
     - 0
     - +6.7
     - 0
     - 0
     - 5,177 banned instances replaced (152 split); +41.8 ps before repair; clock-pin slew 42.0 ps, IR 1.41%/1.90%
