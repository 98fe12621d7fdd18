Release 1.6 run
===============

The seventh release run is ``make signoff`` in a fresh clone of the repository, with ``build/`` a link to an empty folder, on this machine with the flows' pinned four threads (eight in detailed routing) and four threads a sign-off. It carries what release 1.5 carried (the guard beside the trunk's runs and the kit-update ECO's 25 ps setup margin at the top), and two changes made after it: every ECO route keeps the trunk's wires (design review, row C23), and the top's two ECO stages mark the end of their recipe, so that a stop in a hold session runs the stage again (``29f51a1``).

The machine had been replaced since release 1.5, whose clone and build folder were gone (record 'Release 1.5 run'). The clone was made at ``86a4ecb`` and ``make signoff`` started at 09:33 on 2026-12-28. It was fast-forwarded to ``29f51a1`` at 09:37, while the partition's synthesis ran and before any stage that the commit changes. For the first half hour the machine also ran the CI script on a clean clone.

Partition
---------

The partition's synthesis gave 24,851 cells at 52.4% utilization of its core. After the tree, timing read +25.5 ps of setup and +9.1 ps of hold; at global route +4.3 ps and +0.3 ps. The route ended with no violation at 10:37. The post-route ECO mended two spacing faults found in its tiles and sized one clock driver for its 55 ps slew target at TT, and had no hold or slew to repair::

  eco before: SS setup WNS 44.7 ps TNS 0.0 ps, hold WNS 19.5 ps TNS 0.0 ps
  eco before: FF setup WNS 209.6 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps
  eco clock slew: 1 clock drivers sized up for 55 ps at TT
  eco after: SS setup WNS 44.7 ps TNS 0.0 ps, hold WNS 19.5 ps TNS 0.0 ps
  eco after: TT setup WNS 168.5 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps
  eco after: FF setup WNS 209.8 ps TNS 0.0 ps, hold WNS 2.7 ps TNS 0.0 ps
  eco after: 0 slew, 0 capacitance violations

The same stage read +49.1 ps of setup before repair in release 1.4 and +40.1 ps in release 1.5, from the same committed inputs: the detailed routes of the three releases differ, on three machines or sessions at the same thread counts. The final database and GDS were written at 11:01, and the views one corner a session.

The partition's kit-update ECO started at -36.2 ps of setup at SS on the updated views and wires, replaced all 7,863 banned instances (7,440 swapped, 423 split), sized one clock driver, and routed its 26,074 changed nets with no violation in 1,886 s::

  eco start: SS setup WNS -36.2 ps TNS -114.6 ps, hold WNS 20.3 ps TNS 0.0 ps
  eco repaired: SS setup WNS 10.2 ps TNS 0.0 ps, hold WNS 27.4 ps TNS 0.0 ps
  eco after: SS setup WNS 13.1 ps TNS 0.0 ps, hold WNS 26.6 ps TNS 0.0 ps
  eco after: FF setup WNS 203.6 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
  eco after: 0 slew, 0 capacitance violations
  eco: 0 banned instances left

Top
---

The top's tree was built at 11:14. On its placement estimates the flat skew read 68.4 ps at SS and 49.9 ps at FF, setup +42.7 ps at SS and hold +5.7 ps at FF::

  clk SS: top registers 649.2 to 684.4 ps, partition registers 637.6 to 706.0 ps, flat skew 68.4 ps
  clk FF: top registers 389.4 to 429.7 ps, partition registers 399.9 to 439.3 ps, flat skew 49.9 ps

The trunk was routed alone in ``route_trunk`` (11:19) and the full route ended at 12:28 with no violation and no other net beside the trunk's runs::

  trunk guard: 7 runs, 28 strips on M6, 0 cuts
  trunk guard: after the route, 0 other nets on the strips, 0 runs changed
  route: 0 violations

