Release 2.0
===========

Release 2.0 of Forestay-RBP is a new base for two speed grades. It carries the function of release 1.2 (the reserved input index 0x1FFF_FFFF is dropped by the record checks) in ``rtl/``, ``model/`` and ``tb/``, and one layout is closed at a ``core_clk`` period of 689.6 ps (1450 MHz) and signed off at 689.6 ps and at 740.7 ps (1.35 GHz). Throughput and latency in core cycles are those of release 1.2: 256 cycles a tile and at most 48 cycles from a tile's accepted last beat to its first output beat.

The block is **not signed off**. The whole sign-off runs so15 of the 1450 MHz configuration and so16 of the 1.35 GHz configuration, on the same final DEF of layout b13, end in SIGNOFF OPEN (27 passed in each; open: drc, goals; not applicable: frozen, antenna, levels, faults, record). Layout b13 is layout b11 with one ECO on the port-to-port path ``s_axis_tlast`` to ``s_axis_tready``, which took setup at SS at 689.6 ps from +3.3 ps (so11) to +5.3 ps, inside the +5.0 ps that this release keeps (``runs/b12_port_eco.rst``). The pins of the abstract are not release 1.2's, so the block is not yet a drop-in for it. Earlier runs: so11 and so12 on layout b11 (``runs/so11_so12_signoff.rst``), and so13 and so14, the clean-checkout run of ``make signoff`` (``runs/so13_so16_signoff.rst``).

What changed
------------

RTL (frozen at commit fd95265 for this release):

- The east output stage holds three clock-gated output entries, read through a multiplexer whose select is a register. ``m_axis_tready`` reaches only the 34 copies of the read pointer, the full flags and the stall, and no data load enable (design review, speed grade plan, S3). The stage has 104 flops more than the output register and skid buffer that it replaces, and all 2,040 storage flops are now gated.
- The hold threshold G, the credit loop, the credits, the window store rows, the order queue and the width of the credit counter derive from one set of stage counts in the top, and synthesis stops on a mismatch or when G falls below 3 (S2). At the stage counts of this release they are those of release 1.2: G = 24, a 24-cycle loop, 13 credits, 26 store rows.
- The planner's lane adders are split into carry-select halves, and the histogram registers each row's kept bits before it counts them. Neither adds a cycle to the plan.
- The ``s_axis_tready`` gate is a kit cell in SLVT behind the wrapper ``rbp_ready_gate`` (V10).
- No stage was added to the main pipeline, so the latency table and the ping-pong hand-over are those of release 1.2 (S1).

Constraints and configurations:

- ``constraints/func.sdc`` takes the ``core_clk`` period from ``CORE_CLK_PERIOD``, which each configuration sets in its mode ``func``: 740.7 ps in ``signoff/forestay_rbp.toml`` and 689.6 ps in ``signoff/forestay_rbp_1450.toml``. The crossings and ``core_rst_n`` are bounded by one period of the grade. The flow closes at 689.6 ps.
- Both configurations carry release 1.1's goals on placed cells (92,000) and cell area (16,200 um2) and the budgets of the grade (105,000 cells, 18,700 um2). Power is judged at each configuration's clock: 64.0 and 67.0 mW at 1.35 GHz, 68.7 and 72.0 mW at 1450 MHz (S5).
- The views stage writes an SDC for each grade (``forestay_rbp.func_1450.sdc``, ``forestay_rbp.func_1350.sdc``) beside the shift mode's.

Floorplan and flow:

- The output stage's cells are held to a 20 um band along the east edge, where ``m_axis_*`` leave the block.
- The port buffer of ``s_axis_tlast`` drives the ready gate alone, and a second buffer on the port takes the ingest's loads.
- No scan chain places a synchronizer's first stage right before a lockup latch, which the crossing check would read as a second reader in mode func.
- The ECO stage, patches, configuration, checks and make steps of release 1.2 left the tree. Release 1.2 is rebuilt from its commit (README, Releases).
- A scripted ECO stage on the routed database, ``flow/eco.tcl``, runs between detailed routing and fill: the input port buffer of ``s_axis_tlast`` becomes a BUFx3 in place of the BUFx6f, the ready gate's A1 and A2 trade nets (OAI21 ORs them, and ``s_axis_tlast`` takes A2), and the buffer for the ingest's loads on the same port becomes a BUFx2. Four nets are routed again with every other wire held. Taking the input port buffer out gained more (+13.0 ps in sign-off) but failed sign-off's ``port_buffers`` item (run b12). The port's input capacitance in the TT model fell from 2.25 to 1.53 fF.

