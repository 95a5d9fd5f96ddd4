Forestay-RBP plan
=================

Forestay-RBP is the rulebook partitioner of one sparse-convolution cluster. It sits between the neighbor-search unit (west) and the gather-GEMM-scatter engine (east), holds one 2,048-pair tile in a ping-pong buffer while the next arrives, counts work per kernel offset and per output voxel, plans equal-work tiles, and reorders the pairs in windows so that no output beat addresses one scatter-add bank twice. It is one flat ASAP7 block in two speed grades, 1.35 GHz (740.7 ps) and 1450 MHz (689.6 ps). The layout is closed at 1450 MHz on a derived automotive set-up, and that one layout is signed off at both grades. What is seen at the ports and registers is in the Forestay-RBP interface, which this plan does not repeat.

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
     - Ports, reset synchronizer, unit wiring, the pipeline stage counts and what is derived from them, the ``s_axis_tready`` gate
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
     - Order queue, ranks, per-slot row select, plan and markers, three output entries and the port multiplexer
   * - register file
     - ``rbp_register_file``
     - AHB-Lite slave on hclk, configuration and status registers
   * - crossings
     - ``rbp_config_crossing``, ``rbp_status_crossing``
     - Held data qualified by synchronized request and acknowledge levels
   * - wrappers
     - ``rbp_sram_256x128``, ``rbp_regfile_64x64``, ``rbp_clock_gate``, ``rbp_sync``, ``rbp_reset_sync``, ``rbp_ready_gate``
     - Every macro, clock gate and synchronizer, and the kit cell of the ``s_axis_tready`` gate. Synchronizer flops are named ``sync_stage``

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

The sorter returns a credit when a window's last beat has been written into an output entry. Credits cover the window store rows and the order queue, so sorted orders never wait without storage when the east side stalls.

Ping-pong timing
----------------

Tile N is written into half A while tile N-1 is read from half B. With back-to-back full tiles no cycle is spare, so the hazards are resolved where they occur rather than at ``s_axis_tready``:

- Readout of a tile starts the cycle after its last row is written, or when the previous readout ends if that is later, and reads one row a cycle with no gap inside a window.
- Degree updates run two cycles behind the row write. The last row's updates are still in flight while the first lookups issue, and they are forwarded to the lookups by word address, exactly as to later updates.
- The degree counters are cleared without sweep cycles. Each macro word has a valid flop, and the 64 flops of a bank are cleared in the cycle of the new tile's first update in that half. The first update of an invalid word writes the whole word with the other lanes zero. The write data is one count byte and a one-hot lane select, ANDed per lane beside the macro, so each macro channel carries about 30 nets.
- The speed grades added no stage between the tile-buffer read and the degree lookup or before the row write, so the last row read and last lookup of tile N and the first write and first update of tile N+2 stay one cycle apart. A stage added there would have to delay the updates by the same cycle, and it would need one more forwarding stage and a longer recent-write window in the free test.
- Ingest raises ``s_axis_tready`` on the prediction that the half will be free in time, which holds without back-pressure. The free test is made at the new tile's first row write and first update. If the east side stalls the old readout, ingest keeps accepted beats in a four-entry input buffer until the half is free.

Latency budget
--------------

Cycles are counted from the edge that accepts a tile's last beat (cycle 0) to the edge that loads its first beat into an output entry, without back-pressure. The east side accepts that beat one edge later. The bound is 48. ``SORT_WINDOW`` is 16 (see Size), so a window is R = 2 rows and the network has 10 levels.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Done by
   * - input buffer, checks, row write
     - 2
     - 2
   * - first row read and register
     - 2
     - 4
   * - degree lookup and register
     - 2
     - 6
   * - window fill (R rows) and key register
     - 2
     - 8
   * - sort network (10 levels)
     - 10
     - 18
   * - rank (2), order queue, beat select, output entry
     - 5
     - 23
   * - planner, from the counts in cycle 2
     - 14
     - 16

The planner takes W from the histogram together with the offset counts, so its quota division runs beside the prefix sums. It finishes seven cycles before the first beat is formed, so the beat never waits for its plan, and a window never stays in the store longer than the table says. An assertion in the formatter checks this on every tile. Each offset lane adds in two carry-select halves, so that the prefix and cut steps fit one cycle at 689.6 ps. The histogram registers each row's kept bits and counts them in the next cycle, beside the running sums.

The last-beat hold releases a tile's last beat only when the previous tile has at most G rows left to read. The new tile's readout then starts at most G cycles late, and its first beat is accepted one edge after the table's total, so its latency is at most G + 23 + 1. The hold threshold is therefore G = 47 - 23 = 24.