The post-route ECO read +66.1 ps of setup at SS and -10.9 ps of hold at FF on its extraction, added one delay copy ahead of the trunk and 5 leaf trims, and repaired hold and 119 slew misses. It routed 4,945 nets, of which 1,668 clock nets kept their wires (design review, row C23). The route met one scan input without access point (``u_crossing.g_entry[15].entry_flit[54]_reg/SI``), whose net was routed again, and kept 352 markers over its last ten iterations (3,931 s). One slew miss on the extraction called a hold session::

  eco before: SS setup WNS 66.1 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps
  eco before: FF setup WNS 287.9 ps TNS 0.0 ps, hold WNS -10.9 ps TNS -121.7 ps
  eco trim: trunk, 0 delay buffers taken out, 1 added, top registers 527.9 to 609.4 ps, partition pins 362.7 to 364.6 ps, their registers 540.0 to 608.5 ps
  eco repaired: SS setup WNS 90.6 ps TNS 0.0 ps, hold WNS 14.5 ps TNS 0.0 ps
  eco repaired: FF setup WNS 287.9 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
  eco: 352 routing violations
  eco after: SS setup WNS 85.7 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
  eco after: FF setup WNS 286.6 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
  eco after: 1 slew, 0 capacitance violations
  eco: clock window 72.6 ps at SS on the extracted wires

The 352 markers were 185 rechecks, 68 end-of-line keep-outs, 34 metal spacings, 30 cut spacings, 24 shorts and 11 end-of-line spacings, in the spine's channel and the bands near it. The hold session added 62 cells, routed 787 nets, and its route ended with no violation (1,268 s), so the final layout carries none of the 352 markers::

  eco hold pass after: SS setup WNS 87.7 ps TNS 0.0 ps, hold WNS 14.9 ps TNS 0.0 ps
  eco hold pass after: FF setup WNS 287.4 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps
  eco hold pass after: 0 slew, 0 capacitance violations
  eco hold pass 1: hold at or above its floor, slew and capacitance met on the extracted wires, no hold pass

