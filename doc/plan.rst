Quiberon-SCU design plan
========================

Quiberon-SCU counts packets and bytes by interface and class for one forwarding pipeline of the router. Each route lookup result updates one counter in the source-class matrix and one in the destination-class matrix. The 8,192 counters are held in 32 single-port SRAMs, four in each of eight hardened bank partitions placed in one row. The top takes results and commands from the lookup engine on the north edge and sends replies and records to the egress queue manager on the south edge. The ports, flits, records and reset rules are given in the interface specification and are not repeated here.

Design
------

A flit taken on ``lk_`` is registered at the pins, decoded and hashed at the centre of the north band, and dispatched to one or two of the 16 partition ports, or to all of them for a clear. Each partition has a source port and a destination port. The operations travel to the partitions on a registered spine in the north band and wait in the port queues. A partition has four sub-banks. Each sub-bank merges repeated updates of a counter in its coalescing buffer and applies them to its SRAM in a read-modify-write (RMW) pipeline that corrects and re-encodes the ECC word. Replies and records leave the south edge of the partition, travel to the centre on a registered merge chain in the south band, are formatted there, and cross into ``mgmt_clk`` through an asynchronous FIFO to the ``ex_`` pins.

.. list-table:: Modules
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function
   * - ``scu``
     - Top level: intake, command decoder, striping hash, dispatch, spine, export merge and crossing
   * - ``scu_bank``
     - Bank partition, hardened, instances ``u_bank0`` to ``u_bank7`` from west to east. Parameter ``COALESCE_DEPTH`` defaults to 8 (range 8 to 24), and the top sets no override.
   * - ``scu_subbank``
     - Sub-bank: coalescing buffer, scheduler, RMW pipeline, record buffer and reply register
   * - ``scu_sram``
     - Wrapper of ``fakeram_256x64`` (256 words of 64 bits, read data registered in the macro)
   * - ``scu_clock_gate``
     - Wrapper of ``ICGx1_ASAP7_75t_L`` with ENA = enable | ~rst_n and SE = ``scan_en``
   * - ``scu_sync``
     - Two-flop synchronizer of one bit, not a scan flop
   * - ``scu_reset_sync``
     - Reset synchronizer with asynchronous assertion, synchronous release and a ``test_mode`` bypass

The core clock ``clk`` has a period of 909 ps and ``mgmt_clk`` a period of 2.0 ns. The modes are ``func`` and ``shift`` (scan shift with both clocks at 100 MHz). All registers except the synchronizers are scan flip-flops with a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.

Counter organization
--------------------

A counter index is {matrix, interface[5:0], class[5:0]}. The striping hash gives its place in the partitions.

.. list-table:: Striping hash
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - Partition (3 bits)
     - interface[2:0] XOR class[2:0]
   * - Sub-bank (2 bits)
     - {matrix, interface[3] XOR class[3]}
   * - Row (8 bits)
     - {interface[5:0], class[5:4]}

The top applies the inverse to every record that it formats.

.. list-table:: Inverse hash
   :header-rows: 1
   :widths: 30 70

   * - Index field
     - Value
   * - matrix
     - sub-bank[1]
   * - interface[5:0]
     - row[7:2]
   * - class[5:4]
     - row[1:0]
   * - class[3]
     - sub-bank[0] XOR row[5]
   * - class[2:0]
     - partition XOR row[4:2]

Eight partitions of four sub-banks of 256 rows give 8,192 places, and the inverse recovers each index field, so the hash is a bijection. Source counters use sub-banks 0 and 1 (port ``src``) and destination counters use sub-banks 2 and 3 (port ``dst``), so the two updates of one result never meet in one sub-bank. For a fixed class, the eight interfaces that share interface[5:3] land in eight different partitions. With classes spread evenly, each sub-bank receives 1/16 of an update per cycle.

.. list-table:: Counter word
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 63:40
     - Packet count, 24 bits
   * - 39:8
     - Byte count, 32 bits
   * - 7:0
     - Check bits

Data bit i of the code is word bit i + 8.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Intake
     - Registers ``lk_valid`` and ``lk_data`` at the pins. ``lk_ready`` comes from a register. A skid buffer of three flits follows the pin register.
   * - Command decoder
     - Sorts flits by kind and holds ``CONTROL``, the clear state, the status request and the dropped-flit count
   * - Striping hash
     - Index to {partition, sub-bank, row}, in the same register stage as the decoder
   * - Dispatch
     - One credit counter per partition port (16). Applies ``COUNT_EN``, forms the operations and loads the dispatch register at the centre.
   * - Spine
     - One register stage in each direction for every partition, in three groups in the north band
   * - Export merge
     - A merge node per partition in the south band, chained toward the centre in each half, a 2:1 merge at the centre, and the formatter with the inverse hash
   * - Crossing
     - Asynchronous FIFO of 16 entries of 65 bits and the two-flit ``ex_`` output stage in ``mgmt_clk``

The path from the pins to a partition is: pin register, skid buffer (bypassed when empty), decode and hash register, dispatch register at the centre, spine stage 2 in the north band, and the arrival register of the port queue inside the partition. Credits and ``idle`` return through one register stage, placed with spine stage 2.

Intake
~~~~~~

``lk_ready`` is registered, so it falls one cycle after the intake decides to stop. The rule that sets it counts the flits in the skid buffer and in the pin register, and gives no credit for a flit that the decode register takes in the same cycle. This keeps the dispatch decision out of the ``lk_ready`` path. Without that credit the skid buffer must hold every flit already counted plus the one that the registered ``lk_ready`` still admits, so it has three entries. ``lk_ready`` is set for the next cycle when the skid buffer, the pin register and ``lk_ready`` itself account for at most two flits. When the skid buffer is empty the pin register feeds the decoder directly. After a core reset ``lk_ready`` stays low until all eight partitions have reported ``idle``.

Decoder and dispatch
~~~~~~~~~~~~~~~~~~~~

A lookup result needs the source port of partition interface[2:0] XOR source class[2:0] and the destination port of partition interface[2:0] XOR destination class[2:0]. A counter command needs the source port for matrix 0 or the destination port for matrix 1 of one partition. A clear of all counters needs all 16 ports in the same cycle. The dispatch takes a flit from the decode register only when each port that it needs has a credit, and spends one credit on each. Otherwise the flit waits and the intake fills. An update carries the packet length in payload bits 15:0 and adds one packet.

``COUNT_EN`` is applied at dispatch. While it is 0, a lookup result in the decode register needs no port and is taken with no effect. A ``CONTROL`` write takes effect when the dispatch takes it, so every flit behind it sees the new value. Every flit behind a ``CLEAR`` waits in the decode register until the clear-done record has been formed, so that no partition takes an access behind the clear while another is still clearing, and the records of those accesses leave after the clear-done record. A second ``REPORT`` waits until the status record of the first has been formed.

Spine
~~~~~

Spine stage 2 is built in three groups: partitions 0 to 2, partitions 3 and 4, and partitions 5 to 7. Each group has one source-operation bus and one destination-operation bus of 50 bits, shared by its partitions, and a valid bit for each port of each partition. A partition takes the operation on a bus only when its own valid bit is set. The dispatch register at the centre drives the buses of all three groups. The group of partitions 0 to 2 is placed between the middles of partitions 1 and 2, the group of partitions 5 to 7 between the middles of partitions 5 and 6, and the group of partitions 3 and 4 above their pins at the centre. Each group also returns the credits and ``idle`` of its partitions through one register.

A cut through the north band on either side of the centre crosses 116 spine wires: two 50-bit operation buses, six valid bits, six credits, three ``idle`` bits and the reset of the group.

Export merge
~~~~~~~~~~~~

Each partition delivers its records to a merge node in the south band below its south-edge pins. A node holds four record slots for its partition, one for each record credit, and returns a ``rec_credit`` pulse from a register for each slot that it frees. The nodes of one half form a registered chain toward the centre, eastward from partition 0 to 3 and westward from partition 7 to 4. The centre merge takes the two chains and feeds the formatter. Each node, the centre merge and the formatter load their output register only when it is empty, so each moves one record every two cycles. That is 0.5 record per ``clk`` cycle (550 million per second), above the export rate of one flit per ``mgmt_clk`` cycle (500 million per second, 0.45 per ``clk`` cycle).

Under contention a node gives the upstream chain one turn for each partition upstream of it, then its own slots one turn. Every partition of a half therefore gets an equal share of the chain. The centre merge alternates between the halves, so each partition gets one eighth of the export when all are busy. Records of one partition keep their order through the nodes and the centre, which keeps the order of records of one counter (see Record path).

The formatter forms the status record. After each status record the merge has the next turn if it has a record waiting, so a run of ``REPORT`` writes delays a record from the merge by at most one status record. It applies the inverse hash and the record rules of the interface specification. ``WRAP_EN`` and ``CORR_EN`` act at this point. When ``WRAP_EN`` is 0 a wrap record is turned into an error record or dropped, by its ECC status, and when ``CORR_EN`` is 0 an error record with status 1 is dropped. The formatter counts the clear-done records of the partitions and writes one clear-done record when it has one from each of the eight.

Crossing and ``ex_`` stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing FIFO has 16 entries of 65 bits, a flit and a first-flit mark. Its write side is in ``clk`` at the south centre and its read side in ``mgmt_clk``. The pointers have 5 bits in Gray code and cross through ``scu_sync``. The write side takes a record as a reply when its first flit has kind 0. It writes a reply only when two entries are free, and writes its two flits in consecutive cycles. On the write side the read pointer is converted to binary and registered after its synchronizer, which makes the room test one cycle more cautious. The ``ex_`` stage holds two flits and drives the pins from registers. It recognizes a reply header by its first-flit mark and kind 0, and raises ``ex_valid`` on a header only when it also holds the counts flit, so no stall or reset can split a reply. ``lk_ready`` and ``ex_valid`` are gated after their pin registers by their own domain's reset, which is asserted asynchronously.

Bank partition
--------------

A partition contains two port queues, four sub-banks, a record arbiter, a record queue and the record output register. Sub-banks 0 and 1 sit at the west edge beside their SRAMs and sub-banks 2 and 3 at the east edge. Every partition input goes straight to a register and every output comes from one.

Port queues
~~~~~~~~~~~

Each port has an arrival register at the pins and a queue of 8 operations behind it. The head of a queue goes to sub-bank 0 or 1 (port ``src``) or 2 or 3 (port ``dst``) by operation bit 46. When the queue is empty the head is taken straight from the arrival register. A credit pulse is registered when an operation leaves its queue and appears on ``src_credit`` or ``dst_credit`` in the next cycle. The head waits while its sub-bank cannot take it.

Coalescing buffer
~~~~~~~~~~~~~~~~~

Each sub-bank has a coalescing buffer of ``COALESCE_DEPTH`` entries, 8 as built (see Partition size and coalescing depth). An age matrix of COALESCE_DEPTH(COALESCE_DEPTH-1)/2 bits, written at each allocation, keeps the entries in age order.

