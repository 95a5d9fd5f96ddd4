t0 to b2: the new base at 689.6 ps
==================================

We placed release 1.2's function at a ``core_clk`` period of 689.6 ps in release 1.2's outline and pins, with scan flops, clock gates, OCV, aging and uncertainty in, and listed the endpoints that fail at SS by unit and cause. Each fix was costed in flops, cells and power before it was made, and the fixes then went in at the RTL or the floorplan where the paths were. No stage was added to the main pipeline, so the latency table (23 cycles, G = 24), the credit loop (24 cycles, 13 credits, 26 store rows) and the ping-pong hand-over are those of release 1.2. All runs used ``THREADS=8``. The endpoint tables come from ``scripts/endpoint_table.tcl`` on the stage's database, with the flow's own parasitic estimate and, after the tree, propagated clocks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Result
   * - t0
     - Release 1.2's function in ``rtl/`` (the patches applied), the ready gate still instantiated in the top
     - Placement: setup -32.2 ps, TNS -1.78 ns, 161 failing endpoints, 87,755 cells, 16,268.7 um2
   * - t1
     - RTL of commit 64cf1fa (ready gate behind its wrapper), the flow of release 1.2 at 689.6 ps, through detailed route
     - Placement -9.5 ps (18 endpoints). Tree -59.2 ps, TNS -13.6 ns (661 endpoints). Global route -87.2 ps, TNS -16.9 ns, 97,089 cells, 17,595.8 um2. Detailed route -60.8 ps, no router violation
   * - t2
     - A working copy of the new output stage before commit d63cc0f, with the east band of the output stage. Not reproducible, kept only for the comparison with sign-off below
     - Detailed route -52.9 ps, TNS -0.81 ns, 98,665 cells. ``signoff run --only timing``: setup -37.5 ps at SS on ``s_axis_tdata[294]`` to the input buffer, 34 of 58,471 endpoints missing by 0.48 ns in all
   * - b1
     - RTL of commit fd95265 (output entries, carry-select planner, histogram kept bits, derived constants), east band of the output stage
     - Placement +4.1 ps, no failing endpoint, 87,492 cells, 16,297.7 um2. Tree -52.9 ps, TNS -0.38 ns (36 endpoints). Detailed route -54.2 ps on the one port-to-port path alone, 97,560 cells, 17,480.5 um2, no router violation. ``signoff run --only slack``: setup +4.2 ps at SS (``s_axis_tlast`` to ``s_axis_tready``), hold +6.9 ps at FF
   * - b2-A
     - b1, with the input buffer's entries also held to a 24 um band along the west edge
     - Placement -84.0 ps, 91,261 cells, 10,105 drivers over the slew limit against 6,285 in b1: the queue head's wide fan-out to the record checks and the row write then crossed the core. Dropped
   * - b2
     - b1, with the port buffer of ``s_axis_tlast`` driving the ready gate alone and a second buffer on the port for the ingest's loads (commit 1d09efa)
     - Placement -18.1 ps on the port-to-port path alone. Tree -38.5 ps, 14 ps better than b1 on that path. Detailed route -41.0 ps on that path alone, 98,623 cells, 17,522.3 um2, no router violation. But the pin placer had moved 1,291 of 1,321 signal pins from release 1.2's places, which the drop-in check failed, and the scan stitch ended a chain segment on a synchronizer's first stage before a lockup latch, which the crossing check failed
   * - b3
     - b2, with every signal pin at release 1.2's place (commit 7bd0702)
     - Global route -154.5 ps, TNS -3.36 ns: 39 west-stream paths into the input buffer, worst -149.8 ps. A tenth of the entries (the offset bits 58 to 62 and the index bits 3 to 28 of each slot, which feed the histogram and the degree counters) sat over 115 um east of release 1.2's west pins. Stopped in detailed route
   * - b4
     - b3, with the entries in a 40 um band along the west edge
     - Placement -81.4 ps: the band kept every other cell out, the port buffers and the ready gate's output buffer among them (705 other cells in it against 13,442 in b3). Stopped
   * - b5
     - b3, with the west inputs timed 60 ps tighter through placement and its repair
     - The entries were placed as in b3 (10% over 116 um east). Stopped
   * - b6
     - b3, with the four entries of each bit set in the row of their pin within 16 um of the west edge and held through global placement
     - Tree -49.4 ps on the port-to-port path, three endpoints in all. Global route stopped on congestion: 308% of the routing capacity in the column west of the tile buffer row
   * - b7
     - b6, without the rows beside the tile buffer row, entries within 30 um
     - Global route stopped on congestion: 154% at the corner of the tile buffer row, 3,601 nets across the edge of the area west of 33 um against 3,622 tracks
   * - b8
     - b7, each entry in a column of its own, within 58 um
     - Global route -263.6 ps, TNS -20.4 ns, hold -6.3 ps, 100,522 cells, on detours round the crowded west column. Stopped
   * - b10
     - b2's flow with 808 of the 1,321 signal pins at release 1.2's place (all but ``s_axis_tdata`` and ``s_axis_tvalid``, which the pin placer puts on the west edge), and no synchronizer stage before a lockup latch in the scan chains
     - Global route -71.9 ps, TNS -1.50 ns: 38 west-stream paths into the input buffer at -71.7 ps. Stopped
   * - b11
     - b2's flow (the pin placer places every pin) with no synchronizer stage before a lockup latch, commit a7ec3a2
     - Placement +3.5 ps, 87,261 cells. Tree -54.0 ps, 18 endpoints (the port-to-port path, 12 planner paths at -8.0 ps and four others), 94,963 cells. Global route -54.5 ps on the port-to-port path alone, 1 congested place, 97,379 cells. Detailed route -52.5 ps on that path alone, hold +6.9 ps in the flow's terms, 97,623 cells, 17,529.6 um2, no router violation. Final DEF sha256 f2995459d8da. This is the layout of release 2.0

