Quiberon-SCU integration notes
==============================

Quiberon-SCU (``scu``) is the class usage accounting engine of one forwarding pipeline. It is placed between the lookup engine, which faces its north edge, and the egress queue manager, which faces its south edge. Lookup results and commands arrive on the ``lk_`` stream in the core clock ``clk``, and replies and records leave on the ``ex_`` stream in the management clock ``mgmt_clk``. The block is a hardened macro of 901.8 x 180.36 um on ASAP7. It contains eight hardened bank partitions (``scu_bank``, 100.656 x 132.84 um, instances ``u_bank0`` to ``u_bank7`` from west to east) in one row between a north band and a south band, and each partition holds four ``fakeram_256x64`` SRAMs. The function of every port is given in the interface specification, and the floorplan in the plan (section Floorplan).

Ports and edges
---------------

Every signal pin is on M5. The pins of each stream sit in the middle third of their edge, so that the chip routes ``lk_`` straight from the lookup engine and ``ex_`` straight to the egress queue manager. The scan pins of chains 0 to 15 sit above (``scan_in``) and below (``scan_out``) the partition that the chain runs through, and those of chains 16 and 17 in the middle third. The exact pin shapes are those of the LEF in the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Ports
     - Edge
     - Clock
     - Use
   * - ``clk``, ``rst_n``
     - north
     -
     - Core clock and core reset
   * - ``lk_valid``, ``lk_data[63:0]``, ``lk_ready``
     - north
     - ``clk``
     - Lookup stream from the lookup engine
   * - ``mgmt_clk``, ``mgmt_rst_n``
     - south
     -
     - Management clock and management reset
   * - ``ex_valid``, ``ex_data[63:0]``, ``ex_ready``
     - south
     - ``mgmt_clk``
     - Export stream to the egress queue manager
   * - ``scan_en``, ``test_mode``
     - north
     - static in functional mode
     - Scan shift enable and reset synchronizer bypass
   * - ``scan_in[17:0]``
     - north
     - ``clk``, ``scan_in[17]`` in ``mgmt_clk``
     - Scan chain inputs
   * - ``scan_out[17:0]``
     - south
     - ``clk``, ``scan_out[17]`` in ``mgmt_clk``
     - Scan chain outputs
   * - ``VDD``, ``VSS``
     - M9 straps over the whole block
     -
     - Supply

Both streams use the valid and ready handshake of the interface specification (section Ports). ``lk_ready`` and ``ex_valid`` come from registers, and every input of both streams goes straight to a register at the pins. Bits 39 to 32 of ``lk_data`` are not read, because no flit uses them.

Clocks
------

The two clocks are asynchronous to each other. Every path between them stays inside the block, where it passes a two-flop synchronizer or a Gray-coded FIFO pointer, so the chip needs no timing relation between ``clk`` and ``mgmt_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Inside the block
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 27 ps
     - 8 ps
     - Trunk from the north centre to the eight partitions and the top's registers in both bands
   * - ``mgmt_clk``
     - 2.0 ns (500 MHz)
     - 60 ps
     - 8 ps
     - Small tree at the south centre

Timing is checked with 5% on-chip variation (derate 0.95 early and 1.05 late), setup at SS and hold at SS and FF. The SRAM has only a typical view, so its cells are derated by 10% instead, and every figure of a path through an SRAM is an estimate.

The clock trees of the block start at its clock pins. The timing arcs of the Liberty models count from those pins, so they include the block's insertion delay, and the chip's tree must balance the block's ``clk`` and ``mgmt_clk`` pins against its own registers with that delay in mind. The models also carry clock tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``). Those of the partition's model agree with its tree (the plan, section Measured results). Those of the top's model do not follow its tree: in the views of release 1.7 the minimum of ``clk`` is 274.3 ps at SS and 177.4 ps at FF (rising), below the earliest of the top's registers (524.5 ps and 321.3 ps) and of the partitions' clock pins (339.5 ps and 203.7 ps), so they must not be used for balancing.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside the block by a reset synchronizer in their own clock. Each is bounded to 909 ps from its pin to the synchronizer, counted from the pin and without a hold check, because its release is synchronized inside. The minimum lengths below hold with both clocks running and cover the flush of the clock crossing (the plan, section Minimum lengths).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum length
     - Seen at the ports
   * - ``rst_n``
     - 32 cycles of ``clk`` and 8 cycles of ``mgmt_clk``
     - ``lk_ready`` is low from the fall of ``rst_n``, and rises 266 or 267 ``clk`` cycles after ``rst_n`` rises, once every counter is zeroed
   * - ``mgmt_rst_n``
     - 8 cycles of ``mgmt_clk`` and 32 cycles of ``clk``
     - ``ex_valid`` is low from the fall of ``mgmt_rst_n``, and ``ex_ready`` may be high in the first cycle after it rises

