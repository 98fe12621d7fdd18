Quiberon-SCU interface
======================

Quiberon-SCU counts packets and bytes for each pair of interface and class, once for the source class and once for the destination class of every route lookup result. Results and software commands arrive on the lookup stream (``lk_``) in the core clock ``clk``. Read replies and event records leave on the export stream (``ex_``) in the management clock ``mgmt_clk``. This document gives everything that can be seen at the ports. The internal organization is described in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - Management clock, 500 MHz, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - Management reset, active low
   * - ``lk_valid``
     - in
     - 1
     - ``clk``
     - Flit on ``lk_data`` is valid
   * - ``lk_data``
     - in
     - 64
     - ``clk``
     - Input flit
   * - ``lk_ready``
     - out
     - 1
     - ``clk``
     - The block takes the flit in this cycle
   * - ``ex_valid``
     - out
     - 1
     - ``mgmt_clk``
     - Flit on ``ex_data`` is valid
   * - ``ex_data``
     - out
     - 64
     - ``mgmt_clk``
     - Export flit
   * - ``ex_ready``
     - in
     - 1
     - ``mgmt_clk``
     - The receiver takes the flit in this cycle
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``mgmt_clk``
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     - ``clk``, ``mgmt_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - ``clk``, ``mgmt_clk``
     - Scan chain outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers for scan test, 0 in functional mode

Both streams use the usual valid and ready handshake. A flit is transferred at a rising clock edge where valid and ready are both high. A sender must hold valid and data until the transfer. The block never withdraws ``ex_valid`` or changes ``ex_data`` before the transfer, except by a reset of the management domain.

``lk_ready`` comes straight from a register, so the block may take flits only when ``lk_ready`` was already high before the edge. ``ex_ready`` may rise and fall in any cycle.

Input flits
-----------

Bits 63 and 62 of ``lk_data`` give the kind of the flit.

.. list-table::
   :header-rows: 1

   * - ``lk_data[63:62]``
     - Kind
   * - ``00``
     - Lookup result
   * - ``01``
     - Counter command
   * - ``10``
     - Configuration write
   * - ``11``
     - Reserved. The flit is taken, dropped and counted in the dropped-flit count.

Lookup result
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 61:56
     - Interface (0 to 63)
   * - 55:50
     - Source class (0 to 63)
   * - 49:44
     - Destination class (0 to 63)
   * - 43:16
     - Ignored
   * - 15:0
     - Packet length in bytes

While counting is enabled (``CONTROL.COUNT_EN``), a lookup result adds one packet and its length in bytes to two counters: source counter {0, interface, source class} and destination counter {1, interface, destination class}. While counting is disabled the result is taken and has no effect.

Counter command
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 61:59
     - Opcode
   * - 58:53
     - Tag, returned in the reply
   * - 52:40
     - Counter index
   * - 39:32
     - Ignored
   * - 31:0
     - Payload

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 0
     - Read
     - Returns a read reply with the counter's value. The counter is unchanged.
   * - 1
     - Read-clear
     - Returns a read reply with the counter's value and sets both counts to zero.
   * - 2
     - Write packet count
     - Sets the packet count to payload bits 23:0. The byte count is kept. No reply.
   * - 3
     - Write byte count
     - Sets the byte count to the payload. The packet count is kept. No reply.
   * - 4
     - Inject check error
     - Rewrites the counter with its value unchanged and its eight check bits inverted where payload bits 7:0 are 1. No reply.
   * - 5 to 7
     - Reserved
     - Dropped and counted in the dropped-flit count.

Commands 2 to 4 are diagnostic. They let a test reach wraps and ECC errors without millions of updates. With one bit set in the inject mask, the next access reads a single-bit error. With two bits set, it reads a double-bit error, which is uncorrectable. Other masks give whatever the code makes of them.

Counter index
~~~~~~~~~~~~~

A counter index has 13 bits: {matrix, interface[5:0], class[5:0]}. Matrix 0 holds source-class counters and matrix 1 destination-class counters. There are 8,192 counters. Each counter has a 24-bit packet count and a 32-bit byte count. Both counts wrap to zero at their maximum, and a wrap record reports each wrap (see below) so that software can extend the counter in memory.

Configuration write
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 61:54
     - Register number
   * - 53:32
     - Ignored
   * - 31:0
     - Data

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - 0 ``COUNT_EN``, 1 ``WRAP_EN``, 2 ``CORR_EN``
     - 0x7
     - Counting enable, wrap record enable, corrected-error record enable. Data bits 31:3 are ignored.
   * - 0x01
     - ``CLEAR``
     - 0 ``START``
     - 0
     - Writing 1 to bit 0 clears every counter. Writing 0 has no effect.
   * - 0x02
     - ``REPORT``
     -
     -
     - Any write produces one status record, with ``CONTROL`` and the dropped-flit count as they are when the record is formed.

