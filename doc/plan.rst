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
     - Bank partition, hardened, instances ``u_bank0`` to ``u_bank7`` from west to east. Parameter ``COALESCE_DEPTH`` defaults to 16 (range 8 to 24), and the top sets no override.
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
     - Registers ``lk_valid`` and ``lk_data`` at the pins. ``lk_ready`` comes from a register. A skid buffer of two flits follows the pin register.
   * - Command decoder
     - Sorts flits by kind, holds ``CONTROL``, the clear state and the dropped-flit count, drops lookup results while ``COUNT_EN`` is 0, and forms the status record on a ``REPORT`` write
   * - Striping hash
     - Index to {partition, sub-bank, row}, in the same register stage as the decoder
   * - Dispatch
     - One credit counter per partition port (16). Forms the operations and loads the first spine stage.
   * - Spine
     - Two register stages in each direction in the north band, the same for every partition
   * - Export merge
     - A merge chain per half in the south band, a 2:1 merge at the centre, the inverse hash and record formatting
   * - Crossing
     - Asynchronous FIFO of 16 entries of 65 bits and the two-flit ``ex_`` output stage in ``mgmt_clk``

The path from the pins to a partition is: pin register, skid buffer, decode and hash register, spine stage 1 (the dispatch output at the centre), spine stage 2, and the port queue inside the partition. Spine stage 2 of partitions 0 to 2 sits above the boundary of partitions 1 and 2, that of partitions 5 to 7 above the boundary of partitions 5 and 6, and that of partitions 3 and 4 above their pins. Credits and ``idle`` return through at most two stages at the same places.

Intake
~~~~~~

``lk_ready`` is registered, so it falls one cycle after the intake decides to stop. By then one flit sits in the pin register and a second can be taken at the edge where ``lk_ready`` falls. The skid buffer therefore holds two flits, and ``lk_ready`` is set for the next cycle only when the skid buffer will have two free entries. After a core reset ``lk_ready`` stays low until all eight partitions report ``idle``.

Dispatch
~~~~~~~~

A lookup result needs the source port of partition interface[2:0] XOR source class[2:0] and the destination port of partition interface[2:0] XOR destination class[2:0]. A counter command needs the source port for matrix 0 or the destination port for matrix 1 of one partition. A clear of all counters needs all 16 ports in the same cycle. The dispatch takes a flit from the decode register only when each port that it needs has a credit, and spends one credit on each. Otherwise the flit waits and the intake fills. An update carries the packet length in payload bits 15:0 and adds one packet.

Export merge
~~~~~~~~~~~~

Each partition delivers its records to a merge node in the south band below its south-edge pins. A node holds four record slots for its partition, one for each record credit, and returns a ``rec_credit`` pulse when it frees a slot. The nodes of one half form a registered chain toward the centre. A node forwards one record per cycle and alternates between the slots of its partition and the chain from upstream, so no partition is starved. The centre merge alternates between the two halves and gives status records from the decoder a turn. Records of one partition are kept in order through the nodes and the centre, which keeps the order of records of one counter (see Record path).

The formatter applies the inverse hash and the record rules of the interface specification. ``WRAP_EN`` and ``CORR_EN`` act at this point. When ``WRAP_EN`` is 0 a wrap record is turned into an error record or dropped, by its ECC status, and when ``CORR_EN`` is 0 an error record with status 1 is dropped. The formatter counts the clear-done records of the partitions and writes one clear-done record when it has one from each of the eight.

Crossing and ``ex_`` stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing FIFO has 16 entries of 65 bits, a flit and a first-flit mark. Its write side is in ``clk`` at the south centre and its read side in ``mgmt_clk``. The pointers have 5 bits in Gray code and cross through ``scu_sync``. The formatter writes a read reply only when two entries are free, and writes its two flits in consecutive cycles. The ``ex_`` stage holds two flits and drives the pins from registers. It raises ``ex_valid`` on a reply header only when it also holds the counts flit, so no stall or reset can split a reply. ``lk_ready`` and ``ex_valid`` are gated after their pin registers by their own domain's reset, which is asserted asynchronously.

