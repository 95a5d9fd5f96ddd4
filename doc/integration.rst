Integration notes
=================

The accelerator carries four Forestay-RBP blocks, one for each sparse-convolution cluster. Each is one hard macro with its pins, supply straps and timing views, and the top places, connects, times and tests it without rerunning our flow. The ports and registers are specified in the Forestay-RBP interface, and the internal structure in the Forestay-RBP plan.

These notes describe release 1.2, which is layout r14 of release 1.1 after a functional ECO (run eco1-H). The ECO moved no pin, strap, macro or start cell and left every clock wire as it was, so the outline, pin, supply, clock and scan figures given for r14 below hold for release 1.2 as well. Figures that the ECO changes are given for the ECO'd layout and name its sign-off run.

Outline
-------

The block is 1.6 times as wide as it is high, long west to east. In r14 the die is 275.832 x 172.260 um, with the core at 1.080, 0.540 to 274.752, 171.720 um, and the floorplan settings hold this outline frozen. The tile buffer macro row stands 2.196 um above the core's south edge, over a routing channel without rows, and the pin channel between the two macros of a buffer pair is 16 um.

Pins
----

Signals use M1 to M7. West and east pins are on M4 and north pins on M5, 0.024 um wide and reaching 0.084 um in from the edge. The south edge has no pins. ``core_clk``, ``s_axis_tlast`` and ``s_axis_tready`` are placed by hand. They are 0.192 um long and reach in from the die edge like the other pins. The other pins are placed by edge region, so their exact positions move between layouts and the abstract is the reference.

