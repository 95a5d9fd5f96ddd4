Integration notes
=================

The accelerator carries four Forestay-RBP blocks, one for each sparse-convolution cluster. Each is one hard macro with its own pins, supply straps and timing views. These notes cover what the top needs to place, connect, time and test it. The ports and registers are specified in the Forestay-RBP interface.

Hand-off views
--------------

``make final`` rebuilds every view from a clean checkout. All of them land in ``build/flow``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``forestay_rbp.gds``, ``final.def``
   * - abstract
     - ``views/forestay_rbp.lef``
   * - timing model, one per corner
     - ``views/forestay_rbp.SS.lib``, ``.TT.lib``, ``.FF.lib``
   * - netlist
     - ``views/forestay_rbp.v``
   * - parasitics, one per corner
     - ``views/forestay_rbp.SS.spef``, ``.TT.spef``, ``.FF.spef``
   * - constraints
     - ``views/forestay_rbp.sdc``, and the mode files ``constraints/func.sdc`` and ``constraints/shift.sdc``

Each timing model is written in a session with only its own corner loaded, so the fast model never carries the slow clock-to-output. The models are written from the same SDC as the layout, so their arcs include the BUFx2 and BUFx4 port drivers that the SDC assumes. At the top, subtract about 25 ps from the clock arcs or time flat, because the top's own buffers drive these pins.

Placement and pins
------------------

The block is 1.6 times as wide as it is high. The pair stream enters on the west edge and leaves on the east edge, on M4 and M5. The register bus, the resets, the scan ports and ``core_clk`` (at the centre) are on the north edge. The block should be placed with its west edge facing the neighbor-search unit and its east edge facing the gather-GEMM-scatter engine, so that both 512-bit streams stay short. Signals use M1 to M7. M8 and M9 carry only the power grid, and the supply pins are the M9 straps, so the top's grid can land on them from above.

Clocks and resets
-----------------

- ``core_clk`` is 740.7 ps, ``hclk`` 2.5 ns, and the two are asynchronous. Shift mode runs both at 100 MHz from one scan clock.
- The port budgets count from the mean clock arrival at the block's registers: west 300 ps in and out, east 370 ps in and out, AHB 1.0 ns in and out. The top's tree must deliver ``core_clk`` so that the neighbor-search and scatter registers see the same arrival, and the timing model gives the block's insertion delay.
- ``core_rst_n`` may be asserted at any time and must stay low for at least 16 core_clk cycles. ``hresetn`` is synchronous to ``hclk`` and must stay low for at least four hclk cycles. Either may be applied alone.
- After either reset the block needs a few hclk cycles to move its configuration into the core. ``s_axis_tready`` stays low until then, so the west side needs no extra wait.

Test
----

``test_mode`` is 1 and ``scan_en`` selects shift in scan mode. Both clock ports must carry the scan clock then. The block holds 16 balanced chains from ``scan_in[k]`` to ``scan_out[k]``, which the top stitches to its own chains or brings to pins. ASAP7's scan flop has an inverting output, so a chain inverts its data once for each flop, and the pattern generator must use each chain's parity.

Power
-----

The IR-drop limit is 2.5% per rail inside the block, measured from its M9 pins. The top budgets its own drop down to those pins separately, because the two add. Assume 5 mW for each of the eight 256x128 macros and 1.5 mW for each of the sixteen 64x64 macros at full rate, and the logic power of the sign-off run's workload.