.. list-table:: Coalescing buffer entry
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Content
   * - valid
     - 1
     -
   * - row
     - 8
     - Fixed at allocation
   * - kind
     - 3
     - Operation kind, fixed at allocation
   * - packet delta
     - 24
     - Packets to add, or the packet count of a write packet count
   * - byte delta
     - 32
     - Bytes to add, the byte count of a write byte count, the tag of a read or read-clear in bits 5:0, or the inject mask in bits 7:0
   * - youngest
     - 1
     - Set at allocation, cleared when a later entry of the row is allocated
   * - waiting
     - 1
     - An older entry of the row has not been picked
   * - older entry
     - log2(COALESCE_DEPTH)
     - Index of the youngest entry of the row at allocation, fixed at allocation

An update merges into the youngest entry of its row when that entry is an update, is not picked in this cycle, and neither delta has its top bit set (packet delta bit 23, byte delta bit 31). Otherwise the update allocates the lowest free entry. Reads, read-clears and diagnostic writes always allocate their own entry. ``in_ready`` of the sub-bank is a register that leaves room for the operation in the merge stage and one more, and the queue head waits while it is low.

The row compare is made one cycle early, from the head of the port queue, against every valid entry that is youngest of its row and not being picked. The one-hot result is registered with the operation in the merge stage. When the operation in the merge stage allocates an entry for the same row in that cycle, the new entry is the target instead. The merge cycle keeps the one-hot select, the 24-bit and 32-bit add and the entry enable. This loop (``merge_hit`` to ``entry_bytes``) is the longest path of the partition and has its own budget (see Timing budgets).

A delta with its top bit clear plus one update stays below 2\ :sup:`24` packets and 2\ :sup:`32` bytes, so a delta never carries out, and a count can wrap at most once in one combined addition.

RMW pipeline
~~~~~~~~~~~~

The scheduler chooses in cycle k-1 the entry to pick at k, so the pick is a register at the start of the pick cycle. The fields of the picked entry are copied into the pipeline at the end of cycle k, and the entry is freed.

.. list-table:: Sub-bank cycle table
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - k
     - Pick, SRAM input registers loaded with the read (address, chip enable)
   * - k+1
     - SRAM samples the read
   * - k+2
     - Read data registered beside the SRAM
   * - k+3
     - Syndrome
   * - k+4
     - Correction and double-error detect
   * - k+5
     - 24-bit and 32-bit add of the deltas, carries give the wrap flags, reply value and record taken
   * - k+6
     - Encode, SRAM input registers loaded with the write
   * - k+7
     - SRAM samples the write

.. list-table:: Operation kinds in the sub-bank
   :header-rows: 1
   :widths: 25 40 35

   * - Kind
     - Word written at k+7
     - Record formed at k+5
   * - 0 update
     - Word read plus the deltas
     - Wrap record if a count carried out, else error record if the status is 1 or 2
   * - 1 read
     - Word read, corrected
     - Read reply
   * - 2 read-clear
     - Zero
     - Read reply
   * - 3 write packet count
     - Packet count from the entry, byte count kept
     - Error record if the status is 1 or 2
   * - 4 write byte count
     - Byte count from the entry, packet count kept
     - Error record if the status is 1 or 2
   * - 5 inject check error
     - Word read, re-encoded, check bits XOR the mask
     - Error record if the status is 1 or 2

A word with status 2 is taken as zero at k+4, before the add. Kind 6 is the clear of all counters, described in its own section. The partition forms wrap and error records whatever ``CONTROL`` holds, and the top drops or converts them.

Scheduler and holds
~~~~~~~~~~~~~~~~~~~

A pick at k holds its row until pick cycle k+7, the first pick whose read (k+8) follows the write at k+7. The write of a pick at k loads the SRAM input registers at k+6, so no pick is made at k+6. Each RMW uses the SRAM port twice, and a sub-bank completes at most one RMW every two cycles on average.

An entry may be picked at k when all of the following hold:

* its row is not held, that is no entry of the row was picked from k-6 to k-1,
* no older entry of its row is waiting,
* no pick was made at k-6,
* the record reservation has room for it beside every RMW in flight,
* for a read or read-clear, no other read is in flight and the reply register is empty.

Of the entries that may be picked, the oldest is picked. An entry allocated for a held row waits like any other.

Record reservation and reply register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sub-bank has a record buffer of 4 entries, kept in pipeline order. An entry holds kind, row, tag, read-clear, ECC status and the two wrap flags (21 bits). Each RMW reserves a slot at its pick. The slot is released at k+6 when the RMW forms no record, or when its record leaves to the record arbiter. The 56 bits of counts of a read reply are written at k+5 into the reply register of the sub-bank and join the reply when it leaves the record buffer. Holding the counts in one register keeps the record buffer 21 bits wide.

Record path
~~~~~~~~~~~

Each sub-bank offers the record at the head of its record buffer with its sub-bank number and, for a reply, the counts from its reply register, which is freed when the reply leaves. The record arbiter takes one record per cycle from the four sub-banks in round-robin order and writes it into the record queue of 4 entries. While every sub-bank has a record waiting, any four records in a row come from four different sub-banks. The output register sends the head of the queue on ``rec_data`` when a record credit is available, with ``rec_valid`` high for one cycle for each record. The partition starts with 4 record credits and gains one for each ``rec_credit`` pulse, which is registered at the pin.

A counter lives in one sub-bank. Its operations issue in arrival order, because no entry issues while an older entry of its row waits and updates merge only into the youngest entry of their row. Its records enter the record buffer in pipeline order, leave the sub-bank in that order, and keep it through the partition and the merge. This gives the order of records of one counter that the interface specification requires.

Partition latencies
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Response
   * - Operation on ``src_op`` or ``dst_op`` in cycle t
     - Offered to its sub-bank in t+1 when the queue is empty
   * - Operation taken by its sub-bank in t+1
     - Credit pulse on ``src_credit`` or ``dst_credit`` in t+2
   * - ``rec_credit`` pulse in cycle t
     - Record credit usable in t+2
   * - Record credit spent in cycle t
     - ``rec_valid`` high for one cycle in t+1
   * - ``rst_n`` falls or rises
     - The partition enters or leaves reset one cycle later. Credits, ``rec_valid`` and ``idle`` can still change for two cycles after ``rst_n`` falls.
   * - Queues and sub-banks become empty
     - ``idle`` rises one cycle later, from a register
   * - Last sub-bank takes a clear in cycle t
     - Clear-done record enters the record queue in t+2 or later, once all four sub-banks are idle

ECC code
--------

The counter word is a (64,56) Hsiao SEC-DED code. The columns of the parity-check matrix for data bits 0 to 55 are the 56 8-bit vectors of weight 3 in increasing numeric order (bit 0 is 8'h07, bit 1 is 8'h0B, bit 2 is 8'h0D, bit 3 is 8'h0E, bit 4 is 8'h13, and bit 55 is 8'hE0). Check bit j has the column 1 << j. Check bit j is the XOR of the data bits whose column has bit j set. The all-zero word is a codeword, and the zeroing writes it.

There are 56 vectors of weight 3 in 8 bits, one for each data bit. Each check bit covers 21 data bits, so each check is a 21-input XOR tree, short enough to leave the syndrome in one cycle.

.. list-table:: Syndrome decode (syndrome = check bits read XOR check bits of the data read)
   :header-rows: 1
   :widths: 40 40 20

   * - Syndrome
     - Action
     - Status
   * - Zero
     - None
     - 0
   * - Equal to a data column
     - That data bit is inverted
     - 1
   * - Weight one
     - Check bit in error, data kept
     - 1
   * - Any other value
     - Value taken as zero
     - 2

Two bit errors give a nonzero syndrome of even weight and are always detected. Every weight-3 syndrome is a data column and is corrected.

Flow control
------------

Credit loop
~~~~~~~~~~~

The dispatch keeps one credit counter per partition port, starting at 8, the depth of the port queue. The loop from a dispatch decision to the returned credit being usable is 6 cycles, one less than the 7 allowed.

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - 0
     - Dispatch decision from the decode register, credit spent, dispatch register loaded
   * - 1
     - Spine stage 2 loaded
   * - 2
     - Operation at the partition pin, arrival register loaded
   * - 3
     - Earliest departure from the queue, credit pulse registered in the partition
   * - 4
     - Credit pulse at the partition pin, spine return register loaded
   * - 5
     - Credit counter incremented
   * - 6
     - Credit usable by the dispatch

A port that takes one operation per cycle has at most 6 credits out at a time, so the 8 entries sustain the full rate with two entries to spare, which cover a queue head that waits.

Sub-bank rates
~~~~~~~~~~~~~~

A sub-bank completes at most one RMW every two cycles. With classes spread evenly it receives 1/16 of an update per cycle. When all traffic names one interface and class pair, one source and one destination sub-bank each receive one update per cycle for a single row. The row is held for 7 cycles after each pick, so the updates of those cycles merge into one waiting entry and the sub-bank makes one RMW every 7 cycles. Neither case fills the coalescing buffer, and the port queue head leaves every cycle.

Record reservation
~~~~~~~~~~~~~~~~~~

A record slot is held from the pick to k+6 at least. With 4 slots a sub-bank can pick 4 RMWs in a row and must then wait for the released slots and for the SRAM port, which still gives at least 0.4 RMW per cycle when no records are formed. The single-pair load needs 1/7 and the even load 1/16. When the export stalls, the record buffers fill, the reservation stops the picks, and the coalescing buffers absorb the updates.

Reply register
~~~~~~~~~~~~~~

A read is picked only when no other read is in flight and the reply register is empty, so each sub-bank has at most one reply inside it and returns at most one reply about every 8 cycles. The export takes at most one flit per ``mgmt_clk`` cycle, that is one two-flit reply every 4.4 ``clk`` cycles for the whole block. Reads spread over the sub-banks are therefore limited by the export, and a run of reads to one sub-bank by its reply register. The interface specification leaves the read rate free and only states that a long run of reads lowers ``lk_ready``.

Record credits
~~~~~~~~~~~~~~

A record credit is spent in cycle 0, when the partition output register is loaded. The record is on ``rec_valid`` in cycle 1 and is written into its slot in the merge node at the end of that cycle. The node can forward it in cycle 2 and then registers the ``rec_credit`` pulse, which is at the partition pin in cycle 3. The partition registers the pulse at the pin, increments its count at the end of cycle 4, and can spend the credit again in cycle 5. Four credits over this loop of five cycles allow 0.8 record per cycle from each partition, more than a merge node forwards.

Crossing FIFO
~~~~~~~~~~~~~