The steps of the table are named stage counts at the top of the RTL (``INGEST_CYCLES``, ``READ_CYCLES``, ``LOOKUP_CYCLES``, ``FILL_CYCLES``, ``NETWORK_LEVELS``, ``RANK_CYCLES``, ``QUEUE_CYCLES``, ``SELECT_CYCLES`` and ``OUTPUT_CYCLES``). G, the credit loop, the credits and the sorter's storage are derived from these counts. A stage added to the main pipeline is added to its count, which lowers G by one and lengthens the credit loop by one. Ingest, readout and the sorter compare the counts they are given with their own stages, and synthesis stops on a difference or when G falls below 3.

Back-to-back full tiles are not held, so their latency is the table's total and one edge (24 cycles). The tiles run therefore measures the latency of short tiles right behind full ones, which is where the bound is reached.

The hold also waits until the previous tile's first output beat has taken its plan. The planner therefore works on one tile at a time, the counts of a tile are copied into it at the tile's end, and the histogram set is free again at once. Three 8-beat tiles whose last beats arrive 8 cycles apart are then spaced by the hold, and each still leaves within 48 cycles of its accepted last beat.

Sorter
------

The sort key of a record is {null, degree, bank, row}, 13 bits at 16 keys, with the null flag on top so that null records rank last in their slot. The missing rows of a short window get the key {1, 0xFF} and row numbers above every real row, so they rank after real nulls and never leave. Keys carry no record data. Records wait in the window store, and the crossbar selects among a window's rows within one slot.

Windows are issued against credits. A credit is out from the cycle in which readout tests it to the cycle in which the sorter returns it, and the loop is summed from the same stage counts as the latency.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - credit test and window issue
     - 1
   * - row read and register
     - 2
   * - degree lookup and register
     - 2
   * - window fill (R rows)
     - 2
   * - sort network
     - 10
   * - rank
     - 2
   * - order queue
     - 1
   * - beat select
     - 1
   * - output entry (first beat)
     - 1
   * - the window's other R - 1 beats
     - 1
   * - credit return
     - 1
   * - loop
     - 24

One window every R = 2 cycles needs ceil(24 / R) = 12 credits, and one more is kept in reserve, so CREDITS = 13. The window store has R x CREDITS = 26 rows (13,312 record flops) and the order queue 13 entries. The credit counter is ``$clog2(CREDITS + 1)`` = 4 bits wide, so it holds every credit without wrapping. At 32 keys the same derivation gives a loop of 33 cycles, 10 credits and 40 rows.

Every network level, both rank stages, and each store row, queue entry and output entry sit behind clock gates whose enables come from registers. The east stage holds three output entries of 680 bits (``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``). A beat is written into the entry named by the write pointer in the cycle after it is issued, and the port reads the oldest entry through a three-way multiplexer whose select is a register. An entry is written only while it is empty, which an assertion in the formatter checks, so its gate needs nothing from the east side.

``m_axis_tready`` reaches only the read pointer, the three full flags and the stall sent back to the beat sequencer, and it picks between next values that are formed from registers. Besides ``read_q``, the read pointer is kept in 34 copies, one for each 20-bit slice of the beat, so that a select register drives 20 multiplexer gates. A second assertion checks that every copy equals ``read_q``. The stall rises when the entries held, the beat arriving and the beat being issued would fill all three entries. One beat then leaves every cycle while ``m_axis_tready`` is high, and no beat is lost when it falls.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Reached by ``m_axis_tready``
   * - ``g_entry[0..2].entry_q``
     - 3 x 680
     - gated by the write pointer and the issued flag
     - no
   * - ``g_slice[0..33].select_q``
     - 34 x 3
     - core_clk
     - yes
   * - ``read_q``, ``full_q``
     - 3 + 3
     - core_clk
     - yes
   * - ``stall_q``
     - 1
     - core_clk
     - yes
   * - ``write_q``, ``credit_return_q``
     - 3 + 1
     - core_clk
     - no

The credit return is registered and fires the cycle after a window's last beat is written into an entry, which is the cycle counted in the credit loop above. By then the beat's records have left the store row and its queue entry has been popped. Under back-pressure the credit can come back before the beat leaves the block. This is safe because the stall, not the credits, guards the output entries.

Size
----

The figures in this section come from the RTL and flows of releases 1.0 and 1.1, at 1.35 GHz. The first synthesis gave 96,979 cells at 32 keys and 70,952 at 16 keys, and placement added about a third. ``SORT_WINDOW`` is 16, the size of the range that came nearest to the first estimate of 82,000 placed cells (runs r01 and r02).

