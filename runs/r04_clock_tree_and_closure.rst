r04: clock tree and closure after the RTL fixes
================================================

These runs took the 16-key netlist, with the three RTL fixes of r03, through the clock tree and routing. Figures are the flow's own reports at SS with the aging derates (hold as the flow measures it, slow and fast libraries loaded together), not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cells
   * - A, new tree
     - clock tree
     - -26.6
     - -191.6
     - -4.3
     -
     -
     - 106,201
   * - B, density 0.52
     - detailed route
     - -8.2
     - -22.2
     - -11.6
     - 1
     - 6
     - 108,077
   * - C, pins on tracks, macro gap, repair after routing
     - detailed route
     - -18.4
     - -18.4
     - -8.6
     - 0
     - 0
     - 109,450
   * - D, SRAM leaves on BUFx24
     - detailed route
     - -19.1
     - -19.1
     - -8.7
     - 0
     - 0
     - 108,382
   * - E, RTL 3a0110c
     - detailed route
     - -19.4
     - -19.4
     - -10.5
     - 0 (19 places at global route)
     - 0
     - 108,539

The tree of r03 was 11 levels and 420 to 460 ps deep. Its log showed 26 window-store clock gates of about 512 flops and two skid gates of 681, whose registers spread over 250 x 120 um. Each gate built its own subtree across the block, and the rest of the tree was padded to match. Gates whose registers spread over more than 40 um are now copied, one copy for each group of 32 nearby registers, and the tree uses SLVT buffers sized for M5 wire. Insertion fell to 246 to 274 ps with 28 ps of skew. Each SRAM clock pin now has a BUFx16f of its own beside the nearest register leaf, because hanging the pin on the leaf had left 259 clock pins over 50 ps (worst 75.7 ps in run D).

Run E's own checks: clock transition 42.9 ps and data 75.9 ps, clock skew 42.5, 30.1 and 25.3 ps at SS, TT and FF, every trunk net on M6 and M7, SLVT 9.7% of instances.

One path still fails, ``s_axis_tlast`` to ``s_axis_tready``, by 19.4 ps of setup and 10.5 ps of hold after routing. The path of run D (before commit 3a0110c) reads:

.. code-block:: text

   300.00  591.34 v input external delay
     2.53  593.88 v s_axis_tlast (in)
    19.06  612.94 v input562/Y (BUFx3_ASAP7_75t_SL)
    30.49  643.43 v _072058_/Y (OR3x1_ASAP7_75t_SL)
    11.34  654.77 ^ _072059_/Y (OAI21x1_ASAP7_75t_SL)
    20.34  675.11 ^ output1295/Y (BUFx6f_ASAP7_75t_SL)
   -19.43  slack (VIOLATED)

Both budgets count from one register's clock arrival, taken late (1.12) at launch and early (0.95) at capture, and no common-path credit is given between two port delays. At about 290 ps of insertion that costs 56 ps of the 115.7 ps at SS, and 33 ps at FF for hold. Three attempts were made:

- The gate's other inputs were formed from registers and the reset ahead of the port (commit 4c909db). Synthesis folded the reset into an OR3 in front of the OAI21, as above.
- The gate became a kit OAI21 with both other inputs precomputed (commit 3a0110c). The logic is now about 60 ps at SS, but the path stays at -19.4 ps after repair, because hold at FF needs about 43 ps of path and the slow corner is 2.2 times slower.
- Shallower trees: removing the top three levels recovered 6 ps, and gate copies driving registers directly raised clock slew to 173 ps.

Setup and hold on this path can both pass only with the reference register's late arrival at SS under about 250 ps. This is listed as open, with a hand-built upper tree as the next step.

The densest placement region reached 65% near the buffer macros (the floorplan check's limit is 58%, and DR8 asks for about 55%). A density target of 0.52 gave 62% on the earlier netlist, and a uniform target 59% at -66 ps of placed slack, so neither was kept.
