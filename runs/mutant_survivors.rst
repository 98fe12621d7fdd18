Mutant survivors and packet-delta saturation
============================================

The mutants check of sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and a mutant survives when every bench run still passes. The last sign-off runs of both levels left 4 survivors in ``scu_bank`` and 9 in ``scu``. Each is answered here by a bench check that catches it, by a proof that it changes nothing the block's users can see, or by a reason why it stays. The RTL is unchanged (frozen at ``972c759``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - Before
     - The last sign-off reports of both levels, checks ``bench``, ``coverage`` and ``mutants``, read as they stand
   * - Tests, ``scu``
     - ``signoff run signoff/scu.toml -j 4 --only design,bench,coverage,mutants``, with the new checks in ``tb/scu_tb.sv``
   * - Tests, ``scu_bank``
     - ``signoff run signoff/scu_bank.toml -j 3 --only design,bench,coverage,mutants``, with ``tb/scu_bank_tb.sv`` changed only by the run kept out of sign-off
   * - Proofs
     - ``make formal`` and ``make formal-bad`` (``formal/formal.mk``), SBY with ``abc pdr``
   * - Saturation
     - ``scu_bank_tb`` with ``+test=saturate_packets``, built with Verilator outside sign-off (``make bench-long``)

No signoff configuration was changed. The new top checks run inside existing runs (``export_stall``, ``clear`` and ``both_resets``), so no ``[[extra_bench]]``, ``coverage.exclude`` or ``mutants.keep`` entry was needed. Comments in the two benches were reworded after the tests runs, and no statement changed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - ``scu_bank`` before
     - ``scu_bank`` after
     - ``scu`` before
     - ``scu`` after
   * - Mutants, all modules
     - 27 of 30 (90.0%)
     - 27 of 30 (90.0%)
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - Mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 15 of 20 (75%)
     - 15 of 20 (75%)
   * - Branches covered
     - 135 of 135
     - 135 of 135
     - 256 of 257
     - 257 of 257
   * - Lines covered
     - 304 of 304
     - 304 of 304
     - 560 of 560
     - 560 of 560

The figures of sign-off count only what the benches catch. A proof below leaves the count unchanged, because sign-off's own equivalence attempt gives up on designs of this size.

Survivors
---------

Two survivors of the top are caught by new checks at the ports. Both checks rest on rules of the design plan rather than of the interface, which leaves the order of records of different counters and the timing of ``lk_ready`` free.

.. list-table::
   :header-rows: 1
   :widths: 9 31 30 30

   * - Mutant
     - Change
     - Effect at the ports
     - Answer
   * - ``scu`` 9
     - ``rtl/scu_merge_stage.sv:56``, ``prefer_local`` stuck at 0 in merge node 3
     - Partition 3 gets no turn while the chain from partitions 0 to 2 has records
     - Caught in ``+test=export_stall``. Every partition backs up 32 error records behind a stalled export stream, and after the release no partition may wait through more than 8 records of its own half while it has records left. The correct merge gives at most 6.
   * - ``scu`` 27
     - ``rtl/scu_intake.sv:101``, ``ready_q`` stuck at 1 in the ready rule
     - ``lk_ready`` stays low while the intake holds two flits, so it holds two where it should hold three
     - Caught in ``+test=clear``. Behind a second ``CLEAR``, which waits at the decoder for the whole zeroing of the first, two flits, a pause and a third are offered. The third must be taken within the pause plus 8 cycles of the second (12 and 13 cycles in the two rounds). The correct intake takes it after 5 and 7 cycles.
   * - ``scu_bank`` 5, ``scu`` 12
     - ``rtl/scu_clock_gate.sv:12``, gate of RMW stage 4 (stage 3 at the top) always open
     - None
     - Proved equivalent, ``rmw_stage4_open`` and ``rmw_stage3_open``
   * - ``scu`` 91
     - Same line, gate of RMW stage 3 not opened by the reset
     - None
     - Proved equivalent, ``rmw_stage3_shut``
   * - ``scu`` 102
     - Same line, gate of the read data register not opened by the reset
     - None
     - Proved equivalent, ``rmw_read_word_shut``
   * - ``scu_bank`` 105
     - Same line, delta gate of coalescing entry 2 not opened by the reset
     - None
     - Proved equivalent, ``coalesce_delta_shut``
   * - ``scu_bank`` 8
     - ``rtl/scu_subbank_scheduler.sv:116``, pick register reset to entry 2 instead of none
     - None
     - Proved equivalent in two parts, ``scheduler`` and ``coalesce_stray_pick``
   * - ``scu_bank`` 16, ``scu`` 103
     - ``rtl/scu_rmw.sv:179`` and ``rtl/scu_sram.sv:10``, SRAM write enable stuck at 1
     - None. A read also writes the stale write data into the row it reads, and the SRAM returns the old word.
     - Stays, see below
   * - ``scu`` 14
     - ``rtl/scu_subbank.sv:206``, ``idle`` of one sub-bank ignores its merge stage
     - None
     - Stays, see below
   * - ``scu`` 90, 93
     - ``rtl/scu_coalesce.sv:103``, bit 23 of the packet delta inverted in the merge rule, for entry 0 of one sub-bank and entry 7 of another
     - The entry takes no merge, so a row's updates use one more entry
     - Stays, see below

Proofs
~~~~~~