Endpoints that fail at SS, by cause
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints and worst slack before
     - Fix and its cost, estimated before it was made
     - After
   * - ``m_axis_tready`` into the load enables of the 681-bit output register and skid buffer
     - t0 placement: 152, -32.2 ps. t1 tree: 563, -57.5 ps
     - Three output entries behind a multiplexer with a registered select (design review, S3). +104 flops in the formatter (2,220 to 2,324), the multiplexer's 680 gates, and the 680 flops of the old output register now clock-gated. About +0.2 mW for the 102 ungated select copies against about 0.7 mW saved by gating 680 flops, at 1 uW for a gated and 2 uW for an ungated scan flop
     - b1 tree: 34 select copies, -15.8 ps, closed by repair at global route. Sign-off of b1: worst ``m_axis_tready`` path above +16.3 ps
   * - The output register to ``m_axis_tdata``
     - t1 global route: 40, -88.2 ps. A tenth of the output register placed up to 170 um west of the east edge
     - The output stage's cells held to a 20 um band along the east edge. No flop, no cell
     - No failing endpoint in b1. Sign-off of t2: ``m_axis_tdata`` +35.7 ps, ``m_axis_tuser`` +46.3 ps
   * - ``s_axis_tlast`` to ``s_axis_tready``, the last-beat hold (64.6 ps between the port budgets)
     - t1 tree: -59.2 ps in the flow's terms, which give this path no common-path credit (about 56 ps at SS)
     - The gate in SLVT behind its wrapper (design review, V10), placed beside the pins; its port buffer drives the gate alone, one more buffer for the ingest. +1 cell
     - Sign-off of t2 +3.6 ps and of b1 +4.2 ps, with a 6-fanout port buffer. b2: see below
   * - ``s_axis_tlast`` into the ingest's control registers
     - t1 tree: 33, -20.5 ps
     - None: the repair at global route closes it. No cost
     - No failing endpoint in b1
   * - The planner's lane adders (``phase[3]`` to ``cut`` and ``partial``)
     - t0 placement: 6, -13.2 ps. t1 global route: 2, -25.6 ps
     - Carry-select halves in place of one 13-bit ripple adder in each of the 27 lanes, no cycle added (the plan still takes 14 cycles). No flop, +515 cells and +35 um2 in the planner alone, under 0.01 mW
     - Placed planner slack +19.7 ps with the output stage of d63cc0f (+18.8 ps before)
   * - The record checks of the queue head into the histogram's step counts
     - t0 placement: 1, -2.8 ps. t1 tree: 1, -7.4 ps
     - The histogram registers each row's eight kept bits and counts them a cycle later, beside the running work sum. +4 flops, +46 cells, about 0.008 mW
     - +63.4 ps placed with the output stage of d63cc0f
   * - The west stream into the input buffer's entries
     - t1 global route: 2, -12.3 ps. Sign-off of t2: 34, -37.5 ps, eleven buffers of wire from the pin to an entry 160 um east
     - A west band for the entries (b2-A), no flop and no cell, dropped for its cost in slew repair and cells
     - Sign-off of b1: +22.8 ps, with the entries of b1's placement
   * - SRAM read and read-modify-write paths
     - No failing endpoint in any table of t0, t1 or b1
     - None
     - None

The planner, histogram and output stage figures of the placed slack are those of the runs made while the RTL was changed, each with one version of the other units. From one synthesis to the next the placed slack of a unit moved by 20 to 40 ps, so a fix was kept only where it held in every placement tried.

Flow and sign-off
-----------------

The flow times the port paths against the reference register of each port budget without common-path credit, so its slack on ``s_axis_tlast`` to ``s_axis_tready`` reads about 56 ps below sign-off's, and on the east outputs 40 to 90 ps below. On the input buffer it reads more than sign-off: t2's detailed route read the west stream as met where sign-off read -37.5 ps. The stage checks of the flow therefore list ``flow-route-setup`` in ``signoff/pending`` with the flow's figure of the port-to-port path, and the layout is judged by sign-off.

b11 in sign-off
---------------

Sign-off run so11 of the 1450 MHz configuration read setup +3.3 ps at SS, on ``s_axis_tlast`` to ``s_axis_tready`` (input buffer 18.8 ps, gate 14.1 ps, output buffer 20.9 ps, both buffers BUFx6f in SLVT), then +9.9 ps on ``u_ingest.row_first`` to the input buffer's entries. Hold at FF read +6.3 ps. The release keeps setup at SS at +5.0 ps and hold at FF at +6.0 ps, so setup misses its margin by 1.7 ps on the port-to-port path. The next step there is to size the two port buffers down (BUFx2 in SLVT has less intrinsic delay at these loads of 1.1 fF and 4.4 fF), which was not run for lack of time.

The pins of b11 are the pin placer's, not release 1.2's: the drop-in check fails on 1,291 signal pin shapes, and ``signoff/pending`` lists it with the attempts b3 to b10.

RTL freeze
----------

Placed setup at SS of b1 met the target of the plan (within about 5% of the period, -34 ps) at +4.1 ps, so the RTL of commit fd95265 is frozen for release 2.0. A later change needs a reason from a report, a review or a failing test.
