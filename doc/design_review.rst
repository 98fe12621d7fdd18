Quiberon-SCU design review
==========================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the design. Each row below is a fault shown by its failing case. All are fixed in the plan. The last column names the runs that cover each fix and whether they have run. A run named ``+test=`` belongs to the top testbench unless it is marked as a partition run, and every bench run named there passes. Rows R1 to R11 come from the review of the plan. Rows S1 to S3 are further cases in the crossing reset, the clear of all counters and the IR analysis of the top.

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
