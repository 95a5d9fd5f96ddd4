Forestay-RBP interface
======================

Forestay-RBP (``forestay_rbp``) takes the pair stream of the neighbor-search unit on its west edge, holds one tile of up to 2,048 pair records while the next tile arrives, and sends the same records east to the gather-GEMM-scatter engine. Within each window of ``SORT_WINDOW`` records the records are reordered so that every output beat addresses eight different scatter-add banks, and each tile carries a work plan on ``m_axis_tuser``. A 32-bit AHB-Lite register file on ``hclk`` holds the configuration and the status counters.

The block comes in two speed grades, with ``core_clk`` at 1.35 GHz or at 1450 MHz. Both grades have the same RTL and layout, so every cycle count in this document holds for both.

This document gives what is seen at the ports and registers. The internal structure is in the specification (Forestay-RBP plan).

Ports
-----

Every output is formed from registers only, except ``s_axis_tready``, which is gated by ``s_axis_tlast`` and by ``core_rst_n`` as described under Input flow control. The east stream outputs pass a three-way multiplexer whose data and select inputs are registers. Inputs are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Stream clock, 740.7 ps (1.35 GHz) or 689.6 ps (1450 MHz) by speed grade
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a three-stage synchronizer
   * - ``s_axis_tdata[511:0]``
     - in
     - core_clk
     - Input beat, eight 64-bit records, slot *i* in bits ``64i+63:64i``
   * - ``s_axis_tvalid``
     - in
     - core_clk
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - core_clk
     - Input beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - core_clk
     - Last beat of a tile
   * - ``m_axis_tdata[511:0]``
     - out
     - core_clk
     - Output beat, same record format
   * - ``m_axis_tvalid``
     - out
     - core_clk
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - core_clk
     - Output beat accepted when high together with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - out
     - core_clk
     - Last beat of a tile
   * - ``m_axis_tuser[166:0]``
     - out
     - core_clk
     - Tile and window markers and the tile's plan (see Output format)
   * - ``hclk``
     - in
     -
     - Register clock, 2.5 ns (400 MHz), asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - hclk
     - Register-file reset, active low, synchronous to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - hclk
     - AHB-Lite slave outputs. ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always 0 (OKAY)
   * - ``test_mode``
     - in
     - static
     - 0 in functional operation. 1 bypasses the reset synchronizer and enables every clock gate
   * - ``scan_en``
     - in
     - scan_clk
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - Scan chains. They are connected when the chains are stitched in the layout, and ``scan_out`` is 0 in the RTL

Records, beats and tiles
------------------------

A record is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - VALID, 0 for a null record
   * - 62:58
     - OFFSET, kernel offset 0 to 26
   * - 57:29
     - IN_INDEX, input voxel index. 0x1FFF_FFFF is reserved for a neighbor outside the voxel grid
   * - 28:0
     - OUT_INDEX, output voxel index

A beat holds eight records. Slot *i* of an input beat carries a record whose OUT_INDEX is *i* modulo 8, or a null record. Slot *i* is also degree bank *i* and scatter-add bank *i*, and a record never changes slot.

