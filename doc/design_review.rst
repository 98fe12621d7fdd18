Quiberon-SCU design review
==========================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the design. Each row below is a fault shown by its failing case. All are fixed in the plan. The last column names the runs that cover each fix and whether they have run. A run named ``+test=`` belongs to the top testbench unless it is marked as a partition run, and every bench run named there passes. Rows R1 to R11 come from the review of the plan. Rows S1 to S3 are further cases in the crossing reset, the clear of all counters and the IR analysis of the top. Rows C1 to C7 come from a review of the changed clock structure (the plan's Clock structure, read with its Floorplan, Timing budgets, Power grid and Kit update sections), made on the plan at ``5e8db00``. Rows C8 to C17 come from a review of the top's clock trim once its buffers were moved behind their drivers (the plan's Clock structure, with the top's ECO scripts at ``d6ed294``). Rows C18 to C21 come from a review of the trunk rows, the delay copy ahead of the trunk and hold repair with a setup margin (the plan's Clock structure, with the top's route and ECO scripts at ``b026151``). Rows C22 to C29 come from a review of the guard beside the trunk's runs (the flow scripts at ``d79acbb``), worked through on release 1.4's route and on a four-cell test design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A core reset alone clears the write pointer of the crossing FIFO in one edge, from Gray 00111 to 00000. The ``mgmt_clk`` synchronizer samples a mix of old and new bits, and the read side takes a stale entry as a record.
     - High
     - Pointers are cleared only after both sides have stopped, through the flush handshake (the plan, section Resets). The minimum reset lengths cover the handshake.
     - ``+test=core_reset``, ``+test=mgmt_reset`` and ``+test=both_resets``, with resets in each cycle of a transfer between clocks (passing)
   * - R2
     - The export is stalled with a reply header in the ``ex_`` stage and its counts flit in the FIFO. A core reset alone empties the FIFO, and the stream is misframed from then on.
     - High
     - FIFO entries carry a first-flit mark. A reply is written only when two entries are free. The ``ex_`` stage raises ``ex_valid`` on a header only when it holds the counts flit, and the flush drops a header that was never offered.
     - ``+test=core_reset`` with the export stalled, ``+test=mgmt_reset`` and ``+test=both_resets``, framing checked on all later replies (passing)
   * - R3
     - ``lk_ready`` comes from a synchronously reset register and is still high at the first edge after ``rst_n`` falls, so the sender counts a flit that the reset discards. ``ex_valid`` behaves the same way on ``mgmt_rst_n``.
     - Medium
     - ``lk_ready`` and ``ex_valid`` are gated after their pin registers by the reset of their domain, asserted asynchronously.
     - ``+test=core_reset``, ``+test=mgmt_reset`` and ``+test=both_resets``, no transfer while in reset (passing). Four-state reset simulation: not yet run.
   * - R4
     - A byte count is set to 0xFFFF_FF00, one check bit is injected, and an update of 256 bytes follows. The RMW must report a corrected error and a wrap, but reserves only one record.
     - Medium
     - A wrap record carries the ECC status, so one RMW gives at most one record.
     - ``+test=ecc`` and partition ``+test=ecc`` (passing)
   * - R5
     - In gate-level simulation from all ones, coalescing entries start valid with all-ones deltas. Their clock gates stay closed during reset, the synchronous reset never reaches them, and they are written into the zeroed SRAM.
     - Medium
     - ``scu_clock_gate`` opens the clock while its reset is asserted. The minimum reset length counts one edge more for it.
     - Sign-off ``gatesim`` from all ones: not yet run. ``+test=core_reset`` reads counters after each reset, in RTL only (passing).
   * - R6
     - Counter C receives one update per cycle. The scheduler selects C's entry for the next pick, and in that cycle a read of C merges into it. Either the read escapes the reply register test and a reply is lost, or the read is missed and never answered.
     - High
     - Reads, read-clears and diagnostic writes take an entry of their own with a fixed kind. A picked entry takes no merge in its pick cycle. A read is picked only when the reply register is free.
     - Sub-bank protocol model ``model/scu_subbank.m`` (passing). Partition ``+test=readmix`` and ``+test=findings``, and ``+test=same_counter`` (passing).
   * - R7
     - A read-clear of C waits for the reply register while a younger update entry of C issues first. Updates taken after the read-clear are then reported and cleared by it.
     - Medium
     - No entry issues while an older entry of its row waits. Updates merge only into the youngest entry of their row.
     - Sub-bank protocol model ``model/scu_subbank.m`` (passing). Partition ``+test=readmix`` and ``+test=findings``, and ``+test=same_counter`` (passing).
   * - R8
     - At ``COALESCE_DEPTH`` 16 the partition holds about 6,800 scan flops (2,500 um\ :sup:`2`), more than the 3,000 um\ :sup:`2` first allowed for all its standard cells. At 53% utilization it does not fit the 90 x 126 um first planned.
     - High
     - Partitions are sized from the flop count at 0.3645 um\ :sup:`2` plus the other cells, about 94 x 133 um in an 835 x 167 um die, and recomputed from the first synthesis.
     - First synthesis and placement of ``scu_bank`` at depth 8 (runs/, record 'first placement'): 26,879 placed cells in 100.656 x 132.84 um at 54.4% utilization, over the 22,000 cells planned and kept as measured. Floorplan check in CI.
   * - R9
     - The coalescing merge loop computed gate by gate at SS takes about 793 ps before derate in LVT. It fails 882 ps in RVT at every depth and in LVT at depth 24.
     - Medium
     - Loop budget of 700 ps, LVT flops, SLVT allowed in the loop's logic, the row compare may move one cycle early, checked at depth 24.
     - Placed timing of ``scu_bank`` at SS at depth 8: 802 ps at the first placement, 633.8 ps after repair against the budget (runs/, records 'first placement' and 'partition repair margin'). Depth 24: 697.5 ps at placement (record 'partition repair margin').
   * - R10
     - A path with 25 ps of slack that ends in SLVT flops loses about 30 ps when the kit update bans SLVT sequential cells and raises wire capacitance.
     - Low
     - LVT for all sequential cells and the clock tree. SLVT for combinational cells only.
     - SLVT share check and ECO timing run: not yet run
   * - R11
     - The partition's IR analysis is fed at all its M5 strap pins and the top's analysis ends at its via stacks, so the strap span between stacks is counted at neither level (up to 1.8% at a 30 um span).
     - Low
     - The top's M8 straps cross the partitions at a fixed pitch of at most 15 um, and the partition's analysis is fed only at those crossings.
     - IR runs of ``scu_bank`` (fed at the crossings) and ``scu``: not yet run
   * - S1
     - Each side of the crossing was reset by both resets with asynchronous assertion. ``rst_n`` falling just before a ``mgmt_clk`` edge then reaches the read pointer and the ``ex_`` stage inside their setup window, while the management domain is running. Some bits take the reset and others do not, and a record on ``ex_`` can change while it is offered.
     - High
     - Each side sees the other domain's reset only through a synchronizer in its own clock, asserted and released synchronously. Its own reset gates its port at once and reaches the pointers through a synchronizer as well. Both sides stop their enables first, and the pointers are cleared after both have stopped, all within the minimum reset length.
     - ``+test=core_reset`` and ``+test=mgmt_reset``, with resets swept over the cycles of a transfer between clocks, and ``+test=both_resets``, at the minimum length and longer (passing). Sign-off ``crossings``: not yet run.
   * - S2
     - The clear of all counters is not ordered against updates already in a sub-bank. An update picked at k reads 100, the zeroing writes the row at k+4, and the write-back at k+7 leaves 101 after the clear.
     - High
     - The clear is an ordered operation on both ports of each partition. Each sub-bank finishes earlier operations, zeroes its rows, then continues. The top waits for a clear-done record from each partition, not for ``idle``.
     - Partition ``+test=clear`` and ``+test=clear`` (passing)
   * - S3
     - The top's IR analysis states no load for the partitions. The ``scu_bank`` instances draw nothing, and a top grid that starves them passes.
     - Medium
     - Each partition is loaded with its full power from the sustained workload, including 2.5 mW per SRAM, spread over its strap connections. The analysis fails if a partition has no power.
     - Not yet built. The IR analysis of ``scu`` (sign-off ``ir``) comes with routing.
   * - C1
     - The 75 ps window gives a flat late spread of 1.05 x 75 + 11.5 = 90.25 ps at SS, which leaves 9.75 ps for all later change. The kit-update ECO sizes clock drivers and raises wire capacitance by 6 to 10%, and nothing balanced the clock after it. In the release run the ECO moved the flat skew from 105.0 to 88.1 ps, and a shift of the same size the other way from 90.25 ps gives 107.15 ps.
     - High
     - The top's kit-update ECO trims the leaves again to the same window on the updated wires, after its clock driver sizing and before the repairs (``5e8db00``).
     - Flat skew of the top's kit-update ECO by ``make checks-eco``: not yet run (release 1.1 stopped before the top's ECO)
   * - C2
     - A late leaf is moved onto a clock gate's input net by distance alone. If the leaf were behind a clock gate, its registers would be clocked on every cycle.
     - High
     - None needed in the flow. Only leaves whose path to the clock port holds buffers alone are moved, onto the gate's input net, which is also ungated. Split leaves behind a gate keep their pieces on the gate's output net. The plan now says so.
     - Sign-off ``equiv`` and ``rtl`` (clock gates proved as enables) in every whole sign-off run, passing in the release run
   * - C3
     - The plan let the post-route trim add a buffer ahead of the trunk's root in each round while the partitions' registers start below the window. A buffer there moves every partition register and the top of the window together, so with the partitions alone spanning more than the window the loop never ends, and it cannot correct differences between partitions.
     - Medium
     - The plan described an earlier version. The stage trims each early partition clock pin ahead of its own pin buffer (at most four rounds), takes out delay buffers ahead of the trunk, and trims leaves in at most six rounds. The plan now gives these steps.
     - Post-route ECO log of the development top of ``a23cd37``: pins 433.3 to 459.1 ps before, 470.1 to 481.0 ps after
   * - C4
     - The plan padded an early partition leaf with a ``BUFx4`` after its driver. A ``BUFx4`` then drives the whole leaf, and the routed partitions already read 56.8 to 71.7 ps of clock-pin slew at TT against 60 ps.
     - Medium
     - The plan described an earlier version. The stage inserts a copy of the leaf's driver, since a ``BUFx4`` left 72 ps on a leaf of 30 registers. The plan now says so.
     - Partition sign-off ``clocks``: 54.3 ps at TT on the release run's routed partition with the post-route ECO of ``cca6b51``
   * - C5
     - A feed buffer stands half way between the leaf's parent driver and its pieces' centre. With a leaf of 254 um cut into five pieces, the farthest piece can lie 141.6 um from the feed, longer than the 80 um buffer distance of the builder.
     - Low
     - None yet. The feed's nets are judged by sign-off's data slew limit of 320 ps at their inputs.
     - Sign-off ``electrical`` of the top in release 1.1: no clock buffer input over 320 ps (one data pin over, ``_24406_/A``)
   * - C6
     - The plan put each SRAM on the same branch of the tree as its input registers. The address and data registers sit behind the clock gate of their pipeline stage and the SRAM clock does not, so their skew is bounded only by the partition's spread of 43.6 ps, and hold repair needs up to 50 + 43.6 + 8 ps at FF.
     - Low
     - The plan now states the different branches and the hold that repair must cover.
     - Partition sign-off ``slack``: hold +4.0 ps at FF on the release run's routed partition
   * - C7
     - The power section gave the partition's SRAMs 10 mW of its 29.87 mW, while sign-off's power of the routed partition reads 22.4 mW in the SRAMs.
     - Low
     - The plan now gives 22.4 mW, an estimate from the SRAM's typical-only view.
     - Partition sign-off ``power`` (macro power 22.4 mW)
   * - C8
     - Every hold session may trim, and a trim's routing moves hold (release 1.2's trimming session went from +0.9 to -22.7 ps at FF). A third session that trims leaves hold unrepaired, as release 1.1's single session did (-21.4 ps at FF).
     - High
     - The last of the three sessions does not trim (``3fbb187``).
     - Top post-route ECO and kit-update ECO hold sessions. Releases 1.3 and 1.4 ran with the fix, and a third session ran only in release 1.3's kit-update ECO (its log was not read again for this row)
   * - C9
     - The ceiling on the partition pin trims can leave the window missed by the partitions alone. With the pins 19.8 ps apart and a 25 ps step, a pin can move only if it lies 5.7 ps below its neighbour, and the partitions' view spreads their registers over 68.6 ps.
     - High
     - None yet. A finer step for the pins (sizing the pin buffers) is not written. The window at each session is printed, and the flat skew check judges the result.
     - Flat skew of the top's kit-update ECO (``make checks-eco``), release 1.2's clone at ``3fbb187``. Release 1.7: 80.6 ps at SS and 52.8 ps at FF; release 1.6: 70.9 ps and 51.3 ps
   * - C10
     - A hold session that trims does not protect the 25 ps setup reserve. In release 1.2 setup fell from +59.5 ps after the first session to +35.0 ps after the hold sessions.
     - High
     - None kept. ``3fbb187`` repaired setup after a trim in a hold session, and that repair stopped with RSZ-0074 in the kit-update ECO's second session (a tree from the global routes that reached 1 of 3 pins), so it was taken out again. Setup below the reserve does not call a session.
     - Hold session logs, ``hold pass repaired`` lines, and sign-off ``slack``
   * - C11
     - The loads move to a new net, so each trimmed leaf is routed in full again. A new net that the incremental global route leaves without guides gets guides on M1 to M4 over its pins, off the clock layers M4 to M7.
     - Medium
     - None yet. In the kit-update ECO's first session 65 nets had no guides after the global route, of 613 trims. The plan now says the leaf is routed again.
     - Sign-off clock-pin slew of the top's kit-update ECO. Release 1.7: 42.0 ps at TT, 0 of 5,620 pins over 60 ps; release 1.6: 41.9 ps
   * - C12
     - A leaf driven by a clock gate took the fallback ``BUFx4``, which left 71.7 ps of slew on a 30-register leaf in the partition.
     - High
     - The fallback is ``BUFx12f`` (``3fbb187``). The first session of the kit-update ECO run at ``d6ed294`` still had ``BUFx4`` as its fallback.
     - Sign-off ``clocks`` of the top's kit-update ECO
   * - C13
     - The net left between a driver and its trim buffer keeps its name, so the trim reads its old extraction of the whole leaf wire, and each step looks a few ps larger than routing gives.
     - Medium
     - None. The error is a few ps against a 25 ps step, and the next session reads the routed result.
     - Clock window lines of the hold sessions
   * - C14
     - The pin ceiling is worked out again in every session, so four sessions could lift the latest pin by up to 50 ps.
     - Medium
     - Only the first two hold sessions trim now, which bounds the rise to 37.5 ps. The ceiling is not kept between sessions.
     - Pin ranges in the ``eco trim`` lines of each session
   * - C15
     - The window that called a session, 87.5 ps, corresponds to 103.4 ps of flat skew by the plan's relation.
     - Medium
     - None kept. ``3fbb187`` called a session above 84.3 ps, and ``24204d2`` went back to 87.5 ps once the first session of release 1.2's kit-update ECO read a window of 87.3 ps where flat timing of the same result read 77.1 ps of skew at SS, so the relation overstates the skew there.
     - ``eco: clock window`` lines against ``make check-clock-skew``
   * - C16
     - The ceiling test took the latest of all pins, so one pin that landed 1 ps over the ceiling blocked every later move.
     - Low
     - The test judges only the moved pins (``3fbb187``).
     - Pin trim lines of the ECO logs
   * - C17
     - Trim buffers start on their driver and are legalized beside it, up to four strong buffers within a few um, the kind of stack that raised the top's drop to 2.012% in release 1.1.
     - Low
     - None yet. Sign-off's IR check judges it.
     - Sign-off ``ir`` of the top's ECOs. Release 1.7: 1.36% and 1.82% after the post-route ECO, 1.41% and 1.90% after the kit-update ECO (VSS at a BUFx12f repair buffer in the channel between ``u_bank4`` and ``u_bank5``); release 1.6: 1.37% and 1.28%, 1.42% and 1.30%
   * - C18
     - The delay copy ahead of the trunk stopped once the partitions' registers ended less than a step (25 ps) before the top's. A copy moves them about 25.75 ps, so a route that leaves them 50.0 ps early gets one copy and keeps them 24.25 ps early. The partitions alone span 70.9 ps, so the window is about 95 ps at SS, over the 87.5 ps that calls a hold session. No session can move all eight pins when they lie within 2.5 ps, and the leaf trims only delay the top's leaves, so the window stays and the flat skew comes out near 111 ps.
     - High
     - The copy goes on while the partitions end more than half a step early (``62fad6a``), so what is left lies within half a step either way, and the leaf trims absorb a late remainder. The trial's figures (58.6 ps early, then 32.9 and 7.1 ps) give the same two copies under either rule.
     - Clock window line of the post-route ECO's first session and ``make check-clock-skew``: the trial with the trunk rows read 78.5 ps of window after two copies (record 'Top setup reserve'). Release 1.4, the first release run with ``62fad6a``, made two copies, which moved the partitions' registers from 516.1 to 588.5 ps up to 567.6 to 640.0 ps at SS beside the top's 512.2 to 629.6 ps. Its window read 85.2 ps after the ECO and its flat skew 86.4 ps at SS (record 'Release 1.4 run')
   * - C19
     - Hold sessions repair no setup, and with the setup margin their hold repair refuses a buffer that takes an endpoint below it. Release 1.3's kit-update ECO had its worst hold at FF fall from +10.1 to +3.4 ps in the routing of its second session, and a hold buffer gives about 39% of its SS delay at FF. An endpoint with less than about 16.7 ps of setup would then stay at +3.4 ps after the last session, and flat timing, which reads hold 4 to 6 ps worse, would fail.
     - High
     - The last hold session repairs hold with no setup margin (``62fad6a``), because hold is a sign-off limit and the reserve is only the plan's target. The setup that it spends shows in its ``hold pass repaired`` line.
     - Hold session logs and sign-off ``slack`` of both top ECOs. Release 1.4 ran with ``62fad6a``, but its post-route ECO needed no hold session and its kit-update ECO one, so no last session has run yet
   * - C20
     - The copy acts only when a delay buffer drives the trunk root. If the tree stage found the top's registers early and delayed them instead, the root hangs on the port net, the copy finds no buffer to copy, and the partitions stay as early as the route leaves them.
     - Low
     - None yet. Release 1.3's tree stage put its delay buffers ahead of the trunk. The ECO's ``trunk`` line prints the copies, and its window line and the flat skew check judge the result.
     - ``eco trim: trunk`` and clock window lines of the post-route ECO
   * - C21
     - The records and the plan left out what the trial measured and how the copy is bounded: the copy's result was the trim step's reading before repair and routing, the plan gave neither the limit of four copies nor that no copy follows a removal in the same session.
     - Low
     - The records 'Top trunk mirror branches' and 'Top setup reserve' say which reading each figure is, and the plan gives both bounds.
     - None, a document

   * - C22
     - The route stage created the guard's obstructions after the trunk's own route, in the same session. The router reads obstructions only in the first route of a session, so the full route did not see them. A four-cell test design routed a second net on the +2 track of a run with no violation, and release 1.4's ECO log reads the design once for two routes.
     - High
     - The trunk is routed in a stage of its own that writes ``route_trunk.odb``, and the full route reads it in a new session with the guard standing. After every guarded route an audit stops the stage if any other net has M6 within the layer's spacing of a strip. The audit stopped on release 1.4's route, which has ``u_spine_middle.dst_op_out[13]`` on the +1 track of ``clknet_bank_pair4``.
     - ``trunk guard: after the route`` line of the route stage and of every top ECO route. Release 1.5's top route was started again with this fix. Release 1.7: 0 other nets on the strips and 0 runs changed after the route and after each of the five top ECO routes; release 1.6: the same after the route and four ECO routes
   * - C23
     - A trunk net released while the guard stands is routed again off its track. The ECO's marker loop and its retry for a pin without access point release any net they name, and the test design moved a released run five tracks.
     - Medium
     - Every ECO route keeps the wires of the nets that ``eco_kept_nets`` names, which the top sets to the trunk's seven nets: the marker loop and the spacing mend pass them over, and a pin of theirs without an access point stops the stage with an error instead of releasing the net. The audit after each guarded route still names any run that moved.
     - ``trunk guard: warning`` lines of the top ECOs. Release 1.7: no such line in its five ECO routes, and the mirror pairs lie within 5.7 ps on sign-off's SPEF. Release 1.6: no such line; the top's post-route ECO kept 1,668 clock nets' wires and the trunk's runs through a pin without access point and 352 kept markers, and the mirror pairs lie within 2.3 ps on sign-off's SPEF
   * - C24
     - A trunk net whose own cell changes in an ECO lost its wire before the guard read the runs, and the guard went on with six runs and no error.
     - Medium
     - The guard reads the runs before any wire is released and stops unless all seven nets have a run.
     - ``trunk guard:`` run lines of the top ECOs
   * - C25
     - Clock nets on a strip lose their wires too, against the rule that an unchanged leaf keeps its wire.
     - Low
     - None. Such nets are named in a warning line. Release 1.4's route has none.
     - ``trunk guard: warning, ... clock nets`` lines
   * - C26
     - The wire decoder skips RECT patches and the extension of a POINT_EXT, and takes via pads as 64 nm along the track against the kit's 46 and 54 nm.
     - Low
     - None. The via pads err on the safe side, and the only RECT patch near a strip in release 1.4's route belongs to a trunk run.
     - None
   * - C27
     - Guides set aside for the trunk's route came back in reverse order.
     - Low
     - They are restored from the end of the saved list.
     - None, read in the script
   * - C28
     - A strip piece of two pitches or less is dropped at a cut, and the strips beside a run lie partly in the next gcell row, which the route stage's pad check does not cover. A design with every strip cut would stop on an empty list.
     - Low
     - A guard with no strip left stops with an error. The cut count is printed, and release 1.4's layout has none.
     - ``trunk guard: ... cuts`` line
   * - C29
     - The trunk's own route report was never read, and the make rule showed only the route's own lines.
     - Low
     - A marker in the trunk's route stops the stage, and the make rules show the guard's lines.
     - ``make scu-route`` output
