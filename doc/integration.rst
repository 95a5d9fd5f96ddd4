Integration notes
=================

The accelerator carries four Forestay-RBP blocks, one for each sparse-convolution cluster. Each is one flat hard macro with its pins, supply straps and timing views, and the top places, connects, times and tests it without rerunning our flow. The ports and registers are specified in the Forestay-RBP interface, and the internal structure in the Forestay-RBP plan.

These notes describe release 2.1. It has the function of release 1.2 with the configuration crossing mended, built in two speed grades on one layout, and that layout is closed at 689.6 ps. Every figure below names the run that made it. Figures of release 1.2's layout (r14 and its ECO run eco1-H) appear only where the text says that they describe release 1.2.

The layout of release 2.1 is that of run b14, built from synthesis with the mended crossing and the ECO stage on the port path from ``s_axis_tlast`` to ``s_axis_tready``. Sign-off runs so17 (1450 MHz) and so18 (1.35 GHz) read its final DEF (sha256 926d82e38289). Their timing, clock, power and IR-drop checks pass, and each ends in SIGNOFF OPEN with the DRC check (86 M4 spacing markers inside the tile buffer macro's abstract, a ``tool:`` item) and the area and power goals open. Because the layout was built anew, its pins, timing models and figures differ from release 2.0's (layout b13), and the top must take them from release 2.1's views.

Speed grades
------------

Both grades use the same RTL, layout, abstract, netlist, parasitics and timing models. They differ only in the ``core_clk`` period, which the functional constraints take from the grade, so the top must read the functional SDC view of its own grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk`` period
     - Sign-off configuration
     - Functional SDC view
   * - 1.35 GHz
     - 740.7 ps
     - ``forestay_rbp``
     - ``forestay_rbp.func_1350.sdc``
   * - 1450 MHz
     - 689.6 ps
     - ``forestay_rbp_1450``
     - ``forestay_rbp.func_1450.sdc``

``hclk`` is 2.5 ns in both grades, and shift mode uses ``forestay_rbp.shift.sdc`` in both.

Latency and throughput in core cycles are those of release 1.2 in both grades (Forestay-RBP interface, Throughput and latency). A tile of 256 beats takes 256 cycles, and a tile's latency is at most 48 cycles. The bench of so17 measured 256 cycles a tile and a latency of 24 cycles for back-to-back full tiles. The east side changed inside the block. The output stage now holds three output entries behind a multiplexer with a registered select, and ``m_axis_tready`` reaches only the registered select copies, the full flags and the stall (Forestay-RBP plan, Sorter). The port budget of ``m_axis_tready`` is unchanged.

Outline
-------

The outline is that of release 1.2, which the floorplan settings hold. The die is 275.832 x 172.260 um in the abstracts of releases 1.2 and 2.1 (layouts r14 and b14), with the core at 1.080, 0.540 to 274.752, 171.720 um. The block is 1.6 times as wide as it is high, long west to east.

Pins
----

Release 2.1 is a drop-in for releases 1.2 and 2.0 in outline, supply pins, pin names, pin layers and pin edges, but not in pin positions. ``core_clk``, ``s_axis_tlast`` and ``s_axis_tready`` are placed by hand where they were in release 1.2. Every other signal pin is placed by the pin placer for the new netlist, in the same edge regions as before. With release 1.2's positions kept, the entries of the input buffer could not be both near their pins and routed (runs b3 to b10 of the new base).

In the layout of run b14, 1,292 of the 1,321 signal pins therefore lie elsewhere than in release 1.2's abstract (``views/release-1.2/forestay_rbp.lef``), and 1,291 elsewhere than in release 2.0's (``views/release-2.0/forestay_rbp.lef``), since the pin placer placed them again for the new netlist. The 29 that keep their place against release 1.2 are the three hand-placed pins, ``scan_en``, ``scan_in[15:0]`` and eight other pins. The top must take every position from release 2.1's abstract and re-route the moved pins, which include both 512-bit streams, the register bus and the scan outputs. A layout that holds release 2.0's pins was not run. The drop-in check (``make check-drop-in``) compares the abstract with release 1.2's. On layout b14 it fails on these 1,292 pins and on the order of the pins along the west, east and north edges, while size, pin names and supply pins match.

West and east pins are on M4 and north pins on M5. They are 0.024 um wide and reach 0.084 um in from the edge, except the three hand-placed pins, which are 0.192 um long. The south edge has no pins. Positions other than those of the hand-placed pins move between layouts, so the abstract is the reference.

.. list-table:: Pin map (pin edges in um from the south-west corner)
   :header-rows: 1
   :widths: 8 34 8 25 25

   * - Edge
     - Pins
     - Layer
     - Release 2.1 (layout b14)
     - Release 1.2 (layout r14)
   * - west
     - ``s_axis_tdata[511:0]``, ``s_axis_tvalid``
     - M4
     - 51.552 to 121.656 above the south edge
     - 52.224 to 114.072
   * - west
     - ``s_axis_tlast``, ``s_axis_tready``
     - M4
     - side by side at 115.260 and 115.644 (centres), midway between the tile buffer row and the degree row
     - the same
   * - east
     - ``m_axis_tdata[511:0]``, ``m_axis_tuser[166:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - M4
     - 13.536 to 128.088 above the south edge
     - 14.688 to 125.400
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``, ``core_rst_n``
     - M5
     - 82.752 to 182.040 from the west edge (0.30 to 0.66 of the width)
     - the same span
   * - north
     - ``core_clk``
     - M5
     - at the centre, 137.964
     - the same
   * - north
     - ``ahb_*``, ``hclk``, ``hresetn``
     - M5
     - 187.584 to 270.264 from the west edge (0.68 to 0.98 of the width)
     - the same span
   * - M9
     - ``VDD``, ``VSS``
     - M9
     - straps over the whole core (see Supply)
     - the same

Placing the four copies
-----------------------

Each copy sits between the neighbor-search unit of its cluster on its west side and the gather-GEMM-scatter engine of the same cluster on its east side, so that both 512-bit streams stay short. We ask for these rules:

- Place each copy in R0, since the abstract declares no symmetry. MY and R180 would also swap the west and east edges.
- The neighbors' stream pins should face the block's spans at the heights and in the order of release 2.1's abstract, so that the M4 wires run straight across. Both spans differ from those of releases 1.2 and 2.0, so this wiring is new.
- ``s_axis_tlast`` and ``s_axis_tready`` form the one combinational path through the block (see Clocks and budgets). The neighbor-search unit's register for ``s_axis_tlast`` and its capture register for ``s_axis_tready`` should sit nearest those two pins, which are where they were in release 1.2.
- Place the copies so that the block's M9 straps fall on the top's M9 grid (see Supply).

Halo and keep-outs
------------------

The abstract blocks M1 to M8 over the whole die, so no top wire passes through the block below M9. M9 over the block holds the supply straps, and we keep it for the top's grid. The core keeps 1.08 um from the west and east edges and 0.54 um from the north and south edges. The top should keep a placement halo of at least 1 um around the block, so that its wires leave the 515 west and 682 east M4 pins straight.

Supply
------

The supply pins are the block's M9 straps, 1.6 um wide and running over the core height. Each net has one strap every 10.8 um. The 26 VSS straps start at x = 2.28 um and the 25 VDD straps at x = 4.88 um (left edges), 2.6 um east of each VSS strap. The straps are the same in the abstracts of releases 1.2, 2.0 and 2.1 (layouts r14, b13 and b14). M8 and M9 carry only the power grid inside the block.

The top lands its grid on each strap, either with M9 straps of its grid on the same pitch and offsets, which merge with them, or with vias from the layer above. A copy's x position must then keep the block's straps on the top's 10.8 um grid. Sign-off computes the static drop with all straps held at the supply, so a strap left unfed raises the drop inside the block.

The IR-drop limit is 2.5% per rail inside the block, measured from its M9 pins. The top budgets its drop down to those pins separately, because the two add.

.. list-table:: Static IR drop inside the block (layout b14)
   :header-rows: 1

   * - Rail
     - so17, 1450 MHz
     - so18, 1.35 GHz
   * - VDD
     - 2.11% (14.8 mV)
     - 1.97% (13.8 mV)
   * - VSS
     - 2.15% (15.0 mV)
     - 2.00% (14.0 mV)

The worst points lie at macro clock buffers beside the degree macros near the north edge.

Most of the block's power is in its 24 macros. The plan budgets each tile buffer macro at 5.0 mW and each degree macro at 1.5 mW at full rate and 1.35 GHz, 64 mW in all, and 5.38 and 1.62 mW at 1450 MHz, 69.0 mW in all (Forestay-RBP plan, Power grid). On the workload at TT, so17 read 299.4 mW at 1450 MHz, of which 228.3 mW is in the macros' Liberty views and 71.1 mW in the standard cells, and so18 278.9 mW at 1.35 GHz, of which 212.6 mW is in the macros and 66.4 mW in the standard cells. The top should budget for each copy the workload power of its grade. The hand-over report Power gives the figures of the latest run.

Clocks and budgets
------------------

``core_clk`` is 740.7 ps at 1.35 GHz and 689.6 ps at 1450 MHz, and ``hclk`` is 2.5 ns. The two clocks are asynchronous. Every port is timed against one of them, and no port path crosses from one to the other, so the top may declare the two asynchronous for this block.

Port budgets count from a reference register near the mean clock arrival at the block's registers. The budgets are the same in both grades. Sign-off holds the block to them, and the top must meet the rest of the period on its side.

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

``s_axis_tlast`` gates ``s_axis_tready`` through one gate inside the block, so this path takes both west budgets and 25 ps of uncertainty. That leaves the block 115.7 ps at 1.35 GHz and 64.6 ps at 1450 MHz. Inside it the path takes 59.6 ps at SS in so17 (setup +4.97 ps at 689.6 ps), through a BUFx3 port buffer, the gate and a BUFx6f output buffer. The input capacitance of ``s_axis_tlast`` is 1.72 fF in the TT model of layout b14 (1.53 fF in b13's).

The top's clock tree delivers ``core_clk`` to the block's pin, and the block's registers then see it after the insertion delay, with the reference register near the mean. The neighbor-search and scatter registers on the stream ports should see the same arrival as the reference register. Timed with the models, the top gets this right by itself, because the setup, hold and clock-to-output arcs count from the clock pin.

.. list-table:: Clock arrival in layout b14 (sign-off run so17 and the project's clock check on the same layout, in ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the registers (so17)
     - Earliest early (check)
     - Latest late (check)
   * - ``core_clk``
     - SS
     - 266.5
     - 222.5
     - 327.9
   * - ``core_clk``
     - TT
     - 201.9
     - 174.3
     - 241.2
   * - ``core_clk``
     - FF
     - 169.8
     - 143.8
     - 205.6
   * - ``hclk``
     - SS
     - 91.3
     - 74.3
     - 102.6
   * - ``hclk``
     - TT
     - 69.3
     - 58.2
     - 76.2
   * - ``hclk``
     - FF
     - 58.9
     - 48.5
     - 65.8

The arrivals do not depend on the grade. The clock check (``make check-clock-skew``) extracts its own parasitics and covers every register and macro clock pin, so its arrivals differ slightly from sign-off's. The spread of the block's port registers around the mean arrival, and the skew of each clock, are given per corner in the hand-over report Clocks.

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

After either reset the register file sends the configuration to the core, and ``s_axis_tready`` stays low until the core holds it, so the west side needs no extra wait. The top should drive ``core_rst_n`` glitch-free, from a register.

The paths from ``core_rst_n`` inside the block are bounded to one core_clk period of the grade (740.7 or 689.6 ps) by ``set_max_delay -ignore_clock_latency``, with the port taken at the core_clk edge. ``make reset-bound`` times these paths at both periods and writes ``reset_bound_689.6.txt`` and ``reset_bound_740.7.txt`` under ``build/checks/reports``. Each report states how it was timed: the routed and filled database, the functional SDC at SS with the slow derates and the clock tree as built, and the flow's own extraction of that layout from the views stage, with no estimate for a net that the extraction left out.

.. list-table:: Reset bound in layout b14 (``make reset-bound``, slack at SS in ps)
   :header-rows: 1

   * - Endpoint
     - 689.6 ps
     - 740.7 ps
   * - ``s_axis_tready``, after its 300 ps output budget (the worst)
     - 73.0
     - 124.1
   * - worst register, ``u_status_crossing.u_request_sync.sync_stage[0]``
     - 101.2
     - 152.3

The timing model does not carry this bound, so the top must time its own reset path to the pin against it, with the netlist and parasitics.

Crossings
---------

Every crossing between ``core_clk`` and ``hclk`` is inside the block. The configuration crosses as held data qualified by a synchronized request, the status counters as snapshots, and the request and acknowledge levels through synchronizers. They are bounded to one core_clk period of the grade and checked by the crossing check of the block's sign-off runs (so17, so18), so the top adds no crossing constraint for them.

Test
----

In functional mode ``test_mode`` and ``scan_en`` are 0. ``test_mode`` may change only while ``core_rst_n`` is low or in scan.

In shift mode ``test_mode`` and ``scan_en`` are 1, and both clock pins carry the same 100 MHz scan clock. Sign-off times shift with the scan clock arriving at both pins at once, so the top should feed both from one point with little skew between them. The block holds 16 chains from ``scan_in[k]`` to ``scan_out[k]``, which the top stitches into its chains or brings to pins. The chains begin and end on core_clk registers, and a lockup latch sits where a chain passes between the core_clk and hclk trees.

ASAP7's scan flop shifts out at its inverting output, so a chain inverts once for each flop on it, and the pattern generator must use each chain's parity. The chains are stitched anew for each netlist. The scan chain view lists each chain with its length, lockup latches and parity, and then its cells in shift order.

.. list-table:: Scan chains (layout b14, the same grouping as b13)
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Inverting
   * - 0, 2, 4, 6, 9
     - 1713
     - 0
     - yes
   * - 11, 13
     - 1713
     - 2 each
     - yes
   * - 1, 3, 5, 7, 8, 15
     - 1714
     - 0
     - no
   * - 10, 12, 14
     - 1714
     - 2 each
     - no

Hand-off views
--------------

``make final`` rebuilds all views from a clean checkout, and ``make views`` rebuilds them from the current layout. They land in ``build/flow/views``. The abstract, the timing models, the SDC views and the scan chain list begin with a line naming the sha256 of the ``final.def`` that they were written from.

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
   * - constraints, functional mode at 1450 MHz and at 1.35 GHz, and shift mode
     - ``forestay_rbp.func_1450.sdc``, ``forestay_rbp.func_1350.sdc``, ``forestay_rbp.shift.sdc``
   * - scan chains
     - ``forestay_rbp.scan_chains.txt``

The SDC views are written at SS from the extracted layout. The functional constraints take the period from the variable ``CORE_CLK_PERIOD`` that each grade's configuration sets, and they stop when it is missing. Each functional view therefore carries its grade's period in the clock, the crossing bounds and the ``core_rst_n`` bound.

The abstract and the three timing models are also kept under ``views/`` in the repository (``make views-copy``), and the sign-off run compares them with the views that it rebuilds. Those of releases 1.2 and 2.0 stay in ``views/release-1.2`` and ``views/release-2.0``.

Three checks hold the views to the layout and to release 1.2:

- ``make check-model-timing`` puts each timing model into a one-instance wrapper and times it against the flat routed block at the same corner, per port group for setup and hold and for the east and west clock-to-output. A model may read at most 2 ps more optimistic and 8 ps more pessimistic than the flat block. On layout b14 the SS model reads the hold of the west inputs 10.1 ps and the setup of the AHB inputs 8.1 ps more pessimistic than the flat block, so the check fails at SS and this item is open (``signoff/pending``). No group reads optimistic, and the TT and FF models pass.
- ``make check-lef-pins`` compares the abstract's size, pins, supply straps and blockages with the final DEF.
- ``make check-drop-in`` compares the abstract's size, pins, pin order, shapes, layers and supply pins with release 1.2's abstract. It fails on release 2.1's pin positions (see Pins).

The hand-over reports (Timing, Transition, Clocks, Power, Scan chains, and DRC and LVS) are generated from each whole sign-off run by ``make handover-reports RUN=id``. Each names the sign-off run and the layout that it describes.

Timing models
-------------

Each timing model is written in a run of its own with only its corner loaded, so that no corner's delays leak into another's view and the fast view carries fast delays. The model is written from the functional SDC without its port drivers (``set_driving_cell`` is left out). The arcs therefore count from the block's pins, and the top's buffers are timed on the top's side. One set of models serves both grades, because their arcs do not depend on the period.

- Delay arcs and checks carry the corner's cell derates (early and late, SS 0.95 and 1.12, TT 0.95 and 1.05, FF 0.91 and 1.05). The top must not derate the model instance again.
- Setup and hold arcs are tables over clock and data transition, and the input pins carry a max_transition of 80.7 to 90 ps over the three corners (layout b14). Clock-to-output arcs are tables over clock transition and load, each ending at its pin's max_capacitance. Of the 732 output pins, 547 carry a max_capacitance of 92.16 fF and 185 of 184.32 fF (layout b14).
- The models cover functional mode only. With ``scan_en`` and ``test_mode`` at 0 the scan ports have no arcs. Shift mode is timed at the top with the netlist, the parasitics and the shift SDC.
- The bound on ``core_rst_n`` is a ``set_max_delay -ignore_clock_latency`` of one core_clk period, which the model does not hold. See Resets.

.. list-table:: Clock pin loads (layout b14)
   :header-rows: 1

   * - Pin
     - SS (fF)
     - TT (fF)
     - FF (fF)
   * - ``core_clk``
     - 3.36
     - 3.56
     - 3.85
   * - ``hclk``
     - 2.74
     - 2.93
     - 3.23