What each reset alone clears and keeps is listed in the interface specification (section Resets). A reset loses only whole records, except that a reply whose header the receiver has taken loses its counts flit when ``mgmt_rst_n`` falls before that flit is taken. A receiver that is not reset with ``mgmt_rst_n`` must then drop the header.

Port budgets
------------

Each budget is the time left outside the block within the period. Input and output delays are measured from the mean clock arrival of the block's registers, that is from the clock pin of the register nearest that mean, and not from the clock pin of the block. The minimum delay outside is 0 on every port. The constraints drive every input from ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Ports
     - Outside the block
     - Checked in
   * - ``lk_valid``, ``lk_data``, ``lk_ready``
     - 400 ps of 909 ps
     - ``func`` and ``shift``
   * - ``ex_valid``, ``ex_data``, ``ex_ready``
     - 1.0 ns of 2.0 ns
     - ``func`` and ``shift``
   * - ``scan_in``, ``scan_out``
     - 3.0 ns of 10 ns
     - setup in ``shift``, hold in both modes
   * - ``rst_n``, ``mgmt_rst_n``
     - 909 ps from the pin to the synchronizer
     - ``func`` and ``shift``

The partitions have budgets of their own (545 ps outside of 909 ps, 6.0 ns in ``shift``), which the top's spine meets inside the block (the plan, section Partition ports). They are of no concern to the chip.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan shift both clocks run at 100 MHz and both pins are at 1. ``test_mode`` bypasses the reset synchronizers, so the reset pins control the resets directly during test, and it must stay static.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Registers
     - Clock
   * - 2p and 2p+1
     - Partition p, 3,711 and 3,710 flops (placement of scu_bank at depth 8, runs/, record 'first placement')
     - ``clk``
   * - 16
     - The top's registers in ``clk``
     - ``clk``
   * - 17
     - The top's registers in ``mgmt_clk``
     - ``mgmt_clk``

No chain mixes clocks. The scan flip-flops of ASAP7 have an inverting output, so a chain may invert its data, and the pattern generator must take each chain's inversion from the netlist. The synchronizer flops are in no chain. No scan flip-flop has an asynchronous reset, so every register but the synchronizers is reset synchronously or not at all.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power domain and no switch. Its supply pins are the M9 straps of a mesh on M8 and M9 that covers the whole block, and the M8 straps cross every partition and drop onto its M5 straps. The static drop allowed for the block is 3% on each rail, split between the levels as below (the plan, section Power grid and IR drop).

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Level
     - Share
     - Feed assumed by the analysis
   * - ``scu``
     - 2.0%
     - Bumps on the M9 straps over the block. Each rail has a bump every 48 um along a row and rows 50 um apart, the ``VSS`` bumps stand 12 um east of the ``VDD`` bumps, and the rows of the two rails alternate 25 um apart. A bump's pad of 16 um is modelled by three points 8 um apart along its strap. Each partition is loaded with its full power from the sustained workload.
   * - ``scu_bank``
     - 1.0%
     - The crossings of the top's M8 straps with the partition's M5 straps, 209 points on each rail, at 2.5 mW per SRAM

The drop holds only for a chip that feeds the block through bumps at least as dense as these. A sparser bump pattern over the block must be analysed again at chip level.

Views
-----