Without the slew miss no second route would have run, and the top would have gone to sign-off with the 352 markers; the stage starts no new route after a count that stood still for ten iterations (in release 1.1 sign-off's routing and DRC checks passed on such a layout). The final database and GDS were written at 14:01.

The trunk mirror check's script, run by hand on the final netlist and the hold session's extraction (``eco.spef``), passes at both corners, every mirror pair within 1.8 ps::

  SS half  clkbuf_bank_west/A    266.2  clkbuf_bank_east/A    264.5  difference   -1.8 ps
  PASS trunk_mirror SS: 0 of 9 mirror pairs over 10 ps, widest 1.8 ps at clkbuf_bank_west/A and clkbuf_bank_east/A
  PASS trunk_mirror FF: 0 of 9 mirror pairs over 10 ps, widest 1.7 ps at clkbuf_bank_west/A and clkbuf_bank_east/A

The C23 fix holds: the ECO's two routes left the trunk's wires as routed, where release 1.4's ECO had moved the halves 7.8 ps apart.

Stop and resumption
-------------------

The working session ended at about 14:04 with the top's kit-update ECO, the top's sign-off and the partition ECO's sign-off running, and a stop ends every run. The partition's sign-off had passed before 11:45 (recorded; 27 passed, setup +44.7 ps at SS, hold +2.7 ps at FF, 29.81 mW)::

  scu_bank: SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

On 2026-12-28 at 14:28 ``make signoff`` was started again in the same checkout. It began the partition's sign-off anew, since a sign-off target is always run, and that emptied the folder with the first pass's reports. It was stopped after two minutes, and the remaining targets were started by hand at 14:29 in two groups instead of three, to save an hour of the partition's sign-off alone: ``make -j3 scu-kit-eco signoff-scu-checks signoff-scu_bank``, then ``make -j2 signoff-scu_bank_eco signoff-scu_eco`` and ``make signoff-verdict``. The targets are those of ``make signoff``; every finished stage is stamped by the content of its inputs and was not built again, and the top's kit-update ECO ran from its start, since it had left no completion marker.

Two more changes of order were made by hand while these ran: the partition ECO's sign-off was started at 15:21, beside the top's sign-off, and the top ECO's sign-off at 15:54, as soon as the top's kit-update ECO ended, each instead of after the group before it.

The regrouping cost one item. The top's sign-off judges ``levels`` by the partition's own sign-off of the same GDS, and reads it when it starts. Started at 14:29 beside the partition's second sign-off, which had just emptied its folder, it gave SIGNOFF FAIL on that item alone, with the partitions' power left out of its figures (5.6 mW in place of about 244 mW, and a static drop of 1.05% and 0.80% that lacks the partitions' current)::

  FAIL  levels       0 of 1 items passed, 0 s
          fail scu_bank: no run of its own has judged this GDS; see 'signoff help levels'

``make signoff`` runs the partition's sign-off in the group before the top's, so this does not arise in it. The top's sign-off was run again on the same layout from 16:13, once the own checks of the first had ended, and its figures below are from that run.

Partition sign-off
------------------

The partition's sign-off, started again at 14:29, gave SIGNOFF PASS a second time on the same layout with the same figures (27 passed, recorded; gatesim 22 of 22 in 1,541 s, mutants in 1,412 s)::

  SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition sign-off
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.6
   * - Setup at SS
     - +49.1 ps
     - +44.7 ps (``g_subbank[1].u_subbank.u_rmw.stage5[32]_reg`` to a clock gate's enable in ``u_records``)
   * - Hold at FF
     - +4.4 ps
     - +2.7 ps (``g_subbank[2]``'s ``u_coalesce.g_entry[2].u_entry.valid_reg`` to a scan input in ``g_subbank[0]``'s scheduler)
   * - Clock-pin slew at TT
     - 53.3 ps
     - 53.1 ps (0 of 7,421 pins over 60 ps)
   * - Data slew, worst pin at SS
     - 258.3 ps
     - 268.2 ps (a clock gate's enable in ``g_subbank[2]``'s ``u_rmw``)
   * - Static drop, VDD and VSS
     - 0.507%, 0.506%
     - 0.507%, 0.506%
   * - Power at TT
     - 29.81 mW
     - 29.81 mW

Kit-update ECOs
---------------

The partition ECO's sign-off (started by hand at 15:21, beside the top's sign-off) gave SIGNOFF OPEN with frozen logic alone, the item listed as the tool's fault, with the same 15,187 changes as in releases 1.1 to 1.4 (27 passed, recorded)::

  OPEN  frozen       4 of 5 items passed, 103 s
          fail logic: 15187 changes: _21730_ (removed), _21731_ (removed), _21732_ (removed), _21733_ (removed), _21735_ (removed) and 15182 more
  SIGNOFF OPEN scu_bank_eco (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup is +13.1 ps at SS (``g_subbank[1].u_subbank.reply_counts[0]_reg`` to ``u_rmw.u_encode.data[29]_reg``), hold +5.4 ps at FF (in a port queue), clock-pin slew 56.0 ps at TT (0 of 7,421 pins over 60 ps), data slew 289.4 ps at most, 0.51% of static drop on each rail, and 30.08 mW.

The top's kit-update ECO ran again from its start at 14:29. It started at +44.9 ps of setup at SS on the updated views and wires, 42.8 ps below the top's +87.7 ps after its post-route ECO (release 1.4: +10.9 ps, 21.5 ps below +32.4 ps). It sized 5 clock drivers for slew, trimmed one early leaf, replaced all 5,211 banned instances (5,020 swapped, 191 split), and routed 18,876 nets with no violation and no other net beside the trunk's runs in 1,802 s::

  eco start: SS setup WNS 44.9 ps TNS 0.0 ps, hold WNS 18.1 ps TNS 0.0 ps
  eco start: FF setup WNS 283.2 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps
  eco start: 54 slew, 0 capacitance violations
  eco repaired: SS setup WNS 44.9 ps TNS 0.0 ps, hold WNS 30.3 ps TNS 0.0 ps
  eco repaired: FF setup WNS 283.9 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
  trunk guard: after the route, 0 other nets on the strips, 0 runs changed
  eco after: SS setup WNS 44.8 ps TNS 0.0 ps, hold WNS 30.1 ps TNS 0.0 ps
  eco after: FF setup WNS 286.1 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
  eco after: 3 slew, 0 capacitance violations

Three slew misses called a hold session. On the same database and SPEF, read again in that new session, hold stood lower than the first session had printed (SS +8.7 against +30.1 ps, TT +0.7 against +18.1 ps, FF -4.5 against +10.0 ps), with setup unchanged::

  eco hold pass before: SS setup WNS 44.8 ps TNS 0.0 ps, hold WNS 8.7 ps TNS 0.0 ps
  eco hold pass before: FF setup WNS 302.9 ps TNS 0.0 ps, hold WNS -4.5 ps TNS -4.5 ps
  eco hold pass before: 3 slew, 0 capacitance violations
  eco hold pass after: SS setup WNS 44.8 ps TNS 0.0 ps, hold WNS 29.1 ps TNS 0.0 ps
  eco hold pass after: FF setup WNS 302.9 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
  eco hold pass after: 0 slew, 0 capacitance violations
  eco hold pass 1: hold at or above its floor, slew and capacitance met on the extracted wires, no hold pass

The session repaired the slew misses and two hold endpoints with 22 buffers and routed 433 nets with no violation. Sign-off's timing of the final layout reads hold +30.1 ps at SS, +18.2 ps at TT and +10.1 ps at FF, the figures that each session printed after its own extraction, so the lower reading of the new session was the outlier, on the pessimistic side, and cost two hold buffers. Its cause was not found; the top's post-route ECO of this release read the same figures in both of its sessions (+6.8 ps at FF). The final database and GDS of the top ECO were written at 15:32. Its sign-off was started by hand at 15:54, as soon as the ECO ended, beside the top's sign-off.

Own checks
----------

``make -k checks``, which ``signoff-scu-checks`` starts as soon as the top's first sign-off ended (16:05), passed every check of the clone's commit::

  PASS clock_skew SS: 66.8 ps over 64827 clk flip-flops (latest 657.4 ps at g_merge[2].u_stage.out_data[46]_reg/CLK, earliest 508.3 ps at u_spine_west.src_op_out[40]_reg/CLK)
  PASS clock_skew FF: 49.5 ps over 64827 clk flip-flops (latest 410.0 ps at g_merge[2].u_stage.out_data[77]_reg/CLK, earliest 311.1 ps at u_crossing.g_entry[3].entry_flit[1]_reg/CLK)
  PASS check-flat-timing: setup WNS 44.7 ps (func SS), hold WNS 1.6 ps (func FF), 6 of 6 sessions timed
  PASS slvt_share scu_bank: 1.5% SLVT (436 of 28295 standard cells, 5 other instances left out); kit-update work list: 7792 xp33 cells, 71 SLVT flip-flops, 0 SLVT latches, 0 SLVT clock gates
  PASS slvt_share scu: 0.1% SLVT (24 of 21158 standard cells, 9 other instances left out); kit-update work list: 5206 xp33 cells, 5 SLVT flip-flops, 0 SLVT latches, 0 SLVT clock gates
  PASS check-scan-shift
  PASS check-reset-x
  PASS check-floorplan

Flat setup is the partition's own path (+44.7 ps), and flat hold at FF (+1.6 ps) lies 1.1 ps below the partition's +2.7 ps alone. The trunk mirror check (``make check-trunk-mirror``, section Top) was not part of ``make checks`` at the clone's commit; it joined later, with the images across the root, and passes on this sign-off's outputs (record 'Top trunk mirror branches', sections Release 1.6 on sign-off's SPEF and Images across the root).

Pictures
--------

``runs/release_1_6.png`` (the top) and ``runs/release_1_6_scu_bank.png`` (the partition) were drawn in the clone at 16:23 by ``make scu-final-report`` and ``make scu_bank-picture``, which run ``flow/common/image.py`` on each level's ``final.def``. The top's picture shows the eight partitions with their SRAMs, the cells of the two bands and the channels, and the partition trunk in red.

Top sign-off
------------

The top's sign-off gave SIGNOFF PASS (28 passed, recorded) at 17:38::

  SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.6
   * - Setup at SS
     - +32.4 ps
     - +87.7 ps (``u_crossing.u_write.write_pointer[1]_reg`` to the clock gate of ``u_crossing.g_entry[13]``)
   * - Hold at FF
     - +7.5 ps
     - +7.9 ps (``u_bank6/rec_valid`` to ``g_merge[6].u_stage.write_ptr[0]_reg``)
   * - Hold at TT
     - not recorded
     - +14.0 ps (a scan input inside ``g_merge[5]``)
   * - Clock-pin slew at TT
     - 55.3 ps
     - 41.4 ps (0 of 5,619 pins over 60 ps)
   * - Data slew, worst pin at SS
     - 315.5 ps
     - 255.0 ps (``place2323/A``)
   * - Static drop, VDD and VSS
     - 1.39%, 1.55%
     - 1.37%, 1.28%
   * - Power at TT
     - 244.3 mW
     - 244.1 mW
   * - Port skew of ``clk`` at SS
     - not recorded
     - 10.7 ps over 59 port registers (limit 45.5 ps)

The top's static drop with the partition's (1.37% and 0.51%) stays within the 3% of the requirements. The own checks of the first sign-off (section Own checks) read the same netlist and SPEF, and ``make signoff-verdict`` ran them again on this one with the same figures.

The kit-update ECOs' sign-offs
------------------------------

The top ECO's sign-off gave SIGNOFF OPEN, with frozen logic (10,758 changes, listed as the tool's fault) and levels (which follows from the partition ECO's OPEN) open, 27 passed, recorded::

  SIGNOFF OPEN scu_eco (not signed off): 27 passed; open: frozen, levels; not applicable: lock, antenna, rebuilt, faults, record

.. list-table:: Kit-update ECO sign-offs
   :header-rows: 1

   * - Figure
     - Partition, 1.4
     - Partition, 1.6
     - Top, 1.4
     - Top, 1.6
   * - Setup at SS
     - +9.1 ps
     - +13.1 ps
     - -1.5 ps (FAIL)
     - +44.8 ps (``u_intake.skid_read_ptr[1]_reg`` to ``u_decoder.dst_op[10]_reg``)
   * - Hold at FF
     - +4.3 ps
     - +5.4 ps
     - +9.7 ps
     - +10.1 ps
   * - Clock-pin slew at TT
     - 52.3 ps
     - 56.0 ps
     - 43.2 ps
     - 41.9 ps
   * - Data slew, worst pin at SS
     - 309.9 ps
     - 289.4 ps
     - 298.0 ps
     - 288.9 ps
   * - Static drop, VDD and VSS
     - 0.51%, 0.51%
     - 0.51%, 0.51%
     - 1.44%, 1.64%
     - 1.42%, 1.30%
   * - Power at TT
     - 30.1 mW
     - 30.08 mW
     - 247.0 mW
     - 246.4 mW
   * - Verdict
     - OPEN: frozen
     - OPEN: frozen
     - FAIL: slack; OPEN: frozen, levels
     - OPEN: frozen, levels

The kit update cost the top 42.9 ps of setup (+87.7 to +44.8 ps) and the partition 31.6 ps (+44.7 to +13.1 ps). The top kept the plan's 25 ps reserve through the update for the first time; the partition's cost exceeds its reserve, though its ECO still meets timing.

Clock tree by band
------------------

``make scu-clock-bands`` on the final database: no leaf drives registers of both bands, and 5 leaves of the north band with 64 registers hang below ``wire4531``, a buffer of the gate tree in the south band (4 leaves with 50 registers in release 1.4). The five are the post-route ECO's trims ``clkbuf_eco_trim_0`` to ``_4`` at about x = 270 um, y = 161 um, behind a chain of earlier trims; the path up from them runs from the centre channel through the south band (``wire4531`` at y = 17 um) and up the channel at x = 121 um::

  clock_bands: north leaves on a branch of the other band 5, with 64 registers
  clock_bands:   path up from the first: clkbuf_eco_trim_0 (268, 161) < clkbuf_trim_778 (268, 161) < clkbuf_trim_711 (269, 161) < clkbuf_trim_595 (268, 162) < clkbuf_trim_373 (268, 161) < clkbuf_split_18 (268, 161) < wire4529 (225, 110) < max_length4530 (121, 54) < clkbuf_leaf_0_clk (121, 54) < wire4531 (228, 17) < max_length4532 (336, 16) < max_length4534 (336, 81) < clkbuf_1_0_1_clk (336, 80) < clkbuf_1_0_0_clk (343, 89) < clkbuf_0_clk (454, 87)
  clock_bands: south leaves on a branch of the other band 0, with 0 registers

No local tree per tap is built (record 'Top clock trunk study', section Decision), so the tree builder's one tree over the top's registers and clock gates of both bands remains.

Verdict
-------

``make signoff-verdict`` ran ``make -k checks`` and ``make -k checks-eco`` once more and printed every sign-off's last line at 18:20::

  scu_bank: SIGNOFF PASS scu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  scu: SIGNOFF PASS scu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  scu_bank_eco: SIGNOFF OPEN scu_bank_eco (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
  scu_eco: SIGNOFF OPEN scu_eco (not signed off): 27 passed; open: frozen, levels; not applicable: lock, antenna, rebuilt, faults, record

``make checks-eco`` passed every check of both ECOs: flat setup +13.1 ps at SS (the partition's path) and hold +6.2 ps at FF, flat skew 70.9 ps at SS and 51.3 ps at FF, SLVT 1.3% and 0.1%, no banned cell, SRAMs and partitions in place, and the stand-in for frozen logic (every instance kept by name, 423 and 191 splits, 115 and 161 buffers added, none removed).

Release 1.6 is signed off at both levels on the kit as released, with every own check passing and the trunk mirror target met on sign-off's SPEF. Its kit-update ECOs are open on the tool's items alone. The make recipe exits with an error, as it does whenever a sign-off is not PASS. The clone was fast-forwarded after the verdict to run the trunk mirror check as part of ``make checks``, and ``make checks-bad``, on the same outputs (section Checks at the later commit).

Checks at the later commit
--------------------------

After the verdict the clone was fast-forwarded to ``cfe2d08``, whose changes after ``29f51a1`` are the trunk mirror check (images across the root, part of ``make checks``, with ``make check-trunk-mirror-bad``), records and documents; no stage input changed. ``make -k checks`` passed every check, the trunk mirror check among them (15 pairs within 2.3 ps at SS and 2.2 ps at FF).

``make -k checks-bad`` then showed two broken inputs that no longer broke anything on this release's netlists:

- ``check-flat-timing-bad`` stopped before its session: it weakened the top's BUFx12f SLVT buffers, and release 1.6's top has none (24 SLVT cells, none a BUFx12f), so the broken copy equalled the netlist.
- ``check-clock-skew-bad`` put a BUFx2 at ``u_bank3``'s clock pin buffer. That raised the flat skew from 66.8 to 89.5 ps, which the check correctly passed; the step was too small for this tree.

The scan, reset, SLVT and trunk mirror checks failed on their broken inputs as they should. Both generators were rewritten so that their step does not depend on one release's cell mix: the flat timing check's copy makes each of the top's placement repair buffers (``place*``, on data nets only) the delay cell HB4xp67, and the skew check's copy puts HB4xp67 at ``clkbuf_bank_pin3``. A first version of the flat timing copy weakened every BUFx16f not named ``clk*``. That also hit the tree's ``delaybuf_*_clk`` buffers, and flat timing failed on hold (-167.6 ps) with setup unchanged, so it was replaced. Run in the clone on release 1.6's outputs, both checks fail on their inputs::

  FAIL flat_timing func SS: setup WNS -950.8 ps TNS -918068.0 ps (2073 failing), hold WNS 14.9 ps TNS 0.0 ps (0 failing)
  PASS check-flat-timing-bad: the top's placement repair buffers (place*, data nets only) made delay cells HB4xp67 fail setup (-950.820 ps, clean 44.708 ps)
  FAIL clock_skew SS: 211.9 ps over 64827 clk flip-flops (latest 802.6 ps at u_bank3/g_subbank[1].u_subbank.u_rmw.read_word[1]_reg/CLK, earliest 508.3 ps at u_spine_west.src_op_out[40]_reg/CLK)
  PASS check-clock-skew-bad: a delay cell HB4xp67 at u_bank3's clock pin raises the skew to 211.9 ps (clean 66.8 ps)
