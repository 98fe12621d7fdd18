Protocol model findings
=======================

Two Murphi models check the protocols of the bank partition before and beside its RTL. The message model follows operations, credits and records between the dispatch, one partition and the export. The sub-bank model follows one sub-bank cycle by cycle, with its coalescing buffer, scheduler, pipeline, SRAM port, record buffer and reply register. Both are run by ``make model`` with rumur, outside CI, and each run must end within five minutes with no error and every cover hit.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Model
     - Contents and size
     - Result (4 threads)
   * - ``model/scu_messages.m``
     - Dispatch with one credit counter per port, two spines, two port queues of 2, one sub-bank per port with an in-order buffer of 2 and a record reservation of 2, the partition record queue of 2, 2 record credits, the top's record slots, an export buffer of 2 flits with any stall, clear of all counters and the hold of a second ``CLEAR``. Three flits per run, each a lookup result, a read of either counter or a clear.
     - 4,453,948 states, 71 s
   * - ``model/scu_subbank.m``
     - Merge stage with the early compare, 3 buffer entries with age order and the youngest-entry chain, scheduler one cycle ahead, pick register, stages 1 to 6, SRAM input register, record buffer of 2, reply register, clear and zeroing. Two rows, 2-bit packet and byte counts, update length 1, write byte of value 3, inject of one or two bits. Four operations per run with any gaps and any ``rec_ready``.
     - 4,655,183 states, 202 s

Each message that a state does not expect stops the run: an operation at a full port queue, a credit at a full counter, a record at the top with no free slot, a clear-done record with no clear outstanding, a second clear at a sub-bank before the first's clear-done.

.. list-table:: Properties
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Ownership
     - No queue, buffer, credit counter, record buffer or export buffer overflows. The reply register is never written while full. The SRAM port carries one access per cycle.
   * - Data
     - Each read reply equals the reference value at the moment its operation was taken, with the ECC status of that moment. When the sub-bank is idle, every row of the SRAM equals the reference, counts and pending injected error alike.
   * - Order
     - Records of one row (one counter) leave in operation order. No clear-done record overtakes the reply of a read taken before the clear. The two flits of a reply leave together.
   * - Loss and duplication
     - Every read gets exactly one reply. No record is produced for an operation that was not sent.
   * - Deadlock
     - From every reachable state a quiet state (every operation done, every record out) can still be reached, including with a clear in flight and after any export stall (rumur liveness).

Rules fixed by the models
-------------------------

With the rules below both models pass. The RTL follows them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - SRAM port
     - A pick at k loads the read into the SRAM input registers at the end of k, and its write at the end of k+6. No pick is made at k+6. The scheduler, choosing in cycle j-1 for cycle j, picks nothing while stage 5 is valid.
   * - Row hold
     - The scheduler compares entry rows with stages 1 to 4. Stage 5 needs no compare, because its write-back slot blocks every pick. The entry picked in the current cycle needs none, because the other entries of its row wait behind it. The first pick of the same row after a pick at k can be at k+7.
   * - Older entry of the row
     - Each entry keeps the index of the youngest entry of its row at its allocation and a waiting flag, cleared when that entry is picked. An entry allocated while the youngest of its row is being picked does not wait, and is held by the row compare instead. Each entry also has a youngest flag, set at allocation and cleared when a later entry of the row is allocated.
   * - Early compare
     - In the cycle in which an operation is at the port head, its row is compared with every entry that is valid, youngest of its row and not in the pick register. When the operation in the merge stage allocates an entry for the same row in that cycle, the new entry is the target instead. The one-hot result is registered with the operation.
   * - Merge
     - An update merges into its target when the target is an update entry, is not in the pick register, and has packet delta bit 23 and byte delta bit 31 clear. Otherwise it allocates the lowest free entry. Kinds 1 to 5 always allocate, kind 6 allocates nothing, and kind 7 is taken and dropped.
   * - Read pick
     - A read or read-clear entry may be picked only when no read or read-clear is in the pick register or in stages 1 to 5, and the reply register is empty.
   * - Oldest first
     - Of the entries that may be picked, the oldest is picked, from an age matrix of COALESCE_DEPTH(COALESCE_DEPTH-1)/2 bits written at each allocation.
   * - Record reservation
     - The record buffer has 4 slots. A pick is allowed when the records waiting plus the RMWs in the pick register and stages 1 to 5 are at most 3. At most 4 RMWs are in flight, so a sub-bank picks at most 4 RMWs in 10 cycles (0.4 per cycle) while no records wait. Stage 5 is counted although its record is decided in that cycle, because it blocks the pick anyway.
   * - Record timing
     - The record is formed in cycle k+5 and written into the record buffer at the end of that cycle. An RMW without a record frees its slot at the same edge. Records leave in pick order.
   * - Ready
     - ``in_ready`` is a register. It is high in cycle t+1 when no clear was taken at t, no clear waits and no zeroing runs at t+1, and the entries valid at t+1, plus one for an operation taken at t, plus one, do not exceed COALESCE_DEPTH. A pick at t+1 is not counted.
   * - Clear
     - A clear is taken like any other operation and then holds ``in_ready`` low. Zeroing starts when the merge stage, the buffer, the pipeline (pick register and stages 1 to 6) and the record buffer are empty, and writes one row per cycle. ``in_ready`` and ``idle`` rise together in the cycle after the last zero write is loaded, so ``idle`` is high for at least that cycle before a later operation is taken.
   * - Record path
     - A clear-done record is placed only after every sub-bank has finished its zeroing, and a sub-bank starts zeroing only when its own records have left. A reply is formatted at the top only when both flits fit. The export buffer must hold at least two flits.