A write is seen on the read side after at most three ``mgmt_clk`` edges. A read is seen on the write side after at most three ``clk`` edges and the binary register. The pointer round trip is therefore about 4 ``mgmt_clk`` and 4 ``clk`` cycles, 11.6 ns or 6 flit times, so 6 entries keep the ``ex_`` stream at one flit per cycle. The other 10 of the 16 entries absorb bursts of records from the merge.

No record is lost in a stall. When ``ex_ready`` stays low, the FIFO fills, the merge chain stops, the node slots fill and no record credit returns. The record queues and record buffers of the partitions fill, the reservation stops the picks, the coalescing buffers fill, the port queues stop, the dispatch runs out of credits and ``lk_ready`` falls.

Clear of all counters
---------------------

A write of 1 to ``CLEAR.START`` is dispatched as an operation of kind 6 on all 16 partition ports in the same cycle, with one credit spent on each. The clear is an ordered operation.

1. At the head of a port queue the clear is offered to both sub-banks of the port. Each sub-bank takes it when its input is ready. The clear leaves the queue, returning its credit, once both have taken it, and the port then offers nothing more until step 4.
2. A sub-bank that has taken the clear takes nothing else. It finishes all earlier operations, until its merge stage, buffer, pipeline and record buffer are empty.
3. The sub-bank then writes the zero codeword to its 256 rows, one per cycle, and reports itself idle.
4. When all four sub-banks have taken the clear and are idle, the partition places one clear-done record in its record queue, and both ports take later operations again. The clear-done record goes ahead of sub-bank records in the arbiter. Every record of an earlier operation is already in the queue or sent, because a sub-bank is idle only when its record buffer is empty.
5. The top writes one clear-done export record when it has received a clear-done record from each of the eight partitions.

The decoder holds every flit behind a ``CLEAR`` write until the clear-done export record has been formed (see Decoder and dispatch). The top waits for these completions and does not use ``idle`` for a clear, because ``idle`` can be high before a clear reaches the partition and can fall again after it.

After a core reset each sub-bank zeroes its 256 rows in the same way, and the partition raises ``idle`` when all four are done and its queues are empty.

Resets
------

Reset domains
~~~~~~~~~~~~~

``rst_n`` enters ``scu_reset_sync`` in ``clk`` at the north centre. Its output asserts at once and releases two ``clk`` edges after the pin rises, or three when the first edge misses the release. It gates ``lk_ready`` at once, reaches the write side of the crossing through a ``scu_sync``, and starts the reset pipeline. The pipeline has a register at the centre, which resets the intake, decoder, dispatch, centre merge and formatter, a register for each spine group, and a register for each partition in the north band, which also resets the partition's merge node. Inside the partition one more register drives its reset. The pipeline delays assertion and release alike, so each partition sees the reset for as long as the synchronizer output does, four cycles later.

``mgmt_rst_n`` enters a second ``scu_reset_sync`` in ``mgmt_clk`` at the south centre. Its output gates ``ex_valid`` at once, resets the ``ex_`` stage, and reaches both sides of the crossing through a ``scu_sync`` in each clock.

The clock gate wrapper opens its clock while its synchronous reset is asserted (ENA = enable | ~rst_n). The ICG latches ENA while the clock is low, so a register behind a closed gate receives the edge that applies its reset. One edge of reset is counted for opening the gate and one for the reset itself.

Crossing flush
~~~~~~~~~~~~~~

Each side of the crossing learns of every reset through a ``scu_sync`` in its own clock, the reset of its own domain included. An asynchronously asserted reset at a Gray pointer register could advance the pointer without writing its entry, so the pointers and the entry enables only see resets that change in step with their clock. The ports are still gated at once, as described above. The pointers and the handshake flags have no reset, and every flush leaves them known. A pointer is cleared only after both sides have stopped, through a four-phase handshake.

.. list-table:: Handshake signals
   :header-rows: 1
   :widths: 20 15 65

   * - Signal
     - Driven in
     - Meaning
   * - ``write_halt``
     - ``clk``
     - Writes are stopped until the flush is complete
   * - ``write_cleared``
     - ``clk``
     - The write pointer has been cleared. Held while ``write_halt`` is high or ``read_clear`` is seen high.
   * - ``read_clear``
     - ``mgmt_clk``
     - The read pointer has been cleared. Follows ``write_halt`` as seen on the read side.
   * - ``read_request``
     - ``mgmt_clk``
     - Raised by the read side on its own reset and held until ``read_clear`` rises, so that a short management reset still ends in a flush

``write_halt`` and ``read_request`` cross to the other side through ``scu_sync``, and so does ``read_clear``. ``write_cleared`` stays on the write side. In the table below Tc is the ``clk`` period and Tm the ``mgmt_clk`` period. A ``scu_sync`` output follows its input within three edges of its own clock, and a register adds one edge.

.. list-table:: Flush sequence
   :header-rows: 1
   :widths: 8 10 57 25

   * - Step
     - Side
     - Action
     - Latest, after the reset falls
   * - 1
     - Both
     - The port of the reset's own domain (``lk_ready`` or ``ex_valid``) is gated.
     - At once
   * - 2
     - Write
     - The write side sees the core reset, the management reset or ``read_request``, and new writes stop. The second write of a reply is abandoned and the reply stays in the formatter.
     - 3 Tc
   * - 3
     - Write
     - ``write_halt`` rises.
     - 4 Tc
   * - 4
     - Read
     - The read side sees ``write_halt`` and reads stop at once. A reply header in the ``ex_`` stage that was never offered is dropped.
     - 4 Tc + 3 Tm
   * - 5
     - Read
     - The read pointer is cleared and ``read_clear`` rises.
     - 4 Tc + 4 Tm
   * - 6
     - Write
     - The write side sees ``read_clear``. At the next edge the write pointer is cleared and ``write_cleared`` rises. The flush is complete.
     - 8 Tc + 4 Tm

After the reset is released the handshake returns to rest in three steps.

.. list-table:: Release
   :header-rows: 1
   :widths: 8 10 82

   * - Step
     - Side
     - Action
   * - 7
     - Write
     - ``write_halt`` falls once ``write_cleared`` is high and neither reset nor ``read_request`` is seen.
   * - 8
     - Read
     - When ``write_halt`` is seen low, ``read_clear`` falls. Reads resume once no reset or request is present on the read side.
   * - 9
     - Write
     - When ``read_clear`` is seen low, ``write_cleared`` falls and writes resume, at most 11 Tc + 4 Tm after ``rst_n`` rises and 11 Tm + 8 Tc after ``mgmt_rst_n`` rises.

The read side uses the write pointer as soon as it resumes, so the write pointer is cleared one cycle before ``write_halt`` falls and has passed its synchronizer when the fall is seen. The write side uses the read pointer only after ``read_clear`` is seen low again, so step 5 needs no such delay. If ``read_clear`` is still seen high from an earlier flush when ``write_halt`` rises, the write pointer is cleared again at once. This is harmless because no write has been made since the earlier clear, so both pointers are still zero. A side that starts in any state completes the sequence while the reset lasts, so a random start state is flushed too.

A core reset alone leaves the records in the ``ex_`` stage (two flits), which are offered and leave as usual. A management reset alone leaves the core domain running, and its records wait in the formatter and the merge until step 9.

Minimum lengths
~~~~~~~~~~~~~~~

The interface specification, section Resets, gives both resets the same minimum length L, at least 32 ``clk`` cycles and at least 8 ``mgmt_clk`` cycles. L must cover the flush from any start and the reset reaching every register.

By the flush sequence the flush takes T <= 8 Tc + 4 Tm from the fall of either reset, whatever state the handshake starts in. With L >= 32 Tc and L >= 8 Tm, 8 Tc <= L/4 and 4 Tm <= L/2, so T <= 3L/4 for any ratio of the two clocks, and the flush ends while the reset is still asserted. At the nominal periods T is at most 15.3 ns, and L is at least 29.1 ns (32 ``clk`` cycles, against 16 ns for 8 ``mgmt_clk`` cycles). In ``shift`` mode both periods are 10 ns, and T is at most 120 ns of the 320 ns.

The registers of the top take the reset at most three ``clk`` edges after the synchronizer output asserts: one through the centre register, one to open a closed clock gate and one for the reset itself. The partitions see the same reset four cycles later and for the same length. Both are far inside 32 cycles.

Start-up
~~~~~~~~

After ``rst_n`` rises, the sub-banks zero their rows and ``lk_ready`` rises when every partition has reported ``idle``. The counts below are ``clk`` edges after ``rst_n`` rises, with the reset synchronizer releasing at the second edge. When the first edge misses the release, every count is one higher.

.. list-table:: Start-up after ``rst_n``
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 2
     - Reset synchronizer releases
   * - 3
     - Centre register of the reset pipeline releases
   * - 4
     - Spine group registers release
   * - 5
     - Partition reset registers in the north band release
   * - 6
     - Partition entry registers release, and the sub-banks start zeroing at row 0
   * - 262
     - Zeroing of row 255 done, sub-banks idle
   * - 263
     - Partition ``idle`` registers rise
   * - 264
     - Spine ``idle`` registers rise
   * - 265
     - Intake registers that all partitions are idle
   * - 266
     - ``lk_ready`` rises

Scan and clock gating
---------------------

The top has 18 scan chains, and no chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Chains
     - Registers
     - Clock
   * - 2p and 2p+1
     - Partition p, through its ``scan_in[1:0]`` and ``scan_out[1:0]``
     - ``clk``
   * - 16
     - Top registers in ``clk``
     - ``clk``
   * - 17
     - Top registers in ``mgmt_clk``
     - ``mgmt_clk``

The synchronizer flops in ``scu_sync`` and ``scu_reset_sync`` are not in any chain. ``test_mode`` bypasses the reset synchronizers, so the reset pins control the resets in test. The gates on ``lk_ready`` and ``ex_valid`` take the synchronizer's own output in every mode (``gate_out_n``), so no reset pin reaches an output port through gates alone. Without that, ``mgmt_rst_n`` reached ``ex_valid`` combinationally in ``shift`` mode, and the path could not meet its 909 ps bound under the 1.0 ns output budget. The RTL declares the scan ports and ties ``scan_out`` low. The flow swaps every flop for its scan twin after synthesis, stitches the chains and lists the ports that it inserted.

A partition has no synchronizer, so every one of its flops is a scan flop. The flow stitches its two chains after global placement. The flops are split by x, chain 0 taking the west half (source sub-banks) and chain 1 the east half. Each chain runs north to south in horizontal bands of 5 um, turns at the end of each band, and starts at the end nearer its scan input pin. Once the clock tree is built, each chain is ordered again along the tree: flops are taken by the location of their leaf buffer in 10 um bands and then by their own location in 5 um bands, so that neighbours in a chain mostly share a leaf and their shift paths need no hold buffer. Buffers that only served the old links are removed. At depth 8 the partition has 7,421 scan flops in chains of 3,711 and 3,710 (placement of scu_bank at depth 8, runs/, record 'first placement').

