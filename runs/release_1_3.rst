Release 1.3 run
===============

The fourth release run is ``make signoff`` in a fresh clone of the repository, with ``build/`` a link to an empty folder, on this machine with the flows' pinned four threads (eight in detailed routing) and four threads a sign-off. It carries the changes made after release 1.2: the route stage guides the seven partition trunk nets on M6 (``fa83f2a``), ``eco_route`` runs the route once more after a router stop (``ee90cfb``) and retries a pin without access point up to six times (``ff6d06a``), ``make signoff`` starts the own checks as soon as the top's sign-off ends (``ee5f820``), and the top's trims stand behind their drivers, with a ceiling on the partition pin trims and a window check in every hold pass (``d6ed294`` to ``49fd104``, record 'Top clock trims behind their driver').

The run is longer than a working day (about nine hours in release 1.2), and this record gives its state where the day ended. A later ``make signoff`` in the same checkout continues from the last finished stage, since every stage is stamped by the content of its inputs.

Commit
------

The clone was made at ``d6ed294`` at 10:27 on 2026-12-27, and ``make scu_bank-final scu_bank-views``, the first step of ``make signoff``, ran there until 11:39. The clone was then fast-forwarded to ``49fd104``, which changed only top-level files and documents, none in the stamp of a finished partition stage, and ``make signoff`` was started at 11:40. The run therefore stands for a clean ``make signoff`` at ``49fd104``.

While it ran, the machine also carried the top's kit-update ECO of release 1.2 (record 'Release 1.2 run'). A memory guard stopped the top's detailed route twice for a few minutes while less than 6 GB were free, and let it go on once 16 GB were free again.

Partition
---------

The partition reached GDS by 11:37 and its sign-off gave SIGNOFF PASS (27 passed, recorded): setup +37.7 ps at SS, hold +4.0 ps at FF, 29.8 mW. The post-route ECO's last lines::

  eco after: SS setup WNS 37.7 ps TNS 0.0 ps, hold WNS 20.6 ps TNS 0.0 ps
  eco after: FF setup WNS 209.3 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
  eco after: 0 slew, 0 capacitance violations

The partition's kit-update ECO went from -30.5 ps to +10.5 ps of setup at SS with no routing marker, hold +5.9 ps at FF, and its views were written by 12:23. Its sign-off had not started when the day ended.

Top
---

The top reached its detailed route at 11:56 and its post-route ECO at 13:00. The route stage guided the trunk on M6 with no violation::

  route: 7 trunk nets guided on M6
  route: 0 violations

The trunk mirror check (``scripts/trunk_mirror.tcl``, the script of ``make check-trunk-mirror``) was run by hand on the routed database's netlist and its extraction (``eco_input.spef``), before the ECO. The halves lie 16.5 ps apart at SS and 15.7 ps at FF, against 47.4 ps on release 1.2's sign-off and the 10 ps target, and the pin buffers of each pair lie within 3.8 ps::

  SS half  clkbuf_bank_west/A    288.0  clkbuf_bank_east/A    271.6  difference  -16.5 ps
  SS pair  clkbuf_bank_pair4/Y   397.0  clkbuf_bank_pair6/Y   381.4  difference  -15.6 ps
  SS pin   clkbuf_bank_pin6/A    389.6  clkbuf_bank_pin7/A    385.8  difference   -3.8 ps
  FAIL trunk_mirror SS: 3 of 9 mirror pairs over 10 ps, widest 16.5 ps at clkbuf_bank_west/A and clkbuf_bank_east/A

The post-route ECO's first session trimmed the pins and 134 leaves behind their drivers, and repaired setup only to +7.9 ps at SS on estimates, short of its 25 ps margin::

  eco before: SS setup WNS -13.1 ps TNS -13.1 ps, hold WNS 10.0 ps TNS 0.0 ps
  eco before: FF setup WNS 286.9 ps TNS 0.0 ps, hold WNS -14.5 ps TNS -134.9 ps
  eco trim: leaves, round 1, 4 early below 568.5 ps, top registers 568.5 to 640.5 ps, partition pins 384.6 to 398.9 ps, their registers 561.7 to 643.5 ps
  eco trim: 136 buffers added, 1 delay buffers taken out
  eco repaired: SS setup WNS 7.9 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps

Its detailed route met one pin without access point (``g_merge[0].u_stage.g_entry[3].entry_record[78]_reg/D``), kept 465 markers over its last ten iterations and took 2,719 s. One data pin then missed its slew limit, and one hold session repaired it with 53 cells, routed with no marker::

  eco after: SS setup WNS 4.1 ps TNS 0.0 ps, hold WNS 7.3 ps TNS 0.0 ps
  eco: clock window 80.9 ps at SS on the extracted wires
  eco hold pass after: SS setup WNS 3.4 ps TNS 0.0 ps, hold WNS 10.7 ps TNS 0.0 ps
  eco hold pass after: FF setup WNS 278.7 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps
  eco hold pass 1: hold at or above its floor, slew and capacitance met on the extracted wires, no hold pass