A write to any other register number is dropped and counted in the dropped-flit count. ``COUNT_EN`` acts on every lookup result taken after the write. ``WRAP_EN`` and ``CORR_EN`` act where records are formatted, so they act on every record formatted after the write. For operations still in progress when one of them is written, either outcome may be seen. Software should set them before traffic starts.

The dropped-flit count is 32 bits wide, stops at its maximum and is cleared only by ``rst_n``.

Export flits
------------

Bits 63 to 61 of the first flit of each record give its kind. A read reply has two flits, and every other record one. The two flits of a reply always leave in adjacent transfers.

.. list-table::
   :header-rows: 1

   * - ``ex_data[63:61]``
     - Record
     - Flits
   * - 0
     - Read reply
     - 2
   * - 1
     - Wrap record
     - 1
   * - 2
     - Error record
     - 1
   * - 3
     - Status record
     - 1
   * - 4
     - Clear-done record
     - 1

The ECC status field has the values 0 (no error), 1 (single-bit error, corrected) and 2 (uncorrectable error). Fields not listed are zero.

Read reply, first flit (header):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - 0
   * - 60
     - 1 for read-clear, 0 for read
   * - 59:54
     - Tag of the command
   * - 52:40
     - Counter index
   * - 39:38
     - ECC status of the word read

Read reply, second flit (counts):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 55:32
     - Packet count
   * - 31:0
     - Byte count

Wrap record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - 1
   * - 52:40
     - Counter index
   * - 39:38
     - ECC status of the word read by the same update
   * - 37
     - Byte count wrapped
   * - 36
     - Packet count wrapped

Error record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - 2
   * - 52:40
     - Counter index
   * - 39:38
     - ECC status, 1 or 2

Status record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - 3
   * - 42:40
     - ``CONTROL`` bits 2:0
   * - 31:0
     - Dropped-flit count

Clear-done record: bits 63:61 are 4 and every other bit is zero.

Counting and records
--------------------

Every counter starts at zero after a core reset. Updates and commands to one counter act in the order in which their flits were taken. Each update that carries either count past its maximum wraps that count and leaves one wrap record, flagging both counts if both wrapped. Several updates can be combined into one addition inside the block. Updates combined into one addition are one access: they give at most one record, with the ECC status of the word that the addition read and the wrap flags of the sum. A count never wraps twice in one combined addition.

An access reads the word and checks it. A single-bit error is corrected, and the corrected value is written back. An uncorrectable word is taken as zero: a read returns zero counts with ECC status 2, an update adds to zero, and the counter holds the new value with good check bits afterwards.

Records are produced as follows, for every access:

.. list-table::
   :header-rows: 1

   * - Access
     - Condition
     - Record
   * - read, read-clear
     - always
     - Read reply, with the ECC status of the word read
   * - update
     - a count wrapped and ``WRAP_EN`` is 1
     - Wrap record, with the ECC status
   * - any but read and read-clear
     - no wrap record, ECC status 2
     - Error record
   * - any but read and read-clear
     - no wrap record, ECC status 1, ``CORR_EN`` is 1
     - Error record
   * - any
     - otherwise
     - None

One access therefore gives at most one record. No record is dropped, whatever the export stream does, except by a reset (see below).

Order of results
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Updates, then a read of the same counter
     - The reply includes every update taken before the read and none taken after it.
   * - Read-clear among updates of the same counter
     - The reply includes every update taken before the read-clear. Updates taken after it count from zero.
   * - Diagnostic write among updates of the same counter
     - Updates taken before the write are overwritten in the written field. Updates taken after it add to the written value.
   * - Inject, then any access of the same counter
     - The access reads the word with the injected error, reports it as in the table above, and repairs the word.
   * - Records of one counter
     - Leave in the order of the flits that caused them.
   * - Records of different counters
     - Order is free.
   * - Status record and other records
     - Order is free, but a run of ``REPORT`` writes holds no other record back: the other records share the export stream with the status records.
   * - Clear of all counters
     - Every access taken before the clear acts on the counters, and its record leaves before the clear-done record. Every access taken after the clear acts on zeroed counters, and its record leaves after the clear-done record. The clear-done record leaves after all counters are zero. While a clear is in progress every flit behind the ``CLEAR`` write is held at the input until the clear-done record has been formed.
   * - Export stream stalled
     - Records wait in the block. When its buffers are full, ``lk_ready`` falls. Nothing is lost, and flow resumes when ``ex_ready`` rises.

Throughput
----------

The block takes one lookup result in every cycle of ``clk`` without lowering ``lk_ready`` when the source and destination classes are uniform and independent of the interface, and also when every result names the same interface and classes. Counter commands and configuration writes take one cycle each on the stream. A ``REPORT`` write is held at the input until the status record of the previous ``REPORT`` has been formed, and the flits behind a ``CLEAR`` are held as the order table says. Read replies leave at most at one flit per ``mgmt_clk`` cycle, so a long run of reads lowers ``lk_ready``.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the block. The minimum lengths below hold with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 cycles of ``clk`` and 8 cycles of ``mgmt_clk``
     - Clears all core state, the crossing buffer and ``CONTROL`` and the dropped-flit count, and starts the zeroing of every counter
   * - ``mgmt_rst_n``
     - 8 cycles of ``mgmt_clk`` and 32 cycles of ``clk``
     - Clears the crossing buffer and the export output stage

