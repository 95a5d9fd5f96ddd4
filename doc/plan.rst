Forestay-RBP plan
=================

Forestay-RBP is the rulebook partitioner of one sparse-convolution cluster. It sits between the neighbor-search unit (west) and the gather-GEMM-scatter engine (east), holds one 2,048-pair tile in a ping-pong buffer while the next arrives, counts work per kernel offset and per output voxel, plans equal-work tiles, and reorders the pairs in windows so that no output beat addresses one scatter-add bank twice. It is one flat ASAP7 block, closed at 1.35 GHz on a derived automotive set-up. What is seen at the ports and registers is in the Forestay-RBP interface, which this plan does not repeat.

Units
-----

Data flows west to east through these units, one module a file.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - top
     - ``forestay_rbp``
     - Ports, reset synchronizer, unit wiring, the ``s_axis_tready`` gate
   * - ingest
     - ``rbp_ingest``
     - Input register, record checks, four-entry input buffer, tile configuration capture, row write, tile length, last-beat hold
   * - tile buffer
     - ``rbp_tile_buffer``
     - Eight 256x128 single-port macros, half A = ``u_ram_a0`` to ``u_ram_a3``, half B = ``u_ram_b0`` to ``u_ram_b3``. Macro *k* of a half holds slots 2\ *k* and 2\ *k* + 1 of every row
   * - offset histogram
     - ``rbp_offset_histogram``
     - 27 per-offset counters per tile, ping-pong, copied into the planner at the tile's end
   * - degree counters
     - ``rbp_degree_counters``
     - Eight banks per half, one two-port 64x64 macro a bank (``u_count_a0`` to ``u_count_a7``, ``u_count_b0`` to ``u_count_b7``), read-modify-write with forwarding, word-valid flops, lookups at readout
   * - readout
     - ``rbp_readout``
     - Reads a held tile one row a cycle, looks up degrees, issues windows against credits from the sorter
   * - tile planner
     - ``rbp_tile_planner``
     - Prefix sums, n, q and cut counts of each tile
   * - sort network
     - ``rbp_sort_network``
     - Pipelined bitonic network over ``SORT_WINDOW`` keys, one compare-exchange level a stage, stages clock-gated by the window's valid bit
   * - window store
     - ``rbp_window_store``
     - Holds each window's records while its keys are sorted
   * - crossbar and formatter
     - ``rbp_output_crossbar``, ``rbp_output_formatter``
     - Order queue, ranks, per-slot row select, plan and markers, skid buffer and output register
   * - register file
     - ``rbp_register_file``
     - AHB-Lite slave on hclk, configuration and status registers
   * - crossings
     - ``rbp_config_crossing``, ``rbp_status_crossing``
     - Held data qualified by synchronized request and acknowledge levels
   * - wrappers
     - ``rbp_sram_256x128``, ``rbp_regfile_64x64``, ``rbp_clock_gate``, ``rbp_sync``, ``rbp_reset_sync``
     - Every macro, clock gate and synchronizer. Synchronizer flops are named ``sync_stage``

Readout to sorter
-----------------

The front half (ingest to readout) and the back half (sort network to output) meet at one row interface, so that each half can be pipelined without the other.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Width
     - Meaning
   * - ``window_credit``
     - 1
     - From the sorter. High while it can take one more whole window
   * - ``window_issue``
     - 1
     - From readout. One cycle pulse when readout commits to a window, which takes one credit. Readout issues a window only while ``window_credit`` is high
   * - ``row_valid``
     - 1
     - A row of the committed window. The rows of one window arrive on consecutive cycles, in order
   * - ``row_records``
     - 512
     - The row's eight records, checked, nulls as zero
   * - ``row_degrees``
     - 64
     - Eight degrees, slot *b* in bits ``8b+7:8b``
   * - ``row_window_last``
     - 1
     - Last row of the window
   * - ``row_tile_first``, ``row_tile_last``
     - 1, 1
     - First and last row of the tile
   * - ``plan_valid``, ``plan_data[164:0]``
     - 1, 165
     - From the planner, in tile order: n [5:0], q [17:6], W [29:18], CUT_COUNT [164:30]
   * - ``plan_taken``
     - 1
     - From the formatter, a pulse when a tile's first beat takes its plan. ``plan_valid`` must be high then, which an assertion in the formatter checks

The sorter returns a credit when a window's last beat has entered the output register. Credits cover the window store rows and the order queue, so sorted orders never wait without storage when the east side stalls.