.. list-table:: Pin map (pin edges in r14, in um from the south-west corner)
   :header-rows: 1
   :widths: 10 40 12 38

   * - Edge
     - Pins
     - Layer
     - Place
   * - west
     - ``s_axis_tdata[511:0]``, ``s_axis_tvalid``
     - M4
     - anywhere on the edge, r14 at 52.224 to 114.072 above the south edge
   * - west
     - ``s_axis_tlast``, ``s_axis_tready``
     - M4
     - side by side, 0.384 apart, midway between the tile buffer row and the degree row (r14 at 115.260 and 115.644)
   * - east
     - ``m_axis_tdata[511:0]``, ``m_axis_tuser[166:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - M4
     - anywhere on the edge, r14 at 14.688 to 125.400 above the south edge
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``, ``core_rst_n``
     - M5
     - 0.30 to 0.66 of the width from the west edge (r14 at 82.752 to 182.040)
   * - north
     - ``core_clk``
     - M5
     - at the centre, 137.964 (r14)
   * - north
     - ``ahb_*``, ``hclk``, ``hresetn``
     - M5
     - 0.68 to 0.98 of the width from the west edge (r14 at 187.584 to 270.264)
   * - M9
     - ``VDD``, ``VSS``
     - M9
     - straps over the whole core (see Supply)

Placing the four copies
-----------------------

Each copy sits between the neighbor-search unit of its cluster on its west side and the gather-GEMM-scatter engine of the same cluster on its east side, so that both 512-bit streams stay short. We ask for these rules:

- Place each copy in R0, since the abstract declares no symmetry. MY and R180 would also swap the west and east edges.
- The neighbors' stream pins should face the block's spans in the pin map, at the same heights and in the same order, so that the M4 wires run straight across.
- ``s_axis_tlast`` and ``s_axis_tready`` form the one combinational path through the block (see Clocks and budgets). The neighbor-search unit's register for ``s_axis_tlast`` and its capture register for ``s_axis_tready`` should sit nearest those two pins.
- Place the copies so that the block's M9 straps fall on the top's M9 grid (see Supply).

Halo and keep-outs
------------------

The abstract blocks M1 to M8 over the whole die, so no top wire passes through the block below M9. M9 over the block holds the supply straps, and we keep it for the top's grid. The block's cells keep 1.08 um from the west and east edges and 0.54 um from the north and south edges, and every pin lies within the outline (r14). The top should keep a placement halo of at least 1 um around the block, so that its wires leave the 515 west and 682 east M4 pins straight.

Supply
------

The supply pins are the block's M9 straps, 1.6 um wide and running over the core height. Each net has one strap every 10.8 um. In r14 the 26 VSS straps start at x = 2.28 um and the 25 VDD straps at x = 4.88 um (left edges), 2.6 um east of each VSS strap. M8 and M9 carry only the power grid inside the block.

The top lands its grid on each strap, either with M9 straps of its grid on the same pitch and offsets, which merge with them, or with vias from the layer above. A copy's x position must then keep the block's straps on the top's 10.8 um grid. Sign-off computes the static drop with all straps held at the supply, so a strap left unfed raises the drop inside the block.

The IR-drop limit is 2.5% per rail inside the block, measured from its M9 pins. The top budgets its drop down to those pins separately, because the two add. Sign-off run so9 (r14) read 1.83% on VDD (12.8 mV) and 1.91% on VSS (13.4 mV), both within the limit. The worst points lie at macro clock buffers beside the degree macros near the north edge. The same run read 277.3 mW on the workload at TT, of which 212.5 mW is in the macros' Liberty views. The top should budget that power for each copy. The hand-over report Power gives the figures of the latest run.

Clocks and budgets
------------------

``core_clk`` is 740.7 ps and ``hclk`` 2.5 ns, and the two are asynchronous. Every port is timed against one of them, and no port path crosses from one to the other, so the top may declare the two asynchronous for this block.

Port budgets count from a reference register near the mean clock arrival at the block's registers. The table gives the budgets, which sign-off holds the block to, and the top must meet the rest of the period on its side.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input max, min (ps)
     - Output max, min (ps)
   * - west: ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` in, ``s_axis_tready`` out
     - core_clk
     - 300, 0
     - 300, 0
   * - east: ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast`` out
     - core_clk
     - 370, 0
     - 370, 0
   * - AHB: ``ahb_*`` and ``hresetn`` in, ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp`` out
     - hclk
     - 1000, 0
     - 1000, 0
   * - ``scan_in`` in, ``scan_out`` out, in functional mode
     - core_clk
     - 300, 0
     - 300, 0
   * - every port in shift mode
     - scan_clk
     - 3000, 0
     - 3000, 0

``s_axis_tlast`` gates ``s_axis_tready`` through one gate inside the block, so this path takes both west budgets: 740.7 - 300 - 300 - 25 ps of uncertainty leaves 115.7 ps for the block.

The top's clock tree delivers ``core_clk`` to the block's pin, and the block's registers then see it after the insertion delays below, the reference register near the mean. The neighbor-search and scatter registers on the stream ports should see the same arrival as the reference register. Timed with the models, the top gets this right by itself, because the setup, hold and clock-to-output arcs count from the clock pin.

.. list-table:: Clock arrival in r14 (sign-off run so9 and the project's clock check on the same layout, in ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the registers (so9)
     - Earliest early (check)
     - Latest late (check)
   * - ``core_clk``
     - SS
     - 263.0
     - 222.7
     - 322.6
   * - ``core_clk``
     - TT
     - 198.9
     - 171.7
     - 242.3
   * - ``core_clk``
     - FF
     - 167.0
     - 140.0
     - 209.6
   * - ``hclk``
     - SS
     - 78.7
     - 65.6
     - 88.7
   * - ``hclk``
     - TT
     - 58.9
     - 50.8
     - 64.8
   * - ``hclk``
     - FF
     - 49.3
     - 41.9
     - 55.1

The clock check extracts its own parasitics and covers every register and macro clock pin, so its arrivals differ slightly from sign-off's. The spread of the block's port registers around the mean arrival, and the skew of each clock, are given per corner in the hand-over report Clocks.

Resets
------

Both resets are active low, independent, and may be applied alone or together in either order. The effect of each is given in the Forestay-RBP interface, Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Assertion
     - Release
   * - ``core_rst_n``
     - 16 core_clk cycles
     - asynchronous, and forces ``s_axis_tready`` low at once
     - through a three-stage synchronizer inside the block
   * - ``hresetn``
     - 4 hclk cycles
     - synchronous to ``hclk``, under the AHB budget
     - synchronous to ``hclk``, with no synchronizer
   * - both
     - the longer of the two
     - as above
     - as above

After either reset the register file sends the configuration to the core, and ``s_axis_tready`` stays low until the core holds it, so the west side needs no extra wait. The top should drive ``core_rst_n`` glitch-free, from a register. Its paths inside the block are bounded to one core_clk period by ``set_max_delay -ignore_clock_latency``, with the port taken at the core_clk edge. ``make reset-bound`` times these paths one way on any layout and writes how into its report: the routed and filled database, the functional SDC at SS with the slow derates and the clock tree as built, and the flow's own extraction of that layout from the views stage, with no estimate for a net that the extraction left out. On the ECO'd layout of release 1.2 (``make eco-reset-bound``, run eco1-H) the worst of these paths ends at ``u_config_crossing.u_request_sync.sync_stage[0]`` with 105.3 ps of slack, and the path to ``s_axis_tready``, after its 300 ps output budget, has 165.2 ps. The same target on r14 gives the same two figures, since the ECO touches no path from ``core_rst_n``. The 108.8 and 166.6 ps given for r14 in release 1.1 came from sign-off's parasitics, which read about a tenth less capacitance on these nets. The timing model does not carry this bound, so the top must time its own reset path to the pin against it, with the netlist and parasitics.

Crossings
---------

Every crossing between ``core_clk`` and ``hclk`` is inside the block: the configuration as held data qualified by a synchronized request, the status counters as snapshots, and the request and acknowledge levels through synchronizers. They are bounded to one core_clk period and signed off in the block. The top adds no crossing constraint for them.

Test
----

In functional mode ``test_mode`` and ``scan_en`` are 0. ``test_mode`` may change only while ``core_rst_n`` is low or in scan.

In shift mode ``test_mode`` and ``scan_en`` are 1, and both clock pins carry the same 100 MHz scan clock. Sign-off times shift with the scan clock arriving at both pins at once, so the top should feed both from one point with little skew between them. The block holds 16 chains from ``scan_in[k]`` to ``scan_out[k]``, which the top stitches into its chains or brings to pins. The chains begin and end on core_clk registers, and a lockup latch sits where a chain passes between the core_clk and hclk trees.

ASAP7's scan flop shifts out at its inverting output, so a chain inverts once for each flop on it, and the pattern generator must use each chain's parity. The scan chain view lists each chain with its length, lockup latches and parity, and then its cells in shift order.

.. list-table:: Scan chains (r14)
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Inverting
   * - 0, 5
     - 1706
     - 0
     - no
   * - 10
     - 1706
     - 2
     - no
   * - 11 to 14
     - 1707
     - 2 each
     - yes
   * - 1 to 4, 6 to 9, 15
     - 1707
     - 0
     - yes

Hand-off views
--------------

``make final`` rebuilds all views from a clean checkout, and ``make views`` rebuilds them from the current layout. They land in ``build/flow/views``. The abstract, the timing models, the mode SDCs and the scan chain list begin with a line naming the sha256 of the ``final.def`` that they were written from.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``forestay_rbp.gds``, ``forestay_rbp.def``
   * - abstract
     - ``forestay_rbp.lef``
   * - timing model, one per corner
     - ``forestay_rbp.SS.lib``, ``.TT.lib``, ``.FF.lib``
   * - netlist
     - ``forestay_rbp.v``
   * - parasitics, one per corner
     - ``forestay_rbp.SS.spef``, ``.TT.spef``, ``.FF.spef``
   * - constraints of each mode
     - ``forestay_rbp.func.sdc``, ``forestay_rbp.shift.sdc``
   * - scan chains
     - ``forestay_rbp.scan_chains.txt``

The abstract and the three timing models are also kept under ``views/`` in the repository (``make views-copy``), and the sign-off run compares them with the views that it rebuilds.

Two checks hold the views to the layout:

- ``make check-model-timing`` puts each timing model into a one-instance wrapper and times it against the flat routed block at the same corner, per port group for setup and hold and for the east and west clock-to-output. A model may read at most 2 ps more optimistic and 8 ps more pessimistic than the flat block.
- ``make check-lef-pins`` compares the abstract's size, pins, supply straps and blockages with the final DEF.

The hand-over reports (Timing, Transition, Clocks, Power, Scan chains, and DRC and LVS) are generated from each whole sign-off run by ``make handover-reports RUN=id``. Each names the sign-off run and the layout that it describes.

Timing models
-------------

Each timing model is written in a session with only its own corner loaded, from the functional SDC without its port drivers (``set_driving_cell`` is left out). The arcs therefore count from the block's pins, and the top's buffers are timed on the top's side.

- Delay arcs and checks carry the corner's cell derates (early and late: SS 0.95 and 1.12, TT 0.95 and 1.05, FF 0.91 and 1.05). The top must not derate the model instance again.
- Setup and hold arcs are tables over 0 to 90 ps of clock and data transition, and the input pins carry a max_transition of 82.8 to 90 ps (r14). Clock-to-output arcs are tables over 0 to 90 ps of clock transition and 0.11 to 184.32 fF of load, each ending at its pin's max_capacitance. Output pins carry a max_capacitance of 92.16 fF, except 39 at 184.32 fF (r14).
- The models cover functional mode only. With ``scan_en`` and ``test_mode`` at 0 the scan ports have no arcs. Shift mode is timed at the top with the netlist, the parasitics and the shift SDC.
- The 740.7 ps bound on ``core_rst_n`` is a ``set_max_delay -ignore_clock_latency``, which the model does not hold. Flat, that bound has 105.3 ps of slack at SS on the ECO'd layout (``make eco-reset-bound``). See Resets.

.. list-table:: Clock pin loads (r14)
   :header-rows: 1

   * - Pin
     - SS (fF)
     - TT (fF)
     - FF (fF)
   * - ``core_clk``
     - 3.21
     - 3.41
     - 3.71
   * - ``hclk``
     - 3.37
     - 3.57
     - 3.86