Test cases
----------

Each counterexample that the models produced, when one of the rules above was removed, is a test case. The sub-bank cases give the edge at which the sub-bank takes each operation, counted from the first operation of the case. Testbenches at the partition or the top add their fixed latency and should sweep every offset from 0 to 12 around the one given, with the record path stalled and free. Rows A and B are any two rows of one sub-bank.

.. list-table:: Sub-bank cases
   :header-rows: 1
   :widths: 8 22 42 28

   * - Case
     - Rule removed
     - Sequence
     - Expected outcome
   * - SB1
     - Compare with stage 4
     - Update of A at 0, update or read of A at 5.
     - Both updates counted, and the read returns the first.
   * - SB2
     - SRAM port rule
     - Update of A at 0, update of A or B at 6.
     - Both counters correct.
   * - SB3
     - No merge into the entry in the pick register
     - Update of A at 0, update of A at 2.
     - A holds both updates.
   * - SB4
     - Older-entry rule (R7)
     - Read of A at 0, read of B at 1, update of B at 2, record path stalled from 9 for at least one cycle.
     - The reply for B excludes the update taken after it. B then holds the update.
   * - SB5
     - Older-entry rule, no compare with the pick register
     - Update of A at 0, read of A at 1.
     - The reply includes the update.
   * - SB6
     - Reply register test on the register alone (R6)
     - Read of A at 0, read of B at 1, record path stalled from 9 for several cycles.
     - Two replies, each with its own row, tag and counts.
   * - SB7
     - Direct compare with the entry allocated in the same cycle
     - Update of A at 0, update of A at 1.
     - A holds both updates.
   * - SB8
     - Exclusion of the pick register from the early compare
     - Update of A at 0, update of A at 3.
     - A holds both updates.
   * - SB9
     - Reservation counting waiting records only
     - Single-bit errors injected into five rows, then with the record path stalled one update to each of the five rows on consecutive edges.
     - Five error records with status 1, none lost, after the stall.
   * - SB10
     - Drain before zeroing
     - Update of A at 0, clear at 6, read of A after the clear.
     - The read returns zero.
   * - SB11
     - Delta saturation
     - Byte count of A written to 0xF000_0000, records waiting in the record buffer with the record path stalled, then 70,000 updates of 65,535 bytes to A.
     - The byte delta stops merging at bit 31 and a new entry takes the rest. A wraps once and holds the exact sum.

.. list-table:: Message cases
   :header-rows: 1
   :widths: 8 22 42 28

   * - Case
     - Rule removed
     - Sequence
     - Expected outcome
   * - MS1
     - Zeroing only after the sub-bank's records have left
     - Read of counter C, then ``CLEAR``, with the export stalled until both have reached the partition.
     - The reply leaves before the clear-done record.
   * - MS2
     - Reservation of RMWs in flight
     - Operations on one counter C that each give a record, taken back to back with the export stalled: write of the byte count to 0xFFFF_FF00, an update of 256 bytes, an inject of one check bit, a second update and a read.
     - A wrap record, an error record with status 1 and the reply, in that order, none lost.
   * - MS3
     - Hold of a second ``CLEAR``
     - ``CLEAR``, ``CLEAR`` on consecutive flits.
     - Two clear-done records. The second clear reaches the partitions only after the first clear-done record has been formatted.
   * - MS4
     - Credit returned when an operation leaves its queue
     - Lookup results and a read to one port while its sub-bank takes nothing.
     - ``lk_ready`` falls. No operation is lost.
   * - MS5
     - Reply written only with two free export entries
     - A wrap record and a reply reach the top while the export buffer has one free entry.
     - The two flits of the reply leave in adjacent transfers.

Limits of the models
--------------------

The message model has one partition, one sub-bank on each port (two of four), queues of 2 where the design has 8, and 2 record credits where it has 4. The sub-bank in it keeps operation order and reserves a record slot for each operation in flight, and its merging, holds and pipeline timing are left to the sub-bank model. Message delays are arbitrary, so every credit loop latency is covered, but throughput is not measured. Four flits per run did not finish in five minutes.

The sub-bank model has 3 entries, 2 rows and a record buffer of 2 where the design has 4, and counts of 2 bits. Update lengths are 1, so the packet and byte deltas differ only after a write byte, and write packet count is left out as the mirror of write byte count. The ECC code is reduced to the status of each row. Five operations per run did not finish in five minutes. Scan, clock gating and the 256-row zeroing (2 rows in the model) are not modeled.