Clock gates are ``scu_clock_gate`` instances with ``scan_en`` as test enable. They gate every register group that loads on an enable: each coalescing-buffer entry (one gate for the fields fixed at allocation and one for the deltas), each pipeline stage of a sub-bank, the queue and record entries, the merge and spine registers and each crossing FIFO entry. A partition at depth 8 has 153 clock gates (same run).

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Plan
   * - Die
     - About 888 x 167 um from the partition row (5.3:1). The top floorplan sets the final outline.
   * - Partitions
     - 100.656 x 132.84 um, in one row, channels of 10 um between them (limit 12 um), 6.5 um at each end
   * - North band
     - 17 um. Intake, decoder, hash and dispatch at the centre. Spine stage 2 between the middles of partitions 1 and 2, between the middles of partitions 5 and 6, and above partitions 3 and 4.
   * - South band
     - 17 um. Merge nodes below each partition, centre merge, formatter, crossing FIFO and ``ex_`` stage at the centre
   * - Top pins
     - ``lk_``, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` in the middle third of the north edge. ``ex_``, ``mgmt_clk`` and ``mgmt_rst_n`` in the middle third of the south edge. ``scan_in`` on the north edge and ``scan_out`` on the south edge, above and below their partitions (chains 16 and 17 in the middle third).
   * - Partition pins
     - On M5. Operations, credits, ``idle``, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` in the middle of the north edge, the source port west of the destination port. ``rec_``, ``rec_credit`` and ``scan_out`` in the middle of the south edge.
   * - SRAMs
     - Two stacked at each side edge of a partition, flush with it, pins facing inward (MY on the west side, R0 on the east side), sub-bank 0 or 2 to the north. Sub-bank logic beside its SRAM.
   * - Layers
     - Partitions route within M1 to M5 and the top within M1 to M7, with signals from M2 up because M1 holds cell pins and rails. M8 and M9 carry power only.

The stacked SRAMs take 84 um of the 132.84 um edge. The 116 spine wires on each side of the centre (see Spine) have 619 horizontal tracks on M4 and M6 in the 17 um north band, and M6 can also pass over the partitions, which route only up to M5.

Partition size and coalescing depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition height is fixed at 132.84 um (core 132.3 um), and the width was set from the cells of the first synthesis at a starting utilization of 53%, counting standard cells and SRAMs over the core area. At depth 8 that floorplan held 4,231 um\ :sup:`2` of standard cells after the scan swap and 2,809 um\ :sup:`2` of SRAM (4 x 16.72 x 42.0 um). At 53% this needs 13,283 um\ :sup:`2`, which over the core height gives 100.40 um, rounded up to 100.656 um on the 0.432 um grid of sites and M5 tracks (placement of scu_bank at depth 8, runs/, record 'first placement'). The outline of 100.656 x 132.84 um is now fixed, because the top's row, channels and grid are built on it. With the xp33 cells allowed, the synthesis holds 4,171 um\ :sup:`2` of standard cells, and the same outline starts at 52.4%.

``COALESCE_DEPTH`` was to be set within 8 to 24 to come nearest 22,000 cells per partition. The depth study below synthesized the partition at each depth.

.. list-table:: Depth study (synthesis of scu_bank at each depth, runs/, record 'first placement')
   :header-rows: 1
   :widths: 16 28 20 36

   * - Depth
     - Cells, with 4 SRAMs
     - Flops
     - Standard-cell area before scan swap (um\ :sup:`2`)
   * - 8
     - 25,265
     - 7,421
     - 3,690
   * - 12
     - 29,955
     - 8,825
     - 4,429
   * - 16
     - 34,731
     - 10,261
     - 5,153
   * - 20
     - 39,738
     - 11,841
     - 5,976
   * - 24
     - 45,099
     - 13,417
     - 6,782

Every depth is over 22,000 cells, and depth 8 comes nearest, so ``COALESCE_DEPTH`` is 8. Each step of four entries adds 1,400 to 1,600 flops. Placed at depth 8 the partition has 26,879 cells and 1,644 taps (placement of scu_bank at depth 8, runs/, record 'first placement'), 22% over the planned 22,000. The plan keeps this size as measured. Depth 8 still carries both sustained loads, which never fill the buffer (see Sub-bank rates), and the top testbench measures full throughput on the sustained workload (``+test=workload``).

Measured size
~~~~~~~~~~~~~

The size was estimated at about 22,000 cells per partition, 13,000 of the top's own and 190,000 in all. The estimate is kept as it was, and the design is built at the measured size below. Placed cells are counted without taps, end caps, fill and decap cells, as sign-off counts them, by ``make cell-breakdown`` on the routed databases (partition: runs/, record 'Partition, second pass on the kit as released'; top: runs/, record 'Top, second pass').

.. list-table:: Placed cells by kind
   :header-rows: 1
   :widths: 34 22 22 22

   * - Kind
     - ``scu_bank``
     - ``scu``, own cells
     - All levels
   * - Logic
     - 17,274
     - 9,404
     - 147,596
   * - Scan flip-flops and synchronizers
     - 7,421
     - 5,619
     - 64,987
   * - Clock gates
     - 153
     - 73
     - 1,297
   * - Clock tree buffers
     - 1,105
     - 1,434
     - 10,274
   * - Hold buffers
     - 961
     - 2,171
     - 9,859
   * - Repair buffers (slew, setup, ports)
     - 1,382
     - 2,163
     - 13,219
   * - Placed cells
     - 28,296
     - 20,864
     - 247,232
   * - Taps and end caps, not counted above
     - 1,644
     - 12,352
     - 25,504

The partition is 29% over its estimate, the top's own cells 60% and all levels 30%. The partition's 7,421 scan flip-flops alone are a third of its estimate, and logic takes 61% of its cells. At the top, hold and repair buffers make 21% of the own cells. The tie cell is counted with the repair buffers.

Die
~~~

With seven channels of 10 um and ends of 6.5 um (83 um in all), the row of partitions is 8 x 100.656 + 83 = 888.2 um long. With bands of 17 um (34 um in all) the die is 888.2 x 166.8 um, an aspect of 5.3:1 against the required 5:1. A partition of area A and height h gives exactly 5:1 with these bands when 8A/h + 83 = 5(h + 34). For the measured area of 13,371 um\ :sup:`2` that is h = 137.8 um and a width of 97.0 um. With the height held at 132.84 um, 5:1 needs bands of 22.4 um instead. The top floorplan sets the final outline from the placed partition.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 25 25 25 25

   * - Source
     - ``scu_bank`` (each)
     - ``scu`` own cells
     - Total
   * - Plan estimate
     - 22,000
     - 13,000
     - 189,000
   * - Synthesis at depth 8
     - 25,265, with 4 SRAMs
     - Not yet recorded
     - Not yet recorded
   * - Placement at depth 8
     - 26,879 and 1,644 taps
     - Not yet placed
     - Not yet placed

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. The core clock has 27 ps of setup uncertainty, which leaves 882 ps of the 909 ps period.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - ``lk_`` inputs
     - 400 ps outside, first register at the pins
   * - ``lk_ready``
     - From a register at the pins, 400 ps outside
   * - ``ex_`` ports
     - 1.0 ns outside of the 2.0 ns period
   * - Coalescing merge loop
     - At most 700 ps, with LVT flops, checked at depth 8 and at depth 24
   * - SRAM read
     - 218 ps clock to output at the typical view plus 10% derate (240 ps), registered beside the SRAM. Estimate.
   * - SRAM inputs
     - From registers beside the SRAM, 50 ps setup and hold, hold met by skew or delay cells. Estimate.
   * - Spine segment
     - At most 210 um between registers
   * - Partition inputs and outputs
     - 545 ps outside the partition, 337 ps inside
   * - Setup reserve
     - At least 25 ps of setup slack at SS on ``clk``, kept for the kit update

The merge loop budget of 700 ps leaves 182 ps of the 882 ps for 5% OCV on the loop (35 ps), the 25 ps reserve, and wire added by placement and routing. The budget must hold at depth 24 because ``COALESCE_DEPTH`` may be set that high. At the first placement at depth 8 the loop arrived at 802 ps at SS (runs/, record 'first placement'). Repair now takes the loop first under a 700 ps bound, and the loop arrives at 633.8 ps (placement of scu_bank at depth 8 after repair against the loop budget (runs/, record 'partition repair margin')). At depth 24 it arrives at 697.5 ps.

The SRAM figures rest on the macro's typical-only model and are estimates. The constraints derate the SRAM's cells by 10% where the standard cells have 5%. The read path uses 240 ps and a short wire into a register placed beside the SRAM, well inside the period.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered at the pin on both sides, so each path between top and partition has one register at each end. Of the 882 ps, the partition needs 114 ps from an input pin to its register and 145 ps from its register to an output pin at SS (placement of scu_bank at depth 8, runs/, record 'first placement'). The constraints give 545 ps outside the partition (60% of the period) and keep 337 ps inside, which covers both with at least 192 ps to spare.

The west spine stage 2 sits between the middles of partitions 1 and 2. From the dispatch register at the centre of the row to the operation pins of partition 0 is about 387 um, so a stage-2 register placed midway splits it into two segments of about 194 um, inside the 210 um limit. Partition 7 is the same on the east. A 210 um segment at SS is estimated at about 190 ps from the clock of the launching register to the far end: about 75 ps clock to output of an LVT scan flop, 50 ps for a ``BUFx4f`` driving about 40 fF of M4, and 65 ps of wire by the platform's M4 resistance and capacitance. Of the 545 ps outside, this leaves 355 ps for the skew between top and partition registers, the 6% capacitance rise of the kit update and OCV. Minimum delays are 0 ps from the partition's mean clock arrival. In ``shift`` mode the same share of the period, 6 ns, is outside. The segment estimate is replaced by the placed timing of the top.

Power grid and IR drop
----------------------

A partition has M1 and M2 rails and M5 straps of 0.12 um, one pair every 5.4 um. The straps reach the M4 stripes of the SRAMs and form the partition's supply pins. The top has separate rails and straps in the bands and channels, and an M8 and M9 mesh of 1.6 um straps, M8 every 12 um and M9 every 24 um for each rail. The M8 straps cross the partitions at a fixed pitch of at most 15 um, a VDD strap 3 um above the partition's lower edge and every 12 um above it and a VSS strap 6 um above each. Where they cross a partition strap of their rail they drop a stack of vias onto it, six cuts a level.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 25 20 55

   * - Level
     - Limit
     - Analysis
   * - ``scu_bank``
     - 1.0%
     - Fed only at the crossing points of the top's M8 straps, at 2.5 mW per SRAM
   * - ``scu``
     - 2.0%
     - Fed at points that model the chip's bumps over the block. Each ``scu_bank`` is loaded with its full power from the sustained workload, including 2.5 mW per SRAM.