Each proof compares the original with the mutated module in a miter, from an all-zero start with a reset of two edges, with ``scan_en`` held at 0, and proves it for every later cycle and every input. ``formal/ungate.py`` first turns each register behind a clock gate into a register with the gate's enable, and cuts the SRAM out, so that its read data is one input of both copies and its pins are compared. Outputs are compared as their users read them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 45 15

   * - Proof
     - Module
     - Outputs compared
     - Time (s)
   * - ``rmw_stage4_open``, ``rmw_stage3_open``, ``rmw_stage3_shut``, ``rmw_read_word_shut``
     - ``scu_rmw``
     - Stage valid bits, read flag, write valid and record push always. Stage rows where their stage is valid, record fields on a push, counts on a reply push. SRAM enables always, address with the chip enable, write data with the write enable.
     - 4 each
   * - ``coalesce_delta_shut``
     - ``scu_coalesce``
     - Ready, entry valid bits, allocation, merge stage and empty flag always. Waiting, read flag and row of valid entries, allocated entry on an allocation, picked fields on a pick. The pick inputs are held to what the scheduler's pick register gives: at most one valid entry, with its index, and none after a reset edge.
     - 94
   * - ``scheduler``
     - ``scu_subbank_scheduler``
     - Pick valid always, pick index on a pick, pick register except in the cycle after a reset edge. The coalescing buffer has no valid entry in that cycle.
     - under 1
   * - ``coalesce_stray_pick``
     - ``scu_coalesce``
     - As in ``coalesce_delta_shut``, with the second copy given any pick register in the cycle after a reset edge
     - 84

Times are from the last ``make formal`` run, with three proofs at a time. The qualified outputs are read in ``scu_subbank`` and ``scu_subbank_scheduler`` only under the conditions given. ``make formal-bad`` runs the pipeline miter on a stage-4 gate held shut, and the proof fails at step 6, as it must.

Saturation of the packet delta
------------------------------

An update merges into its entry only while the packet delta has bit 23 clear, so an entry holds at most 2\ :sup:`23` packets and a combined addition wraps a count at most once. The partition testbench reaches this rule in ``+test=saturate_packets``. The record path is held so that no sub-bank picks, and one row of sub-banks 1 and 3, preset to a packet count of 0xFFF000, gets 2\ :sup:`24` + 4,096 updates of 0 bytes. Three entries must hold them (2\ :sup:`23`, 2\ :sup:`23` and 4,096), the count must wrap twice and end at zero, and the reply must match the reference. A delta that merged past bit 23 would carry out at 2\ :sup:`24` and lose a wrap.

The run takes 16.8 million cycles and about 100 s, more than the 40 s that all runs of a bench may take together in sign-off, so it is kept out of the designs' run list and out of CI. It is run by ``make bench-long``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - Correct RTL
     - Pass. 2 packet wraps in each of sub-banks 1 and 3, 16,786,046 edges, 103 s (107 s through ``make bench-long``).
   * - Merge rule without the bit-23 term
     - Fail, as it must. A wrap record is missing in each sub-bank, and the bench stops at 10 errors.

::

  sub-bank 1: 2 packet wraps from 16781312 updates on 0xfff000
  sub-bank 3: 2 packet wraps from 16781312 updates on 0xfff000
  edges 16786046, operations 16781353 + 16781353, records: 12 replies, 4 wrap, 32 error, 0 clear-done
  BENCH PASS

Both runs were first built with the simulation models of sign-off's bench check. ``make bench-long`` builds the bench with the kit's SRAM model, corrected to write the word rather than OR it in, and with the clock gate model in ``tb/kit_cells.sv``, and gave the same result.

Coverage of ``test_mode``
-------------------------

The bypass of ``scu_reset_sync`` (``rtl/scu_reset_sync.sv:22``) was the one branch of the top left uncovered. ``+test=both_resets`` now ends in scan capture conditions: ``test_mode`` rises under both resets, ``scan_en`` stays low, traffic runs with both resets taken straight from the pins, and a core reset is applied and released between clock edges. The reference model checks every record, and the branch is covered.

Survivors that stay
-------------------

``scu_bank`` 16 and ``scu`` 103, SRAM write enable stuck at 1
  The mutated read writes stale data into the row it reads, and the SRAM returns the old word. The row's own write-back at k+7 overwrites it, and the scheduler picks no entry of that row until k+7, so the stale word is never read. After a reset the zeroing writes every row before the first pick. This rests on the property that after a read-only access of a row the next access of that row is a write. The property was stated for the sub-bank with its SRAM cut out and given to ``abc pdr``, first alone, then with lemmas on the pipeline rows, and then split into a scheduler part, a coalescing-buffer part and a pipeline part that assume each other. Only the scheduler part was proved. The whole-sub-bank runs were stopped after 25 and 30 minutes, and the split pipeline part after 16 minutes with 23 of its assertions proved, and the lemmas of the coalescing-buffer part are not yet inductive (k-induction with ``smtbmc z3`` finds unreachable row chains). No proof file is kept, and the mutants stay.

``scu`` 14, ``idle`` ignoring the merge stage
  The top reads the partitions' ``idle`` only to open the intake after a core reset, and keeps it open until the next one. No operation reaches a partition before the intake opens, so the merge stage is empty whenever ``idle`` is read. The proof needs the whole top and was not attempted.

``scu`` 90 and 93, one coalescing entry that takes no merge
  Counts and records stay exact, and only the number of entries that a row uses changes. The interface leaves the buffering free. The partition testbench catches this kind of fault in every entry of every sub-bank (``merge_in_entry`` in ``+test=coalesce``, which caught ``scu_bank`` mutant 102), because it fills the buffer to a known depth. A top check would have to do the same in each of the 32 sub-banks.

CI time
-------

The new top checks add about 1 us of simulated time to each of three runs (9 to 10 us, 5 to 6 us and 4 to 5 us). In the tests run, the ``scu`` checks took 179 s (bench), 196 s (coverage) and 1,293 s (mutants), and the ``scu_bank`` checks 82 s, 101 s and 263 s. These times come from a machine shared with other runs, so they are not compared with those of the last sign-off runs.
