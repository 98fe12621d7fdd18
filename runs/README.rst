Runs
====

Each row is one run of the flow. Slack is in ps, at SS for setup and at FF for hold, with 5% OCV. Runs before the clock tree use ideal clocks and placement parasitics, so their slack is an estimate. Overflow and DRC count stay empty until routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, area
   * - `first_synthesis <first_synthesis.rst>`_
     - ``scu_bank``, depths 8 to 24
     - ``9594cc2``
     - synthesis
     -
     -
     -
     -
     -
     - 25,265 to 45,099 cells
   * - `first_placement <first_placement.rst>`_
     - ``scu_bank``, depth 8
     - ``5ecc0d3``
     - detailed placement
     - +23.6
     - 0
     - +10.8
     -
     -
     - 26,879 cells, 4,385 um2
   * - `top_first_placement <top_first_placement.rst>`_
     - ``scu``
     - ``d34249c``
     - detailed placement
     - +113.0
     - 0
     - +10.2
     -
     -
     - 16,138 own cells, 2,941 um2
   * - `partition_repair_margin <partition_repair_margin.rst>`_
     - ``scu_bank``, depth 8
     - ``f10db67`` and next
     - detailed placement
     - +72.6
     - 0
     - +10.8
     -
     -
     - 26,984 cells, 4,402 um2
   * - `scu_bank_route <scu_bank_route.rst>`_
     - ``scu_bank``, depth 8
     - ``3014ab2``
     - GDS, whole sign-off
     - +40.0
     - 0
     - +3.3
     - 0
     - 0
     - 28,798 cells, 4,741 um2
   * - `scu_route <scu_route.rst>`_
     - ``scu``
     - ``49f1d46``
     - GDS, whole sign-off, own checks
     - +12.1
     - 0
     - -29.9
     - 0
     - 0
     - 20,561 own cells
   * - `reset_port_gate <reset_port_gate.rst>`_
     - ``scu``, RTL
     - ``972c759``
     - bench
     -
     -
     -
     -
     -
     -