The block's own estimate now comes from the runs (``make size-estimate``, run r11, with the flow of release 1.0). At 16 keys synthesis gives 69,749 cells and placement 94,796. At 32 keys synthesis gives 101,954 and placement 136,791, on an outline drawn by the rule under Floorplan (303.4 x 189.5 um, a die 20% over the 47,813 um2 limit), where setup at placement is 7.3 ps short. The layout adds more cells with the clock tree, hold repair and routing. With the flow of release 1.1 (run r13) the estimate gives 87,784 placed cells at 16 keys and 126,081 at 32 keys, where setup at placement is met, and the layout of release 1.1 held 97,681 cells after routing at 16 keys (runs r11 and r14). Both sizes stay under the locked ceiling of 164,000 cells.

Clocks and resets
-----------------

``core_clk`` (740.7 ps at 1.35 GHz, 689.6 ps at 1450 MHz) reaches every datapath register and all 24 macros. ``hclk`` (2.5 ns) reaches only the register file and its half of each crossing. The two clocks are asynchronous.

- Configuration crosses from hclk to core_clk as held data qualified by a request level, synchronized by three core_clk stages and acknowledged through two hclk stages. Status counters cross the other way as snapshots, requested continuously by the hclk side.
- Held crossing data has no reset. A core reset clears the core's acknowledge and request synchronizer, and the hclk side returns its request to 0 as soon as it sees the core-ready level fall. After the reset the core therefore sees only requests launched after it, which carry the registers as they then stand.
- The acknowledge clears one core cycle after the core-ready level falls, so the hclk side sees the core leave its run no later than the cleared acknowledge. CFG_PENDING and CORE_READY change on an acknowledge only while the core is seen running, so a reset never counts as a delivery.
- An ``hresetn`` returns the request to 0. If the core had acknowledged an odd number of transfers, it captures the held data once more, which is the last word launched and still stable, and then receives the reset configuration.
- ``core_rst_n`` is asserted asynchronously through the reset synchronizer and released after three core_clk edges. It gates ``s_axis_tready`` at once. ``hresetn`` is a synchronous reset of the hclk domain, timed under the AHB budget, with no synchronizer, so the register file leaves reset on the same hclk edge as the bus.
- Every flop except the reset synchronizer has a synchronous reset or none, because ASAP7's scan flops have no asynchronous reset.

The minimum reset lengths follow from the crossings. A core reset must be seen by the two hclk synchronizer stages of the core-ready level, which needs a low pulse of at least two hclk periods plus one for sampling. The synchronizer stretches the pulse by three core cycles, and 16 core cycles (11.9 ns at 1.35 GHz, 11.0 ns at 1450 MHz) cover 7.5 ns with margin. The core reset must also end after the hclk side has returned its request to 0, which happens at most one core cycle and three hclk cycles after the reset starts (8.2 ns, or 10.7 ns if a synchronizer stage resolves late). The release comes at least 16 core cycles and two synchronizer edges after the start (12.4 ns at 1450 MHz). An hclk reset must outlast a capture already started in the core, which takes three synchronizer stages and one capture cycle (3.0 ns at 1.35 GHz, 2.8 ns at 1450 MHz). Four hclk cycles (10 ns) cover it at both grades.

Floorplan
---------

The outline is computed from the synthesized netlist until RTL freeze: the core area is the cell area plus the macro area over 58% utilization, shaped 1.6:1, long west to east. The first synthesis at 16 keys gave 12,268 um2 of cells and 14,981 um2 of macros, which makes a core of 274.10 x 171.45 um inside a margin of four rows (flow run D).

.. code-block:: text

                     north: AHB, hclk, hresetn | scan, test_mode, core_rst_n | core_clk (centre)
   +----------------------------------------------------------------------------------+
   | [dA0|dB0] [dA1|dB1] ... [dA7|dB7]   degree macros, pins facing a 7 um channel     |
 w |  ingest  histogram  degree lanes  readout  planner   window store   sort network | e
 e |  (input column)                                      crossbar, formatter         | a
 s | [A0|B0] [A1|B1] [A2|B2] [A3|B3]   buffer macros, pins facing a 10 um channel     | s
 t |                                                                (output column)   | t
   +----------------------------------------------------------------------------------+

- The core is too short for two rows of 84 um buffer macros, so the eight sit in one row along the south edge, 16 um in from the west edge so that the input register keeps a column of its own. Each pair holds one slot pair of both halves (A\ *k* mirrored beside B\ *k*), and both macros' pins face the shared channel, which carries that slot pair's row data.
- The 16 degree macros sit along the north edge in pairs by bank, pins facing a 7 um channel, so each bank's update and lookup logic lies under its own pair.
- Every macro is placed by a script that finds it by master and wrapper name. Rows stop 1 um short of every macro.
- Pins are placed by query. The pair stream enters on the west edge and leaves on the east edge on M4 and M5, so that M6 and M7 stay free for the clock trunk. ``s_axis_tlast`` and ``s_axis_tready`` sit side by side in the middle of the west edge, since the one gate that joins them has the smallest budget in the block (see Automotive set-up and constraints). The layout fixes that gate beside the two pins before global placement. The register bus is in the east third of the north edge, the test and reset pins in the middle, and ``core_clk`` at the centre.
- Placement aims at 55% density so that the sorter in the east third does not crowd (DR8). The densest 30 um region reached 63% in run D, which the floorplan check reports.