Bank partition
--------------

A partition contains two port queues, four sub-banks, a record arbiter and the record output register. Sub-banks 0 and 1 sit at the west edge beside their SRAMs and sub-banks 2 and 3 at the east edge.

Port queues
~~~~~~~~~~~

Each port has a queue of 8 operations, written from the pins. The head of a queue goes to sub-bank 0 or 1 (port ``src``) or 2 or 3 (port ``dst``) by operation bit 46. A credit pulse is registered when an operation leaves its queue and appears on ``src_credit`` or ``dst_credit`` in the next cycle. The head waits while its sub-bank cannot take it.

Coalescing buffer
~~~~~~~~~~~~~~~~~

Each sub-bank has a coalescing buffer of ``COALESCE_DEPTH`` entries, kept in age order.

.. list-table:: Coalescing buffer entry
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Content
   * - valid
     - 1
     -
   * - row
     - 8
     -
   * - packet delta
     - 24
     - Packets to add, or the packet count of a write packet count
   * - byte delta
     - 32
     - Bytes to add, the byte count of a write byte count, or the inject mask in bits 7:0
   * - kind
     - 3
     - Operation kind, fixed at allocation
   * - tag
     - 6
     - Command tag
   * - read-clear
     - 1
     - Reply is for a read-clear

An update merges into the youngest entry of its row when that entry is an update, is not picked in this cycle, and neither delta has its top bit set (packet delta bit 23, byte delta bit 31). Otherwise the update allocates a new entry. Reads, read-clears and diagnostic writes always allocate their own entry. When the buffer is full the queue head waits.

The merge (row compare, one-hot select, 24-bit and 32-bit add, entry enable) completes in one cycle, so an update sees a merge made in the previous cycle. The row compare may be made one cycle early from the head of the port queue. The entry written in that cycle is then compared directly, and the loop keeps only select, add and entry enable.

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

Each sub-bank has a record buffer of 4 entries, kept in pipeline order. An entry holds kind, row, tag, read-clear, ECC status and the two wrap flags (22 bits). Each RMW reserves a slot at its pick. The slot is released at k+6 when the RMW forms no record, or when its record leaves to the record arbiter. The 56 bits of counts of a read reply are written at k+5 into the reply register of the sub-bank and join the reply when it leaves the record buffer. Holding the counts in one register keeps the record buffer 22 bits wide.

Record path
~~~~~~~~~~~

The record arbiter takes one record per cycle from the four record buffers in turn, adds the sub-bank number and, for a reply, the counts from the reply register, which it frees. The record goes to the output register, which sends it on ``rec_valid`` and ``rec_data`` when a record credit is available. The partition starts with 4 record credits and gains one for each ``rec_credit`` pulse.

A counter lives in one sub-bank. Its operations issue in arrival order, because no entry issues while an older entry of its row waits and updates merge only into the youngest entry of their row. Its records enter the record buffer in pipeline order, leave the sub-bank in that order, and keep it through the partition and the merge. This gives the order of records of one counter that the interface specification requires.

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

The dispatch keeps one credit counter per partition port, starting at 8, the depth of the port queue. The loop from a dispatch decision to the returned credit being usable is counted over the two spine stages in each direction.

.. list-table:: Credit loop
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - 0
     - Dispatch spends the credit and loads spine stage 1
   * - 1
     - Spine stage 2
   * - 2
     - Operation written into the port queue
   * - 3
     - Earliest departure from the queue, credit pulse registered
   * - 4
     - Credit pulse at the partition pin, return stage 2
   * - 5
     - Return stage 1
   * - 6
     - Credit counter incremented
   * - 7
     - Credit usable by the dispatch

A return through one stage instead of two shortens the loop by a cycle. A port that takes one operation per cycle has at most 7 credits out at a time, so the 8 entries sustain the full rate with one entry to spare, which covers a queue head that waits one cycle.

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