The trial, the endpoint table with the cost of each fix, and the layout runs up to b11 are in ``runs/t1_trial_689.rst``; the ECO's trials and runs b12 and b13 are in ``runs/b12_port_eco.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 1450 MHz (so15)
     - 1.35 GHz (so16)
   * - Setup at SS, mode func
     - slack at least 0; kept at +5.0 ps at 689.6 ps
     - +5.3 ps
     - +56.4 ps
   * - Hold at FF
     - slack at least 0; kept at +6.0 ps
     - +6.3 ps
     - +6.3 ps
   * - Throughput and latency
     - 256 cycles a tile, 48 cycles
     - 256, 24
     - 256, 24
   * - Static IR drop
     - 2.5% per rail
     - 2.13%
     - 1.98% (13.9 mV)
   * - Placed cells
     - goal 92,000, budget 105,000
     - 97,623
     - 97,623
   * - Cell area
     - goal 16,200 um2, budget 18,700 um2
     - 17,529.5 um2
     - 17,529.5 um2
   * - Standard-cell power at TT at the grade's clock
     - goal 68.7 and 64.0 mW, budget 72.0 and 67.0 mW
     - 68.99 mW
     - 64.39 mW
   * - DRC
     - no marker
     - 86 M4.S.2 in the macro abstract (``tool:``)
     - 86 M4.S.2 in the macro abstract (``tool:``)
   * - Reset bound of ``core_rst_n`` (own check)
     - slack at least 0
     - +87.5 ps at 689.6 ps
     - +138.6 ps at 740.7 ps
   * - Data and clock transition at SS (own check)
     - 90 ps, 50 ps
     - 66.7 ps, 49.8 ps
     - the same layout
   * - SLVT share (own check)
     - at most 32%
     - 18.7%
     - the same layout

The own checks ran on b13 in the clean-checkout run of ``make signoff`` (so13 and so14).

The views of release 2.0 (abstract, timing models at SS, TT and FF) are in ``views/``, and the flow writes the netlist, the SPEF of each corner and the SDC of each grade beside them in ``build/flow/views``.

Drop-in
-------

The outline, the supply pins, the pin names, layers and edges are those of release 1.2. The signal pins are not: the pin placer places them for the new netlist, and 1,291 of the 1,321 signal pin shapes differ from release 1.2's (``make check-drop-in`` on b13, whose pins are b11's). With release 1.2's pins, a tenth of the input buffer's entries (the offset and index bits, which feed the histogram and the degree counters) went over 115 um east of their west pins, and the west stream missed by 150 ps at global route (run b3). Holding the entries near those pins kept other cells out of the west column or overflowed its routing (b4, b6 to b8), and keeping release 1.2's place for every pin but the 513 west data and valid pins still left the west stream 72 ps short (b10). The top must therefore route its stream, register file and test wires to the new pins of the abstract.

Open items
----------

Each is listed in ``signoff/pending`` or below, with its figure and cause.

- The ``tool:`` item of the M4.S.2 markers inside the tile buffer macro's abstract, for both configurations (86 markers in so15 and so16, and in a run of the DRC check alone with signoff 1.6d). ``make check-macro-pin-spacing`` stands in and passes.
- The goals carried from release 1.1 on placed cells and cell area, and on power at each grade's clock. The budgets of the grade pass.
- The drop-in: the signal pins are placed anew (above).
- The densest placed region, 61% against 58% in the floorplan check.
- The flow's own figures of the port-to-port path after the tree and after routing, which the flow reads without common-path credit.
- Setup at SS at 689.6 ps is met with 0.3 ps over the +5.0 ps kept, on the one port-to-port path; the next endpoint has +9.9 ps. The trials of ``runs/b12_port_eco.rst`` found no larger gain among the kit's buffers and the gate's pins, short of taking out the port buffer, which sign-off rules out.
- Verilator only warns on the elaboration checks of the stage counts, so the sign-off bench would not stop on a mismatch. Synthesis and the simulator of the unit tests do stop.