Power grid
----------

M1 and M2 rails follow the rows. M5, M6 and M7 straps at 10.8 um carry the current up to an M8 and M9 mesh of 1.6 um straps at 10.8 um, and the supply pins are the M9 straps. The tile buffer macros get one M5 strap a net every 5.4 um over their M4 rails, joined to the M6 straps that run on over them, so that signals can still cross the south half on M6 and M7. The degree macros along the north edge, which draw the most current of any cell (about 7.4 mW each in the workload at 1.35 GHz), get a denser grid of their own: M5 every 1.08 um, M6 and M7 every 2.16 um, joined to M8. Macro grids keep 0.3 um clear above and below each macro, so that the core straps still reach the row beside it. Vias between M6 and M7 and above use the cut pitches that the kit's spacing rules need.

The drop limit is 2.5% of the supply on each rail. This block is one flat level, so it takes the whole limit, measured from its M9 pins. The accelerator's own grid above the pins is budgeted at the next level, where the drops add. The plan took the macros at 5.0 mW for each buffer macro and 1.5 mW for each degree macro at full rate and 1.35 GHz, 8 x 5.0 + 16 x 1.5 = 64 mW in all. Their power scales with the clock, so at 1450 MHz they take 5.38 and 1.62 mW, 8 x 5.38 + 16 x 1.62 = 69.0 mW in all. At 1.35 GHz their Liberty views give 212.6 mW of the 279.1 mW that the workload draws (run so2), most of it in the sixteen degree macros on the north edge, which is why those carry the dense macro grid. The mesh above carries the rest of the current to every strap.

Automotive set-up and constraints
---------------------------------

The set-up is made by a script from the installed kit into the build folder and only tightens it: the SS, TT and FF Liberty of the RVT, LVT and SLVT cells and of both macros, with every data pin's maximum transition capped at 90 ps. The aging derates are in the SDC, by corner, on top of the 5% OCV.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells early, late
     - SRAM cell delays early, late
     - Nets
   * - SS (setup)
     - 0.95, 1.12
     - 0.90, 1.17
     - 0.95, 1.05
   * - TT
     - 0.95, 1.05
     - 0.90, 1.10
     - 0.95, 1.05
   * - FF (hold)
     - 0.91, 1.05
     - 0.86, 1.10
     - 0.95, 1.05

The SRAMs have typical views only, so they get 10% both ways with the aging on top. Their setup checks get the 7% aging at SS, and their hold checks are never scaled below the Liberty's 50 ps (DR7).

Port budgets count from the mean clock arrival at the registers. The west stream has 300 ps outside the block each way and the east stream 370 ps, and 25 ps of setup uncertainty is taken off every path. The rest of the period is the block's own.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - 1.35 GHz (740.7 ps)
     - 1450 MHz (689.6 ps)
     - Covers
   * - west input
     - period - 300 - 25
     - 415.7 ps
     - 364.6 ps
     - input register
   * - east output
     - period - 370 - 25
     - 345.7 ps
     - 294.6 ps
     - output entry's clock-to-output, multiplexer and wire
   * - ``m_axis_tready``
     - period - 370 - 25
     - 345.7 ps
     - 294.6 ps
     - read pointer copies, full flags and stall
   * - ``s_axis_tlast`` to ``s_axis_tready``
     - period - 300 - 300 - 25
     - 115.7 ps
     - 64.6 ps
     - two port buffers and one gate

The ``s_axis_tready`` gate is the tightest path. It is a kit cell (OAI21x1 in SLVT) behind the wrapper ``rbp_ready_gate``, because synthesis would otherwise fold the reset term into it, and it is placed beside the two pins. The AHB ports have 1.0 ns each way of the 2.5 ns hclk period. Transitions are limited to 90 ps on data and 50 ps on clock paths, in the SDC and in the flow's repair.

Crossings between the two clocks are bounded by one core_clk period of the grade with ``set_max_delay -ignore_clock_latency`` and have no hold check. ``core_rst_n`` is asynchronous and bounded the same way. The functional constraints read the period from ``CORE_CLK_PERIOD``, which each grade's configuration sets, and they stop when it is missing. There is no multicycle path and no false path inside one clock.

Test
----

``test_mode`` bypasses the reset synchronizer and holds every clock gate's test enable. ``scan_en`` selects shift. In shift mode both clock ports carry ``scan_clk`` (10 ns), so the 16 chains may mix domains, and a lockup latch is placed where a chain passes between the two clock trees. No chain ends on a synchronizer's first stage.