A record leaves the partition output register in cycle 0 and is written into its slot in the merge node at the end of that cycle. It can move into the chain in cycle 1, when the ``rec_credit`` pulse is registered. The pulse is high at the partition in cycle 2 and the credit is usable in cycle 3. Four credits allow one record per cycle from each partition, more than the export can take (0.45 flits per ``clk`` cycle for the whole block).

Crossing FIFO
~~~~~~~~~~~~~

A write is seen on the read side after at most three ``mgmt_clk`` edges, and a read is seen on the write side after at most three ``clk`` edges. With one register on each side, the pointer round trip is about 4 ``mgmt_clk`` and 4 ``clk`` cycles, 11.6 ns or 6 flit times, so 6 entries keep the ``ex_`` stream at one flit per cycle. The other 10 of the 16 entries absorb bursts of records from the merge.

No record is lost in a stall. When ``ex_ready`` stays low, the FIFO fills, the merge chain stops, the node slots fill and no record credit returns. The record buffers of the sub-banks fill, the reservation stops the picks, the coalescing buffers fill, the port queues stop, the dispatch runs out of credits and ``lk_ready`` falls.

Clear of all counters
---------------------

A write of 1 to ``CLEAR.START`` is dispatched as an operation of kind 6 on all 16 partition ports in the same cycle, with one credit spent on each. The clear is an ordered operation.

1. When the clear reaches the head of a port queue, it leaves the queue (returning its credit) and is passed to the two sub-banks of that port.
2. Each sub-bank takes no later operation until it is done. It finishes all earlier operations, with an empty buffer, an empty pipeline and its records handed to the record arbiter.
3. The sub-bank then writes the zero codeword to its 256 rows, one per cycle, and marks itself done. It then takes later operations again.
4. When all four sub-banks are done, the partition places one clear-done record in its record path, behind the records of all operations that came before the clear.
5. The top writes one clear-done export record when it has received a clear-done record from each of the eight partitions.

The decoder holds a second ``CLEAR`` write at its input until the clear-done record of the first has been formatted. The top waits for these completions and does not use ``idle`` for a clear, because ``idle`` can be high before a clear reaches the partition and can fall again after it.

After a core reset each sub-bank zeroes its 256 rows in the same way, and the partition raises ``idle`` when all four are done and its queues are empty.

Resets
------

Reset domains
~~~~~~~~~~~~~

``rst_n`` enters ``scu_reset_sync`` in ``clk`` at the north centre. The output asserts at once and releases two ``clk`` edges after the pin rises. It resets the top's ``clk`` registers and starts the reset pipeline to the partitions, which has three register stages in the top (at the centre, in each half and for each partition) and one entry register inside each partition. The pipeline delays assertion and release alike, so each partition register sees the reset for as long as the top does, four cycles later. ``mgmt_rst_n`` enters a second ``scu_reset_sync`` in ``mgmt_clk`` at the south centre and resets the read side of the crossing and the ``ex_`` stage.

The clock gate wrapper opens its clock while its synchronous reset is asserted (ENA = enable | ~rst_n). The ICG latches ENA while the clock is low, so a register behind a closed gate receives the edge that applies its reset. One edge of reset is counted for opening the gate and one for the reset itself.

Crossing flush
~~~~~~~~~~~~~~

Each side of the crossing learns of the other domain's reset only through a ``scu_sync`` in its own clock, so the foreign reset is asserted and released synchronously. The reset of its domain acts at once through its reset synchronizer. A pointer is cleared only after both sides have stopped, through a four-phase handshake. The write side (``clk``) drives ``write_halt``, the read side (``mgmt_clk``) drives ``read_clear`` and ``read_request``, and each is seen in the other clock through ``scu_sync``.

