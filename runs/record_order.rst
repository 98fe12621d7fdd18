Record order after a REPORT run and a CLEAR
===========================================

Two changes of the top's RTL after freeze (commit ``5941248``), found by the testbench run ``record_order`` and by the scoreboard's order check, both added in commit ``6005988``. The figures below are from those runs of the top's testbench on the RTL before (``07b56c6``) and after the change, seed 1.

REPORT run
----------

A read always gives a reply, and the interface allows status records and other records in any order. The formatter served a pending ``REPORT`` ahead of every record of the merge (``take_status = load & status_request``), and the decoder raised the next status request before the output register was free again, so the merge never had a turn while ``REPORT`` writes kept coming. With 40 reads followed by 600 ``REPORT`` writes, 32 replies left only after the last status record::

  report run: 40 replies and 600 status records for 40 reads and 600 REPORTs, worst reply wait 1493 clk cycles, 32 replies over 400

After each status record the merge now has the next turn if it has a record waiting. The same run::

  report run: 40 replies and 600 status records for 40 reads and 600 REPORTs, worst reply wait 240 clk cycles, 0 replies over 400

The bound of 400 cycles is 40 replies with a status record after each (120 flits, about 265 ``clk`` cycles at the export rate) plus the read latency. Seeds 2 to 7 gave 235 to 247 cycles after the change and 1,486 to 1,499 before it.

Records after a CLEAR
---------------------

The formatter writes the clear-done record when the eighth partition's clear-done record arrives, and the decoder held only a second ``CLEAR``. A partition that had finished its clear took the accesses behind it at once, and their records passed the formatter while a partition with replies waiting behind a stalled export stream was still clearing. In ``record_order`` partition 0 holds 32 replies with ``ex_ready`` low while partition 1 takes the ``CLEAR``, a byte wrap, a packet wrap, an error record, a read and a read-clear::

  clear order: clear-done record 38 of 38, byte wrap of counter 0x0040 20, 5 of 5 records of accesses after the CLEAR ahead of it

A wrap record that leaves ahead of the clear-done record is zeroed by software with the counts from before the clear, and the extended counter is then short by 2^32 bytes or 2^24 packets. The existing run ``clear`` also failed the new scoreboard check on the old RTL, with a reply of a read sent right after a ``CLEAR``.

The decoder now holds every flit in its register while a clear is in progress (``hold = clear_busy | (flit_report & status_request)``), until the clear-done record has been formed. The same run::

  clear order: clear-done record 33 of 38, byte wrap of counter 0x0040 35, 0 of 5 records of accesses after the CLEAR ahead of it

Each change was also run alone: with only the formatter's change the clear order still fails, and with only the decoder's the REPORT run still fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL ``07b56c6``
     - RTL ``5941248``
   * - Worst reply wait in the REPORT run
     - 1,493 cycles, 32 of 40 replies over 400
     - 240 cycles
   * - Records of accesses after the CLEAR ahead of its clear-done record
     - 5 of 5
     - 0 of 5
   * - Runs of the top's testbench that pass
     - 10 of 12
     - 12 of 12
   * - Wall time of all runs
     - 15.1 s (11 runs)
     - 16.5 s (12 runs)

While a clear is in progress ``lk_ready`` now falls for at least the 256-row zeroing, and with the export stream stalled it stays low until the partitions' records ahead of the clear have left, lookup results included. Not checked by a run: a latency bound for wrap and error records during a ``REPORT`` run (only replies are timed), and the hold of every flit during a clear as such (the intake test still exercises a second ``CLEAR`` only). The message model has one partition and the old hold of a second ``CLEAR``, so it cannot show the order across partitions around a clear.
