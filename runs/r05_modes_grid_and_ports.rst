r05 to r08: both modes in the flow, the power grid, and the port paths
=======================================================================

These runs took the layout of run so1 (RTL of commit 3a0110c, unchanged) to the items that so1 left open: the static drop, mode shift hold and removal, the flow's miss on ``s_axis_tlast`` to ``s_axis_tready``, and slew. Flow figures are the flow's own reports; sign-off figures come from ``signoff run --only slack,clocks,electrical,ir`` on the routed layout, with the output folder named after the run.

What changed
------------

- **Scenes.** The stages from the clock tree on time four scenes, as the sign-off run times them one at a time: modes func and shift, each at SS with the slow corner's derates and at FF with the fast corner's. Before, the flow loaded both libraries under the slow corner's derates in mode func alone, so it never repaired hold on the crossings and the reset synchronizer, which mode shift times as one scan clock (so1: -67 ps hold, -77 ps removal).
- **Ready gate.** ``u_ready_gate`` is fixed beside the ``s_axis_tlast`` and ``s_axis_tready`` pins before global placement. In so1 and in the landing check of commit f23e2df the placer had pulled it 150 um east towards the registers on its other two inputs, and the path ran through ten cells.
- **Port-to-port hold in the flow.** The flow's timer gives the two port budgets on that path no common-path credit, although both count from one reference register, so it reads the derate spread twice (55 ps at SS) and asks for more hold than setup allows. Sign-off gives the credit (so1: output setup +31.5 ps, output hold +43.5 ps at SS on this path). The flow leaves hold on this one path to sign-off and still repairs its setup.
- **Grid.** M7, M8 and M9 straps at 10.8 um in place of 21.6 um. Over the degree macros, each net has M5 every 1.08 um, M6 every 2.16 um and M7 every 2.16 um, joined to M8; the buffer macros keep one M5 strap a net every 5.4 um. Macro grids keep 0.3 um above and below the macros, so that the core straps reach the first row beside them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r05
     - scenes, ready gate, denser grid with M5 and M6 macro grids over all 24 macros, leaf slew aim of 40 ps
     - Placed and clock-tree setup met (+0.2 ps). The aim of 40 ps made the tree deeper (a 61 ps leaf-to-leaf wire), and the macro grids over the tile buffer macros closed M5 and M6 over the bottom half: the east outputs from the formatter detoured, setup -55.3 ps after routing, and 32 V6 cut spacing faults where the macro grid's M6-M7 vias met the core grid's. Flow hold repair padded ``s_axis_tready`` and broke its setup by 47 ps. Not kept.
   * - r06
     - dense macro grid over the degree macros only; no leaf slew aim
     - Placed setup +24.6 ps. After routing: setup -7.9 ps, hold -17.1 ps (the port-to-port path, see below), 5 congested places at global route, no router violation. Sign-off on this layout (``build/signoff/r06``): setup +8.5 ps at SS, hold +8.7 ps at FF, mode shift met at every corner (hold +30.3 ps at SS), static drop 2.29% (16.0 mV) against 2.5%, one clock pin at 79.8 ps at TT, and 50 data pins over 90 ps at SS, worst 122.7 ps, on the scan enable trees.
   * - r07
     - the formatter held to a 44 um band along the east edge
     - Placed setup -53.9 ps over 2,433 endpoints, all from ``m_axis_tready`` into the formatter: its cells piled against the band's west side. Stopped at the clock tree, not kept.
   * - r08
     - mode func at SS repairs with scan_en and test_mode free; 15% slew and load margin in repair after global and detailed routing; clock sinks locked from the tree to the end of routing
     - Placed setup +24.6 ps; after the tree -1.4 ps (``s_axis_tlast`` to ``s_axis_tready``, see below); at global route -8.1 ps with 35 congested places in the strip under the tile buffer macros; after detailed route +0.8 ps setup, +9.3 ps hold, no router violation, 106,368 cells. A second run from placement at the same thread count gave the same figures at every stage. The whole sign-off run so2 took this layout (``runs/so2_signoff.rst``): setup +10.3 ps at SS, hold +8.6 ps at FF, both modes met, drop 2.11%, data slew met, two clock pins at 63.5 ps at TT.

The flow's -1.4 ps after the tree is the same port-to-port path, now three cells (54.9 ps at SS) long: the flow still counts both budgets from one register without the common-path credit, and the repair after routing closes it in the flow's terms as well.

The hold exception of r06 was set in the wrong mode (after ``read_sdc -mode`` the commands go back to the default mode), so r06's flow still reported -17.1 ps on ``s_axis_tlast`` to ``s_axis_tready``; r08 sets it in each scene's mode.

In r06 the 79.8 ps clock pin was a window-store register 28 um west of its leaf buffer, where setup repair had moved it after the tree was built; the data slew misses were on inverter chains of the scan enable nets, which no scene saw, because both modes hold scan_en constant.