The two limits add up to the 3% per rail allowed for the block. The partition's feed points are the crossings of its M5 straps with the top's M8 straps, 209 points for each rail. They are written by ``scripts/partition_sources.tcl`` into ``signoff/scu_bank.sources.toml``. The top's feed points model a bump of each rail every 48 um along rows 50 um apart, the VSS rows halfway between the VDD rows and the VSS bumps 12 um east of the VDD bumps. A bump's 16 um pad is three points 8 um apart on its M9 strap. They are written by ``scripts/top_sources.tcl`` into ``signoff/scu.sources.toml``.

The top's analysis loads a hardened block at the middle of each shape of its supply pins. The partition therefore gives each M5 strap to its pins in pieces that meet halfway between two M8 crossings, so that its current enters the top's grid at the crossings. The top's analysis then ends where the partition's begins, and the M5 strap between two crossings is counted only in the partition. Drawn as whole straps, the pins put each strap's current 3.42 um of strap away from the nearest crossing, and the top read 5.03% on VDD and 5.93% on VSS (runs/, record 'Static IR drop at the top'). With the pins in pieces the top reads 1.39% on VDD and 1.43% on VSS, and the partition 0.51% on both rails, as before (same record, study B). If the M8 pitch or offset moves, the pieces and the partition's feed points move with it.

The top's analysis fails if a partition has no power. Each partition is loaded with the 29.87 mW of its own run from the workload, of which its SRAMs take 22.4 mW (an estimate, from their typical-only view).

Clock structure
---------------

``clk`` enters at the north centre. A balanced trunk in the north band feeds the eight partition clock pins and the sinks of the top in both bands, reaching the south band through the channels. In the flow, the tree builder makes one tree over the top's registers and clock gates while the partition clock pins are taken off the net, early leaves are padded toward the 90th percentile with a copy of the leaf's driver, and a trunk of buffers in the north band runs from the clock port to a buffer between each half's four partitions, one between each pair and one above each clock pin. The route stage guides the trunk's nets on M6, each level in a gcell row of its own, so that mirror branches get the same wire and no run lies beside another. The trunk is routed first, in a stage of its own, and signal nets are kept off the two M6 tracks on either side of each run while the rest is routed and in every ECO route (flow script ``flow/scu/trunk_guard.tcl``), so that mirror branches also get the same neighbours. After each such route the stage stops if another net lies on those tracks. In release 1.3 the seven runs shared one row, and the inner branch of each level ran beside its parent's run on the next track, which put the halves 13.2 ps apart at SS (record 'Top trunk mirror branches'). Delay buffers at the port then delay whichever of the two windows, the top's registers or the partitions' registers (pin arrival plus the insertion from the view), arrives early. The trunk allows for the insertion delay of the partition, from its clock pin to its registers, so that the skew over every register of the flat design stays within 100 ps. ``mgmt_clk`` has a small tree at the south centre for the read side of the crossing and the ``ex_`` stage. The clock trees use LVT cells.

The builder gives the registers behind one clock gate a single leaf buffer when they are no more than a cluster, however far apart they lie. In the bands such leaves spanned up to 254 um and reached 199.8 ps of clock-pin slew at TT. A leaf whose loads span more than the 60 um cluster diameter is therefore cut into equal lengths along its longer side, and each piece gets a copy of the leaf's driver at the middle of its loads. The copies hang on the net that feeds the leaf's driver, and a copy far from that net's driver lengthens it: in the top's third pass a copy 248 um away had 327.2 ps of input slew at SS, on a net that a ``BUFx8`` drove over 352 um (runs/, record 'Top, third pass'). When a piece lies more than 100 um from that driver, every piece of the leaf therefore hangs on one feed buffer (``BUFx16f``) half way between that driver and the pieces' centre, so that the pieces keep the same depth. In the tree stage on the third pass's placement this added 8 feed buffers to the 20 copies. The redrive of late leaves onto a clock gate's input net then undid it in the release run: the pieces behind a feed arrive later, and three of them were moved onto a gate's input net driven 249 um away (357.8 ps of input slew at SS, record 'Release 1.0'). Only leaves with no clock gate between them and the port are moved, onto a gate's input net, which is ungated as well. A late leaf is therefore moved only onto the input net of a gate whose own driver lies within 100 um of the leaf's driver, and is left late otherwise; on the release run's placement the tree stage then left 3 of 15 late leaves in place, and the worst clock buffer input at the tree stage fell from 322.2 ps to 243.4 ps at SS on placement estimates.

The three leaves left late were the reset pipe registers and the east spine's output registers at the ends of the partition row. The builder had reached them through nets of 171 um and 173 um between its buffers, which cost 89 ps and 102 ps at SS, and they arrived 75 ps after the trim target. The builder therefore places its buffers at most 80 um apart. On the same placement the top's registers then lay at 526.7 to 668.6 ps before the trim instead of 573.5 to 783.3 ps, every late leaf found a gate input within reach, and the tree stage's flat skew estimate fell from 93.9 ps to 69.3 ps at SS (runs/, record 'Top clock buffer distance').

The builder places the roots of both register trees, their first levels and its delay buffers at one spot of the centre channel, and with its buffers at most 80 um apart it also stacks a first level with delay buffers in the channel between ``u_bank4`` and ``u_bank5``, where release 1.1 read 2.012% of drop on VSS. Every group of at least four clock buffers within 12 um of one of them is therefore spread, as the root's group below. In the third pass 23 clock buffers lay within 8 x 4 um there and, with their few neighbours, drew 0.26 mW, and sign-off read the top's worst drop at that spot (2.21% on VSS, where no other place read over 1.13%; same record). The tree stage therefore sets every clock buffer within 12 um of the root apart along the channel, one every six rows in each of the cluster's two columns, centred where they were. On the same placement the project's drop estimate at the tree stage (``scripts/ir_estimate.tcl``: default activity, the grid fed over its top straps, so only relative figures count) fell from 11.7 mV to 7.2 mV on VSS at that spot, with the flat skew estimate at 69.4 ps at SS against 68.5 ps before (runs/, record 'Top clock root spread').

The tree is balanced on placement estimates, which placed the top's registers within 86 ps of the partitions' registers while the routed design spread them over 153 ps. On one routed top the estimates put the top's registers 88 ps later than the extraction on average, with 14.6 ps of scatter from register to register. A clock wire fitted to the extraction moved the mean by 14 ps and left the scatter, because the capacitance of a long clock net varies by a factor of two with its neighbours (record 'Top clock buffer distance'). The post-route ECO stage therefore balances again on the extracted arrivals at SS. The latest register of either kind sets the top of a 75 ps window. Flat timing reads the spread of late arrivals as about 1.05 times the window plus 11.5 ps, because the partitions' latest registers lie later in the flat design than the insertion of their view, and a window of 90 ps gave 106.0 ps at SS. First, the partition clock pins are brought together: in each round the k earliest pins get one more buffer behind their pin buffers, for the k that leaves the least spread, in at most four rounds, and no pin is moved past half a step above the latest pin of the first round. Delay buffers that the tree stage put ahead of the trunk are then taken out while the partitions' registers end more than a step after the top's, and the first of them is copied, up to four times and never in a session that took one out, while they end more than half a step before. The tree stage balances the trunk on placement estimates of its wire, and once its runs were routed apart the partitions' registers ended 58.6 ps before the top's. Last, a leaf of registers alone with a register below the window gets a buffer behind its driver, one more in each round, in at most six rounds. A leaf whose latest register would then pass the top of the window is left, since the window would rise with it. Then a leaf that launches a path below the setup margin loses the trim buffer that drives it, one in each of at most three rounds, when that buffer has a feed net of its own and the leaf's earliest register stays inside the window. The tree stage's trims are balanced on placement estimates, and in release 1.3's routed top four of them put the leaf of ``u_intake.skid_count`` at 638.4 ps at SS, where its path into ``u_decoder.dst_op[4]`` had 4.1 ps of setup. On a copy of that ECO's result, taking one of them out gave +36.3 ps of setup and -3.9 ps of hold at FF before hold repair. That path fell below the margin only through the hold buffer that the ECO's hold repair put on it after the trim step, so the untrim never saw it there, and the hold repair's setup margin below is what kept it (record 'Top setup reserve', section Why the untrim passed over the leaf). Each trim buffer stands beside the driver that it delays, takes over the driver's loads and has the driver's master when that is a buffer (``BUFx12f`` behind a clock gate), so that the net feeding the driver keeps its routed wire and only the leaf behind it is routed again. Until release 1.2 the buffers stood ahead of the driver: a feed net then lost its wire for the new pin and came back longer (clknet_feed_4: 3.1 kohm to the trim buffer's input against 2.0 kohm to the driver before, 175 ps of slew there), and the eight ``g_merge[6]`` registers of that leaf came out 51.9 ps after every other register of the top, which set release 1.2's flat skew of 101.6 ps. Without the ceiling on the pins, release 1.2's kit-update ECO moved all eight pins 38 ps later, which raised the window's top and sent 554 leaves to a trim. The buffers' own nets are estimated during the trim. Later sessions, at most three after the first, run on the extraction of the last one while its hold slack at any corner lies below 6 ps, a pin misses its slew or capacitance limit, or the clock window is wider than the trim's window by more than half a step (87.5 ps). The relation above is not exact: the first session of release 1.2's kit-update ECO read a window of 87.3 ps on its extraction, and flat timing of that result read 77.1 ps of skew at SS. The second and third sessions trim the pins and the leaves again on that extraction when the window was missed. No session repairs setup, because repair_timing -setup stopped with RSZ-0074 in a hold session. The last session does not trim, because the routing of a trim moves hold (release 1.2's trimming session went from +0.9 ps to -22.7 ps at FF) and a session after it must repair that. The floor is above zero because flat timing reads hold 4 to 6 ps worse than the top does on the partition's views. Hold repair in every session but the last keeps the session's setup margin, because without it release 1.3's ECO delayed the input of ``u_decoder.dst_op[4]_reg`` by 89 ps at SS for a few ps of hold at FF and left that path +3.4 ps of setup. The last session repairs hold without it, since hold is a sign-off limit and the reserve is not. The kit-update ECO repeats both trims on the updated wires once it has sized the clock drivers, since both move the arrivals that the first trim balanced.

The partition's tree is built by the tree builder from ``BUFx4``, ``BUFx8`` and ``BUFx12f`` in LVT, with its wires estimated on M5. The builder balances the branches behind clock gates only coarsely, so a leaf whose registers arrive more than 12 ps ahead of the median of all registers then gets a copy of its driver after it, one in each round. A ``BUFx4`` there left 72 ps of clock-pin slew at TT on a leaf of 30 registers. Late leaves are left alone. The insertion delay that the top allows for is read from the clock tree arcs of the partition's Liberty view, which is written from the routed database.

