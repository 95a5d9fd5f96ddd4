r03: first layouts, placement to GDS
====================================

The first layouts ran the whole flow on the 32-key and then the 16-key netlist, at the slow corner with the aging derates, scan flops and uncertainty. Figures are the flow's own reports (``build/flow/reports/STAGE.rpt``), not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ps)
     - Placed cells
   * - A
     - first run, 32 keys
     - -413 / large
     - 135,567
   * - B
     - scan ports given the west budget in functional mode
     - -25.2 / -133.5
     - 136,615
   * - C
     - timing-driven placement kept from resizing
     - -15.5 / -15.5
     - 128,815
   * - D
     - 16 keys, ``s_axis_tlast`` and ``s_axis_tready`` pins side by side, chains grouped by clock gate
     - -9.9 / -9.9
     - 96,103

Run A missed by 413 ps because the scan ports had a 1.0 ns budget in functional mode, longer than the period. Run D's only failing endpoint was ``s_axis_tready``, whose pins had been placed apart. In run D the densest 30 um region reached 63%, above the 55% that DR8 asks for.

Run D was then taken through the clock tree, routing, fill and the GDS merge by hand:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Other
   * - clock tree
     - -113.2
     - -615.7
     - -3.0
     - 111,727
     - 11 levels, about 480 ps insertion
   * - global route
     - -104.2
     - -797.0
     - -10.7
     - 116,457
     - 4 congested spots
   * - detailed route
     - -50.1
     - -50.1
     - -37.8
     - 116,457
     - 10 router violations, 6 unconstrained endpoints

The worst paths after the tree had three causes in the RTL, and one in the tree:

- The output register's nine clock gates took their enable from ``m_axis_tready``. A gate sits early in the tree, so its enable was due 370 ps before the registers' own edge (-113 ps).
- ``core_rst_n`` reached the ingest registers through the ``s_axis_tready`` gate, about 12 levels (-141 ps).
- ``m_axis_tready`` reached the sorter's credit counter (-18 ps).
- The tree was 11 levels and about 480 ps deep. Three tree changes made it worse: SRAM clock pins on a buffer off the parent net put the SRAMs 400 ps early (hold -236 ps), cloned clock gates gave -193 ps and 18 levels, and a 40 ps skew bound gave -221 ps. Hanging each SRAM clock pin on the nearest register leaf net was kept.

The RTL fixes followed in the next commit: plain load enables on the output register, the core's own accept without the asynchronous reset term, and a registered credit return (one more cycle in the credit loop, which the 13 credits already cover). The unread AHB inputs had port buffers that drove nothing and showed as unconstrained endpoints. Not checked in these runs: DRC and LVS of the GDS.
