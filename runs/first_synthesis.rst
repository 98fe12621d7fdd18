First synthesis and coalescing depth
====================================

``scu_bank`` was synthesized at ``COALESCE_DEPTH`` 8, 12, 16, 20 and 24 with ``make scu_bank-synth COALESCE_DEPTH=N`` (Yosys, SS Liberty, LVT mapping). The planned size is about 22,000 placed cells per partition.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells (with 4 SRAMs)
     - Flip-flops
     - Standard-cell area (um2, before scan swap)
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

Every depth is over the planned size. Each entry of the coalescing buffer costs about 1,240 cells and 375 flip-flops in a partition (four sub-banks), which is 94 flip-flops an entry in each sub-bank. At depth 8 the pipeline registers, port queues, record slots and reply registers (about 4,400 flip-flops, from the table) remain, so no depth in the accepted range reaches 22,000.

``COALESCE_DEPTH`` was set to 8, the depth nearest the plan. Both testbenches pass at depth 8, and the uniform workload of the top bench measures 100% throughput. The partition keeps its measured size of about 27,000 placed cells, and no function was added or removed to reach a count.