.. list-table:: Flush sequence
   :header-rows: 1
   :widths: 8 17 75

   * - Step
     - Side
     - Action
   * - 1
     - Both
     - Writes stop at once on the core reset and reads at once on the management reset. The read side raises ``read_request`` on its reset and holds it until ``read_clear`` rises, so that a short management reset still ends in a flush.
   * - 2
     - Write
     - ``write_halt`` rises at the next edge after the core reset, or after the management reset or ``read_request`` is seen. Writes stay stopped.
   * - 3
     - Read
     - While ``write_halt`` is seen high, reads stop and the read pointer is cleared. A reply header in the ``ex_`` stage that has not been offered is dropped.
   * - 4
     - Read
     - ``read_clear`` rises in the edge that clears the read pointer.
   * - 5
     - Write
     - When ``read_clear`` is seen high, the write pointer is cleared.
   * - 6
     - Write
     - ``write_halt`` falls one cycle after the write pointer is clear, once neither reset nor ``read_request`` is seen.
   * - 7
     - Read
     - When ``write_halt`` is seen low, ``read_clear`` falls and reads resume once no reset is asserted or seen on the read side.
   * - 8
     - Write
     - Writes resume when ``read_clear`` is seen low.

The read side uses the write pointer as soon as it resumes, so the write pointer is cleared one cycle before ``write_halt`` falls and has passed its synchronizer when the fall is seen. The write side uses the read pointer only after ``read_clear`` is seen low again, so step 4 needs no such delay. If ``read_clear`` is still seen high from an earlier flush when ``write_halt`` rises, the write pointer is cleared again at once. This is harmless because no write has been made since the earlier clear, so both pointers are still zero. A side that starts in any state completes the sequence while the reset lasts, so a random start state is flushed too.

A core reset alone leaves a whole record in the ``ex_`` stage, which is offered and leaves as usual. A management reset alone leaves the core domain running, and its records wait in the merge until step 8.

Minimum lengths
~~~~~~~~~~~~~~~

The interface specification, section Resets, gives each reset a minimum length in both clocks. The lengths must cover the flush sequence from any start, the other domain seeing the reset, and the reset reaching all registers. A two-flop synchronizer is counted as at most three edges of its clock, and each handshake flag as one register.

.. list-table:: Reset sequence in cycles
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - ``clk``
     - ``mgmt_clk``
     - ns
   * - Core registers reset, with one edge for the clock gates (the pipeline adds delay, not length)
     - 2
     -
     - 1.8
   * - Other domain sees the reset through ``scu_sync``
     - 3
     - 3
     - 2.7, 6.0
   * - Flush after ``rst_n`` (steps 2 to 5)
     - 5
     - 4
     - 12.5
   * - Flush after ``mgmt_rst_n`` (the write side first sees the reset)
     - 8
     - 4
     - 15.3
   * - Flush from any start (``read_clear`` first falls from a stale high)
     - 8
     - 5
     - 17.3

The longest sequence takes 8 x 0.909 + 5 x 2.0 = 17.3 ns. Both resets are at least 32 ``clk`` cycles long, 29.1 ns, which leaves 11.8 ns (13 ``clk`` cycles). The 8 ``mgmt_clk`` cycles (16 ns) cover the read-side part of the sequence (at most 5 cycles) with 3 to spare. At the nominal periods the 32 ``clk`` cycles are the longer bound and cover the whole sequence. The 32 ``clk`` cycles of ``mgmt_rst_n`` are needed because the write side takes part in the flush. In ``shift`` mode both periods are 10 ns, and the longest sequence takes 130 ns of the 320 ns.

These counts must be confirmed from the RTL. A further register on either side of the handshake adds one cycle of its clock to each row, and the worst-case margin must then be recounted.

After ``rst_n`` rises, the reset synchronizer releases after 2 cycles and the partitions 4 cycles later. The zeroing takes 256 cycles, ``idle`` returns through the spine, and ``lk_ready`` rises one cycle later, about 270 cycles in all, in line with the interface specification. The exact count must be confirmed from the RTL.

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