The clock window on the extraction was 80.9 ps, against 105.6 ps in release 1.2, with the trims behind their drivers. Setup missed the 25 ps reserve. Its worst path launches from a leaf that the tree stage had delayed with four trim buffers (record 'Top clock trims behind their driver', section Setup against the tree's trims), and ``029a047``, made after this run started, takes such a buffer out in the ECO. The top's final stage ended at 14:09, and its sign-off and the top's kit-update ECO started.

Flat timing and skew
--------------------

Once the top's sign-off had written its netlist and extraction, the flat check's script (``scripts/flat_timing.tcl``, as ``make checks`` runs it) was run by hand at SS and FF in ``func`` on those outputs and the partition's, into a folder of its own, while the sign-off went on::

  PASS flat_timing func SS: setup WNS 3.4 ps TNS 0.0 ps (0 failing), hold WNS 10.7 ps TNS 0.0 ps (0 failing)
  PASS clock_skew SS: 80.7 ps over 64827 clk flip-flops (latest 688.4 ps at u_bank2/g_subbank[1].u_subbank.u_rmw.read_word[1]_reg/CLK, earliest 525.3 ps at u_spine_west.src_op_out[18]_reg/CLK)
  PASS flat_timing func FF: setup WNS 272.8 ps TNS 0.0 ps (0 failing), hold WNS 4.0 ps TNS 0.0 ps (0 failing)
  PASS clock_skew FF: 72.5 ps over 64827 clk flip-flops (latest 437.8 ps at u_bank2/g_subbank[1].u_subbank.u_rmw.read_word[1]_reg/CLK, earliest 315.9 ps at g_merge[5].u_stage.g_entry[0].entry_record[56]_reg/CLK)

Flat skew is within the 100 ps limit at both corners, against 101.6 ps at SS in release 1.2, and its latest register is now a partition's.

Top sign-off and own checks
---------------------------

The top's sign-off gave SIGNOFF PASS (28 passed, recorded) at 15:40: setup +3.4 ps at SS (``u_intake.skid_count[0]_reg`` to ``u_decoder.dst_op[4]_reg``), hold +9.5 ps at FF, clock-pin slew 47.7 ps at TT, data slew 272.1 ps at most, and 1.48% of static drop on VDD and 1.82% on VSS. ``make -k checks`` followed as ``make signoff`` starts it::

  PASS check-flat-timing: setup WNS 3.4 ps (func SS), hold WNS 4.0 ps (func FF), 6 of 6 sessions timed
  PASS clock_skew SS: 80.7 ps over 64827 clk flip-flops (...)
  PASS clock_skew FF: 72.5 ps over 64827 clk flip-flops (...)
  PASS check-slvt
  PASS check-floorplan
  PASS check-scan-shift
  PASS check-reset-x

Every own check of the signed-off design passes, for the first time in a release. Setup is under the 25 ps reserve of the plan, which the sign-off does not judge.

Top kit-update ECO
------------------

The top's kit-update ECO started at 14:10 on the new top, with the trims behind their drivers. Its first session routed with no marker::

  eco start: SS setup WNS -65.1 ps TNS -253.4 ps, hold WNS 13.2 ps TNS 0.0 ps
  eco trim: leaves, round 1, 60 early below 598.9 ps, top registers 598.9 to 639.6 ps, partition pins 402.1 to 416.7 ps, their registers 590.0 to 673.9 ps
  eco trim: 507 buffers added
  eco repaired: SS setup WNS 11.2 ps TNS 0.0 ps, hold WNS 20.3 ps TNS 0.0 ps
  eco: 0 routing violations
  eco after: SS setup WNS 25.3 ps TNS 0.0 ps, hold WNS 13.7 ps TNS 0.0 ps
  eco after: FF setup WNS 281.0 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
  eco: clock window 84.6 ps at SS on the extracted wires

A hold pass for hold at FF and one slew miss was running when the day ended.

Picture
-------

``runs/release_1_3.png`` is drawn by ``flow/common/image.py`` from the run's ``build/scu/final.def`` and the partition's ``final.def``, with the clock net pattern of ``make scu-final-report``, as for release 1.2. The two partition clock pins that took a trim buffer behind their pin buffer are fed by nets named ``clknet_eco_trim_*``, which the pattern does not match, so their last drops are not drawn.

Not reached
-----------

The kit-update ECO's hold passes and both kit-update ECOs' sign-offs, ``make checks-eco``, and the verdict step.