A tile is a run of beats ended by a beat with ``s_axis_tlast``. It holds at most 256 beats. If the 256th beat of a tile does not carry ``s_axis_tlast``, the block ends the tile at that beat (the beat counts as the tile's last beat everywhere in this document), adds 1 to OVERLONG_COUNT, and the next beat starts a new tile. A tile of one beat is legal.

Record checks
-------------

Each record of an accepted beat is checked against the configuration that its tile captured at its first beat. A valid record is dropped when any of these holds, and DROP_COUNT counts it once:

* OFFSET is above 26.
* OFFSET_MASK bit OFFSET is 0.
* OUT_INDEX bits 2:0 differ from the slot number.
* IN_INDEX is 0x1FFF_FFFF, the reserved index.

A record that fails more than one check is still counted once. A null record is never checked, so a null record that carries the reserved index leaves DROP_COUNT unchanged.

A dropped record and every null record leave the block as 64 zero bits. A kept record leaves unchanged. In the rest of this document "record" means a kept record, and the work W of a tile is its number of kept records.

Degree
------

The degree of a kept record is the number of kept records of the same tile, in the same slot, whose OUT_INDEX bits 11:3 are equal to its own, itself included, saturated at 255. Note that OUT_INDEX bits above 11 are not compared, so distinct voxels that agree in bits 11:0 share a count.

Output format
-------------

The output of a tile has exactly as many beats as its input, and tiles leave in the order in which they arrived. A tile's beats are split into windows of R = ``SORT_WINDOW``/8 consecutive beats (4 at 32 keys, 2 at 16), counted from the tile's first beat. The last window of a tile holds the remaining 1 to R beats.

Output beat *j* of a window carries in slot *b* the record of rank *j* among the window's slot-*b* records. Within one slot the records of a window are ranked by:

1. kept records before null and dropped records,
2. kept records in increasing degree,
3. then by input beat number within the window, earlier first.

So every beat addresses each bank at most once, and in each slot the null and dropped records are the last ones of the window.

``m_axis_tuser`` carries these fields. The plan fields are nonzero only on a tile's first beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - TILE_FIRST
     - First beat of a tile
   * - 1
     - WINDOW_FIRST
     - First beat of a window
   * - 7:2
     - WORK_TILES
     - n, the number of work tiles, 1 to 32
   * - 19:8
     - QUOTA
     - q, records per work tile
   * - 31:20
     - WORK
     - W, kept records of the tile, 0 to 2,048
   * - 166:32
     - CUT_COUNT[26:0]
     - Five bits for each kernel offset *o*, CUT_COUNT[*o*] in bits ``32+5o+4:32+5o``

``m_axis_tlast`` is 1 on the last beat of a tile.

Work plan
---------

For each tile the block counts c\ :sub:`o`, the kept records with OFFSET = *o*, and forms the prefix sums P\ :sub:`o` = c\ :sub:`0` + ... + c\ :sub:`o`, so that W = P\ :sub:`26`. With T the TILE_SIZE that the tile captured at its first beat:

* n = max(1, ceil(W / T)),
* q = ceil(W / n), and q = 0 when W = 0,
* CUT_COUNT[*o*] = min(n - 1, floor(P\ :sub:`o` / q)), and 0 for every *o* when W = 0.

Work tile *k* holds the records numbered *kq* to *kq* + *q* - 1 in offset order. Cut *k* (1 to *n* - 1) falls in the first offset whose CUT_COUNT reaches *k*. Because T is a power of two from 64 to 2,048, n is at most 32.

Input flow control
------------------

``s_axis_tready`` is low only in these cases:

* ``core_rst_n`` is low. The gate acts at once, before any clock edge.
* The core has been reset and has not yet received a configuration from the register file.
* CONTROL.ENABLE is 0 and the beat would start a new tile. A tile in progress is always completed.
* The input buffer is full. This happens when the half of the tile buffer that the tile needs is still being read, for example while the east side applies back-pressure.
* The beat ends a tile (``s_axis_tlast``, or the 256th beat) and either the previous tile still has more than 24 beats (17 at ``SORT_WINDOW`` 32) to read out of the tile buffer, or the previous tile's first output beat has not yet been formed. This hold keeps the latency bound for every tile, including a short tile behind a full one and short tiles back to back.

The last case is the only combinational path from an input to an output. It is timed against both west budgets.

Throughput and latency
----------------------

With ``m_axis_tready`` held high and back-to-back full tiles of 256 beats, the block accepts one beat every cycle and sends one beat every cycle, so a tile takes 256 core cycles.

Latency is counted from the core_clk edge at which a tile's last beat is accepted to the edge at which its first output beat is accepted. It is at most 48 cycles for every tile when ``m_axis_tready`` is held high. The bound holds for tiles of any length and mix. Back-to-back full tiles have a latency of 24 cycles at ``SORT_WINDOW`` 16 and 31 at 32.

Registers
---------

The register file is an AHB-Lite slave with no wait states. Addresses are byte addresses, and ``ahb_haddr[11:2]`` selects a 32-bit register. Every transfer is taken as a word transfer, whatever ``ahb_hsize`` says. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. A write takes effect at the end of its data phase. A read returns the register as it stands at the end of the previous write's data phase, so a read right after a write to the same register returns the new value. Reads of unused addresses return 0 and writes to them are ignored. Bits that the table does not list read 0, and writes to them are ignored. Every response is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] ENABLE. 0 stops the core from accepting the first beat of a new tile
   * - 0x004
     - TILE_SIZE
     - RW
     - 0x0000_0800
     - [11:0] records per work tile. A write whose 32-bit value is other than 64, 128, 256, 512, 1,024 or 2,048 leaves the register unchanged and sets STATUS.CFG_ERROR
   * - 0x008
     - OFFSET_MASK
     - RW
     - 0x07FF_FFFF
     - [26:0] one bit for each kernel offset, 0 drops the offset's records
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - [0] CFG_PENDING, a written configuration is on its way to the core. [1] CFG_ERROR, sticky, cleared by writing 1. [2] CORE_READY, the core is out of reset and holds a configuration
   * - 0x010
     - DROP_COUNT
     - RO
     - 0
     - Records dropped by the record checks
   * - 0x014
     - OVERLONG_COUNT
     - RO
     - 0
     - Tiles ended at their 256th beat without ``s_axis_tlast``
   * - 0x018
     - IN_STALL_COUNT
     - RO
     - 0
     - Core cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low
   * - 0x01C
     - OUT_STALL_COUNT
     - RO
     - 0
     - Core cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low
   * - 0x020
     - TILE_COUNT
     - RO
     - 0
     - Tiles whose last output beat has been accepted
   * - 0x024
     - LAST_PLAN
     - RO
     - 0
     - Plan of the latest tile whose first output beat has been formed, which under back-pressure can be before that beat is accepted: [5:0] WORK_TILES, [17:6] QUOTA, [29:18] WORK

The five counters are 32 bits wide, count in the core domain, wrap at 2\ :sup:`32`, and are cleared by the core reset. DROP_COUNT and OVERLONG_COUNT count when ingest checks the beat, which waits while the input buffer is full, so a tile's first drops can stay uncounted for as long as the east side stalls. Their values and LAST_PLAN reach the register file as snapshots, which the register file requests continuously. A read returns values that the core held together at one core_clk edge no more than 16 hclk cycles before the read's data phase. After an ``hresetn`` the snapshot registers read 0 until the first snapshot arrives.

Configuration
-------------

CONTROL.ENABLE, TILE_SIZE and OFFSET_MASK form the configuration. The register file sends it to the core as one word whenever it changes, and again after either reset ends. STATUS.CFG_PENDING is 1 from a write that changes the configuration until the core has captured it. It returns to 0 within 12 hclk cycles of the last changing write, merged writes included, when no reset intervenes. Several writes while one transfer is in flight are merged, and the core ends up with the last values written.

Each tile uses the TILE_SIZE and OFFSET_MASK that the core holds when the tile's first beat is accepted. A write in the middle of a tile therefore never changes that tile, and every tile whose first beat is accepted after STATUS.CFG_PENDING has returned to 0 uses the new values.

Resets
------

The two resets are independent. Each clears its own domain and its own side of the crossings, and the other domain goes on working and recovers without a hang.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 core_clk cycles
     - Tiles in flight are discarded and the five counters and LAST_PLAN are cleared. ``s_axis_tready`` goes low at once and stays low until the core holds a configuration again. ``m_axis_tvalid`` is low from the first core_clk edge after ``core_rst_n`` falls. After the reset ends, the register file sends the whole configuration again, and the core accepts beats once it has it. Register contents are unchanged
   * - ``hresetn``
     - 4 hclk cycles
     - Every register returns to its reset value, and transfers presented while ``hresetn`` is low are ignored (a write has no effect, a read returns 0). After the reset ends, the register file sends the reset configuration to the core. Tiles in flight are not affected, and the core keeps its previous configuration until the new one arrives
   * - both
     - the longer of the two
     - Each as above. The core accepts beats once it has received the reset configuration

The core holds the configuration again within 24 hclk cycles of either reset's end, and STATUS.CORE_READY reads 0 until then. The minimum lengths cover every clock, pipeline and handshake that the reset must clear. A ``core_rst_n`` of 16 core cycles lasts longer than four hclk cycles, so the register file always sees it and sends the configuration again. An ``hresetn`` of four hclk cycles lets a configuration capture that is under way in the core finish before the register file may load new data into the crossing. Held crossing data has no reset for this reason.

No port accepts a transfer while the logic behind it is in reset. A beat presented in the first core cycle after the core is ready, and an AHB transfer in the first hclk cycle after ``hresetn`` rises, are taken normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two records of one tile for the same degree counter in consecutive beats
     - Both are counted
   * - Two records for different counters that share one degree memory word, in consecutive beats
     - Both are counted
   * - Degree lookups of a tile while the tile's last updates are still in the pipeline
     - Every lookup returns the tile's full count
   * - A configuration write while a tile is arriving
     - The tile keeps the configuration of its first beat. Later tiles take the new one as described under Configuration
   * - An AHB read of a counter while it counts
     - Returns a snapshot as described under Registers. Which of the events near the read it includes is free
   * - A read in the cycle after a write to the same register
     - Returns the value written
   * - East back-pressure while one tile is read out and the next one is written
     - No record is lost, duplicated or reordered. The input buffer fills, then ``s_axis_tready`` falls
   * - The last beat of a short tile behind a tile still being read out
     - Held by ``s_axis_tready`` until the conditions under Input flow control clear. Tiles never overtake one another
   * - A reset of one domain during a configuration or snapshot transfer
     - The other domain captures either the old or the new complete value, never a mixture

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are 0 in functional operation. While ``test_mode`` is 1 every clock gate is open, so the stream output is not defined, and ``test_mode`` may change only while ``core_rst_n`` is low or in scan. In shift mode both clock ports carry the 100 MHz scan clock, ``test_mode`` is 1 and ``scan_en`` is 1. The layout holds 16 balanced scan chains from ``scan_in[k]`` to ``scan_out[k]``. A chain passes between the core_clk and hclk trees through a lockup latch. The chains invert data at every ASAP7 scan flop, since the flop has an inverting output only.