The synchronizer flops in ``scu_sync`` and ``scu_reset_sync`` are not in any chain. ``test_mode`` bypasses the reset synchronizers, so the reset pins control the resets in test. The RTL declares the scan ports and ties ``scan_out`` low. The flow stitches the chains and lists the ports that it inserted. A partition chain holds about 3,400 flops at ``COALESCE_DEPTH`` 16, an estimate until scan insertion.

Clock gates are ``scu_clock_gate`` instances with ``scan_en`` as test enable. One gate serves each coalescing-buffer entry, each pipeline stage of a sub-bank and each crossing FIFO entry.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Plan
   * - Die
     - About 835 x 167 um (5:1)
   * - Partitions
     - About 94 x 133 um, in one row, channels of 10 um between them (limit 12 um), 6.5 um at each end
   * - North band
     - 17 um. Intake, decoder, hash and dispatch at the centre. Spine stage 2 above the boundary of partitions 1 and 2, above the boundary of partitions 5 and 6, and above partitions 3 and 4.
   * - South band
     - 17 um. Merge nodes below each partition, centre merge, formatter, crossing FIFO and ``ex_`` stage at the centre
   * - Top pins
     - ``lk_``, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` in the middle third of the north edge. ``ex_``, ``mgmt_clk`` and ``mgmt_rst_n`` in the middle third of the south edge. ``scan_in`` on the north edge and ``scan_out`` on the south edge, above and below their partitions (chains 16 and 17 in the middle third).
   * - Partition pins
     - On M5. Operations, credits, ``idle``, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` in the middle of the north edge. ``rec_``, ``rec_credit`` and ``scan_out`` in the middle of the south edge.
   * - SRAMs
     - Two stacked at each side edge of a partition, flush with it, pins facing inward (MY on the west side, R0 on the east side). Sub-bank logic beside its SRAM.
   * - Layers
     - Partitions route signals on M1 to M5, the top on M1 to M7. M8 and M9 carry power only.

The partition size follows from 53% starting utilization, counting standard cells and SRAMs over the core area. At depth 16 the partition holds about 6,800 scan flops (2,500 um\ :sup:`2` at 0.3645 um\ :sup:`2` each) and about 15,000 other cells (about 1,350 um\ :sup:`2` at 0.09 um\ :sup:`2` each), beside 2,809 um\ :sup:`2` of SRAM (4 x 16.72 x 42.0 um). At 53% this needs about 12,500 um\ :sup:`2`. With the 5:1 outline, a partition of area A and height h fits when 8A/h + 83 = 5(h + 34), where 83 um is seven channels and the two ends and 34 um the two bands. A = 12,500 um\ :sup:`2` gives h = 133 um and a width of 94 um, and the die is 8 x 94 + 83 = 835 um by 133 + 34 = 167 um. The stacked SRAMs take 84 um of the 133 um edge.

The north band carries about 424 spine wires westward and as many eastward from the centre (four partitions of two 51-bit ports, credits, ``idle`` and reset). M4 and M6 give 619 horizontal tracks in 17 um, and M6 can also pass over the partitions, which route only up to M5.

The figures above are estimates. Partition, die, bands and spine positions are recomputed from the first synthesis, and ``COALESCE_DEPTH`` may then be set within 8 to 24 to come nearest 22,000 cells per partition.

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
   * - First synthesis
     -
     -
     -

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
     - At most 700 ps, with LVT flops, checked at depth 16 and at depth 24
   * - SRAM read
     - 218 ps clock to output at the typical view plus 10% derate (240 ps), registered beside the SRAM
   * - SRAM inputs
     - From registers beside the SRAM, 50 ps setup and hold, hold met by skew or delay cells
   * - Spine segment
     - At most 210 um between registers
   * - Partition inputs and outputs
     - 400 ps outside the partition, 482 ps inside
   * - Setup reserve
     - At least 25 ps of setup slack at SS on ``clk``, kept for the kit update

The merge loop budget of 700 ps leaves 182 ps of the 882 ps for 5% OCV on the loop (35 ps), the 25 ps reserve, and wire added by placement and routing. The budget must hold at depth 24 because ``COALESCE_DEPTH`` may be set that high.

