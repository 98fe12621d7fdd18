Reset path to the export port in shift mode
===========================================

Run: flat timing of the placed hierarchy in ``shift`` mode at SS (``make checks`` with ``CHECK_PLACED=1``), at commit ``241dc0a`` with the clock-tree stages under way.

In ``shift`` mode ``test_mode`` is 1, and the reset synchronizers pass their reset input straight through. ``ex_valid`` was gated by the synchronized ``mgmt_clk`` reset, so a path ran from the ``mgmt_rst_n`` pin through gates alone to the ``ex_valid`` pin. It is bounded by the longest ``set_max_delay`` of the specification, 909 ps, while the ``ex_`` output budget leaves only the other 1.0 ns of the 2.0 ns period inside, so the path could not be met by any layout.

The port gates now take the synchronizer's own output (``gate_out_n``) in every mode, while the logic resets still take the bypass in test mode. No reset pin then reaches an output port through gates alone. ``lk_ready`` is gated the same way in ``clk``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``mgmt_rst_n`` to ``ex_valid`` in ``shift``
     - combinational, bound 909 ps
     - through the synchronizer's register
   * - Top bench (sign-off ``design``, ``bench``)
     - pass
     - pass, 15 of 15 items, throughput 100%
   * - Four-state reset simulation (``make check-reset-x``)
     - pass
     - pass

Commit ``972c759``.