``make handoff`` writes the views of the databases that ``make signoff`` signs off at both levels, and ``make handoff-eco`` those of the kit-update ECO. The files of each level go into a folder of their own. All four folders were last written from release 1.7's databases, in that run's clone after its ``make signoff`` (record 'Release 1.7 run').

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Folder
     - Source
   * - ``build/handoff/scu``, ``build/handoff/scu_bank``
     - The signed-off databases of the top and the partition
   * - ``build/handoff/scu_eco``, ``build/handoff/scu_bank_eco``
     - The databases of the kit-update ECO, with the updated standard-cell Liberty

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File (``scu`` shown)
     - Content
   * - ``scu.gds``
     - Layout. The top's contains the partitions' layout. The SRAMs (``fakeram_256x64``) are empty cells, because the kit has no layout for them.
   * - ``scu.lef``
     - Abstract with every occupied layer blocked (``write_abstract_lef -bloat_occupied_layers``)
   * - ``scu_SS.lib``, ``scu_TT.lib``, ``scu_FF.lib``
     - Timing model of each corner (``write_timing_model``), for functional mode
   * - ``scu.v``
     - Netlist of the database, without supply connections
   * - ``scu_SS.spef``, ``scu_TT.spef``, ``scu_FF.spef``
     - Parasitics of the database
   * - ``scu.func.sdc``, ``scu.shift.sdc``
     - Constraints of each mode

A chip that uses the block as a macro needs only the top's folder. The partition's folder serves timing of the whole hierarchy, where the top's netlist and SPEF are read with those of each ``scu_bank`` instance (``read_spef -path``).

Corners
~~~~~~~

The views are written at SS, TT and FF. SS (0.63 V, 100 C) is the setup corner, SS and FF are the hold corners, and TT is the corner of the clock-pin slew limit. The SRAM's typical view serves every corner, so the models' arcs to and from the SRAMs are estimates at SS and FF.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with one corner loaded, because with several loaded every model takes the slow corner's clock to output, which hides hold misses at the chip. The functional constraints are read without their driving cells, because the model would otherwise count the driving cell of the clock pin into every arc. The top's model is written with the partition's model of the same corner, so paths inside a partition appear in it only through the partition's ports. No model is written for ``shift``, which is timed with the netlist, the SPEF and the SDC.

Parasitics
~~~~~~~~~~

The SPEF comes from the flow's own extraction of the final database, with the kit's extraction rules at process corner model 0, and one extraction serves all three corners. The kit's technology LEF gives the cut layers no resistance. Sign-off extracts the same database with the same rules after setting a resistance on each cut layer. On the databases of the scu_bank route and scu route runs both extractions wrote the same SPEF apart from its date line, so the hand-off SPEF is the one sign-off timed.

Constraints
~~~~~~~~~~~

The SDC of each mode is written from the project's constraints with all three corners loaded. The reference pin of each input and output delay is resolved to the register nearest the mean clock arrival at every corner, so the files stand alone and read in any timing tool that reads SDC. They keep the driving cells and loads of the port budgets.

Kit-update ECO
--------------

After the first sign-off the kit was updated. The update bans every xp33 cell and every SLVT sequential cell, and raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7, with resistance unchanged (the plan, section Kit update). The ECO swaps the banned cells, resizes, buffers and reroutes the signed-off databases of both levels. The outline, the pins and their order, the partitions and the SRAMs stay as signed off, so the LEF of the ECO matches the signed-off one in its outline and pins, and the chip floorplan does not change. The timing models, netlist, SPEF and GDS change, and the ECO's views replace the signed-off ones. The ECO is signed off with its own configuration under the same limits.

Open items
----------

Release 1.7 signed off both levels and the kit-update ECO of both (SIGNOFF PASS in all four; record 'Release 1.7 run'). The views described here are those databases'. The targets and figures are listed in the README (section Targets and results). The items below concern the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Setup reserve of the partition
     - The kit update cost the partition 40.0 ps of setup at SS, more than the 25 ps that the plan keeps for it; the partition's ECO meets timing with +9.1 ps. The top kept its reserve (+90.4 ps before the update, +48.9 ps after).
   * - Static drop of the top's ECO
     - 1.90% on ``VSS`` against the 2.0% limit, at a buffer in the channel between ``u_bank4`` and ``u_bank5``, with the bumps of section Power. The cause of the rise from 1.30% in release 1.6 has not been studied.
   * - Clock tree arcs of the top's model
     - In release 1.7's views, below the arrival of every register and partition clock pin at SS and FF (section Clocks). Not explained.
   * - Kit-update ECO
     - Every sign-off check passes at both levels, frozen logic with the banned cells' Liberty and the registers that the splits change listed as exceptions. The project's own check of the ECO's logic (names, masters, swaps and splits) and the sign-off's equivalence and RTL checks pass.