The tree is sized on placement estimates, and the routed leaves come out near the 60 ps clock-pin slew limit at TT: the signed-off partition read 56.8 ps, and the partition of the release run, built from a clean checkout, 63.2 ps on 10 pins (record 'Release 1.0'). The post-route ECO stage therefore sizes up, within its family, each buffer or clock gate that drives a clock pin slower than 55 ps at TT on the extracted wires, one step a round, ahead of the repairs. The kit-update ECO does the same on the updated capacitance.

The SRAM clock pins stay on the register tree, where the tree builder places them as ordinary sinks. The SRAM clock is not gated, while its input registers sit behind the clock gates of their pipeline stage, so the two lie on different branches. Their 50 ps hold at the address, data and enable inputs is met by hold repair with delay cells on the paths from the input registers, which has to cover the 50 ps and the partition's whole spread of clock arrivals (43.6 ps in flat timing).

Cells and thresholds
--------------------

LVT is the primary threshold. Synthesis maps the logic and the flip-flops in LVT alone and without buffers, and the clock trees use LVT buffers only. After placement, repair buffers the long nets and may move any cell on a critical path to SLVT, a flip-flop included, since the first implementation reads the kit as released, with both sequential libraries. SLVT stays below 35% of the cells at each level. Flip-flops start in LVT for two reasons of this design. An SLVT flip-flop has a shorter clock-to-output, which takes hold margin from the many short register-to-register paths at FF (the port queues, the record buffers and the SRAM inputs, which need 50 ps of hold), and it leaks several times as much as the LVT flip-flop. The xp33 cells serve synthesis and repair like any other drive. The xp33 cells and the SLVT flip-flops, latches and clock gates that the signed-off netlists hold are counted by ``make check-slvt``, because they are the work list of the kit update. The setup reserve in the timing budgets is kept for the kit update.

The first implementation uses the kit as released, and its dont-use list holds only cells with a written reason.

.. list-table:: Dont-use cells
   :header-rows: 1
   :widths: 35 20 45

   * - Cells
     - Where
     - Reason
   * - ``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1``
     - Every stage
     - No scan twin, so the scan swap could not convert them. The top's synthesis allows ``DFFASRHQNx1``, which its reset synchronizers need.
   * - ``DHLx*``, ``DLLx*`` latches
     - Every stage
     - No scan twin
   * - ``SDF*``
     - Synthesis
     - Scan flops come only from the scan swap after synthesis
   * - ``ICG*``
     - Synthesis
     - Clock gates come only from the ``scu_clock_gate`` wrapper in the RTL
   * - ``HB*``
     - Synthesis
     - Delay cells come only from hold repair

Kit update
----------

After the first sign-off the kit owner releases an update. It bans every xp33 cell in any threshold and every SLVT flip-flop and latch, and it raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7, with resistance unchanged. The update is taken as an ECO on the signed-off databases of both levels. The ECO reads the signed-off database, swaps the banned cells, times on the new capacitance, repairs and reroutes. Outline, pins, partitions and macros stay where they are.

The plan keeps 25 ps of setup at SS at both levels for the update (section Timing budgets). Measured on the ECO's starting point, the signed-off wires extracted on the updated rules with the banned cells swapped, the update costs more than that: the partition went from +37.7 to -30.5 ps in release 1.3 and from +49.1 to -35.1 ps in release 1.4 (68.2 and 84.2 ps), and the top from +3.4 to -65.1 ps in release 1.3 and from +46.9 to -0.9 ps in the trial of ``b026151`` (68.5 and 47.8 ps; records 'Release 1.3 run', 'Release 1.4 run' and 'Top setup reserve'). In each case the ECO's repair then met its own 10 ps margin or came within 1 ps of it. The reserve therefore does not absorb the update, and the ECO's repair closes it. The reserve stays at 25 ps as the target at the first sign-off.

Updated views
~~~~~~~~~~~~~

``scripts/kit_update.py`` writes the updated views into ``build/kit_update`` at build time (``make kit-update``). It reads the installed kit in place and is rerun when the content of a kit file it reads, or of the script, changes. Nothing of the kit is committed.

.. list-table:: Updated views
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Read from the kit
     - Change
   * - ``lib/``, Liberty at SS, TT and FF
     - SIMPLE, AO, OA and INVBUF in LVT and SLVT, SEQ in LVT, INVBUF in RVT
     - Banned cells removed, every other cell kept as it is
   * - ``rcx_patterns.rules``
     - ``rcx_patterns.rules``, used by the flow's extraction and by sign-off
     - Coupling and fringe capacitance scaled per layer
   * - ``setRC.tcl``
     - ``setRC.tcl``, the flow's estimates
     - Capacitance of ``set_layer_rc`` scaled per layer, of ``set_wire_rc`` by 1.10
   * - ``banned.txt``
     -
     - Every removed cell with its kind, read by the banned-cell check

The SLVT sequential library is not written, because every cell in it is banned. The RVT buffer library is included because the top's constraints drive its inputs from ``BUFx2_ASAP7_75t_R``, and its one xp33 cell is removed like the others. No cell LEF is written, because no configuration needs one. The kit's LEFs still hold the banned cells, so the banned-cell check keeps them out of the databases.

Banned cells
~~~~~~~~~~~~

An integrated clock gate holds its enable in a level-sensitive latch. The kit's Liberty models ``ICGx*_ASAP7_75t_SL`` as a ``latch_posedge_precontrol`` clock gate with a state table on the internal node ``IQ``. The SLVT clock gates therefore count as SLVT latches and are banned. The design loses nothing by it, because its clock gates are ``ICGx1_ASAP7_75t_L`` from the ``scu_clock_gate`` wrapper and its clock trees are LVT. Repair may still have moved a clock gate to SLVT, since the flow reads the SLVT sequential library of the kit as released, and such a gate is swapped back by the ECO.

.. list-table:: Cells removed at each corner (make kit-update)
   :header-rows: 1
   :widths: 30 15 55

   * - Kind
     - Cells
     - Threshold
   * - xp33
     - 61
     - 30 LVT, 30 SLVT, 1 RVT (``INVxp33``)
   * - SLVT flip-flop
     - 17
     - ``DFF*``, ``SDF*``
   * - SLVT latch
     - 6
     - ``DHLx*``, ``DLLx*``
   * - SLVT clock gate
     - 10
     - ``ICGx*``

Of the 441 cells in the eleven kit libraries read at each corner, 347 remain. The same cells are removed at SS, TT and FF.

Wire capacitance
~~~~~~~~~~~~~~~~

Each ``Metal N`` table of the extraction rules describes a wire on routing level N (M1 to M9, then Pad). Rows of the ``OVER``, ``UNDER``, ``OVERUNDER`` and ``DIAGUNDER`` tables hold a spacing, a coupling capacitance, a fringe capacitance and a resistance. Only the two capacitance columns are scaled, by the factor of the wire's own layer, whatever lies above or below it. ``RESOVER`` tables hold spacings and resistance only and are kept as they are.

.. list-table:: Capacitance factors
   :header-rows: 1
   :widths: 20 15 25 40

   * - Layer
     - Factor
     - Rule rows scaled
     - Estimate
   * - M1, M2, M3
     - 1.10
     - 160, 244, 304
     - ``set_layer_rc``
   * - M4, M5, M6, M7
     - 1.06
     - 340, 352, 327, 278
     - ``set_layer_rc``
   * - M8, M9, Pad
     - 1.00
     - none
     - not set by the kit
   * - ``set_wire_rc -signal``, ``-clock``
     - 1.10
     -
     - averaged over layers

The ``set_wire_rc`` values average the layers in shares that the kit does not give. Both are raised by the larger factor, so that estimates before routing do not fall short. Stages that estimate the clock wires on one layer (``set_wire_rc -clock -layer M5``) take that layer's factor. The kit sets M1 capacitance to 1e-10, which the update scales like any other value.

The routed partition was extracted twice by hand, once with the kit's rules and once with the updated ones (scu_bank route database). The capacitance of every net rose by a factor between 1.060 and 1.100 (median 1.100, 8.7% over the partition), and the resistance of all 29,161 nets was unchanged.

ECO stage
~~~~~~~~~

``scripts/kit_swap.py`` chooses the replacement of each banned cell from the updated Liberty (``make kit-swap``). The allowed cell must have the same pins and directions and the same output function, or the same flip-flop, latch or clock-gate body. Among those it takes the nearest drive, then the nearest footprint, then the same threshold. An SLVT flip-flop, latch or clock gate so becomes its LVT twin of the same footprint, and most xp33 gates become the xp5 or xp67 gate of their family.

Eighteen complex gates exist in the kit only at xp33, among them ``A2O1A1Ixp33``, ``OAI311xp33``, ``OAI32xp33`` and ``AOI32xp33``. Each is split into two to four allowed gates of its own threshold, for example ``OAI311`` into ``OR2x2`` and ``OAI211xp5``, and the script compares the truth table of every split with the banned cell's function for all input values before it writes the list. The split changes the gate structure but not the function. The sign-off configurations of the ECO keep the logic frozen and name the split cells as the exceptions, with that reason.

.. list-table:: Replacements (make kit-swap)
   :header-rows: 1
   :widths: 30 15 55

   * - Kind
     - Cells
     - Replacement
   * - xp33, a larger drive exists
     - 25
     - the same family at xp5, xp67 or x1, the same threshold
   * - xp33, no other drive
     - 36
     - split into allowed gates (18 functions in LVT and SLVT)
   * - SLVT flip-flop, latch, clock gate
     - 33
     - the LVT cell of the same name and footprint

The stage (``flow/scu_bank/kit_eco.tcl``, ``flow/scu/kit_eco.tcl``, ``make kit-eco``) works on a copy of each level's signed-off ``final.odb`` in ``build/scu_bank_eco`` and ``build/scu_eco``. It checks the layout for spacing faults in tiles, applies the list, and times the design on the updated Liberty with the signed-off wires extracted on the updated rules. That timing is the ECO's starting point. Clock drivers slower than 55 ps at TT are sized up first. Repair then works to 10 ps of setup at SS and to 10 ps of hold, since the new nets are judged on placement estimates (a margin of 0 left -2.6 ps at FF on the partition once extracted, and 5 ps left -0.1 ps), the changed cells are legalized with every other cell locked, and the nets of changed cells and of their neighbours are routed again by the post-route ECO procedures. At the top, when hold lies below 6 ps or slew or capacitance misses on the extracted result, a further session of the stage repairs slew and then hold to 10 ps on the extracted wires and routes only the nets it changes, up to three such sessions, as in the top's post-route ECO. Fill, the final database, netlist, DEF and SPEF (from the updated rules) follow in the same session, and the partition's views are written one corner a session. The top's ECO reads those views. Outline, pins, SRAMs and partitions do not move.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Check
   * - ``make kit-update-check``
     - ``scripts/kit_update_check.py`` compares every capacitance value of the rules and of the estimates with the kit's, layer by layer, within one part per million of the factor. Spacings, resistance and vias must be equal. Every kit cell must be present but the banned ones, and ``sta`` must read each corner's files.
   * - ``make check-banned``
     - ``scripts/banned_cells.py`` on each level's ECO netlist fails on any banned instance and lists the counts by kind and the first names. At the top the partition is a black box and is checked at its own level.
   * - ``make kit-update-check-bad``
     - Rules with M5 raised by a further 2% and estimates with a changed M3 resistance must each fail on that layer.
   * - ``make check-banned-bad``
     - The signed-off partition netlist with one xp33 inverter, one SLVT scan flop and one SLVT clock gate swapped in must fail with exactly those three. The design has no latch to swap.