The SRAM figures rest on the macro's typical-only model and are estimates. The read path uses 240 ps and a short wire into a register placed beside the SRAM, well inside the period.

The distance from the centre of the die (417.5 um) to the boundary of partitions 1 and 2 (209.5 um) is 208 um, which sets the segment limit of 210 um. From spine stage 2 to the operation pins of partition 0 or 7 is 156 um. A 210 um segment at SS is estimated at about 190 ps from the clock of the launching register to the far end: about 75 ps clock to output of an LVT scan flop, 50 ps for a ``BUFx4f`` driving about 40 fF of M4, and 65 ps of wire by the platform's M4 resistance and capacitance. The partition ports are therefore given 400 ps outside, which leaves 210 ps for the 6% capacitance rise of the kit update, OCV and the skew between top and partition registers. The partition keeps 482 ps from an input pin to its first register and from its last register to an output pin. Every partition input goes straight to a register and each output comes from one. The segment estimate is replaced by the placed timing of the top.

Power grid and IR drop
----------------------

A partition has M1 and M2 rails and M5 straps. The straps are its supply pins and reach the M4 stripes of the SRAMs. The top has separate rails and straps in the bands and channels, and an M8 and M9 mesh. The M8 straps cross the partitions at a fixed pitch of at most 15 um and drop stacked vias onto the partition straps where they cross.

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
     - Fed at points that model the chip's bumps over the block. Each ``scu_bank`` is loaded with its full power from the sustained workload, including 2.5 mW per SRAM, spread over its strap connections.

The two limits add up to the 3% per rail allowed for the block. Feeding the partition only at the M8 crossings counts the M5 strap between two via stacks at the partition level, so no part of the path is left out of both analyses. The top's analysis fails if a partition has no power. The power of a partition from the workload is not yet measured. Its SRAMs alone take 10 mW.

Clock structure
---------------

``clk`` enters at the north centre. A balanced trunk in the north band feeds the eight partition clock pins and the sinks of the top in both bands, reaching the south band through the channels. The trunk allows for the insertion delay of the partition, from its clock pin to its registers, so that the skew over every register of the flat design stays within 100 ps. The insertion delay of ``scu_bank`` is not yet measured. ``mgmt_clk`` has a small tree at the south centre for the read side of the crossing and the ``ex_`` stage. The clock trees use LVT cells.

Cells and thresholds
--------------------

LVT is the primary threshold and serves all flip-flops, latches, clock gates and the clock tree. SLVT is used for combinational cells only, at most 35% of the cells at each level, because the kit update bans SLVT sequential cells. The first implementation uses the kit as released, and its dont-use list holds only cells with a written reason. The setup reserve in the timing budgets is kept for the kit update.

Kit update
----------

The kit update bans all xp33 cells and all SLVT flip-flops and latches, and raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7. It is taken as an ECO on the signed-off databases. A script writes the updated kit views, and the ECO swaps and resizes cells, inserts buffers and reroutes. Outline, pins, partitions and macros stay where they are. The ECO has a separate sign-off configuration with the same limits, a frozen table and its own platform views.

Protocol model results
----------------------

The operation, credit and record messages and the sub-bank pipeline are checked in two Murphi models (``make model``). Their results are not yet recorded.

Measured results
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells per partition and of the top (first synthesis)
     - Not yet measured
   * - Merge loop at SS, depth 16 and depth 24 (placed)
     - Not yet measured
   * - Partition insertion delay and flat skew
     - Not yet measured
   * - Partition power on the sustained workload
     - Not yet measured
   * - IR drop of ``scu_bank`` and ``scu``
     - Not yet measured
   * - Throughput on the sustained workload (``FIGURE throughput_pct``)
     - Not yet measured
   * - Scan chain lengths
     - Not yet measured
   * - Reset and flush cycle counts in the RTL
     - Not yet confirmed