While ``rst_n`` is low, ``lk_ready`` is low, starting from the moment that ``rst_n`` falls. After ``rst_n`` rises, the block zeroes every counter, and raises ``lk_ready`` 266 or 267 cycles of ``clk`` after ``rst_n`` rises. A flit may be sent in the first cycle that ``lk_ready`` is high.

While ``mgmt_rst_n`` is low, ``ex_valid`` is low, starting from the moment that ``mgmt_rst_n`` falls. ``ex_ready`` may be high in the first cycle after ``mgmt_rst_n`` rises.

A reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - What is lost
     - What stays
   * - ``rst_n`` alone
     - Every counter, every operation and record inside the core domain, and the records in the crossing buffer that the export side has not read when it stops, at most 4 Tc + 3 Tm after ``rst_n`` falls (Tc and Tm the ``clk`` and ``mgmt_clk`` periods)
     - The records in the export output stage (two flits), which are still offered on ``ex_`` and leave as usual
   * - ``mgmt_rst_n`` alone
     - Whole records in the crossing buffer and in the export output stage
     - Every counter and every record not yet in the crossing buffer. Counting goes on, and records wait until the reset ends.

A reset loses only whole records, and the stream is framed correctly after every reset, with one exception. When ``mgmt_rst_n`` falls after the receiver has taken the header of a reply and before it has taken the counts flit, the export output stage is cleared and the counts flit is lost. A receiver that is not reset with ``mgmt_rst_n`` must then drop that header.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan shift both clocks run at 100 MHz, ``test_mode`` is 1 and ``scan_en`` is 1. Chains 0 to 15 run through the partitions (chains 2p and 2p+1 through partition p), chain 16 holds the top's ``clk`` registers and chain 17 its ``mgmt_clk`` registers. Each scan flip-flop of ASAP7 has an inverting output, so a chain may invert its data. A chain never mixes clocks.

Bank partition ports
--------------------

Each of the eight bank partitions (``scu_bank``) has the following ports, all in ``clk``. They are internal to the block, and are given here for the partition's own testbench and for integration.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``src_valid``, ``src_op``
     - in
     - 1, 50
     - Operation for the source sub-banks (0 and 1)
   * - ``dst_valid``, ``dst_op``
     - in
     - 1, 50
     - Operation for the destination sub-banks (2 and 3)
   * - ``src_credit``, ``dst_credit``
     - out
     - 1, 1
     - One pulse for each operation that leaves the port's queue
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 80
     - Internal record
   * - ``rec_credit``
     - in
     - 1
     - One pulse for each record slot freed by the receiver
   * - ``idle``
     - out
     - 1
     - All queues and pipelines are empty and zeroing is done
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan

Each operation port has a queue of 8 operations. The sender starts with 8 credits for each port, spends one for each operation and gains one for each credit pulse. A credit may be spent in the cycle of its pulse. An operation sent without a credit is an error of the sender. A record is sent only with a record credit. The partition starts with 4 record credits after reset.

Operation format (``src_op`` and ``dst_op``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 49:47
     - Kind: 0 update, 1 read, 2 read-clear, 3 write packet count, 4 write byte count, 5 inject check error, 6 clear all, 7 unused
   * - 46
     - Sub-bank select within the port (0 gives sub-bank 0 or 2, 1 gives sub-bank 1 or 3)
   * - 45:38
     - Row
   * - 37:32
     - Tag (commands)
   * - 31:0
     - Payload (commands). An update carries its length in bits 15:0 and adds one packet. An update ignores the tag and payload bits 31:16.

A clear arrives on both ports in the same cycle. The partition finishes every operation that arrived before it, zeroes all four sub-banks and queues one clear-done record. It takes the operations that follow from then on, and their records leave after the clear-done record. A clear-done record from a partition follows every record of the operations that came before the clear.

Internal record format (``rec_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79:77
     - Kind: 0 read reply, 1 wrap, 2 error, 4 clear done
   * - 76:75
     - Sub-bank
   * - 74:67
     - Row
   * - 66:61
     - Tag
   * - 60
     - Read-clear
   * - 59:58
     - ECC status
   * - 57
     - Byte count wrapped
   * - 56
     - Packet count wrapped
   * - 55:32
     - Packet count (read reply)
   * - 31:0
     - Byte count (read reply)

The partition produces wrap and error records for every event, whatever ``CONTROL`` holds. The top drops or converts them as the record table above says.

Counter placement
~~~~~~~~~~~~~~~~~

A counter {matrix, interface, class} is held in partition interface[2:0] XOR class[2:0], sub-bank {matrix, interface[3] XOR class[3]} and row {interface[5:0], class[5:4]}.