ECO sign-off
~~~~~~~~~~~~

``signoff/scu_bank_eco.toml`` and ``signoff/scu_eco.toml`` include the locked limits of the ECO, which equal those of the first sign-off, and carry over the modes, macros, port budgets, scan insertion, crossings and allowances of the first sign-off. Each has three corners that read the updated Liberty and rules from ``build/kit_update``, and a frozen table that starts from the signed-off database (``build/scu_bank/final.odb``, ``build/scu/final.odb``) and keeps the logic, ports, pins, pin order and outline.

The ECO writes ``final.odb``, ``final.gds``, ``final.v`` and ``final.def`` into ``build/scu_bank_eco`` and ``build/scu_eco``, and the partition's views into ``build/scu_bank_eco/views``. The top reads those views and the partition's ECO layout, and its levels check reads the partition's ECO sign-off run, so the partition is signed off first. The synthesized netlists stay those of the first implementation, because the ECO changes no function.

The present partition database (scu_bank route) was built with xp33 cells as dont-use and holds no banned cell, so it was also timed through the updated views as it stands, in a run of a copy of the partition's ECO configuration with its files pointed at ``build/scu_bank`` (parasitics and slack only). Setup slack at SS fell from +40.0 ps to +25.3 ps, a loss of 14.7 ps against the 25 ps setup reserve, and hold slack at FF was +3.7 ps against +3.3 ps. Both figures include paths through the SRAM and are estimates. The top was not timed in this way.

.. list-table:: Partition slack, signed-off database (scu_bank route, and the run above)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Kit as released
     - Updated views
   * - Setup at SS, ``func``
     - +40.0 ps
     - +25.3 ps
   * - Setup at TT, ``func``
     - +168.5 ps
     - +165.3 ps
   * - Hold at FF
     - +3.3 ps
     - +3.7 ps

Sign-off's corners check passed (17 of 17 items) in the same kind of run. Sign-off applies to the updated SEQ library the same correction of the clock-gate pulse-width conditions that it applies to the kit's.

Protocol model results
----------------------

Two Murphi models check the protocols of the bank partition. The message model follows operations, credits and records between the dispatch, one partition and the export. The sub-bank model follows one sub-bank cycle by cycle, with its coalescing buffer, scheduler, pipeline, SRAM port, record buffer and reply register. Both are run by ``make model`` with rumur, outside CI, and each run must end within five minutes with no error and every cover hit. Both pass.

Models
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Model
     - Contents and size
     - Result of ``make model`` (4 threads)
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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

Each counterexample that the models produced, when one of the rules above was removed, is a test case. The sub-bank cases give the edge at which the sub-bank takes each operation, counted from the first operation of the case. Rows A and B are any two rows of one sub-bank. The partition testbench runs SB1 to SB10 in ``+test=findings`` with every gap from 1 to 13 cycles between the operations, with the record path free and stalled, together with MS1 to MS4 as far as one partition shows them. It runs SB11 in ``+test=saturate``. The top testbench runs MS3 in ``+test=clear`` and checks in every run that the two flits of a reply leave in adjacent transfers (MS5).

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
~~~~~~~~~~~~~~~~~~~~

The message model has one partition, one sub-bank on each port (two of four), queues of 2 where the design has 8, and 2 record credits where it has 4. The sub-bank in it keeps operation order and reserves a record slot for each operation in flight, and its merging, holds and pipeline timing are left to the sub-bank model. Message delays are arbitrary, so every credit loop latency is covered, but throughput is not measured. Four flits per run did not finish in five minutes.

The sub-bank model has 3 entries, 2 rows and a record buffer of 2 where the design has 4, and counts of 2 bits. Update lengths are 1, so the packet and byte deltas differ only after a write byte, and write packet count is left out as the mirror of write byte count. The ECC code is reduced to the status of each row. Five operations per run did not finish in five minutes. Scan, clock gating and the 256-row zeroing (2 rows in the model) are not modeled.

RTL freeze
----------

The RTL is frozen at commit ``972c759``, after the first layout of both levels and their sign-off runs. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit and in a record under runs/. The outline stays as the plan derives it: a die of 901.8 x 180.36 um, 162,648.6 um\ :sup:`2`, which sign-off reports as ``die_area_um2``.

Measured results
----------------

In the table, first placement is the placement of scu_bank at depth 8 (runs/, record 'first placement'), made with an ideal clock, 5% OCV and a 10% derate on the SRAM. Its slack figures include paths to and from the SRAMs, which rest on the macro's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Figure
     - Value
     - Run
   * - Cells per partition
     - 25,265 synthesized with 4 SRAMs, 26,879 placed and 1,644 taps
     - First placement
   * - Cells of the top (own)
     - 15,107 synthesized, 16,138 placed, 5,619 flops, 73 clock gates
     - Top first placement (runs/, record 'top first placement')
   * - Top outline and slack
     - 901.8 x 180.36 um, bands 23.76 um, channels 10.368 um. Setup +113.0 ps at SS, hold +10.2 ps at FF. Estimate.
     - Top first placement
   * - Partition flops and clock gates
     - 7,421 scan flops, 153 clock gates
     - First placement
   * - Partition standard-cell area
     - 4,231 um\ :sup:`2` at the floorplan, 4,385 um\ :sup:`2` placed
     - First placement
   * - Partition size and utilization
     - 100.656 x 132.84 um, 52.9% at the floorplan, 54.4% after repair
     - First placement
   * - Slack at SS, ``func``
     - Setup +72.6 ps (TNS 0), hold +36.6 ps, after repair against the loop budget. Estimate.
     - Partition repair margin
   * - Slack at FF, ``func``
     - Setup +264.1 ps, hold +10.8 ps at an SRAM address input. Estimate.
     - First placement
   * - Slack in ``shift``
     - Setup +3,830 ps, hold +13.3 ps at FF. Estimate.
     - First placement
   * - Merge loop at SS
     - 633.8 ps at depth 8 against 700 ps, after repair against the loop budget (802 ps at the first placement). 697.5 ps at depth 24.
     - Partition repair margin
   * - Partition ports at SS
     - 114 ps from input pin to register, 145 ps from register to output pin
     - First placement
   * - SLVT share of the partition
     - 250 cells (0.9%), after repair against the loop budget
     - Partition repair margin
   * - Scan chain lengths
     - 3,711 and 3,710 flops per partition
     - First placement
   * - Routed partition, sign-off at SS and FF
     - Setup +40.0 ps at SS, hold +3.3 ps at FF, 28,798 placed cells, 4,741 um\ :sup:`2` of cells, 57.1% utilization, no router or DRC marker
     - Partition route (runs/, record 'scu_bank route')
   * - Partition clock tree
     - Insertion 251 ps mean at SS (198.6 to 265.3 ps in the Liberty view), skew 43.9 ps, port registers within 7.4 ps of the mean. Clock-pin slew 71.7 ps at TT on 26 pins, over the 60 ps limit.
     - Partition route
   * - Partition power on the sustained workload
     - 29.9 mW, of which 22.4 mW in the four SRAMs. Estimate, from the SRAM's typical-only view.
     - Partition route
   * - IR drop of ``scu_bank``
     - 0.51% (3.55 mV), fed at the M8 crossings, limit 1.0%
     - Partition route
   * - Routed top, sign-off
     - Setup +12.1 ps at SS on ``clk`` and +366.5 ps on ``mgmt_clk``, hold -29.9 ps at FF on 32 partition inputs, no router marker
     - Top route (runs/, record 'scu route')
   * - Top clock tree
     - Top registers at 586 to 706 ps (late) at SS; partition registers 604 to 668 ps in the east half and 676 to 758 ps in the west half. Flat skew 172.8 ps at SS and 141.4 ps at FF, limit 100 ps. Clock-pin slew 193.6 ps at TT on 131 pins.
     - Top route, flat check
   * - IR drop of ``scu``
     - 5.03% on VDD and 5.93% on VSS, at the middle of the partitions, limit 2.0%
     - Top route
   * - SLVT share, first pass
     - 1.0% in ``scu_bank``, 3.5% in ``scu``, no SLVT sequential cell
     - SLVT check on the routed netlists
   * - Routed partition, second pass on the kit as released
     - Setup +49.1 ps at SS, hold +21.8, +12.6 and +4.2 ps at SS, TT and FF, 28,296 placed cells, 4,685 um\ :sup:`2` of cells, 56.6% utilization. Clock-pin slew 56.8 ps at TT, skew 39.1 ps, latency 234 ps. IR drop 0.51%. Two M1 spacing faults fail the routing check.
     - Partition second pass (runs/, record 'Partition, second pass on the kit as released')
   * - Routed top, second pass
     - Setup +37.7 ps at SS, hold +22.4, +14.5 and +2.5 ps at SS, TT and FF, ``mgmt_clk`` setup +406.8 ps. IR drop 1.60% on VDD and 1.93% on VSS. Clock-pin slew 199.8 ps at TT on 141 pins, 5 pins over the 320 ps slew limit.
     - Top second pass (runs/, record 'Top, second pass')
   * - Flat design, second pass
     - Flat timing met in ``func`` and ``shift`` at SS, TT and FF (setup +37.7 ps, hold +2.5 ps). Flat skew 162.9 ps at SS and 116.9 ps at FF, from the top's own registers (484.6 to 719.9 ps at SS). The partitions lie within 10 ps of each other.
     - ``make checks`` on the second passes
   * - SLVT share and kit-update work list, second pass
     - 1.5% in ``scu_bank`` with 7,792 xp33 cells and 71 SLVT flip-flops, 0.1% in ``scu`` with 5,213 xp33 cells and 4 SLVT flip-flops, no SLVT latch or clock gate
     - ``make check-slvt`` on the routed netlists
   * - Throughput on the sustained workload (``bench_throughput_pct``)
     - 100
     - Top testbench, ``+test=workload``
   * - Reset, flush and start-up cycle counts
     - Derived from the RTL (see Resets)
     -

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - State
   * - Partition clock-pin slew
     - Closed: 53.8 ps at TT in release 1.2 and 53.0 ps in release 1.1, each SIGNOFF PASS of the partition from a clean checkout, after 63.2 ps in release 1.0.
   * - Data slew at the top and its ECO
     - Closed for the signed-off top: no pin over 320 ps in release 1.2 (one data pin at 329.4 ps in release 1.1, repaired by the further hold sessions). The top's kit-update ECO, run again on release 1.2's databases, has no pin over it (281.9 ps worst).
   * - Flat clock skew
     - Release 1.2: 101.6 ps at SS (1.6 ps over) and 75.1 ps at FF, after 88.2 and 64.6 ps in release 1.1. The latest register, ``g_merge[6].u_stage.rec_credit_reg``, is on a leaf that the first hold session trimmed ahead of its driver, whose feed net was then routed again longer (record 'Top clock trims behind their driver'). Trims now stand behind their drivers (``d6ed294``). The top's kit-update ECO, run again on release 1.2's databases, reads 77.0 ps at SS and 64.6 ps at FF, and release 1.3's signed-off top, whose trims stand behind their drivers, 80.7 ps at SS and 72.5 ps at FF (``make checks``, record 'Release 1.3 run'), which closes the item for the signed-off design. Release 1.4 reads 86.4 ps at SS and 68.8 ps at FF, release 1.6 66.8 ps and 49.5 ps, and release 1.7 83.9 ps and 60.0 ps (80.6 ps and 52.8 ps in its kit-update ECO).
   * - Hold of the top after its post-route ECO
     - Closed in release 1.2. Release 1.1: -21.4 ps at FF and -13.4 ps at TT on one scan path inside ``g_merge[6]``, whose capture leaf took trim buffers in the ECO's second session and came out later once routed. Nothing repaired hold after that session's routing. Flat hold also missed by 5.2 ps on two paths from ``u_bank6`` into the merge stage. Since ``b6ddfb9`` up to three further sessions repair hold on the extraction of the last while it lies below 6 ps, and since ``bd72282`` clock nets that are only neighbours of a change keep their wires (record 'Top hold passes'). Release 1.2: the first hold session's trims again came out later once routed (hold -22.7 ps at FF on its extraction), and the second session repaired that. Sign-off of release 1.2: hold +4.2 ps at FF, SIGNOFF PASS, and flat hold +2.2 ps.
   * - Hold of the top's ECO
     - -0.8 ps at SS on one scan input in release 1.0. The hold sessions of the kit-update ECO now repeat as in the post-route ECO. Release 1.2's kit-update ECO of the top stopped in its first detailed route when the router crashed (``vector<bool>::_M_fill_insert`` in its fifth iteration). Run again on the same databases, it gave hold +9.3 ps and SIGNOFF OPEN on the tool's items alone. Its first hold session reported an endpoint repaired that its result left at 0.0 ps at FF, and the second session mended it; the cause was not found. In release 1.6's top kit-update ECO the hold session read hold 14.6 to 21.4 ps lower on the first session's database and SPEF than that session had printed after its own extraction (-4.5 against +10.0 ps at FF), while sign-off agreed with each session's own reading; the cause was not found, and the lower reading cost two hold buffers.
   * - Routing markers of the top's post-route ECO
     - 343 and 197 markers kept through the routes of release 1.1's two sessions, 575 and 239 in release 1.2's first two. Sign-off's routing check passed on release 1.1. Since ``b6ddfb9`` no new route is started for markers that the router kept unchanged over its last ten iterations, which saves two routes of about 25 minutes in each session. Pins without access points (DRT-1231) still cost about 20 minutes each, three times in release 1.2's first two sessions. The three pins were D and SI pins of densely packed registers of the south band, 3.6 to 17.7 um above the core's lower edge, and ``pin_access`` on a routed result found no pin without an access point, so they cannot be found before the route. Release 1.6's first session kept 352 markers over its last ten iterations; a slew miss called a hold session, whose route ended with none. With no such miss no second route would have run, and sign-off's routing and DRC checks would have judged the markers. Release 1.7's first hold session kept 91 markers and left one slew miss, which called a second session, whose route ended with none. A hold session for kept markers is not written.
   * - Mirror branches of the top's trunk
     - Release 1.1's sign-off SPEF put the trunk's halves 32.6 ps apart at SS (``make check-trunk-mirror``), because the router chose M4 for one half and M6 for the other. The route stage now guides the seven trunk nets on M6 (``fa83f2a``). On release 1.2's global route that put every mirror pair within 6.4 ps at SS and the pin buffers within 23.1 ps (91.4 ps without), record 'Top trunk mirror branches'. On release 1.3's top sign-off SPEF the halves lie 13.2 ps apart at SS and the widest pair 15.1 ps, with three of nine pairs over 10 ps (record 'Top trunk mirror branches'). The cause is coupling between the runs, which shared one row of M6 tracks, and since ``d71118a`` each level has a row of its own. A trial of release 1.3's top from its route with that change and the delay copy ahead of the trunk (``b026151``) passed the check on its sign-off SPEF, with every pair within 2.4 ps at SS and FF. In release 1.4 the route's extraction put the halves 2.4 ps apart, and the post-route ECO's extraction of its result 10.2 ps at SS, because the ECO routed the spine net ``u_dispatch.out_dst_op[4]`` again beside the east run of the root's net, with 4.26 fF of coupling (record 'Release 1.4 run', section Trunk after the ECO). The trunk rows were reserved by the trunk's guides alone, and no rule kept other nets out of them in the ECO's routes. Since ``d79acbb`` the trunk is routed first, and obstructions of the layer's width on the two M6 tracks on either side of each run keep signal nets away in the route and in every ECO route. A net already there is routed again. The router reads obstructions only in the first route of a session, so the trunk's route became a stage of its own afterwards (review row C22). Release 1.5's top route was started again with that change. It routed with no other net beside the runs, and put every mirror pair within 0.4 ps on the route's extraction and within 0.9 ps on the extraction after the post-route ECO's first session (record 'Top trunk mirror branches', section Guard beside the runs). Its sign-off had not run when this was written. Closed in release 1.6, whose ECO routes also keep the trunk's wires (review row C23): on its top sign-off's SPEF every mirror pair lies within 2.3 ps at SS and 2.2 ps at FF, and since then the check compares each buffer of the west half with its image in the east half as well as siblings (record 'Top trunk mirror branches', sections Release 1.6 on sign-off's SPEF and Images across the root). The check is part of ``make checks``.
   * - Setup reserve of the top
     - Release 1.3's top has +3.4 ps at SS against the 25 ps reserve, because the post-route ECO's hold repair put an 89 ps hold buffer on its worst path for a few ps of hold at FF. Hold repair in the top's ECOs keeps the setup margin since ``17ea922`` (the last hold session since ``62fad6a`` does not). The trial of ``b026151`` read +46.9 ps at sign-off and +39.6 ps flat, inside a partition (record 'Top setup reserve'). Release 1.4 closes the item: +32.4 ps at SS at the top's sign-off and in flat timing, +49.1 ps in the partition (record 'Release 1.4 run'). Its top kit-update ECO cost 21.5 ps of that, within the reserve, but repaired only to its own 10 ps margin and read -1.5 ps at sign-off once routed, so the kit-update ECO now repairs to 25 ps (``6431adc``). Release 1.6: +87.7 ps at the top, +44.7 ps in the partition; the kit-update ECO cost the top 42.9 ps (to +44.8 ps at its sign-off) and the partition 31.6 ps (to +13.1 ps), so the top keeps the reserve through the update and the partition's cost exceeds the 25 ps while its ECO still meets timing. Release 1.7: +90.4 ps at the top, +49.1 ps in the partition; the update cost the top 41.5 ps (to +48.9 ps) and the partition 40.0 ps (to +9.1 ps), the same outcome.
   * - Static drop of the top
     - Closed in release 1.2: 1.47% at the top (2.012% on VSS in release 1.1, at a clock buffer that the builder had stacked with seven others), after the tree stage's spread of such groups (``cd8aa40``), and 0.51% in the partition. Release 1.7 reads 1.36% (VDD) and 1.82% (VSS) at the top and 1.41% and 1.90% in its kit-update ECO, after 1.28% and 1.30% on VSS in release 1.6; the worst VSS point is a BUFx12f buffer in the channel between ``u_bank4`` and ``u_bank5``, and the rise has not been studied.
   * - Local clock tree per tap
     - Not built. The top's registers and clock gates of both bands hang on one tree from the tree builder below the trunk's taps. A trial of a local tree per tap read -88 ps of setup at global route and a skew estimate of 116 ps, and was not adopted (record 'Top clock trunk study', section Decision). In release 1.6, 5 north leaves with 64 registers hang below a south-band buffer of the gate tree (4 leaves with 50 registers in release 1.4), while flat skew is 66.8 ps at SS and 49.5 ps at FF against 100 ps (record 'Release 1.6 run', section Clock tree by band). The R/C calibration of the clock wire is committed with its generator (``flow/scu/clock_rc.tcl``, ``scripts/rc_calibrate.py``), and the tree is not balanced on it.
   * - Repeatability of routes
     - Detailed routes do not repeat across machines and sessions at the same thread counts: the partition's post-route ECO read +49.1, +40.1 and +44.7 ps of setup before repair from the same inputs in releases 1.4, 1.5 and 1.6, and +49.1 ps again in release 1.7. Figures of one release are therefore not a prediction for the next.
   * - Release run
     - Release 1.2 ran from a clean checkout to SIGNOFF PASS at both levels and the own checks of the signed-off design, which pass except flat skew at SS. Its make ended with an error when the top's kit-update ECO crashed, so that ECO was run again on its databases (SIGNOFF OPEN on the tool's items, ``make checks-eco`` PASS). Release 1.3 (``49fd104``) gave SIGNOFF PASS at both levels, SIGNOFF OPEN on the tool's items alone for both kit-update ECOs, and every own check of both designs passes (record 'Release 1.3 run'). Its make reached the top ECO's sign-off in one session and its last two steps ran in the next, since the whole run needs about nine hours. Release 1.4 (``a34106e``) gave SIGNOFF PASS at both levels with every own check passing, SIGNOFF OPEN on the tool's item alone for the partition ECO, and SIGNOFF FAIL on setup (-1.5 ps) for the top ECO. Release 1.5 (``91e2bd9``, the partition stages run at ``d79acbb``, whose partition inputs are the same) carries the trunk guard and the kit-update ECO's 25 ps margin. Release 1.6 (``29f51a1``) gave SIGNOFF PASS at both levels with every own check passing (flat skew 66.8 ps at SS, trunk mirror within 2.3 ps), and SIGNOFF OPEN on the tool's items alone for both kit-update ECOs (record 'Release 1.6 run'). Its steps after the top's GDS ran by hand in the next working session, in a different grouping, and the top's sign-off ran twice because the first started beside the partition's and failed its levels item. Release 1.7 (``8ea17a2``, its stages built at ``08a2b86``, whose build inputs are the same) lays out the top with the formatter and decoder of ``5941248`` and gave SIGNOFF PASS in all four configurations, both kit-update ECOs included, with every own check of both designs passing (record 'Release 1.7 run'). The working session stopped during the top's sign-off, which ran again from its start in the next, beside the top ECO's.
